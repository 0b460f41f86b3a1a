Placement without wrapper fences
================================

Run 3 had failed detailed placement on 1,459 repair buffers (DPL-0036),
because the inclusive regions that held each wrapper's registers in its
macro channel were nearly full and the repair buffers of those nets had no
room beside them. The regions also made global placement diverge at the
stock target overflow, which is why run 3 had stopped at 0.2.

The fix removes the regions. Global placement now runs to the stock target
overflow of 0.1, and afterwards every cell that a macro pin reaches through
buffers alone, the first register included, is moved to 7.5 um in front of
the macro's pin face within the macro's span. Detailed placement spreads
them there. From the global placement log of run 5::

    [INFO GPL-1001] Global placement finished at iteration 486
    [INFO GPL-1004] Minimum Feasible Density        0.4100 (cell_area / free_area)
    macro registers moved: 3061
    stage 5_gpl: 1932 s

Run 6 continued from that database. Detailed placement, electrical repair
and setup repair at the slow corner legalized every cell::

    Total Placement Failures:          0
    final |      10 |    4932 |      334 |     31 |   749 |    +0.2% |  -64.107 |    -3911.5 | ...
    stage 6_dpl: 2663 s

The timing report of the placed database (``flow/report.tcl``, func mode,
SS, ideal clocks, 5% OCV and 30 ps uncertainty) reads::

    worst slack max -61.98
    tns max -7550.54

Every violating path among the worst five ends in the third stage of a
compensator multiplier, from the control flop ``flow[4]`` through the
accumulate select and a three-operand 34-bit add of 36 cells::

    -61.98  pass_engine.compensator.flow[4] -> ...single.stream[1].multiplier_a.product_re[28]
    -53.75  pass_engine.compensator.flow[4] -> ...single.stream[1].multiplier_a.product_re[30]
    -47.94  pass_engine.compensator.flow[4] -> ...single.stream[0].multiplier_a.product_re[30]

That is 6.2% of the period, just outside the 5% aimed at for placed timing.
The cause is in the RTL (the third stage adds three operands where two
would do), so the fix belongs there rather than in placement.

==========================  ==============  ==============
figure                      run 3           run 6
==========================  ==============  ==============
global placement overflow   0.2             0.0996
detailed placement          DPL-0036        legal
WNS at SS (func)            not repaired    -62.0 ps
TNS at SS (func)            not repaired    -7.55 ns
cells                       127,790 synth.  136,558
utilization                 48.4% (placer)  49.6%
Vt mix LVT / RVT / SLVT     not measured    24.4 / 64.6 / 11.0%
==========================  ==============  ==============

Run 4, made earlier from the same scripts with the target overflow still
at 0.2, gave a placed WNS of -62.5 ps, and its floorplan check failed once
because ``buffer_memories.wide_macro[0]`` had its logic on the far side of
its pin face. That check passes on run 5's database, where the macro
registers are moved into the channel.
