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

The hand-off views are written from the final routed database by ``make
views`` into ``build/flow/views/``. None of them is committed. The scan
chain definition, ``scan_chains.txt``, comes from the same database.

===============  ======================================  =============================  ===========================================
view             file                                    corners or modes               written by
===============  ======================================  =============================  ===========================================
layout           ``gypsum_pnt.gds``                                                     KLayout, from the final DEF
abstract         ``gypsum_pnt.lef``                                                     ``write_abstract_lef -bloat_occupied_layers``
timing model     ``gypsum_pnt_SS.lib`` and TT, FF        SS, TT, FF, func mode          ``write_timing_model``, one session a corner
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
``-min``. The arrivals below are from run 10's routed database, with the
block's 5% OCV, and include the ``BUFx4`` driver that the constraints put on
the clock pin.

========  ==========================================  ============  ============  ============
clock     reference register (clock pin ``CLK``)      SS            TT            FF
========  ==========================================  ============  ============  ============
clk       ``ingress.rx_wr_data[41]$_SDFFE_PN0P_``     919.7, 804.6  694.3, 608.0  567.2, 496.8
clk_axil  ``axil_regs.cfg_thresh[16]$_SDFFE_PN0P_``   948.0, 835.1  696.2, 614.9  548.2, 484.9
tck       ``tap.tdo$_DFF_N_``                         908.8, 800.0  693.2, 611.7  567.5, 501.5
========  ==========================================  ============  ============  ============

Each entry gives the late and the early arrival of the rising clock edge,
in ps.

Timing model
~~~~~~~~~~~~

The model is written in func mode from a copy of the constraints without the
port drivers, the port loads and the clock uncertainty, which belong to the
parent. ``write_timing_model`` would otherwise count the clock pin's driver
into every arc and the port load into each pin's capacitance. The model
leaves out the following:

* OCV. ``write_timing_model`` ignores ``set_timing_derate``, and two SS
  models written with derates of 5% and of 50% were identical. Every arc is
  therefore at nominal delay, and every port reads optimistic.
* The early clock-to-output paths. Each output arc holds the late path
  only, so hold at the outputs reads optimistic wherever the shortest path
  to a port is much shorter than the longest (``eq_tvalid``, ``rx_tready``
  and ``soft_tready``).
* The edge rate at the pins. The arcs hold for an ideal edge at every pin.
* The ports bounded by ``set_max_delay`` (resets, scan ports, ``scan_en``)
  and every mode other than func.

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
differs by more than 10 ps. The outputs ``axil_bresp[0]`` and
``axil_rresp[0]`` are tied low and have no path on either side. The check
writes its table to ``build/views_check/port_slacks.txt``.

The tolerance follows from the pin edge. The model's arcs hold for an ideal
edge, while the parent and the flat netlist drive each data pin through
the constraints' ``BUFx4`` at about 50 ps at SS. The kit's ``BUFx2`` at SS
takes 19.1 ps with a 5 ps input edge and 27.9 ps with a 40 ps one, at
1.44 fF, so the first cell behind a pin can move by about 10 ps with the
edge alone.

The table gives the worst port slack of the flat netlist and of the model in
each corner, and the largest difference of one port, from run 10's routed
database.

======  =======  ======  ==========  ==========  ==========  ==========  ==========
corner  ports    check   flat, OCV   model, OCV  largest     flat, no    largest
                                                 difference  OCV         difference
                                                 with OCV                without OCV
======  =======  ======  ==========  ==========  ==========  ==========  ==========
SS      inputs   setup   -114.1      -48.5       +72.1       -3.3        +13.1
SS      inputs   hold    -8.7        27.4        +65.2       80.8        -11.4
SS      outputs  setup   81.4        164.7       +86.0       102.3       +21.5
SS      outputs  hold    77.4        150.3       +250.5      81.9        +197.9
TT      inputs   setup   53.1        102.7       +52.5       136.2       +7.2
TT      inputs   hold    -8.3        21.1        +45.4       59.7        -6.4
TT      outputs  setup   191.5       254.0       +62.5       207.2       +15.1
TT      outputs  hold    37.8        93.3        +204.2      40.2        +165.5
FF      inputs   setup   141.1       182.1       +42.5       208.6       +4.4
FF      inputs   hold    -6.4        18.5        +35.2       49.0        -4.1
FF      outputs  setup   252.0       301.4       +49.4       264.8       +13.6
FF      outputs  hold    14.3        59.6        +178.7      15.4        +147.9
======  =======  ======  ==========  ==========  ==========  ==========  ==========

