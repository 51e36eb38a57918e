#!/usr/bin/env bash
# Fails, naming the first one missing, unless every command that the project runs is on PATH:
# the sign-off command, the four design tools of this folder's README, and the open tools.
set -uo pipefail
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
echo "tools: all found"
