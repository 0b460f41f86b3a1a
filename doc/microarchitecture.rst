gypsum-pnt microarchitecture
============================

This document fixes the units of ``gypsum_pnt`` and the signals between
them. Each unit is one or more modules in ``rtl/``, one module per file.
Every control register (state, valid bits, counters, pointers, handshakes)
takes a synchronous, active-low reset ``rst_n`` that is the registered reset
of its domain (see *gypsum-pnt specification*, section Resets). Pipeline
data registers whose contents are only used under a reset valid or state bit
take no reset, because a reset there costs a gate a bit and serves nothing. No register in ``rtl/`` uses an asynchronous reset except
inside ``reset_sync`` and the TAP's state and instruction registers.

A complex field of width 2w holds the real part in bits ``w-1:0`` and the
imaginary part in bits ``2w-1:w``. A coefficient set ``coef[95:0]`` holds
``C[-1]`` in bits 31:0, ``C[0]`` in 63:32 and ``C[+1]`` in 95:64. A
statistics set is ``r0[31:0]`` and ``r1``, ``r2``, ``pm``, ``p0``, ``pp``
of 64 bits each.

Units
-----

===============  ==============================================  ============================================
unit             modules                                         contents
===============  ==============================================  ============================================
top              gypsum_pnt                                      reset synchronizers, clock muxes, clock gates
                                                                 of the units, the units, port ready and valid
                                                                 gating
ingress          ingress, buffer_memories                        stream slaves, packet checks, symbol
                                                                 bookkeeping and pairing, the ten data
                                                                 macro wrappers with their port merges
sequencer        tracker_seq                                     symbol, pass and solve sequencing,
                                                                 coefficient carry, slot-start configuration,
                                                                 statistics writes, counters, memory test hold
pass engine      pass_engine and its submodules                  memory reads of a pass, compensator,
                                                                 estimator array with ``CMUL_UNITS``
                                                                 multipliers and accumulators, re-equalizer,
                                                                 output skid buffer
solver           solver and its submodules                       threshold, loading, normalization, LDL solve,
                                                                 coefficient update, at most 150 cycles
control          axil_regs, stats_memory                         AXI4-Lite slave and registers (clk_axil),
                                                                 statistics macro and its window (clk)
test             tap, mbist                                      IEEE 1149.1 TAP (tck), March C- sequencer (clk)
wrappers         sram_256x128, sram_256x64, sram_64x256,         one SRAM wrapper per size with its collar;
                 clock_gate, clock_mux, sync_2ff, reset_sync     kit cells behind wrappers
===============  ==============================================  ============================================

Wrappers
--------

``clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``) holds
the kit's ICG cell. ``test_enable`` is ``scan_en``. Every enable ORs in the
domain's reset (``enable = busy | start | ~rst_n``), so a gated unit sees
its reset. The macro clock gates of the SRAM wrappers are the exception:
they open only on a registered access, because the macros have no reset and
the request registers are cleared in reset.

``clock_mux`` (``clk0``, ``clk1``, ``select``, ``clk_out``) passes
``clk1`` when ``select`` is high. The kit has no 2:1 mux cell, so the
wrapper holds one ``AO22x2_ASAP7_75t_R``, whose two and-or paths match, and
an inverter on the select. It serves only static selects (``test_mode``).

``sync_2ff`` (``clk``, ``d``, ``q``) is a two-flop synchronizer.

``reset_sync`` (``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``)
clears its two stages asynchronously from ``rst_in_n`` and releases them
synchronously. ``rst_out_n`` is one more register, clocked and without
asynchronous reset, that samples the second stage, or ``rst_in_n`` itself
when ``test_mode`` is high.

SRAM wrappers
~~~~~~~~~~~~~

``sram_256x128``, ``sram_256x64`` and ``sram_64x256`` have the ports below,
with ``A`` the address width (8, 8, 6) and ``W`` the data width
(128, 64, 256).

