ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LIB_DIR
include flow/asap7.mk
endif

TOP_BUILD ?= build/top
TOP_RTL   ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_SDC   ?= constraints/dwu_top.sdc
TOP_STAGES := floorplan pdn scan_swap global_place scan_stitch place

# The partition is a black box here, seen through the views of its routed
# layout before its spare cells, which the released tops were built on.
PART_VIEWS    ?= build/part
PART_BASE     ?= $(PART_VIEWS)/base
PART_LEF      ?= $(PART_BASE)/dwu_part.lef
PART_LIB_SLOW ?= $(PART_BASE)/dwu_part_slow.lib

.PHONY: top-synth top-floorplan top-place top-picture top-check FORCE

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/floorplan.def
top-place: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def $(TOP_BUILD)/place.png $(TOP_BUILD)/pins_west.txt
top-picture: $(TOP_BUILD)/place.png

# Outline, partitions, rows, pin sides and layers, and every scan chain.
top-check: $(TOP_BUILD)/place.def
	python3 scripts/check_top_floorplan.py $< $(foreach lef,$(CELL_LEFS) $(PART_LEF),--lef $(lef))

# INPUT STAMPS
# As for the partition: a stamp holds the settings and the hashes of a
# stage's inputs and is only rewritten when that text changes, so a stage
# reruns when an input's content changes and never for a date alone.
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TOP_KIT_SETTINGS = $(PLATFORM_DIR) $(VT_LIST) $(LAYOUT_DONT_USE) $(GRADE_SETTINGS) $(TOP_GRADE_SETTINGS)
TOP_SYNTH_SETTINGS = $(PLATFORM_DIR) $(VT_LIST) $(SYNTH_DONT_USE) $(GRADE_SETTINGS)

$(TOP_BUILD)/synth.stamp: $(PART_LEF) $(PART_LIB_SLOW) FORCE
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)synth.tcl $(PART_LIB_SLOW) $(PART_LEF),$(TOP_SYNTH_SETTINGS))

$(TOP_BUILD)/plan.stamp: $(TOP_BUILD)/synth.v FORCE
	$(call top_stamp,$(TOP_BUILD)/synth.v $(PART_LEF) flow/top_floorplan.py,$(TOP_KIT_SETTINGS))

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/plan.tcl FORCE
	$(call top_stamp,$(TOP_BUILD)/synth.v $(TOP_BUILD)/plan.tcl $(PART_LEF) $(PART_LIB_SLOW) flow/common.tcl flow/top/floorplan.tcl $(TOP_SDC),$(TOP_KIT_SETTINGS))

# Each later stage reads the database of the stage before it.
define top_stage_stamp
$(TOP_BUILD)/$(2).stamp: $(TOP_BUILD)/$(1).odb FORCE
	$$(call top_stamp,$(TOP_BUILD)/$(1).odb flow/common.tcl flow/top/$(2).tcl $(TOP_SDC),$(TOP_KIT_SETTINGS))
endef
$(eval $(call top_stage_stamp,floorplan,pdn))
$(eval $(call top_stage_stamp,pdn,scan_swap))
$(eval $(call top_stage_stamp,scan_swap,global_place))
$(eval $(call top_stage_stamp,global_place,scan_stitch))

# Placement also builds the scan_en tree.
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/scan_stitch.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/scan_stitch.odb flow/common.tcl flow/top/place.tcl flow/top/scan_en.tcl $(TOP_SDC),$(TOP_KIT_SETTINGS))

# SYNTHESIS
# The partition enters as a library cell from its slow view, last because
# the first Liberty sets the units.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_BUILD)/logs
	env DESIGN_TOP=dwu_top RESET_INPUTS="rst_n hresetn" RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) \
	  LIB_FILES="$(SLOW_LIBS) $(PART_LIB_SLOW)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(PART_LEF)" \
	  DONT_USE="$(SYNTH_DONT_USE)" NETLIST=$@ REPORT_DIR=$(TOP_BUILD)/reports THREADS=$(THREADS) \
	  $(SYNTH) > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@sed -n "2,4p" $(TOP_BUILD)/reports/synth_results.txt

# FLOORPLAN PLAN
$(TOP_BUILD)/plan.tcl: $(TOP_BUILD)/plan.stamp
	python3 flow/top_floorplan.py --netlist $(TOP_BUILD)/synth.v --part-lef $(PART_LEF) \
	  $(foreach lef,$(CELL_LEFS),--cell-lef $(lef)) --out $@ | tee $(TOP_BUILD)/reports/plan.txt

# LAYOUT STAGES
TOP_ENV = env BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF="$(TECH_LEF)" \
  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(PART_LEF)" SLOW_LIBS="$(SLOW_LIBS)" \
  FAST_LIBS="$(FAST_LIBS)" TYP_LIBS="$(TYP_LIBS)" MACRO_LIBS="$(PART_LIB_SLOW)" \
  SDC_FILE=$(TOP_SDC) DONT_USE="$(LAYOUT_DONT_USE)" NETLIST=$(TOP_BUILD)/synth.v $(GRADE_SETTINGS) $(TOP_GRADE_SETTINGS)

$(foreach stage,$(TOP_STAGES),$(TOP_BUILD)/$(stage).odb): $(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.stamp
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top $*"
	@start=$$(date +%s); \
	$(TOP_ENV) $(PNR) flow/top/$*.tcl > $(TOP_BUILD)/logs/$*.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$*.log; exit 1; }; \
	echo "top $* took $$(( $$(date +%s) - start )) s"

# DEF, PICTURE AND PIN ORDER
$(TOP_BUILD)/place.def: $(TOP_BUILD)/place.odb
	$(TOP_ENV) STAGE=place $(PNR) flow/write_def.tcl > $(TOP_BUILD)/logs/place_def.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/place_def.log; exit 1; }

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/pdn.odb
	$(TOP_ENV) STAGE=pdn DEF=$@ $(PNR) flow/write_def.tcl > $(TOP_BUILD)/logs/floorplan_def.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/floorplan_def.log; exit 1; }

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.def flow/top/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) SPINE_IMAGE=$(abspath $(TOP_BUILD)/place_spine.png) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(PART_LEF)" \
	  openroad -no_init -no_splash -exit -threads 2 flow/top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }

$(TOP_BUILD)/pins_west.txt: $(TOP_BUILD)/place.def scripts/pin_order.py
	python3 scripts/pin_order.py $< --west $@ --east $(TOP_BUILD)/pins_east.txt
