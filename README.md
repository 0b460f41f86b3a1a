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

*Run 22 (release 1.2, ECO 1 on release 1.1) after routing, standard cells coloured by unit (drawn from `build/eco1/flow/final.odb` by `flow/layout_units.py` and `flow/layout_image.py`).*

**Status: release 1.2 is signed off with `--record` and `--release`.** Release 1.2 is ECO 1 on release 1.1 (commit 23bbd8b, run
20), made as run 22 by the ECO stage of commit b19c125 on run 20's routed
database, and recorded at commit 2f4de33 (`runs/17_eco1_run22.rst`). The
ECO's `signoff run --record` ended `SIGNOFF PASS gypsum_pnt_eco1: 29
passed`, its `--release` run on commit d76e6eb ended `SIGNOFF PASS
gypsum_pnt_eco1: 30 passed`, and every project script passes on its
database. Release 1.1's
configuration passed `--release` again on commit 3109239 (`SIGNOFF PASS
gypsum_pnt: 29 passed`, run 20's database and record), after its common
settings moved to `signoff/gypsum_pnt.common.toml`. `signoff/pending` is empty. The hand-off
files, the views and the layout picture are run 22's. `make signoff` from
a clean checkout was not run, so its time is not measured (Open items).

Release 1.2 is ECO 1 on release 1.1's routed database. DROPS and DISCARDS
clear on read, and the ID and the IDCODE give revision 2 (*gypsum-pnt
interface*, section Clear on read). Release 1.1's RTL, testbench, model,
constraints and flow stages stay as they are, and `make` still rebuilds
its database with the same stage hashes. The change is three patches in `eco/eco1/` applied to a copy
under `build/eco1/src`, and the ECO is a scripted stage on release 1.1's
routed database with its own sign-off configuration
(`signoff/gypsum_pnt_eco1.toml`), which includes the locked limits and
holds ports, pins, pin order, outline, placement and clock tree with its
`[frozen]` table. Release 1.1 is commit 23bbd8b and run 20, signed off
with `--record` and `--release` (`runs/14_release_1_1.rst`).

The table gives every target against run 22's figure, from the ECO's
sign-off run and the project's scripts on its database, with run 20's
beside it where they differ.

| target | limit | measured (run 22) | run 20 |
|---|---|---|---|
| core clock, setup | 1.0 ns at SS, WNS >= 0 | sign-off: func +5.6 / +164.8 / +232.1, capture +5.6 / +164.8 / +232.1, mbist +5.6 / +164.8 / +232.1 ps at SS / TT / FF; shift +751.2 / +804.3 / +835.2 ps | +5.6 ps at SS in func, mbist and capture |
| hold, every mode | WNS >= 0 | sign-off: func +3.2 / +5.7 / +3.5, shift +3.2 / +5.7 / +3.5, capture +3.2 / +5.7 / +3.5, mbist +3.2 / +5.7 / +3.5 ps at SS / TT / FF | +10.0 / +8.2 / +3.5 ps at SS / TT / FF |
| `clk`/`clk_axil` crossings | the specification's pin skew window, 35 ps early to 30 ps late | margins beyond the window 20.6 / 13.0 / 9.1 ps late and 64.6 / 60.7 / 14.5 ps early at SS / TT / FF (`make eco1-integration-figures`) | 22.4 / 11.7 / 6.0 late, 102.3 / 64.5 / 19.9 early |
| clock slew | 100 ps on every clock tree pin (specification); 60 ps at TT on register clock pins (sign-off) | `make eco1-clock-slew` passes in every mode: worst 84.7 ps at SS, 60.5 ps at TT, 59.2 ps at FF over 22,386 pins; sign-off `clocks` passes | 84.7 / 59.9 / 58.7 ps |
| electrical | slew 0.32 ns, capacitance | sign-off `electrical` passes (run 21's one pin over, `eco1_cell_286/A1`, now sits behind a branch buffer) | passes |
| slot throughput (`bench_slot_cycles`) | at most 125,000 cycles | 106,239 (ECO sign-off, workload run) | 106,239 |
| cells | about 50,000 (estimate); sign-off ceiling 150,000 cells, buffers and ties aside | 130,718 logic cells in the patched synthesized netlist (sign-off `size` passes), 158,709 standard cells (fill, decap and taps aside) routed | 131,143 logic, 158,524 placed |
| ECO size (the specification's ECO bounds) | added <= 672, removed <= 566, resized <= 168, rerouted <= 1,344 | 418 added, 233 removed, 10 resized, 0 moved, 912 nets rerouted (sign-off `goals` and `frozen` pass) | - |
| outline | 4:1 rectangle at 52% | core 518.40 x 129.60 um (die 522.72 x 133.92 um, 70,003 um2), 52.1% routed; ports, pins, pin order and outline kept (`[frozen]`) | same |
| Vt mix | SLVT at most 32% of cells | 0.29% routed (459 of 158,709 cells) | 0.27% |
| scan | 16 chains within 1%, lockup latches, scan nets under 8% | 16 chains of 822 to 824 flops (0.24%), 71 lockup latches, scan nets 3.38% of routed signal wire; shift and capture simulation pass on the routed netlist | 822-823, 71, 3.40% |
| clock skew | 80 ps in the core domain | 72.7 ps at SS and 52.7 ps at FF over the flops and latches of `clk` | 67.7 / 46.2 ps |
| hold buffers | under 10% of cell area | 8,528 (the repair's and the ECO's delay cells), 3.02% of standard-cell area | 8,514, 3.02% |
| memory test | March C- on 11 macros in at most two groups, under 8,000 cycles | 5,124 cycles for both groups on the routed netlist, through the TAP with IDCODE `0x2A570001`, with an injected fault read back at its address | 5,124 |
| coverage | 90% of lines and branches | 99.2% of lines, 95.4% of branches | 99.2%, 95.3% |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 in control | 29 of 30, 17 of 20 |
| constraints and taps (`--early`) | every check it makes passes | PARTIAL with lock, placement, sdc, constrained and exceptions passing (release 1.1's placement, in CI) | same |
| four-state simulation | no control output unknown after reset | pass on release 1.1's RTL and on the patched RTL (CI) | pass |
| routing, DRC, LVS, antennas | clean | router: 0 violations; sign-off DRC and LVS pass; the kit has no antenna rules | 0 violations, pass |
| IR drop, power | 2.4% at the workload's power | power passes (82.00 mW on the workload at TT, 21.84 mW in the macros); static drop 1.29% on VDD and 1.03% on VSS, so 1.61% and 1.28% at 1.25 times the power | 81.96 mW TT, 1.29% / 1.03% |
| timing model | a model a chip can sign off with | `make eco1-views-check` passes at SS, TT and FF with and without OCV, largest difference 2.7 ps against the 10 ps tolerance | 2.7 ps |
| every mode at both corners | SIGNOFF PASS | SIGNOFF PASS with `--record` (29 checks); `--release` (30 checks) on commit d76e6eb | SIGNOFF PASS with `--record` (28) and `--release` (29) |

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
| `handoff/` | release 1.2's TAP sequence of the memory test and its netlist simulation results, the scan chain definition and its shift simulation result (generated by `make signoff` from the ECO's routed netlist, do not edit) |
| `eco/` | ECO 1: the RTL, testbench and model patches (`eco/eco1/`) and its make rules (`eco/eco.mk`) |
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
| `make test` | the CI checks: model self-test on release 1.1 and on the ECO's patched copy, vectors equal to the generator's, four-state simulation on both RTLs, then `signoff --only lock,design,bench,coverage,mutants` on release 1.1 and `--only lock,design,bench` on the ECO beside the flow through global placement with the floorplan check, and `signoff --early` on the placed database; ends with `N passed, N failed` |
| `make flow-detail-place` | the flow through detailed placement with timing reports of every mode and the layout picture |
| `make flow-final` | the flow through scan stitching, clock trees, repair, test-mode hold repair, routing and fill to `build/flow/final.gds` and its picture |
| `make views` | the hand-off views from the routed database: GDS, LEF abstract, an early and a late Liberty model at SS, TT and FF with and without the block's OCV (characterized by `flow/timing_model.tcl`), netlist, SPEF of each corner and the SDC of each mode |
| `make views-check` | reads the views back: the abstract's pins against the routed DEF, and a one-instance parent timed with the models beside the flat netlist |
| `make signoff` | from a clean checkout: release 1.1's layout beside the ECO's synthesis, then `signoff run --record` on release 1.1 beside the ECO's lane (`make eco1-signoff`): the ECO's stages, then `signoff run --record` on the ECO followed by the workload power at each corner, beside the ECO's views, the netlist scan and MBIST simulations with their hand-off files, the `[frozen]` list, the read-back of the views, the clock slew, the integration figures and the feed points, and last `scripts/check_targets.py` |
| `make signoff RELEASE=1` | the same with `signoff run --release` in place of `--record`; its figures must match the committed `runs/signoff.csv`, so it follows a recorded run |
| `make eco1-flow` | ECO 1 from release 1.1's routed database: the patched copy, its synthesis, the comparison (`scripts/eco_cones.py`), the ECO stage (`flow/eco_patch.tcl`), the detailed route and release 1.1's extraction, repair, fill and stream stages in `build/eco1/flow` |
| `make eco1-bench`, `make eco1-function` | the ECO's testbench on the patched RTL, and its coverage and mutants |
| `make eco1-TARGET` | release 1.1's target on the ECO's folder and configuration, for `signoff-run`, `views`, `signoff-scan`, `signoff-mbist`, `views-check`, `clock-slew`, `integration-figures`, `signoff-bumps`, `power-corners` and `signoff-targets` |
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

- `make signoff` from a clean checkout has not been run on release 1.2, so
  its time is not measured against the aim of 6 hours. Run 22 was made
  from release 1.1's folder of run 20, whose stage hashes make found
  unchanged, and its ECO stage was started by hand before `make
  eco1-signoff` ran the rest. `make signoff` now runs release 1.1's
  sign-off run beside the ECO's lane, in which the ECO's sign-off run goes
  beside its views and scripts. From run 20's flow (6,710 s) and run 22's
  lane (`make eco1-flow` 1,191 s, then the sign-off run 6,190 s beside the
  views and scripts, then power 134 s and targets 79 s) beside release
  1.1's `--release` run of 5,782 s on commit 3109239, a clean checkout
  should take about 4 hours, which is an estimate from runs made with
  other work beside them, not a measurement. Since
  `--release` passes only on figures equal to the committed record, `make
  signoff RELEASE=1` from a clean checkout would show both at once.
- Hold at SS is 3.2 ps in every mode on run 22 (run 20: 10.0). The worst
  path is the scan link from `ingress.soft_drop` straight into
  `pass_engine.estimator.unit[1].multiplier.product_re[6]/SI`: the
  release's threshold-voltage stage moved `ingress.soft_drop` from RVT to
  SLVT for setup on its paths into the new counter cone, and the stage's
  swap has no hold check (design review, E1-9). Hold at FF keeps 3.5 ps,
  and flat timing at a parent can read a block's hold a few ps worse than
  the block alone (integration notes, section Open items), which was not
  tried here.
- The core skew is 72.7 ps at SS (run 20: 67.7) and 52.7 ps at FF (46.2),
  within 80 ps. At SS the latest register,
  `pass_engine.estimator.accumulator[4].imaginary.tree_im[16]`, arrives
  5.0 ps later than on run 20, all of it in three H-tree trunk stages
  (`clock_trunk_0`, `clock_trunk_0_0`, `clock_trunk_0_0_1`) whose nets
  carry 0.8 to 3.0 fF more capacitance with the same wiring: the ECO routed
  nets beside them. At FF the latest is `tracker_seq.pair_done`, whose
  clock leaf took two of the new registers. The causes of run 20's early
  gate copies and of its hold buffers ahead of logic gates are in
  `runs/15_run20_causes.rst`, with fixes for the next base revision (a
  spacing rule on the H-tree nets, the leaf balance's last step rounded
  up, one delay cell in each SRAM write data path).
- The ECO's comparison proves the registers of the three edited units and
  rests on simulation elsewhere; sign-off's `equiv` check proves the whole
  layout against the patched netlist and passes.
- The ECO's testbench measures the delay from a packet's end to its counter
  rather than taking it from the specification, so a change of that delay
  alone would not fail it; it cannot show at the ports that a read in core
  reset clears nothing, and it does not exercise the slave's minimum read
  spacing (test plan, section ECO 1 runs).
- The ECO stage's 100 um bound for a branch buffer rests on run 21's slews
  (section The change of `runs/17_eco1_run22.rst`), not on a rule of the
  kit.
- CI took 18.2 minutes on a clean clone of commit 7122914 and 19.7 minutes
  on one of commit 2f4de33 (9 of 9 steps passing each time, the ECO's model
  test, four-state run and bench among them), each beside an ECO sign-off
  run, at the aim of 20, and 20.0 minutes on commit 2caa5ae on an
  otherwise idle machine. The flow through placement
  is most of it.
- The cell count is 2.6 times the specification's estimate of 50,000. At 4
  units it would be about 10,000 cells lower, but 4 units allow only two
  iterations and cannot run the three-iteration workload in a slot. The
  corrected estimate is in the specification.
- The timing model covers func mode and the budgeted ports. Resets, scan
  ports, `scan_en`, `test_mode` and the test modes are timed by a chip
  with the netlist, the SPEF and the mode constraints (integration notes,
  section Views).
