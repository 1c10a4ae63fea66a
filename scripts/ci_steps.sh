#!/usr/bin/env bash
# Run CI steps in lanes and count them
set -u
steps=$1
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Run one lane's steps in order
run_lane() {
  local lane=$1 name command start
  while read -r step_lane name command; do
    [[ -z "$step_lane" || "$step_lane" == \#* || "$step_lane" != "$lane" ]] && continue
    echo "=== $name: started ($command)"
    start=$(date +%s)
    if bash -c "$command" > "$logs/$name.log" 2>&1; then
      echo "=== $name passed in $(( $(date +%s) - start )) s"
      echo "$name" >> "$logs/passed"
    else
      echo "=== $name FAILED in $(( $(date +%s) - start )) s (log follows)"
      tail -n 40 "$logs/$name.log"
      echo "$name" >> "$logs/failed"
    fi
  done < "$steps"
}

# Start every lane
lanes=$(grep -v -e '^#' -e '^[[:space:]]*$' "$steps" | awk '{print $1}' | sort -u)
for lane in $lanes; do
  run_lane "$lane" &
done
wait

# Count every step, run or not
total=$(grep -v -e '^#' -e '^[[:space:]]*$' "$steps" | wc -l)
passed=$(cat "$logs/passed" 2>/dev/null | wc -l)
failed=$(cat "$logs/failed" 2>/dev/null | wc -l)
missing=$(( total - passed - failed ))
while read -r name; do
  echo "failed: $name"
done < <(cat "$logs/failed" 2>/dev/null)
echo "$passed passed, $failed failed, $missing not run"
[[ $failed -eq 0 && $missing -eq 0 && $passed -gt 0 ]]
