# ECO 1 of release 1.0: link CRC error counter (release 1.1)

ECO_NAME := eco1
ECO_ROOT := build/$(ECO_NAME)
ECO_TREE := $(ECO_ROOT)/tree
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_DESIGN_JSON := $(ECO_ROOT)/design.json
ECO_SYNTH_NETLIST := $(ECO_TREE)/build/flow/1_synth/netlist.v

.PHONY: eco-tree eco-synth eco-mutants

# Patched copy of this checkout's sources. rsync compares content, so only files that changed
# are written, and the patch is applied to a fresh copy of each file it touches.
eco-tree:
	@mkdir -p $(ECO_TREE)
	rsync -a --checksum --delete --exclude /build --exclude /.git ./ $(ECO_TREE)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_TREE) < $(ECO_PATCH)
	python3 flow/scripts/eco_design.py --tree $(ECO_TREE) --out $(ECO_DESIGN_JSON)

# the patched copy through the 1.0 synthesis script, in the copy's own build folder
eco-synth: eco-tree
	$(MAKE) -C $(ECO_TREE) synth

# mutants of the lines that the patch adds to the RTL, each through the bench runs that catch it
eco-mutants: eco-tree
	python3 tools/eco_mutants.py --tree $(ECO_TREE) --list $(ECO_TREE)/tests/cases/$(ECO_NAME)_mutants.txt \
		--out $(ECO_ROOT)/mutants

# ECO stages on the release's routed database
ECO_FLOW := $(ECO_ROOT)/flow
ECO_DIR := $(ECO_FLOW)/14_eco
ECO_FINISH_DIR := $(ECO_FLOW)/15_finish
ECO_GDS_DIR := $(ECO_FLOW)/16_gds
ECO_SETTINGS := flow/eco_settings.tcl
ECO_SCRIPTS := $(ECO_SETTINGS) flow/scripts/eco_stage.tcl flow/scripts/eco_netlist.tcl flow/scripts/eco_clock_check.tcl

.PHONY: eco-route eco-finish eco-gds eco-picture test-eco-clock-leaf

# The copy's own make decides whether its netlist is out of date; the stamp below decides
# whether the ECO is.
$(ECO_SYNTH_NETLIST): eco-synth ;

# 14 the ECO: cones, placement, scan, clock leaves, repair and incremental route
eco-route: $(ECO_DIR)/eco.odb

$(ECO_DIR)/eco.odb: $(call stamp,$(ROUTE_DIR)/route.odb $(ECO_SYNTH_NETLIST) $(ECO_SCRIPTS) $(CORNER_COMMON))
	@mkdir -p $(@D)
	FLOW_IN=$(ROUTE_DIR)/route.odb FLOW_OUT=$(@D) FLOW_ECO_NETLIST=$(ECO_SYNTH_NETLIST) FLOW_ECO_SETTINGS=$(ECO_SETTINGS) \
		$(call pnr_run,flow/scripts/eco_stage.tcl) 2>&1 | tee $(@D)/eco.log

# the clock path check, shown failing on leaves behind a clock gate and the ring's clock mux
test-eco-clock-leaf: $(ECO_DIR)/eco.odb
	@mkdir -p $(ECO_DIR)/clock_leaf_test
	FLOW_IN=$< FLOW_OUT=$(ECO_DIR)/clock_leaf_test FLOW_ECO_SETTINGS=$(ECO_SETTINGS) \
		$(call pnr_run,flow/tests/test_eco_clock_leaf.tcl) 2>&1 | tee $(ECO_DIR)/clock_leaf_test/test.log

# 15 filler cells, with the release's script
eco-finish: $(ECO_FINISH_DIR)/final.odb

$(ECO_FINISH_DIR)/final.odb: $(call stamp,$(ECO_DIR)/eco.odb flow/scripts/finish.tcl $(STAGE_COMMON))
	@mkdir -p $(@D)
	FLOW_IN=$(ECO_DIR)/eco.odb FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/finish.tcl) 2>&1 | tee $(@D)/finish.log

# 16 the GDS with the release's merge, seal ring and fill, and the picture with the new cells
eco-gds: $(ECO_GDS_DIR)/munnar_chip.gds $(ECO_GDS_DIR)/chip.png

$(ECO_GDS_DIR)/munnar_chip.gds: $(call stamp,$(ECO_FINISH_DIR)/final.odb flow/scripts/gds_merge.py flow/scripts/seal_ring.py \
		flow/scripts/metal_fill.py)
	@mkdir -p $(@D)
	python3 flow/scripts/gds_merge.py --def $(ECO_FINISH_DIR)/final.def $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
		$(foreach gds,$(CELL_GDS),--gds $(gds)) --map $(KIT_TECH)/tech/sg13g2.map --black-box csi_dphy_rx \
		--top $(TOP) --out $(@D)/merged.gds 2>&1 | tee $(@D)/merge.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_TECH) klayout -n sg13g2 -zz -r flow/scripts/seal_ring.py \
		-rd input=$(@D)/merged.gds -rd output=$(@D)/sealed.gds -rd top=$(TOP) 2>&1 | tee $(@D)/seal.log
	python3 flow/scripts/metal_fill.py --gds $(@D)/sealed.gds --top $(TOP) --keep-out csi_dphy_rx=25 \
		--out $@ 2>&1 | tee $(@D)/fill.log

eco-picture: $(ECO_GDS_DIR)/chip.png

$(ECO_GDS_DIR)/chip.png: $(ECO_GDS_DIR)/munnar_chip.gds $(ECO_DIR)/eco.odb flow/scripts/eco_picture.py
	QT_QPA_PLATFORM=offscreen python3 flow/scripts/eco_picture.py --gds $< --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		--cells $(ECO_DIR)/new_cells.txt --out $@ --detail $(ECO_GDS_DIR)/eco_cells.png 2>&1 | tee $(ECO_GDS_DIR)/picture.log
