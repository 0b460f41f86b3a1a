Run 21: ECO 1 on release 1.1
============================

Run 21 is not the release: its sign-off run failed on one slew, and run 22
(``runs/17_eco1_run22.rst``) is ECO 1 with that fixed, which release 1.2
is.

Run 21 is ECO 1 (*gypsum-pnt specification*, section Revisions and ECOs)
on run 20's routed database, which is release 1.1. The patched RTL was
synthesized with the flow's settings, ``scripts/eco_cones.py`` compared it
with release 1.1's synthesized netlist, ``flow/eco_patch.tcl`` edited,
placed, stitched, repaired and globally routed the database, the flow's
own ``flow/detail_route.tcl`` routed it, and release 1.1's extraction,
threshold-voltage repair, fill, stream and views stages ran on the ECO's
folder. The stages were started one by one in this session on run 20's
flow folder, with the make rules' stamps written afterwards from the same
inputs, and not from an empty folder by ``make signoff``.

The change found
----------------

Synthesis named the words of one register array differently from release
1.1 (``pass_engine.reequalizer.reciprocal.divisor``, 153 registers, 136 of
them under another name), and its flat mapping moved the structure of
7,304 of 13,152 registers' input cones, so no comparison by structure
serves. The comparison matches the renamed array by simulation, word by
word, and then proves the 817 register pins of the three edited units
(``axil_regs``, ``tracker_seq``, ``tap``) equal or changed with Yosys, the
gates as Liberty logic. It found what the RTL patch changes and nothing
else::

    registers renamed to the start's names 136
    registers of the start without a match 0
    registers added 8
    register pins compared by proof in axil_regs tracker_seq tap 817
    registers changed 68
    outputs changed none
    cone cells 328

The 68 are the 64 counter bits, ``axil_rdata[1:0]`` and
``tap.dr_shift[29:28]``. Registers outside the three units rest on the
simulation of 2,048 random patterns, and the sign-off ``equiv`` check
proves the whole layout against the patched netlist.

First route (run 21a)
---------------------

The first pass placed each new register on its sibling's clock leaf and
repaired only by sizing new gates, since buffering in front of a held start
cell fails (RSZ-3006). After routing, the release's stages read::

    before  setup SS  -167.3 ps  hold SS     9.9 ps  hold FF   -14.1 ps   (capture)
    after   setup SS     5.3 ps  hold SS     3.2 ps  hold FF    -2.1 ps  220 cells to SLVT

The worst setup path ran from ``ingress.soft_drop`` through a start buffer
that the new gates had joined (44.5 fF) and five new ``x1`` gates over long
wires (up to 291 ps of slew) into ``tracker_seq.cnt_soft_drop[1]``. The
hold miss was the new scan link into ``tracker_seq.counted[0]/SI``, whose
clock came from a leaf 71 ps later than its chain neighbour's, because the
leaf belonged to a register far from where the new flop was placed. Both
were invisible in the ECO session, whose old nets keep their extracted
parasitics without the new branches.

The second pass takes each new register's clock from the nearest start
register behind the same gate or port (0.8 to 5.9 um away), and lets
``repair_design`` and ``repair_timing`` buffer the touched nets with every
cell but the buffers out of reach, so that nothing is resized. Run 21 is
that pass.

ECO stage
---------

From ``build/eco1/flow/reports/eco_patch.txt``::

    cells added by the edits 336, of which registers 8
    cells removed 233
    new gate inputs moved to a nearer buffered copy 72
    edited  setup SS     5.6 ps  hold SS   -30.7 ps  hold FF   -52.7 ps
    delay cells after repair_timing 21
    repaired setup SS     5.6 ps  hold SS    10.0 ps  hold FF     3.5 ps
    nets routed again 539

