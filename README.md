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

*Run 17 after routing, standard cells coloured by unit (drawn from `build/flow/final.odb` by `flow/layout_units.py` and `flow/layout_image.py`).*

**Status: not signed off.** Release 1.0 is commit 7a1ca36. Run 17 is `make
signoff` on a clean clone of it, whose build took the stages through
detailed routing from runs 15 and 16 with the same input hashes
(`runs/10_gate_enables.rst`). It routed with no router violation, and the
sign-off command ran on it twice side by side, once with `--record` and
once with `--release`. Both end SIGNOFF FAIL. The release run passes 24
checks, the comparison with the record among them, and fails `slack` (hold
at FF) and `electrical` (slew, mostly on one static net) on the design. It also
fails `rtl`, `crossings` and `clocks`, but only because the release
checkout still listed them in `signoff/pending`: each passes every item of
its own, and their rows are removed in the commits after the release.

Setup passes in every mode at SS, TT and FF, the worst being +5.6 ps at
SS in func, mbist and capture. Hold passes at SS (+10.6 ps) and TT (+3.8
ps) and misses by 3.2 ps at FF in every mode, on 13 to 27 scan paths
where a flop's output drives the next flop's scan input directly. Every target
that the project's own scripts measure passes. The read-back of the views
fails on the timing models, which carry no OCV and no early output arcs.
The table gives every target against run 17's figure, and
`runs/signoff.csv` holds its recorded figures.

