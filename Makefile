# Munnar-GFG implementation flow

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build/flow
THREADS ?= 4
PNR_THREADS ?= 8

# design
DESIGN_JSON ?= design.json
TOP := munnar_chip
RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
BLACKBOXES := csi_dphy_rx
# The layout closes at the 115 MHz grade, and the 100 MHz level signs the same layout. The
# grade's figures go ahead of the shared file in one SDC, since some tools read only one.
FUNC_115_SDC := $(BUILD)/constraints/func_115_full.sdc
FUNC_SDC ?= $(FUNC_115_SDC)
FUNC_100_SDC := constraints/func.sdc
SDC_HELPER_DIR := /opt/signoff
SCAN_OUT_PORTS := scan_out
SCAN_ENABLE_PAD := pad_scan_en.
SCAN_OUT_PADS := pad_scan_out_

# kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
IO_LEF := $(KIT)/sg13g2_io/lef/sg13g2_io.lef
BOND_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
RC_TCL := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# PHY views
PHY_LEF ?= views/csi_dphy_rx.lef
PHY_SLOW_LIB ?= views/csi_dphy_rx_slow.lib
PHY_FAST_LIB ?= views/csi_dphy_rx_fast.lib

MACRO_LEFS = $(IO_LEF) $(BOND_LEF) $(SRAM_LEFS) $(PHY_LEF)
IO_SLOW_LIB := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(IO_SLOW_LIB) \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
	$(PHY_SLOW_LIB)
FAST_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib) \
	$(PHY_FAST_LIB)
PHY_TYP_LIB ?= views/csi_dphy_rx_typ.lib
TYP_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
	$(PHY_TYP_LIB)
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

include tools/tools.mk

# Content stamps: a stamp changes only when the file's content does, so make redoes a stage
# only for a real change of its inputs.
STAMPS := $(BUILD)/stamps
stamp = $(foreach f,$(1),$(STAMPS)/$(patsubst /%,abs/%,$(f)).md5)
define update_stamp
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/abs/%.md5: /% FORCE
	$(update_stamp)

$(STAMPS)/%.md5: % FORCE
	$(update_stamp)

FORCE:

comma := ,
space := $(subst ,, )

SYNTH_DIR := $(BUILD)/1_synth
FLOOR_DIR := $(BUILD)/2_floorplan
SCAN_DIR := $(BUILD)/3_scan
PDN_DIR := $(BUILD)/4_pdn
GPL_DIR := $(BUILD)/5_gpl
STITCH_DIR := $(BUILD)/6_stitch
PLACE_DIR := $(BUILD)/7_place
CTS_DIR := $(BUILD)/8_cts
GRT_DIR := $(BUILD)/9_grt
ROUTE_DIR := $(BUILD)/10_route
RECOVERY_DIR := $(BUILD)/11_recovery
HOLD_DIR := $(BUILD)/12_hold
EQ_DIR := $(BUILD)/eq

# layout session inputs
export FLOW_TOP := $(TOP)
export FLOW_TECH_LEF := $(TECH_LEF)
export FLOW_LEFS = $(CELL_LEF) $(MACRO_LEFS)
export FLOW_LIBS = $(SLOW_LIBS)
export FLOW_FAST_LIBS = $(FAST_LIBS)
export FLOW_TYP_LIBS = $(TYP_LIBS)
export FLOW_RCX_RULES := $(RCX_RULES)
export FLOW_SHIFT_SDC := constraints/shift.sdc
export FLOW_SDC = $(FUNC_SDC)
export FLOW_SDC_DIR := $(SDC_HELPER_DIR)
export FLOW_RC := $(RC_TCL)
export FLOW_SETTINGS := flow/settings.tcl
export FLOW_SCRIPTS := flow/scripts

VIEW_INPUTS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(FUNC_SDC)
STAGE_COMMON = flow/settings.tcl flow/scripts/common.tcl $(VIEW_INPUTS)
CORNER_COMMON = $(STAGE_COMMON) $(FAST_LIBS) $(FLOW_SHIFT_SDC)

.PHONY: synth floorplan place path-groups path-groups-final ci-flow ci-layout check-floorplan test-check-floorplan picture equivalence ci \
	phy-keepout phy-slack phy-clock-offset test-phy-clock-offset clock-targets test-checks test-clock-offsets check-signal-trees test-signal-trees cell-picture \
	cts route recovery hold finish scan-shift four-state gds signoff clean-flow

$(FUNC_115_SDC): constraints/func_115.sdc constraints/func.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# 1 synthesis
synth: $(SYNTH_DIR)/netlist.v $(SYNTH_DIR)/cells_per_unit.rpt

