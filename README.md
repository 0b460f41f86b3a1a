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

*Run 10 after routing, standard cells coloured by unit (drawn from `build/flow/final.odb` by `flow/layout_units.py` and `flow/layout_image.py`).*

**Status: not signed off, RTL frozen at commit 18ed134.** `make signoff`
ran from a clean checkout of commit 9073c3b through every stage to GDS, the
views and the feed points, the sign-off command in every mode at both
corners, and the project's own checks (run 10). It was stopped once during
global routing, whose hold margin was then set back (commit f055850), and
the same clone resumed from that stage (`runs/08_third_route.rst`). The
sign-off verdict is SIGNOFF FAIL. Its failures were three open rows
written for run 9 (crossings, IR, electrical) that had nothing left under
them, since removed, and setup, hold, clock slew and the RTL comparison
stay open, with the core skew of the project's own check. Its figures are
in `runs/signoff.csv`. The
table gives every target of the specification against the latest measured
figure and the run that produced it. The clock tree change of commit
35478cf, which took setup at global routing from -142.8 to -56.4 ps on the
same placement, has not yet been through a full run.

The RTL is frozen at commit 18ed134, the RTL that run 9 was made from. A
later RTL change names in its commit the report, review or failing test
that calls for it.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 ns, WNS >= 0 | sign-off: -119.7 ps in func and mbist (668 endpoints, re-equalizer rounding, about 124 ps of OCV on the clock paths), -122.8 ps in capture (`soft_tvalid` at 1 GHz); TT and FF pass; -56.4 ps at global routing with the tree of commit 35478cf (run 11, experiment) | run 10, `runs/08_third_route.rst` |
| hold, every mode | WNS >= 0 | sign-off: func -20.2 ps SS, -15.8 ps TT, -18.2 ps FF; shift and capture -114.5 ps SS, -93.9 ps TT, -86.6 ps FF on paths between the `clk` and `tck` trees | run 10, `runs/08_third_route.rst` |
| slot throughput (`bench_slot_cycles`) | at most 125,000 cycles | 106,239 | run 10 sign-off, workload run |
| cells | about 50,000 (estimate); sign-off ceiling 150,000 logic cells | 131,880 synthesized at `CMUL_UNITS` 5; 171,467 standard cells (fill and decap aside) routed | run 10 |
| complex multiply units | 4 to 8, planned 6 | 5 (the smallest count that keeps 3 cycles a subcarrier and three iterations) | specification, Cycle budget |
| outline | 4:1 rectangle at 52% | core 518.40 x 129.60 um (die 522.72 x 133.92 um, 70,003 um2), planned 52.7%, 53.5% routed | run 10, `scripts/check_targets.py` |
| Vt mix | SLVT at most 32% of cells | 1.08% routed (1,847 of 171,467 cells); 99% of the cells are LVT, since the mapping by operator takes the first Vt named | run 10, `scripts/check_targets.py` |
| scan | 16 chains within 1%, lockup latches, scan nets under 8% | 16 chains of 825 or 826 flops (0.12%), 96 lockup latches, each chain ending on a `clk` or `clk_axil` flop, scan nets 4.02% of routed signal wire; shift simulation passes on the routed netlist | run 10, `scripts/check_targets.py`, `scripts/scan_shift_sim.sh` |
| clock skew | 80 ps in the core domain | 126.3 ps at SS and 98.1 ps at FF over the flops and latches of `clk`, routed and extracted (133.3 and 106.6 ps on run 9); leaf means 782 to 831 ps at the placement estimate with the tree of commit 35478cf, against 927 to 1,004 ps | run 10, `scripts/check_targets.py`; run 11 |
| hold buffers | under 10% of cell area | 21,233 hold buffers, 7.18% of standard-cell area, routed | run 10, `scripts/check_targets.py` |
| memory test | March C- on 11 macros in at most two groups, under 8,000 cycles | 5,124 cycles for both groups on the routed netlist, through the TAP, with an injected fault read back at its address (0xa7) | run 10, `scripts/mbist_netlist_sim.sh`, `handoff/mbist_results.txt` |
| coverage | 90% of lines and branches | pass (3 of 3 items) | run 10 sign-off |
| mutants | 85% of 30, 70% of 20 in control | pass (2 of 2 items); six control survivors at the default seed | run 10 sign-off |
| constraints and taps (`--early`) | every check it makes passes | PARTIAL with lock, placement, sdc, constrained and exceptions passing | CI on the global placement |
| four-state simulation | no control output unknown after reset | pass | `scripts/fourstate.sh` |
| routing, DRC, LVS, antennas | clean | router: 0 violations (905,267 um, 1,570,612 vias); sign-off routing 6 of 6, DRC 3 of 3 and LVS 7 of 7 pass; the kit has no antenna rules | run 10 |
| IR drop, power | 2.4% at the workload's power | power passes (82.0 mW on the workload); static drop 1.22% on VDD and 1.07% on VSS with two M9 straps under each bump pad (2.62% on VDD on run 9) | run 10 |
| every mode at both corners | SIGNOFF PASS | SIGNOFF FAIL on run 10: lock, size, structure, design, bench, coverage, equiv, gatesim, placement, macros, grid, routing, power, DRC, LVS, corners, parasitics, sdc, constrained, exceptions and goals pass (22); crossings, IR and electrical pass but for open rows left from run 9, since removed; rtl, slack and clocks are open | run 10, `runs/08_third_route.rst` |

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
| `make signoff` | from a clean checkout: the layout and its views with their read-back, `signoff run` in every mode at both corners with `--record`, the workload power at each corner, the feed-point check, the netlist scan and MBIST simulations with their hand-off files, and `scripts/check_targets.py` |
| `make build/flow/8_cts_tree.png` | the picture of the clock tree after the tree stage |
| `scripts/run_proofs.sh` | the proofs behind the timing exceptions and the equivalent control mutants |
| `make vectors` | rewrites `tests/cases/` |

