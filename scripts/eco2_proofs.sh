#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:-$root/build/eco2/formal}")
limit_seconds=${PROOF_TIMEOUT:-3600}
proof=mbist_state_crossing

mkdir -p "$out"
cd "$root/eco/eco2/formal"

# one sby task on one rtl folder, which leaves its result in $status
run() {
    local label=$1
    local rtl=$2
    local task=$3
    local name=${proof}_${label}

    status=ERROR
    failed_checks=
    if [ ! -f "$rtl/tap.sv" ]; then
        echo "$label $task: ERROR, no $rtl/tap.sv (make $(dirname "$rtl")/design.json)"
        return
    fi

    rm -rf "$out/$name" "$out/${name}_$task"
    local start=$(date +%s)
    MBIST_RTL=$rtl timeout "$limit_seconds" sby -f --prefix "$out/$name" $proof.sby "$task" \
        > "$out/${name}_$task.log" 2>&1
    local code=$?
    local seconds=$(( $(date +%s) - start ))

    local folder=$out/${name}_$task
    if [ "$code" -eq 124 ]; then
        status=TIMEOUT
    elif [ -f "$folder/status" ]; then
        status=$(cut -d' ' -f1 "$folder/status")
        status=${status:-ERROR}
    fi
    failed_checks=$(grep -o 'failed assertion [^ ]*' "$out/${name}_$task.log" | awk '{print $3}' | sort -u | paste -sd' ')

    local trace=
    if [ "$status" = FAIL ]; then
        trace=$(find "$folder" -name 'trace*.vcd' | head -1)
        if [ -z "$trace" ]; then
            status="FAIL without a trace"
        fi
    fi
    echo "$label $task: $status in $seconds s${failed_checks:+, failed $failed_checks}${trace:+, trace $trace}"
}

# the mended tap must prove, and capture each state in a trace
verdict=0

run eco2 "$root/build/eco2/src/rtl" prove
if [ "$status" != PASS ]; then
    verdict=1
fi

for state in running finished; do
    run eco2 "$root/build/eco2/src/rtl" reach_$state
    if [ "$status" != FAIL ] || [ "$failed_checks" != "$proof.${state}_never_captured" ]; then
        verdict=1
    fi
done

# release 1.2's tap must fail with a counterexample
run release_1.2 "$root/build/eco1/src/rtl" prove
if [ "$status" != FAIL ]; then
    verdict=1
fi

if [ "$verdict" -eq 0 ]; then
    echo "$proof: passes on ECO 2 and fails on release 1.2, as required"
else
    echo "$proof: FAILED, see the logs in $out"
fi
exit "$verdict"
