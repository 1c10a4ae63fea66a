#!/usr/bin/env bash
# Path excerpt on a small netlist, good and bad
set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Run the excerpt: name, expected exit status, constraints, output file
run() {
  local name=$1 expected=$2 sdc=$3 file=$4
  last_log=$work/$(echo "$name" | tr ' ' '_').log
  EXCERPT_SDC=$sdc EXCERPT_FILE=$file \
    timeout 300 sta -no_splash -exit tests/flat_timing/path_excerpt_case.tcl > "$last_log" 2>&1
  local status=$?
  if [ "$status" -eq "$expected" ]; then
    echo "path_excerpt test: $name: ok (exit status $status)"
  else
    echo "path_excerpt test: $name: WRONG (exit status $status, expected $expected)"
    grep -v '^Warning' "$last_log" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

expect_line() {
  if ! grep -qE -- "$2" "$1"; then
    echo "path_excerpt test: no line matching '$2' in $(basename "$1")"
    failures=$((failures + 1))
  fi
}

# Good case: both paths with their three largest stages
run "good case" 0 tests/cases/path_excerpt_case.sdc "$work/good.txt"
expect_line "$work/good.txt" '^case SS setup: slack [0-9]+\.[0-9] ps$'
expect_line "$work/good.txt" '^  startpoint  r1/QN$'
expect_line "$work/good.txt" '^  endpoint    r2/D$'
expect_line "$work/good.txt" '^  stage  delay_ps  pin \(cell\), 3 largest of 5 stages$'
expect_line "$work/good.txt" '^      1 +[0-9]+\.[0-9]  r1/QN \(DFFHQNx1_ASAP7_75t_R\)$'
expect_line "$work/good.txt" '^case SS hold: slack [0-9]+\.[0-9] ps$'
expect_line "$work/good.txt" '^  startpoint  d$'
expect_line "$work/good.txt" '^      1 +[0-9]+\.[0-9]  d \(in\)$'
expect_line "$work/good.txt" '^  stage  delay_ps  pin \(cell\), 3 largest of 4 stages$'
rows=$(grep -cE '^ +[0-9]+ +-?[0-9]+\.[0-9]  \S+ \(\S+\)$' "$work/good.txt")
if [ "$rows" -ne 6 ]; then
  echo "path_excerpt test: $rows stage rows in the good excerpt, want 6"
  failures=$((failures + 1))
fi

# A worst hold path of two stages, listed whole, and a worst setup path in
# the path delay group, whose report times leave out the clock latency
run "short paths" 0 tests/cases/path_excerpt_short.sdc "$work/short.txt"
expect_line "$work/short.txt" '^case SS setup: slack -[0-9]+\.[0-9] ps$'
expect_line "$work/short.txt" '^  path group  path delay$'
expect_line "$work/short.txt" '^case SS hold: slack -[0-9]+\.[0-9] ps$'
expect_line "$work/short.txt" '^  stage  delay_ps  pin \(cell\), all 2 stages$'
expect_line "$work/short.txt" '^      1 +[0-9]+\.[0-9]  s \(in\)$'
expect_line "$work/short.txt" '^      2 +[0-9]+\.[0-9]  r3/D \(DFFHQNx1_ASAP7_75t_R\)$'

# Stored reports: the genuine one is read, a line without its cell and a
# report without its slack are refused
run_report() {
  local name=$1 expected=$2 report=$3
  last_log=$work/$(echo "$name" | tr ' ' '_').log
  EXCERPT_REPORT=$report timeout 300 sta -no_splash -exit tests/flat_timing/path_excerpt_case.tcl > "$last_log" 2>&1
  local status=$?
  if [ "$status" -eq "$expected" ]; then
    echo "path_excerpt test: $name: ok (exit status $status)"
  else
    echo "path_excerpt test: $name: WRONG (exit status $status, expected $expected)"
    grep -v '^Warning' "$last_log" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}
run_report "stored report" 0 tests/cases/path_excerpt_setup.rpt
expect_line "$last_log" '^path_excerpt: tests/cases/path_excerpt_setup.rpt read, path group clk, 6 pins, slack 46.749 ps$'
run_report "pin without cell" 1 tests/cases/path_excerpt_no_cell.rpt
expect_line "$last_log" "^path_excerpt: FAIL \(path excerpt: unreadable line in the setup path report: '32.911  129.674 v chain_buffer_1/Y'\)$"
run_report "report without slack" 1 tests/cases/path_excerpt_no_slack.rpt
expect_line "$last_log" '^path_excerpt: FAIL \(path excerpt: the setup path report has 0 slack lines, want 1\)$'

# An output in a missing folder, refused before the design is read
run "missing folder" 1 tests/cases/path_excerpt_case.sdc "$work/missing/paths.txt"
expect_line "$last_log" '^path_excerpt: FAIL \(path excerpt: couldn.t open .*no such file or directory\)$'
if grep -q '^path_excerpt: case read' "$last_log"; then
  echo "path_excerpt test: the case was read before the missing folder was refused"
  failures=$((failures + 1))
fi

# An output on a full device, refused when the excerpt is written
run "full device" 1 tests/cases/path_excerpt_case.sdc /dev/full
expect_line "$last_log" '^path_excerpt: FAIL \(path excerpt: no space left on device\)$'

if [ $failures -ne 0 ]; then
  echo "path_excerpt test: FAIL ($failures wrong)"
  exit 1
fi
echo "path_excerpt test: PASS (both cases written, unreadable reports and unwritable files refused)"
