#!/usr/bin/env bash
# The gate-level run must fail on a copy of the routed netlist with the d0 lane pair swapped at the PHY.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: $0 NETLIST [--out DIR]"
[ $# -ge 1 ] || { echo "$usage" >&2; exit 2; }
[ -f "$1" ] || { echo "lane_swap: no netlist $1" >&2; exit 1; }
netlist=$1
run=$repo/build/standin/lane_swap
if [ $# -eq 3 ] && [ "$2" = "--out" ]; then
    run=$3
elif [ $# -ne 1 ]; then
    echo "$usage" >&2
    exit 2
fi

# swapped copy
rm -rf "$run"
mkdir -p "$run"
swapped=$run/route_lane_swap.v
sed -E -e 's/^(\s*)\.d0_p\(csi_d0_p\),$/\1.d0_p(csi_d0_n),/' -e 's/^(\s*)\.d0_n\(csi_d0_n\),$/\1.d0_n(csi_d0_p),/' \
    "$netlist" > "$swapped"
changed=$(diff "$netlist" "$swapped" | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
    echo "lane_swap: expected two changed PHY pins, found $changed" >&2
    exit 1
fi

# expected result: a non-zero exit, with the PHY model reporting the lane pins
status=0
"$repo/tools/sim_gate.sh" "$swapped" --out "$run" --tests workload || status=$?
if [ "$status" -eq 0 ]; then
    echo "lane_swap: the gate-level run passed on the swapped netlist" >&2
    exit 1
fi
if ! grep -q 'PHY lane pins read' "$run/workload/sim.log"; then
    echo "lane_swap: the run failed, but not on the lane pins; see $run/workload/sim.log" >&2
    exit 1
fi
echo "lane_swap: failure seen as expected"
