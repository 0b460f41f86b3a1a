gypsum-pnt interface
====================

This document specifies what is seen at the ports and registers of
``gypsum_pnt``, fully enough to verify the block from. The arithmetic behind
the data fields is given in the specification (*gypsum-pnt specification*,
sections Number formats and Re-equalizer).

Ports
-----

==================  =====  =====  ==========  ====================================================
port                dir    width  clock       meaning
==================  =====  =====  ==========  ====================================================
clk                 in     1      -           core clock, 1.0 GHz
clk_axil            in     1      -           AXI4-Lite clock, clk divided by two
tck                 in     1      -           JTAG clock, 50 MHz, asynchronous
rst_n               in     1      async       core reset, active low
rst_axil_n          in     1      async       AXI4-Lite reset, active low
trst_n              in     1      async       TAP reset, active low
rx_tdata            in     128    clk         grid or channel-estimate beat
rx_tuser            in     8      clk         packet header, taken from the first beat
rx_tlast            in     1      clk         last beat of a packet
rx_tvalid           in     1      clk         AXI4-Stream valid
rx_tready           out    1      clk         AXI4-Stream ready
soft_tdata          in     64     clk         soft-symbol beat
soft_tuser          in     7      clk         packet header, taken from the first beat
soft_tlast          in     1      clk         last beat of a packet
soft_tvalid         in     1      clk         AXI4-Stream valid
soft_tready         out    1      clk         AXI4-Stream ready
eq_tdata            out    64     clk         equalized subcarrier and gain
eq_tuser            out    7      clk         packet header, constant over the packet
eq_tlast            out    1      clk         last beat of a packet (subcarrier 791)
eq_tvalid           out    1      clk         AXI4-Stream valid
eq_tready           in     1      clk         AXI4-Stream ready
axil_awaddr         in     12     clk_axil    write address
axil_awvalid        in     1      clk_axil
axil_awready        out    1      clk_axil
axil_wdata          in     32     clk_axil
axil_wstrb          in     4      clk_axil    byte strobes
axil_wvalid         in     1      clk_axil
axil_wready         out    1      clk_axil
axil_bresp          out    2      clk_axil    OKAY (0) or SLVERR (2)
axil_bvalid         out    1      clk_axil
axil_bready         in     1      clk_axil
axil_araddr         in     12     clk_axil    read address
axil_arvalid        in     1      clk_axil
axil_arready        out    1      clk_axil
axil_rdata          out    32     clk_axil
axil_rresp          out    2      clk_axil    OKAY (0) or SLVERR (2)
axil_rvalid         out    1      clk_axil
axil_rready         in     1      clk_axil
axil_irq            out    1      clk_axil    interrupt, active high, level
tms                 in     1      tck         IEEE 1149.1
tdi                 in     1      tck         IEEE 1149.1
tdo                 out    1      tck         IEEE 1149.1, changes on the falling edge of tck
test_mode           in     1      static      scan and capture modes
scan_en             in     1      clk         scan shift enable
scan_in             in     16     clk         scan chain inputs
scan_out            out    16     clk         scan chain outputs; 0 in the RTL, stitched by the flow
==================  =====  =====  ==========  ====================================================

Streams
-------

All three streams follow AXI4-Stream: a beat transfers at a rising edge of
``clk`` where ``tvalid`` and ``tready`` are both high. ``tvalid`` of an
output, once high, stays high with its data unchanged until the beat
transfers. Beats may be offered with gaps and with any ``tready`` pattern.

``rx_tdata`` holds two subcarriers of both streams. For beat b of a packet
(b from 0 to 395):

==========  =======================================
bits        value
==========  =======================================
15:0        stream 0, subcarrier 2b, I
31:16       stream 0, subcarrier 2b, Q
47:32       stream 1, subcarrier 2b, I
63:48       stream 1, subcarrier 2b, Q
79:64       stream 0, subcarrier 2b+1, I
95:80       stream 0, subcarrier 2b+1, Q
111:96      stream 1, subcarrier 2b+1, I
127:112     stream 1, subcarrier 2b+1, Q
==========  =======================================

A channel-estimate packet carries H and a grid packet carries Y in the same
layout.

``soft_tdata`` holds four subcarriers: for beat b (0 to 197), bits
``16j+7:16j`` are the I part and ``16j+15:16j+8`` the Q part of subcarrier
``4b+j``.

``eq_tdata`` holds one subcarrier k per beat, k from 0 to 791 in order:
bits 23:0 are ``xo.re``, 47:24 ``xo.im`` and 63:48 ``go``.

=====================  =======  =====================================================
field                  bits     meaning
=====================  =======  =====================================================
rx_tuser.sos           0        slot start; 1 exactly on a channel-estimate packet
rx_tuser.ce            1        channel-estimate packet
rx_tuser.sym           5:2      symbol index, 0 to 13; 0 on a channel-estimate packet
rx_tuser.slot          7:6      slot number modulo 4
soft_tuser.sos         0        slot start; 1 exactly when sym is 0
soft_tuser.sym         4:1      symbol index, 0 to 13
soft_tuser.slot        6:5      slot number modulo 4
eq_tuser.sos           0        1 when sym is 0
eq_tuser.sym           4:1      symbol index
eq_tuser.slot          6:5      slot number
=====================  =======  =====================================================

