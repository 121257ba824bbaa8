SHELL := /bin/bash
PYTHON ?= python3

include flow/grade.mk
include tools/tools.mk
include tools/sim.mk
include flow/asap7.mk
include flow/part.mk
include flow/top.mk
include flow/part_back.mk
include flow/top_back.mk
include flow/enable.mk
include flow/scan.mk
include flow/checks.mk
include flow/handoff.mk
include flow/budgets.mk
include flow/spare_trial.mk

COMMON_RTL   := rtl/common/dwu_sync.sv rtl/common/dwu_clock_gate.sv
PART_ONLY    := $(sort $(wildcard rtl/part/*.sv))
TOP_ONLY     := $(sort $(wildcard rtl/top/*.sv))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
ALL_RTL      := $(COMMON_RTL) $(PART_ONLY) $(TOP_ONLY)

.PHONY: signoff handoff test model-test unit-lane unit-deriv unit-part unit-top bench-top xcheck function mutants flow early checks signoff

# CONTINUOUS INTEGRATION
# One line a step and a closing count; a failing step stops the rest.
CI_STEPS = \
  model="$(MAKE) model-test" \
  unit_lane="$(MAKE) unit-lane" \
  unit_deriv="$(MAKE) unit-deriv" \
  unit_part="$(MAKE) unit-part" \
  unit_top="$(MAKE) unit-top" \
  bench_top="$(MAKE) bench-top" \
  xcheck="$(MAKE) xcheck" \
  function_part="signoff run signoff/dwu_part.toml --out build/ci/function_part --only lock,design,bench,coverage,mutants" \
  function_top="signoff run signoff/dwu_top.toml --out build/ci/function_top --only lock,design,bench,coverage,mutants" \
  flows="$(MAKE) -j2 ci-flows THREADS=7" \
  flow_part="$(MAKE) part-place part-check part-final part-views" \
  routed_part="python3 scripts/flow_gate.py --level flow_part --timing build/part/reports/final.txt --drc build/part/reports/final_drc.rpt" \
  equiv_part="$(MAKE) part-equiv" \
  early_part="signoff run signoff/dwu_part.toml --out build/ci/early_part --early build/part/place.def" \
  scan_part="$(MAKE) scan-part SCAN_STAGE=final" \
  flow_top="$(MAKE) top-place top-check top-final" \
  routed_top="python3 scripts/flow_gate.py --level flow_top --timing build/top/reports/final_func.txt --drc build/top/reports/final_drc.rpt" \
  early_top="signoff run signoff/dwu_top.toml --out build/ci/early_top --early build/top/place.def" \
  equiv_top="$(MAKE) top-equiv" \
  scan_top="$(MAKE) scan-top SCAN_STAGE=final" \
  enable_top="$(MAKE) enable-top-alone enable-flat" \
  chains_final="$(MAKE) part-check-final top-check-final" \
  designs_1200="$(MAKE) grade-designs" \
  function_part_1200="signoff run signoff/dwu_part_1200.toml --out build/ci/function_part_1200 --only lock,design,bench" \
  function_top_1200="signoff run signoff/dwu_top_1200.toml --out build/ci/function_top_1200 --only lock,design,bench" \
  check_part_1200="$(MAKE) GRADE=1200 part-check" \
  routed_part_1200="python3 scripts/flow_gate.py --level flow_part_1200 --timing build/part_1200/reports/final.txt --drc build/part_1200/reports/final_drc.rpt" \
  equiv_part_1200="$(MAKE) GRADE=1200 part-equiv" \
  early_part_1200="signoff run signoff/dwu_part_1200.toml --out build/ci/early_part_1200 --early build/part_1200/place.def" \
  check_top_1200="$(MAKE) GRADE=1200 top-check" \
  routed_top_1200="python3 scripts/flow_gate.py --level flow_top_1200 --timing build/top_1200/reports/final_func.txt --drc build/top_1200/reports/final_drc.rpt" \
  equiv_top_1200="$(MAKE) GRADE=1200 top-equiv" \
  early_top_1200="signoff run signoff/dwu_top_1200.toml --out build/ci/early_top_1200 --early build/top_1200/place.def" \
  enable_1200="$(MAKE) GRADE=1200 enable-top-alone enable-flat" \
  chains_final_1200="$(MAKE) GRADE=1200 part-check-final top-check-final"

# Both grades' flows side by side, each at THREADS, through detailed
# routing and the partition's views.
.PHONY: ci-flows ci-flow-1100 ci-flow-1200
ci-flows: ci-flow-1100 ci-flow-1200
ci-flow-1100:
	$(MAKE) part-place part-final part-views top-place top-final
ci-flow-1200:
	$(MAKE) GRADE=1200 part-place part-final part-views top-place top-final

test:
	$(PYTHON) scripts/steps.py --logs build/steps $(CI_STEPS)

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q model

# UNIT BENCHES
# $(call unit_run,TOP,FILES): a bench passes only if the simulator exits
# cleanly and the last line of its log is BENCH PASS. Some benches report a
# mismatch by count alone, and the simulator then still exits with 0.
UNIT_DIR ?= build/unit
unit_run = mkdir -p $(UNIT_DIR) && set -o pipefail && $(call sim_run,$(1),$(2)) | tee $(UNIT_DIR)/$(1).log \
  && tail -n 1 $(UNIT_DIR)/$(1).log | grep -qx "BENCH PASS"

unit-lane:
	$(call unit_run,lane_tb,tests/unit/lane_tb.sv rtl/part/dwu_lane.sv)

unit-deriv:
	$(call unit_run,deriv_arith_tb,tests/unit/deriv_arith_tb.sv $(PART_ONLY) $(COMMON_RTL))
	$(call unit_run,deriv_tb,tests/unit/deriv_tb.sv $(PART_ONLY) $(COMMON_RTL))

# The two checks are bound into the partition from files of their own, so
# the bench itself still runs on a netlist.
unit-part:
	$(call unit_run,part_tb,tests/unit/part_tb.sv tests/unit/clock_gate_check.sv tests/unit/lane_gate_check.sv \
	  $(PART_ONLY) $(COMMON_RTL) $(MACRO_MODELS))

# The stand-in partitions of this bench share the partition's module name,
# so the partition RTL is left out.
UNIT_TOP_TB   ?= tests/unit/top_tb.sv
UNIT_TOP_STUB ?= tests/unit/top_part_stub.sv
unit-top:
	$(call unit_run,top_tb,$(UNIT_TOP_TB) $(UNIT_TOP_STUB) $(TOP_ONLY) $(COMMON_RTL))

# TOP BENCH
# Every run of the design description, named and given the clock period as the
# sign-off command does. A run passes on exit 0 with BENCH PASS as its last line.
TOP_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/dwu_top.json"))["clocks"][0]["period_ns"])')

TOP_BENCH     ?= tb/dwu_tb.sv
BENCH_TOP_DIR ?= build/bench_top
bench-top:
	mkdir -p $(BENCH_TOP_DIR)
	$(PYTHON) -c 'import json; print(*json.load(open("designs/dwu_top.json"))["bench"]["plusargs"], sep="\n")' > $(BENCH_TOP_DIR)/runs.txt
	test -s $(BENCH_TOP_DIR)/runs.txt
	failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d + | tr ' ' ,); \
	  log="$(BENCH_TOP_DIR)/$$name.log"; \
	  if $(call sim_run,dwu_tb,$(TOP_BENCH) $(ALL_RTL) $(MACRO_MODELS),$$plusargs +period_ns=$(TOP_PERIOD_NS)) > "$$log" 2>&1 \
	    && [ "$$(tail -n 1 "$$log")" = "BENCH PASS" ]; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name"; \
	    tail -n 5 "$$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_TOP_DIR)/runs.txt; \
	test $$failed -eq 0

# CLOCK RATIO SWEEP
# Every bench run at core periods from 0.80 to 0.95 ns, both grades among
# them. Whether a race shows depends on where the hclk edges fall against
# clk, which one period fixes. Runs outside CI, one period a job.
BENCH_SWEEP_PERIODS ?= 0.800 0.820 0.833 0.850 0.880 0.909 0.930 0.950
BENCH_SWEEP_DIR     ?= build/bench_sweep
BENCH_SWEEP_JOBS    ?= 8
SWEEP_RESULTS = $(foreach period,$(BENCH_SWEEP_PERIODS),$(BENCH_SWEEP_DIR)/base_$(period)/result.txt)

.PHONY: bench-sweep
bench-sweep:
	rm -rf $(BENCH_SWEEP_DIR)
	-$(MAKE) --no-print-directory -j $(BENCH_SWEEP_JOBS) $(SWEEP_RESULTS)
	@failed=0; \
	printf '%-8s %-7s %7s %7s\n' period copy passed failed | tee $(BENCH_SWEEP_DIR)/summary.txt; \
	for result in $(SWEEP_RESULTS); do \
	  job=$$(basename $$(dirname $$result)); \
	  runs=$$(cat $$(dirname $$result)/runs.txt 2>/dev/null | wc -l); \
	  passed=$$(grep -c '^PASS ' $$result 2>/dev/null); \
	  fails=$$(grep -c '^FAIL ' $$result 2>/dev/null); \
	  printf '%-8s %-7s %7s %7s\n' $${job#*_} $${job%%_*} $${passed:-0} $${fails:-0} | tee -a $(BENCH_SWEEP_DIR)/summary.txt; \
	  grep '^FAIL ' $$result 2>/dev/null | sed "s/^/  $$job /"; \
	  if [ "$$runs" -eq 0 ] || [ "$${passed:-0}" -ne "$$runs" ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed of $(words $(SWEEP_RESULTS)) sweep jobs failed" | tee -a $(BENCH_SWEEP_DIR)/summary.txt; \
	test $$failed -eq 0

$(BENCH_SWEEP_DIR)/base_%/result.txt:
	@mkdir -p $(@D)
	-@$(MAKE) --no-print-directory bench-top BENCH_TOP_DIR=$(@D) TOP_PERIOD_NS=$* SIM_THREADS=1 > $(@D)/make.log 2>&1
	@grep -E '^(PASS|FAIL) ' $(@D)/make.log > $@ || true

# FOUR-STATE RESET CHECK
XCHECK_LOG ?= build/xcheck.log
xcheck:
	$(call sim_run,dwu_xcheck_tb,$(ALL_RTL) $(MACRO_MODELS) tests/xcheck/dwu_xcheck_tb.sv) | tee $(XCHECK_LOG)
	grep -q "XCHECK PASS" $(XCHECK_LOG)

# HAND MUTANTS
# The sign-off command draws no mutant in the STATUS[3] expression, so these
# stand in: the top bench must fail on each. Runs outside CI.
.PHONY: status-mutants
status-mutants:
	tests/mutants/probe_status_bit.sh

# SIGN-OFF
# Every level from its sources to GDS, spare cells included, the sign-off
# command on the partition and on the top (the partition first, since the
# top's levels check reads its run), and the project's own checks on the
# routed results; then the same for the 1.2 GHz grade.
# Failures are the next work, so every step runs and the count closes the
# output.
SIGNOFF_STEPS = \
  flow_part="$(MAKE) part-floorplan part-place part-final part-views" \
  flow_top="$(MAKE) top-place top-final" \
  enable="$(MAKE) enable-top-alone enable-flat" \
  equiv="$(MAKE) part-equiv top-equiv" \
  scan_part="$(MAKE) scan-part SCAN_STAGE=final" \
  scan_top="$(MAKE) scan-top SCAN_STAGE=final" \
  xcheck="$(MAKE) xcheck" \
  signoff_part="flock /tmp/dwu-signoff.lock signoff run signoff/dwu_part.toml" \
  signoff_top="flock /tmp/dwu-signoff.lock signoff run signoff/dwu_top.toml" \
  checks="$(MAKE) checks CHECK_STAGE=route" \
  spare_coverage="$(MAKE) spare-coverage" \
  chains_final="$(MAKE) part-check-final top-check-final" \
  port_budgets="$(MAKE) port-budgets" \
  designs_1200="$(MAKE) grade-designs" \
  flow_part_1200="$(MAKE) GRADE=1200 part-floorplan part-place part-final part-views" \
  flow_top_1200="$(MAKE) GRADE=1200 top-place top-final" \
  enable_1200="$(MAKE) GRADE=1200 enable-top-alone enable-flat" \
  equiv_1200="$(MAKE) GRADE=1200 part-equiv top-equiv" \
  scan_part_1200="$(MAKE) GRADE=1200 scan-part SCAN_STAGE=final" \
  scan_top_1200="$(MAKE) GRADE=1200 scan-top SCAN_STAGE=final" \
  signoff_part_1200="flock /tmp/dwu-signoff.lock signoff run signoff/dwu_part_1200.toml" \
  signoff_top_1200="flock /tmp/dwu-signoff.lock signoff run signoff/dwu_top_1200.toml" \
  checks_1200="$(MAKE) GRADE=1200 checks CHECK_STAGE=route" \
  spare_coverage_1200="$(MAKE) GRADE=1200 spare-coverage" \
  chains_final_1200="$(MAKE) GRADE=1200 part-check-final top-check-final" \
  port_budgets_1200="$(MAKE) GRADE=1200 port-budgets"

signoff:
	$(PYTHON) scripts/steps.py --keep-going --logs build/steps_signoff $(SIGNOFF_STEPS)

# SPEED GRADE 1.2 GHZ
# The grade's design descriptions are the project's with the core clock at
# 0.833 ns and the grade's constraints (flow/grade.mk).
GRADE_1200_PERIOD := 0.833
GRADE_1200_DESIGNS := build/grade/dwu_part_1200.json build/grade/dwu_top_1200.json

build/grade/dwu_%_1200.json: designs/dwu_%.json scripts/patched_design.py constraints/dwu_%_1200.sdc
	@mkdir -p $(@D)
	$(PYTHON) scripts/patched_design.py --design $< --period clk=$(GRADE_1200_PERIOD) --sdc constraints/dwu_$*_1200.sdc --out $@

.PHONY: grade-designs part-1200 top-1200
grade-designs: $(GRADE_1200_DESIGNS)

# Both levels of the grade to GDS and views.
part-1200:
	$(MAKE) GRADE=1200 part-floorplan part-place part-final part-views
top-1200:
	$(MAKE) GRADE=1200 top-place top-final
