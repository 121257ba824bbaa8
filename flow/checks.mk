ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LIB_DIR
include flow/asap7.mk
endif

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 4
CHECK_PYTHON ?= python3

# The stage whose data the checks read: a database stage of both levels
# (place, cts) or route, which takes the sign-off run's final netlists and
# extracted parasitics.
CHECK_STAGE ?= place
CHECK_PART_DB ?= $(PART_BUILD)/$(CHECK_STAGE).odb
CHECK_TOP_DB  ?= $(TOP_BUILD)/$(CHECK_STAGE).odb
SIGNOFF_OUT   ?= build/signoff
SIGNOFF_PART  ?= dwu_part
SIGNOFF_TOP   ?= dwu_top

.PHONY: checks flat-timing latency vt-share utilization ir-sum ir-routed ir-estimate check-views

flat-timing latency vt-share utilization ir-sum ir-routed ir-estimate check-views checks: THREADS = $(CHECK_THREADS)

# NETLISTS AND PARASITICS
# Before routing, each level's netlist and placement-estimated parasitics
# are written from its database on every call, since they take seconds.
# Figures that rest on them are marked as estimates.
ifeq ($(CHECK_STAGE),route)
VIEWS := $(CHECKS_BUILD)/route
FLAT_PART_NETLIST ?= $(SIGNOFF_OUT)/$(SIGNOFF_PART)/layout/final.v
FLAT_TOP_NETLIST  ?= $(SIGNOFF_OUT)/$(SIGNOFF_TOP)/layout/final.v
flat_spef = $(SIGNOFF_OUT)/$(if $(filter dwu_part,$(1)),$(SIGNOFF_PART),$(SIGNOFF_TOP))/parasitics/$(if $(filter slow,$(2)),SS,$(if $(filter fast,$(2)),FF,TT)).spef
FLAT_PARASITICS := extracted
FLAT_CLOCKS := propagated
check-views:
	@mkdir -p $(VIEWS)
else
VIEWS := $(CHECKS_BUILD)/$(CHECK_STAGE)
FLAT_PART_NETLIST ?= $(VIEWS)/part.v
FLAT_TOP_NETLIST  ?= $(VIEWS)/top.v
flat_spef = $(VIEWS)/$(if $(filter dwu_part,$(1)),part,top).spef
FLAT_PARASITICS := estimated
FLAT_CLOCKS := $(if $(filter place,$(CHECK_STAGE)),ideal,propagated)
check-views:
	@mkdir -p $(VIEWS)
	@for level in part top; do \
	  db=$$([ $$level = part ] && echo $(CHECK_PART_DB) || echo $(CHECK_TOP_DB)); \
	  test -f $$db || { echo "checks: no database $$db for stage $(CHECK_STAGE)"; exit 1; }; \
	  env DB=$$db NETLIST_OUT=$(VIEWS)/$$level.v SPEF_OUT=$(VIEWS)/$$level.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    $(PNR) scripts/level_views.tcl > $(VIEWS)/$$level.views.log 2>&1 \
	    || { tail -20 $(VIEWS)/$$level.views.log; exit 1; }; \
	done
endif

# FLAT TIMING
# One session a mode and corner, each with its own report in
# FLAT_TIMING_DIR. Every session runs before the target fails, and a session
# that stops short gets a failing line in its report.
FLAT_TIMING_DIR ?= $(CHECKS_BUILD)
FLAT_SDC ?= constraints/dwu_top.sdc
FLAT_SESSIONS := func_slow func_fast func_typical shift_slow shift_fast enable_slow enable_fast
FLAT_REPORTS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_TIMING_DIR)/flat_timing_$(session).txt)

flat_session = report=$(FLAT_TIMING_DIR)/flat_timing_$(1)_$(2); \
  env MODE=$(1) CORNER=$(2) RUN=$(CHECK_STAGE) CELL_LIBS="$(3)" MACRO_LIBS="$(MACRO_LIBS)" \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_NETLIST=$(FLAT_PART_NETLIST) \
    TOP_SPEF=$(call flat_spef,dwu_top,$(2)) PART_SPEF=$(call flat_spef,dwu_part,$(2)) \
    PARASITICS=$(FLAT_PARASITICS) CLOCKS=$(FLAT_CLOCKS) SDC=$(FLAT_SDC) \
    REPORT=$$report.txt $(PNR) scripts/flat_timing.tcl > $$report.log 2>&1 \
  || { failed=$$((failed + 1)); \
       grep -q "^RESULT $(1)_$(2)_failed_figures " $$report.txt 2>/dev/null \
       || { echo "RESULT $(1)_$(2)_failed_figures - <=0 FAIL $(CHECK_STAGE),stopped" >> $$report.txt; \
            grep -h "Error" $$report.log; }; }

