gypsum-pnt integration notes
============================

``gypsum_pnt`` is delivered as one hard block of 522.72 x 133.92 um. The
chip instantiates eight copies, one per carrier. This document lists what
the chip must provide and what it can rely on at the block's boundary.
Ports and registers are specified in *gypsum-pnt interface*. The hand-off
is release 1.3, which is ECO 2 on release 1.2's routed database (run 23).
Release 1.2 was ECO 1 on release 1.1's routed database (run 22). Where a
figure below also names run 20 (release 1.1), run 23 gives the same figure.
``make integration-figures`` writes the tables of the pins, the clock
crossings, the reset paths and the port budget references from a routed
run into ``build/integration/``, and ``make eco2-integration-figures``
writes those of ECO 2 into ``build/eco2/integration/``.

Release 1.3
-----------

ECO 2 changes what the outputs do while a reset takes effect and how the
memory test state reaches the TAP, and nothing at the pins:

* ``eq_tvalid``, ``axil_bvalid`` and ``axil_rvalid`` are gated by the
  domain's registered reset alone. When ``rst_n`` or ``rst_axil_n`` falls,
  every output of the domain holds until the domain's next clock edge, and
  a receiver must take no beat or response until the reset has acted
  (section Resets).
* The TAP takes done and busy of the memory test as a pair, and only when
  two successive synchronized samples agree. A capture of MBIST_RESULT
  therefore never mixes two states, and it shows a change from the fifth
  rising ``tck`` edge after it (section Memory test, and *gypsum-pnt
  interface*, section JTAG).
* Ports, pin shapes and order, the outline, the placement of every release
  1.2 cell and the clock tree are release 1.2's, and ECO 2's sign-off
  configuration holds them with its ``[frozen]`` table. The exceptions are
  the 596 gates that the change removes, the 4 new registers and one start
  buffer (``place26801``). The repair sized that buffer up from ``BUFx3``
  to ``BUFx6f``, and it was moved 0.216 um (four sites) west to the
  nearest legal site, because the larger cell overlapped its neighbour.
  The power grid is release 1.2's.
* The 4 new registers (``tap.done_sampled``, ``tap.busy_sampled``,
  ``tap.done_held`` and ``tap.busy_held``) are scan flops on chains 0 to 3,
  one each. Those chains grow from 823 to 824 flops, so their ``scan_out``
  is no longer inverted (section Scan). The chains hold 822 to 824 flops,
  and ``handoff/`` holds the new chain definition.
* The views (GDS, LEF, Liberty, netlist, SPEF, SDC) are written again from
  ECO 2's database and read back by ``make eco2-views-check``. The ``clk``
  and ``tck`` port budgets name new reference registers (section Port
  budgets).

Release 1.2's changes remain. DROPS and DISCARDS are read-to-clear
(*gypsum-pnt interface*, section Clear on read), and ``ID[7:0]`` and the
IDCODE (``0x2A570001``) still give revision 2, so software and the tester
cannot tell release 1.3 from release 1.2 by any register.

Pins
----

Every signal pin is on the die edge, 0.024 um wide and 0.48 um deep, on the
layer's track grid. The table lists the pins of run 23's routed database,
which are run 20's exactly, from west to east along the long edges and
from north to south along the west edge. Bus ranges are given in the same
order.

=====  ===================================================================================  =====  =====  ====================
edge   pins                                                                                 layer  count  position (um)
=====  ===================================================================================  =====  =====  ====================
north  ``rx_tdata[0:68]``                                                                   M5     69     x 182.412 to 258.828
north  ``clk``                                                                              M5     1      x 261.372
north  ``rx_tdata[69:127]``, ``rx_tlast``, ``rx_tready``, ``rx_tuser[0:7]``, ``rx_tvalid``  M5     70     x 264.060 to 359.532
south  ``eq_*``                                                                             M5     74     x 183.036 to 359.052
south  ``soft_*``                                                                           M5     74     x 451.596 to 520.092
west   ``rst_axil_n``, ``rst_n``, ``scan_en``, ``test_mode``                                M4     4      y 131.340 to 128.700
west   ``scan_in[0:15]``, ``scan_out[0:15]``                                                M4     32     y 127.836 to 100.860
west   ``axil_*``                                                                           M4     107    y 99.996 to 7.836
west   ``clk_axil``, ``tck``, ``tdi``, ``tdo``, ``tms``, ``trst_n``                         M4     6      y 6.924 to 2.604
east   none                                                                                 \-     0      \-
=====  ===================================================================================  =====  =====  ====================

