Second full run
===============

Run 9 is the first run that ``make signoff`` carried from a clean checkout
through every stage. It took the RTL changes that run 8's sign-off called
for (register names that sign-off's RTL reader shares, the accumulator's
upper bits, the multiplier's third stage, the output valids in reset) and
two synthesis settings side by side, one in each clean clone:

* 9a, the flat mapping of the earlier runs;
* 9b, each adder and multiplier mapped as an operator of its own.

Both reached detailed placement with ideal clocks closed. 9a needed 1,078
resized cells for that and 9b only 116, and after the clock tree and its
repair 9a stood at -160.7 ps of setup with 1,771 failing endpoints
(TNS -49.9 ns), so 9a was stopped at global routing and 9b went on.

================================  =================  =================
after                             9a (flat)          9b (by operator)
================================  =================  =================
synthesis, cells                  129,802            131,880
die                               514.08 x 131.76    522.72 x 133.92
global placement, WNS / TNS       -96.8 ps / -11.7   -162.8 ps / -103.3
                                  ns                 ns (one unbuffered
                                                     reset net)
detailed placement, start of      -77.7 ps, 1,002    -163.5 ps, 737
repair                            endpoints          endpoints
detailed placement, after repair  +0.0 ps, 1,078     +1.0 ps, 116
                                  resized            resized
placed cell area                  17,549 um2         18,973 um2
placed Vt mix (LVT/RVT/SLVT)      23.0/67.6/9.4%     99.4/0.5/0.1%
================================  =================  =================

9b's placed worst path in func at SS, with ideal clocks, scan flops, clock
gates, 5% OCV and 30 ps of uncertainty::

    worst slack max 1.42
    tns max 0.00
    solver.normalize.round_up -> solver.wide_slot[222]     +1.42 ps

Faults met on the way
---------------------

The clock tree stage stopped at once with ODB-0370: the test muxes were
disconnected before their ``dont_touch`` was released. The order was
swapped and the same make resumed.

The first tree of 9b put every ``clk`` register at 1,141 ps on average,
with leaf means from 1,118 to 1,364 ps. The tree builder had split a long
leaf net of the settings registers with a repeater, so one leaf fed
another, and the leaf chain of the first moved the repeater behind it and
delayed the second leaf twice. That leaf ended 260 ps above the target
after the first round, and the later rounds, which then aimed at the latest
leaf, lifted every other leaf to it. Leaf chains now move only register
pins, and the later rounds aim at most 40 ps above the first target. On the
same placement the clk register latency then spans 929 to 972 ps from the
1st to the 99th percentile (919 to 1,042 ps in all, the settings leaf
last), at a mean of 946 ps.

The setup repair after the tree swapped 78 chained tree buffers to SLVT,
which pulled their registers in by up to 260 ps: hold repair then added
18,564 buffers and still left -141.7 ps. The repair now holds every buffer
and inverter on a clock path (``dont_touch``); holding the clock gates as
well stopped the electrical repair (RSZ-3006), since their enable pins sit
on data nets.

Routing
-------

With those fixes 9b ran on to the stream (four threads a stage, twelve for
the router):

=============  ========  ==========================================================
stage          time      result
=============  ========  ==========================================================
clock tree     325 s     4,176 tree buffers and inverters, clk register latency 919
                         to 1,042 ps at the placement estimate
repair         1,415 s   setup -116.4 ps (253 endpoints, TNS -3.6 ns) after the
                         setup repair, the worst at a clock gate's enable
global route   2,731 s   no overflow; setup -143.7 ps, TNS -38.2 ns; hold +0.4 ps
                         after the hold repair
detail route   1,746 s   0 violations, 905,881 um, 1,572,375 vias, 24.7 GB peak
=============  ========  ==========================================================

The global router's congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              979769        391542           39.96%             0 /  0 /  0
    M3             1468972        490762           33.41%             0 /  0 /  0
    M4             1498463        353056           23.56%             0 /  0 /  0
    M5             1581503        128202            8.11%             0 /  0 /  0
    M6             1301062        182676           14.04%             0 /  0 /  0
    M7             1328972          8017            0.60%             0 /  0 /  0
    Total          8158741       1554255           19.05%             0 /  0 /  0

Sign-off
--------

The sign-off command ran with ``--record`` on the routed layout. The first
attempt was stopped before clocks, routing, IR on VSS and the constraint
audits (sdc, constrained, exceptions) had finished. ``make signoff`` was then
started again in the same clone, where every flow stage was up to date, and
this time the command finished in 7,417 s (the four modes' constraint
audits run one after another and take about 50 minutes of it). Its verdict
was SIGNOFF FAIL: gatesim and routing failed only because their open rows
no longer had anything under them, crossings failed, and rtl, ir, slack,
clocks and electrical stayed open. The figures it recorded::

    die_area_um2 70002.7   core_area_um2 67184.6   cell_area_um2 21559
    synth_cells 131883     wire_length_um 905881   power_mw 81.959
    setup_slack_ns -0.133989   hold_slack_ns -0.127832   bench_slot_cycles 106239

============  =====================  =====================================================
check         run 8                  run 9
============  =====================  =====================================================
rtl           985 registers and 22   577 registers and 22 macro inputs differ
              macro inputs differ
gatesim       0 of 18 runs pass      passes (its pending row was then removed)
crossings     pass                   reset entries name the renamed second stage; chain 0
                                     ends on a tck register at scan_out[0]
electrical    19 pins over at SS,    1 pin over, 0.351 ns at the tck tree's root buffer
              0.566 ns worst
setup, func   -244.7 ps              -117.5 ps (640 endpoints)
SS
setup,        -287.9 ps              -134.0 ps (rst_n against one core period)
capture SS
hold, func    -3.3 / -4.6 / -13.2    -24.4 / -19.2 / -16.2 ps
SS/TT/FF      ps
hold, shift   -367.6 / -288.0 /      -127.8 / -108.0 / -99.3 ps
SS/TT/FF      -231.2 ps
recovery      -25.7 ps (trst_n)      met
IR drop       not finished           VDD 2.62% (18.3 mV at 237.3, 76.4 um) with 45
                                     feed points; VSS passes with 90
clocks        not run                port skew passes in every mode; 235 of 13,328
                                     register clock pins over the 60 ps slew limit at
                                     TT (worst 189.9 ps)
routing       not run                passes
============  =====================  =====================================================

lock, size, structure, design, bench, coverage, equiv, placement, DRC,
mutants, grid, power, macros, parasitics, corners, LVS, sdc, constrained
and exceptions pass.

The clock pins over 60 ps sit on two kinds of leaf. Most hang on the last
``BUFx4`` of a leaf delay chain, which drives all 9 to 17 registers of its
leaf. The rest hang on the tree builder's ``BUFx12f`` leaf buffers under the
copies of ``pass_engine.run_gate`` and on the ``tck`` tree, whose leaves span
long wires (measured with sign-off's TT parasitics on the routed layout).

The worst setup path is the re-equalizer's rounding after its variable
shift (``shifted_im[0]`` to ``symbol_im[7]``). Its launch clock arrives at
936 ps (late) and its capture clock at 812 ps (early), while the two pins'
late arrivals at the placement estimate differ by only 5 ps. The 124 ps
between them is the 5% OCV on a clock path of over 900 ps of which only the
root buffer is shared, and the same loss falls on every path between two
leaves. The data path itself takes 956 ps, a 16-level OR chain for the
rounding increment. Synthesis built the same chain (814 ps with ideal
clocks, against 834) when the increment was written as ``(v >> 1) + v[0]``,
which was proved equal for every 36-bit input, and a delay target of 750 ps
in place of 1,000 for ABC gave a netlist identical to the committed one.
Both were tried on synthesis only and are not in the design. The worst hold paths in shift
and capture start at the lockup latch ``scan_lockup_14_0``, and in func at
the scan inputs of the soft macro read registers, which sign-off times with
the scan enable held low.

The project's own targets on the routed layout (``make signoff-targets``,
``signoff-scan`` and ``signoff-mbist`` of the same clone):

==================  ================================================  ===========  ======
target              figure                                            limit        result
==================  ================================================  ===========  ======
SLVT share          1.07% (1,839 of 171,511 cells)                    32%          pass
core skew           133.3 ps SS, 106.6 ps FF over flops and latches   80 ps        miss
hold buffers        21,278, 7.2% of standard-cell area                10%          pass
chains              16 of 825 or 826 flops, 0.12%, 96 lockups         1%           pass
scan wirelength     4.03% of 907,445 um                               8%           pass
memory test         5,124 cycles, fault read back at 0xa7             8,000        pass
floorplan           53.5% routed, 0 failures                          52 +- 3%     pass
scan shift          16 chains shift through the routed netlist        pass         pass
==================  ================================================  ===========  ======

The floorplan check first failed one flop whose scan enable passes through
33 repeaters, past its loop guard of 32; the guard is now 256 and the
check passes.

Not checked in this run: the hold ECO (``flow/eco_hold.tcl``), whose route
has not finished once, and the crossings and reset entries after their
names changed.
