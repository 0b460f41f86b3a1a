Clock H-tree
============

Run 10 signed off with every path between two leaves paying about 124 ps
of OCV at setup, because the core tree's leaves sat 930 to 1,000 ps below
the pin and shared only the root. About half of that depth was delay that
lifted the early leaves to the latest one. This record follows the clock
rebuilt as a structure, from a probe on run 10's placement to two full
runs:

* run 12, ``make signoff`` from a clean clone of commit a7c93cc: the RTL
  of run 10, the tree of commit 35478cf (gate copies grouped by the shape
  of their loads, a ``BUFx12f`` at the end of each leaf chain) and the new
  hold repair in test mode (``9_test_hold``);
* run 13, ``make signoff`` from a clean clone of commit 956524f (the pass
  engine gated in one level), pulled to commit 586ae65 before the tree
  stage: the H-tree of commit 261fd24 and the test-mode hold repair.

Run 12 was stopped after its layout (no router violation, 888,621 um of
wire), before its views and sign-off, to leave the machine to run 13. Run
13 took the views, power and scan hand-off scripts of later commits before
its views step, and ran the sign-off command beside the views. Neither run
has the register changes of commit 7a39286.

The tree on run 10's placement
------------------------------

The first H-tree (six levels, 64 taps, gates split to 48 loads with a
local tree below each) was built on run 10's scan-stitched placement. The
leaf latencies before the balance, at SS with the placement estimate, by
what lies between the leaf and the trunk:

====================================  ======  ==============
leaves                                pins    latency (ps)
====================================  ======  ==============
no gate                                1,539  412 to 585
one gate                               4,959  450 to 656
two gates (pass engine units)          6,452  640 to 813
====================================  ======  ==============

The trunk itself worked as planned: every tap lay the same number of
buffers from the pin, and a free register 11 buffers down saw the clock
at 412 ps. But half of the registers sat two gates deep, behind the pass
engine's gate and then a unit's gate, and with the local trees below each
gate those leaves came 300 ps after the rest. The balance would have
lifted everything to 813 ps again. Two changes followed:

* the pass engine's units are gated in one level (commit 956524f), each
  unit's gate taking the engine's enable;
* gates are split to 16 loads and drive them directly as ``ICGx4``, with a
  local tree only where the loads span more than 40 um, and the trunk
  stops one level higher (32 taps of 32.4 x 64.8 um), since the taps then
  hold about 70 clock pins each.

With the second version on run 10's placement (still two gate levels in
that netlist), the repair after the tree ended at -63.8 ps (TNS -1.7 ns),
against -116.4 ps (TNS -2.3 ns) on run 10. The stage then stopped on an
unclocked register: the tree builder had cloned one gate copy and left the
clone's clock pin open. Open inputs of a gate clone now take the
original's nets, and this probe went no further.

Run 13's tree
-------------

.. figure:: 09_h_tree.png

   Run 13's clock distribution after the tree stage, drawn by
   ``flow/clock_tree_image.py`` and ``flow/clock_tree_draw.py``: the core
   H-tree by level, its 29 taps, the local trees, the 808 clock gates and
   the two test-mux trees. The leaf delay chains are not drawn.

The tree stage's own count: 62 H-tree buffers (29 of the 32 boxes held
clock pins and got a tap, the other three lie under macros), 464 local
tree buffers, 737 gate copies, 5,272 leaf delay buffers and 13,326
clock sinks.

On run 13's netlist, with every register at most one gate deep, the leaf
means before the balance spread from 406.9 to 618.9 ps, against 542.9 to
810.7 ps on run 12. The latest 26 pins were under the original gate of
``pass_engine.run_gate``, which kept its first group but stayed where
synthesis had put it, so its wire took repair buffers. Moving the original
gate amid its group too (commit 9504e82) gave, on run 13's placement,
407.1 to 576.9 ps before the balance and 555.5 to 587.4 ps after, with
3,833 delay buffers in place of 5,272. Run 13 itself was built before that
fix.

==================================  ================  ==============  ==============
tree stage, SS, placement estimate  run 10            run 12          run 13
==================================  ================  ==============  ==============
leaf means before the balance (ps)  605.6 to 951.5    542.9 to 810.7  406.9 to 618.9
balance target (ps)                 951.5             810.7           618.9
leaf means after the balance (ps)   927.1 to 1,003.8  782.2 to 830.6  596.5 to 629.3
leaf delay buffers                  1,365             1,128           5,272
``clk`` mean latency (ps)           946.0             806.7           615.3
``tck`` mean latency (ps)           962.1             809.3           846.8
==================================  ================  ==============  ==============

