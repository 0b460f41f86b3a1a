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

*Run 23 (release 1.3) after routing, standard cells coloured by unit (drawn by `make eco2-flow` with `flow/layout_image.py`).*

**Status: release 1.3 is signed off with `--record` and `--release`.** Release 1.3 is ECO 2 on release 1.2's routed database (run 23, `runs/18_eco2_run23.rst`), built on this machine from an empty build folder through release 1.1 (run 20's stages) and ECO 1 (run 22's stages). `make eco2-signoff` ended `SIGNOFF PASS gypsum_pnt_eco2: 29 passed` with 13 of 13 steps passing, every project script among them, and the `--release` run on the same database and configuration (commit 28d95be) ended `SIGNOFF PASS gypsum_pnt_eco2: 30 passed`, its figures matching the record. `signoff/pending` is empty. The hand-off files in `handoff/` are run 23's. Release 1.2 (ECO 1, run 22) was signed off with `--record` and `--release` at commit bdc63ee, and release 1.1 (run 20) at commit 23bbd8b.

ECO 2 gates `eq_tvalid`, `axil_bvalid` and `axil_rvalid` with the registered resets alone, so a reset pin falling between clock edges moves no output before the next edge (*gypsum-pnt specification*, section Resets), and the TAP takes the memory test's done and busy only when two synchronized samples agree, so a capture of MBIST_RESULT never mixes two states (*gypsum-pnt interface*, section JTAG). Its stage times the touched paths at the `clk`/`clk_axil` crossings with the constraints' 38 and 43 ps plus 25 ps when it repairs them; untouched crossing paths keep release 1.2's repair. Release 1.1's RTL, testbench, constraints and stages stay as they are; ECO 1's and ECO 2's changes are patches in `eco/` applied to copies under `build/`, and each ECO has its own sign-off configuration with a `[frozen]` table against its start.

| target | limit | measured (run 23) | run 22 |
|---|---|---|---|
| core clock, setup | 1.0 ns at SS, WNS >= 0 | sign-off: func +5.6 / +164.5 / +231.3, capture +5.6 / +164.7 / +231.5, mbist +5.6 / +164.5 / +231.3 ps at SS / TT / FF; shift +750.6 / +804.2 / +835.1 ps | +5.6 ps at SS |
| hold, every mode | WNS >= 0 | sign-off: +3.2 / +5.7 ps at SS / TT in every mode; +2.9 ps at FF in func and mbist, +2.7 ps in shift and capture | +3.2 / +5.7 / +3.5 |
| clock slew | 100 ps on every clock tree pin | `make eco2-clock-slew` passes: worst 84.7 / 60.4 / 59.2 ps at SS / TT / FF over 22,390 pins | 84.7 / 60.5 / 59.2 |
| slot throughput | at most 125,000 cycles | 106,239 | 106,239 |
| ECO size (the specification's ECO 2 bounds) | added <= 816, removed <= 994, resized <= 204, rerouted <= 1,632 | 488 added, 596 removed, 19 resized, 1 moved, 1,456 nets rerouted (`goals` and `frozen` pass) | ECO 1: 418, 233, 10, 0, 912 |
| outline | 4:1 rectangle at 52% | core 518.40 x 129.60 um, 52.1% routed; ports, pins, pin order and outline kept | same |
| Vt mix | SLVT at most 32% | 0.29% | 0.29% |
| scan | 16 chains within 1%, scan nets under 8% | 16 chains of 822 to 824 flops (0.24%), 71 lockup latches, 3.37%; shift simulation passes | 822-824, 3.38% |
| clock skew | 80 ps | 72.9 ps at SS, 52.8 ps at FF | 72.7 / 52.7 |
| hold buffers | under 10% of cell area | 8,373, 2.96% | 8,528, 3.02% |
| memory test | under 8,000 cycles | 5,124 cycles on the routed netlist through the TAP, fault found at its address | 5,124 |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.3% lines, 95.5% branches; 96.7% of mutants, 85% in control | 99.2%, 95.4%; 29/30, 17/20 |
| IR drop, power | 3% at 1.25 times the workload | 82.01 mW at TT (72.18 SS, 102.12 FF); 1.61% on VDD and 1.28% on VSS at 1.25 times | same |
| routing, DRC, LVS | clean | router 0 violations; sign-off DRC and LVS pass | same |
| timing model | read back within 10 ps | `make eco2-views-check` passes | 2.7 ps |
| every mode at both corners | SIGNOFF PASS | `--record`: SIGNOFF PASS, 29 checks; `--release`: SIGNOFF PASS, 30 checks | `--record` and `--release` |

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
| `handoff/` | release 1.3's TAP sequence of the memory test and its netlist simulation results, the scan chain definition and its shift simulation result (generated by `make signoff` from the ECO's routed netlist, do not edit) |
| `eco/` | ECO 1's RTL, testbench and model patches (`eco/eco1/`, rules in `eco/eco.mk`) and ECO 2's RTL, testbench and proof patches with its crossing proof (`eco/eco2/`, rules in `eco/eco2.mk`) |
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
| `make test` | the CI checks: model self-test on release 1.1 and on ECO 2's patched copy, vectors equal to the generator's, four-state simulation on both RTLs, ECO 2's crossing proof on its TAP and on release 1.2's (`make eco2-proofs`), then `signoff --only lock,design,bench,coverage,mutants` on release 1.1 and `--only lock,design,bench` on ECO 2 beside the new reset run on release 1.2's RTL (`make eco2-bench-before`, which must fail) and the flow through global placement with the floorplan check, and `signoff --early` on the placed database; ends with `N passed, N failed` |
| `make flow-detail-place` | the flow through detailed placement with timing reports of every mode and the layout picture |
| `make flow-final` | the flow through scan stitching, clock trees, repair, test-mode hold repair, routing and fill to `build/flow/final.gds` and its picture |
| `make views` | the hand-off views from the routed database: GDS, LEF abstract, an early and a late Liberty model at SS, TT and FF with and without the block's OCV (characterized by `flow/timing_model.tcl`), netlist, SPEF of each corner and the SDC of each mode |
| `make views-check` | reads the views back: the abstract's pins against the routed DEF, and a one-instance parent timed with the models beside the flat netlist |
| `make signoff` | from a clean checkout: release 1.1's layout beside both ECOs' synthesis, then ECO 1's layout (`make eco1-flow`), which is ECO 2's start, then `signoff run --record` on release 1.1 beside ECO 2's lane (`make eco2-signoff`): ECO 2's stages, then `signoff run --record` on ECO 2 followed by the workload power at each corner, beside ECO 2's views, the netlist scan and MBIST simulations with their hand-off files, the `[frozen]` list, the read-back of the views, the clock slew, the integration figures and the feed points, beside release 1.2's capture proof on the patched TAP, and last `scripts/check_targets.py` |
| `make signoff RELEASE=1` | the same with `signoff run --release` in place of `--record`; its figures must match the committed `runs/signoff.csv`, so it follows a recorded run |
| `make eco1-flow` | ECO 1 from release 1.1's routed database: the patched copy, its synthesis, the comparison (`scripts/eco_cones.py`), the ECO stage (`flow/eco_patch.tcl`), the detailed route and release 1.1's extraction, repair, fill and stream stages in `build/eco1/flow` |
| `make eco2-flow` | ECO 2 the same way from ECO 1's routed database, in `build/eco2/flow` |
| `make eco2-bench`, `make eco2-function` | ECO 2's testbench on its patched RTL, and its coverage and mutants |
| `make eco2-proofs`, `make eco2-capture-proof`, `make eco2-bench-before` | ECO 2's crossing proof (passes on its TAP, fails on release 1.2's), release 1.2's capture proof on the patched copy (40 min), and the new reset run on release 1.2's RTL, which must fail |
| `make eco2-TARGET` | release 1.1's target on ECO 2's folder and configuration, for `signoff-run`, `views`, `signoff-scan`, `signoff-mbist`, `views-check`, `clock-slew`, `integration-figures`, `signoff-bumps`, `power-corners` and `signoff-targets` |
| `make eco1-signoff`, `make eco1-TARGET`, `make eco1-bench` | ECO 1's own sign-off lane and tests, which release 1.3 no longer needs; they are outside `make signoff` and CI, and ran last at commit bdc63ee |
| `make clock-slew` | the slew at every pin of the `clk`, `clk_axil` and `tck` trees in every mode at SS, TT and FF on each corner's SPEF, against the constraints' clock-path limit of 100 ps; part of `make signoff` |
| `make integration-figures` | the tables of pins, clock crossings, reset paths and port budget references for the integration notes, from `build/flow` or the routed folder named by `INTEGRATION_FLOW`, into `build/integration/` (one OpenROAD session a corner, about 2 min) |
| `make build/flow/8_cts_tree.png` | the picture of the clock tree after the tree stage |
| `scripts/run_proofs.sh` | the proofs behind the timing exceptions and the equivalent control mutants |
| `make vectors` | rewrites `tests/cases/` |