The ``rx`` pins enter over the ingress logic between the grid and
channel-estimate memories, with at least 2.5 um clear on each side of
``clk``. The ``eq`` pins leave in the same span of the south edge, under
the re-equalizer, and the ``soft`` pins enter east of the channel-estimate
memory, beside their own memories. The control and test pins face the
chip's test and configuration spine. ``VDD`` and ``VSS`` are the block's M9
straps (section Power).

Clocks
------

=========  =========  ===================================================================
pin        period     requirement
=========  =========  ===================================================================
clk        1.0 ns     core clock, also the scan shift clock (10 ns) and the launch and
                      capture clock in test modes
clk_axil   2.0 ns     the chip's divide-by-two of the same core clock, with its rising
                      edges on every other rising edge of ``clk`` at the pins
tck        20 ns      asynchronous to both, and every crossing is synchronized inside
=========  =========  ===================================================================

The block's constraints create ``clk`` and ``clk_axil`` at their own ports
with coincident rising edges, so every crossing between them is timed as a
synchronous path of one core period. Nothing inside the block relates the
two pins, and the chip must therefore balance its own paths to them,
matching the divider's clock-to-output delay on the ``clk`` path. A skew
between the pins shifts every crossing by the same amount. When
``clk_axil`` arrives late, the hold margin of ``clk`` to ``clk_axil`` and
the setup margin of ``clk_axil`` to ``clk`` shrink, and when it arrives
early, the other two do.

At the pins, ``clk_axil`` may arrive up to 35 ps before and up to 30 ps
after the ``clk`` edge that it coincides with (*gypsum-pnt specification*,
section Clocks). The constraints hold this window back in func and mbist
mode as inter-clock uncertainty, which takes the place of the 30 ps setup
and 8 ps hold uncertainty of every clock:

===============  =====  ================  ========================
crossing         check  uncertainty (ps)  window
===============  =====  ================  ========================
clk to clk_axil  setup  65                ``clk_axil`` 35 ps early
clk to clk_axil  hold   38                ``clk_axil`` 30 ps late
clk_axil to clk  setup  60                ``clk_axil`` 30 ps late
clk_axil to clk  hold   43                ``clk_axil`` 35 ps early
===============  =====  ================  ========================

The worst slack of the crossings on run 23 in func mode, with these
uncertainties, the sign-off's parasitics and 5% OCV, is given below in ps.
Each slack is margin beyond the window. The margin for a later
``clk_axil`` is the smaller of the ``clk`` to ``clk_axil`` hold and the
``clk_axil`` to ``clk`` setup slack, and the margin for an earlier one is
the smaller of the other two.

======  ===============  ===============  ===============  ===============  ========  ========
corner  clk to clk_axil  clk to clk_axil  clk_axil to clk  clk_axil to clk  clk_axil  clk_axil
        setup            hold             setup            hold             late      early
======  ===============  ===============  ===============  ===============  ========  ========
SS      70.2             19.0             251.9            126.1            19.0      70.2
TT      270.0            11.9             462.5            60.5             11.9      60.5
FF      325.1            8.3              584.1            14.4             8.3       14.4
======  ===============  ===============  ===============  ===============  ========  ========

The chip may therefore deliver ``clk_axil`` up to 49.4 ps early and 38.3
ps late at the pins before any crossing fails, the window plus the
smallest margin over the three corners. The worst paths are release 1.2's.
The late margin is set at every corner by a counter read
(``tracker_seq.cnt_soft_drop[1]`` to ``axil_regs.axil_rdata[17]``), the
``clk`` to ``clk_axil`` setup at SS and TT by the ID revision cone
(``core_reset.rst_out_n`` to ``axil_regs.axil_rdata[1]``), and the
``clk_axil`` to ``clk`` setup by the clear request
(``axil_regs.clear_drops`` to ``tracker_seq.cnt_soft_drop[1]``). The early
margin is set at SS by that ``clk`` to ``clk_axil`` setup, and at TT and FF
by a statistics word select (``axil_regs.stats_rd_word[4]`` to
``stats_memory.read_word[4]``). At FF the worst ``clk`` to ``clk_axil``
setup path runs from a lockup latch to a scan input
(``scan_lockup_7_23`` to ``axil_regs.irq_enable[1]``), which func mode
times although ``scan_en`` is low.

Resets
------

Each reset pin is asynchronous and active low. The minimum lengths are
those of *gypsum-pnt specification*, section Resets.

==============  ==========  ==================  ===============================================
reset           domain      minimum length      clears
==============  ==========  ==================  ===============================================
``rst_n``       clk         8 cycles (8 ns)     ingress, tracker, coefficients, counters and
                                                memory test
