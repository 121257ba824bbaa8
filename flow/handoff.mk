ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LIB_DIR
include flow/asap7.mk
endif

HANDOFF      ?= build/handoff
HANDOFF_TOP  ?= $(TOP_BUILD)
HANDOFF_WORK ?= $(HANDOFF)_work
PYTHON_EXE   ?= python3
LAYER_MAP    := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: handoff handoff-views handoff-check pin-table

HANDOFF_FILES := \
  dwu_top.gds dwu_part.gds \
  dwu_top.lef dwu_part.lef \
  dwu_top_slow.lib dwu_top_fast.lib dwu_part_slow.lib dwu_part_typ.lib dwu_part_fast.lib \
  dwu_top.v dwu_part.v \
  dwu_top.def dwu_part.def \
  dwu_top.spef dwu_part.spef \
  dwu_top_func.sdc dwu_top_shift.sdc dwu_part_func.sdc dwu_part_shift.sdc \
  pins_west.txt pins_east.txt

handoff-views: part-final part-views top-final $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

# The top's views are timed with the partition's final views, spares in.
HANDOFF_PART_SLOW := $(PART_BUILD)/dwu_part_slow.lib
HANDOFF_PART_FAST := $(PART_BUILD)/dwu_part_fast.lib

# The checks run before the README is written, so a folder without its
# README has not passed them.
handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-check
	$(PYTHON) scripts/handoff_readme.py --folder $(HANDOFF) --out $(HANDOFF)/README.rst
	@ls -l $(HANDOFF)
ifeq ($(GRADE),1100)
	$(MAKE) --no-print-directory GRADE=1200 handoff
endif

HANDOFF_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  TYP_LIBS="$(TYP_LIBS)" WORK_DIR=$(HANDOFF_WORK)

# Runs script $(1) with the settings $(2) into log $(3).
define handoff_run
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@echo "handoff $(3)"
	@$(HANDOFF_ENV) $(2) $(PNR) $(1) > $(HANDOFF_WORK)/$(3).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(3).log; exit 1; }
endef

