ifndef TOOLS_DIR
include tools/tools.mk
endif
ifndef LIB_DIR
include flow/asap7.mk
endif

CHECKS_BUILD ?= build/checks
SIGNOFF_OUT  ?= build/signoff
TOP_BUILD    ?= build/top
PART_VIEWS   ?= build/part
BUDGET_PYTHON ?= python3
BUDGET_THREADS ?= 4
BUDGET_CONFIG ?= signoff/dwu_part.toml
SIGNOFF_PART ?= dwu_part
SIGNOFF_TOP  ?= dwu_top
BUDGET_TOP_BUILD ?= $(TOP_BUILD)

.PHONY: port-contexts port-budgets

port-contexts port-budgets: THREADS = $(BUDGET_THREADS)

# CONTEXT SOURCE
# The sign-off run's netlists and extracted parasitics of both levels once
# they exist, and the flow's routed outputs until then, or when
# BUDGET_SOURCE=flow asks for them. The contexts and the table name the
# source they came from.
SIGNOFF_LAYOUT := $(SIGNOFF_OUT)/$(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_OUT)/$(SIGNOFF_PART)/layout/final.v \
  $(foreach level,$(SIGNOFF_TOP) $(SIGNOFF_PART),$(foreach corner,SS FF,$(SIGNOFF_OUT)/$(level)/parasitics/$(corner).spef))
BUDGET_SOURCE ?= $(if $(strip $(foreach file,$(SIGNOFF_LAYOUT),$(if $(wildcard $(file)),,missing))),flow,signoff)

ifeq ($(BUDGET_SOURCE),signoff)
BUDGET_TOP_NETLIST  := $(SIGNOFF_OUT)/$(SIGNOFF_TOP)/layout/final.v
BUDGET_PART_NETLIST := $(SIGNOFF_OUT)/$(SIGNOFF_PART)/layout/final.v
budget_spef = $(SIGNOFF_OUT)/$(if $(filter dwu_part,$(1)),$(SIGNOFF_PART),$(SIGNOFF_TOP))/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
else ifeq ($(BUDGET_SOURCE),flow)
BUDGET_TOP_NETLIST  := $(BUDGET_TOP_BUILD)/final.v
BUDGET_PART_NETLIST := $(PART_VIEWS)/final.v
budget_spef = $(if $(filter dwu_top,$(1)),$(BUDGET_TOP_BUILD),$(PART_VIEWS))/final.spef
else
$(error BUDGET_SOURCE must be signoff or flow, not $(BUDGET_SOURCE))
endif

# PORT CONTEXTS
# One session a corner and mode: the slow corner for the late contexts and
# the fast one for the early contexts.
BUDGET_SESSIONS := slow-func fast-func slow-shift fast-shift
BUDGET_CONTEXTS := $(foreach session,$(BUDGET_SESSIONS),$(CHECKS_BUILD)/contexts_$(session).txt)

port_context = env CORNER=$(1) MODE=$(2) SOURCE=$(BUDGET_SOURCE) \
  CELL_LIBS="$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))" MACRO_LIBS="$(MACRO_LIBS)" \
  TOP_NETLIST=$(BUDGET_TOP_NETLIST) PART_NETLIST=$(BUDGET_PART_NETLIST) \
  TOP_SPEF=$(call budget_spef,dwu_top,$(1)) PART_SPEF=$(call budget_spef,dwu_part,$(1)) \
  SDC=$(TOP_SDC) REPORT=$(CHECKS_BUILD)/contexts_$(1)-$(2).txt \
  $(PNR) scripts/port_contexts.tcl > $(CHECKS_BUILD)/contexts_$(1)-$(2).log 2>&1 \
  || { tail -20 $(CHECKS_BUILD)/contexts_$(1)-$(2).log; exit 1; }

port-contexts:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(BUDGET_CONTEXTS)
	@echo "port contexts from the $(BUDGET_SOURCE) layout"
	@$(call port_context,slow,func)
	@$(call port_context,fast,func)
	@$(call port_context,slow,shift)
	@$(call port_context,fast,shift)

# PORT BUDGETS
# Every context against its group's budget in the partition's sign-off
# configuration. BUDGET_OVERRIDE replaces budgets for a trial, for example
# BUDGET_OVERRIDE="act_in:func:max=150".
port-budgets: port-contexts
	$(BUDGET_PYTHON) scripts/port_budget.py --config $(BUDGET_CONFIG) \
	  $(foreach override,$(BUDGET_OVERRIDE),--override $(override)) \
	  --report $(CHECKS_BUILD)/port_budget.txt $(BUDGET_CONTEXTS)