``rst_axil_n``  clk_axil    4 cycles (8 ns)     AXI4-Lite slave, registers and interrupt
``trst_n``      tck         2 cycles (40 ns)    TAP controller and instruction register
==============  ==========  ==================  ===============================================

``rst_n`` and ``rst_axil_n`` each clear a two-flop synchronizer, and the
release is synchronous to the domain's clock, so the clock must run through
the reset. ``trst_n`` clears the TAP registers directly. A reset of one
domain alone leaves the others running, and the chip may reset the
AXI4-Lite interconnect without disturbing traffic. After ``rst_n`` both
input streams are out of sync, and the first packet that the block takes on
each is a slot start. In shift and capture the synchronizers are bypassed
and the pins reach the registers directly.

When ``rst_n`` or ``rst_axil_n`` falls, every output of its domain keeps
its value until the domain's next clock edge. The readies and valids fall
at the edge at which the domain's registered reset acts, the third edge
after the pin falls at the latest. From power-up until that edge the
registers behind a valid hold random values, so a receiver must take no
beat or response from the block until the block's reset has acted, at the
third clock edge of the domain with the pin low.

The constraints bound the path from ``rst_n`` and ``rst_axil_n`` to the
clears of their synchronizers by one core period, and the path from
``trst_n`` to the TAP registers by 40% of the ``tck`` period, counted from
the clock edge without latency and with no hold check. The worst slack
against these bounds on run 23, at the clear and set pins in func mode, is
given below in ps.

==============  ==========  ======  ======  ======
reset           bound (ps)  SS      TT      FF
==============  ==========  ======  ======  ======
``rst_axil_n``  1000        951.5   968.2   976.8
``rst_n``       1000        801.3   861.7   891.0
``trst_n``      8000        7748.6  7817.0  7855.6
==============  ==========  ======  ======  ======

The paths from ``rst_n`` and ``rst_axil_n`` also reach the gate that passes
each pin in test mode, where the func case analysis ends them with at least
779.1 ps of slack at SS.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. It carries its own grid up to
M9 and takes the chip's bumps as its only feed points. M8 (horizontal) and
M9 (vertical) carry straps 1.6 um wide at an 8 um pitch a net, with each
``VSS`` strap half a pitch from its ``VDD`` strap, and no signal is routed
on either layer. The M9 straps run
the height of the core and are the block's supply pins (section Abstract).

The bumps stand on a 48 um grid centred on the die, 10 columns at x = 45.36
+ 48k um and 3 rows at y = 18.96, 66.96 and 114.96 um, with ``VDD`` and
``VSS`` in a checkerboard. ``VDD`` is at the south-west bump (45.36, 18.96)
and wherever the column and row numbers add up to an even number, which
gives 15 bumps of each net. Each 16 um bump pad covers two M9 straps of its
net, and the sign-off feeds each of them at three points, 6 um apart,
which are the 90 feed points of each net in ``signoff/bumps.toml``. ``make
signoff`` checks that file against the grid of the routed database.

The currents below are those of the three-iteration full-load workload
(section Workload power) at each corner's supply on run 23.

======  ======  ==========  ==========  =================
corner  supply  power (mW)  current     current per bump
======  ======  ==========  ==========  =================
SS      0.63 V  72.18       114.6 mA    7.6 mA
TT      0.70 V  82.01       117.2 mA    7.8 mA
FF      0.77 V  102.12      132.6 mA    8.8 mA
======  ======  ==========  ==========  =================

The sign-off's static analysis at the TT workload power, with ideal
supplies at the feed points, gave a worst drop of 9.01 mV on ``VDD``
(1.29%) and 7.19 mV on ``VSS`` (1.03%) on run 23, as on run 20, against
the block's limit of 2.4% a rail at that power, which is the
specification's 3% at 1.25 times the power. The block's limit is thus
the whole of the specification's, and the drop of the chip's grid above
the bumps adds to these figures.

Test
----

``test_mode`` and ``scan_en`` are static within each mode. The tester or
the chip's test controller sets them, and the constraints hold them by case
analysis.

=========  =============  ===========  ================  ========================
mode       ``test_mode``  ``scan_en``  ``clk``           ``clk_axil``, ``tck``
=========  =============  ===========  ================  ========================
func       0              0            1.0 GHz           2.0 ns, 20 ns
shift      1              1            100 MHz           held low
capture    1              0            two pulses 1 ns   held low
                                       apart
mbist      0              0            1.0 GHz           2.0 ns, 20 ns
=========  =============  ===========  ================  ========================

With ``test_mode`` high, clock muxes put ``clk`` on the ``clk_axil`` and
``tck`` trees, and every register takes ``clk``.