``repair_design`` put 57 buffers on 21 nets (21 slew and 2 capacitance
misses on new nets), and ``repair_timing`` found only release 1.1's 10
endpoints under its 10 ps margin, all start paths, and changed nothing.
The new registers joined chains 5 to 12, one each, beside flops of their
own tree, so no lockup was added and the chains hold 822 to 824 flops. The
detailed route took 1,163 s and ended with 0 violations. The release's
stages then read::

    capture  before  setup SS   -34.0 ps  hold SS     9.1 ps  hold FF     3.5 ps  0 cells slower
    func     before  setup SS   -53.7 ps  hold SS     9.1 ps  hold FF     3.5 ps
    func     after   setup SS     5.6 ps  hold SS     3.2 ps  hold FF     3.5 ps  29 cells to SLVT

Of the 29 cells moved to SLVT, the sign-off's ``frozen`` check counts the
start cells among them as resized (below). The hold at SS fell from 9.1 to
3.2 ps with them and stayed positive.

Sign-off
--------

``make eco1-signoff-run`` (``signoff run signoff/gypsum_pnt_eco1.toml -j 8
--record``) took 7,032 s beside the views and ended::

    FAIL  electrical   21 of 25 items passed, 4127 s
            fail slew/func/SS: 1 pins over; worst eco1_cell_286/A1 0.3332 ns (at most 0.32)
    PASS  slack        84 of 84 items passed, 4133 s
    PASS  frozen       7 of 7 items passed, 527 s
            note: placement: frozen.except allows 233 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 1422 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL gypsum_pnt_eco1 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The same slew miss is reported in shift, capture and mbist. Every other
check passed, among them ``equiv`` (the layout against the patched
netlist), ``rtl`` (against the patched RTL), ``gatesim`` (the patched
bench on both netlists), ``crossings``, ``drc`` and ``lvs``. The ECO's
figures against its bounds::

    cells_added 414 (at most 672)    cells_removed 233 (at most 566)
    cells_resized 10 (at most 168)   cells_moved 0
    nets_rerouted 904 (at most 1,344)

The record run wrote the ECO's 14 figures to ``runs/signoff.csv`` beside
release 1.1's, which it left as they were.

The one miss is a slew: the new gate ``eco1_cell_286`` (an ``OA21x2`` of
the ``axil_rdata[1]`` cone, which reads the STATUS bit ``rx_sync``) sits in
``axil_regs`` 179 um west of ``ingress.rx_sync``, whose output net had no
buffered copy near it. The ECO stage timed the start's nets on their old
extraction, so the new branch of that net was not seen and
``repair_design`` left it.