flat-timing: check-views
	@mkdir -p $(FLAT_TIMING_DIR)
	@rm -f $(FLAT_REPORTS) $(FLAT_TIMING_DIR)/flat_timing.txt
	@failed=0; \
	$(call flat_session,func,slow,$(SLOW_LIBS)); \
	$(call flat_session,func,fast,$(FAST_LIBS)); \
	$(call flat_session,func,typical,$(TYP_LIBS)); \
	$(call flat_session,shift,slow,$(SLOW_LIBS)); \
	$(call flat_session,shift,fast,$(FAST_LIBS)); \
	$(call flat_session,enable,slow,$(SLOW_LIBS)); \
	$(call flat_session,enable,fast,$(FAST_LIBS)); \
	verdict=$$([ $$failed = 0 ] && echo PASS || echo FAIL); \
	echo "RESULT flat_timing_failed_sessions $$failed <=0 $$verdict $(CHECK_STAGE)" > $(FLAT_TIMING_DIR)/flat_timing.txt; \
	grep -h "^RESULT" $(FLAT_REPORTS) $(FLAT_TIMING_DIR)/flat_timing.txt; \
	test $$failed = 0

# LATENCIES, VT SHARE AND UTILIZATION
latency: check-views
	$(CHECK_PYTHON) scripts/latency.py --top $(FLAT_TOP_NETLIST) --part $(FLAT_PART_NETLIST) \
	  --lib $(SLOW_LIBS) $(MACRO_LIBS) --run $(CHECK_STAGE) --report $(CHECKS_BUILD)/latency.txt

vt-share: check-views
	$(CHECK_PYTHON) scripts/vt_share.py part=$(FLAT_PART_NETLIST) top=$(FLAT_TOP_NETLIST) \
	  --run $(CHECK_STAGE) --report $(CHECKS_BUILD)/vt_share.txt

# The starting utilization is judged on the floorplan and the synthesized
# netlist, whatever the stage.
UTIL_DEF     ?= $(PART_BUILD)/floorplan.def
UTIL_NETLIST ?= $(PART_BUILD)/synth.v

utilization:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/utilization.py --def $(UTIL_DEF) --netlist $(UTIL_NETLIST) \
	  --lib $(SLOW_LIBS) --macro-lef $(MACRO_LEFS) --run floorplan --report $(CHECKS_BUILD)/utilization.txt

# IR DROP
# Sign-off's figures once its ir check has run at both levels. Before that
# our own power grid run stands in and its figures are marked as such.
# Routed, each level's share is its own sign-off drop check, and the top's
# sign-off power must count every partition at the power of the partition's
# own sign-off run. Our own drop run on the routed partition, fed along its
# M6 supply pins with the sign-off run's instance powers, is printed beside
# the partition's figure as a cross-check and not judged.
ifeq ($(CHECK_STAGE),route)
IR_PART    ?= $(SIGNOFF_OUT)/$(SIGNOFF_PART)/report.json
IR_TOP     ?= $(SIGNOFF_OUT)/$(SIGNOFF_TOP)/report.json
PART_POWER ?= $(SIGNOFF_OUT)/$(SIGNOFF_PART)/power/instances.tsv
IR_PART_DB ?= $(PART_BUILD)/final.odb
ir-sum:
	@mkdir -p $(CHECKS_BUILD)
	-@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) ir-routed
	$(CHECK_PYTHON) scripts/ir_sum.py --part $(IR_PART) --top $(IR_TOP) --power \
	  --cross-check $(CHECKS_BUILD)/ir_part_routed.txt --run $(CHECK_STAGE) --report $(CHECKS_BUILD)/ir_sum.txt
else
IR_PART ?= $(CHECKS_BUILD)/ir_part.txt
IR_TOP  ?= $(CHECKS_BUILD)/ir_top.txt
ir-sum:
	-@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) ir-estimate
	$(CHECK_PYTHON) scripts/ir_sum.py --part $(IR_PART) --top $(IR_TOP) --run $(CHECK_STAGE) --report $(CHECKS_BUILD)/ir_sum.txt
endif