======================  =====  ==========================================================
port                    dir    meaning
======================  =====  ==========================================================
clk, rst_n, scan_en     in     clock, domain reset, test enable of the macro clock gate
req, we                 in     access request, write enable
addr[A-1:0]             in     word address
wdata[W-1:0]            in     write data
rdata[W-1:0]            out    read data, to be sampled 3 edges after the request edge
bist_mode               in     selects the collar's port; ``req`` is ignored while high
bist_req, bist_we       in     collar access, write
bist_addr[A-1:0]        in     collar address
bist_pattern            in     the word written or expected is all ``bist_pattern``
bist_compare            in     this collar read is compared 3 edges later
bist_clear              in     clears the fail flag and address
bist_fail               out    sticky fail flag
bist_fail_addr[A-1:0]   out    address of the first failing compare
======================  =====  ==========================================================

The request, address and data are registered in the wrapper at edge t, the
macro is clocked at edge t+1 through a clock gate enabled by the registered
request, and ``rdata`` is registered at edge t+2.

The statistics word keeps bits 255 to 233 at zero, so ``sram_64x256``
writes its ``wdata[233]`` to all of them from one data register and its
collar compares them through one folded bit.

Pass engine
-----------

``pass_engine`` (parameter ``CMUL_UNITS``) runs one pass when ``start`` is
pulsed while it is not busy. Inputs marked *at start* are taken at that
edge.

==================  =====  =====  ==============================================================
port                dir    width  meaning
==================  =====  =====  ==============================================================
clk                 in     1      gated core clock
rst_n, scan_en      in     1      domain reset, test enable for inner clock gates
start               in     1      one-cycle pulse
last                in     1      at start: this pass feeds the re-equalizer
coef                in     96     at start: C(i-1)
grid_half           in     1      at start: grid ping-pong half
ce_slot             in     1      at start: channel-estimate slot buffer
soft_half           in     1      at start: soft ping-pong half
sigma2              in     16     at start: SIGMA2 as taken at slot start
eq_header           in     7      at start: ``eq_tuser`` for this symbol's output
done                out    1      one-cycle pulse once all 792 subcarriers are accumulated and,
                                  on the last pass, all output beats are in the skid buffer
busy                out    1      high from start through the done cycle, and while the skid buffer
                                  holds beats; the unit's clock gate follows it
r0, r1, r2,         out    32/64  statistics of the pass, stable from done until the next start
pm, p0, pp
grid_rd             out    1      grid read request
grid_rd_half        out    1      half of the request
grid_rd_beat        out    9      beat 0 to 395
grid_rdata          in     128    beat data, 3 edges after the request edge
ce_rd               out    1      channel-estimate read request
ce_rd_slot          out    1      slot buffer of the request
ce_rd_beat          out    9      beat 0 to 395
ce_rdata            in     128    beat data, 3 edges after the request edge
soft_rd             out    1      soft read request
soft_rd_half        out    1      half of the request
soft_rd_beat        out    8      beat 0 to 197
soft_rdata          in     64     beat data, 3 edges after the request edge
eq_tdata, eq_tuser  out           output stream, as at the block's ports
eq_tlast            out    1
eq_tvalid           out    1
eq_tready           in     1
==================  =====  =====  ==============================================================

The re-equalizer rounds its symbol and gain in the cycle after the variable
shift. Each shifted value is registered with the AND of every nibble of its
low 24 bits and the AND and NOR of every nibble of its top 16 bits. From
these flags the rounding stage forms the increment's carries and tests the
range of the top bits for both values of the carry into bit 23 (bit 16 for
the gain), so it holds no adder or wide AND.

Solver
------

``solver`` runs one solve when ``start`` is pulsed while it is not busy.

==================  =====  =====  ==============================================================
port                dir    width  meaning
==================  =====  =====  ==============================================================
clk                 in     1      gated core clock
rst_n               in     1      domain reset
start               in     1      one-cycle pulse
r0, r1, r2,         in     32/64  at start: statistics of the pass
pm, p0, pp
coef_in             in     96     at start: C(i-1)
thresh              in     32     at start: THRESH as taken at slot start
done                out    1      one-cycle pulse, at most 150 edges after the start edge
busy                out    1      high from start through the done cycle
coef_out            out    96     C(i), stable from done until the next start
held                out    1      the solve was held by the threshold, stable like coef_out
==================  =====  =====  ==============================================================

