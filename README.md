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

![routed layout](runs/layout.png)

*Run 20 (release 1.1) after routing, standard cells coloured by unit (drawn from `build/flow/final.odb` by `flow/layout_units.py` and `flow/layout_image.py`).*

**Status: release 1.1 is signed off.** Release 1.1 is commit 23bbd8b and
run 20. Run 20 is `make signoff` on a clean clone of that commit with an
empty build folder. Its `signoff run --record` ends `SIGNOFF PASS
gypsum_pnt: 28 passed` and leaves `runs/signoff.csv` unchanged byte for
byte, so the committed record is run 20's. `make signoff RELEASE=1` on the same commit, with run 20's routed
database, ends `SIGNOFF PASS gypsum_pnt: 29 passed`, the record among
them. Every step of `make signoff` passes in both: the views and their
read-back at SS, TT and FF with and without OCV, the clock slew at every
tree pin, the integration figures, the feed points, the workload power at
each corner, the netlist scan and memory test simulations and every target
that the project's own scripts measure (`runs/14_release_1_1.rst`).
`signoff/pending` is empty. The layout of run 20 equals run 19's (commit
c8584e6) in its DEF and netlists byte for byte.

Release 1.0 (commit 7a1ca36, run 17) was not signed off. Run 18 (commit
4fff34d) was the first run whose record and `--release` runs both ended
SIGNOFF PASS. The table gives every target against run 20's figure, and
`runs/signoff.csv` holds its recorded figures.