A fix was tried after the sign-off run: the ECO stage timed every net on
the placement estimate, as release 1.1's repair stages do, without the
start's extraction. ``repair_design`` then upsized two start buffers on
touched nets, which overlapped their locked neighbours, and the stage
stopped::

    place26820 (BUFx16f_ASAP7_75t_R) overlaps _103590_/_161_ (MAJx2_ASAP7_75t_L)
    place26825 (BUFx12f_ASAP7_75t_R) overlaps _163048_ (NAND2x1_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

A second try held every start cell that drives a touched net as well. The
repair then stopped on RSZ-3006 again (``eco1_net_217``), since such a cell
can also be a load on another touched net, here the D pin of
``tracker_seq.cnt_grid_discard[1]``. Neither change was kept, and the
stage stays as run 21 ran it. Putting back the master of every start cell
that the repair resized, or one buffer on the long branch, is the next
try. The miss stands in ``signoff/pending`` with its figure.

Project scripts on the ECO
--------------------------

Every project script passed on run 21's database::

    eco1-signoff-scan        16 chains, 13,173 flops, shift and capture pass
    eco1-signoff-mbist       MBIST NETLIST PASS, all 11 macros pass clean, macro 5 alone
                             fails at address 0xa7 with the fault, 5124 cycles
    eco1-frozen              the committed [frozen] list equals the stage's own
    eco1-views-check         pass (0 problems, tolerance 10 ps), largest 2.7 ps
    eco1-clock-slew          pass, worst 84.7 / 61.8 / 60.5 ps at SS / TT / FF
    eco1-integration-figures pass
    eco1-signoff-bumps       pass
    eco1-signoff-targets     every target passes
    eco1-power-corners       72.17 / 82.00 / 102.11 mW at SS / TT / FF, static drop
                             1.61% on VDD and 1.28% on VSS at 1.25 times (limit 3%)

The views took 1,962 s beside the sign-off run.

Against run 20
--------------

==============================  ==========================  ==========================
figure                          run 20 (release 1.1)        run 21 (ECO 1)
==============================  ==========================  ==========================
setup SS / TT / FF, func        +5.6 / +166.4 / +233.2      +5.6 / +164.3 / +231.7
setup SS / TT / FF, capture     +5.6 / +166.4 / +233.3      +5.6 / +164.3 / +231.8
setup SS / TT / FF, mbist       +5.6 / +166.4 / +233.2      +5.6 / +164.3 / +231.7
setup SS / TT / FF, shift       +752.0 / +805.4 / +835.8    +751.7 / +803.8 / +834.9
hold SS / TT / FF, func         +10.0 / +8.2 / +3.5         +3.2 / +5.7 / +3.5
hold SS / TT / FF, shift        +10.0 / +8.2 / +3.5         +3.2 / +5.7 / +3.5
hold SS / TT / FF, capture      +10.0 / +8.2 / +3.5         +3.2 / +5.7 / +3.5
hold SS / TT / FF, mbist        +15.6 / +10.7 / +3.5        +3.2 / +5.7 / +3.5
core skew SS / FF (own)         67.7 / 46.2 ps              73.5 / 53.1 ps
worst clock tree pin SS/TT/FF   84.7 / 59.9 / 58.7 ps       84.7 / 61.8 / 60.5 ps
hold buffers                    8,514, 3.02%                8,528, 3.02%
logic cells (synthesized)       131,143                     130,718
placed standard cells           158,524                     158,705
cell area                       20,573 um2                  20,592 um2
routed utilization              52.1%                       52.1%
SLVT share                      0.27%                       0.29%
wire, vias                      909,344 um, 1,519,916       919,041 um, 1,525,410
workload power TT               81.96 mW                    82.00 mW
static drop, sign-off           1.29%                       1.29%
scan chains, lockups            822-823, 71                 822-824, 71
MBIST cycles                    5,124                       5,124
timing model, largest error     2.7 ps                      2.7 ps
==============================  ==========================  ==========================

Slacks are the sign-off's, in ps. The hold at SS fell from 9.1 to 3.2 ps
in every mode when the release's threshold-voltage stage moved 29 cells
to SLVT for setup (10 of them start cells, which the sign-off counts as
resized). Those hold paths were not read.

The core skew rose from 67.7 to 73.5 ps at SS and from 46.2 to 53.1 ps at
FF. The earliest register is still behind copy 4 of ``wide_macro[7]``'s
read gate (401.6 ps at SS). At FF the latest is now
``tracker_seq.pair_done`` (324.0 ps against 317.2), whose clock leaf took
two of the new registers; at SS the latest,
``pass_engine.estimator.accumulator[4].imaginary.tree_im[16]``, arrives
5.8 ps later than on run 20 with no new sink on its leaf, which was not
traced. The router moved wires beside the rerouted nets, and coupling
moves clock arrivals (``runs/15_run20_causes.rst``).

Not run
-------

``make signoff`` from a clean checkout, which would rebuild release 1.1
and then the ECO, was not run, so its time is not measured; the stages
here took 280 s (ECO stage), 1,163 s (route), about 8 minutes for
extraction, repair, fill and stream, 1,962 s for the views, and 7,032 s
for the sign-off run, against run 20's 6,710 s for release 1.1's flow. The
``--release`` run of the ECO configuration was not run, nor the sign-off
run of release 1.1's configuration after the split of its common settings
(``signoff/gypsum_pnt.common.toml``), whose checks the split does not
change. The four-state simulation was not run on the patched RTL.