A ``tuser`` that breaks the rules of this table is malformed, and the packet
is dropped. The packet rules, drops and pairing are given in the
specification (section Ingress).

AXI4-Lite
---------

The slave handles one write and one read at a time. A write is accepted when
``axil_awvalid`` and ``axil_wvalid`` are both high and no write response is
waiting: ``axil_awready`` and ``axil_wready`` rise together for one cycle.
A read is accepted when ``axil_arvalid`` is high and no read is outstanding.
Register reads answer in the cycle after acceptance at the earliest, and
statistics reads a few cycles later. An address whose bits 1:0 are not zero
gets SLVERR and, for a read, data 0. Writes honour ``axil_wstrb`` byte by
byte. Reads of addresses that hold no register give 0 with OKAY, and writes
to them are ignored with OKAY.

Registers
---------

=======  ============  ======  ===========  ======================================================
offset   name          access  reset        fields
=======  ============  ======  ===========  ======================================================
0x000    ID            RO      see fields   31:16 ``0x504E``, 11:8 ``CMUL_UNITS``, 7:0 revision ``0x02``
0x004    CTRL          RW      0            1:0 ITER (0: the default N; 1 to 3: at most that many
                                            iterations); 8 COEF_RESET (write 1 to request a restart
                                            from the identity at the next slot start; reads 1 while
                                            pending; writing 0 has no effect)
0x008    SIGMA2        RW      1            15:0 noise power for the re-equalizer, taken at slot start
0x00C    THRESH        RW      0x100        31:0 solve threshold, taken at slot start
0x010    STATUS        RO      0            0 tracker busy; 1 rx stream in sync; 2 soft stream in
                                            sync; 3 memory test active, from the start's arrival
                                            in the core until the test ends; 5:4 iterations of
                                            the current slot, 0 after a core reset and kept
                                            through a memory test until the next slot start
0x014    IRQ_STATUS    W1C     0            0 symbol done; 1 symbol flagged; 2 packet dropped or
                                            discarded; 3 slot done (symbol 13 done)
0x018    IRQ_ENABLE    RW      0            3:0 one enable per IRQ_STATUS bit
0x01C    DROPS         RC      0            15:0 dropped rx packets; 31:16 dropped soft packets
0x020    DISCARDS      RC      0            15:0 grid packets discarded at pairing; 31:16 soft
                                            packets discarded at pairing
0x024    SYMBOLS       RO      0            31:0 processed symbols, wrapping
0x028    LAST          RO      0            0 flag; 4:1 sym; 6:5 slot; 9:8 iterations of the last
                                            processed symbol
0x800    STATS         RO      -            statistics window: word w, lane j at
                                            ``0x800 + 32 w + 4 j``
=======  ============  ======  ===========  ======================================================

The counters in DROPS, DISCARDS and SYMBOLS belong to the core domain and
are cleared by a core reset. DROPS and DISCARDS saturate at ``0xFFFF``.
STATUS, LAST and the counters read 0 while the core is in reset.
``axil_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

Clear on read
-------------

DROPS and DISCARDS are read-to-clear (RC), so that firmware which polls
them once a slot reads the count since its previous read. A read of either
register that is accepted with OKAY returns both 16-bit halves and clears
both of that register's counters. A read of DROPS leaves DISCARDS alone and
the reverse. Reads of every other address clear nothing, and so does a read
at a misaligned address, which gets SLVERR.

The count is split at the edge of ``clk`` that coincides with the
accepting edge of ``clk_axil`` (the edge at which ``axil_arvalid`` and
``axil_arready`` are both high). Every ``clk_axil`` cycle spans two core
cycles. An event registered at a core edge before the accepting edge is in
the value returned. An event registered at the accepting edge or later is
kept in the counter, which restarts from it. Below saturation, the values
returned over any sequence of reads plus the final count therefore equal
the number of events, and no event is counted twice or lost. The clear acts
one core cycle after the accepting edge, and an event in that cycle is
counted too, so the counter then holds 0, 1 or 2.

A counter at ``0xFFFF`` reads ``0xFFFF`` and restarts from 0 with the events
from the accepting edge on. The counters still saturate between reads.

Revision 1 (``ID[7:0] = 0x01``, IDCODE version 1) had DROPS and DISCARDS
read-only, cleared by a core reset alone. Revision 2 is the first with
clear on read.

Outcomes where requests meet
----------------------------

==================================================  ==========================================
case                                                outcome
==================================================  ==========================================
statistics write by the tracker and an AXI4-Lite    the write goes first; the read waits
read in the same cycle
register read accepted at the ``clk_axil`` edge     the read returns the value before the
that writes that register                           write
a register write and the slot start that takes it   order is free: the slot takes the old or
in the same cycle                                   the new value
write of 1 to IRQ_STATUS and a new event on that    the event wins; the bit stays set
bit in the same cycle
COEF_RESET written while a request is pending       no effect; one restart is done
statistics read during a memory test, or            SLVERR, data 0
outstanding when one starts
statistics read while the core is in reset, or      SLVERR, data 0
outstanding when a core reset starts
AXI4-Lite reset with a read outstanding             the read is cancelled; no late response
                                                    is given for it
