#!/usr/bin/env bash
# Flat timing on a tightened port budget
set -u
cd "$(dirname "$0")/../.."

log=${FLAT_TEST_LOG:-build/verify/flat_timing/tight_budget.log}
mkdir -p "$(dirname "$log")"

# Run flat timing with the tightened budget
echo "tight_budget: flat timing in func at ss with tests/cases/flat_timing_tight.sdc, log $log"
FLAT_MODE=func FLAT_CORNER=ss FLAT_SDC=tests/cases/flat_timing_tight.sdc FLAT_PATHS_FILE=${log%.log}_paths.txt \
  timeout "${FLAT_TEST_TIME_LIMIT:-2h}" sta -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
code=$?
grep '^flat_timing:' "$log"

# Check that it failed on the port and not on an input
if [ $code -eq 0 ]; then
  echo "tight_budget: FAIL (flat timing passed, exit code 0)"
  exit 1
fi
if ! grep -q '^flat_timing: FAIL (worst setup' "$log"; then
  echo "tight_budget: FAIL (flat timing stopped before judging the slack, exit code $code)"
  exit 1
fi
if ! grep -q '^flat_timing: port dn0_valid setup below zero' "$log"; then
  echo "tight_budget: FAIL (dn0_valid is not among the ports below zero)"
  exit 1
fi
echo "tight_budget: PASS (flat timing failed on dn0_valid, exit code $code)"
