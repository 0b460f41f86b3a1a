#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/netsim/cells}
models="$out/asap7_cells.v"
mkdir -p "$out"

# The scan and memory test simulations run side by side and share these
# models, so the second waits for the first to write them.
exec 9> "$out/.lock"
flock 9
if [ -s "$models" ] && [ "$models" -nt "$0" ]; then
    exit 0
fi

# liberty of every threshold voltage, typical corner
kit="$FLOW_HOME/platforms/asap7/lib/NLDM"
reads=""
for vt in RVT LVT SLVT; do
    for group in AO OA SIMPLE INVBUF; do
        source_lib=$(ls "$kit"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz | head -n 1)
        zcat "$source_lib" > "$out/${group}_${vt}.lib"
        reads+="read_liberty -ignore_miss_func $out/${group}_${vt}.lib; "
    done
    cp "$kit"/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib "$out/SEQ_${vt}.lib"
    reads+="read_liberty -ignore_miss_func $out/SEQ_${vt}.lib; "
done

# functions and flops
yosys -q -l "$out/yosys.log" -p "$reads delete D?Lx*_ASAP7_75t_*; write_verilog -noattr $models.new"

# The latches are written from a template with a 1 ps delay on Q, standing
# in for clock to Q. Without it a lockup latch that opens at the edge where
# the next flop samples would pass its bit through in the same step, which
# silicon does not.
for latch in $(grep -ho 'cell (D[HL]Lx[0-9]*_ASAP7_75t_[RLS]*)' "$out"/SEQ_*.lib | sed 's/cell (\(.*\))/\1/' | sort -u); do
    case $latch in
        DHL*) open="CLK" ;;
        *) open="!CLK" ;;
    esac
    cat >> "$models.new" <<EOF

module $latch(CLK, D, Q);
  input CLK;
  input D;
  output Q;
  reg state;
  always @*
    if ($open) state = D;
  assign #1 Q = state;
endmodule
EOF
done

# The clock gates are given by a state table, which read_liberty skips, so
# they are written here from the same template: a latch open while CLK is
# low, then an AND.
for gate in $(grep -ho 'cell (ICG[A-Za-z0-9]*_ASAP7_75t_[RLS]*)' "$out"/SEQ_*.lib | sed 's/cell (\(.*\))/\1/' | sort -u); do
    if grep -q "^module $gate(" "$models.new"; then
        echo "clock gate $gate already has a model" >&2
        exit 1
    fi
    cat >> "$models.new" <<EOF

module $gate(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @*
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
done

# Tap, filler and decap cells have supply pins alone, so they are empty here.
python3 - "$models.new" "$FLOW_HOME"/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef >> "$models.new" <<'PYTHON'
import re
import sys

with open(sys.argv[1]) as models:
    modelled = set(re.findall(r"^module (\w+)\(", models.read(), re.M))
for lef in sys.argv[2:]:
    with open(lef) as file:
        for macro, body in re.findall(r"^MACRO (\w+)\n(.*?)^END \1$", file.read(), re.M | re.S):
            pins = re.findall(r"^\s*PIN (\w+)\n(.*?)^\s*END \1$", body, re.M | re.S)
            supplies = [name for name, text in pins if re.search(r"USE (POWER|GROUND)", text)]
            if macro not in modelled and len(supplies) == len(pins):
                print(f"\nmodule {macro}();\nendmodule")
PYTHON

rm -f "$out"/*.lib
mv "$models.new" "$models"
