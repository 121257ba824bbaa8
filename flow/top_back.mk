ifndef TOP_BUILD
include flow/top.mk
endif

PART_LIB_FAST ?= $(PART_BASE)/dwu_part_fast.lib
PART_GDS      ?= $(PART_VIEWS)/final.gds
CELL_GDS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE    ?= python3

# The ECO stage sits between routing and the final stage, so that sign-off
# reads what it leaves. A grade whose top takes its spares in its own flow
# puts the spare stage between the two.
TOP_BACK_STAGES := cts global_route route eco final
TOP_BACK_SCRIPTS := flow/common.tcl flow/top/corners.tcl flow/top/clock_report.tcl
TOP_FINAL_FROM := $(if $(TOP_SPARE_STAGE),spare,eco)

.PHONY: top-cts top-route top-final top-eco top-spare top-sources

top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-spare: $(TOP_BUILD)/spare.odb $(TOP_BUILD)/eco.def
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png \
  $(if $(TOP_SPARE_STAGE),$(TOP_BUILD)/eco.def)

# INPUT STAMPS
# The later stages read both corners of the partition views, so a new
# partition view reruns the tree and everything after it.
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.odb $(PART_LIB_FAST) FORCE
	$(call top_stamp,$(TOP_BUILD)/place.odb $(TOP_BUILD)/plan.tcl $(PART_LIB_SLOW) $(PART_LIB_FAST) $(TOP_BACK_SCRIPTS) flow/top/cts.tcl $(TOP_SDC),$(TOP_KIT_SETTINGS))

define top_back_stamp
$(TOP_BUILD)/$(2).stamp: $(TOP_BUILD)/$(1).odb FORCE
	$$(call top_stamp,$(TOP_BUILD)/$(1).odb $(PART_LIB_SLOW) $(PART_LIB_FAST) $(TOP_BACK_SCRIPTS) flow/top/$(2).tcl $(TOP_SDC),$(TOP_KIT_SETTINGS))
endef
$(eval $(call top_back_stamp,cts,global_route))
$(eval $(call top_back_stamp,global_route,route))
$(eval $(call top_back_stamp,$(TOP_FINAL_FROM),final))

# The ECO stage also reads the route stage's DEF and extraction.
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/route.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/route.odb $(TOP_BUILD)/route.def $(TOP_BUILD)/route.spef $(PART_LIB_SLOW) $(PART_LIB_FAST) $(TOP_BACK_SCRIPTS) flow/top/eco.tcl $(TOP_SDC),$(TOP_KIT_SETTINGS))

# LAYOUT STAGES
TOP_BACK_ENV = $(TOP_ENV) PART_LIB_SLOW=$(PART_LIB_SLOW) PART_LIB_FAST=$(PART_LIB_FAST) FINAL_FROM=$(TOP_FINAL_FROM)

$(foreach stage,$(TOP_BACK_STAGES),$(TOP_BUILD)/$(stage).odb): $(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.stamp
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top $*"
	@start=$$(date +%s); \
	$(TOP_BACK_ENV) $(PNR) flow/top/$*.tcl > $(TOP_BUILD)/logs/$*.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$*.log; exit 1; }; \
	echo "top $* took $$(( $$(date +%s) - start )) s"

# SPARE CELLS
# Two rows of clusters along the spine. The rows are filled before routing,
# so a cluster takes whole fill cells (flow/spare.tcl).
TOP_SPARE_SETTINGS = LEVEL=top TOP_LAYER=M7 SPARE_GATE_VT=$(SPARE_GATE_VT) SPARE_FLOP_VT=$(SPARE_FLOP_VT) \
  SPARE_REACH_UM=20 SPARE_SPREAD_UM=2.5 SPARE_CLUSTER_ROWS=2 SPARE_REPAIR_SHARE=0.25
SPARE_SCRIPTS ?= flow/spare.tcl flow/common.tcl eco/checks.tcl

$(TOP_BUILD)/spare.stamp: $(TOP_BUILD)/eco.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/eco.odb $(SPARE_SCRIPTS),$(TOP_KIT_SETTINGS) $(TOP_SPARE_SETTINGS))

$(TOP_BUILD)/spare.odb: $(TOP_BUILD)/spare.stamp
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top spare"
	@start=$$(date +%s); \
	$(TOP_BACK_ENV) SPARE_FROM=$(TOP_BUILD)/eco.odb $(TOP_SPARE_SETTINGS) $(PNR) flow/spare.tcl > $(TOP_BUILD)/logs/spare.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/spare.log; exit 1; }; \
	echo "top spare took $$(( $$(date +%s) - start )) s"

# The ECO stage's layout, which the spare stage's sign-off holds the final
# layout to.
$(TOP_BUILD)/eco.def: $(TOP_BUILD)/eco.odb
	@$(TOP_ENV) STAGE=eco $(PNR) flow/write_def.tcl > $(TOP_BUILD)/logs/eco_def.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/eco_def.log; exit 1; }

# The route and final stages write their DEF, netlist and parasitics beside
# the database.
$(TOP_BUILD)/route.def $(TOP_BUILD)/route.spef: $(TOP_BUILD)/route.odb
	@test -f $@

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb
	@test -f $@

# GDS AND PICTURE
# The partition's own GDS is placed in each of its four instances.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(PART_GDS) flow/top_gds.py
	$(PYTHON_EXE) flow/top_gds.py --def $< --tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS) $(PART_LEF),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(PART_GDS),--gds $(gds)) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) SPINE_IMAGE=$(abspath $(TOP_BUILD)/final_spine.png) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(PART_LEF)" \
	  openroad -no_init -no_splash -exit -threads 2 flow/top/picture.tcl > $(TOP_BUILD)/logs/final_picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/final_picture.log; exit 1; }

# SUPPLY FEED POINTS
# The [power] sources of the top's sign-off configuration, from the M9
# straps of the routed layout and the bump model.
top-sources: $(TOP_BUILD)/final.def flow/top_bumps.py
	python3 flow/top_bumps.py --def $< --pitch 50 --pad 16 --step 4 > $(TOP_BUILD)/power_sources.toml

# EQUIVALENCE
# The top's last netlist against its RTL, with the partitions compared at
# their pins through their views, scan shift and test mode off, and the scan
# outputs left out. The top has two unrelated clocks, so glitches and
# crossings are left to the sign-off command here.
# TOP_EQUIV_NETLIST picks another netlist of the top, such as the ECO's.
TOP_EQUIV_NETLIST ?= $(TOP_BUILD)/final.v
TOP_EQUIV_WORK    ?= $(dir $(TOP_EQUIV_NETLIST))equiv
TOP_EQUIV_RTL     ?= $(TOP_RTL)
.PHONY: top-equiv
top-equiv: $(TOP_EQUIV_NETLIST)
	$(EQUIV_RUN) --top dwu_top --netlist $< --work $(TOP_EQUIV_WORK) --rtl $(TOP_EQUIV_RTL) \
	  --lib $(SLOW_LIBS) $(MACRO_LIBS) $(PART_LIB_SLOW) --clock clk --clock hclk --unrelated-clocks \
	  --constant scan_en=0 --constant test_mode=0 --remove-port scan_out --ignore-cell TAPCELL_ASAP7_75t_R
