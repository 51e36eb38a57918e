# Commands of the team's tools

SYNTH_CMD = gatesyn
PNR_CMD = laypnr
EQUIV_CMD = eqcheck
SIM_CMD = poppy

# synthesis
synth_run = SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(BLACKBOXES)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(MACRO_LEFS)" \
	SYNTH_SDC="$(FUNC_SDC)" SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	$(SYNTH_CMD) --run-record $(1)/run.json tools/synth.tcl

# Reference for equivalence: the RTL as one flat module, without the ports that the netlist lacks.
# The analog pad's own description from synthesis goes ahead of the kit's here too. The checker
# takes no cell twice, so it reads a copy of the kit's I/O library without that cell.
EQUIV_LIBS = $(firstword $(SLOW_LIBS)) $(SYNTH_DIR)/analog_pad.lib $(wordlist 2,$(words $(SLOW_LIBS)),$(SLOW_LIBS))
EQUIV_IO_LIB = $(EQ_DIR)/in/io_without_analog_pad.lib
EQUIV_JOB_LIBS = $(subst $(IO_SLOW_LIB),$(EQUIV_IO_LIB),$(EQUIV_LIBS))
equiv_io_lib = python3 tools/liberty_without.py $(IO_SLOW_LIB) sg13g2_IOPadAnalog > $(EQUIV_IO_LIB)
equiv_reference = $(SYNTH_CMD) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	$(foreach box,$(BLACKBOXES),--blackbox $(box)) $(foreach port,$(SCAN_OUT_PORTS),--remove-port $(port)) \
	--three-state --findings $(1).found -o $(1) $(RTL_FILES)

# layout: one script a stage, in the flow's own Tcl
PNR_SCRIPT = $(PNR_CMD) -threads $(PNR_THREADS) -exit -no_init
pnr_run = $(PNR_SCRIPT) $(1)

# equivalence, run where its inputs lie one folder below
equiv_run = cd $(1) && $(EQUIV_CMD) --config $(2)

# Equivalence proofs of the mutant survivors. The target comes ahead of the Makefile's own, so
# the default goal is cleared and left to them.
PROVE_MUTANTS_OUT ?= build/prove_mutants

.PHONY: prove-mutants
prove-mutants:
	tools/prove_mutants.sh --out $(PROVE_MUTANTS_OUT)
.DEFAULT_GOAL :=

# Equivalence proofs of the CRC error counter's mutants that the list calls equivalent. The
# counter's lines are those that differ from release 1.0's files at COUNTER_BEFORE_COMMIT.
PROVE_COUNTER_MUTANTS_OUT ?= build/prove_counter_mutants

.PHONY: prove-counter-mutants
prove-counter-mutants:
	tools/prove_counter_mutants.sh --out $(PROVE_COUNTER_MUTANTS_OUT) --before $(COUNTER_BEFORE_COMMIT)
.DEFAULT_GOAL :=