Scan
~~~~

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. On run 23 they
hold 13,177 scan flops and 71 lockup latches, one wherever a chain passes
between the ``clk``, ``clk_axil`` and ``tck`` trees. ECO 1's 8 flops sit on
chains 5 to 12 and ECO 2's 4 flops on chains 0 to 3, one on each chain and
beside flops of their own tree, and neither ECO added a lockup latch. The
kit's scan flop has only an inverted output, so a chain with an odd number
of flops inverts.

=====================================  =====  ============  ===============
chains                                 flops  shift cycles  ``scan_out``
=====================================  =====  ============  ===============
0 to 3, 6 to 9, 12                     824    824           true
4, 5, 10, 13, 14                       823    823           inverted
11                                     824    823           true
15                                     822    822           true
=====================================  =====  ============  ===============

Chain 11 has one flop on the falling edge of ``clk``, so its bits leave one
cycle early. At the shift rate of 100 MHz a full load takes 824 cycles, or
8.24 us. The scan shift simulation of run 23's routed netlist shifted every
chain with the delay and inversion above, and its tester model passed the
capture pulses.

The chain definition is ``handoff/scan_chains.txt``, written by the scan
step of ``make signoff`` from the final chain list and from the result of
the shift simulation, ``handoff/scan_shift_results.txt``. The step refuses
a failed or missing shift result. For each chain the file gives its ports,
its flop and lockup counts, its shift cycles and inversion, and in chain
order each segment of flops with its clock tree and each lockup latch
between segments. Both files in the repository are run 23's.

In shift the chip may move every functional and reset input at any time,
because no chain element takes them while ``scan_en`` is high. Only
``scan_out`` may be compared, since the functional outputs toggle with the
chain contents. ``scan_in`` and ``scan_out`` are budgeted at 40% of the
10 ns shift period, so the chip must drive ``scan_in`` within 4 ns after the
rising ``clk`` edge and may strobe ``scan_out`` in the last 4 ns before the
next one, both counted from the clock at the reference register (section
Port budgets). The scan shift simulation drives ``scan_in`` 2 ns after each
rising edge and strobes ``scan_out`` 8 ns after it.

In capture the stream ports keep their functional budgets at 1.0 GHz. The
AXI4-Lite, JTAG, scan and reset inputs carry no at-speed timing, so the
tester must hold them from at least one shift period (10 ns) before the
launch pulse until ``scan_en`` rises again, and may strobe the outputs no
earlier than 10 ns after the capture pulse. The scan shift simulation
lowers ``scan_en`` 5 ns before the launch pulse and raises it 5.5 ns after
the capture pulse. ``scan_en`` is held by case analysis in every mode, so
its own edges are timed in none, and the simulation's spacing is the only
one shown to work. The simulation's tester model fails on any breach of
these rules, and it passed on run 13's netlist.

Memory test
~~~~~~~~~~~

The memory test runs March C- at 1.0 GHz in two groups, started and read
through the TAP. Group A holds the eight 256x128 macros (0 to 7) and group
B the two 256x64 and the 64x256 macro (8 to 10), and A runs first. The test
needs ``test_mode`` and ``scan_en`` low, ``clk`` running and ``rst_n`` and
``trst_n`` high. A start takes effect at the rising ``tck`` edge that
leaves Update-DR. It is ignored when that edge comes two ``clk`` cycles or
more before ``rst_n`` rises and runs when it comes two cycles or more
after, and in between either can happen. From the start's arrival in the
core until the test ends both streams refuse transfers, and the memory
contents are lost.

The sequence ``handoff/mbist_tap_sequence.txt`` gives one line per ``tck``
cycle (``tms``, ``tdi`` and the expected ``tdo``). It applies ``tms`` and
``tdi`` at the falling edge of ``tck`` and compares ``tdo`` at the next
rising edge. It takes 737 ``tck`` cycles, 14.7 us at 20 ns, in these steps:

====  ==============================  ======  ======  =======================================
step  instruction                     code    DR      data in, and the capture expected
====  ==============================  ======  ======  =======================================
1     reset (``tms`` high 5 cycles)   \-      \-      Test-Logic-Reset, then Run-Test/Idle
2     IDCODE                          0001    32      zeros in, ``0x2A570001`` out
3     MBIST_RESULT                    1010    117     all zero before a test
4     MBIST_CTRL                      1000    3       ``111`` (start, group A, group B),
                                                      and Update-DR starts the test
5     Run-Test/Idle                   \-      \-      16 cycles
6     MBIST_RESULT                    1010    117     busy (bit 1) set
7     Run-Test/Idle                   \-      \-      231 cycles
8     MBIST_CTRL                      1000    3       ``000`` in, groups A and B captured
9     MBIST_RESULT                    1010    117     done (bit 0) set, every fail flag clear
10    reset (``tms`` high 5 cycles)   \-      \-      Test-Logic-Reset
====  ==============================  ======  ======  =======================================

