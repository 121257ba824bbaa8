ifndef STATUS_BUILD
include flow/status.mk
endif

# SPARE CELLS OF THE RELEASED TOP
# The 1.1 GHz top is release 1.4's released top, two ECOs on release 1.2's
# routed top, so its spares go in as a third step on that database, in a
# build folder of their own, and the final stage of the top flow writes its
# views there. The 1.2 GHz top takes its spares in its own flow.
SPARE_BUILD ?= build/spare

.PHONY: spare-top

spare-top: $(SPARE_BUILD)/final.def $(SPARE_BUILD)/final.v $(SPARE_BUILD)/final.spef $(SPARE_BUILD)/final.gds \
  $(SPARE_BUILD)/final.png

$(SPARE_BUILD)/spare.stamp: $(STATUS_BUILD)/final.odb FORCE
	$(call top_stamp,$(STATUS_BUILD)/final.odb $(SPARE_SCRIPTS),$(TOP_KIT_SETTINGS) $(TOP_SPARE_SETTINGS))

$(SPARE_BUILD)/spare.odb: $(SPARE_BUILD)/spare.stamp
	@mkdir -p $(SPARE_BUILD)/logs $(SPARE_BUILD)/reports
	@echo "spare: clusters on the released top"
	@start=$$(date +%s); \
	$(TOP_BACK_ENV) BUILD_DIR=$(SPARE_BUILD) SPARE_FROM=$(STATUS_BUILD)/final.odb $(TOP_SPARE_SETTINGS) \
	  $(PNR) flow/spare.tcl > $(SPARE_BUILD)/logs/spare.log 2>&1 || { tail -30 $(SPARE_BUILD)/logs/spare.log; exit 1; }; \
	echo "spare took $$(( $$(date +%s) - start )) s"
	@tail -1 $(SPARE_BUILD)/reports/spare.txt

# FINAL VIEWS
$(SPARE_BUILD)/final.stamp: $(SPARE_BUILD)/spare.odb FORCE
	$(call top_stamp,$(SPARE_BUILD)/spare.odb $(PART_LIB_SLOW) $(PART_LIB_FAST) $(TOP_BACK_SCRIPTS) flow/top/final.tcl $(TOP_SDC),$(TOP_KIT_SETTINGS))

$(SPARE_BUILD)/final.odb $(SPARE_BUILD)/final.def $(SPARE_BUILD)/final.v $(SPARE_BUILD)/final.spef &: $(SPARE_BUILD)/final.stamp
	@echo "spare: final views"
	@start=$$(date +%s); \
	$(TOP_BACK_ENV) BUILD_DIR=$(SPARE_BUILD) FINAL_FROM=spare $(PNR) flow/top/final.tcl > $(SPARE_BUILD)/logs/final.log 2>&1 \
	  || { tail -30 $(SPARE_BUILD)/logs/final.log; exit 1; }; \
	echo "spare final took $$(( $$(date +%s) - start )) s"

# GDS AND PICTURE
$(SPARE_BUILD)/final.gds: $(SPARE_BUILD)/final.def $(PART_GDS) flow/top_gds.py
	$(PYTHON_EXE) flow/top_gds.py --def $< --tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS) $(PART_LEF),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(PART_GDS),--gds $(gds)) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(SPARE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(SPARE_BUILD)/logs/gds.log; exit 1; }

$(SPARE_BUILD)/final.png: $(SPARE_BUILD)/final.def flow/top/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) SPINE_IMAGE=$(abspath $(SPARE_BUILD)/final_spine.png) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(PART_LEF)" \
	  openroad -no_init -no_splash -exit -threads 2 flow/top/picture.tcl > $(SPARE_BUILD)/logs/final_picture.log 2>&1 || { tail -20 $(SPARE_BUILD)/logs/final_picture.log; exit 1; }

# EQUIVALENCE
# The spare top's netlist against the patched RTL, as for the STATUS ECO.
.PHONY: spare-equiv
spare-equiv: $(SPARE_BUILD)/final.v $(STATUS_SRC)/applied.stamp
	$(MAKE) --no-print-directory top-equiv TOP_EQUIV_NETLIST=$< TOP_EQUIV_RTL="$(STATUS_RTL)" TOP_EQUIV_WORK=$(SPARE_BUILD)/equiv

# PICTURES
# Each level of both grades with its spare clusters marked, for the
# documents.
SPARE_PICTURE = $(PYTHON_EXE) flow/spare_picture.py --prefix spare_ --lef $(CELL_LEFS) $(2) --def $(1) --out $(3)

.PHONY: spare-pictures
spare-pictures:
	$(call SPARE_PICTURE,build/part/final.def,$(MACRO_LEFS),doc/images/spares_part.png)
	$(call SPARE_PICTURE,$(SPARE_BUILD)/final.def,build/part/base/dwu_part.lef,doc/images/spares_top.png)
	$(call SPARE_PICTURE,build/part_1200/final.def,$(MACRO_LEFS),doc/images/spares_part_1200.png)
	$(call SPARE_PICTURE,build/top_1200/final.def,build/part_1200/base/dwu_part.lef,doc/images/spares_top_1200.png)

# FILL TAKEN OUT AT THE TOPS
# The sign-off command's frozen check leaves fill out, so the fill cells
# that the tops' spares replaced cannot be listed under its exceptions; the
# lists are committed under runs/ instead, written from the spare stage's
# reports.
.PHONY: spare-fill-lists
spare-fill-lists:
	{ echo "# Fill cells taken out under the spares of the 1.1 GHz top, written by make spare-fill-lists from $(SPARE_BUILD)/reports/spare.txt"; \
	  grep '^fill_removed ' $(SPARE_BUILD)/reports/spare.txt | cut -d' ' -f2; } > runs/spare_fill_top.txt
	{ echo "# Fill cells taken out under the spares of the 1.2 GHz top, written by make spare-fill-lists from build/top_1200/reports/spare.txt"; \
	  grep '^fill_removed ' build/top_1200/reports/spare.txt | cut -d' ' -f2; } > runs/spare_fill_top_1200.txt
	@wc -l runs/spare_fill_top.txt runs/spare_fill_top_1200.txt
