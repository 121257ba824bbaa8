ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef scan_sim
include tools/scan.mk
endif
ifndef LIB_DIR
include flow/asap7.mk
endif

PART_BUILD ?= build/part
TOP_BUILD  ?= build/top
SCAN_BUILD ?= build/scan

# Placed until the flow routes, then the routed database. SCAN_TOP_DB picks
# another database of the top, such as the ECO's.
SCAN_STAGE ?= place
SCAN_TOP_DB ?= $(TOP_BUILD)/$(SCAN_STAGE).odb

SCAN_BENCH  := tests/scan/scan_chain_check.sv
SCAN_MACROS := $(sort $(wildcard rtl/macros/*.sv))
SCAN_PARTITIONS := u_part_nw u_part_sw u_part_ne u_part_se

# The kit's cell models exist for RVT only. Cells differ between thresholds
# in timing alone, so the simulation copy of a netlist names the RVT cell.
SCAN_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
scan_rvt = sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(1) > $(2)

.PHONY: scan-part scan-top

# NETLISTS AND CHAIN MAPS
$(SCAN_BUILD)/part/netlist.v $(SCAN_BUILD)/part/chains.txt $(SCAN_BUILD)/part/chains.hex &: \
    $(PART_BUILD)/$(SCAN_STAGE).odb flow/scan_map.tcl
	@mkdir -p $(@D)
	@env DATABASE=$< NETLIST_OUT=$(@D)/netlist.v CHAIN_MAP=$(@D)/chains.txt CHAIN_VECTORS=$(@D)/chains.hex \
	  $(PNR) flow/scan_map.tcl > $(@D)/map.log 2>&1 || { tail -20 $(@D)/map.log; exit 1; }
	@tail -1 $(@D)/map.log

$(SCAN_BUILD)/top/netlist.v $(SCAN_BUILD)/top/chains.txt $(SCAN_BUILD)/top/chains.hex &: \
    $(SCAN_TOP_DB) $(SCAN_BUILD)/part/chains.txt flow/scan_map.tcl
	@mkdir -p $(@D)
	@env DATABASE=$< NETLIST_OUT=$(@D)/netlist.v CHAIN_MAP=$(@D)/chains.txt CHAIN_VECTORS=$(@D)/chains.hex \
	  PART_CHAIN_MAP=$(SCAN_BUILD)/part/chains.txt PARTITION_ORDER="$(SCAN_PARTITIONS)" \
	  $(PNR) flow/scan_map.tcl > $(@D)/map.log 2>&1 || { tail -20 $(@D)/map.log; exit 1; }
	@tail -1 $(@D)/map.log

$(SCAN_BUILD)/%/netlist_rvt.v: $(SCAN_BUILD)/%/netlist.v
	@$(call scan_rvt,$<,$@)

# Reading a database needs no more than two threads.
$(SCAN_BUILD)/part/netlist.v $(SCAN_BUILD)/top/netlist.v: private THREADS = 2

# SHIFT SIMULATIONS
scan-part: $(SCAN_BUILD)/part/netlist_rvt.v $(SCAN_BUILD)/part/chains.hex
	@$(call scan_sim,part_scan_tb,$(SCAN_CELL_MODELS),$(SCAN_BENCH) tests/scan/part_scan_tb.sv $< $(SCAN_MACROS),+chains=$(SCAN_BUILD)/part/chains.hex) \
	  > $(SCAN_BUILD)/part/shift.log 2>&1; status=$$?; \
	  grep -h "^part\|SCAN\|rror" $(SCAN_BUILD)/part/shift.log; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_BUILD)/part/shift.log

scan-top: $(SCAN_BUILD)/top/netlist_rvt.v $(SCAN_BUILD)/part/netlist_rvt.v $(SCAN_BUILD)/top/chains.hex
	@$(call scan_sim,top_scan_tb,$(SCAN_CELL_MODELS),$(SCAN_BENCH) tests/scan/top_scan_tb.sv $< $(SCAN_BUILD)/part/netlist_rvt.v $(SCAN_MACROS),+chains=$(SCAN_BUILD)/top/chains.hex) \
	  > $(SCAN_BUILD)/top/shift.log 2>&1; status=$$?; \
	  grep -h "^top\|SCAN\|rror" $(SCAN_BUILD)/top/shift.log; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_BUILD)/top/shift.log
