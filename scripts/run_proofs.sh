#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:-$root/build/formal}")
limit_seconds=${PROOF_TIMEOUT:-3600}

if [ -z "${FLOW_HOME:-}" ]; then
    echo "FLOW_HOME is not set, so the kit's cell models cannot be read"
    exit 1
fi

mkdir -p "$out"
cd "$root/formal"

passed=0
failed=0
failures=()

for sby_file in *.sby; do
    name=${sby_file%.sby}
    rm -rf "$out/$name" "$out/${name}"_*
    start=$(date +%s)
    timeout "$limit_seconds" sby -f --prefix "$out/$name" "$sby_file" > "$out/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))

    # Every task leaves a work folder with a status file. Anything but PASS
    # there, an error, an unknown result or a time-out fails the proof.
    verdict=PASS
    folders=$(find "$out" -maxdepth 2 -name status \( -path "$out/$name/status" -o -path "$out/${name}_*/status" \) \
              -printf '%h\n' | sort)
    if [ "$code" -ne 0 ] || [ -z "$folders" ]; then
        verdict=FAIL
    fi
    for folder in $folders; do
        status=$(cut -d' ' -f1 "$folder/status")
        echo "$name: $(basename "$folder") ${status:-no status}"
        if [ "$status" != PASS ]; then
            verdict=FAIL
        fi
    done

    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
        echo "$name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "$name FAILED in $seconds s (sby exit $code), see $out/$name.log"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed proofs passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