$(SYNTH_DIR)/netlist.v: $(call stamp,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk $(FUNC_SDC) \
		$(SLOW_LIBS) $(TECH_LEF) $(MACRO_LEFS))
	@mkdir -p $(@D)
	$(call synth_run,$(@D)) 2>&1 | tee $(@D)/synth.log

$(SYNTH_DIR)/cells_per_unit.rpt: $(SYNTH_DIR)/netlist.v flow/scripts/cell_report.py
	python3 flow/scripts/cell_report.py --top $(TOP) --netlist $< $(foreach lib,$(SLOW_LIBS),--lib $(lib)) > $@
	cat $@

# 2 floorplan: die, pad ring, macros, rows, tracks
floorplan: $(FLOOR_DIR)/floorplan.odb

$(FLOOR_DIR)/floorplan.odb: $(call stamp,$(SYNTH_DIR)/netlist.v flow/scripts/floorplan.tcl $(STAGE_COMMON))
	@mkdir -p $(@D)
	FLOW_IN=$(SYNTH_DIR)/netlist.v FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/floorplan.tcl) 2>&1 | tee $(@D)/floorplan.log

# 3 scan swap, ahead of the power grid
$(SCAN_DIR)/scan.odb: $(call stamp,$(FLOOR_DIR)/floorplan.odb flow/scripts/scan_swap.tcl $(STAGE_COMMON))
	@mkdir -p $(@D)
	FLOW_IN=$(FLOOR_DIR)/floorplan.odb FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/scan_swap.tcl) 2>&1 | tee $(@D)/scan.log

# 4 power grid
$(PDN_DIR)/pdn.odb: $(call stamp,$(SCAN_DIR)/scan.odb flow/scripts/power_grid.tcl $(STAGE_COMMON))
	@mkdir -p $(@D)
	FLOW_IN=$(SCAN_DIR)/scan.odb FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/power_grid.tcl) 2>&1 | tee $(@D)/power_grid.log

# 5 global placement
$(GPL_DIR)/gpl.odb: $(call stamp,$(PDN_DIR)/pdn.odb flow/scripts/global_place.tcl $(STAGE_COMMON))
	@mkdir -p $(@D)
	FLOW_IN=$(PDN_DIR)/pdn.odb FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/global_place.tcl) 2>&1 | tee $(@D)/global_place.log

# 6 scan stitching by location, and incremental placement
$(STITCH_DIR)/stitch.odb: $(call stamp,$(GPL_DIR)/gpl.odb flow/scripts/scan_stitch.tcl $(STAGE_COMMON))
	@mkdir -p $(@D)
	FLOW_IN=$(GPL_DIR)/gpl.odb FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/scan_stitch.tcl) 2>&1 | tee $(@D)/scan_stitch.log

# 7 resizing and detailed placement
place: $(PLACE_DIR)/place.odb

$(PLACE_DIR)/place.odb: $(call stamp,$(STITCH_DIR)/stitch.odb flow/scripts/detail_place.tcl flow/scripts/signal_trees.tcl \
		flow/scripts/clock_gate_place.tcl flow/scripts/spare_cells.tcl $(STAGE_COMMON))
	@mkdir -p $(@D)
	rm -f $(@D)/congestion.rpt
	FLOW_IN=$(STITCH_DIR)/stitch.odb FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/detail_place.tcl) 2>&1 | tee $(@D)/detail_place.log
	python3 flow/scripts/congestion_map.py --report $(@D)/congestion.rpt --def $(@D)/place.def | tee $(@D)/congestion_map.txt

# 8 clock tree and timing repair at both corners
cts: $(CTS_DIR)/cts.odb

# The PHY clock pin is held near release 1.1's mean offset to the PHY interface registers by the
# offset check's own measure, which uses estimated wires, against the 0.1 ns that the check and the
# PHY boundary allow. The pin taps the tree one level higher while it comes too late, and takes
# the delay cell that comes closest while it comes too early. With the spares and decaps in place,
# the extracted wires put the interface registers' clocks 0.13 ns later than 1.2's, against 0.02
# ns by the estimate (run 044), so the pin aims 0.06 ns later than the reference mean, which gives
# the boundary's setup at slow that time back.
PHY_CLOCK_TOLERANCE := 0.04
PHY_CLOCK_TARGET := -0.06
PHY_CLOCK_DELAY_CELLS := sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1

