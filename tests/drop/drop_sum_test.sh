#!/bin/bash
# Drop sum check on good and bad inputs
set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cases=tests/cases
failures=0

# Run the sum: name, expected exit status, partition report, prefix of the top's voltage files
run() {
  local name=$1 expected=$2 port=$3 top=$4
  local log=$work/$(echo "$name" | tr ' ' '_').log
  python3 scripts/drop_sum.py --port "$port" --top "$top" --out "$work/sum.rpt" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq "$expected" ]; then
    echo "drop sum test: $name: ok (exit status $status)"
  else
    echo "drop sum test: $name: WRONG (exit status $status, expected $expected)"
    sed 's/^/  /' "$log"
    failures=$((failures + 1))
  fi
  last_log=$log
}

expect_line() {
  if ! grep -q -- "$1" "$last_log"; then
    echo "drop sum test: no line matching '$1' in the output"
    failures=$((failures + 1))
  fi
}

# Good inputs: every copy within 3%
run "good inputs" 0 $cases/drop_sum_port.rpt $cases/drop_sum_top
expect_line '^u_port0  VDD     3.10      1          7.82   10.92   1.73  ok$'
expect_line '^u_port1  VSS     3.89      1          7.85   11.74   1.86  ok$'
expect_line '^result: PASS$'
expect_line "note: the partition report finds its stand-in over the partition's share on u_port0 VDD"

# One copy over the budget by 0.03%
run "a copy over 3%" 1 $cases/drop_sum_port_over.rpt $cases/drop_sum_top
expect_line '^u_port1  VSS     3.89      1         15.20   19.09   3.03  OVER$'
expect_line '^result: FAIL, over the budget on u_port1 VSS$'
if [ "$(grep -c ' OVER$' "$last_log")" -ne 1 ]; then
  echo "drop sum test: more than one copy and rail over the budget"
  failures=$((failures + 1))
fi

# An unreadable line in the partition's report
run "unreadable partition report" 2 $cases/drop_sum_port_bad.rpt $cases/drop_sum_top
expect_line 'drop_sum_port_bad.rpt:7: unreadable line'

# A node without a voltage in the top's file
cp $cases/drop_sum_top_bad_VDD.csv "$work/top_VDD.csv"
cp $cases/drop_sum_top_VSS.csv "$work/top_VSS.csv"
run "unreadable top voltage file" 2 $cases/drop_sum_port.rpt "$work/top"
expect_line 'top_VDD.csv:4: unreadable line'

# Missing inputs
run "missing top voltage files" 2 $cases/drop_sum_port.rpt "$work/none"
expect_line 'missing top voltage file'
run "missing partition report" 2 "$work/none.rpt" $cases/drop_sum_top
expect_line 'missing partition report'

if [ "$failures" -ne 0 ]; then
  echo "drop sum test: FAIL ($failures findings)"
  exit 1
fi
echo "drop sum test: PASS (the sum passes good inputs and fails on the bad ones)"