Normalization rounds each shifted word to 24 bits in the step after its
shift, from nibble flags registered with the shifted value in the same way
as in the re-equalizer. The 28 flag registers change no step of the solve.

Ingress and buffer memories
---------------------------

``ingress`` holds the stream slaves and the pairing of the specification's
section Ingress. ``buffer_memories`` holds the ten data macro wrappers. It
takes the write requests of ingress and the read requests of the pass
engine, maps a beat to its macro and word, and returns read data from the
macro that the request named. Ingress and the pass engine never address one
macro in the same cycle.

Towards the sequencer, ingress offers the oldest matching pair
(``pair_valid``, ``pair_grid_half``, ``pair_soft_half``, ``pair_ce_slot``,
``pair_slot``, ``pair_sym``), which the sequencer takes with ``pair_take``
and frees with ``pair_done`` once the symbol's last pass has finished.

Control
-------

``axil_regs`` runs on ``clk_axil`` and ``stats_memory`` on ``clk``. The core
domain reads the configuration outputs of ``axil_regs`` directly, because the
clocks are synchronous, and the AXI4-Lite side reads the core's status and
counters the same way.

=====================  ==========  =====  ==========================================================
signal                 from        width  meaning
=====================  ==========  =====  ==========================================================
cfg_iter               axil_regs   2      CTRL.ITER
cfg_sigma2             axil_regs   16     SIGMA2
cfg_thresh             axil_regs   32     THRESH
cfg_coef_reset         axil_regs   1      COEF_RESET pending
coef_reset_ack         tracker_seq 1      two core cycles: the request was taken
ev_symbol_done         tracker_seq 1      two core cycles per event
ev_flagged             tracker_seq 1      two core cycles per event
ev_drop                tracker_seq 1      two core cycles: a drop or discard on either stream
ev_slot_done           tracker_seq 1      two core cycles per event
st_busy, st_rx_sync,   tracker_seq 1      STATUS bits
st_soft_sync
st_iter                tracker_seq 2      STATUS.5:4
st_mbist               mbist       1      STATUS.3
cnt_rx_drop,           tracker_seq 16     DROPS
cnt_soft_drop
cnt_grid_discard,      tracker_seq 16     DISCARDS
cnt_soft_discard
cnt_symbols            tracker_seq 32     SYMBOLS
last_info              tracker_seq 10     LAST
core_rst_n             top         1      the core domain's registered reset
stats_wr               tracker_seq 1      statistics write, always taken in its cycle
stats_wr_word          tracker_seq 6      word
stats_wr_data          tracker_seq 256    data
=====================  ==========  =====  ==========================================================

Test
----

``mbist`` runs on ``clk``. A start request from the TAP crosses through a
synchronizer. ``mbist`` then raises ``mbist_hold``, which makes ingress
refuse transfers and the sequencer start no new symbol. Once the sequencer
reports ``core_idle`` (no symbol in flight and the pass engine not busy), the
March test runs on the selected groups. At its end ``mbist`` pulses
``mbist_restart`` for one cycle, which clears ingress (both streams out of
sync, all buffers free) and returns the coefficients to the identity, and
then drops ``mbist_hold``. ``mbist`` drives each wrapper's collar and
collects the fail flags, first failing addresses and the test's length.

The collars clear their results in the SETUP cycle before the first March
operation, in both groups. The clear is taken on the collar's check clock,
which runs only while ``bist_mode`` is high, so the lanes raise
``bist_mode`` from SETUP onwards and not only for RUN and DRAIN.

``tap`` runs on the ``tck`` tree. Done and busy each pass a ``sync_2ff``,
and ``tap`` takes the synchronized pair into ``done_held`` and
``busy_held`` only when it equals the pair sampled at the edge before
(``done_sampled``, ``busy_sampled``). Its result register captures the
``mbist`` outputs only when ``done_held`` is high.
