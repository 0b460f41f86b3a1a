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
