#!/usr/bin/env bash
# ==============================================================================
# require.sh : the installed tools that the landing checks call
# ==============================================================================
set -euo pipefail

for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator yosys; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
