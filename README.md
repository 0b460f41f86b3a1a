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

**Status: not signed off, RTL not frozen.** The design is placed, its scan
chains are stitched, its clock trees are built, and it is routed without
router violations and streamed to GDS (run 8). Run 8 was made from the RTL
of commit 27747c0 and the flow scripts as of commit 611fbec; the RTL fix of commit 7bb5a13 has not been laid out
yet. The table gives every target of the specification against the latest
measured figure and the run that produced it.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 ns, WNS >= 0 | sign-off: -244.7 ps in func, -287.9 ps in capture (routed); -62.0 ps after detailed placement with ideal clocks | runs 8 and 6, `runs/06_first_route.rst` |
| hold, every mode | WNS >= 0 | sign-off: -13.2 ps func FF; -367.6 ps shift SS and -255.3 ps capture SS, where the test-mode trees come late | run 8, `runs/06_first_route.rst` |
| slot throughput (`bench_slot_cycles`) | at most 125,000 cycles | 106,239 | `signoff --only bench`, workload run |
| cells | about 50,000 (estimate); sign-off ceiling 150,000 logic cells | 127,790 synthesized (about 116,400 without buffers and ties) at `CMUL_UNITS` 5; 136,558 placed | runs 3 and 6 |
| complex multiply units | 4 to 8, planned 6 | 5 (the smallest count that keeps 3 cycles a subcarrier and three iterations) | specification, Cycle budget |
| outline | 4:1 rectangle at 52% | core 509.76 x 127.44 um (die 514.08 x 131.76 um, 67,735 um2), planned 52.5%, 52.9% routed | run 8, `scripts/check_targets.py` |
| Vt mix | SLVT at most 32% of cells | 10.6% routed | run 8, `scripts/check_targets.py` |
| scan | 16 chains within 1%, lockup latches, scan nets under 8% | 16 chains of 850 or 851 flops (0.12%), 92 lockup latches, scan nets 4.14% of routed signal wire; shift simulation passes on the routed netlist | run 8, `scripts/check_targets.py`, `scripts/scan_shift_sim.sh` |
| clock skew | 80 ps in the core domain | 179.4 ps at SS and 119.3 ps at FF over the flops and latches of `clk`, routed and extracted | run 8, `scripts/check_targets.py` |
| hold buffers | under 10% of cell area | 16,196 hold buffers, 5.9% of standard-cell area, routed | run 8, `scripts/check_targets.py` |
| memory test | March C- on 11 macros in at most two groups, under 8,000 cycles | 5,124 cycles for both groups on the routed netlist, through the TAP, with an injected fault read back at its address | run 8, `scripts/mbist_netlist_sim.sh`, `handoff/mbist_results.txt` |
| coverage | 90% of lines and branches | 99.1% lines, 95.2% branches | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 14 of 20 | `signoff --only mutants` |
| constraints and taps (`--early`) | every check it makes passes | PARTIAL with lock, placement, sdc, constrained and exceptions passing | CI on the global placement |
| four-state simulation | no control output unknown after reset | pass | `scripts/fourstate.sh` |
| routing, DRC, LVS, antennas | clean | router: 0 violations (855,074 um, 1,452,116 vias); sign-off DRC 3 of 3 and LVS 7 of 7 pass; the kit has no antenna rules; sign-off's routing check had not finished | run 8 |
| IR drop, power | 2.4% at the workload's power | workload power 62.7 mW at TT, macros 2.84 mW of Liberty power with gated clocks; static drop had not finished | run 8 |
| every mode at both corners | SIGNOFF PASS | not signed off: on run 8 lock, size, structure, equiv, crossings, placement, grid, DRC, LVS, power, parasitics and corners pass; rtl, gatesim and electrical fail and slack is open | run 8, `runs/06_first_route.rst` |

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
| `formal/` | SymbiYosys proofs behind the timing exceptions inside one clock |
| `handoff/` | the TAP sequence of the memory test and its netlist simulation results (generated, do not edit) |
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
| `make flow-final` | the flow through scan stitching, clock trees, repair, routing and fill to `build/flow/final.gds` |
| `make signoff` | from a clean checkout: the layout and its views, `signoff run` in every mode at both corners with `--record`, the feed-point check, the netlist scan and MBIST simulations, and `scripts/check_targets.py` |
| `scripts/run_proofs.sh` | the proofs behind the timing exceptions |
| `make vectors` | rewrites `tests/cases/` |

`build/` is scratch and is never committed. Make it a link to a folder under
`/var/cache` on a development machine.

## Open items

Every open item has a row in `signoff/pending`. In short:

- `make signoff` has not run end to end from a clean checkout. The stages
  of run 8 were run one by one from the committed scripts, the views stage
  has not run, and the sign-off run of run 8 had not finished its routing,
  IR, clock and constraint checks when this revision landed, so
  `runs/signoff.csv` is not written yet.
- In test mode the `clk_axil` and `tck` trees hang from the `clk` pin's net
  by a long wire, which breaks the slew limit at the test muxes (0.566 ns)
  and clocks those registers about 410 ps late in shift and capture.
- Sign-off's `rtl` check finds 985 registers whose next states differ from
  the RTL in its random runs, while `equiv` against the synthesized netlist
  passes. The cause is not yet known.
- Run 8 predates the RTL fix that masks the output valids in reset, so its
  netlists fail sign-off's gate-level runs from random start states.
- Setup misses by 244.7 ps in func and hold by 367.6 ps in shift at sign-off
  (run 8).
  The worst setup path is an estimator accumulator, a ripple of 22
  majority cells (1,045 ps of data path) whose capture register is clocked
  188 ps before its launch register. The core skew is 179.4 ps at
  SS, over twice the limit. The leaf balance lines the leaf means up at SS only,
  and registers within a leaf group and the gated subtrees at FF still
  differ; hold closes only with 16,196 hold buffers.
- The complex multiplier's third stage (the worst placed paths, -62 ps)
  has a bit-exact restructure that is verified on its own and with the
  bench but not laid out, so it is not in this revision.
- The cell count is 2.5 times the specification's estimate of 50,000. At 4
  units it would be about 10,000 cells lower, but 4 units allow only two
  iterations and cannot run the three-iteration workload in a slot. The
  corrected estimate is in the specification.
- Six control mutants survive at the default seed; the test plan argues
  each unreachable from the ports, which leaves the control figure exactly
  at its bar.
- The exceptions for ports paced by the tester in shift and capture mode
  have no proof yet, and the written reason of the `tck` crossing misses
  a capture of the memory test result in the two `tck` edges after a core
  reset (verification document, Timing exceptions).
- CI runs the flow through global placement, which takes 41 minutes of a
  53-minute run on a clean clone, above the 20-minute aim.
- RTL is not frozen, since the routed design still misses timing by more
  than the placement can recover.