# The power analysis runs at the typical corner, 0.70 V.
ir-routed:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/ir_part_routed.txt
	env SUPPLY=0.70 DB=$(IR_PART_DB) INSTANCE_POWER=$(PART_POWER) CELL_LIBS="$(TYP_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  REPORT=$(CHECKS_BUILD)/ir_part_routed.txt \
	  $(PNR) scripts/ir_routed.tcl > $(CHECKS_BUILD)/ir_part_routed.log 2>&1 || { tail -20 $(CHECKS_BUILD)/ir_part_routed.log; exit 1; }

ir-estimate:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/ir_part.txt $(CHECKS_BUILD)/ir_top.txt
	env LEVEL=part DB=$(CHECK_PART_DB) SDC=$(PART_SDC) SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(CHECKS_BUILD)/ir_part.txt \
	  $(PNR) scripts/ir_estimate.tcl > $(CHECKS_BUILD)/ir_part.log 2>&1 || { tail -20 $(CHECKS_BUILD)/ir_part.log; exit 1; }
	env LEVEL=top DB=$(CHECK_TOP_DB) SDC=$(TOP_SDC) SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  PART_LIB=$(PART_VIEWS)/dwu_part_slow.lib PART_REPORT=$(CHECKS_BUILD)/ir_part.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(CHECKS_BUILD)/ir_top.txt \
	  $(PNR) scripts/ir_estimate.tcl > $(CHECKS_BUILD)/ir_top.log 2>&1 || { tail -20 $(CHECKS_BUILD)/ir_top.log; exit 1; }

# AHB READ DATA TIMING
# Setup and hold at each ahb_hrdata port of the top alone, in each mode at
# SS and FF, from the sign-off run's netlist and extraction (or those of
# AHB_TIMING_DIR, such as an earlier release's run). A figure table, not a
# pass or fail: the sign-off slack check judges the ports.
AHB_TIMING_DIR ?= $(SIGNOFF_OUT)/$(SIGNOFF_TOP)
AHB_TIMING_RUN ?= signoff
.PHONY: ahb-timing
ahb-timing:
	@mkdir -p $(CHECKS_BUILD)
	@for session in func_slow func_fast shift_slow shift_fast; do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  libs="$$([ $$corner = slow ] && echo '$(SLOW_LIBS)' || echo '$(FAST_LIBS)')"; \
	  spef=$(AHB_TIMING_DIR)/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	  env MODE=$$mode CORNER=$$corner CELL_LIBS="$$libs" MACRO_LIBS="$(MACRO_LIBS)" PART_LIB=$(PART_VIEWS)/dwu_part_$$corner.lib \
	    TOP_NETLIST=$(AHB_TIMING_DIR)/layout/final.v TOP_SPEF=$$spef SDC=$(TOP_SDC) PORTS="ahb_hrdata[*]" \
	    REPORT=$(CHECKS_BUILD)/ahb_timing_$$session.txt RUN="$(AHB_TIMING_RUN)" \
	    $(PNR) scripts/port_timing.tcl > $(CHECKS_BUILD)/ahb_timing_$$session.log 2>&1 \
	    || { tail -5 $(CHECKS_BUILD)/ahb_timing_$$session.log; exit 1; }; \
	  echo "$$session: $$(grep '^ahb_hrdata\[3\] ' $(CHECKS_BUILD)/ahb_timing_$$session.txt) (bit 3); $$(grep '^RESULT' $(CHECKS_BUILD)/ahb_timing_$$session.txt)"; \
	done

# SUMMARY
# Every check runs, even after one has failed, and a check that left no
# result shows as failed.
CHECK_RESULTS := $(addprefix flat_timing_,$(FLAT_SESSIONS)) flat_timing latency vt_share utilization ir_sum
result_file = $(if $(filter flat_timing%,$(1)),$(FLAT_TIMING_DIR),$(CHECKS_BUILD))/$(1).txt

checks:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(foreach result,$(CHECK_RESULTS),$(call result_file,$(result)))
	-@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) flat-timing
	-@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) latency
	-@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) vt-share
	-@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) utilization
	-@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) ir-sum
	$(CHECK_PYTHON) scripts/check_summary.py --out $(CHECKS_BUILD)/summary.txt \
	  $(foreach result,$(CHECK_RESULTS),$(call result_file,$(result)))

# SPARE CELLS
# The final layouts are read as they stand and never rebuilt from here, so
# a missing layout fails its check.
SPARE_PREFIX   ?= spare_
SPARE_LIMIT_UM ?= 20
SPARE_RUN      ?= final
SPARE_PART_DEF ?= $(PART_BUILD)/final.def

