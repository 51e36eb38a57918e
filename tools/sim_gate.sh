#!/usr/bin/env bash
# Chip testbench on a netlist or the RTL in Poppy
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: $0 NETLIST|--rtl [--name NAME] [--out DIR] [--tests 'NAME ...'] [--activity FILE] [--period NS]"
[ $# -ge 1 ] || { echo "$usage" >&2; exit 2; }
source_netlist=
if [ "$1" != "--rtl" ]; then
    [ -f "$1" ] || { echo "sim_gate: no netlist $1" >&2; exit 1; }
    source_netlist=$1
fi
shift
out=$repo/build/standin/gate_sim
name=
tests=
activity=
period=
while [ $# -gt 0 ]; do
    case $1 in
        --name) name=$2; shift 2 ;;
        --out) mkdir -p "$2"; out=$(cd "$2" && pwd); shift 2 ;;
        --tests) tests=$2; shift 2 ;;
        --activity) activity=$2; shift 2 ;;
        --period) period=$2; shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

: "${PDK_ROOT:?PDK_ROOT must point at the kit}"
command -v poppy >/dev/null || { echo "sim_gate: poppy not found" >&2; exit 1; }
mkdir -p "$out"

# Every run reads one copy, so that a layout rebuilt meanwhile cannot mix two netlists. The RTL
# leaves out the stubs of hard macros, whose models stand in.
design=$out/design.f
if [ -n "$source_netlist" ]; then
    cp "$source_netlist" "$out/netlist.v"
    echo "$out/netlist.v" > "$design"
else
    python3 - "$repo" > "$design" <<'EOF'
import json, os, sys
tree = sys.argv[1]
description = json.load(open(os.path.join(tree, 'design.json')))
for path in description['files']:
    if os.path.splitext(os.path.basename(path))[0] not in description['macros']:
        print(os.path.join(tree, path))
EOF
fi

activity_file=
if [ -n "$activity" ]; then
    mkdir -p "$(dirname "$activity")"
    activity_file=$(realpath "$(dirname "$activity")")/$(basename "$activity")
    rm -f "$activity_file"
fi

# every run of the testbench's description unless --tests names some
if [ -z "$tests" ]; then
    tests=$(python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"] if arg.startswith("+test=")))' "$repo/design.json")
fi
[ -n "$tests" ] || { echo "sim_gate: no test to run" >&2; exit 1; }

# The kit's analog pad joins pad and padres by two assignments, which hold both at X here.
# The copy of the kit's pad models leaves it out, and tests/gate/analog_pad.sv stands in.
kit_io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
io_models=$out/sg13g2_io_without_analog_pad.v
grep -q '^module sg13g2_IOPadAnalog ' "$kit_io" || { echo "sim_gate: $kit_io has no sg13g2_IOPadAnalog" >&2; exit 1; }
awk '/^module sg13g2_IOPadAnalog /{skip = 1} !skip {print} /^endmodule/{skip = 0}' "$kit_io" > "$io_models"
if grep -q 'sg13g2_IOPadAnalog' "$io_models"; then
    echo "sim_gate: the analog pad is still in $io_models" >&2
    exit 1
fi

# netlist name in result lines
label=${name:+$name/}

# One run from X without delays, in a folder of its own that holds the case files where the
# testbench looks for them. Only exit 0 with the testbench's pass line counts.
run_test() {
    local name=$1 test=$2
    shift 2
    local folder=$out/$name
    rm -rf "$folder"
    mkdir -p "$folder/tests"
    ln -s "$repo/tests/cases" "$folder/tests/cases"
    local start status
    start=$(date +%s)
    set +e
    (cd "$folder" && poppy sim -F "$repo/tests/gate/files.f" "$io_models" -f "$design" --timescale 1ns/1ps -nospecify \
        --top munnar_tb --seed 1 --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
        --stop-after-errors 20 "+test=$test" ${period:+"+period_ns=$period"} "$@") > "$folder/sim.log" 2>&1
    status=$?
    set -e
    local verdict
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$folder/sim.log" | tail -n 1 || true)
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
        echo "PASS $label$name ($(( $(date +%s) - start )) s)"
        return 0
    fi
    echo "FAIL $label$name (simulator exit $status, ${verdict:-no result line}), see $folder/sim.log"
    grep -E '^(ERROR|\[.*\] ERROR|BENCH)' "$folder/sim.log" | head -n 5 || true
    return 1
}

passed=0
failed=0
for test in $tests; do
    if run_test "$test" "$test"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

# Activity for power, in a second workload run that starts counting where the measurement
# starts, at the end of the calibration load. The simulator takes that time in ticks, which
# are picoseconds here, as the activity file must then say.
if [ -n "$activity" ]; then
    mark=$(sed -nE 's/^\[ *([0-9.]+) ns\] CAL loaded for workload.*/\1/p' "$out/workload/sim.log" 2>/dev/null | head -n 1)
    if [ -z "$mark" ]; then
        echo "FAIL ${label}activity: the workload run shows no end of the calibration load"
        failed=$((failed + 1))
    else
        from=$(awk -v ns="$mark" 'BEGIN {printf "%d", ns * 1000}')
        if run_test workload_activity workload --activity "$activity_file" --activity-scope munnar_tb.dut \
                --activity-from "$from" && grep -q '^(TIMESCALE 1 ps)$' "$activity_file"; then
            echo "${label}activity from $mark ns: $activity"
            passed=$((passed + 1))
        else
            echo "FAIL ${label}activity: no activity file in picoseconds at $activity"
            failed=$((failed + 1))
        fi
    fi
fi

echo "sim_gate${name:+ $name}: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
