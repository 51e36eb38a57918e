# Release 1.3's own checks on the finished database of ECO 2, and the ECO's sign-off and hand-off

# Finished ECO layout. The patched copy and the stage's folders are those of flow/eco2.mk and
# flow/eco2_layout.mk.
ECO2_FINAL_DB ?= $(ECO2_FINISH_DIR)/final.odb
ECO2_FINAL_DEF ?= $(ECO2_FINISH_DIR)/final.def
ECO2_NETLIST ?= $(ECO2_FINISH_DIR)/final.v
ECO2_GDS ?= $(ECO2_GDS_DIR)/munnar_chip.gds
ECO2_SPARE_MAP ?= eco/eco2_spares.tsv

# The ECO moves no register, so revision C's chains hold.
ECO2_CHAINS ?= $(STITCH_DIR)/chains.txt

# sign-off run and its parasitics
ECO2_SIGNOFF_OUT ?= build/signoff/eco2
ECO2_SPEF_SLOW = $(ECO2_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
ECO2_SPEF_FAST = $(ECO2_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
ECO2_SLOW_TIMING = $(ECO2_SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv

ECO2_CHECKS ?= $(ECO2_ROOT)/checks
ECO2_ACTIVITY = $(ECO2_CHECKS)/gate_sim/workload.saif

.PHONY: eco2-checks eco2-phy-keepout eco2-phy-slack eco2-clock-targets eco2-phy-clock-offset eco2-scan-shift \
	eco2-signal-trees eco2-spares eco2-spare-hop eco2-gate-sim eco2-four-state eco2-power-ir eco2-test-standin \
	eco2-breakdown eco2-signoff eco2-handoff

# Every check runs, and the first failure hides none.
ECO2_CHECK_STEPS := eco2-phy-keepout eco2-phy-slack eco2-clock-targets eco2-phy-clock-offset eco2-scan-shift \
	eco2-signal-trees eco2-spares eco2-spare-hop eco2-gate-sim eco2-four-state eco2-power-ir eco2-test-standin \
	eco2-breakdown

eco2-checks:
	status=0; failed=; \
	for step in $(ECO2_CHECK_STEPS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || { status=1; failed="$$failed $$step"; }; \
		echo "eco2-checks: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "eco2-checks: $(words $(ECO2_CHECK_STEPS)) steps$${failed:+, failed:$$failed}"; \
	exit $$status

# PHY keep-out and supply isolation, PHY clock offset, and with the parasitics of the ECO's
# sign-off run the PHY boundary slack and the clock targets with utilization. The offset is
# measured on estimated wires, as its reference was.
ECO2_LAYOUT_CHECKS = $(ECO2_CHECKS)/final

eco2-phy-keepout eco2-phy-clock-offset: eco2-%:
	$(MAKE) --no-print-directory $* CHECK_LAYOUT=$(ECO2_FINAL_DEF) CHECKS_OUT=$(ECO2_LAYOUT_CHECKS)

eco2-phy-slack eco2-clock-targets: eco2-%:
	@test -s $(ECO2_SPEF_SLOW) && test -s $(ECO2_SPEF_FAST) || \
		{ echo "$@: no parasitics in $(ECO2_SIGNOFF_OUT)/parasitics, run the ECO's sign-off first"; exit 1; }
	$(MAKE) --no-print-directory $* CHECK_LAYOUT=$(ECO2_FINAL_DEF) CHECK_SPEF_SLOW=$(ECO2_SPEF_SLOW) \
		CHECK_SPEF_FAST=$(ECO2_SPEF_FAST) CHECKS_OUT=$(ECO2_LAYOUT_CHECKS)

# scan shift through every chain of the ECO netlist
eco2-scan-shift:
	tools/sim_scan_shift.sh $(ECO2_NETLIST) $(ECO2_CHAINS) --out $(ECO2_CHECKS)/scan_shift

# reset and scan enable trees
eco2-signal-trees:
	$(MAKE) --no-print-directory check-signal-trees TREE_DB=$(ECO2_FINAL_DB)

# Spare check and spare hop with the mapping file: the mapped spares must be in use as it says,
# every other spare tied and open, and the hop may take only an unused one.
eco2-spares:
	$(MAKE) --no-print-directory check-spares CHECK_DB=$(ECO2_FINAL_DB) CHECK_CHAINS=$(ECO2_CHAINS) \
		SPARE_MAP=$(ECO2_SPARE_MAP)

eco2-spare-hop:
	@test -s $(ECO2_SLOW_TIMING) || { echo "$@: no $(ECO2_SLOW_TIMING), run the ECO's sign-off first"; exit 1; }
	@mkdir -p $(ECO2_CHECKS)/spare_hop
	$(MAKE) --no-print-directory spare-hop HOP_DB=$(ECO2_FINAL_DB) HOP_OUT=$(ECO2_CHECKS)/spare_hop \
		HOP_TIMING=$(ECO2_SLOW_TIMING) SPARE_MAP=$(ECO2_SPARE_MAP)

# Gate-level runs with the patched copy's scripts and testbench, on the synthesized copy and on
# the ECO netlist, then the ECO workload again for its activity. The copy's make runs them, so
# every path handed to it is absolute.
ECO2_STANDIN_VARS = STANDIN_OUT=$(abspath $(ECO2_CHECKS)) STANDIN_SYNTH_NETLIST=$(abspath $(ECO2_SYNTH_NETLIST)) \
	STANDIN_NETLIST=$(abspath $(ECO2_NETLIST)) STANDIN_DEF=$(abspath $(ECO2_FINAL_DEF)) \
	STANDIN_ACTIVITY=$(abspath $(ECO2_ACTIVITY))

eco2-gate-sim:
	$(ECO2_COPY_MAKE) gate-sim $(ECO2_STANDIN_VARS)

# The activity must come from the patched testbench. The stand-in and hand-off rules would make
# a missing one with the head's testbench, so it is made here first.
ECO2_ACTIVITY_READY = if [ ! -s $(ECO2_ACTIVITY) ] || [ $(ECO2_NETLIST) -nt $(ECO2_ACTIVITY) ]; then \
	$(MAKE) --no-print-directory eco2-gate-sim; fi

# four-state reset check of the patched RTL, and the same check on a copy with one reset left out
eco2-four-state:
	$(ECO2_TREE)/tools/sim_four_state.sh --tree $(ECO2_TREE) --out $(ECO2_CHECKS)/four_state
	$(ECO2_TREE)/tests/four_state/missing_reset.sh

# power and static drop of the finished ECO layout
eco2-power-ir:
	$(ECO2_ACTIVITY_READY)
	$(MAKE) --no-print-directory power-ir STANDIN_OUT=$(ECO2_CHECKS) STANDIN_DEF=$(ECO2_FINAL_DEF) \
		STANDIN_ACTIVITY=$(ECO2_ACTIVITY)

# the stand-ins' own tests on the ECO's netlists and activity
eco2-test-standin:
	$(ECO2_ACTIVITY_READY)
	$(ECO2_COPY_MAKE) test-standin $(ECO2_STANDIN_VARS)

# power breakdown and buffer census, with the used spares counted by the mapping file
eco2-breakdown:
	$(MAKE) --no-print-directory -k power-breakdown buffer-census test-breakdown BREAKDOWN_DEF=$(ECO2_FINAL_DEF) \
		BREAKDOWN_NETLIST=$(ECO2_NETLIST) BREAKDOWN_POWER_WORK=$(ECO2_CHECKS)/power_ir \
		BREAKDOWN_OUT=$(ECO2_CHECKS)/breakdown SPARE_MAP=$(ECO2_SPARE_MAP)

# The ECO's sign-off on its finished GDS, then the checks above. The command's verdict is kept
# and returned after the checks, as make signoff does for revision C.
eco2-signoff: $(ECO2_GDS)
	status=0; signoff run $(ECO2_SIGNOFF_CONFIG) -D eco=$(ECO2_ROOT) --out $(ECO2_SIGNOFF_OUT) -j $(SIGNOFF_CORES) \
		$(RECORD) || status=$$?; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

# Hand-off of the finished ECO layout (after make eco2-gds) by the rules of flow/handoff.mk, in a
# folder of its own. The PHY model and its stimulus package come from the patched copy. The mask
# comparison against revision C runs first and stops the hand-off on a layer that must not change.
ECO2_HANDOFF_DIR ?= $(ECO2_FLOW)/17_handoff
ECO2_MASK_DIR = $(patsubst %/,%,$(dir $(ECO2_GDS)))

ECO2_HANDOFF_VARS = HANDOFF_ECOS= HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_LOGS=$(ECO2_FLOW)/handoff_logs \
	HANDOFF_CHECKS=$(ECO2_FLOW)/handoff_checks HANDOFF_ORIGIN=$(ECO2_FLOW)/handoff_origin \
	HANDOFF_DEF=$(ECO2_FINAL_DEF) HANDOFF_GDS=$(ECO2_GDS) HANDOFF_PENDING_KEY=munnar_chip_eco2 \
	PHY_MODEL=$(ECO2_TREE)/tb/csi_dphy_rx_model.sv PHY_MODEL_PACKAGE=$(ECO2_TREE)/tb/phy_stim_pkg.sv \
	STANDIN_OUT=$(ECO2_FLOW)/handoff_standin STANDIN_NETLIST=$(ECO2_NETLIST) STANDIN_ACTIVITY=$(ECO2_ACTIVITY) \
	HANDOFF_MASK_REPORT=$(ECO2_MASK_DIR)/masks.rpt

eco2-handoff:
	$(ECO2_ACTIVITY_READY)
	$(MAKE) --no-print-directory mask-compare MASK_AFTER=$(ECO2_GDS) MASK_DIR=$(ECO2_MASK_DIR)
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF_VARS)

# Mask list and fingerprints of an ECO's hand-off: the comparison's report, the fingerprints of
# the handed-off GDS and DEF, and revision C's committed ones that the masks were compared with.
# Revision C's hand-off sets no report and gets none of them.
HANDOFF_MASK_REPORT ?=

ifneq ($(HANDOFF_MASK_REPORT),)
HANDOFF_MASKS := $(HANDOFF_DIR)/masks
HANDOFF_REVISION_C := $(addprefix $(HANDOFF_MASKS)/revision_c/,$(notdir $(wildcard $(REVISION_C)/*.tsv)))
HANDOFF_MASK_FILES := $(HANDOFF_MASKS)/masks.rpt $(HANDOFF_MASKS)/$(TOP).gds.tsv $(HANDOFF_MASKS)/final.def.tsv \
	$(HANDOFF_REVISION_C)

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_MASK_FILES)

$(HANDOFF_MASKS)/masks.rpt: $(HANDOFF_MASK_REPORT)
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_origin,$@)

$(HANDOFF_MASKS)/$(TOP).gds.tsv: $(HANDOFF_DIR)/$(TOP).gds flow/scripts/layer_fingerprint.py
	@mkdir -p $(@D)
	python3 flow/scripts/layer_fingerprint.py gds $< --top $(TOP) --threads $(MASK_THREADS) \
		--command "make eco2-handoff" --source "the handed-off $(TOP).gds" --out $@
	$(call handoff_origin,$@)

$(HANDOFF_MASKS)/final.def.tsv: $(HANDOFF_DEF) flow/scripts/layer_fingerprint.py
	@mkdir -p $(@D)
	python3 flow/scripts/layer_fingerprint.py def $< --command "make eco2-handoff" \
		--source "the finished DEF that the hand-off was made from" --out $@
	$(call handoff_origin,$@)

$(HANDOFF_REVISION_C): $(HANDOFF_MASKS)/revision_c/%: $(REVISION_C)/%
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_origin,$@)
endif