Every Capture-IR gives ``0001``. The final Capture-DR comes 410 ``tck``
cycles after the Update-DR that starts the test. That is the specification's
limit of 8,000 core cycles (400 ``tck`` cycles) plus 10 for the start's
crossing, the core's wait for idle and the done crossing, which shows in a
Capture-DR from the fifth or sixth rising ``tck`` edge after done rises. A
test that overran the limit would therefore read done low. MBIST_RESULT
holds done, busy, the test's length in core cycles and each macro's fail
flag and first failing address, as *gypsum-pnt interface*, section JTAG,
specifies. The sequence does not compare the length, so the tester must
read it.

The sequence was replayed on run 23's routed netlist in Verilator 5.046,
with ``tck`` 0.05% slow so that its edges drift across the core period, and
with the flops started from random values. The result is
``handoff/mbist_results.txt``.

======================================  ========================================
run                                     result
======================================  ========================================
clean                                   737 ``tck`` cycles, 0 ``tdo`` mismatches,
                                        all 11 macros pass, test length 5,124
                                        core cycles, stream readies low for
                                        5,128 core cycles
bit 93 of macro 5 stuck at 0 at         737 ``tck`` cycles, 0 ``tdo``
address 0xa7                            mismatches, macro 5 reads FAIL at
                                        0xa7, the other 10 pass, 5,124 core
                                        cycles
======================================  ========================================

Views
-----

The hand-off views are written from the final routed database by ``make
views`` into ``build/flow/views/``. None of them is committed. The scan
chain definition, ``scan_chains.txt``, comes from the same database.

===============  ======================================  =============================  ===========================================
view             file                                    corners or modes               written by
===============  ======================================  =============================  ===========================================
layout           ``gypsum_pnt.gds``                                                     KLayout, from the final DEF
abstract         ``gypsum_pnt.lef``                                                     ``write_abstract_lef -bloat_occupied_layers``
timing model     ``gypsum_pnt_SS_ocv_late.lib``,         SS, TT, FF, func mode          OpenSTA sweeps, one session a corner
                 ``_ocv_early``, ``_late``, ``_early``
                 and TT, FF
netlist          ``gypsum_pnt.v``                                                       ``write_verilog``, taps and fillers left out
parasitics       ``gypsum_pnt_SS.spef`` and TT, FF       SS, TT, FF                     OpenRCX with the kit's extraction rules
constraints      ``gypsum_pnt_func.sdc`` and shift,      func, shift, capture, mbist    ``write_sdc``, one session a mode
                 capture, mbist
===============  ======================================  =============================  ===========================================

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics.

Abstract
~~~~~~~~

The abstract is 522.72 x 133.92 um. Signal pins are on M4 along the west
edge and on M5 along the north and south edges, where the floorplan places
them. M1 to M8 are obstructed over the whole core. M8 is included because it
carries the block's own supply mesh, so no strap of the chip may cross it.
``VDD`` and ``VSS`` are the 129 M9 straps (64 of ``VDD``, 65 of ``VSS``), and
M9 has no obstruction, so that the bumps land on the straps directly. The
flow removes the M9 obstruction that ``write_abstract_lef`` draws over the
whole block.

Constraints
~~~~~~~~~~~

The mode files in ``constraints/`` compute each port budget's reference
register when they are read, with the sign-off command's own helper, so a
parent cannot read them. Each mode is therefore written out with
``write_sdc`` after its constraints are read on the routed netlist with the
SS parasitics and the tree propagated. The result is plain SDC on the
netlist's ports, cells and pins, and each of the four files reads on the
netlist in OpenSTA without a warning. Every budget names the register that
was nearest the mean clock arrival at SS. Sign-off chooses the register
again at each corner, so at TT and FF it can name a neighbour. The load that the constraints put on every port is
left off ``VDD`` and ``VSS``, because the netlist has no supply ports.

Port budgets
~~~~~~~~~~~~

A port budget counts from the clock at the reference register, not from the
clock pin. A parent that uses the timing model must therefore add the
register's clock arrival to each input delay and subtract it from each
output delay, taking the late arrival for ``-max`` and the early one for
``-min``. The arrivals below are from run 23's routed database, with the
block's 5% OCV, and include the ``BUFx4`` driver that the constraints put on
the clock pin.

========  ============================================  ============  ============  ============
clock     reference register clock pin,                 SS            TT            FF
          chosen at SS
