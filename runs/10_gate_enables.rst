Gate enables and the routed swap
================================

Run 13 carried the H-tree but none of the fixes made for its own misses.
This record follows the three runs that took them through layout:

* run 14, ``make signoff`` from a clean clone of commit 23a8f50, pulled
  before any of its stages read them to commit 2d5daae (hold margins of
  the repair stages) and restarted at the tree stage with commit 651c696
  (the ``clk_axil`` chain fix below). It was stopped after its routed
  database and GDS, once run 15 had started.
* run 15, a clean clone of commit e657619 whose build took run 14's
  stages through the tree, which had the same inputs, and ran from the
  repair after the tree with the clock gate enable buffers. Commits up to
  b8e12f8 were pulled before the finish stage read them. Its sign-off was
  stopped after 33 minutes in favour of run 16.
* run 16, a clean clone of commit 5ae1c10 whose build took run 15's
  stages through detailed routing, which had the same inputs, and ran the
  finish stage, the views, the project's own checks and the sign-off
  command, which was stopped when its DRC failed (below).
* run 17, a clean clone of commit 7a1ca36 whose build took run 16's
  stages through detailed routing, and ``make signoff`` with the sign-off
  command's ``--record`` run and its ``--release`` run side by side.

Every stage that a run took from an earlier one had the same input hashes
in both, so the database is the one that a clean checkout of the later
commit builds at four threads.

The ``clk_axil`` tree left early
--------------------------------

The tree stage of run 14 balanced ``clk_axil`` to 512.7 ps against 555.2
ps for ``clk``::

    clk mean latency 555.2 ps
    clk_axil mean latency 497.5 ps before, 512.7 ps after 1 delay buffers after each of 1 muxes

After the first buffer behind the mux the gap was 42.5 ps, and the step
count ``int(0.7 * gap / 30)`` came to zero, so nothing closed the rest.
Commit 651c696 closes any gap of more than half a measured buffer one
buffer at a time. On the same placement ``clk_axil`` came to 560.4 ps
with three buffers, and ``tck`` to 560.4 ps with one.

The datapath gate's enable
--------------------------

After the tree, run 14's repair ended at -37.4 ps, on the gating check of
the pass engine's datapath gate::

    Startpoint: pass_engine.skid.count[0]$_SDFF_PN0_
    Endpoint: pass_engine.run_gate.icg
     ...
      30.90  883.39 ^ _146149_/Y (NAND2x2_ASAP7_75t_SL)
      30.62  914.01 ^ load_slew36029/Y (BUFx12f_ASAP7_75t_SL)
     ...                               (12 more repeaters)
      32.60 1369.41 ^ load_slew35998/Y (BUFx12f_ASAP7_75t_SL)
       9.68 1379.09 ^ pass_engine.run_gate.icg/ENA (ICGx4_ASAP7_75t_R)
     -37.40   slack (VIOLATED)

The gate is split into 333 copies between x = 39 and 458 um, and the
NAND2 at x = 336 um drove every copy's enable from one net. The
electrical repair buffered that net as one chain of 14 repeaters, 500 ps
to the farthest copy, and global routing read -60.3 ps there (TNS -1.99
ns). Commit 086c739 gives the copies within each 40 um band their own
``BUFx12f`` at their centre before the repair (19 buffers on the block).
Repair on run 14's tree database then started from -215.6 ps in place of
-614.2 ps and ended at +0.1 ps with no failing endpoint, against -37.4 ps
and 8. It also needed 1,722 hold buffers in place of 6,436.

Global routing of run 15 read -42.1 ps (TNS -1.43 ns), on the paths from
``mbist.mbist_hold`` into the rx skid buffer and from the solver's slot
register into ``coef_out``. Global routing estimates them pessimistically:
the same ``mbist_hold`` path read -41.8 ps on run 14's global route but
was not among the five worst on its extracted wires, which ended at -8.2
ps.

Hold at the crossings and the scan inputs
-----------------------------------------

