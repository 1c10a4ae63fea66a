#!/usr/bin/env bash
# Bus plan check against a plan table with two wrong rows
set -u
database=${1:-build/mstb/6_final.odb}
scratch=${2:-build/verify/bus_plan_test}
bad_plan=tests/cases/bus_plan_bad.txt
mkdir -p "$scratch"
failures=0

fail() {
  echo "bus_plan_test: $1"
  failures=$((failures + 1))
}

# Confirm that the bad table differs from the built-in plan in its two rows only
echo "bus_plan_test: compare $bad_plan with the built-in plan"
python3 scripts/bus_plan.py --print-plan > "$scratch/plan.txt" || fail "--print-plan failed"
diff <(grep -v '^#' "$scratch/plan.txt") <(grep -v '^#' "$bad_plan") | grep '^>' > "$scratch/changed.txt"
grep -q '^> payload  *u_port2 .* 2 placed$' "$scratch/changed.txt" || fail "no wrong flop count in $bad_plan"
grep -q '^> lanes-out  *u_port1 .* M5 ' "$scratch/changed.txt" || fail "no wrong layer in $bad_plan"
[ "$(wc -l < "$scratch/changed.txt")" -eq 2 ] || fail "$bad_plan differs from the built-in plan in other rows"

# Run the check on the bad table, which must fail on both rows and on nothing else
echo "bus_plan_test: run bus_plan.py on $database with $bad_plan"
log=$scratch/bad_plan.log
openroad -python -no_splash -exit scripts/bus_plan.py --db "$database" --plan "$bad_plan" > "$log" 2>&1
code=$?
grep -E '^bus_plan: (read|plan|payload u_port2|lanes out u_port1|FAIL|error)' "$log"
[ "$code" -ne 0 ] || fail "bus_plan.py exited with 0"
grep -q '^bus_plan: payload u_port2: 1 flops a bit, plan 2$' "$log" || fail "no flop count failure for payload u_port2"
grep -q '^bus_plan: lanes out u_port1: M4 .* plan M5$' "$log" || fail "no layer failure for lanes out u_port1"
grep -q '^bus_plan: FAIL (2 differences from the plan)$' "$log" || fail "not exactly two differences (log $log)"

if [ "$failures" -ne 0 ]; then
  echo "bus_plan_test: FAIL ($failures findings)"
  exit 1
fi
echo "bus_plan_test: PASS (bus_plan.py rejects the wrong layer and the wrong flop count)"