`build/` is scratch and is never committed. Make it a link to a folder under
`/var/cache` on a development machine.

## Open items

Every open item has a row in `signoff/pending`. In short:

- Setup misses by 119.7 ps at SS in func and mbist (668 endpoints) and by
  122.8 ps in capture. On the worst path, the re-equalizer's rounding after
  its variable shift, the launch clock arrives 124 ps later than the capture
  clock only because of the 5% OCV on clock paths of over 900 ps that share
  nothing but the root, and its data path is a 16-level OR chain. The tree
  of commit 35478cf groups the clock gate copies by the shape of their
  loads and drives each leaf from a `BUFx12f`, which lowered the balance
  target from 951 to 811 ps and took setup at global routing from -142.8
  to -56.4 ps on the same placement. It has not been through a full run.
- Hold misses by 114.5 ps in shift and capture on paths between the `clk`
  and `tck` trees (memory test results into the TAP's data register, the
  TAP's start toggle into its synchronizer), which the flow repairs in func
  mode only, where they are crossings, and by 16 to 20 ps in func. A hold
  ECO on the routed database is written (`flow/eco_hold.tcl`) but its route
  has not finished once, so it is not a stage of the flow.
- The core skew is 126.3 ps at SS and 98.1 ps at FF over the registers,
  against 80 ps.
- Sign-off's `clocks` check finds 246 of 13,328 register clock pins over the
  60 ps slew limit at TT (worst 191.9 ps), most on the last `BUFx4` of a
  leaf delay chain, which drives the whole leaf. Commit 35478cf makes
  that buffer a `BUFx12f`; at the placement estimate the pins over the limit
  fell from 306 to 87.
- Sign-off's `rtl` check finds 323 registers whose next states differ from
  the RTL in its random runs, and 22 statistics macro inputs. Synthesis
  merged 34 RTL registers into others with the same next state (the
  statistics write data bits 233 to 255 all come from bit 254), so they have
  no partner and start apart in the random runs, and the differing
  registers lie behind them. The merged registers are listed under
  `[[retimed]]`.
- The cell count is 2.6 times the specification's estimate of 50,000. At 4
  units it would be about 10,000 cells lower, but 4 units allow only two
  iterations and cannot run the three-iteration workload in a slot. The
  corrected estimate is in the specification.
- Six control mutants survive at the default seed; the test plan argues
  each unreachable from the ports.
- The exceptions for ports paced by the tester in shift and capture mode
  have no proof yet, and the written reason of the `tck` crossing misses
  a capture of the memory test result in the two `tck` edges after a core
  reset (verification document, Timing exceptions).
- CI runs the flow through global placement, which takes 51 minutes of a
  65-minute run on a clean clone (synthesis by operator adds 5 minutes),
  above the 20-minute aim.
