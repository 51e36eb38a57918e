#!/usr/bin/env bash
# The gate-level run must fail with the d0 lane pair swapped at the PHY
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: $0 NETLIST [--name NAME] [--out DIR]"
[ $# -ge 1 ] || { echo "$usage" >&2; exit 2; }
[ -f "$1" ] || { echo "lane_swap: no netlist $1" >&2; exit 1; }
netlist=$1
shift
name=
run=$repo/build/standin/lane_swap
while [ $# -gt 0 ]; do
    case $1 in
        --name) [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }; name=$2; shift 2 ;;
        --out) [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }; run=$2; shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
tag="lane_swap${name:+ $name}"

# swapped copy
rm -rf "$run"
mkdir -p "$run"
swapped=$run/${name:-netlist}_lane_swap.v
sed -E -e 's/^(\s*)\.d0_p\(csi_d0_p\),$/\1.d0_p(csi_d0_n),/' -e 's/^(\s*)\.d0_n\(csi_d0_n\),$/\1.d0_n(csi_d0_p),/' \
    "$netlist" > "$swapped"
changed=$(diff "$netlist" "$swapped" | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
    echo "$tag: expected two changed PHY pins, found $changed" >&2
    exit 1
fi

# expected result: a non-zero exit, with the PHY model reporting the lane pins
status=0
"$repo/tools/sim_gate.sh" "$swapped" ${name:+--name "$name"} --out "$run" --tests workload || status=$?
if [ "$status" -eq 0 ]; then
    echo "$tag: the gate-level run passed on the swapped netlist" >&2
    exit 1
fi
if ! grep -q 'PHY lane pins read' "$run/workload/sim.log"; then
    echo "$tag: the run failed, but not on the lane pins; see $run/workload/sim.log" >&2
    exit 1
fi
echo "$tag: failure seen as expected"