========  ============================================  ============  ============  ============
clk       ``pass_engine.skid.tdata[14]$_DFFE_PP_/CLK``  491.3, 425.8  365.6, 317.4  295.9, 257.3
clk_axil  ``axil_regs.clear_drops$_SDFF_PN0_/CLK``      513.2, 446.3  377.2, 328.8  298.8, 261.1
tck       ``tap.ir_shift[3]$_SDFFE_PP0P_/CLK``          491.9, 427.1  378.0, 328.4  313.3, 272.5
========  ============================================  ============  ============  ============

Each entry gives the late and the early arrival of the rising clock edge,
in ps. The ``clk`` and ``tck`` budgets name other registers than in
release 1.2 (``stats_memory.macro.rdata[59]`` and ``tap.state[10]``), so a
parent must move release 1.3's budgets with the arrivals above.

Timing model
~~~~~~~~~~~~

The timing model is a Liberty cell ``gypsum_pnt`` measured on the block's
own flat timing in func mode, with the routed netlist, the corner's SPEF and
the block's derates. Each corner has four libraries. Both libraries of a
set hold the same setup and hold constraints, and they differ in the
clock-to-output arcs and output transitions, which are the latest paths in
the late library and the earliest in the early one.

===========================  ============================================  =========
library                      derates inside the arcs                       read with
===========================  ============================================  =========
``gypsum_pnt_SS_ocv_late``   0.95 and 1.05, on the SRAM macros 0.90, 1.10  ``-max``
``gypsum_pnt_SS_ocv_early``  0.95 and 1.05, on the SRAM macros 0.90, 1.10  ``-min``
``gypsum_pnt_SS_late``       none                                          ``-max``
``gypsum_pnt_SS_early``      none                                          ``-min``
===========================  ============================================  =========

The OCV set carries the derates inside, because a setup or hold constraint
joins the block's data path and its clock path into one value, which no
derate of the parent can split again. A parent timed with OCV reads the OCV
set and sets a derate of 1.0 on the block instance, so that its own derates
act on its cells and nets alone. A parent timed without OCV reads the
nominal set. ``write_timing_model`` is not used, because it leaves out
``set_timing_derate`` and writes the latest clock-to-output arc alone, which
a parent then uses for hold as well.

The model is characterized in an OpenSTA session of its own at each corner
(``flow/timing_model.tcl``). The constraints are read without the port
drivers, the port loads and the clock uncertainty, which belong to the
parent, and every budget counts from the clock port instead of the
reference register, as the arcs count from the clock pin. Each input is measured at every pair of clock and data transition, from 5 to
320 ps. Its setup and hold constraints are the distance from the port's
arrival to the capture edge, less the port's worst slack. Each output is
measured from the launching clock edge at the clock port to the port, over
the clock transitions at 5.76 fF and over the loads from 1.44 to 92.16 fF
at 20 ps, and a table row is the load line moved by the clock line's
change. The rows of ``eq_tdata[25]`` and ``tdo`` measured point by point at
SS were parallel within 1 fs. OpenSTA keeps the reduced parasitics of a
net when the load on its port changes and then times the port as at its
first load (21 ps off at ``eq_tdata[25]`` at SS), so the output nets are
read again from a SPEF of their own after each load.

An input pin's capacitance is the total capacitance of its extracted net
(9.35 fF at ``clk`` at SS on run 23). Output pins have none, because the
arcs already contain the block's own net and OpenSTA adds a driver pin's
capacitance to its load. Every input must reach registers of its launching
clock alone, and no path may run from an input to an output, otherwise the
characterization stops. The ports bounded by ``set_max_delay`` (resets,
scan ports, ``scan_en``), ``test_mode`` and every mode other than func have
no arcs, and the inputs without arcs are held at a 20 ps edge while the
model is measured. A chip times those ports and the test modes with the
netlist, the SPEF and the mode's constraints.

A parent reads one corner in a session, as below at SS with OCV, and moves
each port budget to the clock pin as described under Port budgets.

.. code-block:: tcl

   read_liberty -max gypsum_pnt_SS_ocv_late.lib
   read_liberty -min gypsum_pnt_SS_ocv_early.lib
   set_timing_derate -early 1.0 [get_cells block]
   set_timing_derate -late 1.0 [get_cells block]

The four libraries of a corner are measured in one session of 7 to 9
minutes. The views stage took 34 minutes in all on run 23, beside its
sign-off run.

Read-back
~~~~~~~~~

