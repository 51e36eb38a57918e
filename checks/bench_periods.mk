# Every testbench run at the clk_ref periods of both grades (10 and 8.696 ns), 110 MHz and 120 MHz

BENCH_PERIODS ?= 10 9.091 8.696 8.333
BENCH_PERIODS_OUT ?= build/bench_periods
BENCH_PERIODS_THREADS ?= 4

# testbench whose timed transfers waited a fixed 1,300 cycles
BENCH_PERIODS_OLD_COMMIT := 32c0c87
BENCH_PERIODS_OLD_FAILS := back_to_back crc_count crc_timing

.PHONY: bench-periods test-bench-periods

bench-periods:
	@mkdir -p $(BENCH_PERIODS_OUT)
	python3 tests/bench_periods.py --periods "$(BENCH_PERIODS)" --jobs $(BENCH_PERIODS_THREADS) \
		--out $(BENCH_PERIODS_OUT) 2>&1 | tee $(BENCH_PERIODS_OUT).log

# The old testbench at 8.696 ns must fail, in both simulators, in every run with a timed transfer.
test-bench-periods:
	@mkdir -p $(BENCH_PERIODS_OUT)_test
	git show $(BENCH_PERIODS_OLD_COMMIT):tb/munnar_tb.sv > $(BENCH_PERIODS_OUT)_test/munnar_tb.sv
	if python3 tests/bench_periods.py --periods 8.696 --jobs $(BENCH_PERIODS_THREADS) \
			--testbench $(BENCH_PERIODS_OUT)_test/munnar_tb.sv --out $(BENCH_PERIODS_OUT)_test \
			> $(BENCH_PERIODS_OUT)_test.log 2>&1; then \
		echo "test-bench-periods: the old testbench passed at 8.696 ns"; exit 1; fi
	for simulator in verilator team; do \
		for run in $(BENCH_PERIODS_OLD_FAILS); do \
			grep -qP "^$$simulator\t8.696\t$$run\tFAIL\t" $(BENCH_PERIODS_OUT)_test/bench_periods.tsv || \
				{ echo "test-bench-periods: $$run in $$simulator did not fail"; exit 1; }; \
		done; \
	done
	@echo "test-bench-periods: the old testbench fails at 8.696 ns, as it must"