$(CTS_DIR)/cts.odb: $(call stamp,$(PLACE_DIR)/place.odb flow/scripts/cts.tcl flow/scripts/scan_order.tcl flow/scripts/phy_clock.tcl \
		flow/scripts/phy_clock_fix.py checks/phy_clock_offset.py checks/phy_clock_offset.tcl \
		checks/reference/phy_clock_offset_1_1.txt $(CORNER_COMMON))
	@mkdir -p $(@D)
	FLOW_IN=$(PLACE_DIR)/place.odb FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/cts.tcl) 2>&1 | tee $(@D)/cts.log
	python3 flow/scripts/phy_clock_fix.py --stage $(@D) --pnr "$(PNR_SCRIPT)" --check "$(PHY_OFFSET_CHECK)" \
		--tolerance $(PHY_CLOCK_TOLERANCE) --target $(PHY_CLOCK_TARGET) --delay-cells $(PHY_CLOCK_DELAY_CELLS) \
		|| { mv $@ $(@D)/cts_offset_failed.odb; exit 1; }
	$(MAKE) --no-print-directory phy-clock-offset CHECK_LAYOUT=$(@D)/cts.def CHECKS_OUT=$(@D) \
		|| { mv $@ $(@D)/cts_offset_failed.odb; exit 1; }

# 9 global route, repair on its wires, antenna diodes
$(GRT_DIR)/grt.odb: $(call stamp,$(CTS_DIR)/cts.odb flow/scripts/global_route.tcl flow/scripts/decap.tcl $(CORNER_COMMON))
	@mkdir -p $(@D)
	FLOW_IN=$(CTS_DIR)/cts.odb FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/global_route.tcl) 2>&1 | tee $(@D)/global_route.log

# 10 detailed route
route: $(ROUTE_DIR)/route.odb

$(ROUTE_DIR)/route.odb: $(call stamp,$(GRT_DIR)/grt.odb flow/scripts/detail_route.tcl $(CORNER_COMMON))
	@mkdir -p $(@D)
	FLOW_IN=$(GRT_DIR)/grt.odb FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/detail_route.tcl) 2>&1 | tee $(@D)/detail_route.log

# 11 power recovery: cells on paths with slack downsized on the routed chip, their nets routed again
recovery: $(RECOVERY_DIR)/recovery.odb

$(RECOVERY_DIR)/recovery.odb: $(call stamp,$(ROUTE_DIR)/route.odb flow/scripts/power_recovery.tcl $(CORNER_COMMON) \
		$(TYP_LIBS) $(RCX_RULES))
	@mkdir -p $(@D)
	FLOW_IN=$(ROUTE_DIR)/route.odb FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/power_recovery.tcl) 2>&1 \
		| tee $(@D)/power_recovery.log

# 12 hold on extracted wires: delay cells at the endpoints that routing left short
hold: $(HOLD_DIR)/hold.odb

$(HOLD_DIR)/hold.odb: $(call stamp,$(RECOVERY_DIR)/recovery.odb flow/scripts/hold_eco.tcl flow/scripts/decap.tcl flow/scripts/spare_cells.tcl $(CORNER_COMMON) $(RCX_RULES))
	@mkdir -p $(@D)
	FLOW_IN=$(RECOVERY_DIR)/recovery.odb FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/hold_eco.tcl) 2>&1 | tee $(@D)/hold_eco.log

# worst paths of the floorplan's critical groups on the global routes
path-groups: $(GRT_DIR)/grt.odb flow/scripts/path_groups.tcl
	FLOW_IN=$< FLOW_OUT=$(GRT_DIR) $(call pnr_run,flow/scripts/path_groups.tcl) 2>&1 | tee $(GRT_DIR)/path_groups.log

# reset and scan enable trees: every sink on its tree within the level and fanout bounds
TREE_DB ?= $(PLACE_DIR)/place.odb

check-signal-trees: $(TREE_DB)
	CHECK_DB=$< FLOW_OUT=$(dir $<) $(call pnr_run,flow/scripts/signal_tree_check.tcl) 2>&1 | tee $(dir $<)signal_tree_check.log

test-signal-trees: $(TREE_DB)
	python3 flow/tests/test_signal_trees.py --pnr "$(PNR_SCRIPT)" --db $< --work $(BUILD)/signal_tree_test

# CI: through global placement and scan stitching, then the floorplan check and equivalence
ci-flow: $(STITCH_DIR)/stitch.odb
	FLOW_IN=$< FLOW_OUT=$(STITCH_DIR) $(call pnr_run,flow/scripts/flow_checks.tcl) 2>&1 | tee $(STITCH_DIR)/flow_checks.log

