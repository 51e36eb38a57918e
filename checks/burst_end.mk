# Burst-end runs on the RTL of commit 4c15397, which predates the burst-end rule

BURST_END_OUT ?= build/burst_end
BURST_END_OLD_COMMIT := 4c15397
BURST_END_PERIODS ?= 10 8.696
BURST_END_RUNS ?= burst_guard burst_word_count burst_header burst_line burst_other burst_region burst_gap burst_frame burst_end
BURST_END_FAILS ?= burst_word_count burst_header burst_line burst_other burst_region burst_gap burst_frame burst_end

.PHONY: test-burst-end

# Every run but the guard must fail there, in both simulators and at each period.
test-burst-end:
	rm -rf $(BURST_END_OUT)/old_rtl $(BURST_END_OUT)/old
	mkdir -p $(BURST_END_OUT)/old_rtl
	git archive $(BURST_END_OLD_COMMIT) rtl design.json | tar -x -C $(BURST_END_OUT)/old_rtl
	python3 tests/bench_periods.py --periods "$(BURST_END_PERIODS)" --runs "$(BURST_END_RUNS)" \
		--rtl-tree $(BURST_END_OUT)/old_rtl --jobs $(BENCH_PERIODS_THREADS) --out $(BURST_END_OUT)/old \
		> $(BURST_END_OUT)/old.log 2>&1 || true
	status=0; \
	for simulator in verilator team; do \
		for period in $(BURST_END_PERIODS); do \
			for run in $(BURST_END_RUNS); do \
				wanted=PASS; \
				case " $(BURST_END_FAILS) " in *" $$run "*) wanted=FAIL ;; esac; \
				grep -qP "^$$simulator\t$$period\t$$run\t$$wanted\t" $(BURST_END_OUT)/old/bench_periods.tsv || \
					{ echo "test-burst-end: $$run at $$period ns in $$simulator did not $$wanted"; status=1; }; \
			done; \
		done; \
	done; \
	[ $$status -eq 0 ] || exit 1
	@echo "test-burst-end: on the RTL of $(BURST_END_OLD_COMMIT) exactly the expected runs fail"
