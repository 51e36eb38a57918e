#!/usr/bin/env bash
# One chip testbench run on the RTL in Poppy at a given clk_ref period
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: $0 --test NAME --period NS --out DIR [--testbench FILE] [--design FILE]"
test=
period=
out=
testbench=$repo/tb/munnar_tb.sv
description=$repo/design.json
while [ $# -gt 0 ]; do
    case $1 in
        --test) test=$2; shift 2 ;;
        --period) period=$2; shift 2 ;;
        --out) mkdir -p "$2"; out=$(cd "$2" && pwd); shift 2 ;;
        --testbench) testbench=$(realpath "$2"); shift 2 ;;
        --design) description=$(realpath "$2"); shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
[ -n "$test" ] && [ -n "$period" ] && [ -n "$out" ] || { echo "$usage" >&2; exit 2; }
[ -f "$testbench" ] || { echo "sim_bench_run: no testbench $testbench" >&2; exit 1; }
[ -f "$description" ] || { echo "sim_bench_run: no design description $description" >&2; exit 1; }

: "${PDK_ROOT:?PDK_ROOT must point at the kit}"
command -v poppy >/dev/null || { echo "sim_bench_run: poppy not found" >&2; exit 1; }

# The gate-level run's file list with the chosen testbench, and the RTL without the stubs of
# hard macros, whose models stand in. The RTL's paths are relative to its design description.
gate_list=$repo/tests/gate/files.f
files=$out/files.f
while read -r line; do
    case $line in
        -*|//*|'$'*|'') echo "$line" ;;
        */munnar_tb.sv) echo "$testbench" ;;
        *) realpath -m "$repo/tests/gate/$line" ;;
    esac
done < "$gate_list" > "$files"
grep -qx "$testbench" "$files" || { echo "sim_bench_run: $gate_list names no munnar_tb.sv" >&2; exit 1; }

design=$out/design.f
python3 - "$description" > "$design" <<'EOF'
import json, os, sys
tree = os.path.dirname(sys.argv[1])
description = json.load(open(sys.argv[1]))
for path in description['files']:
    if os.path.splitext(os.path.basename(path))[0] not in description['macros']:
        print(os.path.join(tree, path))
EOF

# The kit's analog pad holds pad and padres at X here, so tests/gate/analog_pad.sv stands in.
kit_io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
io_models=$out/sg13g2_io_without_analog_pad.v
awk '/^module sg13g2_IOPadAnalog /{skip = 1} !skip {print} /^endmodule/{skip = 0}' "$kit_io" > "$io_models"
if grep -q 'sg13g2_IOPadAnalog' "$io_models"; then
    echo "sim_bench_run: the analog pad is still in $io_models" >&2
    exit 1
fi

# The testbench reads its cases from tests/cases below the folder it runs in.
mkdir -p "$out/tests"
ln -sfn "$repo/tests/cases" "$out/tests/cases"
set +e
(cd "$out" && poppy sim -F "$files" "$io_models" -f "$design" --timescale 1ns/1ps -nospecify \
    --top munnar_tb --seed 1 --threads "${SIM_THREADS:-1}" --build-threads "${SIM_THREADS:-1}" \
    --stop-after-errors 20 "+test=$test" "+period_ns=$period") > "$out/sim.log" 2>&1
status=$?
set -e

verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/sim.log" | tail -n 1 || true)
if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "PASS $test at $period ns"
    exit 0
fi
echo "FAIL $test at $period ns (simulator exit $status, ${verdict:-no result line}), see $out/sim.log"
exit 1