# floorplan and scan targets, on the placed chip unless CHECK_DB names another database
CHECK_DB ?= $(PLACE_DIR)/place.odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$< FLOW_OUT=$(dir $<) FLOW_PENDING=signoff/pending $(call pnr_run,flow/check_floorplan.tcl) 2>&1 \
		| tee $(dir $<)check_floorplan.log

test-check-floorplan: $(CHECK_DB)
	python3 flow/tests/test_check_floorplan.py --pnr "$(PNR_SCRIPT)" --db $< --work $(BUILD)/check_test

ci-layout: ci-flow check-floorplan test-check-floorplan equivalence

# Spare cells of the placed chip, or of the database that CHECK_DB names. The test adds spare
# clusters to the placed and the globally placed chip and runs each check that skips spares.
CHECK_CHAINS ?= $(CTS_DIR)/chains.txt
SPARE_TEST_DB ?= $(PLACE_DIR)/place.odb
SPARE_TEST_GLOBAL_DB ?= $(GPL_DIR)/gpl.odb
# The placed chip still has the stitch's chains; the tree stage orders them anew.
SPARE_TEST_CHAINS ?= $(STITCH_DIR)/chains.txt

.PHONY: check-spares test-spares spare-hop

# the spares an ECO puts in use, empty for revision C
SPARE_MAP ?=

check-spares: $(CHECK_DB)
	CHECK_DB=$< CHECK_CHAINS=$(CHECK_CHAINS) SPARE_MAP=$(SPARE_MAP) FLOW_OUT=$(dir $<) $(call pnr_run,flow/scripts/spare_check.tcl) 2>&1 \
		| tee $(dir $<)spare_check.log

# A fix through the farthest spare within reach of the worst setup data endpoint, or of the one
# that HOP_ENDPOINT names, timed at slow
HOP_TIMING ?=
HOP_ENDPOINT ?=
HOP_DB ?= $(HOLD_DIR)/hold.odb
HOP_OUT ?= $(HOLD_DIR)
HOP_TARGET ?= 0.5
HOP_REPORT_ONLY ?= 0

spare-hop: $(HOP_DB)
	@mkdir -p $(HOP_OUT)
	HOP_PHASE=pick CHECK_DB=$< CHECK_TIMING=$(HOP_TIMING) HOP_ENDPOINT='$(HOP_ENDPOINT)' SPARE_MAP=$(SPARE_MAP) FLOW_OUT=$(HOP_OUT) \
		$(call pnr_run,flow/tests/spare_hop.tcl) 2>&1 | tee $(HOP_OUT)/spare_hop_pick.log
	HOP_PHASE=hop CHECK_DB=$< SPARE_MAP=$(SPARE_MAP) HOP_TARGET=$(HOP_TARGET) HOP_REPORT_ONLY=$(HOP_REPORT_ONLY) \
		FLOW_OUT=$(HOP_OUT) $(call pnr_run,flow/tests/spare_hop.tcl) 2>&1 | tee $(HOP_OUT)/spare_hop.log

# At 115 MHz, where no closure near the grade's +0.15 ns can keep a hop's cost, the hop is
# reported: its cost, and the endpoints of the grade's sign-off run that keep the cost plus 0.15
# ns. The routed database goes by its absolute path, which no rule names, so the hop starts no
# stage of the flow.
SIGNOFF_115_OUT ?= build/signoff/full_115
HOP_115_OUT ?= $(BUILD)/spare_hop_115
HOP_115_TIMING = $(SIGNOFF_115_OUT)/timing/func/slow_1p08V_125C/sta.tsv

.PHONY: spare-hop-115 test-spare-hop-endpoints
spare-hop-115: $(FUNC_115_SDC)
	$(MAKE) --no-print-directory spare-hop FUNC_SDC=$(FUNC_115_SDC) HOP_DB=$(abspath $(HOLD_DIR)/hold.odb) \
		HOP_OUT=$(HOP_115_OUT) HOP_TIMING=$(HOP_115_TIMING) HOP_TARGET=0.15 HOP_REPORT_ONLY=1
	python3 checks/spare_hop_endpoints.py --hop $(HOP_115_OUT)/spare_hop.rpt --timing $(HOP_115_TIMING) \
		--margin 0.15 | tee $(HOP_115_OUT)/spare_hop_endpoints.rpt

test-spare-hop-endpoints:
	python3 checks/tests/test_spare_hop_endpoints.py --work $(BUILD)/spare_hop_endpoints_test

# the spare check, the hop and the mapping seen to fail on a copy of the finished chip with the
# mapping's spares hooked up
SPARE_MAPPING_TEST_DB ?= $(BUILD)/13_finish/final.odb
SPARE_MAPPING_TEST_MAP ?= flow/tests/spare_mapping.tsv

