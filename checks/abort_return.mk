# Starts during an abort's return, run on the step sequencer of release 1.5, which accepts them

ABORT_RETURN_OUT ?= build/abort_return
ABORT_RETURN_OLD_COMMIT := 401be32
ABORT_RETURN_PERIODS ?= 10 8.696
ABORT_RETURN_ERROR := ERROR abort_return: cam_trig rose during the return, 1 edges after the abort, with a start copied 0 edges after the abort
ABORT_RETURN_DROP_ERROR := ERROR abort_return: start_dropped after a start copied 0 edges after the abort, the return step at 100 is 0x0, expected 0x1

.PHONY: test-abort-return

# The RTL of the working tree with only rtl/step_seq.sv of that release. The run must fail there in
# both simulators and at each period, first on the start copied on the edge on which stat_error rises.
test-abort-return:
	rm -rf $(ABORT_RETURN_OUT)/old_rtl $(ABORT_RETURN_OUT)/old
	mkdir -p $(ABORT_RETURN_OUT)/old_rtl
	cp -r rtl design.json $(ABORT_RETURN_OUT)/old_rtl/
	git show $(ABORT_RETURN_OLD_COMMIT):rtl/step_seq.sv > $(ABORT_RETURN_OUT)/old_rtl/rtl/step_seq.sv
	if cmp -s rtl/step_seq.sv $(ABORT_RETURN_OUT)/old_rtl/rtl/step_seq.sv; then \
		echo "test-abort-return: rtl/step_seq.sv is that of $(ABORT_RETURN_OLD_COMMIT)"; exit 1; fi
	python3 tests/bench_periods.py --periods "$(ABORT_RETURN_PERIODS)" --runs abort_return \
		--rtl-tree $(ABORT_RETURN_OUT)/old_rtl --jobs $(BENCH_PERIODS_THREADS) --out $(ABORT_RETURN_OUT)/old \
		> $(ABORT_RETURN_OUT)/old.log 2>&1 || true
	status=0; \
	for period in $(ABORT_RETURN_PERIODS); do \
		tag=$$(echo $$period | tr . _); \
		for simulator in verilator team; do \
			case $$simulator in \
				verilator) log=$(ABORT_RETURN_OUT)/old/verilator/$$tag/signoff/bench/run.test=abort_return.log ;; \
				team) log=$(ABORT_RETURN_OUT)/old/team/$$tag/abort_return/sim.log ;; \
			esac; \
			grep -qP "^$$simulator\t$$period\tabort_return\tFAIL\t" $(ABORT_RETURN_OUT)/old/bench_periods.tsv || \
				{ echo "test-abort-return: abort_return at $$period ns in $$simulator did not fail"; status=1; continue; }; \
			for message in "$(ABORT_RETURN_ERROR)" "$(ABORT_RETURN_DROP_ERROR)"; do \
				grep -qF "$$message" $$log || \
					{ echo "test-abort-return: $$log lacks: $$message"; status=1; }; \
			done; \
		done; \
	done; \
	[ $$status -eq 0 ] || exit 1
	@echo "test-abort-return: on the step sequencer of $(ABORT_RETURN_OLD_COMMIT) abort_return fails on a start in the return"
