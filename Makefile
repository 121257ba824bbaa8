SHELL := /bin/bash
PYTHON ?= python3

include tools/tools.mk
include tools/sim.mk
include flow/asap7.mk
include flow/part.mk
include flow/top.mk
include flow/scan.mk
include flow/checks.mk

COMMON_RTL   := rtl/common/dwu_sync.sv rtl/common/dwu_clock_gate.sv
PART_ONLY    := $(sort $(wildcard rtl/part/*.sv))
TOP_ONLY     := $(sort $(wildcard rtl/top/*.sv))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
ALL_RTL      := $(COMMON_RTL) $(PART_ONLY) $(TOP_ONLY)

.PHONY: test model-test unit-lane unit-deriv unit-part unit-top xcheck function mutants flow early checks signoff

# CONTINUOUS INTEGRATION
# One line a step and a closing count; a failing step stops the rest.
CI_STEPS = \
  model="$(MAKE) model-test" \
  unit_lane="$(MAKE) unit-lane" \
  unit_deriv="$(MAKE) unit-deriv" \
  unit_part="$(MAKE) unit-part" \
  unit_top="$(MAKE) unit-top" \
  xcheck="$(MAKE) xcheck" \
  function_part="signoff run signoff/dwu_part.toml --out build/ci/function_part --only lock,design,bench,mutants" \
  function_top="signoff run signoff/dwu_top.toml --out build/ci/function_top --only lock,design,bench,mutants" \
  flow_part="$(MAKE) part-place part-check part-abstract" \
  equiv_part="$(MAKE) part-equiv" \
  early_part="signoff run signoff/dwu_part.toml --out build/ci/early_part --early build/part/place.def" \
  scan_part="$(MAKE) scan-part" \
  flow_top="$(MAKE) top-place top-check" \
  early_top="signoff run signoff/dwu_top.toml --out build/ci/early_top --early build/top/place.def" \
  scan_top="$(MAKE) scan-top"

test:
	$(PYTHON) scripts/steps.py --logs build/steps $(CI_STEPS)

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q model

# UNIT BENCHES
unit-lane:
	$(call sim_run,lane_tb,tests/unit/lane_tb.sv rtl/part/dwu_lane.sv)

unit-deriv:
	$(call sim_run,deriv_tb,tests/unit/deriv_tb.sv $(PART_ONLY) $(COMMON_RTL))

unit-part:
	$(call sim_run,part_tb,tests/unit/part_tb.sv $(PART_ONLY) $(COMMON_RTL) $(MACRO_MODELS))

# The stand-in partitions of this bench share the partition's module name,
# so the partition RTL is left out.
unit-top:
	$(call sim_run,top_tb,tests/unit/top_tb.sv tests/unit/top_part_stub.sv $(TOP_ONLY) $(COMMON_RTL))

# FOUR-STATE RESET CHECK
xcheck:
	$(call sim_run,dwu_xcheck_tb,$(ALL_RTL) $(MACRO_MODELS) tests/xcheck/dwu_xcheck_tb.sv) | tee build/xcheck.log
	grep -q "XCHECK PASS" build/xcheck.log
