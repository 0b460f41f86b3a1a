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

*Run 13 after routing, standard cells coloured by unit (drawn from `build/flow/final.odb` by `flow/layout_units.py` and `flow/layout_image.py`).*

**Status: not signed off.** The latest full run, run 13, is `make signoff`
from a clean clone of commit 956524f, pulled to commit 586ae65 before the
clock tree stage, so that it carries the clock H-tree (`runs/09_h_tree.rst`).
It routed with no router violation and ran the sign-off command in every
mode at SS, TT and FF with `--record`, the views and their read-back, the
netlist scan and memory test simulations and the project's targets. Every
target that the project's own scripts measure passes on it, the core skew
among them (61.5 ps at SS against 80), while the read-back of the views
fails on the timing models, which carry no OCV. The sign-off command's
verdict is SIGNOFF FAIL: 24 checks pass, `crossings` fails on one
synchronizer that the scan chain loads through a lockup latch, and `rtl`,
`slack` and `clocks` are open. The table gives every target against run
13's figure, and `runs/signoff.csv` holds its recorded figures.

The RTL was frozen at commit 18ed134 and has changed since only where a
sign-off report called for it, each named in its commit: the pass engine
gated in one level (956524f, from run 10's clock slew and skew), each
register value written once (7a39286, from run 10's `rtl` check), the
memory test result kept through a core reset (1f73a1b, from the written
reason of the `tck` crossing) and the rounding after the variable shifts
split between stages (be8958a, from the worst setup paths of runs 10 and
13). Run 13 carries the first of these only. The last three, the scan
stitching of commit ca9f9a7 and the tree changes of commits 9504e82,
d737bef, cd58e78 and 237ebdf, all made for run 13's misses, have not been
through a routed run.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 ns, WNS >= 0 | sign-off: -53.2 ps in func and mbist (129 endpoints, TNS -1.35 ns, an estimator multiplier stage), -88.7 ps in capture (`tap.mbist_start_groups` to `mbist.cycles`, on the `tck` tree that stood 232 ps below the core's leaves); TT +141.9 ps, FF +211.7 ps; shift +927.7 ps at SS | run 13, `runs/09_h_tree.rst` |
| hold, every mode | WNS >= 0 | sign-off: func -16.8 ps SS, -8.8 ps TT, -4.8 ps FF (25, 20 and 22 endpoints, statistics read data into `axil_regs`); shift -27.0, -22.0, -21.3 ps (`scan_in[2]` into a collar flop); capture -6.3, -1.9, -4.2 ps (2 to 6 endpoints) | run 13 |
| clock slew | 60 ps at TT on register clock pins | 193 of 13,315 register clock pins over at TT, worst 164.9 ps, all on 13 nets that an original clock gate drove directly across 45 to 108 um (246 pins and 191.9 ps on run 10); port skew passes | run 13 |
| slot throughput (`bench_slot_cycles`) | at most 125,000 cycles | 106,239 | run 13 sign-off, workload run |
| cells | about 50,000 (estimate); sign-off ceiling 150,000 logic cells | 131,357 synthesized at `CMUL_UNITS` 5; 164,747 standard cells (fill, decap and taps aside) routed | run 13 |
| complex multiply units | 4 to 8, planned 6 | 5 (the smallest count that keeps 3 cycles a subcarrier and three iterations) | specification, Cycle budget |
| outline | 4:1 rectangle at 52% | core 518.40 x 129.60 um (die 522.72 x 133.92 um, 70,003 um2), 52.8% routed | run 13, `scripts/check_targets.py` |
| Vt mix | SLVT at most 32% of cells | 0.44% routed (733 of 164,747 cells) | run 13, `scripts/check_targets.py` |
| scan | 16 chains within 1%, lockup latches, scan nets under 8% | 16 chains of 825 or 826 flops (0.12%), 83 lockup latches, scan nets 3.64% of routed signal wire; shift and capture simulation pass on the routed netlist | run 13, `scripts/check_targets.py`, `handoff/scan_shift_results.txt` |
| clock skew | 80 ps in the core domain | 61.5 ps at SS and 44.4 ps at FF over the flops and latches of `clk`, routed and extracted, each corner on its own SPEF; mean clock arrival at the registers 527 ps at SS and 315 ps at FF (sign-off's figure; 862 and 515 ps on run 10) | run 13, `scripts/check_targets.py` |
| hold buffers | under 10% of cell area | 12,189 hold buffers, 4.22% of standard-cell area, routed | run 13, `scripts/check_targets.py` |
| memory test | March C- on 11 macros in at most two groups, under 8,000 cycles | 5,124 cycles for both groups on the routed netlist, through the TAP, with an injected fault read back at its address (0xa7) | run 13, `handoff/mbist_results.txt` |
| coverage | 90% of lines and branches | 99.2% of lines, 95.3% of branches | RTL of commit 2d5daae with the `mbist_fault` run |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 in control; the three control survivors proven equivalent by the project's proofs | RTL of commit 2d5daae with the `mbist_fault` run |
| constraints and taps (`--early`) | every check it makes passes | PARTIAL with lock, placement, sdc, constrained and exceptions passing | CI on the global placement |
| four-state simulation | no control output unknown after reset | pass | `scripts/fourstate.sh` |
| routing, DRC, LVS, antennas | clean | router: 0 violations (1,535,924 vias); sign-off DRC 3 of 3 and LVS 7 of 7 pass; the kit has no antenna rules | run 13 |
| IR drop, power | 2.4% at the workload's power | power passes (87.3 mW on the workload at TT, 76.7 mW at SS and 109.6 mW at FF); static drop 1.27% on VDD and 1.17% on VSS, so 1.58% and 1.47% at 1.25 times the power | run 13 |
| every mode at both corners | SIGNOFF PASS | SIGNOFF FAIL on run 13: lock, size, structure, design, bench, coverage, mutants, equiv, gatesim, placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics, electrical, sdc, constrained, exceptions and goals pass (24); crossings fails; rtl, slack and clocks are open | run 13 |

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
| `make views` | the hand-off views from the routed database: GDS, LEF abstract, Liberty models at SS, TT and FF, netlist, SPEF of each corner and the SDC of each mode |
| `make views-check` | reads the views back: the abstract's pins against the routed DEF, and a one-instance parent timed with the models beside the flat netlist |
| `make signoff` | from a clean checkout: the layout, then `signoff run` in every mode at both corners with `--record` beside the views and the netlist scan and MBIST simulations with their hand-off files, then the read-back of the views, the feed-point check, the workload power at each corner and `scripts/check_targets.py` |
| `make signoff RELEASE=1` | the same with `signoff run --release` in place of `--record`; its figures must match the committed `runs/signoff.csv`, so it follows a recorded run |
| `make build/flow/8_cts_tree.png` | the picture of the clock tree after the tree stage |
| `scripts/run_proofs.sh` | the proofs behind the timing exceptions and the equivalent control mutants |
| `make vectors` | rewrites `tests/cases/` |

`build/` is scratch and is never committed. Make it a link to a folder under
`/var/cache` on a development machine.

## Open items

Every open item of the sign-off command has a row in `signoff/pending`. In
short:

- Setup misses by 53.2 ps at SS in func and mbist (129 endpoints) and by
  88.7 ps in capture. On the worst path at global routing the clock OCV
  between its two leaves fell from about 124 ps to 50 ps with the H-tree,
  so the func misses are now data paths. The
  worst of them at global routing, the solver's rounding after its variable
  shift, and the re-equalizer's, are restructured in commit be8958a (22 to
  11 cells on the synthesized netlist), not yet routed. The capture miss is
  a `tck` register launching into the core with its tree 232 ps below the
  core's leaves; commit d737bef moves the test muxes to the centre of their
  registers and 237ebdf feeds each mux from the core tree node that puts
  its registers at the core's mean, which on run 13's placement left the
  `tck` registers 7.8 ps from it.
- Hold misses by 16.8 ps in func (the statistics read data into the
  AXI4-Lite registers, a `clk` to `clk_axil` crossing), by 27.0 ps in shift
  on the scan input ports, and by 6.3 ps in capture. The hold ECO on the
  routed database (`flow/eco_hold.tcl`) reproduced sign-off's func figures
  on run 13 (-16.8 ps at SS, -4.8 ps at FF), but its repair stopped after
  two buffers with the worst at -28.7 ps and its incremental route broke
  the connectivity of nets that it had not touched, so it is still not a
  stage.
- Sign-off's `clocks` check finds 193 of 13,315 register clock pins over
  the 60 ps slew limit at TT (worst 164.9 ps). All of them hang on 13 nets
  that an original clock gate drove directly across 45 to 108 um, because
  the gate kept its first group but stayed where synthesis had put it.
  Commits 9504e82 and cd58e78 move each original gate amid its group and
  halve any group wider than 30 um; neither has been routed yet, and the
  placement estimate did not show the problem.
- Sign-off's `rtl` check finds the 323 registers and 22 statistics macro
  inputs of run 10 again, because run 13's RTL predates commit 7a39286,
  which writes each merged register once.
- Sign-off's `crossings` check refuses a scan lockup latch after the
  synchronizer stage `tap.busy_sync.stage`. Commit ca9f9a7 stitches every
  first stage ahead of a flop of its own tree, not yet routed.
- The abstract, netlist, SPEF and mode constraints read back clean, but
  `make views-check` fails because the Liberty models read optimistic
  against flat timing by up to 71.1 ps at setup and 179.9 ps at hold at SS,
  because `write_timing_model` leaves out the OCV derates and the early
  clock-to-output arcs. The chip must time the block flat.
- The `clk` and `clk_axil` crossings leave almost no skew between the two
  pins (integration notes, section Clocks).
- The cell count is 2.6 times the specification's estimate of 50,000. At 4
  units it would be about 10,000 cells lower, but 4 units allow only two
  iterations and cannot run the three-iteration workload in a slot. The
  corrected estimate is in the specification.
- CI takes 51 minutes against an aim of 20. The bench now runs beside the
  flow, and nearly all of the 37-minute global placement is its two
  timing-driven `repair_design` calls (`runs/09_h_tree.rst`, CI time).
- The review of the clock architecture change (design review document,
  section Clock tree review) found six faults. Commit 237ebdf answers the
  first, the `tck` tree 100 ps late in test mode (559.8 against 552.0 ps on
  run 13's placement, not yet routed). Open are the `clk` to `clk_axil`
  crossing paying OCV on two whole trees, a skew of about 110 ps once the
  OCV derate is counted (the project's check measures the late-arrival
  spread), tree nodes moved by up to 20 um where they fall on a macro pair,
  and clock slew measured at TT only.
- Release 1.0 is not made: no `signoff run --release` has run on a clean
  checkout of the present commit.
