ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LIB_DIR
include flow/asap7.mk
endif

PART_BUILD ?= build/part
PART_RTL   ?= $(sort $(wildcard rtl/common/*.sv rtl/part/*.sv))
PART_SDC   ?= constraints/dwu_part.sdc
PART_STAGES := floorplan macros taps pdn pins scan_swap global_place scan_stitch place

.PHONY: part-synth part-floorplan part-place part-picture part-check part-equiv FORCE

part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/pins.odb $(PART_BUILD)/floorplan.def
part-place: $(PART_BUILD)/place.odb $(PART_BUILD)/place.def $(PART_BUILD)/place.png
part-picture: $(PART_BUILD)/place.png

part-check: $(PART_BUILD)/floorplan.def $(PART_BUILD)/place.def
	python3 scripts/check_floorplan.py --floorplan $(PART_BUILD)/floorplan.def --placed $(PART_BUILD)/place.def
# The last netlist of the flow against the RTL, with scan shift off and the
# scan outputs, which the RTL ties low, left out of both.
PART_EQUIV_STAGE ?= final
part-equiv: $(PART_BUILD)/$(PART_EQUIV_STAGE).v
	$(EQUIV_RUN) --top dwu_part --netlist $< --work $(PART_BUILD)/equiv --rtl $(PART_RTL) \
	  --lib $(SLOW_LIBS) $(MACRO_LIBS) --clock clk --constant scan_en=0 --remove-port scan_out \
	  --ignore-cell TAPCELL_ASAP7_75t_R


# INPUT STAMPS
# A stage depends on a stamp that holds the settings and the hashes of its
# inputs. The stamp is remade on every run but only written when that text
# changes, so a stage reruns when the content of an input changes, never
# because of a date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The spare clusters' grid, and the sites kept free at its points from the
# first placement on (flow/spare_sites.tcl).
PART_SPARE_GRID  := SPARE_REACH_UM=20 SPARE_SPREAD_UM=3.5 SPARE_CLUSTER_ROWS=3
PART_SPARE_SITES := SPARE_SITE_UM=3.24 SPARE_SITE_ROWS=4

PART_KIT_SETTINGS = $(PLATFORM_DIR) $(VT_LIST) $(LAYOUT_DONT_USE) $(GRADE_SETTINGS) $(PART_SPARE_GRID) $(PART_SPARE_SITES)
PART_SYNTH_SETTINGS = $(PLATFORM_DIR) $(VT_LIST) $(SYNTH_DONT_USE) $(GRADE_SETTINGS)

$(PART_BUILD)/synth.stamp: FORCE
	$(call stamp,$(PART_RTL) $(PART_SDC) $(TOOLS_DIR)synth.tcl,$(PART_SYNTH_SETTINGS))

$(PART_BUILD)/floorplan.stamp: $(PART_BUILD)/synth.v FORCE
	$(call stamp,$(PART_BUILD)/synth.v flow/common.tcl flow/part/floorplan.tcl $(PART_SDC),$(PART_KIT_SETTINGS))

# Each later stage reads the database of the stage before it.
define stage_stamp
$(PART_BUILD)/$(2).stamp: $(PART_BUILD)/$(1).odb FORCE
	$$(call stamp,$(PART_BUILD)/$(1).odb flow/common.tcl flow/part/$(2).tcl $(PART_SDC),$(PART_KIT_SETTINGS))
endef
$(eval $(call stage_stamp,floorplan,macros))
$(eval $(call stage_stamp,macros,taps))
$(eval $(call stage_stamp,taps,pdn))
$(eval $(call stage_stamp,pdn,pins))
$(eval $(call stage_stamp,pins,scan_swap))
$(PART_BUILD)/global_place.stamp: $(PART_BUILD)/scan_swap.odb FORCE
	$(call stamp,$(PART_BUILD)/scan_swap.odb flow/common.tcl flow/part/global_place.tcl flow/spare_sites.tcl $(PART_SDC),$(PART_KIT_SETTINGS))
$(eval $(call stage_stamp,global_place,scan_stitch))
$(eval $(call stage_stamp,scan_stitch,place))

# SYNTHESIS
$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.stamp
	@mkdir -p $(PART_BUILD)/logs
	@echo "part synth"
	@env DESIGN_TOP=dwu_part RESET_INPUTS=rst_n RTL_FILES="$(PART_RTL)" SDC_FILE=$(PART_SDC) \
	  LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  DONT_USE="$(SYNTH_DONT_USE)" NETLIST=$@ REPORT_DIR=$(PART_BUILD)/reports THREADS=$(THREADS) \
	  $(SYNTH) > $(PART_BUILD)/logs/synth.log 2>&1 || { tail -20 $(PART_BUILD)/logs/synth.log; exit 1; }
	@sed -n "2,4p" $(PART_BUILD)/reports/synth_results.txt

# LAYOUT STAGES
PART_ENV = env BUILD_DIR=$(PART_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF="$(TECH_LEF)" \
  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
  FAST_LIBS="$(FAST_LIBS)" TYP_LIBS="$(TYP_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
  SDC_FILE=$(PART_SDC) DONT_USE="$(LAYOUT_DONT_USE)" NETLIST=$(PART_BUILD)/synth.v $(GRADE_SETTINGS) \
  $(PART_SPARE_GRID) $(PART_SPARE_SITES)

$(foreach stage,$(PART_STAGES),$(PART_BUILD)/$(stage).odb): $(PART_BUILD)/%.odb: $(PART_BUILD)/%.stamp
	@mkdir -p $(PART_BUILD)/logs $(PART_BUILD)/reports
	@echo "part $*"
	@start=$$(date +%s); \
	$(PART_ENV) $(PNR) flow/part/$*.tcl > $(PART_BUILD)/logs/$*.log 2>&1 || { tail -30 $(PART_BUILD)/logs/$*.log; exit 1; }; \
	echo "part $* took $$(( $$(date +%s) - start )) s"

# DEF FOR SIGN-OFF AND PICTURES
$(PART_BUILD)/%.def: $(PART_BUILD)/%.odb
	@$(PART_ENV) STAGE=$* $(PNR) flow/write_def.tcl > $(PART_BUILD)/logs/$*_def.log 2>&1 || { tail -20 $(PART_BUILD)/logs/$*_def.log; exit 1; }

$(PART_BUILD)/%.v: $(PART_BUILD)/%.odb flow/write_netlist.tcl
	@$(PART_ENV) STAGE=$* NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl > $(PART_BUILD)/logs/$*_netlist.log 2>&1 || { tail -20 $(PART_BUILD)/logs/$*_netlist.log; exit 1; }

$(PART_BUILD)/floorplan.def: $(PART_BUILD)/pins.odb
	@$(PART_ENV) STAGE=pins DEF=$@ $(PNR) flow/write_def.tcl > $(PART_BUILD)/logs/floorplan_def.log 2>&1 || { tail -20 $(PART_BUILD)/logs/floorplan_def.log; exit 1; }

$(PART_BUILD)/place.png: $(PART_BUILD)/place.def flow/picture.tcl
	@env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	  openroad -no_init -no_splash -exit -threads 2 flow/picture.tcl > $(PART_BUILD)/logs/picture.log 2>&1 || { tail -20 $(PART_BUILD)/logs/picture.log; exit 1; }
