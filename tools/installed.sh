#!/usr/bin/env bash
# fails when a synthesis, layout, simulation or equivalence tool is missing
set -euo pipefail
for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" >/dev/null || { echo "tools: $tool is not installed"; exit 1; }
done
