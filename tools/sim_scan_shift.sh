#!/usr/bin/env bash
# Scan shift simulation of a stitched chip netlist in Poppy
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: $0 NETLIST CHAINS [--out DIR]"
[ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }

# The chain description has one line 'chain index instance' per scan flop (see tests/scan/chain_probes.py).
[ -f "$1" ] || { echo "sim_scan_shift: no netlist $1" >&2; exit 1; }
[ -f "$2" ] || { echo "sim_scan_shift: no chain description $2" >&2; exit 1; }
netlist=$(realpath "$1")
chains=$(realpath "$2")
shift 2
out=$repo/build/checks/scan_shift
while [ $# -gt 0 ]; do
    case $1 in
        --out) mkdir -p "$2"; out=$(cd "$2" && pwd); shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

: "${PDK_ROOT:?PDK_ROOT must point at the kit}"
command -v poppy >/dev/null || { echo "sim_scan_shift: poppy not found" >&2; exit 1; }
mkdir -p "$out"
log=$out/sim.log

# probes and chain lengths
python3 "$repo/tests/scan/chain_probes.py" "$chains" --netlist "$netlist" -o "$out/scan_chains.svh"

# Gate level from X and without delays. The simulator settles a zero-delay clock path before
# any flop output changes, so a flop behind the ring clock mux, a clock gate or a clock tree
# still takes the old bit of a predecessor on a shorter clock path.
set +e
start=$(date +%s)
(cd "$out" && poppy sim -F "$repo/tests/scan/files.f" "$netlist" +incdir+"$out" \
    --timescale 1ns/1ps -nospecify --top scan_shift_tb --seed 1 --threads "${SIM_THREADS:-4}") > "$log" 2>&1
status=$?
set -e
echo "simulation took $(( $(date +%s) - start )) s"

grep -E '^(chain [0-9]+:|FAIL|ERROR)' "$log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if [ -z "$summary" ]; then
    echo "sim_scan_shift: no result line, see $log" >&2
    tail -n 20 "$log" >&2
    exit 1
fi
echo "$summary"

failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed$/\1/')
if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
    echo "sim_scan_shift: FAILED (simulator exit $status), see $log" >&2
    exit 1
fi
