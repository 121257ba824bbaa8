ifndef TOP_BUILD
include flow/top.mk
endif

# SCAN ENABLE HOLD ECO
# The released top: the frozen top's routed database, as the flow rebuilds
# it in build/top, with a delay put between the scan_en port and the root of
# its tree (eco/scan_en_hold.tcl). Its own build folder holds the database,
# DEF, netlist, extraction, GDS and picture, and the flat timing of scan_en
# from the last shift edge to the capture edge before and after the edit.
ECO_BUILD       ?= build/eco
ECO_HOLD_MARGIN ?= 10
PART_BUILD      ?= build/part

.PHONY: eco eco-enable

eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.gds \
  $(ECO_BUILD)/final.png eco-enable

# FLAT ENABLE TIMING
# scan_en's flat timing across both levels, from the flow's own netlists and
# extraction: $(1) is the top's folder, $(2) the corner, $(3) its cell
# libraries, $(4) the report. A session whose figures miss still writes
# them and ends with 1; one that stops short writes no closing line, and
# that stops make.
eco_enable_session = env MODE=enable CORNER=$(2) RUN=$(notdir $(1)) CELL_LIBS="$(3)" MACRO_LIBS="$(MACRO_LIBS)" \
    TOP_NETLIST=$(1)/final.v PART_NETLIST=$(ECO_PART)/final.v TOP_SPEF=$(1)/final.spef PART_SPEF=$(ECO_PART)/final.spef \
    PARASITICS=extracted CLOCKS=propagated SDC=$(TOP_SDC) REPORT=$(4) \
    $(PNR) scripts/flat_timing.tcl > $(basename $(4)).log 2>&1; \
  grep -q "^RESULT enable_$(2)_failed_figures " $(4) || { tail -20 $(basename $(4)).log; exit 1; }; \
  grep "^RESULT" $(4)

ECO_ENABLE_INPUTS = $(PART_BUILD)/final.v $(PART_BUILD)/final.spef scripts/flat_timing.tcl $(TOP_SDC)

# The frozen top and its ECO are timed with the partition as it was built
# on, before its spares.
ECO_PART ?= $(PART_BUILD)/base
ECO_PART_INPUTS = $(ECO_PART)/final.v $(ECO_PART)/final.spef scripts/flat_timing.tcl $(TOP_SDC)

# The frozen top misses, which is what the edit makes up.
$(ECO_BUILD)/frozen_enable_fast.txt: $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(ECO_PART_INPUTS)
	@mkdir -p $(@D)
	@echo "eco: frozen top, scan_en at FF"
	@$(call eco_enable_session,$(TOP_BUILD),fast,$(FAST_LIBS),$@)

# EDIT
$(ECO_BUILD)/final.stamp: $(TOP_BUILD)/final.odb $(ECO_BUILD)/frozen_enable_fast.txt FORCE
	$(call top_stamp,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(ECO_BUILD)/frozen_enable_fast.txt \
	  $(PART_LIB_SLOW) $(PART_LIB_FAST) eco/scan_en_hold.tcl $(TOP_BACK_SCRIPTS) $(TOP_SDC),$(TOP_KIT_SETTINGS) $(ECO_HOLD_MARGIN))

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef &: $(ECO_BUILD)/final.stamp
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: scan_en hold"
	@rm -f $(ECO_BUILD)/final.odb
	@start=$$(date +%s); \
	$(TOP_BACK_ENV) BUILD_DIR=$(ECO_BUILD) FROZEN_DB=$(TOP_BUILD)/final.odb FROZEN_SPEF=$(TOP_BUILD)/final.spef \
	  FROZEN_ENABLE=$(ECO_BUILD)/frozen_enable_fast.txt HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(PNR) eco/scan_en_hold.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/eco.log; rm -f $(ECO_BUILD)/final.odb; exit 1; }; \
	echo "eco took $$(( $$(date +%s) - start )) s"
	@cat $(ECO_BUILD)/reports/eco.txt

# GDS AND PICTURE
# As for the frozen top: the partition's GDS in each of its four instances.
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(PART_GDS) flow/top_gds.py
	$(PYTHON_EXE) flow/top_gds.py --def $< --tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS) $(PART_LEF),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(PART_GDS),--gds $(gds)) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def flow/top/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) SPINE_IMAGE=$(abspath $(ECO_BUILD)/final_spine.png) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(PART_LEF)" \
	  openroad -no_init -no_splash -exit -threads 2 flow/top/picture.tcl > $(ECO_BUILD)/logs/final_picture.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/final_picture.log; exit 1; }

