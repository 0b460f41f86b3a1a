Hold at the scan inputs and slew on held nets
=============================================

Run 17 (release 1.0) failed sign-off on two checks of the design, hold at
FF and slew at SS, TT and FF. Run 18 is ``make signoff`` on a clean clone
of commit 4fff34d, whose build took run 17's stages through the clock tree,
which had the same input hashes, and ran from the repair after the tree.
The sign-off command's ``--release`` run was started beside it on the same
commit, with the synthesized netlist, routed database and GDS copied from
run 18's build.

The misses of run 17
--------------------

Sign-off of run 17, every mode::

    FAIL  electrical   13 of 25 items passed, 4731 s
    FAIL  slack        80 of 84 items passed, 4735 s

and in ``timing/func/SS/max_slew.rpt``::

    tck_clock_mux.and_or/B2                 0.320000    0.612794   -0.292793 (VIOLATED)
    axil_clock_mux.and_or/B2                0.320000    0.564673   -0.244673 (VIOLATED)
    _184926_/Y                              0.320000    0.563083   -0.243083 (VIOLATED)
    _128811_/A                              0.320000    0.329040   -0.009040 (VIOLATED)

The flow's own timing, read on run 17's routed database and extraction
with the sign-off constraints, gave the same hold figure (-3.211 ps at FF,
13 endpoints in func), so the experiments below were judged with it.

Slew on nets that case analysis holds
-------------------------------------

``_184926_`` is the ``INVx1`` that inverts ``test_mode`` for the select
pins of both test clock muxes, 225 um apart since the muxes moved to the
centre of their registers. On run 17's database after the repair stage its
net still read 0.607 ns at SS on the placement estimate. Repair runs with
the flow's constraints, which hold ``test_mode`` low, and
``repair_design`` leaves alone every net that case analysis holds
constant. Run again on that database it found nothing on the net as
before, and nothing either with the muxes' ``dont_touch`` taken off. With
``test_mode`` free it found three slew violations, changed the inverter to
``INVx2`` and put a ``BUFx12f`` wire buffer in front of the far mux::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 4 buffers in 3 nets.

Both electrical repairs (after the tree and at global routing) now run
with ``test_mode`` free, and set its case again after (commit 32c7c6f).

Slew on dense nets
------------------

``_128811_`` is a load of ``net28019``, a ``BUFx10`` with 106 loads in 13
x 15 um of the compensator. Its driver pin read 74 ps at SS on the
extraction and its far loads 0.329 ns, against 0.107 ns on the placement
estimate. The 314 resistors of its routed tree add up to 9.8 kohm. On the
same database the worst load slew of every net above 32 loads read:

==============  ======  ==========================  ========================
loads           nets    worst load, extracted (SS)  worst ratio to estimate
==============  ======  ==========================  ========================
33 to 63        759     0.284 ns                    2.5
64 to 95        216     0.278 ns                    2.6
96 and more     2       0.329 ns                    3.1
==============  ======  ==========================  ========================

The estimate that every repair works from misses the resistance of dense
local wiring, and the misjudged nets are the large ones. The two electrical
repairs now hold a fanout limit of 64 (commit 32c7c6f). On run 18 the
repair after the tree found 88 fanout violations, 16 slew and 3
capacitance violations, and put 954 buffers on 103 nets (run 17: 275
buffers on 14 nets). Its setup repair still ended at +5.2 ps on the
estimate (run 17: +0.1 ps).

Hold at the scan inputs
-----------------------

