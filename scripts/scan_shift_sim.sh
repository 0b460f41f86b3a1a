#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 NETLIST CHAINFILE [RESULTFILE]" >&2
    exit 2
fi
netlist=$1
chains=$2
result=${3:-}
out=build/netsim/scan

# The result file gets the verdict whichever way the run ends.
record() {
    if [ -n "$result" ]; then
        {
            echo "# written by scripts/scan_shift_sim.sh"
            echo "# netlist $netlist, sha256 $(sha256sum "$netlist" 2>/dev/null | cut -d' ' -f1)"
            echo "# chains $chains, sha256 $(sha256sum "$chains" 2>/dev/null | cut -d' ' -f1)"
            echo "# simulated with $(verilator --version | head -1), flops from random values (seed 1)"
            echo
            grep -E '^(chain|capture|SCAN)|%Fatal' "$out/shift.log" 2>/dev/null || true
            echo "$1"
        } > "$result"
    fi
}

fail() {
    echo "SCAN SHIFT FAIL: $*"
    record "SCAN SHIFT FAIL: $*"
    exit 1
}

if [ ! -s "$netlist" ]; then
    fail "no netlist $netlist"
fi
if [ ! -s "$chains" ]; then
    fail "no chain file $chains"
fi
rm -rf "$out"
mkdir -p "$out"

# chain elements against the netlist
# Every element must be an instance of its master, and every scan flop of the
# netlist must lie on exactly one chain. Names are compared without the
# backslashes that Verilog and the database use as escapes.
if ! python3 - "$netlist" "$chains" <<'PYTHON'
import re
import sys

netlist_path, chains_path = sys.argv[1:]
masters = {}
pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
with open(netlist_path) as netlist:
    for line in netlist:
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters[match.group(2).replace("\\", "")] = match.group(1)
scan_flops = {name for name, master in masters.items() if re.match(r"SDF[HL]x", master)}

listed = {}
with open(chains_path) as chains:
    for number, line in enumerate(chains, 1):
        words = line.split()
        if not words or words[0] not in ("flop", "lockup"):
            continue
        if len(words) != 4:
            sys.exit(f"{chains_path} line {number}: an element has a name, a master and a clock root")
        name = words[1].replace("\\", "")
        if masters.get(name) != words[2]:
            sys.exit(f"{chains_path} line {number}: {words[1]} is no {words[2]} in {netlist_path}")
        if name in listed:
            sys.exit(f"{chains_path} line {number}: {words[1]} is listed before, on line {listed[name]}")
        listed[name] = number

missing = sorted(scan_flops - set(listed))
if missing:
    sys.exit(f"{len(missing)} scan flops of {netlist_path} are on no chain, the first {missing[0]}")
print(f"{len(scan_flops)} scan flops in {netlist_path}, all on the chains")
PYTHON
then
    fail "$chains does not match $netlist"
fi

scripts/netlist_cells.sh

# build
# The C++ is compiled without optimization: the run is short, and -O2
# takes minutes longer on a netlist of this size.
start=$(date +%s)
if ! verilator --binary --timing -j 4 --top-module netlist_scan_tb -Mdir "$out/obj" -o netlist_scan \
        --timescale 1ps/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        tb/netlist_scan_tb.sv "$netlist" build/netsim/cells/asap7_cells.v tb/memory_faults.sv sim/*.sv \
        > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    fail "build of $netlist"
fi
echo "built in $(( $(date +%s) - start )) s"

# shift
start=$(date +%s)
status=0
"$out/obj/netlist_scan" +chains="$chains" +verilator+seed+1 +verilator+rand+reset+2 > "$out/shift.log" 2>&1 || status=$?
grep -E '^(chain|capture|SCAN)|%Fatal' "$out/shift.log" || true
echo "shifted in $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$out/shift.log"; then
    fail "$netlist against $chains, see $out/shift.log"
fi
echo "SCAN SHIFT PASS: 16 chains of $netlist shift as $chains lists them"
record "SCAN SHIFT PASS: 16 chains of $netlist shift as $chains lists them"
