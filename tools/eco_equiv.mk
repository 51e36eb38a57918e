# Equivalence of the ECO's patched copy, in eqcheck

ECO_SYNTH_DIR := $(ECO_TREE)/build/flow/1_synth
ECO_EQ_DIR ?= $(ECO_ROOT)/eq
ECO_EQUIV_NETLIST ?= $(ECO_SYNTH_NETLIST)

.PHONY: eco-equivalence test-eco-equivalence

# The synthesized netlist of the patched copy against the patched RTL, with the job of the 1.0
# check. The netlist has no scan yet, so only the scan outputs come off both sides. The macros
# of tools.mk read the copy's design, synthesis folder and work folder here.
eco-equivalence: DESIGN_JSON = $(ECO_DESIGN_JSON)
eco-equivalence: SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-equivalence: EQ_DIR = $(ECO_EQ_DIR)
eco-equivalence: eco-synth tools/equiv.yaml
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	test -s $(ECO_EQUIV_NETLIST)
	$(call equiv_reference,$(EQ_DIR)/in/reference.v) 2>&1 | tee $(EQ_DIR)/reference.log
	python3 flow/scripts/equiv_netlist.py --netlist $(ECO_EQUIV_NETLIST) --drop-ports $(SCAN_OUT_PORTS) \
		> $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(equiv_io_lib)
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQUIV_JOB_LIBS),$(abspath $(lib)))))|' \
		tools/equiv.yaml > $(EQ_DIR)/job.yaml
	$(call equiv_run,$$(realpath $(EQ_DIR)),job.yaml) 2>&1 | tee $(abspath $(EQ_DIR))/equivalence.log

# The same check must fail on a netlist whose lowest CRC error count bit loads the next bit in
# place of its own next state. eqcheck finds the point but no trace to a port for it, since the
# count reaches spi_miso only through the snapshot and the ring, and so ends with no answer
# (exit 2). That fails the check all the same, so the test takes exit 1 or 2, with no
# equivalent verdict and the spoilt register named in the diagnosis.
ECO_EQ_WRONG := $(ECO_ROOT)/eq_wrong
ECO_WRONG_NETLIST := $(ECO_ROOT)/eq_wrong_netlist.v

test-eco-equivalence: eco-synth
	sed -E '/^\s*sg13g2_\w+ \\u_core\.u_regs\.crc_errors\[0\]\$$_/,/\);/s/\.D\([^)]*\)/.D(\\u_core.u_regs.crc_errors[1] )/' \
		$(ECO_SYNTH_NETLIST) > $(ECO_WRONG_NETLIST)
	test "$$(diff $(ECO_SYNTH_NETLIST) $(ECO_WRONG_NETLIST) | grep -c '^>')" -eq 1
	status=0; $(MAKE) --no-print-directory eco-equivalence ECO_EQUIV_NETLIST=$(ECO_WRONG_NETLIST) \
		ECO_EQ_DIR=$(ECO_EQ_WRONG) > $(ECO_ROOT)/eq_wrong.log 2>&1 || status=$$?; \
	grep -E 'Verdict:|suspect:' $(ECO_EQ_WRONG)/equivalence.log; \
	test $$status -ne 0 || { echo "test-eco-equivalence: the wrong netlist passed"; exit 1; }
	! grep -q 'Verdict: EQUIVALENT' $(ECO_EQ_WRONG)/equivalence.log
	grep -qE 'Verdict: [A-Z-]+ \(exit [12]\)' $(ECO_EQ_WRONG)/equivalence.log
	grep -qF 'suspect: u_core.u_regs.crc_errors[0]$$_' $(ECO_EQ_WRONG)/equivalence.log
	@echo "test-eco-equivalence: failure seen as expected"
