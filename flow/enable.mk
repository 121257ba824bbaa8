ifndef TOP_BUILD
include flow/top.mk
endif

# SCAN ENABLE TIMING
PART_BUILD ?= build/part
ENABLE_INPUTS = $(PART_BUILD)/final.v $(PART_BUILD)/final.spef scripts/flat_timing.tcl $(TOP_SDC)

# TOP-ALONE ENABLE HOLD
# scan_en hold at FF on the routed top alone, as its flow sees it, against
# a target that covers the 17.3 ps by which the top's reference register
# lies later than the flat mean arrival (release 1.2's figures), plus a
# 10 ps margin. Both grades' tops build their root delay in and are held to
# this target.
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
# partition.
.PHONY: enable-flat
enable-flat: $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(ENABLE_INPUTS)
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