All 13 functional misses at FF were a flop output straight into the next
flop's scan input, with the capture clock up to 55 ps later than the
launch, for example::

    0.2521 ^ pass_engine.estimator.unit[1].schedule.b[23]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    0.3118 v pass_engine.estimator.unit[4].multiplier.ir_high[20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.3075 ^ pass_engine.estimator.unit[4].multiplier.ir_high[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0032   slack (VIOLATED)

The finish stage's hold swap never touched a flop, and there was no other
cell on these paths. Swapping one flop at a time on run 17's database:

=======================================================  =========  ============  ===========  ===========
path                                                     before     launch to     capture to   capture to
                                                                    RVT           SLVT         RVT
=======================================================  =========  ============  ===========  ===========
``schedule.b[23]`` to ``ir_high[20]``                    -3.2 ps    +10.4 ps      -7.0 ps      -1.0 ps
``rx_skid.skid_data[85]`` to ``[82]``                    -2.4 ps    +6.0 ps       -4.0 ps      -4.1 ps
``collar.access_wdata[19]`` to ``[22]``                  -2.0 ps    +6.5 ps       -3.1 ps      -2.6 ps
=======================================================  =========  ============  ===========  ===========

The hold swap now also slows the launching flop where its own data and
scan inputs keep 25 ps of setup and 3 ps of hold. The first version
left hold at -3.2 ps, because the swap read each path from its second
point and so never saw the flop's output, and with a floor of 10 ps on the
inputs' hold it reached -2.0 ps.

Hold in the test modes alone
----------------------------

Shift and capture had 14 more misses at FF that func does not time, from
the collars' fail addresses into the TAP data register (up to -3.2 ps),
which in test mode is clocked by ``clk`` through the ``tck`` mux. Two
changes answer them. The test-mode hold repair gives the 296 clock pins
behind the two test muxes 18 ps of hold uncertainty (commit 32c7c6f): on
run 18 it found 269 endpoints and added 331 buffers (run 17: 77 and 120).
The finish stage's hold swap runs first under the capture constraints
(``flow/test_vt.tcl``), then the setup swap and the hold swap under func
(commit 1396d97). On run 17's routed database the two passes gave, in the
flow's own timing:

=========  ===========  ===========  ===========
mode       setup SS     hold SS      hold FF
=========  ===========  ===========  ===========
func       +5.6 ps      +14.3 ps     +2.1 ps
mbist      +5.6 ps      +14.3 ps     +2.1 ps
capture    +5.6 ps      +14.3 ps     +2.1 ps
shift      +735.9 ps    +14.3 ps     +2.1 ps
=========  ===========  ===========  ===========

with 141 cells slowed in capture mode and 7 in func.

Run 18
------

The route took 1,465 s and ended with no violation. In the finish stage::

    capture  before  setup SS   -26.4 ps  hold SS     6.3 ps  hold FF    -6.2 ps
             after   setup SS   -26.4 ps  hold SS    10.1 ps  hold FF     2.1 ps  35 cells slower
    func     after   setup SS     7.5 ps  hold SS    10.1 ps  hold FF     1.0 ps  361 cells to SLVT
             after   setup SS     7.5 ps  hold SS    10.1 ps  hold FF     2.1 ps  1 cells slower

Read again in each mode on its final database and extraction, the flow's
own timing gave setup +7.5 ps at SS in func and capture, +738.2 ps in
shift, hold +10.1 ps at SS and +2.1 ps at FF in every mode, and no pin
over the slew limit at SS or FF.

The sign-off command's ``--record`` run on it::

    PASS  electrical   25 of 25 items passed, 3645 s
    PASS  slack        84 of 84 items passed, 3649 s
    SIGNOFF PASS gypsum_pnt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst hold path at FF in every mode is a scan path between two
collars, +2.1 ps, and its worst setup path at SS a multiplier operand,
+7.5 ps::

    hold/func/FF   0.002121 ns (at least 0), buffer_memories.wide_macro[0].memory.collar.access_wdata[10]$_SDFF_PN0_/QN
                   to buffer_memories.wide_macro[1].memory.collar.access_wdata[17]$_SDFF_PN0_/SI
    setup/func/SS  0.007457 ns (at least 0), pass_engine.estimator.unit[1].schedule.a[18]$_DFF_P_/QN
                   to pass_engine.estimator.unit[1].multiplier.ir_low[23]$_DFF_P_/D
    slew/func/FF   0 pins over; worst _168733_/B 0.3194 ns (at most 0.32)

The ``--release`` run ran in a second clone of commit 4fff34d with
run 18's synthesized netlist, routed database and GDS copied in (equal
SHA-256). The record run's ``runs/signoff.csv`` (commit 0924cf4) was
copied into that clone about half an hour before the release run reached
its comparison::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gypsum_pnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the rest of ``make signoff``, the views, the netlist scan and MBIST
simulations, the feed-point check, the workload power and the seven
targets of ``scripts/check_targets.py`` pass, and ``make views-check``
fails on the timing models as on run 17 (``signoff/pending``, row
``views_model``).

=============================  ===================  ===================
figure                         run 17               run 18
=============================  ===================  ===================
setup, worst mode at SS        +5.6 ps              +7.5 ps
hold at SS, every mode         +10.6 ps             +10.1 ps
hold at TT, every mode         +3.8 ps              +8.2 ps
hold at FF, every mode         -3.2 ps              +2.1 ps
pins over 0.32 ns at SS        23                   0
worst slew at SS, TT, FF (ns)  0.613, 0.443, 0.359  0.307, 0.304, 0.319
cells routed                   157,244              158,208
cell area                      20,460 um2           20,626 um2
hold buffers                   6,877 (2.45%)        7,039 (2.49%)
SLVT cells                     0.28%                0.41%
routed wire                    867,648 um           875,368 um
vias                           1,495,939            1,505,106
core clock skew at SS, FF      74.0, 49.2 ps        49.0, 28.5 ps
workload power at TT           82.98 mW             83.12 mW
static drop on VDD, VSS        1.20%, 1.10%         1.20%, 1.10%
sign-off verdict               SIGNOFF FAIL         SIGNOFF PASS
=============================  ===================  ===================

What was not checked
--------------------

The fanout limit of 64 was not compared with other values, and the slew
ratios above were read on run 17 alone. The 18 ps hold uncertainty behind
the test muxes was derived from one run's gap (13.2 ps) and not varied.
