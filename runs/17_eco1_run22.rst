Run 22: ECO 1 with branch buffers (release 1.2)
================================================

Run 22 is ECO 1 on run 20's routed database again, with the one change to
the ECO stage that run 21's slew miss called for (run 21's record, section
Sign-off). The patches, the synthesis, the comparison and the edit list are
run 21's, unchanged; ``flow/eco_patch.tcl`` (commit b19c125) ran from
``make build/eco1/flow/10_grt.odb``, and ``make eco1-flow`` then ran the
detailed route and release 1.1's extraction, threshold-voltage repair,
fill and stream stages on the ECO's folder. It is not a run of ``make
signoff`` from an empty folder: release 1.1's folder (run 20) was the one
left by the last session, whose stage hashes make found unchanged.

The change
----------

The ECO stage times a start net on the start's extraction, which has no
wire to a load that the edits added. A new gate far from the start cell
that drives it therefore hangs a branch on the start net that the repair
cannot see (run 21: ``eco1_cell_286/A1``, 216 um from ``ingress.rx_sync``,
0.3332 ns of slew at SS). The stage now moves every new load of a start net
behind one ``BUFx4f`` beside the driver wherever one of those loads lies
more than 100 um away, and the buffer's net is new and timed on the
placement estimate like the other new nets. On run 21's routed database
the three start nets with a new load beyond 100 um read 244 to 333 ps of
slew at SS at those loads, and no start-driven new load nearer than that
read more than 233 ps, which set the bound. From
``build/eco1/flow/reports/eco_patch.txt``::

    branch buffer on net3 for 3 new loads, the farthest 129.2 um away, now on eco1_branch_net_142857
    branch buffer on net42389 for 2 new loads, the farthest 122.0 um away, now on eco1_branch_net_242858
    branch buffer on _000522_ for 1 new loads, the farthest 216.4 um away, now on eco1_branch_net_342859
    branch buffers 3