.PHONY: test-spare-mapping
test-spare-mapping: $(SPARE_MAPPING_TEST_DB)
	python3 flow/tests/test_spare_mapping.py --pnr "$(PNR_SCRIPT)" --db $< --map $(SPARE_MAPPING_TEST_MAP) \
		--chains $(CHECK_CHAINS) --timing '$(HOP_TIMING)' --work $(BUILD)/spare_mapping_test

test-spares: $(SPARE_TEST_DB) $(SPARE_TEST_GLOBAL_DB)
	python3 flow/tests/test_spares.py --pnr "$(PNR_SCRIPT)" --placed $(SPARE_TEST_DB) --global $(SPARE_TEST_GLOBAL_DB) \
		--chains $(SPARE_TEST_CHAINS) --work $(BUILD)/spare_test

# the test command of the README: model, testbench and mutants, four-state check, layout checks
ci:
	tests/run_ci.sh

# Equivalence of the last CI netlist (stitched scan chains) against the RTL. The netlist's copy loses
# the scan outputs and the cells without a function (bond pads, corners, I/O fillers). Its scan
# enable is held low behind the pad, which the checker sees as a box, and the scan_out pads take
# the RTL's tie-low in place of the chains.
# The checker refuses links and inputs in its own folder, so it runs in the real folder with its
# inputs one level below.
equivalence: $(STITCH_DIR)/stitch.odb tools/equiv.yaml
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call equiv_reference,$(EQ_DIR)/in/reference.v) 2>&1 | tee $(EQ_DIR)/reference.log
	python3 flow/scripts/equiv_netlist.py --netlist $(STITCH_DIR)/stitch.v --drop-ports $(SCAN_OUT_PORTS) \
		--drop-cells bondpad_70x70 sg13g2_Corner 'sg13g2_Filler*' \
		--hold-low $(SCAN_ENABLE_PAD)/p2c --tie-low $(SCAN_OUT_PADS)/c2p > $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(equiv_io_lib)
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQUIV_JOB_LIBS),$(abspath $(lib)))))|' \
		tools/equiv.yaml > $(EQ_DIR)/job.yaml
	$(call equiv_run,$$(realpath $(EQ_DIR)),job.yaml) 2>&1 | tee $(abspath $(EQ_DIR))/equivalence.log

# pictures of the placed and the routed chip, drawn by OpenROAD from the DEF
picture: $(PLACE_DIR)/chip.png $(HOLD_DIR)/chip.png

$(PLACE_DIR)/chip.png: $(PLACE_DIR)/place.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(PLACE_DIR)/place.def FLOW_OUT=$(PLACE_DIR) \
		openroad -no_init -exit flow/scripts/picture.tcl 2>&1 | tee $(PLACE_DIR)/picture.log

$(HOLD_DIR)/chip.png: $(HOLD_DIR)/hold.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(HOLD_DIR)/hold.def FLOW_OUT=$(HOLD_DIR) \
		openroad -no_init -exit flow/scripts/picture.tcl 2>&1 | tee $(HOLD_DIR)/picture.log

# scan shift through every chain of the routed netlist, and the four-state reset check
scan-shift: $(HOLD_DIR)/hold.odb
	tools/sim_scan_shift.sh $(HOLD_DIR)/hold.v $(CTS_DIR)/chains.txt --out $(BUILD)/scan_shift

four-state:
	tools/sim_four_state.sh --out $(BUILD)/four_state
	tests/four_state/missing_reset.sh

# PHY keep-out and supply isolation, PHY boundary slack and clock targets, on the routed chip
# unless CHECK_LAYOUT names another DEF
CHECK_LAYOUT ?= $(HOLD_DIR)/hold.def
CHECKS_OUT := $(BUILD)/checks
PHY_FAST_LIB ?= views/csi_dphy_rx_fast.lib
LAYOUT_LEFS = $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef))
TIMING_CHECK_ARGS = --def $(CHECK_LAYOUT) $(LAYOUT_LEFS) --sdc $(FUNC_SDC) --phy-lib slow=$(PHY_SLOW_LIB) \
	--phy-lib fast=$(PHY_FAST_LIB) --rc $(RC_TCL) --timer "$(PNR_SCRIPT)" \
	$(if $(CHECK_SPEF_SLOW),--spef slow=$(CHECK_SPEF_SLOW) --spef fast=$(CHECK_SPEF_FAST))

phy-keepout: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_OUT)
	python3 checks/phy_keepout.py --def $< $(LAYOUT_LEFS) | tee $(CHECKS_OUT)/phy_keepout.rpt