Commit 2d5daae repairs the ``clk`` to ``clk_axil`` crossings with 33 ps of
hold uncertainty, and the test-mode hold stage reads the shift budgets
with the scan inputs 20 ps early. The test-mode stage of runs 14 and 15
found 77 endpoints, the worst ``scan_in[5]`` at -60.6 ps in its own
timing, and met its 10 ps margin with 120 buffers. On run 14's extracted
wires the worst hold into a ``clk_axil`` register was +3.9 ps at FF, and
no path at SS held less than +13.0 ps, where the statistics read data had
missed by 4.8 and 16.8 ps at sign-off on run 13.

The swap on the routed database
-------------------------------

The finish stage extracts the wires, times func at SS and FF, and moves
the cells of every path under 5 ps of setup slack to SLVT, then cells of
paths under 2 ps of hold slack one flavor slower where every setup path
through them keeps 25 ps. The flavors share footprint and pins, so no
wire moves. Its own figures:

=====================  ==============  ==============  ==============
                       run 13 (test)   run 15          run 16
=====================  ==============  ==============  ==============
setup SS before        -53.2           -5.4            -5.4
hold SS, FF before     -16.8, -4.8     +10.6, -4.1     +10.6, -4.1
cells to SLVT          722             144             198
setup SS after         +1.6            +5.6            +5.6
cells one flavor       not run         105             42
slower
hold FF after          -4.8            -3.2            -3.2
=====================  ==============  ==============  ==============

On run 13 this timing read sign-off's figures exactly. Run 15's stage
read the constraints before the wires, and the port budgets count from
the register at the tree's mean arrival that the constraints find when
they are read. That moved ``rx_tvalid`` into the rx skid buffer from -8.6
ps to +5.7 ps, and the views' flat timing of run 15 read -8.3 ps there.
Commit 5ae1c10 reads the constraints after the wires, and run 16's stage
took that path with the other 197 cells. The hold misses that stay at FF
run from a register's output straight into the scan input of the next
register (``schedule.b[23]`` to ``ir_high[20]``, -3.2 ps), so only the
launching register could be slowed, and registers are left alone.

Run 15's scan chain file
------------------------

The scan shift simulation of run 15 stopped at line 8569 of
``scan_chains.txt``, where 4,095 bytes of zeros stood in place of 42
chain elements. The finish stage had written the file at 07:58:31, and
no other process wrote it. The file was written again from the final
database and the same chain order, and the simulation then passed all 16
chains. The chain check did what it should on a damaged input.

Run 16's stream
---------------

Run 16's sign-off failed DRC, with rules that stock blocks keep and that
run 13 had passed::

    FAIL  drc          2 of 9 items passed, 1931 s
            fail gds/wires: 21 wires, vias or pins of the database are missing from the GDS
            fail rule/M2.S.6: 396 of 'Min. corner-to-corner spacing between two M2 : 20nm'
            fail rule/M3.S.6: 2575 of 'Min. corner-to-corner spacing between two M3 : 20nm'
            fail rule/V1.M2.EN.2: 53911 of 'enclosure of V1 by M2 on one side : 5nm'

The markers lay at cells that the swap had not touched. The finish stage
of runs 15 and 16 extracted the wires in the session that then wrote the
final database, and extraction rewrites the routed wires: the DEF of run
15's routed database, written before and after ``extract_parasitics`` in
one session, fell from 3,378,492 to 1,080,196 lines and from 264,478
patch rectangles to 3. Commit 7a1ca36 extracts in a session of its own
that writes only the SPEF, and the finish stage reads that SPEF. Run 16's
sign-off was stopped, since every layout check after it would have read
the damaged stream. Runs 14 and 13 never extracted in the finish stage.

Run 17 through sign-off
-----------------------

Run 17 is release 1.0. The sign-off command ran on it twice side by side,
once with ``--record``, which wrote ``runs/signoff.csv``, and once with
``--release``, whose comparison with that record passed (16 of 16). The
release run's verdict::

    SIGNOFF FAIL gypsum_pnt (not signed off): 24 passed; failed: rtl, crossings, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``rtl``, ``crossings`` and ``clocks`` passed every item of their own and