# COPIES
$(HANDOFF)/dwu_top.gds: $(HANDOFF_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dwu_part.gds: $(PART_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dwu_part.lef: $(PART_BUILD)/dwu_part.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dwu_part_%.lib: $(PART_BUILD)/dwu_part_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dwu_top.v: $(HANDOFF_TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dwu_part.v: $(PART_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The placed and routed layouts that sign-off read, spares in, for a later
# metal-only fix.
$(HANDOFF)/dwu_top.def: $(HANDOFF_TOP)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dwu_part.def: $(PART_BUILD)/final.def
	@mkdir -p $(@D)
	cp $< $@

# The kit's extraction rules hold a single model, so each level has one
# SPEF, which serves at SS and FF alike.
$(HANDOFF)/dwu_top.spef: $(HANDOFF_TOP)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dwu_part.spef: $(PART_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# TOP ABSTRACT
$(HANDOFF)/dwu_top.lef: $(HANDOFF_TOP)/final.odb flow/handoff/abstract.tcl
	$(call handoff_run,flow/handoff/abstract.tcl,DB=$(HANDOFF_TOP)/final.odb LEF_OUT=$@,abstract)

# TOP TIMING VIEWS
# One session a corner, with the partition's view of the same corner.
$(HANDOFF)/dwu_top_slow.lib: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_PART_SLOW) flow/handoff/timing.tcl $(TOP_SDC)
	$(call handoff_run,flow/handoff/timing.tcl,CORNER=slow DB=$(HANDOFF_TOP)/final.odb SPEF=$(HANDOFF_TOP)/final.spef \
	  SDC=$(TOP_SDC) PART_LIB=$(HANDOFF_PART_SLOW) LIB_OUT=$@,timing_slow)

$(HANDOFF)/dwu_top_fast.lib: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_PART_FAST) flow/handoff/timing.tcl $(TOP_SDC)
	$(call handoff_run,flow/handoff/timing.tcl,CORNER=fast DB=$(HANDOFF_TOP)/final.odb SPEF=$(HANDOFF_TOP)/final.spef \
	  SDC=$(TOP_SDC) PART_LIB=$(HANDOFF_PART_FAST) LIB_OUT=$@,timing_fast)

# CONSTRAINTS
# Each mode is read on the routed level with both corners and their
# parasitics loaded, and written back with every figure resolved.
$(HANDOFF)/dwu_top_%.sdc: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_PART_SLOW) $(HANDOFF_PART_FAST) flow/handoff/sdc.tcl $(TOP_SDC)
	$(call handoff_run,flow/handoff/sdc.tcl,MODE=$* DB=$(HANDOFF_TOP)/final.odb SPEF=$(HANDOFF_TOP)/final.spef SDC=$(TOP_SDC) \
	  SLOW_EXTRA=$(HANDOFF_PART_SLOW) FAST_EXTRA=$(HANDOFF_PART_FAST) SDC_OUT=$@,sdc_top_$*)

$(HANDOFF)/dwu_part_%.sdc: $(PART_BUILD)/final.odb $(PART_BUILD)/final.spef flow/handoff/sdc.tcl $(PART_SDC)
	$(call handoff_run,flow/handoff/sdc.tcl,MODE=$* DB=$(PART_BUILD)/final.odb SPEF=$(PART_BUILD)/final.spef SDC=$(PART_SDC) \
	  SLOW_EXTRA="$(MACRO_LIBS)" FAST_EXTRA="$(MACRO_LIBS)" SDC_OUT=$@,sdc_part_$*)

# PIN ORDER
$(HANDOFF)/pins_west.txt $(HANDOFF)/pins_east.txt &: $(HANDOFF_TOP)/final.def scripts/pin_order.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/pin_order.py $< --west $(HANDOFF)/pins_west.txt --east $(HANDOFF)/pins_east.txt

# CHECKS
# The abstracts against the GDS, and every timing view against its own
# routed level timed afresh at the same corner. Every check runs before the
# target fails.
VIEW_TOLERANCE ?= --tolerance-ps 3 --tolerance-percent 1

VIEW_PATHS_top := setup:clk:act_data[0] hold:clk:act_data[0] setup:clk:grad_valid \
  setup:hclk:ahb_hwdata[0] output:clk:drain_data[0] output:clk:drain_valid output:hclk:ahb_hrdata[0]
VIEW_PATHS_part := setup:clk:act_data[0] hold:clk:act_data[0] setup:clk:grad_data[0] \
  output:clk:drain_data[0] output:clk:act_credit

VIEW_BUILD_top  := $(HANDOFF_TOP)
VIEW_BUILD_part := $(PART_BUILD)
VIEW_SDC_top    := $(TOP_SDC)
VIEW_SDC_part   := $(PART_SDC)
VIEW_LIBS_top_slow  = $(SLOW_LIBS) $(HANDOFF_PART_SLOW)
VIEW_LIBS_top_fast  = $(FAST_LIBS) $(HANDOFF_PART_FAST)
VIEW_LIBS_part_slow = $(SLOW_LIBS) $(MACRO_LIBS)
VIEW_LIBS_part_typ  = $(TYP_LIBS) $(MACRO_LIBS)
VIEW_LIBS_part_fast = $(FAST_LIBS) $(MACRO_LIBS)
VIEW_CORNERS := top:slow top:fast part:slow part:typ part:fast

# Times the named paths of level $(1) at corner $(2) in a fresh session and
# compares them with that corner's view. A session that fails leaves no
# report, so the comparison fails too.
view_check = $(HANDOFF_ENV) CORNER=$(2) LIBS="$(VIEW_LIBS_$(1)_$(2))" DB=$(VIEW_BUILD_$(1))/final.odb \
  SPEF=$(VIEW_BUILD_$(1))/final.spef SDC=$(VIEW_SDC_$(1)) PATHS="$(VIEW_PATHS_$(1))" \
  REPORT=$(HANDOFF_WORK)/timing_$(1)_$(2).txt $(PNR) scripts/view_timing.tcl \
  > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 || tail -5 $(HANDOFF_WORK)/timing_$(1)_$(2).log; \
  $(PYTHON) scripts/check_views.py liberty --lib $(HANDOFF)/dwu_$(1)_$(2).lib \
  --measured $(HANDOFF_WORK)/timing_$(1)_$(2).txt --paths "$(VIEW_PATHS_$(1))" $(VIEW_TOLERANCE) \
  >> $(HANDOFF)/view_checks.txt || status=1

handoff-check: handoff-views
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF)/view_checks.txt $(HANDOFF_WORK)/timing_*.txt
	@status=0; \
	for level in top part; do \
	  $(PYTHON_EXE) scripts/check_views.py abstract --lef $(HANDOFF)/dwu_$$level.lef --gds $(HANDOFF)/dwu_$$level.gds \
	    --layer-map $(LAYER_MAP) >> $(HANDOFF)/view_checks.txt || status=1; \
	done; \
	$(foreach item,$(VIEW_CORNERS),$(call view_check,$(word 1,$(subst :, ,$(item))),$(word 2,$(subst :, ,$(item))));) \
	cat $(HANDOFF)/view_checks.txt; \
	exit $$status

# PIN ORDER TABLES
# The integration appendix, written from the routed top and committed.
pin-table: $(TOP_BUILD)/final.def scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --def $< --out doc/pin_order.rst
