gypsum-pnt integration notes
============================

``gypsum_pnt`` is delivered as one hard block. The chip instantiates eight
copies, one per carrier. This document lists what the chip must provide and
what it can rely on at the block's boundary. Ports and registers are
specified in *gypsum-pnt interface*.

Clocks
------

=========  =========  ===================================================================
pin        period     requirement
=========  =========  ===================================================================
clk        1.0 ns     core clock; also the scan shift clock (10 ns) and the launch and
                      capture clock in test modes
clk_axil   2.0 ns     must come from the chip's divide-by-two of the same core clock, so
                      that its rising edges coincide with every other rising edge of
                      ``clk`` at the pins; the block times the crossings as synchronous
tck        20 ns      asynchronous to both; every crossing is synchronized inside
=========  =========  ===================================================================

The block's constraints create ``clk_axil`` as a clock synchronous with
``clk``. A chip that skews the two pins apart by more than the block's hold
margin breaks that assumption. The skew budget between the two pins is
recorded with the sign-off results.

Resets
------

Each reset pin is asynchronous and active low, with the minimum lengths of
*gypsum-pnt specification*, section Resets. A reset of one domain alone
leaves the others running, so the chip may reset the AXI4-Lite interconnect
without disturbing traffic. After ``rst_n`` both input streams are out of
sync, and the first packet that the block takes on each is a slot start.

Test
----

``test_mode`` is static: high for scan shift and capture, low for function
and memory test. ``scan_en`` selects shift. The 16 chains run from
``scan_in[i]`` to ``scan_out[i]`` and invert, because the kit's scan flop has
only an inverted output. The chain definition is a hand-off file of the
routed implementation. The memory test is run through the TAP with the
MBIST_CTRL and MBIST_RESULT instructions.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. It has its own M8 and M9 mesh
and takes the chip's bumps on a 48 um pitch as its only feed points, so the
static drop inside the block is within its own limit of 2.4% at the
workload's power. The drop in the chip's grid above the bumps adds to it.

Views
-----

The hand-off views are the GDS, the LEF abstract, Liberty timing views for
the slow and fast corners (written one corner a session), the final
netlist, the SPEF of each corner, the SDC of each mode and the scan chain
definition, all from the final routed database. The implementation has not
reached routing yet, so none of them exists in this release.
