#!/bin/bash
# Runs each named make target, keeps going after a failure, and ends with a
# summary line that CI reads. Targets joined by '+' run side by side, and
# within one of those lanes targets joined by ',' run one after another: a
# failure there leaves the lane's later targets not run, and they count as
# failed.
set -u
passed=0
failed=0
failures=()
logs=$(mktemp -d)
trap 'rm -rf "$logs"' EXIT

for group_index in $(seq 1 $#); do
  group=${!group_index}
  IFS=+ read -r -a lanes <<< "$group"
  pids=()
  for lane_index in "${!lanes[@]}"; do
    (
      IFS=, read -r -a targets <<< "${lanes[$lane_index]}"
      status=0
      for target_index in "${!targets[@]}"; do
        target=${targets[$target_index]}
        id=$group_index.$lane_index.$target_index
        {
          if [ ${#lanes[@]} -eq 1 ] && [ ${#targets[@]} -eq 1 ]; then
            echo "=== $target"
          else
            echo "=== $target (in $group)"
          fi
          if [ "$status" -ne 0 ]; then
            echo "=== $target NOT RUN, after a failure earlier in its lane"
            continue
          fi
          start=$(date +%s)
          if make --no-print-directory "$target"; then
            echo "=== $target passed in $(( $(date +%s) - start )) s"
            echo "$id" >> "$logs/passed"
          else
            echo "=== $target FAILED in $(( $(date +%s) - start )) s"
            status=1
          fi
        } > "$logs/$id.log" 2>&1
      done
    ) &
    pids+=($!)
  done

  # each lane's logs are printed whole once the lane ends, in the order given;
  # a target counts as passed only if its make ended with status 0
  for lane_index in "${!lanes[@]}"; do
    wait "${pids[$lane_index]}"
    IFS=, read -r -a targets <<< "${lanes[$lane_index]}"
    for target_index in "${!targets[@]}"; do
      id=$group_index.$lane_index.$target_index
      cat "$logs/$id.log" 2>/dev/null || echo "=== ${targets[$target_index]}: no log"
      if grep -qxF -- "$id" "$logs/passed" 2>/dev/null; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        failures+=("${targets[$target_index]}")
      fi
    done
  done
done

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
