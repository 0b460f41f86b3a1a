#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 NETLIST [RESULTS]" >&2
    exit 2
fi
netlist=$1
results=${2:-build/netsim/mbist/results.txt}
sequence=${MBIST_SEQUENCE:-handoff/mbist_tap_sequence.txt}
revision=${MBIST_REVISION:-2}
out=build/netsim/mbist

fail() {
    echo "MBIST NETLIST FAIL: $*"
    exit 1
}

if [ ! -s "$netlist" ]; then
    fail "no netlist $netlist"
fi
rm -rf "$out"
mkdir -p "$out"

# The hand-off sequence must be what its generator writes. A run on an
# earlier revision's netlist simulates the generated sequence instead.
python3 scripts/mbist_tap_sequence.py --revision "$revision" --out "$out/tap_sequence.txt"
if [ "$sequence" = generated ]; then
    sequence=$out/tap_sequence.txt
elif ! cmp -s "$out/tap_sequence.txt" "$sequence"; then
    fail "$sequence differs from what scripts/mbist_tap_sequence.py writes for revision $revision"
fi

scripts/netlist_cells.sh

# fault hooks
# Macro m is found by its instance name: wide_macro[m] for 0 to 7,
# soft_macro[m - 8] for 8 and 9, and the statistics memory for 10.
python3 - "$netlist" > "$out/macro_faults.svh" <<'PYTHON'
import re
import sys

instances = {}
pattern = re.compile(r"^\s*(fakeram\w*)\s+(\\\S+|\w+)\s*\(")
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = pattern.match(line)
        if not match:
            continue
        name = match.group(2)
        wide = re.search(r"wide_macro\[(\d)\]", name)
        soft = re.search(r"soft_macro\[(\d)\]", name)
        if wide:
            index = int(wide.group(1))
        elif soft:
            index = 8 + int(soft.group(1))
        elif "stats_memory" in name:
            index = 10
        else:
            sys.exit(f"macro {name} has no place in the memory test")
        if index in instances:
            sys.exit(f"macro {index} found twice")
        instances[index] = name
if sorted(instances) != list(range(11)):
    sys.exit(f"found macros {sorted(instances)}, not 0 to 10")

print("task automatic inject_fault(input int macro, input int address, input int bit_index, input int value);")
print("    case (macro)")
for index, name in sorted(instances.items()):
    path = f"dut.{name} " if name.startswith("\\") else f"dut.{name}"
    print(f"        {index}: begin")
    print(f"            {path}.stuck_address = address;")
    print(f"            {path}.stuck_bit = bit_index;")
    print(f"            {path}.stuck_value = 1'(value);")
    print("        end")
print('        default: $fatal(1, "no macro %0d", macro);')
print("    endcase")
print("endtask")
PYTHON

# build
# The C++ is compiled without optimization: the run is short, and -O2
# takes minutes longer on a netlist of this size.
start=$(date +%s)
if ! verilator --binary --timing -j 4 --top-module netlist_mbist_tb -Mdir "$out/obj" -o netlist_mbist \
        --timescale 1ps/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -I"$out" tb/netlist_mbist_tb.sv "$netlist" build/netsim/cells/asap7_cells.v tb/memory_faults.sv sim/*.sv \
        > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    fail "build of $netlist"
fi
echo "built in $(( $(date +%s) - start )) s"

# runs
# The clean run must read pass for all 11 macros. The fault run sticks one
# bit of one macro model, which must then read fail at exactly that address
# while the other ten pass.
fault_macro=5
fault_address=0xa7
fault_bit=93
fault_value=0
seed=1
verdicts=()
for run in clean fault; do
    arguments=(+sequence="$sequence" +verilator+seed+$seed +verilator+rand+reset+2)
    if [ "$run" = fault ]; then
        arguments+=(+inject_macro=$fault_macro +inject_address=$((fault_address)) +inject_bit=$fault_bit
                    +inject_value=$fault_value +expect_macro=$fault_macro +expect_address=$((fault_address)))
    fi
    start=$(date +%s)
    status=0
    "$out/obj/netlist_mbist" "${arguments[@]}" > "$out/$run.log" 2>&1 || status=$?
    echo "$run run in $(( $(date +%s) - start )) s, exit status $status"
    grep -E '^(fault|replayed|tdo|mismatch|macro|FIGURE|stream|MBIST)' "$out/$run.log" > "$out/$run.excerpt" || true
    cat "$out/$run.excerpt"
    if [ "$status" -ne 0 ] || ! grep -q '^MBIST PASS' "$out/$run.log"; then
        verdicts+=("$run run failed")
    fi
    seed=$((seed + 1))
done

# results excerpt
{
    echo "# written by scripts/mbist_netlist_sim.sh"
    echo "# netlist $netlist, sha256 $(sha256sum "$netlist" | cut -d ' ' -f 1)"
    echo "# sequence $sequence, simulated with Verilator $(verilator --version | cut -d ' ' -f 2)"
    echo "# flops start from random values (seeds 1 and 2)"
    echo
    echo "clean run"
    cat "$out/clean.excerpt"
    echo
    echo "fault run, bit $fault_bit of macro $fault_macro stuck at $fault_value at address $fault_address"
    cat "$out/fault.excerpt"
} > "$out/results.txt"
if [ "$results" != "$out/results.txt" ]; then
    mkdir -p "$(dirname "$results")"
    cp "$out/results.txt" "$results"
fi

if [ ${#verdicts[@]} -ne 0 ]; then
    fail "${verdicts[*]} on $netlist, see $out"
fi
cycles=$(sed -n 's/^FIGURE mbist_cycles //p' "$out/clean.excerpt")
echo "MBIST NETLIST PASS: $netlist, all 11 macros pass clean, macro $fault_macro alone fails at address $fault_address with the fault, $cycles cycles"
