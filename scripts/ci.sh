#!/usr/bin/env bash
# ============================================================================
#  ci.sh    Checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step, keep its log, count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Sign-off's verdict line decides; PARTIAL is the best an --only run gives
signoff_step() {
  signoff run signoff/vrd.toml "$@" || return 1
}

step rtl-bench     signoff_step --only lock,design,bench,mutants,coverage --out build/ci/signoff-function
step powerup       make sim-powerup

step flow          make ci-flow
step early         signoff_step --early build/vrd/7_scan_stitch.def

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
