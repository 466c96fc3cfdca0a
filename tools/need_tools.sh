#!/usr/bin/env bash
# Fails when a tool that the project's checks and flows run is missing from PATH.
set -euo pipefail
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
