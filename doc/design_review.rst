gypsum-pnt design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through the
plan later. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Test names
are the testbench runs of the test plan (*gypsum-pnt test plan*).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - The 32-bit accumulators overflow. One full-scale subcarrier on both
       streams gives 2^32, and a pass sums 1,584 such terms. At -12 dBFS
       the lag-0 sum wraps by subcarrier 8.
     - serious
     - Each product is rounded right by 11 bits before the adder tree, so
       1,584 terms stay below 2^31. The accumulators saturate, and s and Z
       saturate to 16 bits (specification, Number formats).
     - run ``levels``: bit-exact comparison on a full-scale slot and a
       -12 dBFS slot
   * - DR-2
     - The kit's fakeram models OR each write into the old word and start at
       X, so a rewritten ping-pong half reads back the OR of two symbols and
       March C- fails at the first r0 after w1. The 64x256 has no model.
     - serious
     - The project's own model of each size replaces the word on a write and
       is used in every simulation.
     - run ``workload`` rewrites each grid and soft half seven times; the
       netlist memory test simulation (pending)
   * - DR-3
     - The output of pass N is compensated with C(N-1), so the last solve
       never reaches its own symbol.
     - serious
     - Kept and stated. A fourth, output-only pass would take the 6-unit
       slot to about 119,400 cycles and need about four more multipliers.
       C(N) seeds the next symbol.
     - residual error study (*gypsum-pnt residual error*); bit-exact
       comparison in every run
   * - DR-4
     - An all-zero soft or grid symbol gives P = 0, so C becomes zero and
       stays zero for the rest of the slot.
     - serious
     - Below the threshold the solver keeps C(i) = C(i-1) and flags the
       symbol. Diagonal loading has a fixed floor of 1,024.
     - run ``zeros``: all-zero soft and grid symbols in mid-slot, compared
       with the model for the rest of the slot
   * - DR-5
     - After rst_n alone in mid-slot, or a slot with 13 or 15 grid symbols,
       soft symbols pair with the wrong grid symbols for every later slot,
       or ingress deadlocks behind full grid buffers.
     - serious
     - Both tuser buses carry slot start, symbol index and a 2-bit slot
       number. After a core reset each stream is discarded to its next slot
       start, and mismatched packets are dropped or discarded and counted.
     - run ``restart``: rst_n in mid-slot, a 13-symbol and a 15-symbol slot,
       output checked at the next slot
   * - DR-6
     - The kit's scan flops have no reset pin. With a plain synchronous reset
       a ready output falls one edge late, so a beat can be accepted while
       rst_n is low.
     - serious
     - Functional registers take a synchronous reset from a register clocked
       in the domain, and the same register gates every ready. A beat
       accepted before that edge is a legitimate transfer that the reset
       then clears (revised by case R2-4 below).
     - runs ``restart`` and ``reset_length``; the scan shift simulation
       (pending)
   * - DR-7
     - A statistics read in flight is lost when rst_n asserts alone, so the
       host hangs. After rst_axil_n alone, the late answer to the old read is
       taken for the next one.
     - serious
     - A statistics read while the core is in reset, or outstanding when a
       core reset starts, returns SLVERR with data 0. An AXI4-Lite reset
       cancels the outstanding read.
     - run ``reset_axil``
   * - DR-8
     - The kit's SRAM Liberty charges energy on every clock edge regardless
       of ce_in, about 2.8 mW per macro at 1 GHz, on top of the
       specification's SRAM figures.
     - serious
     - Each wrapper gates its macro clock so that it toggles only on an
       access.
     - power run with the macro breakdown (pending)
   * - DR-9
     - MBIST started over the TAP in mid-slot overwrites memories in use.
     - minor
     - While the test runs the stream ports refuse transfers and the tracker
       is idle. The symbol in flight finishes first. Traffic resumes at the
       next slot start.
     - run ``tap_mbist``
   * - DR-10
     - A synchronizer on trst_n keeps the TAP in Test-Logic-Reset for two more
       TCK edges.
     - minor
     - The TAP takes trst_n directly.
     - run ``tap_mbist`` moves TMS on the first TCK edge after release
   * - DR-11
     - With sigma^2 = 0 and a zero channel estimate the re-equalizer takes the
       reciprocal of zero.
     - minor
     - sigma^2 is held at one LSB or more, so the divisor is never zero.
     - run ``sigma0``
   * - DR-12
     - Asynchronous-clear flops with a scan mux cost about 146 um2 per 1,000
       flops, missing from the area estimate.
     - minor
     - The synchronous reset of DR-6 avoids them.
     - cell area at first synthesis (run records)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R2-1
     - After a core reset the soft stream restarts at slot n+1 while the rx
       stream, already past that slot's start, restarts at n+2. With only a
       slot-start bit and a symbol index, grid (n+2, 0) pairs with soft
       (n+1, 0) for good.
     - serious
     - Both tuser buses carry a 2-bit slot number. Pairing compares slot and
       symbol, and the older packet is discarded until both streams match.
     - run ``restart``, two-slots-apart case
   * - R2-2
     - A dropped channel-estimate packet hangs the block, because the grid
       symbols behind it fill both halves and can never be released.
     - serious
     - After a drop the rx stream is out of sync and discards the rest of
       the slot, so no grid packet is buffered without its channel estimate.
       The soft packets of the lost slot are discarded at pairing once the
       next slot's grid arrives.
     - run ``restart``, 395-beat channel estimate
   * - R2-3
     - One weak soft symbol locks the coefficients at a small value: the
       first solve scales C by 1/16, and every later solve falls below the
       energy threshold and keeps it.
     - serious
     - The symbol that follows a flagged symbol starts from the identity.
     - run ``zeros``, weak symbol followed by normal ones
   * - R2-4
     - An asynchronous reset assertion used as a synchronous reset reaches
       registers at different edges, so a zeroed beat can be offered as
       valid, and rx_tready falls between edges.
     - serious
     - Assertion is synchronized too: the functional resets and the ready
       gates come from one register clocked in the domain, and the minimum
       reset length includes that delay.
     - run ``reset_length``: resets asserted between edges during
       handshakes
   * - R2-5
     - A clock-gated idle unit never receives its synchronous reset, because
       its gate stays closed during reset.
     - serious
     - Every functional clock-gate enable is forced on while its domain's
       reset is active, and the minimum reset length covers the edges that
       the gated units need.
     - gate-level simulation from random starts (sign-off); four-state
       simulation
   * - R2-6
     - A statistics read during MBIST has no defined outcome.
     - minor
     - MBIST has sole use of the statistics macro. A statistics read that
       arrives during the test, or is outstanding when it starts, returns
       SLVERR with data 0.
     - run ``tap_mbist``

