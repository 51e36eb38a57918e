# Release 1.0's own checks on the ECO database, and the ECO's sign-off and hand-off

# ECO layout, as the ECO stage writes it
ECO_FLOW ?= $(ECO_ROOT)/flow
ECO_ROUTED_DB ?= $(ECO_FLOW)/14_eco/eco.odb
ECO_ROUTED_NETLIST ?= $(ECO_FLOW)/14_eco/eco.v
ECO_CHAINS ?= $(ECO_FLOW)/14_eco/chains.txt
ECO_FINAL_DEF ?= $(ECO_FLOW)/15_finish/final.def
ECO_FINAL_GDS ?= $(ECO_FLOW)/16_gds/munnar_chip.gds

# sign-off run and its parasitics
ECO_SIGNOFF_CONFIG ?= signoff/munnar_chip_eco1.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco1
ECO_SPEF_SLOW = $(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST = $(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# 11 new scan registers on 1,113 + 3 x 1,112
ECO_CHAIN_LENGTHS := 1115 1115 1115 1115

ECO_CHECKS := $(ECO_ROOT)/checks
ECO_ACTIVITY := $(ECO_CHECKS)/gate_sim/workload.saif

.PHONY: eco-checks eco-phy-keepout eco-phy-slack eco-clock-targets eco-floorplan eco-scan-shift \
	eco-gate-sim eco-four-state eco-power-ir eco-test-standin eco-signoff eco-handoff test-eco-pad-list \
	test-eco-floorplan eco-function

# Every check runs, and the first failure hides none.
ECO_CHECK_STEPS := eco-phy-keepout eco-phy-slack eco-clock-targets eco-floorplan eco-scan-shift \
	eco-gate-sim eco-four-state eco-power-ir eco-test-standin

eco-checks: eco-synth
	status=0; failed=; \
	for step in $(ECO_CHECK_STEPS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || { status=1; failed="$$failed $$step"; }; \
		echo "eco-checks: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "eco-checks: $(words $(ECO_CHECK_STEPS)) steps$${failed:+, failed:$$failed}"; \
	exit $$status

# PHY keep-out, PHY boundary slack and clock targets on the finished ECO layout, with the
# parasitics of the ECO's sign-off run
ECO_SPEF_VARS = CHECK_SPEF_SLOW=$(ECO_SPEF_SLOW) CHECK_SPEF_FAST=$(ECO_SPEF_FAST)

eco-phy-keepout:
	$(MAKE) --no-print-directory phy-keepout CHECK_LAYOUT=$(ECO_FINAL_DEF) CHECKS_OUT=$(ECO_CHECKS)/phy_keepout

eco-phy-slack eco-clock-targets: eco-%:
	@test -s $(ECO_SPEF_SLOW) && test -s $(ECO_SPEF_FAST) || \
		{ echo "$@: no parasitics in $(ECO_SIGNOFF_OUT)/parasitics, run the ECO's sign-off first"; exit 1; }
	$(MAKE) --no-print-directory $* CHECK_LAYOUT=$(ECO_FINAL_DEF) $(ECO_SPEF_VARS) CHECKS_OUT=$(ECO_CHECKS)/$(subst -,_,$*)

# floorplan and scan targets on the routed ECO database, then the chain lengths themselves,
# which the floorplan check holds only to within one of each other
eco-floorplan: $(ECO_ROUTED_DB)
	@mkdir -p $(ECO_CHECKS)/floorplan
	status=0; \
	CHECK_DB=$< FLOW_OUT=$(ECO_CHECKS)/floorplan FLOW_PENDING=signoff/pending $(call pnr_run,flow/check_floorplan.tcl) 2>&1 \
		| tee $(ECO_CHECKS)/floorplan/check_floorplan.log || status=1; \
	lengths='$(subst $(space),$(comma) ,$(ECO_CHAIN_LENGTHS))'; \
	if grep -qE "^scan: [0-9]+ scan flip-flops, chains of $$lengths$$" $(ECO_CHECKS)/floorplan/check_floorplan.rpt; then \
		echo "eco-floorplan: chains of $$lengths"; \
	else \
		echo "eco-floorplan: the chains are not $$lengths"; status=1; \
	fi; \
	exit $$status

# The chain check must fail on the release 1.0 database, whose chains hold 1,113 and 1,112 flops.
test-eco-floorplan: $(ROUTE_DIR)/route.odb
	! $(MAKE) --no-print-directory eco-floorplan ECO_ROUTED_DB=$< ECO_CHECKS=$(ECO_ROOT)/floorplan_test 2>&1 \
		| tee $(ECO_ROOT)/floorplan_test.log
	grep -q '^eco-floorplan: the chains are not ' $(ECO_ROOT)/floorplan_test.log
	@echo "test-eco-floorplan: failure seen as expected"

# scan shift through every chain of the routed ECO netlist
eco-scan-shift: $(ECO_ROUTED_NETLIST) $(ECO_CHAINS)
	tools/sim_scan_shift.sh $(ECO_ROUTED_NETLIST) $(ECO_CHAINS) --out $(ECO_CHECKS)/scan_shift

# The gate-level runs, with the patched copy's own scripts and bench, on the synthesized copy
# and on the routed ECO netlist, then the routed workload again for its activity. The copy's
# make runs them, so every path handed to it is absolute.
ECO_STANDIN_VARS = STANDIN_OUT=$(abspath $(ECO_CHECKS)) STANDIN_SYNTH_NETLIST=$(abspath $(ECO_SYNTH_NETLIST)) \
	STANDIN_NETLIST=$(abspath $(ECO_ROUTED_NETLIST)) STANDIN_DEF=$(abspath $(ECO_FINAL_DEF)) \
	STANDIN_ACTIVITY=$(abspath $(ECO_ACTIVITY))

eco-gate-sim:
	$(MAKE) --no-print-directory -C $(ECO_TREE) gate-sim $(ECO_STANDIN_VARS)

$(ECO_ACTIVITY): $(ECO_ROUTED_NETLIST)
	$(MAKE) --no-print-directory eco-gate-sim

# four-state reset check of the patched RTL, and the same check on a copy with one reset left out
eco-four-state:
	$(ECO_TREE)/tools/sim_four_state.sh --tree $(ECO_TREE) --out $(ECO_CHECKS)/four_state
	$(ECO_TREE)/tests/four_state/missing_reset.sh

# power and static drop of the finished ECO layout, with the routed ECO workload's activity
eco-power-ir: $(ECO_ACTIVITY)
	$(MAKE) --no-print-directory power-ir STANDIN_OUT=$(ECO_CHECKS) STANDIN_DEF=$(ECO_FINAL_DEF) \
		STANDIN_ACTIVITY=$(ECO_ACTIVITY)

# the stand-ins' own tests on the ECO netlists: a lane swap must fail both gate-level runs, and
# bad inputs the power check
eco-test-standin: $(ECO_ACTIVITY)
	$(MAKE) --no-print-directory -C $(ECO_TREE) test-standin $(ECO_STANDIN_VARS)

# The ECO's sign-off on its finished GDS, then the checks above. The command's verdict is kept
# and returned after the checks, as make signoff does for release 1.0.
eco-signoff: eco-gds
	status=0; signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(RECORD) || status=$$?; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Hand-off of the finished ECO layout (after make eco-gds) by the rules of flow/handoff.mk, into a
# folder of its own. The PHY model and its stimulus package come from the patched copy. The
# activity is made first by the copy's bench, so that the hand-off finds it up to date and never
# runs the 1.0 bench.
ECO_HANDOFF_DIR := $(ECO_FLOW)/17_handoff
ECO_HANDOFF_VARS = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_LOGS=$(ECO_FLOW)/handoff_logs \
	HANDOFF_CHECKS=$(ECO_FLOW)/handoff_checks HANDOFF_ORIGIN=$(ECO_FLOW)/handoff_origin \
	HANDOFF_DEF=$(ECO_FINAL_DEF) HANDOFF_GDS=$(ECO_FINAL_GDS) HANDOFF_PENDING_KEY=munnar_chip_$(ECO_NAME) \
	PHY_MODEL=$(ECO_TREE)/tb/csi_dphy_rx_model.sv PHY_MODEL_PACKAGE=$(ECO_TREE)/tb/phy_stim_pkg.sv \
	STANDIN_OUT=$(ECO_FLOW)/handoff_standin STANDIN_NETLIST=$(ECO_ROUTED_NETLIST) STANDIN_ACTIVITY=$(ECO_ACTIVITY)

eco-handoff: $(ECO_ACTIVITY)
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

# the pad list comparison must still fail on two swapped pads of the ECO layout
test-eco-pad-list: $(ECO_FINAL_DEF)
	python3 flow/tests/test_pad_list.py --def $< $(LAYOUT_LEFS) --notes $(PAD_NOTES) --work $(ECO_FLOW)/pad_list_test

# Lock, design, bench, coverage and mutants of the patched copy, for CI
ECO_FUNCTION_OUT ?= build/signoff/eco1_function

eco-function: eco-tree
	@mkdir -p $(dir $(ECO_FUNCTION_OUT))
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_FUNCTION_OUT) \
		2>&1 | tee $(ECO_FUNCTION_OUT).txt
	tail -n 1 $(ECO_FUNCTION_OUT).txt | grep -qE '^SIGNOFF (PASS|PARTIAL)'
