ifndef ECO_BUILD
include flow/eco.mk
endif

# STATUS ERROR ECO
# The released top from release 1.4: release 1.3's top (build/eco) with
# STATUS[3] added by a functional ECO. The RTL and bench change is a patch
# that make applies to a copy in the ECO's own build folder; the checked-out
# rtl/ and tb/ stay release 1.3's. The copy is synthesized with the top's
# synthesis script, for the sign-off command's comparison, and the ECO
# script adds the gates to the routed database of release 1.3's top.
STATUS_BUILD ?= build/status
STATUS_PATCH := eco/status_error.patch
STATUS_SRC   := $(STATUS_BUILD)/src
STATUS_TREES := rtl tb tests/unit
STATUS_RTL   := $(addprefix $(STATUS_SRC)/,$(TOP_RTL))
STATUS_ALL_RTL = $(addprefix $(STATUS_SRC)/,$(ALL_RTL))
STATUS_SOURCES = $(sort $(shell find $(STATUS_TREES) -type f))

.PHONY: status-src status-synth status-eco status-equiv status-bench status-unit status-xcheck status-function

status-src: $(STATUS_SRC)/applied.stamp
status-synth: $(STATUS_BUILD)/synth.v
status-eco: $(STATUS_BUILD)/final.def $(STATUS_BUILD)/final.v $(STATUS_BUILD)/final.spef $(STATUS_BUILD)/final.gds \
  $(STATUS_BUILD)/final.png

# PATCHED COPY
# A fresh copy each time the patch or a file under it changes. The patch
# must apply with no fuzz, or the target fails and leaves no copy. The
# design description of the copy is the project's, with its RTL and bench
# taken from the copy.
$(STATUS_BUILD)/src.stamp: FORCE
	$(call top_stamp,$(STATUS_PATCH) $(STATUS_SOURCES) designs/dwu_top.json scripts/patched_design.py,$(STATUS_TREES))

$(STATUS_SRC)/applied.stamp: $(STATUS_BUILD)/src.stamp
	@rm -rf $(STATUS_SRC) $(STATUS_SRC).new
	@mkdir -p $(STATUS_SRC).new
	@cp -r --parents $(STATUS_TREES) $(STATUS_SRC).new
	@patch -d $(STATUS_SRC).new -p1 --dry-run --batch --fuzz=0 --quiet -i $(abspath $(STATUS_PATCH)) \
	  || { echo "status: $(STATUS_PATCH) does not apply cleanly to this checkout"; rm -rf $(STATUS_SRC).new; exit 1; }
	@patch -d $(STATUS_SRC).new -p1 --batch --fuzz=0 -i $(abspath $(STATUS_PATCH))
	@mv $(STATUS_SRC).new $(STATUS_SRC)
	@$(PYTHON) scripts/patched_design.py --design designs/dwu_top.json --root $(STATUS_SRC) \
	  --trees $(STATUS_TREES) --out $(STATUS_BUILD)/dwu_top.json
	@cp $< $@

$(STATUS_BUILD)/dwu_top.json: $(STATUS_SRC)/applied.stamp
	@test -f $@

# SYNTHESIS
# The top's synthesis script and settings, unchanged, on the patched copy.
$(STATUS_BUILD)/synth.stamp: $(STATUS_SRC)/applied.stamp $(PART_LEF) $(PART_LIB_SLOW) FORCE
	$(call top_stamp,$(STATUS_RTL) $(TOP_SDC) $(TOOLS_DIR)synth.tcl $(PART_LIB_SLOW) $(PART_LEF),$(TOP_SYNTH_SETTINGS))

$(STATUS_BUILD)/synth.v: $(STATUS_BUILD)/synth.stamp
	@mkdir -p $(STATUS_BUILD)/logs
	@echo "status: synthesis of the patched copy"
	@env DESIGN_TOP=dwu_top RESET_INPUTS="rst_n hresetn" RTL_FILES="$(STATUS_RTL)" SDC_FILE=$(TOP_SDC) \
	  LIB_FILES="$(SLOW_LIBS) $(PART_LIB_SLOW)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(PART_LEF)" \
	  DONT_USE="$(SYNTH_DONT_USE)" NETLIST=$@ REPORT_DIR=$(STATUS_BUILD)/reports THREADS=$(THREADS) \
	  $(SYNTH) > $(STATUS_BUILD)/logs/synth.log 2>&1 || { tail -20 $(STATUS_BUILD)/logs/synth.log; exit 1; }
	@sed -n "2,4p" $(STATUS_BUILD)/reports/synth_results.txt