``net3`` is the input buffer of an AXI4-Lite address bit, ``net42389`` a
hold buffer's output and ``_000522_`` the output of ``ingress.rx_sync``.
``insert_buffer`` appends a number to the names that it is given, so run
21's stage had looked up its delay cells' nets by a name that did not
exist and left them out of the touched nets. The stage now takes a new net
from one of its loads, so the 21 delay-cell nets and the 3 branch nets are
counted as touched (563 nets against run 21's 539) and a second round of
delay cells can reach a pin that the first left short.

ECO stage and route
-------------------

::

    cells added by the edits 336, of which registers 8
    cells removed 233
    new gate inputs moved to a nearer buffered copy 72
    branch buffers 3
    edited  setup SS     5.6 ps  hold SS   -30.7 ps  hold FF   -52.7 ps
    delay cells after repair_timing 21
    repaired setup SS     5.6 ps  hold SS    10.0 ps  hold FF     3.5 ps
    nets routed again 563

``repair_design`` put 57 buffers on 21 new nets, as in run 21. The new
registers took the same clock leaves and chain links as in run 21, and the
``[frozen]`` list that the stage wrote equals the committed one. The stage
took 170 s and the detailed route 872 s, ending with 0 violations. The
release's stages then read::

    capture  before  setup SS   -29.9 ps  hold SS     9.6 ps  hold FF     3.5 ps  0 cells slower
    func     before  setup SS   -49.4 ps  hold SS     9.6 ps  hold FF     3.5 ps
    func     after   setup SS     5.6 ps  hold SS     3.2 ps  hold FF     3.5 ps  29 cells to SLVT

Extraction took 48 s, the test-mode stage 93 s and the final stage 132 s;
``make eco1-flow`` took 1,191 s in all, and the views 1,426 s beside the
first sign-off run.

Sign-off
--------

The first sign-off run of run 22 (``make eco1-signoff-run``, with
``--record``) found no pin over any electrical limit and failed only on the
stale pending row::

    FAIL  electrical   25 of 26 items passed, 3568 s
            fail pending/slew/*: nothing fails under the pending row gypsum_pnt_eco1:electrical:slew/*: remove the row

It was stopped there, the row was taken out of ``signoff/pending``, and
``make eco1-signoff`` (commit 2f4de33) ran the sign-off run again beside
the views' checks, then the power at each corner and the targets. It took
about 6,400 s in all, and the sign-off run 6,190 s::

    PASS  frozen       7 of 7 items passed, 244 s
            note: placement: frozen.except allows 233 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 1122 s
    PASS  electrical   25 of 25 items passed, 3448 s
    PASS  slack        84 of 84 items passed, 3451 s
    PASS  routing      6 of 6 items passed, 6167 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gypsum_pnt_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record run wrote the ECO's 14 figures to ``runs/signoff.csv``
(commit d76e6eb), which the ``--release`` run then compared:

``make eco1-signoff-run RELEASE=1`` (``signoff run signoff/gypsum_pnt_eco1.toml -j 8
--release``) on commit d76e6eb ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gypsum_pnt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took about 5,960 s (routing, the last check, ended at 5,955 s).

The ECO's figures against its bounds, from the ``--release`` run's
report::

    cells_added 418 (at most 672)    cells_removed 233 (at most 566)
    cells_resized 10 (at most 168)   cells_moved 0
    nets_rerouted 912 (at most 1,344)

Release 1.1's configuration passed ``--release`` again on commit 3109239,
with run 20's database and record, after its common settings had moved to
``signoff/gypsum_pnt.common.toml`` (5,782 s)::

    SIGNOFF PASS gypsum_pnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project scripts on the ECO
--------------------------

Every project script passed on run 22's database, in ``make
eco1-signoff``::

    eco1-signoff-scan        16 chains, 13,173 flops, shift and capture pass (154 s)
    eco1-signoff-mbist       MBIST NETLIST PASS, all 11 macros pass clean, macro 5 alone
                             fails at address 0xa7 with the fault, 5124 cycles (154 s)
    eco1-frozen              the committed [frozen] list equals the stage's own
    eco1-views-check         pass (0 problems, tolerance 10 ps), largest 2.7 ps (233 s)
    eco1-clock-slew          pass, worst 84.7 / 60.5 / 59.2 ps at SS / TT / FF (354 s)
    eco1-integration-figures pass (91 s)
    eco1-signoff-bumps       pass
    eco1-power-corners       72.17 / 82.00 / 102.11 mW at SS / TT / FF, static drop
                             1.61% on VDD and 1.28% on VSS at 1.25 times (limit 3%)
    eco1-signoff-targets     every target passes: SLVT 0.29%, skew 72.7 ps at SS and
                             52.7 ps at FF, hold buffers 8,528 at 3.02%, chains 0.24%,
                             scan wire 3.38%, 5,124 MBIST cycles, utilization 52.1%

The four-state simulation of the patched RTL (``make eco1-fourstate``)
passes. CI on a clean clone of commit 2f4de33, with an empty home folder,
passed 9 of 9 steps in 19.7 minutes beside the sign-off run.

Causes read on run 22
---------------------

Hold at SS is 3.2 ps in every mode (run 20: 10.0). The sign-off's worst
hold path at SS is the scan link from ``ingress.soft_drop`` straight into
``pass_engine.estimator.unit[1].multiplier.product_re[6]/SI``. The
release's threshold-voltage stage, run on the ECO's folder, moved
``ingress.soft_drop`` from ``SDFHx3_ASAP7_75t_R`` (its master on run 20 and
in the ECO stage's database) to ``SDFHx3_ASAP7_75t_SL`` for setup on its
paths into the new counter cone; its faster clock-to-output took the link
from 9.6 to 3.2 ps, and the stage's hold pass, which acts under 2 ps, left
it (design review, E1-9).

The core skew's latest register at SS,
``pass_engine.estimator.accumulator[4].imaginary.tree_im[16]``, arrives at
524.5 ps against 519.5 ps on run 20, read with the func constraints on each
run's SS SPEF. The whole 5.0 ps lies in three H-tree trunk stages::

    net driven by        run 20            run 22
    clock_trunk_0        28.53 fF  43.86   31.50 fF  44.23 ps
    clock_trunk_0_0      11.64 fF  43.26   12.42 fF  46.79 ps
    clock_trunk_0_0_1    17.80 fF  28.91   18.76 fF  29.71 ps

Their wires have the same number of wire entries on both databases (82, 73
and 71), so the added capacitance is coupling to nets that the ECO routed
beside them. The spacing rule on the H-tree nets listed for the next base
revision (``runs/15_run20_causes.rst``) would also hold it.

Against run 20
--------------

==============================  ==========================  ==========================  ==========================
figure                          run 20 (release 1.1)        run 21 (ECO 1, failed)      run 22 (release 1.2)
==============================  ==========================  ==========================  ==========================
setup SS / TT / FF, func        +5.6 / +166.4 / +233.2      +5.6 / +164.3 / +231.7      +5.6 / +164.8 / +232.1
setup SS / TT / FF, capture     +5.6 / +166.4 / +233.3      +5.6 / +164.3 / +231.8      +5.6 / +164.8 / +232.1
setup SS / TT / FF, mbist       +5.6 / +166.4 / +233.2      +5.6 / +164.3 / +231.7      +5.6 / +164.8 / +232.1
setup SS / TT / FF, shift       +752.0 / +805.4 / +835.8    +751.7 / +803.8 / +834.9    +751.2 / +804.3 / +835.2
hold SS / TT / FF, func         +10.0 / +8.2 / +3.5         +3.2 / +5.7 / +3.5          +3.2 / +5.7 / +3.5
hold SS / TT / FF, capture      +10.0 / +8.2 / +3.5         +3.2 / +5.7 / +3.5          +3.2 / +5.7 / +3.5
hold SS / TT / FF, mbist        +15.6 / +10.7 / +3.5        +3.2 / +5.7 / +3.5          +3.2 / +5.7 / +3.5
hold SS / TT / FF, shift        +10.0 / +8.2 / +3.5         +3.2 / +5.7 / +3.5          +3.2 / +5.7 / +3.5
core skew SS / FF (own)         67.7 / 46.2 ps              73.5 / 53.1 ps              72.7 / 52.7 ps
worst clock tree pin SS/TT/FF   84.7 / 59.9 / 58.7 ps       84.7 / 61.8 / 60.5 ps       84.7 / 60.5 / 59.2 ps
hold buffers                    8,514, 3.02%                8,528, 3.02%                8,528, 3.02%
logic cells (synthesized)       131,143                     130,718                     130,718
placed standard cells           158,524                     158,705                     158,709
cell area                       20,573 um2                  20,592 um2                  20,593 um2
routed utilization              52.1%                       52.1%                       52.1%
SLVT share                      0.27%                       0.29%                       0.29%
wire, vias                      909,344 um, 1,519,916       919,041 um, 1,525,410       919,189 um, 1,525,460
workload power TT               81.96 mW                    82.00 mW                    82.00 mW
power SS / FF (own)             72.14 / 102.06 mW           72.17 / 102.11 mW           72.17 / 102.11 mW
static drop, sign-off           1.29%                       1.29%                       1.29%
scan chains, lockups            822-823, 71                 822-824, 71                 822-824, 71
MBIST cycles                    5,124                       5,124                       5,124
timing model, largest error     2.7 ps                      2.7 ps                      2.7 ps
cells added / removed           -                           414 / 233                   418 / 233
cells resized / moved           -                           10 / 0                      10 / 0
nets rerouted                   -                           904                         912
coverage lines / branches       99.2% / 95.3%               99.2% / 95.4%               99.2% / 95.4%
mutants all / control           29 of 30 / 17 of 20         29 of 30 / 17 of 20         29 of 30 / 17 of 20
==============================  ==========================  ==========================  ==========================

Slacks are the sign-off's, in ps; run 21's are from its failed record run.

Not run
-------

``make signoff`` from a clean checkout was not run on release 1.2, so its
time is not measured; README, section Open items, gives the estimate from
the stage times above.