The ``tck`` registers reach from the TAP at the west end to the memory
collars 430 um away. Run 13 fed their H-tree from the mux at the west end
over two repeaters and 234 um, and the tree stood 232 ps below the core's
leaves. In functional mode that costs nothing, since ``tck`` is
asynchronous, but in test mode every path from a ``clk`` register into a
``tck`` register then needs that much hold delay: the test-mode repair
found 461 endpoints, worst -220.4 ps, and left -11.3 ps in its own count
(-6.7 ps after legalization)
with 186 buffers. The mux now moves to the centre of its registers' box
and takes its own clock from the pin over repeaters, so its tree needs no
feed (commit d737bef). On run 13's placement that put the ``tck`` mean at
673.9 ps against 574.0 ps for ``clk``, 100 ps below it in place of 232.
Through the repair and the test-mode hold stage on that placement, the
test-mode hold before its repair was -77.1 ps in place of -220.4 ps, and
the stage met its 10 ps margin (+7.5 ps after) on 297 endpoints with 962
buffers, where run 13 left -6.7 ps. That change is not in run 13. The
review of the clock change (design review document, section Clock tree
review) then pointed out that the delay after a mux can only add, so a
tree fed late stays late. Commit 237ebdf feeds each mux from the core tree
node within 80 um whose arrival puts its registers at the core's mean or
just before it. On run 13's placement the ``tck`` mux took ``clk`` from a
first-level repeater at 151.6 ps, and the ``tck`` and ``clk_axil`` means
came to 559.8 and 543.2 ps against 552.0 ps for ``clk``::

    test clock feed point: tck mux from clock_trunk_0_repeater at 151.6 ps, own tree 328.8 ps, clk mean 549.9 ps
    tck      mean latency 544.7 ps before, 559.8 ps after 1 delay buffers after each of 1 muxes

CI time
-------

CI took 65 minutes on a clean clone of commit 99f0253, 51 of them in the
flow through global placement. Global placement alone took 2,322 s on run
12 and 2,221 s on run 13. Its log carries no times, so the stage was run
once more on run 13's scan database with every line stamped as it was
written::

    01:32:23 [INFO GPL-0001] ---- Initialize GPL Main Data Structures
    01:32:38 [InitialPlace]  Iter: 20 conjugate gradient residual: 0.00003482
    01:33:22       260 |   0.6317 |  9.001799e+05 |  +15.52% |  2.75e-08 |
    01:33:22 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    01:33:49         0 |     +0.0% |       0 |       0 |             0 |    133468

The initial placement took 15 s and the first 260 Nesterov iterations 44
s. The first timing-driven iteration's ``repair_design`` then ran from
01:33:49 and had not printed its first progress line 28 minutes later, on
a machine loaded 18 to 26 deep on 15 cores, when it was stopped. Run 12's
log shows that this repair buffers 17,823 nets at an overflow of 0.63 and
the second one removes most of them again, and that the two Nesterov
phases together take 484 iterations. So nearly all of the stage is the two
timing-driven repairs, during which the process used about one core of the
four it was given.

CI now runs the bench (10 to 11 minutes) beside the flow instead of before
it. The repairs themselves are set by ``global_placement``'s
``-timing_driven_net_reweight_overflow`` and
``-keep_resize_below_overflow``. Either changes the placement of every run
after it, so neither was changed without a full run to judge it.

Run 13 through sign-off
-----------------------

Run 13 routed with no router violation (1,535,924 vias) and no overflow at
global routing. Global routing reported setup -53.6 ps (TNS -11.8 ns),
hold +1.9 ps, against -57.0 ps, -12.4 ns and -0.5 ps on run 12 with the
tree of commit 35478cf. Its worst path there was no longer a clock path
but a data path, ``solver.normalize.round_up`` to ``solver.wide_slot``,
with about 950 ps of logic after the launch register and 77 ps between
the launch and capture clocks, of which 26.5 ps came back as clock
reconvergence pessimism. On run 10 the same kind of path had 124 ps of
OCV between its clocks.

The views and their read-back, the feed points, the scan and memory test
simulations and the project's targets ran beside the sign-off command:

=======================  ===============================================  =============================
target                   run 13                                           run 10
=======================  ===============================================  =============================
core skew, flops and     61.5 ps at SS, 44.4 ps at FF (each corner on     126.3 ps at SS, 98.1 ps at FF
latches                  its own SPEF)                                    (SS SPEF at both)
hold buffers             4.22% of cell area (12,189 buffers)              7.18% (21,233)
SLVT share               0.44% of cells                                   1.08%
chains                   16 of 825 or 826 flops (0.12%), 83 lockups       0.12%, 96 lockups
scan wire                3.64% of routed signal wire                      4.02%
memory test              5,124 cycles, fault read back at 0xa7            the same
utilization              52.8%                                            53.5%
scan shift               16 chains pass, capture protocol pass            16 chains pass
=======================  ===============================================  =============================

The kit has one set of extraction rules, so the SS and FF SPEF files hold
the same parasitics, and the skew at each corner differs only by the cell
views. Over every clock pin, the clock gates' included, the skew is 190.9
ps at SS, because each gate's clock pin sits a gate's delay above its
registers by design.