`build/` is scratch and is never committed. Make it a link to a folder under
`/var/cache` on a development machine.

## Open items

`signoff/pending` is empty. The items below are not checks of the sign-off
command or of the project's scripts.

- `make signoff` from a clean checkout was not run as one command on
  release 1.3, so its time is not measured. Its
  parts ran in this build folder: release 1.1's flow 6,246 s, ECO 1's flow
  about 1,800 s, ECO 2's stage 290 s, `make eco2-flow` 1,787 s after it,
  and `make eco2-signoff` about 11,600 s.
- Release 1.1's stages (`flow/post_cts.tcl`, `flow/global_route.tcl`) and
  ECO 1's stage repair hold at the `clk`/`clk_axil` crossings with 33 ps of
  uncertainty, below the constraints' 38 and 43 ps, while the comment in
  `flow/post_cts.tcl` says 25 ps more. They stay frozen; the next base
  revision should repair with the constraints' values plus 25 ps, as ECO
  2's stage does for the paths that it touches. On run 23 the `clk` to
  `clk_axil` hold margin beyond the pin skew window is 19.0 / 11.9 / 8.3 ps
  at SS / TT / FF (run 22: 20.6 / 13.0 / 9.1).
- ECO 2's agreement of done and busy relies on a start reaching the core
  within four `clk` cycles of the `tck` edge that requested it, at least a
  `clk` cycle before the next `tck` edge (design review E2-3); a `tck`
  much faster than the specification's 50 MHz would break it.
- Hold at FF is 2.7 ps on run 23 in shift and capture (run 22: 3.5), from `mbist.cycles[13]` to `tap.dr_shift[15]` through ECO 2's gates, and 2.9 ps in func and mbist on a scan link (integration notes, section Open items).
- ECO 2 leaves ID and IDCODE at revision 2, so software and the tester
  cannot tell release 1.3 from release 1.2.
- CI took 24.8 minutes (1,487 s) on a clean clone of commit fde411e with
  an empty home folder, 11 of 11 steps, beside the last single-threaded
  check of the `--release` run. That is over the 20 minute aim; the flow
  through global placement (1,254 s) is its longest step.
