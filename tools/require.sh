#!/usr/bin/env bash
# Every command that the project runs must be on PATH
set -uo pipefail
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
echo "tools: all found"
