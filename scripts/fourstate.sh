#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# another RTL folder and output folder may be given
rtl=${1:-rtl}
out=${2:-build/fourstate}
mkdir -p "$out"

# kit cell models, where they lie, for the cells that the RTL instantiates
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
models=()
for cell in $(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[RLS]*\b' "$rtl"/*.sv | sort -u); do
    file=$(grep -l "^module $cell\b" "$cells"/*.v | head -n 1)
    if [ -z "$file" ]; then
        echo "no model for kit cell $cell" >&2
        exit 1
    fi
    models+=("$file")
done
mapfile -t models < <(printf '%s\n' "${models[@]}" | sort -u)

# the kit models draw warnings on their timing checks, which are not needed here
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
        tb/fourstate_tb.sv tb/memory_faults.sv sim/*.sv "$rtl"/*.sv "${models[@]}" > "$out/build.log" 2>&1; then
    grep -v 'Timing checks are not supported' "$out/build.log" >&2
    exit 1
fi
vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"

grep -q '^FOURSTATE PASS' "$out/fourstate.log"