The read-back of the views failed as on run 10, by less: the timing
models read optimistic against the flat netlist by up to 71.1 ps at setup
and 179.9 ps at hold at SS (86.0 and 250.5 ps on run 10).

Hold ECO on run 13
------------------

``flow/eco_hold.tcl`` was run on run 13's routed database beside the
sign-off command. Its own extraction reproduced the sign-off's functional
figures::

    before       SS  hold   -16.8 ps  setup   -53.2 ps
    before       FF  hold    -4.8 ps  setup   208.0 ps
    after hold   SS  hold   -28.7 ps  setup   -53.2 ps
    after setup  SS  hold   -28.7 ps  setup   -28.9 ps

The hold repair found 60 endpoints but inserted two buffers and stopped
(RSZ-0064), with a new worst endpoint at a collar's write data, and the
sizing that followed took setup to -28.9 ps. The incremental detailed
route then reported 13,661 connectivity breaks on nets that the ECO had
not touched (``checkConnectivity break, net axil_araddr[7]``) and was
stopped. The script reads no routing guides before
``global_route -start_incremental``, which is the first thing to look at.
The ECO is therefore still no stage of the flow.

Clock slew on run 13
--------------------

Sign-off's ``clocks`` check found 193 of 13,315 register clock pins over
the 60 ps slew limit at TT, worst 164.9 ps at
``pass_engine.reequalizer.gain_out[6]`` (246 pins and 191.9 ps on run 10).
Timed again on run 13's routed database with the sign-off's TT SPEF, all
193 pins lie on 13 nets, each driven directly by an original clock gate
(12 of them) or by a repair buffer behind one, across 45 to 108 um: the
gate kept its first group of loads but stayed where synthesis had put it.
No pin behind a gate copy was over the limit. At the placement estimate the
same tree showed no pin over 60 ps (worst 54.8 ps), so the estimate does
not predict this. Commit 9504e82 moves the original gate amid its group,
and commit cd58e78 halves any group wider than 30 um end to end. With
both, on run 13's placement, the tree stage made 869 gate copies, and the
balance target fell from 576.9 to 552.5 ps with 3,452 delay buffers.

Sign-off of run 13
------------------

The command ran with ``--record`` in 6,671 s::

    SIGNOFF FAIL gypsum_pnt (not signed off): 24 passed; failed: crossings;
    open: rtl, slack, clocks; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Worst slack in ns, setup and hold, against run 10:

=======  ======  ==================  ==================
mode     corner  run 13              run 10
=======  ======  ==================  ==================
func     SS      -0.0532 / -0.0168   -0.1197 / -0.0202
func     TT      +0.1419 / -0.0088   +0.0613 / -0.0158
func     FF      +0.2117 / -0.0048   +0.1569 / -0.0182
capture  SS      -0.0887 / -0.0063   -0.1228 / -0.1145
capture  TT      +0.1402 / -0.0019   +0.0606 / -0.0939
capture  FF      +0.2104 / -0.0042   +0.1574 / -0.0866
shift    SS      +0.9277 / -0.0270   +0.7830 / -0.1145
shift    TT      +0.9519 / -0.0220   +0.8076 / -0.0939
shift    FF      +0.9642 / -0.0213   +0.8263 / -0.0866
=======  ======  ==================  ==================

The mbist mode equals func in both runs. The func setup miss (129
endpoints) is an estimator multiplier stage, and the capture miss is
``tap.mbist_start_groups`` launching into ``mbist.cycles`` from the ``tck``
tree that stood 232 ps below the core's leaves. The func hold misses are
the statistics read data into ``axil_regs``, a crossing from ``clk`` to
``clk_axil``, and the shift hold misses the path from ``scan_in[2]`` into a
collar flop. The other figures:

======================  ===================================  ===================
figure                  run 13                               run 10
======================  ===================================  ===================
mean clock arrival      527 ps at SS, 315 ps at FF           862 ps, 515 ps
(``clk``, func)
clock slew at TT        193 pins over 60 ps, worst 164.9 ps  246, 191.9 ps
power at TT             87.34 mW (clock network 23.03 mW)    81.96 mW (17.19 mW)
static drop             1.27% VDD, 1.17% VSS                 1.22%, 1.07%
routed wire             879,787 um, 1,535,924 vias           905,267 um
cells                   131,357 synthesized, 164,747 placed  131,880, 171,467
cell area               21,070 um2, 52.8% utilization        53.5%
``rtl``                 323 registers, 22 macro inputs       the same
``crossings``           one synchronizer with a lockup       pass
======================  ===================================  ===================

The clock network's power rose by 5.8 mW with the gate copies and the leaf
delay chains, and the figures above it are explained in the sections on
the tree, the slew and the ECO. Not run on run 13: ``signoff run
--release``, the hold ECO as a stage, and a second routed run with the
fixes that run 13's reports called for (commits be8958a, ca9f9a7, 9504e82,
d737bef and cd58e78).