read of DROPS or DISCARDS and a counted event in    the value returned holds the event, which
the first core cycle of the accepting ``clk_axil``  is not counted again
cycle
read of DROPS or DISCARDS and a counted event in    the event stays in the counter, which
the second core cycle of the accepting              restarts at 1
``clk_axil`` cycle
event in the core cycle in which the clear acts     counted after the clear
read of DROPS or DISCARDS while the core is in      data 0 with OKAY; nothing is cleared
reset
core reset that starts after a counter read is      the read returns the value at acceptance;
accepted                                            the reset clears the counters
AXI4-Lite reset after a counter read is accepted    the response is cancelled, and the counts
                                                    that it carried are lost with the clear
access in the first ``clk_axil`` cycle after a      served as in normal operation; a counter
reset ends                                          read clears only when the core is out of
                                                    reset
memory test started over the TAP while a symbol is  the symbol and its output finish first;
in flight                                           the test then starts. Both streams refuse
                                                    transfers from the start's arrival in the
                                                    core until the test ends
==================================================  ==========================================

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads ``0001``. Test-Logic-Reset, which ``trst_n`` forces, selects IDCODE
and clears the held MBIST_CTRL groups.

============  ======  ==========  ============================================================
instruction   code    DR length   data register
============  ======  ==========  ============================================================
IDCODE        0001    32          ``0x2A570001`` (version field 31:28 is 2, the revision)
MBIST_CTRL    1000    3           bit 0 start, bit 1 group A, bit 2 group B; Update-DR with
                                  start set requests a test of the selected groups, A first
MBIST_RESULT  1010    117         captured result, below
BYPASS        1111    1           all other codes select BYPASS too
============  ======  ==========  ============================================================

The TAP serves the block alone and has no boundary-scan register, so EXTEST
and SAMPLE/PRELOAD are not implemented and code 0000 selects BYPASS.
``tdo`` has no enable and drives 0 outside Shift-IR and Shift-DR.

The MBIST_RESULT register is shifted out least significant bit first. Bit 0
is done, bit 1 busy, bits 17:2 the test's length in core cycles, and for
macro m (0 to 10) bit ``18 + 9m`` is its fail flag and bits ``26 + 9m`` to
``19 + 9m`` its first failing address (the 6-bit address of macro 10 is
zero-extended). Until done is captured as 1, every bit but busy is 0.
Macros 0 to 3 are the grid memory, 4 to 7 the channel estimate, 8 and 9 the
soft symbols and 10 the statistics memory. The length counts the clock
edges from the first March operation to the edge that registers the last
compare, both included. Macros of a group that was not selected read as
passing. Busy is 1 from the start's arrival in the core, including the
wait for the symbol in flight, until the test sets done or a core reset
stops it.

Done and busy each cross from ``clk`` to ``tck`` in a two-flop
synchronizer, and the TAP takes the synchronized pair only when two
successive rising ``tck`` edges sample it alike. Every Capture-DR of
MBIST_RESULT therefore returns a state that the test held: idle (all 0),
busy alone, or done with its results. A change of done or busy in the core
is first sampled at the next rising ``tck`` edge, or one edge later when a
first stage resolves late. The held pair takes it three rising ``tck``
edges after that sample, so a Capture-DR shows it from the fifth rising
``tck`` edge after the change (the sixth when a synchronizer resolves
late).

MBIST_CTRL captures start as 0 and, in bits 2:1, the groups shifted in
with the last Update-DR that had start set. An Update-DR without start
leaves them. A start takes effect at the rising ``tck`` edge that leaves
Update-DR.

Every test starts from clean results. An accepted start clears the length
and the fail flag and first failing address of all 11 macros before the
first March operation, whichever groups it selects and whatever an earlier
test found. A macro therefore reads as failing only when it failed in the
latest test, and a macro that passed reads 0 in all nine of its bits.

==================================================  ==========================================
request                                             outcome
==================================================  ==========================================
start with neither group selected                   ignored
start after a test that found a failing macro       the earlier results are cleared, and the
                                                    new test reports only its own failures
start while a test waits for the symbol in flight   ignored
or runs
start during a core reset or just after it          ignored when the edge that leaves Update-DR
                                                    comes 2 ``clk`` cycles or more before
                                                    ``rst_n`` rises, and run when it comes 2
                                                    ``clk`` cycles or more after; in between
                                                    either can happen
trst_n or a TMS reset alone                         never starts a test
core reset while a start waits for the symbol in    the start is dropped and no test runs
flight
core reset during a test                            the test stops, done is cleared, and the
                                                    hold is released; MBIST_RESULT then reads
                                                    all zeros, and the cycle count and fail
                                                    flags clear at the next start
==================================================  ==========================================
