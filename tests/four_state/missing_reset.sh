#!/usr/bin/env bash
# The four-state check must fail on a copy of the RTL with one reset left out.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
run=$repo/build/checks/four_state_bug
tree=$run/tree

# patched copy
rm -rf "$run"
mkdir -p "$tree/tests"
cp -r "$repo/design.json" "$repo/rtl" "$repo/tb" "$tree/"
cp -r "$repo/tests/four_state" "$tree/tests/"
patch -s -p1 -d "$tree" < "$repo/tests/four_state/missing_reset.patch"

# expected result: a non-zero exit, and settle reported unknown before the first transfer
status=0
"$repo/tools/sim_four_state.sh" --tree "$tree" --out "$run" || status=$?
if [ "$status" -eq 0 ]; then
    echo "missing_reset: the check passed on the patched RTL" >&2
    exit 1
fi
if ! grep -q '^FAIL idle after reset: phy settle unknown' "$run/sim.log"; then
    echo "missing_reset: the check failed, but not on the settle pins; see $run/sim.log" >&2
    exit 1
fi
echo "missing_reset: failure seen as expected"