phy-slack: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_OUT)
	python3 checks/phy_slack.py $(TIMING_CHECK_ARGS) --work $(CHECKS_OUT) --report $(CHECKS_OUT)/phy_slack.rpt

# the level whose [[timing.offset]] lists the registers that are clocked apart
CHECK_CONFIG ?= signoff/munnar_chip_115.toml

clock-targets: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_OUT)
	python3 checks/clock_targets.py $(TIMING_CHECK_ARGS) --pads doc/integration.rst --config $(CHECK_CONFIG) \
		--work $(CHECKS_OUT) | tee $(CHECKS_OUT)/clock_targets.rpt

# The PHY clock pin's offset to the PHY interface registers' clock pins, against release 1.1's
PHY_OFFSET_REFERENCE := checks/reference/phy_clock_offset_1_1.txt

PHY_OFFSET_CHECK = python3 checks/phy_clock_offset.py $(LAYOUT_LEFS) --sdc $(FUNC_SDC) --phy-lib slow=$(PHY_SLOW_LIB) \
	--phy-lib fast=$(PHY_FAST_LIB) --rc $(RC_TCL) --timer '$(PNR_SCRIPT)' --reference $(PHY_OFFSET_REFERENCE)

phy-clock-offset: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_OUT)
	$(PHY_OFFSET_CHECK) --def $< --work $(CHECKS_OUT)/phy_clock_offset | tee $(CHECKS_OUT)/phy_clock_offset.rpt

# needs a layout with its clock tree
test-phy-clock-offset: $(CHECK_LAYOUT)
	python3 checks/tests/test_phy_clock_offset.py --def $< $(LAYOUT_LEFS) --sdc $(FUNC_SDC) \
		--phy-lib slow=$(PHY_SLOW_LIB) --phy-lib fast=$(PHY_FAST_LIB) --timer "$(PNR_SCRIPT)" \
		--work $(CHECKS_OUT)/test_phy_clock_offset

test-checks: $(CHECK_LAYOUT)
	python3 checks/tests/test_phy_keepout.py --def $< $(LAYOUT_LEFS) --work $(CHECKS_OUT)/test_phy_keepout
	python3 checks/tests/test_timing_checks.py --def $< $(LAYOUT_LEFS) --sdc $(FUNC_SDC) \
		--phy-lib slow=$(PHY_SLOW_LIB) --phy-lib fast=$(PHY_FAST_LIB) --pads doc/integration.rst \
		--config $(CHECK_CONFIG) --timer "$(PNR_SCRIPT)" --work $(CHECKS_OUT)/test_timing

# the offset list and the SRAM clocks, on a layout with its clock tree
test-clock-offsets: $(CHECK_LAYOUT)
	python3 checks/tests/test_clock_offsets.py --def $< $(LAYOUT_LEFS) --sdc $(FUNC_SDC) \
		--phy-lib slow=$(PHY_SLOW_LIB) --phy-lib fast=$(PHY_FAST_LIB) \
		$(if $(CHECK_SPEF_SLOW),--spef slow=$(CHECK_SPEF_SLOW) --spef fast=$(CHECK_SPEF_FAST)) \
		--pads doc/integration.rst --config $(CHECK_CONFIG) --timer "$(PNR_SCRIPT)" --work $(CHECKS_OUT)/test_clock_offsets

# 13 filler cells, then the GDS: merge with the kit's layouts, seal ring, fill, picture
FINISH_DIR := $(BUILD)/13_finish
GDS_DIR := $(BUILD)/14_gds
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
	$(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)

finish: $(FINISH_DIR)/final.odb

$(FINISH_DIR)/final.odb: $(call stamp,$(HOLD_DIR)/hold.odb flow/scripts/finish.tcl flow/scripts/decap.tcl $(STAGE_COMMON))
	@mkdir -p $(@D)
	FLOW_IN=$(HOLD_DIR)/hold.odb FLOW_OUT=$(@D) $(call pnr_run,flow/scripts/finish.tcl) 2>&1 | tee $(@D)/finish.log

gds: $(GDS_DIR)/munnar_chip.gds $(GDS_DIR)/chip.png