The RTL was frozen at commit 18ed134 and has changed since only where a
sign-off report called for it, each named in its commit: the pass engine
gated in one level (956524f, from run 10's clock slew and skew), each
register value written once (7a39286, from run 10's `rtl` check), the
memory test result kept through a core reset (1f73a1b, from the written
reason of the `tck` crossing) and the rounding after the variable shifts
split between stages (be8958a, from the worst setup paths of runs 10 and
13). Runs 17 to 20 carry all four.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 ns at SS, WNS >= 0 | sign-off: +5.6 ps at SS in func, mbist and capture; +166.4 ps at TT, +233.2 ps at FF; shift +752.0 ps at SS (run 18: +7.5 ps) | run 20 |
| hold, every mode | WNS >= 0 | sign-off: +10.0 ps at SS, +8.2 ps at TT and +3.5 ps at FF in func, shift and capture, mbist +15.6, +10.7 and +3.5 ps | run 20 |
| `clk`/`clk_axil` crossings | the specification's pin skew window, 35 ps early to 30 ps late | held back as inter-clock uncertainty in func and mbist; margins beyond the window 22.4 / 11.7 / 6.0 ps late and 102.3 / 64.5 / 19.9 ps early at SS / TT / FF | run 20, `make integration-figures` |
| clock slew | 100 ps on every clock tree pin (specification); 60 ps at TT on register clock pins (sign-off) | `make clock-slew` passes in every mode: worst 84.7 ps at SS, 59.9 ps at TT, 58.7 ps at FF over 22,378 pins; sign-off `clocks` passes | run 20 |
| electrical | slew 0.32 ns, capacitance | sign-off `electrical` passes in every mode at SS, TT and FF | run 20 |
| slot throughput (`bench_slot_cycles`) | at most 125,000 cycles | 106,239 | run 20 sign-off, workload run |
| cells | about 50,000 (estimate); sign-off ceiling 150,000 cells, buffers and ties aside | 131,143 logic cells at `CMUL_UNITS` 5 (sign-off `size` passes), 158,524 standard cells (fill, decap and taps aside) routed | run 20 |
| complex multiply units | 4 to 8, planned 6 | 5 (the smallest count that keeps 3 cycles a subcarrier and three iterations) | specification, Cycle budget |
| outline | 4:1 rectangle at 52% | core 518.40 x 129.60 um (die 522.72 x 133.92 um, 70,003 um2), 52.1% routed | run 20, `scripts/check_targets.py` |
| Vt mix | SLVT at most 32% of cells | 0.27% routed (430 of 158,524 cells) | run 20, `scripts/check_targets.py` |
| scan | 16 chains within 1%, lockup latches, scan nets under 8% | 16 chains of 822 or 823 flops (0.12%), 71 lockup latches, scan nets 3.40% of routed signal wire; shift and capture simulation pass on the routed netlist | run 20, `scripts/check_targets.py`, `handoff/scan_shift_results.txt` |
| clock skew | 80 ps in the core domain | 67.7 ps at SS and 46.2 ps at FF over the flops and latches of `clk`, routed and extracted, as the specification defines it; mean clock arrival at the `clk` registers 457 ps at SS and 275 ps at FF (sign-off's figure) | run 20, `scripts/check_targets.py` |
| hold buffers | under 10% of cell area | 8,514 hold buffers, 3.02% of standard-cell area, routed | run 20, `scripts/check_targets.py` |
| memory test | March C- on 11 macros in at most two groups, under 8,000 cycles | 5,124 cycles for both groups on the routed netlist, through the TAP, with an injected fault read back at its address | run 20, `handoff/mbist_results.txt` |
| coverage | 90% of lines and branches | 99.2% of lines, 95.3% of branches | run 20 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 in control | run 20 sign-off |
| constraints and taps (`--early`) | every check it makes passes | PARTIAL with lock, placement, sdc, constrained and exceptions passing | CI on the global placement |
| four-state simulation | no control output unknown after reset | pass | `scripts/fourstate.sh`, CI |
| routing, DRC, LVS, antennas | clean | router: 0 violations (1,519,916 vias); sign-off DRC and LVS pass; the kit has no antenna rules | run 20 |
| IR drop, power | 2.4% at the workload's power | power passes (81.96 mW on the workload at TT, of which 21.84 mW in the macros); static drop 1.29% on VDD and 1.03% on VSS, so 1.61% and 1.28% at 1.25 times the power | run 20 |
| timing model | a model a chip can sign off with | `make views-check` passes at SS, TT and FF with and without OCV, largest difference 2.7 ps against the 10 ps tolerance | run 20 |
| every mode at both corners | SIGNOFF PASS | SIGNOFF PASS on the record run (28 checks) and on the `--release` run (29 checks, the record among them) | run 20 |

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface with ports and registers (`interface.rst`), microarchitecture, control handshakes, floorplan, verification and test plan, residual error study, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `gypsum_pnt`, sizing parameter `CMUL_UNITS` (4 to 8, default 5) |
| `sim/` | own simulation models of the three fakeram macros (a write replaces the word, and one read bit can be held stuck for the memory test) |
| `model/` | bit-exact Python reference model, vector generator, residual error study, model self-test |
| `tests/cases/` | testbench vectors written by `model/gen_vectors.py` (generated, do not edit) |
| `tb/` | self-checking top-level testbench and the four-state bench |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`, `mbist`) and the shared clock and interface constraints |
| `flow/` | synthesis settings for OpenROAD-flow-scripts and the project's own OpenROAD stages from floorplan to GDS and views |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks (four-state simulation, floorplan check, netlist MBIST and scan shift simulations, proofs, targets that the sign-off command does not measure) and the bump feed-point generator |
| `formal/` | SymbiYosys proofs behind the timing exceptions inside one clock, and equivalence proofs of control mutants that no port can show |
| `handoff/` | the TAP sequence of the memory test and its netlist simulation results, the scan chain definition and its shift simulation result (generated by `make signoff`, do not edit) |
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
| `make test` | the CI checks: model self-test, vectors equal to the generator's, four-state simulation, then `signoff --only lock,design,bench,coverage,mutants` beside the flow through global placement with the floorplan check, and `signoff --early` on the placed database; ends with `N passed, N failed` |
| `make flow-detail-place` | the flow through detailed placement with timing reports of every mode and the layout picture |
| `make flow-final` | the flow through scan stitching, clock trees, repair, test-mode hold repair, routing and fill to `build/flow/final.gds` and its picture |
| `make views` | the hand-off views from the routed database: GDS, LEF abstract, an early and a late Liberty model at SS, TT and FF with and without the block's OCV (characterized by `flow/timing_model.tcl`), netlist, SPEF of each corner and the SDC of each mode |
| `make views-check` | reads the views back: the abstract's pins against the routed DEF, and a one-instance parent timed with the models beside the flat netlist |
| `make signoff` | from a clean checkout: the layout, then `signoff run` in every mode at both corners with `--record` beside the views and the netlist scan and MBIST simulations with their hand-off files, then the read-back of the views, the feed-point check, the workload power at each corner and `scripts/check_targets.py` |
| `make signoff RELEASE=1` | the same with `signoff run --release` in place of `--record`; its figures must match the committed `runs/signoff.csv`, so it follows a recorded run |
| `make clock-slew` | the slew at every pin of the `clk`, `clk_axil` and `tck` trees in every mode at SS, TT and FF on each corner's SPEF, against the constraints' clock-path limit of 100 ps; part of `make signoff` |
| `make integration-figures` | the tables of pins, clock crossings, reset paths and port budget references for the integration notes, from `build/flow` or the routed folder named by `INTEGRATION_FLOW`, into `build/integration/` (one OpenROAD session a corner, about 2 min) |
| `make build/flow/8_cts_tree.png` | the picture of the clock tree after the tree stage |
| `scripts/run_proofs.sh` | the proofs behind the timing exceptions and the equivalent control mutants |
| `make vectors` | rewrites `tests/cases/` |

`build/` is scratch and is never committed. Make it a link to a folder under
`/var/cache` on a development machine.

## Open items

`signoff/pending` is empty. The items below are not checks of the
sign-off command or of the project's scripts.

- The cell count is 2.6 times the specification's estimate of 50,000. At 4
  units it would be about 10,000 cells lower, but 4 units allow only two
  iterations and cannot run the three-iteration workload in a slot. The
  corrected estimate is in the specification.
- CI took 33.4 minutes on a clean clone of commit eb736f8 (6 of 6 steps
  passing), against an aim of 20, and 24.8 minutes on commit 1ab555b with
  the same flow. In the later run synthesis took 14 minutes and global
  placement 11, against 10 and 8 for the same netlist in run 20's flow on
  the same day, so the machine ran slower. The flow through placement is
  most of CI, with the bench beside it and the early check (4 minutes)
  after it.
- The timing model covers func mode and the budgeted ports. Resets, scan
  ports, `scan_en`, `test_mode` and the test modes are timed by a chip
  with the netlist, the SPEF and the mode constraints (integration notes,
  section Views).
- Hold inside the block has 3.5 ps of margin at FF. Flat timing at a
  parent can read a block's hold a few ps worse than the block alone
  (integration notes, section Open items), which was not tried here.
- The core skew rose from 49.0 ps on run 18 to 67.7 ps at SS, because 20
  registers behind two clock gate copies arrive early after routing, and
  run 20 has 1,475 more hold buffers than run 18. Neither cause was traced
  to its end (`runs/14_release_1_1.rst`).
