gypsum-pnt control
==================

The control unit is two modules. ``axil_regs`` runs on ``clk_axil`` and
holds the AXI4-Lite slave, the registers and the interrupt. ``stats_memory``
runs on ``clk`` and holds the statistics macro behind its ``sram_64x256``
wrapper, the tracker's write port and the read side of the statistics
window. The register map and the bus rules are given in the interface
document (*gypsum-pnt interface*, sections AXI4-Lite and Registers).

AXI4-Lite slave
---------------

A write is taken in two ``clk_axil`` cycles. At the first edge that sees
``axil_awvalid`` and ``axil_wvalid`` both high with no write response
waiting, ``axil_awready`` and ``axil_wready`` are registered high together,
and the transfer happens at the next edge. The register is written at that
edge and ``axil_bvalid`` rises after it. Because the readies are registered,
no path runs from a port input to a port output.

A read is accepted at an edge where ``axil_arvalid`` and ``axil_arready`` are
high. ``axil_arready`` is high whenever no read is outstanding, and a read is
outstanding from acceptance until its R transfer. The address is decoded at
the accepting edge, so a register read has ``axil_rvalid`` high in the next
cycle.

All readies and valids of the port are ANDed with the domain's reset
register (*gypsum-pnt specification*, section Resets), so they fall at the
``clk_axil`` edge at which that register goes low. The registers clear at
the next edge, the first that samples it low, and the gate keeps the port
quiet in the cycle between.

Writes to read-only registers and to the statistics window are ignored with
OKAY. A write of 1 to ``CTRL.COEF_RESET`` sets the pending bit, and
``coef_reset_ack`` clears it. When both reach the register at one edge, the
acknowledge wins, because that write found a request already pending. The
``ev_*`` inputs set their ``IRQ_STATUS`` bits after the W1C clear is applied,
so an event at the edge of a clearing write leaves its bit set.
``axil_irq`` is registered from the next values of ``IRQ_STATUS`` and
``IRQ_ENABLE``, so it changes at the same edge as those registers.

STATUS, DROPS, DISCARDS, SYMBOLS and LAST are read from the core domain's
registers through the read multiplexer. They read 0 whenever ``core_rst_n``
is low at the accepting edge, which also covers the core edge after the reset
asserts, before the counters have cleared.

Statistics window
-----------------

A read at ``0x800 + 32 w + 4 j`` is passed to ``stats_memory`` as word
``w`` and lane ``j``. The signals below run between the two modules.

=================  ============  =====  ====================================================
signal             from          width  meaning
=================  ============  =====  ====================================================
stats_rd_req       axil_regs     1      a statistics read is outstanding (level)
stats_rd_word      axil_regs     6      word w, held with the request
stats_rd_lane      axil_regs     3      lane j, held with the request
stats_rd_ack       stats_memory  1      answer ready, held until the request falls
stats_rd_error     stats_memory  1      the answer is SLVERR, held with the answer
stats_rd_data      stats_memory  32     lane j of word w, 0 with an error, held with the answer
=================  ============  =====  ====================================================

``stats_memory`` also takes ``mbist_active`` (the same signal as ``st_mbist``)
and passes the wrapper's ``bist_*`` collar ports through to ``mbist``
unchanged.

Each signal is launched by a register of one domain and ends at a register
of the other, so these crossings are timed as synchronous paths of
one core period like the rest of the ``clk`` to ``clk_axil`` transfers.

The request and answer form a four-phase handshake. ``stats_memory`` answers
exactly once per rising request, and ``axil_regs`` takes an answer only while
its own request is high.

==========================  ================================================  ==================================================
case                        axil_regs (clk_axil)                              stats_memory (clk)
==========================  ================================================  ==================================================
request                     raises ``stats_rd_req`` at the accepting edge     takes the request at the first edge that sees
                            with word and lane, and holds all three           it while idle, and stores word and lane
macro read                  waits                                             issues the read in the first cycle without
                                                                              ``stats_wr``, so a tracker write always goes
                                                                              first and the read sees it
answer                      takes the answer at the first edge that sees      raises ``stats_rd_ack`` with data 3 edges after
                            ``stats_rd_ack``, raises ``axil_rvalid`` and      the macro request edge, and holds it until the
                            drops the request at that edge                    request is seen low
next request                raises a new request at least one ``clk_axil``    has dropped ``stats_rd_ack`` at the first edge
                            cycle after dropping the last one                 that saw the request low
memory test                 waits                                             answers with ``stats_rd_error`` and data 0 at the
                                                                              first edge, from the take to the answer, that
                                                                              sees ``mbist_active`` or ``bist_mode`` high
core reset                  ends the read with SLVERR and data 0 at the       clears its state, ``stats_rd_ack`` is low, and a
                            accepting edge or any later edge up to the        macro read in flight is lost
                            taking of the answer that sees ``core_rst_n``
                            low, and drops the request
AXI4-Lite reset             clears the request and any unsent R response,     sees the request low at its next edge and
                            and refuses reads until the reset ends            abandons the read, and a macro read in flight
                                                                              is never captured
==========================  ================================================  ==================================================

A core reset alone cannot leave a late answer, because ``axil_regs`` drops
the request when it sees the reset and ``stats_memory`` comes out of reset
idle. An AXI4-Lite reset alone cannot either. ``stats_memory`` drops
``stats_rd_ack`` at the first ``clk`` edge that sees the request low, which
is at least one core cycle before ``axil_regs`` can accept another read, and
each read counts its macro latency from its own issue edge, so the data of
an abandoned read is never taken for the next one. Either handshake is
cleared by a reset that covers one ``clk_axil`` edge, which both minimum
lengths of the specification (*gypsum-pnt specification*, section Resets)
exceed.

Timing of a read
----------------

``axil_rvalid`` is raised at the accepting edge or a number of ``clk_axil``
edges after it.

===========================================  ===============================================
read                                         edge that raises ``axil_rvalid``
===========================================  ===============================================
register, or misaligned address              the accepting edge
statistics, no tracker write in the way      3 edges after acceptance
statistics, with tracker writes              3 edges after acceptance plus one core cycle per
                                             write that delays the macro read, rounded up to
                                             a ``clk_axil`` edge
statistics, core in reset at acceptance      the accepting edge, SLVERR
statistics, memory test at acceptance        1 edge after acceptance, SLVERR
===========================================  ===============================================

A statistics read whose answer is raised before a memory test starts
completes with OKAY and the data read before the test.
