Run 23: ECO 2 on release 1.2 (release 1.3)
==========================================

Run 23 is ECO 2 on run 22's routed database, rebuilt for it on this machine
from an empty build folder: ``make flow-final`` (release 1.1, 6,246 s),
``make eco1-flow`` (release 1.2, same stage reports as run 22), then ECO
2's stages. ECO 2 gates ``eq_tvalid``, ``axil_bvalid`` and ``axil_rvalid``
with the registered resets alone and has the TAP take the memory test's
done and busy only when two synchronized samples agree
(``eco/eco2/rtl.patch``; design review E2-1 to E2-4).

The change
----------

The comparison against release 1.2's netlist (``scripts/eco_cones.py``)
reads::

    registers renamed to the start's names 138
    registers of the start without a match 0
    registers added 4
    register pins compared by proof in tap core_reset axil_reset 203
    registers changed 115
    outputs changed eq_tvalid axil_bvalid axil_rvalid
    cone cells 404

The 115 changed registers are the TAP data register bits that capture
MBIST_RESULT, whose cones now read the held done. The comparison now also
handles a changed output: its new cone drives the buffer beside the pin.
The last stage of each reset synchronizer (``rst_held_n`` in release 1.2's
netlist, ``stage2`` in the patched one) is matched by its logic and keeps
its layout name.

ECO stage and route
-------------------

The first run of the stage stopped at its placement check::

    [WARNING DPL-0005] Overlap check failed (1).
     place26801 (BUFx6f_ASAP7_75t_L) overlaps pass_engine.estimator.z_count\[4\]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

``repair_timing`` had sized up ``place26801``, a buffer of the core reset's
tree that the new ``eq_tvalid`` gate reads through, from ``BUFx3`` to
``BUFx6f`` for the output path (``eq_tvalid`` at -17.8 ps on the estimate
before the repair), and the locked cell no longer fitted its site. The
stage now frees only a sized-up start cell that overlaps a neighbour, lets
the detailed placement move it to the nearest legal site (0.216 um, four
sites, for ``place26801``), routes its nets
again and names it in the frozen list (commit 93c0b82). ECO 1 has no such
cell, so its stage gives the same database as before. From
``build/eco2/flow/reports/eco_patch.txt``::

    cells added by the edits 408, of which registers 4
    cells removed 596
    new gate inputs moved to a nearer buffered copy 80
    branch buffer on net26866 for 4 new loads, the farthest 107.2 um away
    branch buffers 1
    edited  setup SS     5.6 ps  hold SS    -6.0 ps  hold FF   -16.7 ps
    delay cells after repair_timing 9
    moved place26801, sized up to BUFx6f_ASAP7_75t_L, from 272970 52650 to 272754 52650
    start cells sized up and moved 1
    repaired setup SS     5.6 ps  hold SS    -6.0 ps  hold FF   -16.7 ps
    nets routed again 749

The stage times the ``clk`` and ``clk_axil`` crossings with 63 and 68 ps
of hold uncertainty (the constraints' 38 and 43 ps plus 25 ps), so its
worst hold figures above are those crossings read with 25 ps more than
sign-off uses, on untouched paths. No touched endpoint was left under
10 ps of hold at that uncertainty (no "hold left" line in the report).
``repair_design`` put 70 buffers on 7 new nets and sized 10 cells, and
``repair_timing`` sized 4. The new registers took the ``tck`` leaves of
``tap.busy_sync.stage`` (3.8 to 4.3 um away) and joined chains 0 to 3, one
each, between ``tck`` flops, so the chains hold 822 to 824 flops as on run
22.

The make step of the stage took 37.9 minutes of wall time, of which
ECO 2's stage took 290 s by its own timer. The step's log shows where the
rest went: it began with ECO 1's stage, detailed route, fill, stream and
picture, because ``flow/eco_patch.tcl``, changed for the overlapping start
cell, is an input of ECO 1's stage too, so make rebuilt ECO 1 before ECO 2
could start. The rebuilt ECO 1 stage printed its earlier report line for
line, with the new line "start cells sized up and moved 0" added, and its
picture's unit table was unchanged. ECO 2's detailed route took 1,293 s
with 0 violations, and the release's stages then read::

    test mode  after   setup SS   5.6 ps  hold SS   3.2 ps  hold FF   2.7 ps  54 cells slower
    func       before  setup SS   5.6 ps  hold SS   3.2 ps  hold FF   2.9 ps
    func       after   setup SS   5.6 ps  hold SS   3.2 ps  hold FF   2.9 ps  0 cells to SLVT

``make eco2-flow`` took 1,787 s from the stage's database to the stream.

Sign-off
--------

``make eco2-signoff`` ran the sign-off run with ``--record`` beside the
views, the netlist simulations and the project's checks, then the power at
each corner and the targets; all 13 steps passed (11,600 s in all, the
sign-off run 10,165 s with the views and the capture proof beside it)::

    PASS  frozen       7 of 7 items passed, 478 s
    PASS  equiv        6 of 6 items passed, 1058 s
    PASS  crossings    13 of 13 items passed, 2291 s
    PASS  electrical   25 of 25 items passed, 6462 s
    PASS  slack        84 of 84 items passed, 6471 s
    PASS  routing      6 of 6 items passed, 9854 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gypsum_pnt_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record run wrote ECO 2's figures to ``runs/signoff.csv`` (commit
f27a05c). The ``--release`` run then read the same database with the same
configuration on commit 28d95be, as ``signoff run
signoff/gypsum_pnt_eco2.toml -j 8 --release`` (the command of ``make
eco2-signoff-run RELEASE=1``, with an output folder of its own so that the
record run's reports stayed for the power script). It ran alone on the
machine for most of its 8,120 s and ended::

    PASS  frozen       7 of 7 items passed, 380 s
    PASS  mutants      2 of 2 items passed, 2704 s
    PASS  slack        84 of 84 items passed, 5394 s
    PASS  clocks       32 of 32 items passed, 7991 s
    PASS  routing      6 of 6 items passed, 8102 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gypsum_pnt_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the record's (setup 5.61 ps, hold 2.66 ps, power
82.007 mW, cell area 20,594 um2). ECO 2's size against its bounds, from
the record run's report::

    cells_added 488 (at most 816)    cells_removed 596 (at most 994)
    cells_resized 19 (at most 204)   cells_moved 1 (place26801)
    nets_rerouted 1,456 (at most 1,632)

