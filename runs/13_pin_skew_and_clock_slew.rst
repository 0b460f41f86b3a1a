Run 19: pin skew window, clock slew limit and characterized models
==================================================================

Run 19 is ``make signoff`` on a clean clone of commit c8584e6 with an
empty build folder, so every stage from synthesis on was run. It carries
four changes against run 18: the window of ``clk_axil`` against ``clk``
at the pins held back on every crossing (commit 4759558), a 100 ps
transition limit on every clock path (same commit), the macro clock gates
sized to ``ICGx8DC`` with the tree nodes moved off macros by rule
(c2b110e), and the scan enable tree ahead of placement (c8584e6, run 19a).
The views of its routed database were then written and read back again
with the characterized timing models of commit e509bc9, in a build of
their own that took the routed files unchanged.

Synthesis and the floorplan gave the same netlist and database as run 18
(equal checksums of ``1_synth.v`` and of the stage hashes through
``4_scan``). The flow took 5,562 s from an empty folder, of which
synthesis about 520 s and global placement 494 s (run 18's log: 1,761 s).

Pin skew window
---------------

The crossings now carry 65 ps setup and 38 ps hold uncertainty from
``clk`` to ``clk_axil``, and 60 and 43 ps the other way. The placement
estimate read them first (WNS -81.8 ps against run 19a's -48.1 ps with the
same placement script), and the repairs closed them. In func mode on the
sign-off's parasitics the margins beyond the window are, in ps:

======  ==================  ===================
corner  ``clk_axil`` late   ``clk_axil`` early
======  ==================  ===================
SS      22.4                102.3
TT      11.7                64.5
FF      6.0                 19.9
======  ==================  ===================

Run 18, timed without the window, had 29.8 ps of late margin at FF, 0.2
ps short of the 30 ps that the window now asks.

Clock slew
----------

On run 18 the 11 macro clock gates (``ICGx4``) drove the macros' 25 fF
clock pins at 103.7 to 108.6 ps at SS. As ``ICGx8DC`` they are no longer
the worst pins. ``make clock-slew`` on run 19, every tree pin in every
mode on each corner's SPEF::

    corner mode       pins  worst ps  over  limit  worst pin
    SS     func      22378      84.7     0    100  tck_pin_feed_0/A
    SS     shift     22344      84.5     0    100  clock_trunk/A
    TT     func      22378      59.9     0    100  tck_pin_feed_2/A
    FF     func      22378      58.7     0    100  tck_pin_feed_2/A

The worst pins at SS are the first buffers behind the ``tck`` and ``clk``
pins, whose edge comes from the ``BUFx4`` driver that the constraints put
on every input. The tree stage moved 24 of its 86 H-tree nodes off a
macro, by up to 21.0 um, and every node ended within 21.2 um of its box
centre.

Timing models
-------------

``make views-check`` on run 19's views passes at SS, TT and FF with and
without OCV. The largest difference of one port is 2.7 ps, at hold at TT
without OCV (``soft_tuser[5]``). The views of ``write_timing_model`` read
run 18 up to 51.5 ps optimistic at setup and 243.9 ps at hold at SS. The
characterization made the views stage 30 minutes long, against 17.

Sign-off
--------

``signoff run --record`` on run 19 ended::

    SIGNOFF PASS gypsum_pnt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the ten steps of ``make signoff``, nine passed, the project's targets,
clock slew, feed points, workload power and the netlist scan and memory
test simulations among them. ``make views-check`` failed at once in that
run, on a line that the read-back of commit c8584e6 did not know::

    build/flow/views/gypsum_pnt_func.sdc: command not understood: set_max_transition -clock_path 100.0000 [get_clocks {clk}]

Commit e509bc9 takes the clock-path limit as a line of the block, and its
views and read-back, run on run 19's routed files in a build of their own,
passed as above. Run 19 is therefore not the release run: release 1.1
needs ``make signoff`` on one commit that carries both.

==============================  ======================  ======================
figure                          run 18                  run 19
==============================  ======================  ======================
setup, func SS / TT / FF        +7.5 / +150.3 / +221.9  +5.6 / +166.4 / +233.2
setup, shift SS                 +733.5                  +752.0
hold, every mode SS / TT / FF   +10.1 / +8.2 / +2.1     +10.0 / +8.2 / +3.5
clock skew SS / FF (own check)  49.0 / 28.5 ps          67.7 / 46.2 ps
mean clk arrival SS / FF        479 / 289 ps            457 / 275 ps
worst clock tree pin, SS        108.6 ps                84.7 ps
timing model, largest error     243.9 ps (hold, SS)     2.7 ps (hold, TT)
clk_axil window margin at FF    0.2 ps short (late)     6.0 ps late, 19.9 early
placed standard cells           158,208                 158,524
cell area                       20,626 um2              20,573 um2
hold buffers                    7,039, 2.49%            8,514, 3.02%
routed utilization              52.1%                   52.1%
wire, vias                      875,368 um, 1,505,106   909,344 um, 1,519,916
SLVT share                      0.41%                   0.27%
workload power TT               83.12 mW                81.96 mW
static drop at 1.25 times       1.50 / 1.38%            1.61 / 1.28%
scan chains, lockups            822-823, 79             822-823, 71
MBIST cycles                    5,124                   5,124
flow from an empty folder       not recorded            5,562 s
==============================  ======================  ======================

The core skew rose from 49.0 to 67.7 ps at SS, still within 80 ps. Its
earliest pins are the clock gate copies of the wide macros' read gates
(401.6 ps at SS against the latest register at 519.5 ps), which the leaf
balance does not lift, and that was not looked into further on this run.
The cause of the 1,475 more hold buffers was not analysed. The crossings'
38 and 43 ps of hold uncertainty and the faster macro gates are the changes
of this run that can add hold work.
