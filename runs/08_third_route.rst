Third full run
==============

Run 10 is ``make signoff`` from a clean clone of commit 9073c3b with the
RTL of run 9 (18ed134). It carries the fixes that run 9's sign-off called
for:

* the reset pins' input delay is taken at the clock edge, no longer at the
  mean register, since their bounds ignore clock latency;
* each scan chain ends on a rising ``clk`` or ``clk_axil`` flop, and the
  step from the falling-edge ``tap.tdo`` to the rising flop after it takes
  no lockup latch;
* a line of repeaters feeds any test-mux tree root farther than 60 um;
* M8 and M9 straps at 8 um a net, so that every bump pad covers two straps
  of its net;
* the reset crossing entries name the second stage ``rst_held_n``.

The global-route hold margin was first raised from 10 to 25 ps. That put
13,820 endpoints under repair in place of 1,419, and the repair had not
ended after an hour, so the run was stopped, the margin set back to 10 ps
(commit f055850), and the same clone resumed from global routing.

Flow
----

=============  ======================================================================
stage          result
=============  ======================================================================
scan stitch    16 chains of 825 or 826 flops, 96 lockup latches, every chain ending
               on a ``clk`` or ``clk_axil`` flop
clock tree     leaf means 927 to 1,004 ps at the placement estimate, as on run 9;
               the far ``tck`` root fed by 5 repeaters, and the ``tck`` registers'
               mean latency before the balance fell from 704 to 559 ps
repair         setup -116.4 ps (199 endpoints, TNS -2.3 ns), the worst at a copy of
               ``pass_engine.settings_gate``; hold -108.8 ps, since the hold repair
               inserted only 25 buffers
global route   no overflow; setup -142.8 ps, TNS -35.7 ns; hold +0.4 ps
=============  ======================================================================

The reset-pin change did not move the repair after the tree. Its worst
path was a clock gate's enable on run 9 too, and both runs end that repair
at -116.4 ps.

Why setup misses
----------------

On run 9's sign-off the worst path, ``pass_engine.reequalizer.shifted_im[0]``
to ``symbol_im[7]``, has its launch clock at 936 ps (late) and its capture
clock at 812 ps (early), although the two clock pins' late arrivals at the
placement estimate differ by only 5 ps. The 124 ps is the 5% OCV on a clock
path of over 900 ps whose only shared part is the root buffer, and every
path between two leaves pays it. About half of that latency, 470 ps on
the launch path, is delay that balances the leaves: 13 of the tree
builder's own delay buffers above the gates, and 7 buffers of the leaf
chains that lift every leaf to the latest one.

The latest leaves were those under clock gate copies whose groups were
thin rows. The copies took their loads in a fixed count of vertical strips,
so a gate whose loads lay in a wide, flat box got groups up to 224 um long
and one row high. Those leaves were late and slow (the worst register clock
pin on run 9 had 189.9 ps of slew at TT against 60 ps).

Tree experiment
---------------

Two changes to the clock tree stage were tried on run 9's placement with
run 10's chains, through global routing (the tree stage, its repair and
global routing of this flow, four threads each):

* gate copies grouped in strips whose count follows the loads' box, so
  that each group stays about square;
* the last buffer of each leaf chain a ``BUFx12f`` amid the leaf's
  registers, in place of a ``BUFx4`` beside the first one.

==================================  ====================  ====================
after                               run 10                tree experiment
==================================  ====================  ====================
balance target, leaf means after    951.5 ps, 927 to      810.7 ps, 782 to
                                    1,004 ps              831 ps
leaf delay buffers                  1,365                 1,128
TT clock pins over 60 ps            306, worst 306.4 ps   87, worst 145.9 ps
(placement estimate)
repair after the tree, setup        -116.4 ps, 199        -42.3 ps, 52
                                    endpoints, TNS -2.3   endpoints, TNS -0.16
                                    ns                    ns
repair after the tree, hold         -108.8 ps (25         -16.3 ps (15,403
                                    buffers)              buffers)
global route, setup                 -142.8 ps, TNS        -56.4 ps, TNS -12.9
                                    -35.7 ns              ns
global route, hold                  +0.4 ps               -0.8 ps (992 buffers)
global route, overflow              0                     0
global route stage                  about 45 minutes      1,280 s
==================================  ====================  ====================

