#!/usr/bin/env bash
# ============================================================================
#  check_tools.sh    Fails when a tool of the build is missing
# ============================================================================
set -euo pipefail

# The four team tools are installed on the build machines, not by the
# project, so a missing one stops the build at once.
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "check_tools: $tool is not on PATH"
    exit 1
  fi
done