Clock tree review
-----------------

The H-tree of the core clock, the one-level gating of the pass engine and
the centred test muxes changed the clock architecture, and were reviewed
in the same way. R3-6 is fixed in the tree stage's comments, R3-1 in the
tree stage (commit 237ebdf) and R3-2 in the repair stages (commit 2d5daae).
On run 17 capture setup at SS passed with +5.6 ps, no hold path between
``clk`` and ``clk_axil`` missed at any corner, and the only hold misses
left were scan paths inside the ``clk`` tree at FF. The specification now
defines core skew as the late-arrival spread, with the derate left to
setup and hold sign-off, as R3-3's fix proposes, and the project's check
reports the early-to-late figure beside it. R3-4 and R3-5 were closed on
run 19, by the tree stage's node report and by the clock slew limit and
its check.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R3-1
     - In test mode the ``tck`` registers cannot be brought to the core's
       latency. Fed from the tap nearest the centred mux, the ``tck`` tree
       over 430 um had a mean of 673.9 ps against 574.0 ps for ``clk`` (run
       13's placement). The balance after a mux only adds ``BUFx4`` delay,
       and it adds none and raises no error when the smaller tree is
       already the later one, so 100 ps stays between the trees. Every
       capture path from a ``tck`` register into a ``clk`` register loses
       that much setup (``tap.mbist_start_groups`` into ``mbist.cycles``
       missed by 88.7 ps with 232 ps), and the test-mode hold stage needed
       962 buffers on 297 endpoints for it.
     - serious
     - In test mode the ``tck`` mux takes ``clk`` from the H-tree node
       above the taps whose arrival is at least the excess earlier, and the
       chain after the mux then trims the rest. The tree stage fails when a
       smaller tree's mean lies more than half a buffer (15 ps) above
       ``clk``'s.
     - ``8_cts_balance.txt`` of the next run, capture setup and test-mode
       hold at sign-off
   * - R3-2
     - The ``clk`` and ``clk_axil`` trees share no clock path, so a
       crossing carries the 5% derate on both whole insertions (about 53 ps
       at SS on the routed ``clk`` mean of 527 ps, 32 ps at FF on 315 ps)
       with no reconvergence credit. The means are matched at the placement
       estimate, which put ``clk`` at 615.3 ps against 527 ps routed, and a
       tree made mostly of a ``BUFx4`` chain does not shrink by the same
       amount. Sign-off's only functional hold misses on run 13 are this
       crossing (statistics read data into ``axil_regs``, -16.8 ps at SS,
       -4.8 ps at FF). The claim that the crossings need no more hold
       repair than paths in one tree does not hold.
     - serious
     - The repair after the tree and the global-route repair time hold
       between ``clk`` and ``clk_axil`` with 25 ps more uncertainty (33 ps
       in place of 8 ps), the gap between the placement estimate and
       sign-off on run 13 for that path (commit 2d5daae). The ``clk_axil``
       chain is not sized again. The sign-off constraints stay as they
       are.
     - func and mbist hold at SS and FF at sign-off, with both trees' mean
       latency read on the sign-off parasitics
   * - R3-3
     - Skew with 5% OCV exceeds 80 ps. Two leaves in opposite halves of the
       core share only the pin wire and the root buffer (about 40 ps), so
       the derate adds about 0.1 x (527 - 40) = 49 ps to the routed spread
       of 61.5 ps at SS, giving about 110 ps. The project's check judges the
       late arrivals alone (61.5 ps) and reports the early-to-late figure
       beside it unjudged. With that insertion the limit could hold under
       derate only with a spread below about 30 ps.
     - serious
     - The specification states that the skew limit applies to the
       late-arrival spread and that derate is covered by setup and hold
       sign-off with 5% OCV. If the limit is to include derate, the
       unshared insertion must come below (80 - spread) / 0.1, which this
       tree and its leaf chains cannot reach.
     - ``clock_skew`` of the project's targets, both figures at SS and FF
   * - R3-4
     - A back-to-back pair with its halos blocks 39.4 um of width down to
       43.6 um above the south edge. The root and the nodes of levels 1 to
       3 lie at mid-height (64.8 um) and the north taps at 97.2 um, so any
       of them whose x falls on a pair is moved by up to 19.7 um sideways or
       21 um down, not a few micrometres. A north tap moved to the near side
       of a pair can leave registers of its box on the far side, and its
       local tree then crosses the pair.
     - minor
     - A node on a macro is moved along its parent branch to the first free
       site, the legalizer's displacement of every tree buffer is reported,
       and the floorplan text gives the real bound. The leaf balance
       absorbs the few picoseconds of wire.
     - tree stage report of node displacement, ``8_cts_nodes.txt``. On
       run 19, 24 of the 86 H-tree nodes fell on a macro or its halo and
       were moved off it by up to 21.0 um, and every node ended within
       21.2 um of its box centre after legalization. The floorplan
       document gives that bound, so R3-4 is closed.
   * - R3-5
     - Clock slew is shown only at TT. Run 13 had no gate copy over 60 ps at
       TT, but the placement estimate passed every pin (worst 54.8 ps) while
       the routed original gates reached 164.9 ps, and the tree must meet
       the limit at SS. A gate copy driving 16 registers over 30 um has not
       been measured at SS in any mode.
     - minor
     - Slew is read at every pin of the clock tree (buffers, gates, muxes
       and clock pins) at SS and FF in each mode on the routed database.
       Groups over the limit at SS are cut to 12 loads or 20 um.
     - the project's clock slew measurement on the next routed run. An
       OpenSTA session on run 18's routed database, outside ``make
       signoff``, read the 23,502 pins of the ``clk``, ``clk_axil`` and
       ``tck`` trees in func and shift on each corner's SPEF: at FF the
       worst is 48.3 ps, and at SS 96 pins exceed 60 ps, 67 of them
       register clock pins (worst 68.1 ps, an accumulator copy of the pass
       engine), 14 macro clock gate outputs (up to 108.6 ps) and 11 macro
       clock pins (up to 83.1 ps). At TT every register clock pin passes
       the ``clocks`` check's 60 ps (44.7 ps). The specification sets no
       clock slew limit at SS, the session is not yet a script of the
       project, and the groups over 60 ps were not cut. The specification
       now sets 100 ps on every clock tree pin at SS, derived from the
       period and the flops' and macros' timing, the macro gates are
       ``ICGx8DC``, and ``make clock-slew`` in ``make signoff`` reads every
       tree pin in each mode at SS, TT and FF. On run 19 it passes: the
       worst pin is 84.7 ps at SS (the ``tck`` feed's first buffer, driven
       from the pin), 59.9 ps at TT and 58.7 ps at FF. R3-5 is closed.
   * - R3-6
     - The comment ahead of ``test_muxes`` in ``flow/clock_tree.tcl`` says
       that the muxes' ``clk`` inputs are fed from the pin by their own
       repeaters, while the stage later joins them to the nearest core
       tap.
     - minor
     - The comment is rewritten to match the tap feed (or the feed of
       R3-1).
     - reading the stage

ECO 1 hazards
-------------

ECO 1 makes DROPS and DISCARDS clear on read (*gypsum-pnt interface*,
section Clear on read). The read is taken in the ``clk_axil`` domain and
the counters count in the core domain, so each case below is a way in
which a count could be lost or counted twice. The tests named are the runs
``clear_on_read`` and ``clear_resets`` of the ECO's testbench, and the run
is the ECO's sign-off run (run 22; run 21 for E1-8's miss).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1-1
     - The clear request is a ``clk_axil`` register, so the core sees it
       high in two core cycles. A core that clears in both loses every
       event counted in the first of them.
     - serious
     - The core acts on the request's first cycle alone (a copy of the
       request one core cycle old masks the second).
     - ``clear_on_read`` drop and burst sweeps; a patched RTL that clears
       in both cycles fails them
   * - E1-2
     - The read samples the count at the accepting ``clk_axil`` edge, and
       the clear acts one core cycle later. An event counted at the
       accepting edge is in neither the value read nor the count after the
       clear.
     - serious
     - The core keeps the last cycle's events and restarts each counter
       from them and the events of the clear's own cycle, so a counter
       holds 0, 1 or 2 after a clear.
     - ``clear_on_read`` drop, burst and discard sweeps, from 14 core
       cycles before the accepting edge to 4 after, each checked for the
       split and for conservation
   * - E1-3
     - An event in the core cycle in which the clear acts is overwritten by
       the clear.
     - serious
     - The restart value adds that cycle's event.
     - ``clear_on_read`` burst sweep, which holds a counter at 2 after the
       clear
   * - E1-4
     - A counter held at ``0xFFFF`` reads ``0xFFFF``, and a clear that
       restarts it from the saturated value, or a flood of events across the
       read, loses the count from the read on.
     - minor
     - The restart ignores the old value, so the count after a saturated
       read is exactly the events from the accepting edge on.
     - ``clear_on_read`` saturation steps (65,540 drops a stream, then a
       second flood across the read)
   * - E1-5
     - A core reset during a counter read: a read accepted while the core
       is in reset must return 0 and clear nothing, and a reset that starts
       after acceptance must not leave a clear pending for the core's first
       cycles out of reset.
     - serious
     - The request is only raised when the core is out of reset at
       acceptance, and the core's copy of the request resets with the
       counters. Since no event can reach a counter within two cycles of
       the reset's end, the clear-nothing half cannot be seen at the ports,
       which the test plan lists.
     - ``clear_resets``: ``rst_n`` falling from 8 cycles before to 16 after
       acceptance with the response held, and rising in each core cycle
       from 10 before to 2 after a read
   * - E1-6
     - An AXI4-Lite reset after acceptance cancels the response but not the
       clear, so the counts that the response carried are lost.
     - minor
     - Kept as designed and stated in the interface's outcome table, since
       the host resets its own side of the interface with it.
     - ``clear_resets``: ``rst_axil_n`` from 3 cycles before to 16 after a
       read
   * - E1-7
     - The clear request crosses from ``clk_axil`` to ``clk`` inside the
       pin skew window (``clk_axil`` 35 ps early to 30 ps late), and its
       hold path into the counters is short.
     - serious
     - The path is a timed path between related clocks, with the crossing
       uncertainties of the constraints (60 ps setup, 43 ps hold). The ECO
       stage puts delay cells on the new paths under 10 ps of hold.
     - run 22's sign-off timing in every mode at SS and FF
   * - E1-8
     - A new gate far from the start cell that drives one of its inputs
       hangs a long new branch on a start net. The ECO stage times start
       nets on their old extraction, which has no wire to the new load, so
       the repair cannot see the branch's slew (run 21: 0.3332 ns at SS on
       ``eco1_cell_286/A1``, 216 um from ``ingress.rx_sync``).
     - serious
     - The ECO stage moves the new loads of a start net behind one buffer
       beside the driver wherever one of them lies more than 100 um away
       (3 nets), and the buffer's new net is timed on the estimate.
     - run 22's sign-off ``electrical`` check in every mode and corner
   * - E1-9
     - The release's threshold-voltage stage, rerun on the ECO, moves start
       cells to SLVT for setup on paths into the new cones, and their other
       fan-out loses hold: ``ingress.soft_drop`` (RVT to SLVT) drives a
       scan link straight into a flop's SI, whose hold at SS fell from 9.6
       to 3.2 ps.
     - minor
     - None in the ECO. The stage swaps for setup without a hold check,
       and its own hold pass then slows the cells of any path left under
       2 ps at SS or FF; the link keeps 3.2 ps, above that. A hold check in
       the setup swap belongs to the next base revision.
     - run 22's sign-off hold in every mode at SS, TT and FF