Project scripts on the ECO, all passing in the same lane: scan shift (16
chains of 822 to 824 flops, 13,177 scan flops), MBIST netlist simulation
(5,124 cycles, 0 tdo mismatches over 737 ``tck`` cycles, the planted fault
of macro 5 found at ``0xa7``), the frozen list, the views' read-back, the
clock slew (worst 84.7 / 60.4 / 59.2 ps at SS / TT / FF over 22,390 pins),
the integration figures, the feed points, release 1.2's capture proof on
the patched TAP (PASS in 3,085 s), workload power 72.18 / 82.01 / 102.12 mW
at SS / TT / FF with a static drop of 1.61% on VDD and 1.28% on VSS at 1.25
times, and the targets (SLVT 0.29%, skew 72.9 ps at SS and 52.8 ps at FF,
hold buffers 8,373 at 2.96%, chains 0.24%, scan wire 3.37%, utilization
52.1%).

Against run 22
--------------

==============================  ==========================  ==========================
figure                          run 22 (release 1.2)        run 23 (release 1.3)
==============================  ==========================  ==========================
setup SS / TT / FF, func        +5.6 / +164.8 / +232.1      +5.6 / +164.5 / +231.3
setup SS / TT / FF, capture     +5.6 / +164.8 / +232.1      +5.6 / +164.7 / +231.5
setup SS / TT / FF, mbist       +5.6 / +164.8 / +232.1      +5.6 / +164.5 / +231.3
setup SS / TT / FF, shift       +751.2 / +804.3 / +835.2    +750.6 / +804.2 / +835.1
hold SS / TT / FF, func         +3.2 / +5.7 / +3.5          +3.2 / +5.7 / +2.9
hold SS / TT / FF, capture      +3.2 / +5.7 / +3.5          +3.2 / +5.7 / +2.7
hold SS / TT / FF, mbist        +3.2 / +5.7 / +3.5          +3.2 / +5.7 / +2.9
hold SS / TT / FF, shift        +3.2 / +5.7 / +3.5          +3.2 / +5.7 / +2.7
core skew SS / FF (own)         72.7 / 52.7 ps              72.9 / 52.8 ps
worst clock tree pin SS/TT/FF   84.7 / 60.5 / 59.2 ps       84.7 / 60.4 / 59.2 ps
hold buffers                    8,528, 3.02%                8,373, 2.96%
placed standard cells           158,709                     158,601
cell area                       20,593 um2                  20,594 um2
routed utilization              52.1%                       52.1%
SLVT share                      0.29%                       0.29%
workload power SS / TT / FF     72.17 / 82.00 / 102.11 mW   72.18 / 82.01 / 102.12 mW
static drop at 1.25 times       1.61% / 1.28%               1.61% / 1.28%
scan chains, lockups            822-824, 71                 822-824, 71
MBIST cycles                    5,124                       5,124
==============================  ==========================  ==========================

Hold at FF fell from 3.5 to 2.7 ps in capture and shift, on the path from
``mbist.cycles[13]`` to ``tap.dr_shift[15]`` through ECO 2's gates, and to
2.9 ps in func and mbist on a scan link. The stage's delay cells act only
on touched endpoints under 10 ps at its own uncertainty, so the untouched
``clk`` to ``clk_axil`` hold paths were not repaired again: their margin
beyond the pin skew window is 19.0 / 11.9 / 8.3 ps at SS / TT / FF (run
22: 20.6 / 13.0 / 9.1). The hold buffer count
fell by 155, with 596 cells removed; which of the removed cells were hold
buffers was not read.