# The routed layouts before the spare stage, for the starting utilization.
SPARE_PART_BEFORE ?= $(PART_BUILD)/eco.def
SPARE_TOP_DEF    ?= $(TOP_BUILD)/final.def
SPARE_TOP_BEFORE ?= $(TOP_BUILD)/eco.def

spare_coverage = $(CHECK_PYTHON) scripts/spare_coverage.py --level $(1) --def $(2) --before $(3) \
  --lef $(CELL_LEFS) $(4) --prefix $(SPARE_PREFIX) --limit $(SPARE_LIMIT_UM) --run $(SPARE_RUN) \
  --report $(CHECKS_BUILD)/spare_coverage_$(1).txt

.PHONY: spare-coverage part-check-final top-check-final

spare-coverage part-check-final top-check-final: THREADS = $(CHECK_THREADS)

# Both levels run before the target fails.
spare-coverage:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/spare_coverage_part.txt $(CHECKS_BUILD)/spare_coverage_top.txt
	@failed=0; \
	$(call spare_coverage,part,$(SPARE_PART_DEF),$(SPARE_PART_BEFORE),$(MACRO_LEFS)) || failed=1; \
	$(call spare_coverage,top,$(SPARE_TOP_DEF),$(SPARE_TOP_BEFORE),$(PART_LEF)) || failed=1; \
	test $$failed = 0

# SCAN CHAINS ON THE FINAL LAYOUTS
# As part-check and top-check, with the spare flops left out of the chain
# coverage.
part-check-final:
	python3 scripts/check_floorplan.py --floorplan $(PART_BUILD)/floorplan.def --placed $(SPARE_PART_DEF) \
	  --spare-prefix $(SPARE_PREFIX)

top-check-final:
	python3 scripts/check_top_floorplan.py $(SPARE_TOP_DEF) $(foreach lef,$(CELL_LEFS) $(PART_LEF),--lef $(lef)) \
	  --spare-prefix $(SPARE_PREFIX)

# PICTURES
# Each level of both grades with its spare clusters marked, for the
# documents.
SPARE_PICTURE = $(PYTHON_EXE) flow/spare_picture.py --prefix spare_ --lef $(CELL_LEFS) $(2) --def $(1) --out $(3)

.PHONY: spare-pictures
spare-pictures:
	$(call SPARE_PICTURE,build/part/final.def,$(MACRO_LEFS),doc/images/spares_part.png)
	$(call SPARE_PICTURE,build/top/final.def,build/part/base/dwu_part.lef,doc/images/spares_top.png)
	$(call SPARE_PICTURE,build/part_1200/final.def,$(MACRO_LEFS),doc/images/spares_part_1200.png)
	$(call SPARE_PICTURE,build/top_1200/final.def,build/part_1200/base/dwu_part.lef,doc/images/spares_top_1200.png)

# FILL TAKEN OUT AT THE TOPS
# The sign-off command's frozen check leaves fill out, so the fill cells
# that the tops' spares replaced cannot be listed under its exceptions; the
# lists are committed under runs/ instead, written from the spare stage's
# reports.
.PHONY: spare-fill-lists
spare-fill-lists:
	{ echo "# Fill cells taken out under the spares of the 1.1 GHz top, written by make spare-fill-lists from build/top/reports/spare.txt"; \
	  grep '^fill_removed ' build/top/reports/spare.txt | cut -d' ' -f2; } > runs/spare_fill_top.txt
	{ echo "# Fill cells taken out under the spares of the 1.2 GHz top, written by make spare-fill-lists from build/top_1200/reports/spare.txt"; \
	  grep '^fill_removed ' build/top_1200/reports/spare.txt | cut -d' ' -f2; } > runs/spare_fill_top_1200.txt
	@wc -l runs/spare_fill_top.txt runs/spare_fill_top_1200.txt

# PROBES
# Each of these checks shown failing once, on a copy of the final layouts
# with one cluster taken out and with one spare flop renamed. Both probes
# run before the target fails.
SPARE_PROBE_DIR ?= $(CHECKS_BUILD)/spare_probes
.PHONY: spare-probes
spare-probes:
	@failed=0; \
	tests/spares/probe_coverage.sh || failed=1; \
	tests/spares/probe_chains.sh || failed=1; \
	test $$failed = 0
