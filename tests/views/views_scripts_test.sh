#!/bin/bash
# Hand-off view script tests
set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules

# Report one result: name, expected exit status, actual exit status
result() {
  if { [ "$2" = pass ] && [ "$3" -eq 0 ]; } || { [ "$2" = fail ] && [ "$3" -ne 0 ]; }; then
    echo "views test: $1: ok (expected to $2)"
  else
    echo "views test: $1: WRONG (expected to $2, exit status $3)"
    failures=$((failures + 1))
  fi
}

# Make a views folder of small files from a listing
make_views() {
  local folder=$1 listing=$2
  mkdir -p "$folder"
  grep -v '^#' "$listing" | while read -r name mark; do
    mkdir -p "$folder/$(dirname "$name")"
    if [ "$mark" = empty ]; then
      : > "$folder/$name"
    else
      echo "view $name" > "$folder/$name"
    fi
  done
}

manifest() {
  python3 flow/scripts/views_manifest.py "$1" --level mstb_port --level mstb \
    --corners ss tt ff --modes func shift --spef-rules "$rules"
}

# Manifest of a complete folder
make_views "$work/complete" tests/cases/views_complete.txt
manifest "$work/complete" > "$work/complete.log" 2>&1
status=$?
result "manifest of a complete folder" pass $status
rows=$(grep -c ' [0-9a-f]\{64\} ' "$work/complete/manifest.txt" 2>/dev/null || true)
if [ "$rows" != 22 ]; then
  echo "views test: manifest lists ${rows:-no} views, expected 22"
  failures=$((failures + 1))
fi

# Manifest of a folder with a missing, an empty and a stray file
make_views "$work/incomplete" tests/cases/views_incomplete.txt
echo "stale" > "$work/incomplete/manifest.txt"
manifest "$work/incomplete" > "$work/incomplete.log" 2>&1
result "manifest of an incomplete folder" fail $?
for problem in "mstb/mstb_tt.spef missing" "mstb_port/mstb_port.lef empty" \
  "mstb/mstb_timing_view.sdc is no view"; do
  if ! grep -q "$problem" "$work/incomplete.log"; then
    echo "views test: the incomplete folder's report lacks '$problem'"
    failures=$((failures + 1))
  fi
done
if [ -e "$work/incomplete/manifest.txt" ]; then
  echo "views test: a stale manifest was left beside the incomplete folder"
  failures=$((failures + 1))
fi

# Timing view copy of the top's SDC
python3 flow/scripts/timing_view_sdc.py constraints/mstb.sdc "$work/timing_view.sdc" > /dev/null
result "timing view copy of constraints/mstb.sdc" pass $?
if ! grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$' "$work/timing_view.sdc"; then
  echo "views test: the copy drives the clock ports"
  failures=$((failures + 1))
fi

# Copies that must be refused
python3 flow/scripts/timing_view_sdc.py tests/cases/views_clock_driven.sdc "$work/bad.sdc" 2> /dev/null
result "timing view copy of a clock driven by name" fail $?
python3 flow/scripts/timing_view_sdc.py constraints/mstb_port.sdc "$work/port.sdc" 2> /dev/null
result "timing view copy of an SDC without a driving cell on all inputs" fail $?

if [ $failures -ne 0 ]; then
  echo "views test: FAIL, $failures wrong"
  exit 1
fi
echo "views test: PASS"
