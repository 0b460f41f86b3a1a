Run 19a: the placement stage's repair
=====================================

Run 19a is run 18's scan netlist (its stages through ``4_scan`` copied,
with the same input hashes) placed and routed globally with one change, the
scan enable tree of commit c8584e6. Every later stage is that of run 18's
flow. It was run to find why the global placement stage took 29 minutes,
which is most of CI's flow through placement.

Cause
-----

Run 18's placement log shows two timing-driven rounds. The first, at an
overflow of 0.63, repaired slew, capacitance and long wires and then
rebuffered the design::

    [INFO RSZ-0034] Found 1363 slew violations.
    [INFO RSZ-0036] Found 116 capacitance violations.
    [INFO RSZ-0037] Found 266 long wires.
    [INFO RSZ-0038] Inserted 3935 buffers in 1365 nets.
        final |     +1.6% |    3938 |    18172 |         0

and the second, at 0.19, took most of those buffers out again (18,289
removed, 6,372 inserted). The log has no times. A session that ran
``repair_design -verbose`` on a placement without timing-driven repair
printed a row for every 1,000 drivers: 118,000 drivers took 42 s, and the
next 1,000 took 3 min 55 s. Stack samples of that session and of the
placement stage itself, taken with gdb, were all inside the parasitic
update of ``repair_design``::

    pdr::primDijkstra
    stt::SteinerTreeBuilder::makeSteinerTree
    est::EstimateParasitics::estimateWireParasiticSteiner
    est::EstimateParasitics::updateParasitics
    rsz::RepairDesign::repairNet

The repair estimates a net again when a load on it is resized, as far as
the samples show, and a Prim-Dijkstra tree costs the square of the pin
count. The largest signal
net was the scan enable, 13,237 pins behind the one port buffer of the
placement stage. The next are a net of 2,922 pins and the gated clock nets
of the pass engine (4,222 pins at most). Marking the scan enable
``dont_touch`` did not shorten the slow rows, which points to its estimate
rather than its own repair. The limits that the repair used are
Liberty's (320 ps slew at SS, each pin's capacitance), with the platform's
signal wire estimate (0.0323 ohm/um, 0.173 fF/um).

Fix
---

The scan enable is split before placement into groups of 24 flops in name
order, each behind a ``BUFx4``, and those buffers again into groups of 24,
so that 575 buffers in two levels leave 23 loads on the port buffer. The
placer puts each buffer amid its loads, and no net over 3,000 pins is left
for the repair. The scan enable is held by case analysis in every mode but
shift and is bounded by a shift period there, so the tree is not on a
timed path at speed.

Result
------

Against run 18, in the flow's own reports at SS in func mode:

=====================================  ===============  ===============
figure                                 run 18           run 19a
=====================================  ===============  ===============
global placement stage                 1,761 s          470 s
placement estimate, WNS and TNS        -92.0, -17,055   -48.1, -261
cells after detailed placement         144,902          145,134
cell area after detailed placement     18,969.9 um2     19,013.9 um2
after the tree repair, WNS and hold    +5.2, +3.1       -0.7, +3.8
global route, WNS and TNS              -44.5, -2,045    -34.2, -1,133
global route, hold                     +1.6             +4.8
global route overflow                  0                0
global route wirelength                1,132,329 um     1,166,310 um
=====================================  ===============  ===============

Global route is 10 ps better in WNS and 45% better in TNS, with no
overflow, for 3.0% more wire, and the stage takes a quarter of the time.
The time of CI on a clean clone with this change is in the README. Run
19a was not routed in detail and was not signed off.