# EDIT
$(STATUS_BUILD)/final.stamp: $(ECO_BUILD)/final.odb FORCE
	$(call top_stamp,$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(PART_LIB_SLOW) $(PART_LIB_FAST) \
	  eco/status_error.tcl eco/checks.tcl $(TOP_BACK_SCRIPTS) $(TOP_SDC),$(TOP_KIT_SETTINGS))

$(STATUS_BUILD)/final.odb $(STATUS_BUILD)/final.def $(STATUS_BUILD)/final.v $(STATUS_BUILD)/final.spef &: $(STATUS_BUILD)/final.stamp
	@mkdir -p $(STATUS_BUILD)/logs
	@echo "status: STATUS[3] on the released top"
	@rm -f $(STATUS_BUILD)/final.odb
	@start=$$(date +%s); \
	$(TOP_BACK_ENV) BUILD_DIR=$(STATUS_BUILD) RELEASED_DB=$(ECO_BUILD)/final.odb RELEASED_SPEF=$(ECO_BUILD)/final.spef \
	  $(PNR) eco/status_error.tcl > $(STATUS_BUILD)/logs/eco.log 2>&1 || { tail -30 $(STATUS_BUILD)/logs/eco.log; rm -f $(STATUS_BUILD)/final.odb; exit 1; }; \
	echo "status eco took $$(( $$(date +%s) - start )) s"
	@cat $(STATUS_BUILD)/reports/eco.txt

# GDS AND PICTURE
$(STATUS_BUILD)/final.gds: $(STATUS_BUILD)/final.def $(PART_GDS) flow/top_gds.py
	$(PYTHON_EXE) flow/top_gds.py --def $< --tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS) $(PART_LEF),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(PART_GDS),--gds $(gds)) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(STATUS_BUILD)/logs/gds.log 2>&1 || { tail -20 $(STATUS_BUILD)/logs/gds.log; exit 1; }

$(STATUS_BUILD)/final.png: $(STATUS_BUILD)/final.def flow/top/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) SPINE_IMAGE=$(abspath $(STATUS_BUILD)/final_spine.png) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(PART_LEF)" \
	  openroad -no_init -no_splash -exit -threads 2 flow/top/picture.tcl > $(STATUS_BUILD)/logs/final_picture.log 2>&1 || { tail -20 $(STATUS_BUILD)/logs/final_picture.log; exit 1; }

# CHECKS OF THE PATCHED DESIGN
# The ECO's netlist against the patched RTL; STATUS_EQUIV_RTL names other
# RTL, such as release 1.3's, to show the proof failing.
STATUS_EQUIV_RTL ?= $(STATUS_RTL)
status-equiv: $(STATUS_BUILD)/final.v $(STATUS_SRC)/applied.stamp
	$(MAKE) --no-print-directory top-equiv TOP_EQUIV_NETLIST=$< TOP_EQUIV_RTL="$(STATUS_EQUIV_RTL)" \
	  TOP_EQUIV_WORK=$(STATUS_BUILD)/equiv$(if $(filter $(STATUS_RTL),$(STATUS_EQUIV_RTL)),,_other)

# The patched benches on the patched RTL, as bench-top, unit-top and xcheck
# run release 1.3's.
status-bench: $(STATUS_SRC)/applied.stamp
	$(MAKE) --no-print-directory bench-top ALL_RTL="$(STATUS_ALL_RTL)" TOP_BENCH=$(STATUS_SRC)/tb/dwu_tb.sv \
	  BENCH_TOP_DIR=$(STATUS_BUILD)/bench_top

status-unit: $(STATUS_SRC)/applied.stamp
	$(MAKE) --no-print-directory unit-top TOP_ONLY="$(addprefix $(STATUS_SRC)/,$(TOP_ONLY))" \
	  COMMON_RTL="$(addprefix $(STATUS_SRC)/,$(COMMON_RTL))" UNIT_TOP_TB=$(STATUS_SRC)/tests/unit/top_tb.sv \
	  UNIT_TOP_STUB=$(STATUS_SRC)/tests/unit/top_part_stub.sv UNIT_DIR=$(STATUS_BUILD)/unit

status-xcheck: $(STATUS_SRC)/applied.stamp
	$(MAKE) --no-print-directory xcheck ALL_RTL="$(STATUS_ALL_RTL)" XCHECK_LOG=$(STATUS_BUILD)/xcheck.log

# The sign-off command's function checks on the released top's
# configuration, which reads the patched copy.
status-function: $(STATUS_SRC)/applied.stamp
	signoff run signoff/dwu_top_status.toml --out build/ci/function_status --only lock,design,bench,coverage,mutants

# Hand mutants of the new STATUS bit, each of which the patched top bench
# must catch.
.PHONY: status-mutants
status-mutants: $(STATUS_SRC)/applied.stamp
	tests/eco/probe_status_mutants.sh
