#!/usr/bin/env bash
# Four-state reset check of the chip in Poppy
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
tree=$repo
out=$repo/build/checks/four_state
netlist=

# A test may point --tree at a patched copy that holds design.json, rtl/, tb/ and tests/four_state/.
# --netlist runs the same testbench on a gate-level netlist in place of the RTL.
while [ $# -gt 0 ]; do
    case $1 in
        --tree) tree=$(cd "$2" && pwd); shift 2 ;;
        --out) mkdir -p "$2"; out=$(cd "$2" && pwd); shift 2 ;;
        --netlist) netlist=$(realpath "$2"); shift 2 ;;
        *) echo "usage: $0 [--tree DIR] [--out DIR] [--netlist FILE]" >&2; exit 2 ;;
    esac
done

: "${PDK_ROOT:?PDK_ROOT must point at the kit}"
command -v poppy >/dev/null || { echo "sim_four_state: poppy not found" >&2; exit 1; }
mkdir -p "$out"
log=$out/sim.log

# design files: a netlist, or the RTL less the stubs of hard macros, whose models stand in
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || { echo "sim_four_state: no netlist $netlist" >&2; exit 1; }
    printf '%s\n' "$netlist" "$tree/tests/scan/layout_cells.sv" > "$out/design.f"
else
    python3 - "$tree" > "$out/design.f" <<'EOF'
import json, os, sys
tree = sys.argv[1]
design = json.load(open(os.path.join(tree, 'design.json')))
for path in design['files']:
    if os.path.splitext(os.path.basename(path))[0] not in design['macros']:
        print(os.path.join(tree, path))
EOF
fi

# compile and run, registers from X
set +e
(cd "$out" && poppy sim -F "$tree/tests/four_state/files.f" -f "$out/design.f" --timescale 1ns/1ps -nospecify \
    --top four_state_tb --seed 1 --threads "${SIM_THREADS:-4}") > "$log" 2>&1
status=$?
set -e

grep -E '^(FAIL|ERROR)' "$log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if [ -z "$summary" ]; then
    echo "sim_four_state: no result line, see $log" >&2
    tail -n 20 "$log" >&2
    exit 1
fi
echo "$summary"

failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed$/\1/')
if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
    echo "sim_four_state: FAILED (simulator exit $status), see $log" >&2
    exit 1
fi