Slacks and differences are in ps, and a positive difference means that the
model is optimistic. The check fails on run 10's views at every corner.
Without OCV the inputs agree within 6.1 ps, except ``tms`` on the ``tck``
tree (13.1 ps at SS), and the outputs read 3 to 22 ps optimistic in setup
and up to 198 ps in hold. With OCV, all 395 ports with a path differ by
more than 10 ps, by 31 to 86 ps in setup and 25 to 251 ps in hold.
The model is therefore fit for budgeting only, and the chip must time the
block flat, with the netlist, the SPEF and the mode's constraints, for
sign-off.

A copy of the views with ``rx_tvalid`` moved by 0.144 um along its edge,
``tdo`` removed from the abstract and the setup arc of ``rx_tdata[3]``
raised by 20 ps failed on all three. The abstract check reported both
pins, and ``rx_tdata[3]`` was 20.5 ps off without OCV at SS.

Workload power
--------------

The power of the three-iteration full-load workload is computed at each
corner by ``make power-corners`` (``scripts/power_corners.tcl``). It reads
the sign-off run's routed database, its SPEF, the port loads and drivers of
its power session, its activity annotation of the workload and its SRAM
power models, with the kit's LVT, RVT and SLVT Liberty of the corner. Each
corner is computed in an OpenROAD session of its own. The activity is the
workload's at 1.0 GHz at every corner, and every one of the 563,144 pins is
annotated. The figures below are from run 10.

All figures are estimates, because the SRAM power is the specification's
fixed figure and the macros have a typical view only. The SRAM figure (2 mW
per 256x128 macro and 1 mW per smaller macro) is added to every macro
instance as the sign-off adds it, on top of the macro models' own Liberty
power (2.84 mW). Two of the 256x128 macros (``wide_macro[4]`` and
``wide_macro[5]``) see no clock transition in the workload, so the
specification's rule of power while enabled would give 4 mW less. The
sign-off writes one extraction as the SPEF of all three corners, so the
wire capacitance is the same at every corner and only the cells differ.

Power by corner on run 10, in mW:

======  ======  ========  =========  =======  ============  ======  ===========
corner  total   internal  switching  leakage  SRAM figure   macros  macro share
======  ======  ========  =========  =======  ============  ======  ===========
SS      72.42   31.29     18.81      3.32     19.00         21.84   30.2%
TT      81.96   36.98     24.36      1.62     19.00         21.84   26.6%
FF      102.07  49.83     31.71      1.53     19.00         21.84   21.4%
======  ======  ========  =========  =======  ============  ======  ===========

Internal, switching and leakage power are the Liberty figures of all cells
and macros. The total adds the SRAM figure to them. Leakage is highest at
SS, which the kit characterizes at 100 C, and lowest at FF (0 C). The same
totals by group on run 10, in mW:

=========================  ========  ========  ========
group                      SS        TT        FF
=========================  ========  ========  ========
macros                     21.84     21.84     21.84
clock network              14.16     17.19     23.25
register clock pins        6.08      7.43      9.62
registers                  4.07      4.63      5.97
combinational              26.27     30.88     41.39
=========================  ========  ========  ========

The clock network holds the 4,540 cells that are reached from ``clk``,
``clk_axil`` and ``tck`` through combinational cells and clock gates
(buffers, inverters, clock gates and clock muxes), with the switching
power of the nets that they drive, so the load of the register clock pins
is counted here. Liberty gives no power per pin, so the internal power at
the register clock pins is found by computing the flops and latches again
with every other pin held at zero transitions. The registers row holds the
rest of their power, and the combinational row holds every other cell.

At TT the total is 81.96 mW, which equals the sign-off's own figure. The
Liberty power alone is 62.96 mW, and the difference is the 19.0 mW of SRAM
figures. The clock network, combinational and macro groups equal the
sign-off's clock, combinational and macro figures, and the two register
rows together equal its sequential figure (12.05 mW).

The specification limits the static drop to 3% per rail at 1.25 times the
workload power. The drop was not simulated again at that power. The
sign-off's static drop at the TT workload power was multiplied by 1.25,
because static drop scales linearly with current.

Static drop per rail on run 10:

======  ============================  =============  =====
rail    sign-off, TT workload power   at 1.25 times  limit
======  ============================  =============  =====
VDD     1.215%                        1.519%         3%
VSS     1.068%                        1.335%         3%
======  ============================  =============  =====

The FF workload current (102.07 mW at 0.77 V) is 1.13 times the TT current
(81.96 mW at 0.70 V), so it lies within the 1.25 times that the table
covers.
