# TRIAL METAL-ONLY ECO
# A scratch copy of each level's final layout with spares takes an inverter
# pair into a live net and a spare flop onto its nearest leaf clock net,
# routed in metal alone (flow/spare_trial.tcl). It runs outside CI and the
# sign-off steps, and its sign-off configurations are under signoff/trial.
TRIAL_BUILD    ?= build/trial
TRIAL_PART     := $(TRIAL_BUILD)/$(notdir $(PART_BUILD))
TRIAL_TOP      := $(TRIAL_BUILD)/$(notdir $(TOP_BUILD))
TRIAL_TOP_FROM := $(TOP_BUILD)
TRIAL_SCRIPTS  := flow/spare_trial.tcl flow/common.tcl eco/checks.tcl

# A flop input within TRIAL_RADIUS_UM of the pair, with this much setup and
# hold slack left before the edit.
TRIAL_SETTINGS = TRIAL_RADIUS_UM=8 TRIAL_SETUP_MARGIN_PS=150 TRIAL_HOLD_MARGIN_PS=20

.PHONY: spare-trial spare-trial-part spare-trial-top

spare-trial: spare-trial-part spare-trial-top
spare-trial-part: $(TRIAL_PART)/final.def $(TRIAL_PART)/final.gds
spare-trial-top: $(TRIAL_TOP)/final.def $(TRIAL_TOP)/final.gds

# PARTITION
$(TRIAL_PART)/trial.stamp: $(PART_BUILD)/final.odb FORCE
	$(call back_stamp,$(PART_BUILD)/final.odb $(PART_BUILD)/final.spef $(TRIAL_SCRIPTS) $(PART_BACK_SDC),$(PART_BACK_SETTINGS) $(TRIAL_SETTINGS))

$(TRIAL_PART)/final.odb $(TRIAL_PART)/final.def $(TRIAL_PART)/final.v $(TRIAL_PART)/final.spef &: $(TRIAL_PART)/trial.stamp
	@mkdir -p $(TRIAL_PART)/logs
	@echo "trial: partition from $(PART_BUILD)"
	@rm -f $(TRIAL_PART)/final.odb
	@start=$$(date +%s); \
	$(PART_BACK_ENV) BUILD_DIR=$(TRIAL_PART) LEVEL=part TOP_LAYER=M6 TRIAL_FROM=$(PART_BUILD)/final.odb \
	  TRIAL_SPEF=$(PART_BUILD)/final.spef SLOW_MACRO_LIBS="$(MACRO_LIBS)" FAST_MACRO_LIBS="$(MACRO_LIBS)" $(TRIAL_SETTINGS) \
	  $(PNR) flow/spare_trial.tcl > $(TRIAL_PART)/logs/trial.log 2>&1 || { tail -30 $(TRIAL_PART)/logs/trial.log; exit 1; }; \
	echo "trial took $$(( $$(date +%s) - start )) s"
	@cat $(TRIAL_PART)/reports/trial.txt

# TOP
$(TRIAL_TOP)/trial.stamp: $(TRIAL_TOP_FROM)/final.odb FORCE
	$(call top_stamp,$(TRIAL_TOP_FROM)/final.odb $(TRIAL_TOP_FROM)/final.spef $(PART_LIB_SLOW) $(PART_LIB_FAST) $(TRIAL_SCRIPTS) $(TOP_SDC),$(TOP_KIT_SETTINGS) $(TRIAL_SETTINGS))

$(TRIAL_TOP)/final.odb $(TRIAL_TOP)/final.def $(TRIAL_TOP)/final.v $(TRIAL_TOP)/final.spef &: $(TRIAL_TOP)/trial.stamp
	@mkdir -p $(TRIAL_TOP)/logs
	@echo "trial: top from $(TRIAL_TOP_FROM)"
	@rm -f $(TRIAL_TOP)/final.odb
	@start=$$(date +%s); \
	$(TOP_BACK_ENV) BUILD_DIR=$(TRIAL_TOP) LEVEL=top TOP_LAYER=M7 TRIAL_FROM=$(TRIAL_TOP_FROM)/final.odb \
	  TRIAL_SPEF=$(TRIAL_TOP_FROM)/final.spef SLOW_MACRO_LIBS=$(PART_LIB_SLOW) FAST_MACRO_LIBS=$(PART_LIB_FAST) $(TRIAL_SETTINGS) \
	  $(PNR) flow/spare_trial.tcl > $(TRIAL_TOP)/logs/trial.log 2>&1 || { tail -30 $(TRIAL_TOP)/logs/trial.log; exit 1; }; \
	echo "trial took $$(( $$(date +%s) - start )) s"
	@cat $(TRIAL_TOP)/reports/trial.txt

# GDS
# Streamed as each level's final layout is, so that the sign-off layout
# checks (drc, lvs) can read the trial. The top takes the partition's final
# GDS, spares in, as the released top does.
$(TRIAL_PART)/gds.stamp: $(TRIAL_PART)/final.def FORCE
	$(call back_stamp,$(TRIAL_PART)/final.def flow/gds.py,$(PART_BACK_SETTINGS) $(PART_GDS_LIBS))

$(TRIAL_PART)/final.gds: $(TRIAL_PART)/gds.stamp
	@echo "trial: partition gds"
	@$(PYTHON_EXE) flow/gds.py --def $(TRIAL_PART)/final.def --top dwu_part \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(PART_GDS_LIBS) --black-box 'fakeregfile_*' --out $@ > $(TRIAL_PART)/logs/gds.log 2>&1 \
	  || { tail -20 $(TRIAL_PART)/logs/gds.log; exit 1; }

$(TRIAL_TOP)/gds.stamp: $(TRIAL_TOP)/final.def FORCE
	$(call top_stamp,$(TRIAL_TOP)/final.def $(PART_GDS) $(PART_LEF) flow/top_gds.py,$(TOP_KIT_SETTINGS) $(CELL_GDS))

$(TRIAL_TOP)/final.gds: $(TRIAL_TOP)/gds.stamp
	@echo "trial: top gds"
	@$(PYTHON_EXE) flow/top_gds.py --def $(TRIAL_TOP)/final.def --tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS) $(PART_LEF),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(PART_GDS),--gds $(gds)) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(TRIAL_TOP)/logs/gds.log 2>&1 || { tail -20 $(TRIAL_TOP)/logs/gds.log; exit 1; }
