ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LIB_DIR
include flow/asap7.mk
endif

PART_BUILD ?= build/part
PYTHON_EXE ?= python3
PART_BACK_SDC := $(PART_SDC)
PART_BACK_TCL := flow/common.tcl flow/part/corners.tcl $(PART_BACK_SDC)
PART_BACK_SETTINGS = $(PLATFORM_DIR) $(VT_LIST) $(LAYOUT_DONT_USE) $(GRADE_SETTINGS)
PART_CORNERS := slow typ fast

.PHONY: part-cts part-route part-spare part-final part-views FORCE

part-cts: $(PART_BUILD)/cts.odb
part-route: $(PART_BUILD)/route.odb
part-spare: $(PART_BUILD)/spare.odb
part-final: $(PART_BUILD)/final.odb $(PART_BUILD)/final.def $(PART_BUILD)/final.v $(PART_BUILD)/final.gds $(PART_BUILD)/final.png \
  $(PART_BUILD)/eco.def
part-views: $(PART_BUILD)/dwu_part.lef $(foreach corner,$(PART_CORNERS),$(PART_BUILD)/dwu_part_$(corner).lib) \
  $(PART_BASE)/dwu_part.lef $(foreach corner,$(PART_CORNERS),$(PART_BASE)/dwu_part_$(corner).lib)

# INPUT STAMPS
# As in the placement flow, a stamp holds the settings and the hashes of a
# stage's inputs and is only rewritten when that text changes.
define back_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

PART_BACK_ENV = env BUILD_DIR=$(PART_BUILD) FINAL_FROM=spare PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF="$(TECH_LEF)" \
  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
  FAST_LIBS="$(FAST_LIBS)" TYP_LIBS="$(TYP_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
  SDC_FILE=$(PART_BACK_SDC) DONT_USE="$(LAYOUT_DONT_USE)" $(GRADE_SETTINGS)

# Runs script $(1) into log $(2).
define back_run
	@mkdir -p $(PART_BUILD)/logs $(PART_BUILD)/reports
	@echo "part $(2)"
	@start=$$(date +%s); \
	$(PART_BACK_ENV) $(3) $(PNR) $(1) > $(PART_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(PART_BUILD)/logs/$(2).log; exit 1; }; \
	echo "part $(2) took $$(( $$(date +%s) - start )) s"
endef

# STAGES
# Each stage reads the database that the one before it saved: input,
# script, output.
define back_stage
$(PART_BUILD)/$(3).stamp: $(PART_BUILD)/$(1).odb FORCE
	$$(call back_stamp,$(PART_BUILD)/$(1).odb flow/part/$(2).tcl $(PART_BACK_TCL),$(PART_BACK_SETTINGS))

$(PART_BUILD)/$(3).odb: $(PART_BUILD)/$(3).stamp
	$$(call back_run,flow/part/$(2).tcl,$(2))
endef
$(eval $(call back_stage,place,cts,cts))
$(eval $(call back_stage,cts,groute,groute))
$(eval $(call back_stage,groute,droute,route))
$(eval $(call back_stage,route,eco,eco))

# SPARE CELLS
# Clusters go into free sites of the routed database, ahead of the fill,
# with only their tie nets routed (flow/spare.tcl).
PART_SPARE_SETTINGS = SPARE_FROM=$(PART_BUILD)/eco.odb LEVEL=part TOP_LAYER=M6 SPARE_GATE_VT=$(SPARE_GATE_VT) \
  SPARE_FLOP_VT=$(SPARE_FLOP_VT) $(PART_SPARE_GRID) SPARE_REPAIR_SHARE=0.25
SPARE_SCRIPTS ?= flow/spare.tcl flow/spare_sites.tcl flow/common.tcl eco/checks.tcl

$(PART_BUILD)/spare.stamp: $(PART_BUILD)/eco.odb FORCE
	$(call back_stamp,$(PART_BUILD)/eco.odb $(PART_BUILD)/spare_sites.txt $(SPARE_SCRIPTS),$(PART_BACK_SETTINGS) $(PART_SPARE_SETTINGS))

$(PART_BUILD)/spare.odb: $(PART_BUILD)/spare.stamp
	$(call back_run,flow/spare.tcl,spare,$(PART_SPARE_SETTINGS))