The RTL was frozen at commit 18ed134 and has changed since only where a
sign-off report called for it, each named in its commit: the pass engine
gated in one level (956524f, from run 10's clock slew and skew), each
register value written once (7a39286, from run 10's `rtl` check), the
memory test result kept through a core reset (1f73a1b, from the written
reason of the `tck` crossing) and the rounding after the variable shifts
split between stages (be8958a, from the worst setup paths of runs 10 and
13). Run 17 carries all four.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 ns at SS, WNS >= 0 | sign-off: +5.6 ps at SS in func, mbist and capture; +163.8 ps at TT, +228.3 ps at FF; shift +733.7 ps at SS (run 13: -53.2 ps func, -88.7 ps capture) | run 17, `runs/10_gate_enables.rst` |
| hold, every mode | WNS >= 0 | sign-off: +10.6 ps at SS and +3.8 ps at TT in every mode; -3.2 ps at FF in every mode (13 endpoints in func and mbist, 27 in shift and capture, each a flop's output straight into the next flop's scan input) | run 17 |
| clock slew | 60 ps at TT on register clock pins | sign-off `clocks` passes in every mode: worst register clock pin 45.2 ps, port skew passes (run 13: 193 pins over, worst 164.9 ps) | run 17 |
| electrical | slew 0.32 ns, capacitance | 23 pins over 0.32 ns at SS: the `test_mode` inverter's net to both test clock muxes (0.56 to 0.61 ns) and one placement buffer's net (up to 0.329 ns) | run 17 |
| slot throughput (`bench_slot_cycles`) | at most 125,000 cycles | 106,239 | run 17 sign-off, workload run |
| cells | about 50,000 (estimate); sign-off ceiling 150,000 logic cells | 131,164 synthesized at `CMUL_UNITS` 5; 157,244 standard cells (fill, decap and taps aside) routed | run 17 |
| complex multiply units | 4 to 8, planned 6 | 5 (the smallest count that keeps 3 cycles a subcarrier and three iterations) | specification, Cycle budget |
| outline | 4:1 rectangle at 52% | core 518.40 x 129.60 um (die 522.72 x 133.92 um, 70,003 um2), 51.9% routed | run 17, `scripts/check_targets.py` |
| Vt mix | SLVT at most 32% of cells | 0.28% routed (445 of 157,244 cells) | run 17, `scripts/check_targets.py` |
| scan | 16 chains within 1%, lockup latches, scan nets under 8% | 16 chains of 822 or 823 flops (0.12%), 79 lockup latches, scan nets 3.54% of routed signal wire; shift and capture simulation pass on the routed netlist | run 17, `scripts/check_targets.py`, `handoff/scan_shift_results.txt` |
| clock skew | 80 ps in the core domain | 74.0 ps at SS and 49.2 ps at FF over the flops and latches of `clk`, routed and extracted, each corner on its own SPEF; mean clock arrival at the `clk` registers 479 ps at SS and 289 ps at FF (sign-off's figure; 527 and 315 ps on run 13) | run 17, `scripts/check_targets.py` |
| hold buffers | under 10% of cell area | 6,877 hold buffers, 2.45% of standard-cell area, routed | run 17, `scripts/check_targets.py` |
| memory test | March C- on 11 macros in at most two groups, under 8,000 cycles | 5,124 cycles for both groups on the routed netlist, through the TAP, with an injected fault read back at its address (0xa7) | run 17, `handoff/mbist_results.txt` |
| coverage | 90% of lines and branches | 99.2% of lines, 95.3% of branches | run 17 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 in control; the three control survivors proven equivalent by the project's proofs | run 17 sign-off |
| constraints and taps (`--early`) | every check it makes passes | PARTIAL with lock, placement, sdc, constrained and exceptions passing | CI on the global placement |
| four-state simulation | no control output unknown after reset | pass | `scripts/fourstate.sh`, CI |
| routing, DRC, LVS, antennas | clean | router: 0 violations (1,495,939 vias); sign-off DRC 3 of 3 and LVS 7 of 7 pass; the kit has no antenna rules | run 17 |
| IR drop, power | 2.4% at the workload's power | power passes (82.98 mW on the workload at TT, of which 21.84 mW in the macros); static drop 1.20% on VDD and 1.10% on VSS, so 1.49% and 1.38% at 1.25 times the power | run 17 |
| every mode at both corners | SIGNOFF PASS | SIGNOFF FAIL on the release run: lock, size, structure, design, bench, coverage, mutants, equiv, gatesim, placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics, constrained, exceptions, sdc, goals and record pass (24); slack and electrical fail; rtl, crossings and clocks pass every item and fail only on their stale pending rows | run 17 |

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

- Hold misses by 3.2 ps at FF in every mode, on 13 to 27 scan paths where
  a flop's output drives the next flop's scan input with no cell between.
  The repairs after the tree and at global routing held them to 10 ps on
  their estimates, and the finish stage's threshold-voltage swap, which
  closed setup, leaves registers alone. The delay-cell ECO on the routed
  database (`flow/eco_hold.tcl`) repairs every mode before routing, but
  its detailed route reroutes the whole die at 28.5 GB and has stopped
  each time with DRT-1231 on an untouched pin or run out of memory, so it
  is not a stage (fourth attempt, floorplan document, section Routing).
- Sign-off's `electrical` check finds 23 pins over the 0.32 ns slew limit
  at SS. Most are on the net of the INVx1 that inverts `test_mode`, which
  reaches the select pins of both test clock muxes since commit d737bef
  moved the muxes to the centre of their registers; no repair stage has
  buffered it. The rest are on one placement buffer's net, at up to 0.329
  ns.
- The abstract, netlist, SPEF and mode constraints read back clean, but
  `make views-check` fails because the Liberty models read optimistic
  against flat timing by up to 52.2 ps at setup and 213.2 ps at hold at
  SS, because `write_timing_model` leaves out the OCV derates and the early
  clock-to-output arcs. The chip must time the block flat.
- The cell count is 2.6 times the specification's estimate of 50,000. At 4
  units it would be about 10,000 cells lower, but 4 units allow only two
  iterations and cannot run the three-iteration workload in a slot. The
  corrected estimate is in the specification.
- CI takes 48 minutes against an aim of 20 (a clean clone of commit
  b8e12f8). The bench runs beside the flow, and nearly all of the global
  placement is its two timing-driven `repair_design` calls
  (`runs/09_h_tree.rst`, CI time).
- The review of the clock architecture change (design review document,
  section Clock tree review) left three faults open: a skew of about 110
  ps once the OCV derate is counted (the project's check measures the
  late-arrival spread), tree nodes moved by up to 20 um where they fall on
  a macro pair, and clock slew measured at TT only.