``make views-check`` reads the views as a parent reads them. OpenROAD reads
the abstract with the kit's LEF and the routed DEF, and compares every pin
by name, direction, use, layer, edge and rectangle. It also checks that the
supplies are on M9 only, that M1 to M8 are obstructed over the core and
that M9 is not. OpenSTA then times, at each corner, a one-instance parent
with the timing model, and the flat netlist with its SPEF and the func
constraints. The parent is written from the netlist's port list and
carries the func constraints' clocks, uncertainty, case analysis, drivers
and loads, and every port budget moved to the clock pin as above. The worst
setup and hold slack of each of the 397 budgeted ports is compared, once
with the OCV derates and once without, and the check fails where any port
differs by more than 10 ps. With OCV the parent reads the OCV libraries,
carries the block's 5% derates, which a chip in the same kit applies to
every cell, and sets 1.0 on the block instance. Without OCV it reads the
nominal libraries. The outputs
``axil_bresp[0]`` and ``axil_rresp[0]`` are tied low and have no path on
either side. The check writes its table to
``build/views_check/port_slacks.txt`` (``build/eco2/views_check/`` for
ECO 2).

The tolerance covers the port drivers and the interpolation between table
entries. The parent computes each ``BUFx4`` driver's delay on the pin
capacitance, and the flat netlist on the routed net.

The table gives the largest difference of one port in each port group, from
run 23's routed database and the views that the stage wrote from it.

======  ======  ==========  ==========  ===========  ===========
corner  ports   setup,      hold,       setup,       hold,
                with OCV    with OCV    without OCV  without OCV
======  ======  ==========  ==========  ===========  ===========
SS      axil    +1.6        +1.4        +1.6         +1.5
SS      eq      +1.3        +1.5        +1.3         +1.6
SS      rx      +1.7        +1.6        +1.7         +1.7
SS      soft    +1.6        +1.9        +1.6         +2.0
SS      JTAG    +1.3        +1.9        +1.4         +2.0
TT      axil    +1.1        +1.4        +1.1         +1.4
TT      eq      +0.9        +1.1        +0.9         +1.1
TT      rx      +1.2        +2.1        +1.2         +2.2
TT      soft    -1.6        +2.5        -1.3         +2.7
TT      JTAG    -1.5        +1.8        -1.4         +1.9
FF      axil    -0.8        +1.2        +0.7         +1.3
FF      eq      +0.6        +0.7        +0.6         +0.7
FF      rx      +0.8        +1.8        +0.8         +1.9
FF      soft    -2.1        +2.2        -2.0         +2.4
FF      JTAG    -1.3        +1.6        -1.2         +1.7
======  ======  ==========  ==========  ===========  ===========

Differences are in ps, and a positive difference means that the model is
optimistic. JTAG covers ``tms``, ``tdi`` and ``tdo``, and every group holds
its inputs and outputs. The check passes at every corner. The largest
difference is 2.7 ps at hold at TT without OCV (``soft_tuser[5]``). Every
port slack of run 23's flat netlist is positive, the worst being 20.7 ps
at setup (``soft_tvalid``) and 38.5 ps at hold (``axil_rready``) at SS,
and 9.8 ps at hold at FF (``rx_tdata[72]``). On run 18's database the same
model read within 3.5 ps (``tms`` at setup at FF).

With the ``write_timing_model`` views, the check read run 18 up to 51.5 ps
optimistic at setup (``axil_araddr[9]``) and 243.9 ps at hold
(``rx_tready``) at SS. On run 13's database it read up to 60.6 ps
optimistic at setup and 151.8 ps at hold at SS, and the views that run 13
wrote, with an ideal edge at every input and checked without derates in the
parent, up to 71.1 and 179.9 ps.

A copy of the views with ``rx_tvalid`` moved by 0.144 um along its edge and
``tdo`` removed from the abstract failed, and the abstract check reported
both pins. A copy of the views whose nominal late library at SS had the
rising setup constraint of ``rx_tdata[3]`` raised by 20 ps failed with
``rx_tdata[3]`` 18.3 ps off without OCV, since its rising edge had 1.7 ps
more slack than its falling one. A copy without the OCV early library at SS
failed because the parent could not be timed.

Workload power
--------------

The power of the three-iteration full-load workload is computed at each
corner by ``make power-corners`` (``scripts/power_corners.tcl``). It reads
the sign-off run's routed database, its SPEF, the port loads and drivers of
its power session, its activity annotation of the workload and its SRAM
power models, with the kit's LVT, RVT and SLVT Liberty of the corner. Each
corner is computed in an OpenROAD session of its own. The activity is the
workload's at 1.0 GHz at every corner, and every pin is annotated. ``make
eco2-power-corners`` does the same for ECO 2. On run 23 the totals are
72.18, 82.01 and 102.12 mW at SS, TT and FF, and the static drop at 1.25
times is 1.61% on ``VDD`` and 1.28% on ``VSS``.