# The final stage writes the DEF and netlist for sign-off and the parasitics
# for the views.
$(PART_BUILD)/final.stamp: $(PART_BUILD)/spare.odb FORCE
	$(call back_stamp,$(PART_BUILD)/spare.odb flow/part/final.tcl $(PART_BACK_TCL),$(PART_BACK_SETTINGS))

$(PART_BUILD)/final.odb $(PART_BUILD)/final.def $(PART_BUILD)/final.v $(PART_BUILD)/final.spef &: $(PART_BUILD)/final.stamp
	$(call back_run,flow/part/final.tcl,final)

# GDS
# The register files have no layout and stay empty cells (black boxes).
PART_GDS_LIBS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

$(PART_BUILD)/gds.stamp: $(PART_BUILD)/final.def FORCE
	$(call back_stamp,$(PART_BUILD)/final.def flow/gds.py,$(PART_BACK_SETTINGS) $(PART_GDS_LIBS))

$(PART_BUILD)/final.gds: $(PART_BUILD)/gds.stamp
	@echo "part gds"
	@$(PYTHON_EXE) flow/gds.py --def $(PART_BUILD)/final.def --top dwu_part \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(PART_GDS_LIBS) --black-box 'fakeregfile_*' --out $@ > $(PART_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/logs/gds.log; exit 1; }

$(PART_BUILD)/final.png: $(PART_BUILD)/final.def flow/picture.tcl
	@env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	  openroad -no_init -no_splash -exit -threads 2 flow/picture.tcl > $(PART_BUILD)/logs/final_picture.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/logs/final_picture.log; exit 1; }

# VIEWS
# One session a corner. The slow session also writes the LEF abstract.
define back_view
$(PART_BUILD)/views_$(1).stamp: $(PART_BUILD)/final.odb FORCE
	$$(call back_stamp,$(PART_BUILD)/final.odb $(PART_BUILD)/final.spef flow/part/views.tcl flow/common.tcl $(PART_BACK_SDC),$(PART_BACK_SETTINGS))

$(PART_BUILD)/dwu_part_$(1).lib: $(PART_BUILD)/views_$(1).stamp
	$$(call back_run,flow/part/views.tcl,views_$(1),CORNER=$(1))
endef
$(foreach corner,$(PART_CORNERS),$(eval $(call back_view,$(corner))))

$(PART_BUILD)/dwu_part.lef: $(PART_BUILD)/dwu_part_slow.lib

# VIEWS BEFORE THE SPARES
# The tops' flows read the partition's views as they were before its spare
# cells, the final stage and views run on the ECO stage's database in a
# folder of their own. The tie wires change the partition's extraction by
# a few femtofarads, and a top flow that read the new views would rebuild
# its tree and routing, which release 1.6 signed off.
PART_BASE ?= $(PART_BUILD)/base

$(PART_BASE)/final.stamp: $(PART_BUILD)/eco.odb FORCE
	$(call back_stamp,$(PART_BUILD)/eco.odb flow/part/final.tcl $(PART_BACK_TCL),$(PART_BACK_SETTINGS))

$(PART_BASE)/final.odb $(PART_BASE)/final.def $(PART_BASE)/final.v $(PART_BASE)/final.spef &: $(PART_BASE)/final.stamp
	@mkdir -p $(PART_BASE)/reports
	$(call back_run,flow/part/final.tcl,base_final,BUILD_DIR=$(PART_BASE) FINAL_FROM=../eco)

define base_view
$(PART_BASE)/views_$(1).stamp: $(PART_BASE)/final.odb FORCE
	$$(call back_stamp,$(PART_BASE)/final.odb $(PART_BASE)/final.spef flow/part/views.tcl flow/common.tcl $(PART_BACK_SDC),$(PART_BACK_SETTINGS))

$(PART_BASE)/dwu_part_$(1).lib: $(PART_BASE)/views_$(1).stamp
	$$(call back_run,flow/part/views.tcl,base_views_$(1),BUILD_DIR=$(PART_BASE) CORNER=$(1))
endef
$(foreach corner,$(PART_CORNERS),$(eval $(call base_view,$(corner))))

$(PART_BASE)/dwu_part.lef: $(PART_BASE)/dwu_part_slow.lib
