#!/bin/bash
# runs each named make target, keeps going after a failure, and ends with a
# summary line that CI reads; targets joined by '+' run side by side
set -u
passed=0
failed=0
failures=()
logs=$(mktemp -d)
trap 'rm -rf "$logs"' EXIT

for group in "$@"; do
  IFS=+ read -r -a targets <<< "$group"
  pids=()
  for target in "${targets[@]}"; do
    if [ ${#targets[@]} -eq 1 ]; then
      echo "=== $target"
    else
      echo "=== $target (beside ${group//+/, })"
    fi
    (
      start=$(date +%s)
      if make --no-print-directory "$target"; then
        echo "=== $target passed in $(( $(date +%s) - start )) s"
      else
        echo "=== $target FAILED in $(( $(date +%s) - start )) s"
        exit 1
      fi
    ) > "$logs/$target.log" 2>&1 &
    pids+=($!)
  done

  # each log is printed whole once its target ends, in the order given
  for index in "${!targets[@]}"; do
    target=${targets[$index]}
    if wait "${pids[$index]}"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$target")
    fi
    cat "$logs/$target.log"
  done
done

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