failed only on their rows in the release checkout's ``signoff/pending``
(``nothing fails under the pending row gypsum_pnt:rtl: remove the row``),
which run 13's misses had left there. The rows were removed after the
run. The register merges of run 13 (commit 7a39286), the scan lockup after
a synchronizer's first stage (commit ca9f9a7) and the 193 slow register
clock pins (commits 9504e82 and cd58e78, worst pin now 45.2 ps) are
closed.

=============  =============  ============  ==========  ==========
check          mode           SS            TT          FF
=============  =============  ============  ==========  ==========
setup (ps)     func, mbist    +5.6          +163.8      +228.3
setup (ps)     capture        +5.6          +163.6      +228.0
setup (ps)     shift          +733.7        +786.4      +818.2
hold (ps)      every mode     +10.6         +3.8        -3.2
=============  =============  ============  ==========  ==========

Hold misses at FF on 13 endpoints in func and mbist and 27 in shift and
capture, each a scan path from one flop's output straight into the next
flop's scan input::

    fail hold/func/FF: -0.003211 ns (at least 0), pass_engine.estimator.unit[1].schedule.b[23]$_DFF_P_/QN
         to pass_engine.estimator.unit[4].multiplier.ir_high[20]$_DFF_P_/SI; 13 of 28814 endpoints miss, by 0.01764 ns in all

``electrical`` fails on slew::

    fail slew/func/SS: 23 pins over; worst tck_clock_mux.and_or/B2 0.6128 ns (at most 0.32), axil_clock_mux.and_or/B2 0.5647 ns (at most 0.32)

The worst pins hang on the net of ``_184926_``, the ``INVx1`` that inverts
``test_mode``. Since commit d737bef the two test clock muxes stand at the
centres of their registers, far from each other and from the inverter, and
no repair stage buffered the net. Every repair reads ``test_mode`` under
case analysis, which is the likely reason, and that is not yet confirmed.
The other 16 pins sit on the net of the placement buffer ``place28019``
at 0.320 to 0.329 ns. Run 13 passed this check.

Before and after
----------------

===============================  ==========================  ==========================
figure                           run 13                      run 17
===============================  ==========================  ==========================
worst setup, SS                  -53.2 ps func,              +5.6 ps
                                 -88.7 ps capture
worst hold, SS / TT / FF         -27.0 / -22.0 / -21.3 ps    +10.6 / +3.8 / -3.2 ps
register clock pins over 60 ps   193                         0
core skew, SS / FF               61.5 / 44.4 ps              74.0 / 49.2 ps
mean ``clk`` arrival, SS / FF    527 / 315 ps                479 / 289 ps
hold buffers                     12,189 (4.22%)              6,877 (2.45%)
SLVT share                       0.44%                       0.28%
synthesized cells                131,357                     131,164
placed standard cells            164,747                     157,244
routed wire                      879,787 um                  867,648 um
workload power at TT             87.34 mW                    82.98 mW
static drop VDD / VSS            1.27 / 1.17%                1.20 / 1.10%
sign-off checks passing          24                          24, and every item of rtl,
                                                             crossings and clocks
===============================  ==========================  ==========================

What was not run: the hold delay-cell ECO on run 17's database, since its
detailed route had never finished on run 13's, and any run with the
``test_mode`` inverter's net buffered.

``make signoff`` on run 17 ended with 7 of its 9 targets passing. The
sign-off run failed as above, and ``make views-check`` failed on the
timing models' optimism (integration notes, section Views). The views,
the feed-point check, the netlist scan and memory test simulations, the
workload power at every corner and all seven of the project's targets
passed.

CI on a clean clone of commit b8e12f8, with an empty home folder, passed
6 of 6 in 48 minutes 20 seconds. The later commits change the finish
stage, the sign-off target, the netlist cell models' lock, documents and
records, none of which CI runs, and a clean clone of the final commit was
checked to parse its make targets, not run through CI again.