$(GDS_DIR)/munnar_chip.gds: $(call stamp,$(FINISH_DIR)/final.odb flow/scripts/gds_merge.py flow/scripts/seal_ring.py \
		flow/scripts/metal_fill.py)
	@mkdir -p $(@D)
	python3 flow/scripts/gds_merge.py --def $(FINISH_DIR)/final.def $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
		$(foreach gds,$(CELL_GDS),--gds $(gds)) --map $(KIT_TECH)/tech/sg13g2.map --black-box csi_dphy_rx \
		--top $(TOP) --out $(@D)/merged.gds 2>&1 | tee $(@D)/merge.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_TECH) klayout -n sg13g2 -zz -r flow/scripts/seal_ring.py \
		-rd input=$(@D)/merged.gds -rd output=$(@D)/sealed.gds -rd top=$(TOP) 2>&1 | tee $(@D)/seal.log
	python3 flow/scripts/metal_fill.py --gds $(@D)/sealed.gds --top $(TOP) --keep-out csi_dphy_rx=25 \
		--out $@ 2>&1 | tee $(@D)/fill.log

$(GDS_DIR)/chip.png: $(GDS_DIR)/munnar_chip.gds flow/scripts/picture.py
	QT_QPA_PLATFORM=offscreen python3 flow/scripts/picture.py --gds $< --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		--out $@ --small $(GDS_DIR)/chip_small.png 2>&1 | tee $(GDS_DIR)/picture.log

# The kit's main deck and its extra rules on the pad ring, cut out of the finished GDS in windows:
# the frame from the die edge to a line in the gap between the pads and the core rows. The
# sign-off command reads no cut inside a pad. Beside it, the cuts of the layout's vias against the
# cuts inside the kit's pads, SRAMs and the PHY view. The test builds the kit's supply pad with and
# without a TopVia2 cut that overlaps the pad's own, and both checks must fail on the second.
PAD_RING_GDS ?= $(GDS_DIR)/munnar_chip.gds
PAD_RING_OUT ?= $(BUILD)/pad_ring_drc
PAD_RING_CORES ?= 8

.PHONY: pad-ring-drc cut-clash test-pad-ring-drc

pad-ring-drc:
	python3 checks/pad_ring_drc.py --gds $(PAD_RING_GDS) --top $(TOP) --work $(PAD_RING_OUT) \
		--report $(PAD_RING_OUT).rpt --cores $(PAD_RING_CORES)

cut-clash:
	@mkdir -p $(BUILD)
	python3 checks/cut_clash.py --gds $(PAD_RING_GDS) --top $(TOP) --report $(BUILD)/cut_clash.rpt

test-pad-ring-drc:
	python3 checks/tests/test_pad_ring_drc.py --io-gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
		--work $(BUILD)/test_pad_ring_drc --cores $(THREADS)

# the placed cells of the finished chip, with the spare clusters in red and the decaps in blue
cell-picture: $(FINISH_DIR)/cells.png

$(FINISH_DIR)/cells.png: $(FINISH_DIR)/final.odb flow/scripts/cell_picture.py
	QT_QPA_PLATFORM=offscreen python3 flow/scripts/cell_picture.py --def $(FINISH_DIR)/final.def \
		$(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) --out $@

# later stages

# The whole sign-off: the finished GDS, the sign-off command on it at both grades (the runs that
# count, written to runs/signoff.csv with RECORD=--record), then the project's own checks of each
# grade on the finished layout with that grade's extracted parasitics, the scan shift through
# every chain, and the gate-level runs, power and drop that stand in for the command's where it
# cannot run them. make -k runs every step whatever failed before it, one after the other, and
# returns the failure at the end, so one failure hides none.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_CORES ?= 8
RECORD ?=
FINAL_DEF := $(FINISH_DIR)/final.def
SIGNOFF_TIMING = timing/func/slow_1p08V_125C/sta.tsv

SIGNOFF_STEPS := signoff-run-100 signoff-run-115 signoff-checks-100 signoff-checks-115 scan-shift signoff-trees \
	signoff-spares spare-hop-100 spare-hop-115 test-spare-hop-endpoints gate-sim gate-periods test-gate-periods \
	power-ir power-ir-115 test-standin power-breakdown power-breakdown-115 buffer-census test-breakdown \
	test-breakdown-spares cell-picture signoff-spare-mapping pad-ring-drc cut-clash test-pad-ring-drc

.PHONY: signoff-steps $(SIGNOFF_STEPS)
.NOTPARALLEL: signoff-steps

signoff: gds $(FUNC_115_SDC)
	$(MAKE) --no-print-directory -k signoff-steps

signoff-steps: $(SIGNOFF_STEPS)

signoff-run-100:
	signoff run signoff/munnar_chip.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(RECORD)

signoff-run-115:
	signoff run signoff/munnar_chip_115.toml --out $(SIGNOFF_115_OUT) -j $(SIGNOFF_CORES) $(RECORD)

