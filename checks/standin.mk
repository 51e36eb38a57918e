# Stand-ins for the sign-off command's gate-level runs, power and IR drop

STANDIN_OUT ?= build/standin
STANDIN_SYNTH_NETLIST ?= $(SYNTH_DIR)/netlist.v
STANDIN_NETLIST ?= $(HOLD_DIR)/hold.v
STANDIN_DEF ?= $(FINISH_DIR)/final.def
STANDIN_ACTIVITY ?= $(STANDIN_OUT)/gate_sim/workload.saif
STANDIN_ACTIVITY_115 ?= $(STANDIN_OUT)/gate_periods/workload_$(GRADE_115_PERIOD).saif

# typical corner, 1.20 V and 25 C
STANDIN_LIBS = $(TYP_LIBS)

# Parasitics are extracted in the session unless STANDIN_SPEF names a typical-corner SPEF of
# the same layout.
STANDIN_SPEF ?=
STANDIN_RCX_RULES ?= $(RCX_RULES)

# Power is taken at 100 MHz unless POWER_SDC and STANDIN_ACTIVITY name another grade's, and the
# check fails where the activity's clock toggles at another period than the constraints'.
POWER_SDC ?= $(FUNC_100_SDC)
POWER_IR_WORK ?= $(STANDIN_OUT)/power_ir

POWER_IR_ARGS = --def $(STANDIN_DEF) $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	$(foreach lib,$(STANDIN_LIBS),--lib $(lib)) --sdc $(POWER_SDC) \
	$(if $(STANDIN_SPEF),--spef $(STANDIN_SPEF),--rcx-rules $(STANDIN_RCX_RULES)) \
	--limits signoff/munnar_chip.limits.toml --openroad "openroad -no_init -exit -threads $(THREADS)"

.PHONY: gate-sim gate-periods test-gate-periods power-ir power-ir-115 test-standin bench-rtl

# every testbench run on the RTL in the team's simulator, as the sign-off runs them in Verilator
bench-rtl:
	@mkdir -p $(STANDIN_OUT)
	SIM_THREADS=$(THREADS) tools/sim_gate.sh --rtl --out $(STANDIN_OUT)/bench_rtl 2>&1 | tee $(STANDIN_OUT)/bench_rtl.log

# Every testbench run on the synthesized and on the routed netlist, then the routed workload again
# for its activity. The routed runs go ahead even when the synthesized netlist fails, so that one
# failure hides none.
gate-sim:
	@mkdir -p $(STANDIN_OUT)
	status=0; \
	SIM_THREADS=$(THREADS) tools/sim_gate.sh $(STANDIN_SYNTH_NETLIST) --name synth --out $(STANDIN_OUT)/gate_sim/synth \
		2>&1 | tee $(STANDIN_OUT)/gate_sim_synth.log || status=1; \
	SIM_THREADS=$(THREADS) tools/sim_gate.sh $(STANDIN_NETLIST) --name routed --out $(STANDIN_OUT)/gate_sim/routed \
		--activity $(STANDIN_ACTIVITY) 2>&1 | tee $(STANDIN_OUT)/gate_sim_routed.log || status=1; \
	exit $$status

# Every run on the routed netlist at the testbench's other clk_ref periods, 10 ns being gate-sim's,
# and on the synthesized netlist at the 115 MHz grade's. At the grade's period the routed workload
# runs again for the activity that power at that grade reads.
GATE_PERIODS ?= 9.091 8.696 8.333
GATE_SYNTH_PERIODS ?= $(GRADE_115_PERIOD)

# each run's log must name the period that it was given, so a plusarg that is lost shows
define gate_period_check
	for log in $(1)/*/sim.log; do \
		grep -q "clk_ref period $(2) ns" $$log || { echo "gate-periods: $$log ran at another period than $(2) ns"; exit 1; }; \
	done
endef

gate-periods:
	@mkdir -p $(STANDIN_OUT)
	status=0; \
	for period in $(GATE_PERIODS); do \
		activity=; \
		if [ $$period = $(GRADE_115_PERIOD) ]; then activity="--activity $(STANDIN_ACTIVITY_115)"; fi; \
		SIM_THREADS=$(THREADS) tools/sim_gate.sh $(STANDIN_NETLIST) --name routed_$$period --period $$period $$activity \
			--out $(STANDIN_OUT)/gate_periods/$$period 2>&1 | tee $(STANDIN_OUT)/gate_periods_$$period.log || status=1; \
		( $(call gate_period_check,$(STANDIN_OUT)/gate_periods/$$period,$$period) ) || status=1; \
	done; \
	for period in $(GATE_SYNTH_PERIODS); do \
		SIM_THREADS=$(THREADS) tools/sim_gate.sh $(STANDIN_SYNTH_NETLIST) --name synth_$$period --period $$period \
			--out $(STANDIN_OUT)/gate_periods/synth_$$period 2>&1 | tee $(STANDIN_OUT)/gate_periods_synth_$$period.log \
			|| status=1; \
		( $(call gate_period_check,$(STANDIN_OUT)/gate_periods/synth_$$period,$$period) ) || status=1; \
	done; \
	exit $$status

# the period check on gate-sim's runs at 10 ns, which must fail for 8.696 ns
test-gate-periods:
	if ( $(call gate_period_check,$(STANDIN_OUT)/gate_sim/routed,8.696) ); then \
		echo "test-gate-periods: runs at 10 ns passed as 8.696 ns"; exit 1; fi
	$(call gate_period_check,$(STANDIN_OUT)/gate_sim/routed,10.000)
	@echo "test-gate-periods: the period check fails on runs at another period, as it must"

# reads the activity that gate-sim leaves
power-ir:
	@mkdir -p $(dir $(POWER_IR_WORK))
	python3 checks/power_ir.py $(POWER_IR_ARGS) --activity $(STANDIN_ACTIVITY) --work $(POWER_IR_WORK) \
		2>&1 | tee $(POWER_IR_WORK).rpt

# the 115 MHz grade, from the activity of the routed workload that gate-periods runs at its period
power-ir-115: $(FUNC_115_SDC)
	$(MAKE) --no-print-directory power-ir POWER_SDC=$(FUNC_115_SDC) STANDIN_ACTIVITY=$(STANDIN_ACTIVITY_115) \
		POWER_IR_WORK=$(STANDIN_OUT)/power_ir_115

test-standin:
	SIM_THREADS=$(THREADS) tests/gate/lane_swap.sh $(STANDIN_SYNTH_NETLIST) --name synth --out $(STANDIN_OUT)/lane_swap/synth
	SIM_THREADS=$(THREADS) tests/gate/lane_swap.sh $(STANDIN_NETLIST) --name routed --out $(STANDIN_OUT)/lane_swap/routed
	python3 checks/tests/test_power_ir.py $(POWER_IR_ARGS) --activity $(STANDIN_ACTIVITY) \
		--work $(STANDIN_OUT)/test_power_ir
