# gypsum-pnt

gypsum-pnt is a phase-noise tracker and re-equalizer for one 100 MHz 5G FR2
uplink carrier (792 subcarriers, two receive polarizations, one layer). For
every OFDM symbol it estimates the common phase and the two adjacent
inter-carrier terms from the decoder's soft symbols, removes them by a
circular three-tap deconvolution across subcarriers, repeats this up to
three times, and combines the two polarizations by MMSE into one equalized
stream with its gain. It is one flat ASAP7 block, `gypsum_pnt`, clocked at
1.0 GHz, with 11 SRAM macros, full scan and March C- memory test behind an
IEEE 1149.1 TAP.

![placed layout](runs/layout.png)

**Status: not signed off.** The design is placed but not yet routed. The
table gives every target of the specification against the latest measured
figure, the run that produced it, and what is still open.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 ns, WNS >= 0 | -85.9 ps after detailed placement (first RTL); the reduced RTL has not passed detailed placement | runs 1 and 3, `runs/runs.rst` |
| slot throughput (`bench_slot_cycles`) | at most 125,000 cycles | 106,239 | `signoff --only bench`, workload run, commit 75960e5 |
| cells | about 50,000 (estimate); sign-off ceiling 150,000 logic cells | 127,790 synthesized (about 116,400 without buffers and ties) at `CMUL_UNITS` 5 | run 3 synthesis |
| complex multiply units | 4 to 8, planned 6 | 5 (the smallest count that keeps 3 cycles a subcarrier and three iterations) | specification, Cycle budget |
| outline | 4:1 rectangle at 52% | core 509.76 x 127.44 um, planned 52.5%; 48.4% placed before tree and repair | run 3 floorplan and global placement |
| Vt mix | SLVT at most 32% of cells | 12.0% | run 1 detailed placement |
| memory test | March C- on 11 macros in at most two groups, under 8,000 cycles | 5,124 cycles for both groups (RTL simulation) | testbench run `tap_mbist` |
| coverage | 90% of lines and branches | 99.1% lines, 95.2% branches | `signoff --only coverage`, commit 75960e5 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 14 of 20 | `signoff --only mutants`, commit 75960e5 |
| constraints and taps (`--early`) | every check it makes passes | PARTIAL with lock, placement, sdc, constrained and exceptions passing | run 3 global placement |
| four-state simulation | no control output unknown after reset | pass | `scripts/fourstate.sh` |
| scan | 16 chains within 1%, lockup latches, scan nets under 8% | flops swapped to scan flops; chains not stitched | open |
| clock skew, hold buffers | 80 ps; under 10% of cell area | no clock tree yet | open |
| routing, DRC, LVS, antennas | clean | not routed | open |
| IR drop | 2.4% at the workload's power | not routed | open |
| hold at FF, modes shift, capture, mbist | every mode at both corners | constraints read and checked early; no timed layout | open |

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface with ports and registers (`interface.rst`), microarchitecture, control handshakes, floorplan, verification and test plan, residual error study, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `gypsum_pnt`, sizing parameter `CMUL_UNITS` (4 to 8, default 5) |
| `sim/` | own simulation models of the three fakeram macros (a write replaces the word) |
| `model/` | bit-exact Python reference model, vector generator, residual error study, model self-test |
| `tests/cases/` | testbench vectors written by `model/gen_vectors.py` (generated, do not edit) |
| `tb/` | self-checking top-level testbench and the four-state bench |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`, `mbist`) and the shared clock and interface constraints |
| `flow/` | synthesis settings for OpenROAD-flow-scripts and the project's own OpenROAD stages from floorplan to detailed placement |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks (four-state simulation, floorplan check) |
| `runs/` | table of runs, run records, layout picture |

## Tools

The project needs these installed tools and builds from its own checkout:

- `signoff` (version 1.6d), the sign-off command. Only its SIGNOFF PASS
  signs the design off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout.
- Python 3 with NumPy.

## Use

| command | what it does |
|---|---|
| `make test` | the CI checks: model self-test, vectors equal to the generator's, `signoff --only lock,design,bench,coverage,mutants`, four-state simulation, the flow through global placement with the floorplan check, and `signoff --early` on the placed database; ends with `N passed, N failed` |
| `make flow-detail-place` | the flow through detailed placement with timing reports of every mode and the layout picture |
| `make vectors` | rewrites `tests/cases/` |

`build/` is scratch and is never committed. Make it a link to a folder under
`/var/cache` on a development machine.

## Open items

Every open item has a row in `signoff/pending`. In short:

- The reduced RTL fails to legalize at detailed placement (1,459 repair
  buffers, run 3), so the placed timing target of the reduced design is
  not measured. The first RTL reached -85.9 ps after detailed placement.
- Scan chains are not stitched, no clock tree is built and the design is
  not routed, so skew, hold, scan wirelength, IR drop, DRC, LVS and the
  hand-off views do not exist yet. `make signoff` is not written yet.
- The memory test and the TAP are shown in RTL simulation only.
- The cell count is 2.5 times the specification's estimate of 50,000. At 4
  units it would be about 10,000 cells lower, but 4 units allow only two
  iterations and cannot run the three-iteration workload in a slot. The
  corrected estimate is in the specification.
- Six control mutants survive; the test plan argues each unreachable from
  the ports, which leaves the control figure exactly at its bar.
- CI runs the flow through global placement, which takes 42 minutes of a
  55-minute run on a clean clone (measured before landing), above the
  20-minute aim.
- RTL is not frozen.
