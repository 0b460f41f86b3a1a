First routed layout
===================

Run 8 took run 6's placement, the chains and the clock tree of record 05
through repair, global and detailed routing and fill to a stream. Every
stage ran on four threads except the router, which ran on twelve.

=============  ========  =========================================================
stage          time      result
=============  ========  =========================================================
repair         1,078 s   setup WNS -256.4 ps at SS, hold WNS -150.5 ps at FF, 5,773
                         hold buffers
global route   1,417 s   no overflow; setup WNS -262.0 ps, TNS -145.1 ns, hold
                         WNS +7.2 ps after a second hold repair
detail route   1,724 s   0 violations after the optimization iterations
fill, stream   about 3   971,863 fillers; stream written with no orphan cell
               minutes
=============  ========  =========================================================

The first setup repair after the tree, over every violating endpoint, had
reached -162.8 ps after 35 minutes and was still running, so it was
stopped, and the repair now works on the worst path alone for at most 50
passes. The router's own congestion report after global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              936088        365700           39.07%             0 /  0 /  0
    M3             1416229        448334           31.66%             0 /  0 /  0
    M4             1437334        329010           22.89%             0 /  0 /  0
    M5             1530885        121457            7.93%             0 /  0 /  0
    M6             1253649        194206           15.49%             0 /  0 /  0
    M7             1289882          6194            0.48%             0 /  0 /  0
    Total          7864067       1464901           18.63%             0 /  0 /  0

and after detailed routing::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 855074 um.
    Total number of vias = 1452116.

The worst setup paths after global routing are in the estimator's
accumulators and the re-equalizer's scale multiplier::

    -261.97  pass_engine.estimator.accumulator[4].tree_re[1] -> ...accumulator[4].real_part.total[9]
    -230.25  pass_engine.reequalizer.scale_im[7] -> pass_engine.reequalizer.scale.im_high[32]

The accumulator path is a ripple of 22 majority cells, 1,045 ps of data
path from launch to capture, and its capture register is clocked 188 ps
before its launch register (890.8 ps against 702.1 ps at SS). Both parts
are too long: the adder needs a faster structure in synthesis or the RTL,
and the tree needs less skew. The worst paths under the path-delay group
are ``trst_n`` to the TAP registers (-80.7 ps), against the reset bound of
one core period; those paths were not read further.

The project's own targets on the globally routed database
(``scripts/check_targets.py`` with the placement estimate):

==================  ================================  ===========  ======
target              figure                            limit        result
==================  ================================  ===========  ======
SLVT share          10.60% (16,673 of 157,300)        32%          pass
core clock skew     165.8 ps at SS, 105.4 ps at FF    80 ps        fail
hold buffers        16,196 buffers, 5.91% of area     10%          pass
MBIST cycles        5,124                             8,000        pass
floorplan           52.9% utilization, pin sides      52 +- 3%     pass
==================  ================================  ===========  ======

The chain check failed there because repair had resized scan flops after
the chain definition was written, so the finishing stage now rewrites the
definition with the final masters.

A trial sign-off on the globally routed database passed size, equiv (6 of
6), and after the configuration gained its crossing entries, structure and
crossings. Its gate-level runs failed every test at 1.3 ns, from random
start states, on both netlists::

    BENCH FAIL at 1.3 ns: eq beat 0 not expected: tuser 57 tlast 1 tdata 8ebf9b2244a0fa47

``eq_tvalid`` was high with a random beat before the first edge in reset
reached the output skid's synchronous reset. The RTL now masks every output
valid with the last stage of its domain's reset synchronizer, which clears
at once on the pin, and the bench and the four-state run pass on it. Run 8
predates that change, so its netlist still has the fault.

The routed netlist passes the scan shift simulation (16 chains, each
exactly as long as the chain definition lists) and the netlist MBIST
simulation (all 11 macros pass in 5,124 cycles, the injected fault reads
back at 0xa7). The project's targets on the routed database, with
extracted parasitics:

==================  ==========================================  ===========  ======
target              figure                                      limit        result
==================  ==========================================  ===========  ======
SLVT share          10.60%                                      32%          pass
core clock skew     179.4 ps at SS, 119.3 ps at FF              80 ps        fail
hold buffers        16,196 buffers, 5.91% of area               10%          pass
scan chains         16 chains of 850 or 851 flops, 0.12%        1%           pass
scan wirelength     35,305 of 852,080 um, 4.14%                 8%           pass
MBIST cycles        5,124                                       8,000        pass
floorplan           52.9% utilization, pin sides                52 +- 3%     pass
==================  ==========================================  ===========  ======

The floorplan check first read 95.3%, because it counted the fillers, and
now leaves fill and decap out.

The whole sign-off then ran on the routed database and the RTL that it was
made from (the revision before the reset-valid fix), in all four modes at
SS, TT and FF. The checks that ended before this record was written:

============  ==========  ===================================================================
check         result      what it said
============  ==========  ===================================================================
lock, size    pass
design,       pass        bench 14 of 14, coverage 3 of 3, mutants 2 of 2
bench
structure     pass        92 lockup latches and 2 constant outputs listed
equiv         pass        6 of 6, compared with scan_en and test_mode at 0
rtl           fail        985 of 13,410 registers' next states and 22 macro inputs differ
                          from the RTL in the random runs; not yet diagnosed
gatesim       fail        0 of 18, the reset-valid fault above
crossings     pass        13 of 13
placement     pass        4 of 4
grid          pass        7 of 7
drc           pass        3 of 3
lvs           pass        7 of 7
power         pass        5 of 6, the sixth only asked for the pending row to go
parasitics,   pass        3 of 3 and 17 of 17
corners
electrical    fail        slew 0.566 ns at both test muxes' clk inputs against 0.32 ns
slack         open        see below
============  ==========  ===================================================================

Worst slack by mode and corner as sign-off's summary printed it (ns). A
dash is a figure that the summary did not print among its first twelve
misses, which were all that was read before this record was written.

=======  =========  ==========  =========  =========  =========
mode     setup SS   setup TT    hold SS    hold TT    hold FF
=======  =========  ==========  =========  =========  =========
func     -0.2447    -           -0.0033    -0.0046    -0.0132
capture  -0.2879    -0.0520     -0.2553    -          -
shift    -          -           -0.3676    -0.2880    -0.2312
=======  =========  ==========  =========  =========  =========

Recovery from ``trst_n`` to the TAP misses by 25.7 ps in func and 30.2 ps
in capture at SS.

The worst
shift hold path runs from ``scan_in[6]`` to the first flop of its chain, a
``clk_axil`` register whose clock arrives 1.14 ns after the edge at SS,
against the 0.73 ns mean of ``clk``. In test mode the ``clk_axil`` and
``tck`` trees hang from the ``clk`` pin's net through a long wire, which
is also the slew miss at the muxes. That wire and the delay chains, which
were sized from the ``clk_axil`` and ``tck`` pins in func mode, are the
likely cause of the 410 ps.
A buffer at the muxes fed from the pin, and chains sized in the test
modes as well, are the next fix.

The workload's power at the typical corner was 62.7 mW over all instances.
With the macro clocks gated, the macros' own Liberty power was 0.13 to
0.34 mW each (2.84 mW for all 11), before the specification's 2 mW or
1 mW for each, which sign-off adds while a macro is enabled.
