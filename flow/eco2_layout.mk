# Release 1.4's layout: the metal-only ECO on revision C's finished database, then its GDS by
# the release's whole chain

ECO2_ROOT ?= build/eco2
ECO2_FLOW := $(ECO2_ROOT)/flow
ECO2_STAGE_DIR := $(ECO2_FLOW)/14_eco
ECO2_FINISH_DIR := $(ECO2_FLOW)/15_finish
ECO2_GDS_DIR := $(ECO2_FLOW)/16_gds
ECO2_MAPPING := eco/eco2_spares.tsv
ECO2_START := $(FINISH_DIR)/final.odb
ECO2_FANOUT_LIMIT := 8
ECO2_WINDOW_MARGIN := 40
ECO2_STAGE_SCRIPTS := flow/scripts/eco2_stage.tcl flow/scripts/eco2_wiring.py $(ECO2_MAPPING)

ECO2_STAGE = FLOW_OUT=$(ECO2_STAGE_DIR) $(call pnr_run,flow/scripts/eco2_stage.tcl)

.PHONY: eco2-fingerprints eco2-stage eco2-gds eco2-masks eco2-picture

# The ECO starts only from a build of revision C that equals run 053's, layer by layer and cell
# by cell.
eco2-fingerprints:
	$(MAKE) --no-print-directory check-revision-c MASK_DIR=$(ECO2_STAGE_DIR)

# 14 the ECO: netlist edits, stub cuts, branches routed with every other wire held, splice
eco2-stage: $(ECO2_FINISH_DIR)/final.odb

$(ECO2_FINISH_DIR)/final.odb: $(call stamp,$(ECO2_START) $(ECO2_STAGE_SCRIPTS) $(CORNER_COMMON) $(RCX_RULES))
	@mkdir -p $(ECO2_STAGE_DIR) $(ECO2_FINISH_DIR)
	$(MAKE) --no-print-directory eco2-fingerprints
	$(MAKE) --no-print-directory eco2-cones
	ECO_PHASE=edit ECO_START=$(ECO2_START) ECO_MAPPING=$(ECO2_MAPPING) ECO_FANOUT_LIMIT=$(ECO2_FANOUT_LIMIT) \
		$(ECO2_STAGE) 2>&1 | tee $(ECO2_STAGE_DIR)/edit.log
	python3 flow/scripts/eco2_wiring.py cut --def $(ECO2_STAGE_DIR)/edit.def --pins $(ECO2_STAGE_DIR)/cuts.tsv \
		--out $(ECO2_STAGE_DIR)/cut.def 2>&1 | tee $(ECO2_STAGE_DIR)/cut.rpt
	ECO_PHASE=branches ECO_DEF=$(ECO2_STAGE_DIR)/cut.def ECO_BRANCHES=$(ECO2_STAGE_DIR)/branches.tsv \
		ECO_WINDOW_MARGIN=$(ECO2_WINDOW_MARGIN) $(ECO2_STAGE) 2>&1 | grep -v DRT-9828 | tee $(ECO2_STAGE_DIR)/branches.log
	python3 flow/scripts/eco2_wiring.py splice --def $(ECO2_STAGE_DIR)/cut.def --branches $(ECO2_STAGE_DIR)/branches.def \
		--names $(ECO2_STAGE_DIR)/names.txt --out $(ECO2_STAGE_DIR)/spliced.def 2>&1 | tee $(ECO2_STAGE_DIR)/splice.rpt
	ECO_PHASE=finish ECO_DEF=$(ECO2_STAGE_DIR)/spliced.def ECO_BRANCHES=$(ECO2_STAGE_DIR)/branches.tsv \
		ECO_NAMES=$(ECO2_STAGE_DIR)/names.txt ECO_WINDOW_FILE=$(ECO2_STAGE_DIR)/window.txt ECO_MAPPING=$(ECO2_MAPPING) \
		ECO_DONT_TOUCH=$(ECO2_STAGE_DIR)/dont_touch.txt \
		FLOW_OUT=$(ECO2_FINISH_DIR) $(call pnr_run,flow/scripts/eco2_stage.tcl) 2>&1 | tee $(ECO2_FINISH_DIR)/finish.log

# 16 the GDS: merge, seal ring and fill on every layer, as the release streams it
eco2-gds: $(ECO2_GDS_DIR)/munnar_chip.gds

$(ECO2_GDS_DIR)/munnar_chip.gds: $(call stamp,$(ECO2_FINISH_DIR)/final.odb flow/scripts/gds_merge.py flow/scripts/seal_ring.py \
		flow/scripts/metal_fill.py)
	@mkdir -p $(@D)
	python3 flow/scripts/gds_merge.py --def $(ECO2_FINISH_DIR)/final.def $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
		$(foreach gds,$(CELL_GDS),--gds $(gds)) --map $(KIT_TECH)/tech/sg13g2.map --black-box csi_dphy_rx \
		--top $(TOP) --out $(@D)/merged.gds 2>&1 | tee $(@D)/merge.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_TECH) klayout -n sg13g2 -zz -r flow/scripts/seal_ring.py \
		-rd input=$(@D)/merged.gds -rd output=$(@D)/sealed.gds -rd top=$(TOP) 2>&1 | tee $(@D)/seal.log
	python3 flow/scripts/metal_fill.py --gds $(@D)/sealed.gds --top $(TOP) --keep-out csi_dphy_rx=25 \
		--out $@ 2>&1 | tee $(@D)/fill.log

# the stage's own checks, each seen to fail: a spare pin under another net's Metal2, a short in
# the window, a branch on a held layer and a cut pin that no wiring reaches
.PHONY: test-eco2-stage
test-eco2-stage: $(ECO2_FINISH_DIR)/final.odb
	ECO_START=$(ECO2_START) python3 flow/tests/test_eco2_stage.py --pnr "$(PNR_SCRIPT)" --stage $(ECO2_STAGE_DIR) \
		--mapping $(ECO2_MAPPING) --work $(ECO2_STAGE_DIR)/test

# the finished ECO with its used spares in red and the new branches in blue
eco2-picture: $(ECO2_GDS_DIR)/chip.png

$(ECO2_GDS_DIR)/chip.png: $(ECO2_GDS_DIR)/munnar_chip.gds flow/scripts/eco2_picture.py
	QT_QPA_PLATFORM=offscreen python3 flow/scripts/eco2_picture.py --gds $< --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		--cells $(ECO2_FINISH_DIR)/used_cells.txt --branches $(ECO2_STAGE_DIR)/branches.def --out $@ \
		--detail $(ECO2_GDS_DIR)/eco_cells.png 2>&1 | tee $(ECO2_GDS_DIR)/picture.log

# the ECO's masks against run 053's, fill included: only Metal1 to Metal3, Via1 and Via2 may change
eco2-masks: $(ECO2_GDS_DIR)/munnar_chip.gds
	$(MAKE) --no-print-directory mask-compare MASK_AFTER=$< MASK_DIR=$(ECO2_GDS_DIR)
