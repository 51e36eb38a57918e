# Equivalence of the patched copy of ECO 2, its cone check and its counter mutant proofs, in eqcheck

ECO2_EQ_DIR ?= $(ECO2_ROOT)/eq

.PHONY: eco2-equivalence eco2-cones test-eco2-cones eco2-prove-counter-mutants

# The patched copy's synthesized netlist against the patched RTL, with the job of the release's
# check. The netlist has no scan yet, so only the scan outputs come off both sides. The macros
# of tools.mk read the copy's design, synthesis folder and work folder here.
eco2-equivalence: DESIGN_JSON = $(ECO2_DESIGN_JSON)
eco2-equivalence: SYNTH_DIR = $(ECO2_SYNTH_DIR)
eco2-equivalence: EQ_DIR = $(ECO2_EQ_DIR)
eco2-equivalence: eco2-synth tools/equiv.yaml
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	test -s $(ECO2_SYNTH_NETLIST)
	$(call equiv_reference,$(EQ_DIR)/in/reference.v) 2>&1 | tee $(EQ_DIR)/reference.log
	python3 flow/scripts/equiv_netlist.py --netlist $(ECO2_SYNTH_NETLIST) --drop-ports $(SCAN_OUT_PORTS) \
		> $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(equiv_io_lib)
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQUIV_JOB_LIBS),$(abspath $(lib)))))|' \
		tools/equiv.yaml > $(EQ_DIR)/job.yaml
	$(call equiv_run,$$(realpath $(EQ_DIR)),job.yaml) 2>&1 | tee $(abspath $(EQ_DIR))/equivalence.log

# Cone check: the copy's synthesized netlist against the release's, register by register. The
# next states of the three bit 0 registers must differ and all else must be proved equal.
ECO2_BASE_NETLIST ?= $(BUILD)/1_synth/netlist.v
ECO2_CONE_REGISTERS := u_core.u_regs.ecc_corrected[0] u_core.u_regs.ignored_packets[0] u_core.u_regs.crc_errors[0]
ECO2_CONES_DIR ?= $(ECO2_ROOT)/cones

eco2-cones: SYNTH_DIR = $(ECO2_SYNTH_DIR)
eco2-cones: EQ_DIR = $(ECO2_CONES_DIR)
eco2-cones: eco2-synth
	@test -s $(ECO2_BASE_NETLIST) || { echo "eco2-cones: no release netlist $(ECO2_BASE_NETLIST), make synth writes it"; exit 1; }
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(equiv_io_lib)
	python3 tools/eco2_cones.py --release $(ECO2_BASE_NETLIST) --patched $(ECO2_SYNTH_NETLIST) \
		$(foreach register,$(ECO2_CONE_REGISTERS),--register '$(register)') \
		$(foreach lib,$(EQUIV_JOB_LIBS),--lib $(lib)) --clock clk_ref --clock spi_sck \
		--work $(EQ_DIR)/runs --threads $(THREADS) 2>&1 | tee $(EQ_DIR)/cones.log

# The cone check must fail on a copy whose patch also changes bit 1 of ignored_packets.
ECO2_CONES_TEST := $(ECO2_ROOT)/cones_test

test-eco2-cones: eco2-tree
	@mkdir -p $(ECO2_CONES_TEST)
	sed -e "s/{7'b0, ignored_packet_pulse}/{6'b0, ignored_packet_pulse, ignored_packet_pulse}/" $(ECO2_PATCH) \
		> $(ECO2_CONES_TEST)/wrong.patch
	! cmp -s $(ECO2_PATCH) $(ECO2_CONES_TEST)/wrong.patch
	status=0; $(MAKE) --no-print-directory eco2-cones ECO2_ROOT=$(ECO2_CONES_TEST) \
		ECO2_PATCH=$(ECO2_CONES_TEST)/wrong.patch ECO2_BASE_NETLIST=$(ECO2_BASE_NETLIST) \
		> $(ECO2_CONES_TEST)/test.log 2>&1 || status=$$?; \
	grep -E '^(differ|rest|  |eco2_cones)' $(ECO2_CONES_TEST)/test.log; \
	test $$status -ne 0 || { echo "test-eco2-cones: the wrong patch passed"; exit 1; }
	grep -qF 'NOT LISTED: u_core.u_regs.ignored_packets[1]$$' $(ECO2_CONES_TEST)/test.log
	@echo "test-eco2-cones: failure seen as expected"

# The equivalence proofs of the CRC error counter's mutants, on the patched copy's RTL
ECO2_PROVE_COUNTER_MUTANTS_OUT ?= $(ECO2_ROOT)/prove_counter_mutants

eco2-prove-counter-mutants: eco2-tree
	tools/prove_counter_mutants.sh --tree $(ECO2_TREE) --out $(ECO2_PROVE_COUNTER_MUTANTS_OUT) \
		--before $(COUNTER_BEFORE_COMMIT)