ECO 2 hazards
-------------

ECO 2 gates the valids with the domains' registered resets alone and takes
the memory test state into the TAP as an agreeing pair. The test named is
the ``reset_edges`` run of the ECO's testbench, the proofs are those of
``make eco2-proofs`` and ``make eco2-capture-proof``, and the run is ECO
2's sign-off run (run 23).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E2-1
     - ``rst_n`` falls 400 ps after a ``clk`` edge with ``eq_tvalid`` high
       and ``eq_tready`` low. Release 1.2 gates the valid with the
       synchronizer's last stage, which the pin clears at once, so
       ``eq_tvalid`` falls between edges, anywhere in the decoder's cycle.
       ``axil_bvalid`` and ``axil_rvalid`` do the same on ``rst_axil_n``.
     - serious
     - The valids are gated by the registered reset alone and fall at the
       edge at which it acts.
     - ``reset_edges``: each pin falls at points across the cycle with a
       valid high and the other side stalled, and every output of the
       domain must hold until the next edge; it fails on release 1.2's RTL
       (``scripts/eco2_bench_before.sh``)
   * - E2-2
     - From power-up the registers behind a valid hold random values until
       the registered reset acts, and no two-state logic can tell power-up
       from a reset in traffic, so a valid can be high in the first edges
       after the pin falls.
     - minor
     - Stated as a condition on the receiver in the specification's Resets
       section and the integration notes: no beat or response is taken
       until the block's reset has acted. The testbench's checks of the
       valids from a random start begin there.
     - the bench's reset runs and sign-off's ``gatesim`` from a random start
   * - E2-3
     - Done and busy change at one ``clk`` edge at the end of a test, and
       their two synchronizers can take the change one ``tck`` edge apart,
       so a Capture-DR of MBIST_RESULT returns 117 zeros (or done and busy
       both set), a state that the test never held.
     - serious
     - The TAP takes the synchronized pair only when two successive samples
       agree. This relies on a start reaching the core a few ``clk`` cycles
       after the ``tck`` edge that requested it, at least one ``clk`` cycle
       before the next ``tck`` edge. At the specification's clocks it comes
       within four of the 20 ``clk`` cycles of a ``tck`` period.
     - ``mbist_state_crossing``, which fails on release 1.2's TAP;
       ``mbist_result_capture`` armed by the held done
   * - E2-4
     - The flow's hold repair at the ``clk`` and ``clk_axil`` crossings uses
       33 ps of uncertainty, below the constraints' 38 and 43 ps, so ECO
       1's new crossing paths were repaired to no margin beyond sign-off.
     - minor
     - ECO 2's stage repairs them with the constraints' values plus 25 ps
       (63 and 68 ps). Release 1.1's stages and ECO 1's keep 33 ps, a
       change for the next base revision.
     - run 23's sign-off hold in every mode at SS, TT and FF
