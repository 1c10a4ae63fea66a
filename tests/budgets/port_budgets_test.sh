#!/bin/bash
# Port budget script on bad inputs
set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cases=tests/cases
port_dir=${BUDGETS_PORT_DIR:-build/mstb_port}
failures=0

# Run the script with its outputs in the scratch folder: name, extra options
run() {
  local name=$1
  shift
  last_log=$work/$(echo "$name" | tr ' ' '_').log
  python3 scripts/port_budgets.py --build "$work/build" --constraints "$work/budgets.tcl" --doc "$work/doc.rst" \
    "$@" > "$last_log" 2>&1
  local status=$?
  if [ "$status" -eq 1 ]; then
    echo "port budgets test: $name: ok (exit status $status)"
  else
    echo "port budgets test: $name: WRONG (exit status $status, expected 1)"
    sed 's/^/  /' "$last_log"
    failures=$((failures + 1))
  fi
}

expect_line() {
  if ! grep -q -- "$1" "$last_log"; then
    echo "port budgets test: no line matching '$1' in the output"
    sed 's/^/  /' "$last_log"
    failures=$((failures + 1))
  fi
}

# A top result in which u_port0 has lost most of its pins stops the
# derivation before any partition session, and nothing is written
mkdir -p "$work/build"
cp $cases/port_budgets_top_short.tsv "$work/build/top_func_ss.tsv"
run "top result with missing pins"
expect_line 'FAIL (.*top_func_ss.tsv: u_port0 has 1 pl pins, want 144)$'
if [ -e "$work/budgets.tcl" ]; then
  echo "port budgets test: a constraints file was written"
  failures=$((failures + 1))
fi

# A pl_* budget of 950 ps in func leaves the routed partition short, and
# the check fails on that bus alone
if [ ! -f "$port_dir/6_final.v" ]; then
  echo "port budgets test: FAIL (no routed partition in $port_dir; set BUDGETS_PORT_DIR)"
  exit 1
fi
echo "port budgets test: timing $port_dir at SS in func, about two minutes"
run "unmet budget" --port-dir "$port_dir" --budgets $cases/port_budgets_unmet.tcl --modes func --corners ss
expect_line '^port_budgets: FAIL (func max pl: -[0-9.]* ps at 950 ps, pl_'
expect_line '^port_budgets: func max cfg: budget 650 ps, partition slack [0-9.]* ps$'

if [ $failures -ne 0 ]; then
  echo "port budgets test: FAIL ($failures wrong)"
  exit 1
fi
echo "port budgets test: PASS (the script fails on both bad inputs)"