# AFTER THE EDIT
# scan_en of the released top at FF and SS; the target fails if a figure
# misses.
eco-enable: $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_PART_INPUTS)
	@echo "eco: released top, scan_en at FF and SS"
	@failed=0; \
	for corner in fast slow; do \
	  libs="$$([ $$corner = fast ] && echo '$(FAST_LIBS)' || echo '$(SLOW_LIBS)')"; \
	  report=$(ECO_BUILD)/enable_$$corner.txt; \
	  env MODE=enable CORNER=$$corner RUN=eco CELL_LIBS="$$libs" MACRO_LIBS="$(MACRO_LIBS)" \
	    TOP_NETLIST=$(ECO_BUILD)/final.v PART_NETLIST=$(ECO_PART)/final.v \
	    TOP_SPEF=$(ECO_BUILD)/final.spef PART_SPEF=$(ECO_PART)/final.spef \
	    PARASITICS=extracted CLOCKS=propagated SDC=$(TOP_SDC) REPORT=$$report \
	    $(PNR) scripts/flat_timing.tcl > $(ECO_BUILD)/enable_$$corner.log 2>&1 || failed=1; \
	  grep "^RESULT" $$report 2>/dev/null || { echo "eco: the $$corner session wrote no result"; failed=1; }; \
	done; \
	test $$failed = 0

# TOP-ALONE ENABLE HOLD
# scan_en hold at FF on the routed top alone, as its flow sees it, against
# a target that covers the 17.3 ps by which the top's reference register
# lies later than the flat mean arrival (release 1.2's figures), plus the
# 10 ps margin of the ECO above. The grade's top builds its root delay in
# and is held to this target.
ENABLE_TOP_TARGET ?= 27.3
.PHONY: enable-top-alone
enable-top-alone: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef
	@mkdir -p $(TOP_BUILD)/reports
	@rm -f $(TOP_BUILD)/reports/enable_top_alone.txt
	@env DB=$(TOP_BUILD)/final.odb SPEF=$(TOP_BUILD)/final.spef CELL_LIBS="$(FAST_LIBS)" PART_LIB=$(PART_LIB_FAST) \
	  SDC=$(TOP_SDC) REPORT=$(TOP_BUILD)/reports/enable_top_alone.txt TARGET_PS=$(ENABLE_TOP_TARGET) RUN=$(notdir $(TOP_BUILD)) \
	  $(PNR) scripts/enable_top_alone.tcl > $(TOP_BUILD)/logs/enable_top_alone.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/enable_top_alone.log; exit 1; }
	@head -1 $(TOP_BUILD)/reports/enable_top_alone.txt
	@grep "^RESULT" $(TOP_BUILD)/reports/enable_top_alone.txt
	@grep -q "^RESULT enable_top_alone_hold_wns_ps .* PASS " $(TOP_BUILD)/reports/enable_top_alone.txt

# FLAT ENABLE TIMING OF A TOP
# The flat enable sessions at FF and SS on a routed top of the flow and its
# partition, such as the grade's (make GRADE=1200 enable-flat).
.PHONY: enable-flat
enable-flat: $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(ECO_ENABLE_INPUTS)
	@failed=0; \
	for corner in fast slow; do \
	  libs="$$([ $$corner = fast ] && echo '$(FAST_LIBS)' || echo '$(SLOW_LIBS)')"; \
	  report=$(TOP_BUILD)/reports/enable_$$corner.txt; \
	  rm -f $$report; \
	  env MODE=enable CORNER=$$corner RUN=$(notdir $(TOP_BUILD)) CELL_LIBS="$$libs" MACRO_LIBS="$(MACRO_LIBS)" \
	    TOP_NETLIST=$(TOP_BUILD)/final.v PART_NETLIST=$(PART_BUILD)/final.v \
	    TOP_SPEF=$(TOP_BUILD)/final.spef PART_SPEF=$(PART_BUILD)/final.spef \
	    PARASITICS=extracted CLOCKS=propagated SDC=$(TOP_SDC) REPORT=$$report \
	    $(PNR) scripts/flat_timing.tcl > $(TOP_BUILD)/logs/enable_$$corner.log 2>&1 || failed=1; \
	  grep "^RESULT" $$report 2>/dev/null || { echo "enable-flat: the $$corner session wrote no result"; failed=1; }; \
	done; \
	test $$failed = 0
