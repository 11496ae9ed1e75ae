#!/usr/bin/env bash
# ============================================================================
#  install.sh    Checks and installs what the build and tests need
# ============================================================================
set -euo pipefail

missing=()
for tool in make patch z3 python3 verilator yosys openroad sta signoff; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    missing+=("$tool")
  fi
done

# Debian packages that the flow and the checks use
packages=(make patch z3)
if [ "${#missing[@]}" -gt 0 ]; then
  echo "install: missing ${missing[*]}"
  if command -v apt-get >/dev/null 2>&1; then
    apt-get update -qq
    apt-get install -y -qq "${packages[@]}"
  fi
fi

for tool in make patch z3 python3 verilator yosys openroad sta signoff; do
  command -v "$tool" >/dev/null 2>&1 || { echo "install: $tool is not available"; exit 1; }
done

bash tools/check_tools.sh
