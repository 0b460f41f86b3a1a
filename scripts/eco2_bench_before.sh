#!/bin/bash
# Exits 0 only when the test reset_edges fails on release 1.2's RTL.
set -uo pipefail
cd "$(dirname "$0")/.."

# release 1.2's sources with ECO 2's bench and without ECO 2's RTL change
out=${1:-build/eco2/before}
rm -rf "$out" && mkdir -p "$out/src"
cp -r rtl tb model sim tests design.json "$out/src/"
for patch in eco/eco1/*.patch eco/eco2/bench.patch; do
    patch -d "$out/src" -p1 -s --no-backup-if-mismatch < "$patch" || exit 2
done
src=$(cd "$out/src" && pwd)

# the two kit cells of the RTL, as sign-off models them from Liberty
cat > "$out/models.sv" <<EOF
\`timescale 1ns/1ps
\`include "$PWD/sim/fakeram7_64x256.sv"
\`include "$PWD/sim/fakeram_256x128.sv"
\`include "$PWD/sim/fakeram_256x64.sv"
module AO22x2_ASAP7_75t_R(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
EOF

# the sign-off bench's Verilator options, for the one run
rtl_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$src/design.json")
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
        --prefix Vbench --top-module gypsum_pnt_tb -o bench --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 -I"$src/tb" -I"$src/rtl" -I"$PWD" \
        "$src/tb/memory_faults.sv" "$src/tb/bench_pkg.sv" "$out/models.sv" $(printf "$src/%s " $rtl_files) \
        "$src"/tb/{stream_source,stream_sink,axil_master,jtag_master,gypsum_pnt_tb}.sv > "$out/build.log" 2>&1 \
    || ! make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1; then
    echo "the bench did not build, see $out/build.log and $out/compile.log"
    exit 2
fi
"$out/obj/bench" +verilator+seed+1 +test=reset_edges +period_ns=1 > "$out/reset_edges.log" 2>&1

# only a failure of the test's own checks counts
grep '^BENCH FAIL' "$out/reset_edges.log"
if grep -q '^BENCH FAIL.* after a clk\(_axil\)\? edge' "$out/reset_edges.log"; then
    echo "reset_edges fails on release 1.2's RTL, as it must"
    exit 0
fi
if [ "$(grep -v '^-' "$out/reset_edges.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "reset_edges passes on release 1.2's RTL"
    exit 1
fi
echo "reset_edges ended without a failure of its own checks, see $out/reset_edges.log"
exit 2
