Run 20: early clock gate copies and hold buffers
================================================

Run 20 (release 1.1) left two causes open: why two clock gate copies
arrive earliest after routing and so set the core skew, and which paths
the hold buffers ahead of logic gates serve. Both were traced on run 20's
own databases in read-only OpenROAD sessions (``8_cts.odb`` and
``9_repair.odb`` on the placement estimate at SS, ``final.odb`` with the
SS and FF SPEF of its views in func and in the flow's repair constraints).
No flow stage was run again. The sessions were analysis scripts outside
the repository, so the figures below are quoted from their output and are
not rebuilt by ``make``. Run 18's database no longer exists, so nothing
here is compared with it beyond the figures of its record.

Early clock gate copies
-----------------------

Copy 4 of ``wide_macro[7]``'s read gate (16 registers, 452.9 ps at SS) and
copy 326 of the pass engine's run gate (4 registers, 458.3 ps) hang from
the same east H-tree tap, ``clock_trunk_1_1_1_0_0``. Nothing on their clock
paths changed after the tree stage: the 86 cells on the 18 paths traced
keep their masters from ``8_cts`` to ``final``, and the loads are the same.
The loss is in the H-tree above the tap. From the ``clk`` pin to that tap
the routed SPEF is 60.7 ps faster than the placement estimate, against
36.7 to 39.9 ps at the west taps that hold the latest registers::

    driver                       estimate  SPEF   drop
    clock_trunk_1_1_1_0_0 (tap)  352.0     291.4  60.6
    read_gate.icg_split_4 regs   525.7     453.8  71.9

The estimate gives every clock wire the M5 value of 0.172 fF/um. The five
routed trunk nets toward the east tap carry 12.5 fF of coupling and
extract to 67% of the estimate, those toward the west tap 42.3 fF and 98%.
The leaf balance of the tree stage had already left the two copies 14.8
and 12.5 ps under its 540.3 ps target on the estimate, both under half of
its 30 ps ``BUFx4`` step, so neither got another buffer. They end as the
earliest registers of the earliest region.

For the next base revision: route the H-tree nets (the ``clk`` port net
and ``clock_trunk*_out``) with a double-spacing non-default rule, so that
their capacitance stops depending on their neighbours, and set the clock
wire value in ``set_wire_parasitics`` to that rule's extracted value; and
let the leaf balance round its last step up, or end on a smaller buffer.
Why the router left the east trunk with few neighbours, and whether such a
rule fits the M6 tracks between the power straps, was not measured.

Hold buffers ahead of logic gates
---------------------------------

Of run 20's 8,514 hold buffers (every one ``BUFx2_ASAP7_75t_R``), 3,343
reach logic gate inputs only and 1,026 reach a gate and a scan input. Of
the 3,343, 3,063 come from ``9_repair`` on the placement estimate, 194
from ``9_test_hold`` and 86 from ``10_grt``. They reach 2,440 gate pins,
2,336 of them on a timed hold path in func, and FF binds 2,287 of those.
Medians at the binding corner, slack with and without the buffers::

    kind                     pins  buffers  slack  without  skew  hold
    macro pin endpoint       1294  2331     19.9   -31.4    11.3  50.0
    input port start          634   480     32.3    -8.9    36.2   4.7
    clk/clk_axil crossing     278   292     36.0   -20.2    52.7   4.7

The largest group is the SRAM write data: a collar register drives one
inverter into ``wd_in``, 36.7 ps from its clock pin at FF, and the fakeram
models give every input a flat 50 ps hold time, so each bit needs about 40
ps more. The input ports are timed from the register at the mean clock
arrival, which shares no reconvergence credit with the capture register,
so the 5% derate on about 280 ps of latency adds about 27 ps of skew. The
crossings lack the same credit, since ``clk`` and ``clk_axil`` enter at
separate pins. The repair stages time the crossings with 33 ps both ways
(``post_cts.tcl``, ``global_route.tcl``), unchanged since run 18, so the
sign-off's 38 and 43 ps cannot be what added buffers. A fast path sharing
a gate with a setup-critical one is rare: 139 of the 2,336 paths have under
50 ps of setup slack at SS behind the gate.

Not settled: the +1,140 against run 18 cannot be split by cause without
run 18's database; the changes since run 18 that can move these paths (the
``ICGx8DC`` macro gates and tree node moves of c2b110e, the scan enable
tree of c8584e6) were not isolated. 104 pins (106 buffers from
``9_test_hold``, such as the gates after ``mbist.cycles``) were not timed
in the test modes. The fakeram hold time is the model's flat value and was
not checked against SRAM data. For the next base revision, the write data
paths would take one delay cell in the collar rather than chains of
``BUFx2`` from the repair, and the input ports a reference register whose
clock shares the capture registers' tree.
