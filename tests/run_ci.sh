#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s, log: $out/$name.log)"
        tail -n 25 "$out/$name.log"
    fi
}

# signoff's verdict line decides, not its exit code alone
signoff_step() {
    local config=$1
    local log=$2
    shift 2
    signoff run "$config" "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && tail -n 1 "$log" | grep -qE '^SIGNOFF (PASS|PARTIAL)'
}

# specification model
step model python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# testbench, lock and design on the RTL
step signoff_function signoff_step signoff/munnar_chip.toml "$out/signoff_function.txt" --only lock,design,bench,coverage,mutants --out "$out/so_function"

# the testbench in the team's simulator too
step bench_rtl make bench-rtl

# every testbench run at clk_ref periods from 10 to 8.333 ns in both simulators, and release
# 1.4's testbench seen failing at 8.696 ns
step bench_periods make bench-periods
step bench_periods_test make test-bench-periods

# the burst-end runs seen failing on the RTL of 4c15397, all but the guard
step burst_end_test make test-burst-end

# starts in an abort's return seen accepted by the step sequencer of release 1.5
step abort_return_test make test-abort-return

# no unknown control output after reset
step four_state make four-state

# flow through global placement and scan stitching, with its own checks
step flow make ci-flow
step floorplan_check make check-floorplan CHECK_DB=build/flow/6_stitch/stitch.odb
step floorplan_check_test make test-check-floorplan CHECK_DB=build/flow/6_stitch/stitch.odb

# the last netlist of that flow against the RTL
step equivalence make equivalence

# constraints and taps on the placed chip
step signoff_early signoff_step signoff/munnar_chip.toml "$out/signoff_early.txt" --early build/flow/6_stitch/stitch.def \
    --out "$out/so_early"

# the 115 MHz grade: its design description against design.json, and its constraints and taps
# on the same placed chip
step design_115 make check-design-115
step signoff_early_115 signoff_step signoff/munnar_chip_115.toml "$out/signoff_early_115.txt" \
    --early build/flow/6_stitch/stitch.def --out "$out/so_early_115"

# PHY keep-out and supply isolation on the placed chip
step phy_keepout make phy-keepout CHECK_LAYOUT=build/flow/6_stitch/stitch.def
step layout_checks_test make test-checks CHECK_LAYOUT=build/flow/6_stitch/stitch.def

# the 115 MHz spare hop report seen failing on a hop report and a timing table that it cannot read
step spare_hop_endpoints_test make test-spare-hop-endpoints

# reset and scan enable trees on the placed chip, and their check's self-test
step signal_trees make check-signal-trees
step signal_trees_test make test-signal-trees

# spare clusters added to the placed chip: the spare check, and each check that skips spares
# seen failing with one spare left in
step spares_test make test-spares

# the CRC error counter's mutants on the RTL (their proofs, make prove-counter-mutants, take over
# half an hour and run outside CI)
step counter_mutants make counter-mutants

# mutants of the clear path of release 1.4, where a count in the clearing cycle is kept
step clear_mutants make clear-mutants

# mutants of the burst-end rule, each through the runs that must catch it
step burst_end_mutants make burst-end-mutants

# the command's mutant survivors (1, 10, 13 and 30) proved equal to the RTL
step prove_mutants make prove-mutants

# the pad ring DRC seen failing on a TopVia2 cut that overlaps a supply pad's own
step pad_ring_drc_test make test-pad-ring-drc

# the mask comparison seen failing on a moved base-layer shape
step mask_compare_test make test-mask-compare

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