All figures are estimates, because the SRAM power is the specification's
fixed figure and the macros have a typical view only. The SRAM figure (2 mW
per 256x128 macro and 1 mW per smaller macro) is added to every macro
instance as the sign-off adds it, on top of the macro models' own Liberty
power (2.84 mW). Two of the 256x128 macros (``wide_macro[4]`` and
``wide_macro[5]``) see no clock transition in the workload, so the
specification's rule of power while enabled would give 4 mW less. The
sign-off writes one extraction as the SPEF of all three corners, so the
wire capacitance is the same at every corner and only the cells differ.

Power by corner on run 23, in mW:

======  =======  ========  =========  =======  ============  ======  ===========
corner  total    internal  switching  leakage  SRAM figure   macros  macro share
======  =======  ========  =========  =======  ============  ======  ===========
SS      72.179   31.394    18.697     3.088    19.000        21.837  30.3%
TT      82.007   37.165    24.250     1.592    19.000        21.837  26.6%
FF      102.117  49.963    31.640     1.513    19.000        21.837  21.4%
======  =======  ========  =========  =======  ============  ======  ===========

Run 18 gave 73.15, 83.12 and 103.68 mW, run 17 72.99, 82.98 and 103.57 mW, run 13 76.68, 87.34 and 109.62
mW, and run 10 72.42, 81.96 and 102.07 mW. The clock network grew with the
H-tree's gate copies and leaf delay chains from run 10 to run 13, and
shrank again on run 17 (18.66 against 23.03 mW at TT), which was not
traced further.

Internal, switching and leakage power are the Liberty figures of all cells
and macros. The total adds the SRAM figure to them. Leakage is highest at
SS, which the kit characterizes at 100 C, and lowest at FF (0 C). The same
totals by group on run 23, in mW:

=========================  ========  ========  ========
group                      SS        TT        FF
=========================  ========  ========  ========
macros                     21.837    21.837    21.837
clock network              14.239    17.558    23.787
register clock pins        6.035     7.349     9.496
registers                  3.957     4.495     5.814
combinational              26.113    30.768    41.183
=========================  ========  ========  ========

The clock network holds the cells that are reached from ``clk``,
``clk_axil`` and ``tck`` through combinational cells and clock gates
(buffers, inverters, clock gates and clock muxes), with the switching
power of the nets that they drive, so the load of the register clock pins
is counted here. Liberty gives no power per pin, so the internal power at
the register clock pins is found by computing the flops and latches again
with every other pin held at zero transitions. The registers row holds the
rest of their power, and the combinational row holds every other cell.

At TT the total is 82.01 mW on run 23, equal to its sign-off figure, of
which 19.0 mW are the SRAM figures. The sign-off gives 17.56 mW of clock,
30.77 mW of combinational and 21.84 mW of macro power, as the table does,
and 11.84 mW of sequential power, the two register rows together.

The specification limits the static drop to 3% per rail at 1.25 times the
workload power. The drop was not simulated again at that power. The
sign-off's static drop at the TT workload power was multiplied by 1.25,
because static drop scales linearly with current.

Static drop per rail on run 23, the same as on run 20:

======  ============================  =============  =====
rail    sign-off, TT workload power   at 1.25 times  limit
======  ============================  =============  =====
VDD     1.287%                        1.608%         3%
VSS     1.027%                        1.283%         3%
======  ============================  =============  =====

The FF workload current (102.12 mW at 0.77 V) is 1.13 times the TT current
(82.01 mW at 0.70 V), so it lies within the 1.25 times that the table
covers.

Open items
----------

Release 1.3 (run 23), release 1.2 (run 22) and release 1.1 (run 20) are
signed off with ``--record`` and ``--release``, and ``signoff/pending`` is
empty.

The clock skew of the ``clk`` flops and latches is 72.9 ps at SS and 52.8
ps at FF on run 23, within the specification's 80 ps. The mean
``clk_axil`` register clock arrives 22.4 ps after the mean ``clk`` one at
SS and 1.7 ps before it at FF.

Hold inside the block has 2.7 ps of margin at FF in shift and capture, on
a path through ECO 2's new gates (``mbist.cycles[13]`` to
``tap.dr_shift[15]``). In func and mbist mode it has 2.9 ps at FF, on a
scan link (``buffer_memories.wide_macro[3].memory.collar.bist_fail`` to
``pass_engine.reader.grid_beat[6]``), and 3.2 ps at SS in every mode. The
sign-off command's notes on closing (section asap7, at 20,000 cells and
more) report hold inside a block 4 to 6 ps worse in flat timing at a
parent than in the block alone. A chip that times the block flat should
expect its tightest hold paths there, and this was not tried with a parent
netlist.
