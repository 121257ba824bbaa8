# SPEED GRADES
GRADE ?= 1100

ifeq ($(GRADE),1100)
GRADE_SETTINGS :=
# The top builds a delay of two slow buffers in at the root of the scan_en
# tree, and takes its spares after its ECO stage.
TOP_GRADE_SETTINGS := SCAN_EN_ROOT_BUFFERS=2
SPARE_GATE_VT := L
TOP_SPARE_STAGE := spare
else ifeq ($(GRADE),1200)
PART_BUILD   := build/part_1200
PART_VIEWS   := build/part_1200
TOP_BUILD    := build/top_1200
CHECKS_BUILD := build/checks_1200
SCAN_BUILD   := build/scan_1200
HANDOFF      := build/handoff_1200
HANDOFF_TOP  := build/top_1200
PART_SDC     := constraints/dwu_part_1200.sdc
TOP_SDC      := constraints/dwu_top_1200.sdc
FLAT_SDC     := constraints/dwu_top_1200.sdc
SIGNOFF_PART := dwu_part_1200
SIGNOFF_TOP  := dwu_top_1200
BUDGET_CONFIG := signoff/dwu_part_1200.toml
BUDGET_TOP_BUILD := build/top_1200
# Synthesis maps to LVT and RVT as in release 1.4. The layout's repair may
# also choose SLVT, and may size and swap the scan flops, which release
# 1.4 kept at the Vt and size that the swap gave them.
VT_LIST := LVT RVT SLVT
GRADE_SYNTH_DONT_USE := *_ASAP7_75t_SL
GRADE_LAYOUT_USE     := SDF*
GRADE_LAYOUT_DONT_USE := SDFL*
# Settings of the grade that the layout scripts read from the environment;
# they also enter every stage's stamp.
GRADE_SETTINGS := GRADE=1200
# The top builds a delay of two slow buffers in at the root of the scan_en
# tree.
TOP_GRADE_SETTINGS := SCAN_EN_ROOT_BUFFERS=2
# Spare gates in SLVT, the grade's fastest threshold, since a metal fix
# cannot swap them later. The top's spares go in after its ECO stage.
SPARE_GATE_VT := SL
TOP_SPARE_STAGE := spare
else
$(error GRADE must be 1100 or 1200, not $(GRADE))
endif
# Spare flops take the threshold of the levels' scan flops.
SPARE_FLOP_VT := R