# The PHY checks and clock targets of each grade, on the parasitics of that grade's run. They
# read the finished DEF, which no rule makes, so a sub-make that sets FUNC_SDC starts no stage
# of the flow, although every stage stamps FUNC_SDC.
signoff_spefs = CHECK_SPEF_SLOW=$(1)/parasitics/slow_1p08V_125C.spef CHECK_SPEF_FAST=$(1)/parasitics/fast_1p32V_m40C.spef

signoff-checks-100:
	$(MAKE) --no-print-directory -k phy-keepout phy-slack clock-targets phy-clock-offset test-phy-clock-offset \
		test-clock-offsets FUNC_SDC=$(FUNC_100_SDC) CHECK_CONFIG=signoff/munnar_chip.toml CHECK_LAYOUT=$(FINAL_DEF) \
		$(call signoff_spefs,$(SIGNOFF_OUT)) CHECKS_OUT=$(BUILD)/checks_final

signoff-checks-115: $(FUNC_115_SDC)
	$(MAKE) --no-print-directory -k phy-slack clock-targets phy-clock-offset FUNC_SDC=$(FUNC_115_SDC) \
		CHECK_CONFIG=signoff/munnar_chip_115.toml CHECK_LAYOUT=$(FINAL_DEF) $(call signoff_spefs,$(SIGNOFF_115_OUT)) \
		CHECKS_OUT=$(BUILD)/checks_final_115

signoff-trees:
	$(MAKE) --no-print-directory -k check-signal-trees test-signal-trees TREE_DB=$(HOLD_DIR)/hold.odb

signoff-spares:
	$(MAKE) --no-print-directory check-spares CHECK_DB=$(FINISH_DIR)/final.odb

# the spare hop at 100 MHz against 1.3's +0.5 ns, on the routed database by its absolute path,
# which no rule names, for the same reason
spare-hop-100:
	$(MAKE) --no-print-directory spare-hop FUNC_SDC=$(FUNC_100_SDC) HOP_DB=$(abspath $(HOLD_DIR)/hold.odb) \
		HOP_TIMING=$(SIGNOFF_OUT)/$(SIGNOFF_TIMING)

# the spare check, the hop and the breakdown with the spares of a mapping file in use, at 100 MHz
signoff-spare-mapping:
	$(MAKE) --no-print-directory -k test-spare-mapping test-breakdown-mapping FUNC_SDC=$(FUNC_100_SDC) \
		SPARE_MAPPING_TEST_DB=$(abspath $(FINISH_DIR)/final.odb) MAPPING_DB=$(abspath $(FINISH_DIR)/final.odb) \
		HOP_TIMING=$(SIGNOFF_OUT)/$(SIGNOFF_TIMING)

# the same groups on the finished chip with the sign-off command's extracted wires, one corner
# a session
PATH_GROUPS_SIGNOFF ?= $(SIGNOFF_OUT)
PATH_GROUPS_OUT ?= $(BUILD)/path_groups_final

path-groups-final: $(FINISH_DIR)/final.odb flow/scripts/path_groups.tcl
	@mkdir -p $(PATH_GROUPS_OUT)
	FLOW_IN=$< FLOW_OUT=$(PATH_GROUPS_OUT) PATH_GROUPS_CORNER=slow \
		PATH_GROUPS_SPEF=$(PATH_GROUPS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		$(call pnr_run,flow/scripts/path_groups.tcl) 2>&1 | tee $(PATH_GROUPS_OUT)/path_groups_slow.log
	FLOW_IN=$< FLOW_OUT=$(PATH_GROUPS_OUT) PATH_GROUPS_CORNER=fast FLOW_LIBS="$(FAST_LIBS)" \
		PATH_GROUPS_SPEF=$(PATH_GROUPS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		$(call pnr_run,flow/scripts/path_groups.tcl) 2>&1 | tee $(PATH_GROUPS_OUT)/path_groups_fast.log

# the project's own gate-level run, power and static drop, which stand in for the command's
include checks/standin.mk
include checks/breakdown.mk
include checks/bench_periods.mk
include checks/grade.mk
include checks/grade_baseline.mk
include checks/burst_end.mk
include checks/abort_return.mk

clean-flow:
	rm -rf $(BUILD)
# hand-off views of the finished chip: GDS, LEF, netlist, SPEF, Liberty, SDC (after make gds)
include flow/handoff.mk
include flow/releases.mk
# layer fingerprints and the mask comparison, for a later metal-only fix
include flow/masks.mk
# the decap cells' capacitance from the kit's device models (plan, Release 1.3)
include flow/decap.mk