Both changes are in the flow from commit 35478cf. They have not yet been
routed in detail or signed off. The remaining clock pins over 60 ps lie on
the tree builder's own leaves under ``pass_engine.settings_gate`` copies and
on one ``tck`` leaf, whose registers spread over 86 to 120 um.

Also tried, on the same placement, and left out: the tree builder without
its insertion-delay balancing (``-no_insertion_delay``) cut the mean
latency from 946 to 834 ps and took the repair after the tree to -88.8 ps,
but the leaf balance then needed 4,756 delay buffers in place of 1,365.

Routing and sign-off
--------------------

Detailed routing finished with 0 violations (905,267 um, 1,570,612 vias)
in 20 minutes on twelve threads, at a peak of 25.1 GB. The sign-off
command then ran with ``--record``:

============  ==========================================  ==========================================
check         run 9                                       run 10
============  ==========================================  ==========================================
setup, func   -117.5 ps (640 endpoints)                   -119.7 ps (668 endpoints), the same path
SS
setup,        -134.0 ps (``rst_n`` against one core       -122.8 ps (``soft_tvalid`` to the soft skid
capture SS    period)                                     buffer); the reset bounds pass
hold, func    -24.4 / -19.2 / -16.2 ps                    -20.2 / -15.8 / -18.2 ps
SS/TT/FF
hold, shift   -127.8 / -108.0 / -99.3 ps (lockup latch    -114.5 / -93.9 / -86.6 ps (paths between
SS/TT/FF      ``scan_lockup_14_0``)                       the ``clk`` and ``tck`` trees)
crossings     chain 0 ends on a ``tck`` register          pass
electrical    0.351 ns at the ``tck`` tree's root         pass
IR drop       VDD 2.62%, VSS passes                       VDD 1.22%, VSS 1.07%
rtl           577 registers differ                        323 registers differ (random runs)
gatesim       pass                                        pass
clocks        235 of 13,328 clock pins over 60 ps at TT   246 over, worst 191.9 ps; port skew passes
              (worst 189.9 ps)
routing       pass                                        pass
============  ==========================================  ==========================================

lock, size, structure, design, bench, coverage, equiv, placement, macros,
grid, power, DRC, LVS, corners, parasitics, sdc, constrained and exceptions
pass on both. The command finished in 7,124 s with SIGNOFF FAIL. Crossings,
electrical and IR failed on run 10 only because their open rows, written
for run 9, had nothing left under them. Those rows are removed. The
recorded figures::

    die_area_um2 70002.7   core_area_um2 67184.6   cell_area_um2 21556.3
    synth_cells 131883     wire_length_um 905267   power_mw 81.96
    setup_slack_ns -0.122765   hold_slack_ns -0.114532   bench_slot_cycles 106239

The lockup latch that raced its capture flop is gone, and the shift and
capture hold misses that remain are functional crossings between the
``clk`` and ``tck`` trees, such as a memory test result into
``tap.dr_shift[71]`` and ``tap.mbist_start_toggle`` into its synchronizer.
In test mode both trees carry ``clk``, so sign-off checks their hold, but
the flow repairs hold with the functional constraints, where those paths
are crossings without a hold check.

The project's own targets on the routed layout:

==================  ================================================  ===========  ======
target              figure                                            limit        result
==================  ================================================  ===========  ======
SLVT share          1.08% (1,847 of 171,467 cells)                    32%          pass
core skew           126.3 ps SS, 98.1 ps FF over flops and latches    80 ps        miss
hold buffers        21,233, 7.18% of standard-cell area               10%          pass
chains              16 of 825 or 826 flops, 0.12%, 96 lockups         1%           pass
scan wirelength     4.02% of 906,823 um                               8%           pass
memory test         5,124 cycles, fault read back at 0xa7             8,000        pass
floorplan           53.5% routed, 0 failures                          52 +- 3%     pass
scan shift          16 chains shift through the routed netlist        pass         pass
==================  ================================================  ===========  ======

The skew figure at FF is read with the SS extraction (``make signoff-targets``
passes only ``gypsum_pnt_SS.spef``), so it is an estimate of the fast
corner's spread. ``make signoff`` ended with 5 of its 7 targets passing:
the sign-off run failed as above, and the targets check failed on skew.
