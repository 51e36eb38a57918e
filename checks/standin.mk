# Stand-ins for the sign-off command's gate-level runs, power and IR drop

STANDIN_OUT ?= build/standin
STANDIN_SYNTH_NETLIST ?= $(SYNTH_DIR)/netlist.v
STANDIN_NETLIST ?= $(HOLD_DIR)/hold.v
STANDIN_DEF ?= $(FINISH_DIR)/final.def
STANDIN_ACTIVITY ?= $(STANDIN_OUT)/gate_sim/workload.saif

# typical corner, 1.20 V and 25 C
STANDIN_LIBS = $(TYP_LIBS)

# Parasitics are extracted in the session unless STANDIN_SPEF names a typical-corner SPEF of
# the same layout.
STANDIN_SPEF ?=
STANDIN_RCX_RULES ?= $(RCX_RULES)

POWER_IR_ARGS = --def $(STANDIN_DEF) $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	$(foreach lib,$(STANDIN_LIBS),--lib $(lib)) --sdc $(FUNC_SDC) \
	$(if $(STANDIN_SPEF),--spef $(STANDIN_SPEF),--rcx-rules $(STANDIN_RCX_RULES)) \
	--limits signoff/munnar_chip.limits.toml --openroad "openroad -no_init -exit -threads $(THREADS)"

.PHONY: gate-sim power-ir test-standin bench-rtl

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

# reads the activity that gate-sim leaves
power-ir:
	@mkdir -p $(STANDIN_OUT)
	python3 checks/power_ir.py $(POWER_IR_ARGS) --activity $(STANDIN_ACTIVITY) --work $(STANDIN_OUT)/power_ir \
		2>&1 | tee $(STANDIN_OUT)/power_ir.rpt

test-standin:
	SIM_THREADS=$(THREADS) tests/gate/lane_swap.sh $(STANDIN_SYNTH_NETLIST) --name synth --out $(STANDIN_OUT)/lane_swap/synth
	SIM_THREADS=$(THREADS) tests/gate/lane_swap.sh $(STANDIN_NETLIST) --name routed --out $(STANDIN_OUT)/lane_swap/routed
	python3 checks/tests/test_power_ir.py $(POWER_IR_ARGS) --activity $(STANDIN_ACTIVITY) \
		--work $(STANDIN_OUT)/test_power_ir
