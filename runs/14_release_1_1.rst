Run 20: release 1.1
===================

Run 20 is ``make signoff`` on a clean clone of commit 23bbd8b with an
empty build folder, so every stage from synthesis on was run. Its design
files are those of run 19 (commit c8584e6), and it adds the characterized
timing models and their read-back (commit e509bc9) and the scripts that
write the integration figures. The ``--release`` run is ``make signoff
RELEASE=1`` in a second clone of the same commit, started once run 20's
flow had ended, with run 20's flow folder copied in without its views
(every stage hash equal, so no stage ran again). Its views and netlist
simulations were made again in that clone. Run 20's record equals the
committed one byte for byte (below), so both clones held run 20's record
when the ``--release`` run compared against it.

The layout repeats run 19. The synthesized netlist, the routed DEF and the
routed netlist are equal byte for byte, and the GDS is equal once the
dates of its library and structure records are set aside. The flow took 6,710 s from the empty folder, against 5,562 s
for run 19, with two other sessions of one thread beside it.

Sign-off
--------

``signoff run --record`` on run 20 ended::

    SIGNOFF PASS gypsum_pnt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.005607 hold_slack_ns=0.003539 ...

and wrote ``runs/signoff.csv`` equal byte for byte to the committed file,
as were the hand-off scan and memory test results and the layout picture.
The committed record is therefore run 20's.

``signoff run --release`` in the second clone compared its figures with
that record and ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gypsum_pnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every step of ``make signoff`` passed in both clones. In the first::

    === flow-final passed in 6710 s
    === signoff-run passed in 9314 s
    === views passed in 3214 s
    === signoff-scan passed in 264 s
    === signoff-mbist passed in 286 s
    === views-check passed in 331 s
    === clock-slew passed in 548 s
    === integration-figures passed in 131 s
    === signoff-bumps passed in 7 s
    === power-corners passed in 201 s
    === signoff-targets passed in 115 s

The views took 54 minutes, against 30 on run 19, with both clones' views
and sign-off runs on the machine at once. The read-back's port slacks, the
clock slew tables and the integration tables are equal to those of run 19's
routed files with the views of commit e509bc9.

Against run 18
--------------

==============================  ======================  ======================
figure                          run 18                  run 20 (release 1.1)
==============================  ======================  ======================
sign-off, record / release      PASS / PASS             PASS / PASS
setup, func SS / TT / FF        +7.5 / +150.3 / +221.9  +5.6 / +166.4 / +233.2
setup, shift SS                 +733.5                  +752.0
hold, func SS / TT / FF         +10.1 / +8.2 / +2.1     +10.0 / +8.2 / +3.5
hold, mbist SS / TT / FF        +10.1 / +8.2 / +2.1     +15.6 / +10.7 / +3.5
clock skew SS / FF (own check)  49.0 / 28.5 ps          67.7 / 46.2 ps
mean clk arrival SS / FF        479 / 289 ps            457 / 275 ps
worst clock tree pin SS/TT/FF   108.6 ps at SS          84.7 / 59.9 / 58.7 ps
clk_axil window margin at FF    0.2 ps short (late)     6.0 ps late, 19.9 early
timing model, largest error     243.9 ps (hold, SS)     2.7 ps (hold, TT)
views read-back                 fails (10 lines)        passes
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
flow from an empty folder       8,995 s (8c97fcd)       6,710 s
==============================  ======================  ======================

Clock skew and hold buffers
---------------------------

The core skew at SS rose from 49.0 ps in run 18 to 67.7 ps. Read at SS on
the routed SPEF of each run, the arrivals at the ``clk`` flops and latches
moved down as a whole (median 513.8 ps in run 18, 488.2 ps in run 20),
and the latest register moved by 18.3 ps. The spread now comes from two
small groups: 16 read data registers behind one copy of the read gate of
``wide_macro[7]`` (451.8 to 453.9 ps) and 4 registers behind one copy of
the pass engine's run gate (458.3 ps). The next register arrives at 460.7
ps, so without those two copies the skew would be 58.8 ps. Why these two
copies came out early after routing, while the leaf balance of the tree
stage had lifted them on the placement estimate, was not traced.

Run 20 has 8,514 hold buffers against run 18's 7,039. Sorted by what the
buffer drives through other buffers, the change is +1,140 ahead of logic
gates, +378 at the macros' write data pins, +19 at their address pins and
+79 at the data pins of ingress registers, against -297 at the scan inputs
of registers. The paths behind the buffers ahead of logic gates were not
traced to their endpoints, so the cause is still open. The crossings' 38
and 43 ps of hold uncertainty and the faster macro gates are the changes
since run 18 that can add hold work.

Not checked
-----------

The ``--release`` run used run 20's routed database and GDS rather than a
third build from an empty folder. Hold inside the block has 3.5 ps of
margin at FF. The sign-off command's notes on closing (section asap7, at
20,000 cells and more) report hold inside a block 4 to 6 ps worse in flat
timing at a parent than alone, which was not tried here.
