Run 21: ECO 1 on release 1.1 (release 1.2)
==========================================

Run 21 is ECO 1 (*gypsum-pnt specification*, section Revisions and ECOs)
on run 20's routed database, which is release 1.1. The patched RTL was
synthesized with the flow's settings, ``scripts/eco_cones.py`` compared it
with release 1.1's synthesized netlist, ``flow/eco_patch.tcl`` edited,
placed, stitched, repaired and globally routed the database, the flow's
own ``flow/detail_route.tcl`` routed it, and release 1.1's extraction,
threshold-voltage repair, fill, stream and views stages ran on the ECO's
folder. The stages were started one by one in this session on run 20's
flow folder, with the make rules' stamps written afterwards from the same
inputs, and not from an empty folder by ``make signoff``.

The change found
----------------

Synthesis named the words of one register array differently from release
1.1 (``pass_engine.reequalizer.reciprocal.divisor``, 153 registers, 136 of
them under another name), and its flat mapping moved the structure of
7,304 of 13,152 registers' input cones, so no comparison by structure
serves. The comparison matches the renamed array by simulation, word by
word, and then proves the 817 register pins of the three edited units
(``axil_regs``, ``tracker_seq``, ``tap``) equal or changed with Yosys, the
gates as Liberty logic. It found what the RTL patch changes and nothing
else::

    registers renamed to the start's names 136
    registers of the start without a match 0
    registers added 8
    register pins compared by proof in axil_regs tracker_seq tap 817
    registers changed 68
    outputs changed none
    cone cells 328

The 68 are the 64 counter bits, ``axil_rdata[1:0]`` and
``tap.dr_shift[29:28]``. Registers outside the three units rest on the
simulation of 2,048 random patterns, and the sign-off ``equiv`` check
proves the whole layout against the patched netlist.

First route (run 21a)
---------------------

The first pass placed each new register on its sibling's clock leaf and
repaired only by sizing new gates, since buffering in front of a held start
cell fails (RSZ-3006). After routing, the release's stages read::

    before  setup SS  -167.3 ps  hold SS     9.9 ps  hold FF   -14.1 ps   (capture)
    after   setup SS     5.3 ps  hold SS     3.2 ps  hold FF    -2.1 ps  220 cells to SLVT

The worst setup path ran from ``ingress.soft_drop`` through a start buffer
that the new gates had joined (44.5 fF) and five new ``x1`` gates over long
wires (up to 291 ps of slew) into ``tracker_seq.cnt_soft_drop[1]``. The
hold miss was the new scan link into ``tracker_seq.counted[0]/SI``, whose
clock came from a leaf 71 ps later than its chain neighbour's, because the
leaf belonged to a register far from where the new flop was placed. Both
were invisible in the ECO session, whose old nets keep their extracted
parasitics without the new branches.

The second pass takes each new register's clock from the nearest start
register behind the same gate or port (0.8 to 5.9 um away), and lets
``repair_design`` and ``repair_timing`` buffer the touched nets with every
cell but the buffers out of reach, so that nothing is resized. Run 21 is
that pass.

ECO stage
---------

From ``build/eco1/flow/reports/eco_patch.txt``::

    cells added by the edits 336, of which registers 8
    cells removed 233
    new gate inputs moved to a nearer buffered copy 72
    edited  setup SS     5.6 ps  hold SS   -30.7 ps  hold FF   -52.7 ps
    delay cells after repair_timing 21
    repaired setup SS     5.6 ps  hold SS    10.0 ps  hold FF     3.5 ps
    nets routed again 539

``repair_design`` put 57 buffers on 21 nets (21 slew and 2 capacitance
misses on new nets), and ``repair_timing`` found only release 1.1's 10
endpoints under its 10 ps margin, all start paths, and changed nothing.
The new registers joined chains 5 to 12, one each, beside flops of their
own tree, so no lockup was added and the chains hold 822 to 824 flops. The
detailed route took 1,163 s and ended with 0 violations. The release's
stages then read::

    capture  before  setup SS   -34.0 ps  hold SS     9.1 ps  hold FF     3.5 ps  0 cells slower
    func     before  setup SS   -53.7 ps  hold SS     9.1 ps  hold FF     3.5 ps
    func     after   setup SS     5.6 ps  hold SS     3.2 ps  hold FF     3.5 ps  29 cells to SLVT
