Clock tree on the placed design
===============================

The chains were stitched on run 6's placement (16 chains of 850 or 851
flops, 92 lockup latches), and the trees were then built in several ways on
that one database. Each line below is from the stage's own reports or from
an OpenSTA session at SS with propagated clocks on the placement estimate.

Run 7 built the trees with the tree builder alone, sink clusters of 16
within 30 um. The clk registers' mean latency reached 865 ps, and their
spread was 250 ps::

    709.80         network latency pass_engine.compensator.window[0][19]$_DFFE_PP_/CLK
            959.80 network latency buffer_memories.wide_macro[6].memory.collar.compare_addr_3[2]$_SDFF_PN0_/CLK

The cause is the clock gates. Nearly every register sits behind one of a
few gates that each serve a whole unit (the compensator gate drives 4,593
registers), and the tree builder puts the gates at the top of the tree,
clusters them as it would macros, and then delays the free registers to
match the deep subtrees below the gates. A gate's clock pin therefore saw
the clock about 600 ps before the registers that compute its enable. After
the electrical repair that followed the tree, the worst setup path was a
gating check::

    0* | ... | -326.500 |   -19759.6 |   -73343.1 |   2077 | pass_gate.icg/ENA

The run was stopped there. Two faults of the first script were also found
in it. The tree builder had cloned the ``tck`` test mux, so the delay chain
that was meant to balance the ``tck`` tree went behind the copy that drives
two registers, and the chain grew to 1,755 buffers before the count was
read from the report. The mux's ``clk`` input had also become a sink of the
``clk`` tree, which in test mode would have clocked the ``clk_axil`` and
``tck`` registers a whole tree late.

The fixes, all in ``flow/clock_tree.tcl``, are these. Each gate with more
than 48 loads is copied, one copy per group of up to 48 loads (232 copies),
so that each copy sits one small subtree above its registers. The test
muxes' ``clk`` inputs are kept out of the tree and joined to the pin's net
afterwards, and a cloned mux is folded back into the original cell, which is
the one that the constraints cut. Every leaf net is then lifted to the
latest one, with the delay placed ahead of a gate's clock pin where all
leaves below the gate need it, and the ``clk_axil`` and ``tck`` trees get
delay chains after their muxes until their mean latency matches clk's.

The leaf balance needed three tries. Counting 20 ps a buffer overshot by up
to 170 ps, because a chained ``BUFx4`` adds about 30 ps at the slow corner,
and a first version that delayed only the leaves left every copied gate
early again (gating check -436.6 ps after the electrical repair). Run 8 is
the version that was kept::

    leaves 1214, target 868.5 ps, 441 delay buffers in the first round and 661 in the other two
    leaf means before 651.7 to 868.5 ps, after 847.4 to 939.1 ps
    clk mean latency 877.7 ps
    clk_axil mean latency 200.9 ps before, 881.6 ps after 27 delay buffers after each of 1 muxes
    tck      mean latency 808.6 ps before, 867.2 ps after 7 delay buffers after each of 1 muxes

=================================  ===============  ===============
figure (SS, placement estimate)    run 7            run 8
=================================  ===============  ===============
clk mean register latency          865 ps           878 ps
clk register latency, most         800 to 950 ps    850 to 950 ps
clk latency range, all sinks       710 to 960 ps    732 to 949 ps
clock gate copies                  none             232
leaf balance buffers               none             1,102
clk_axil, tck mean latency         991, 919 ps      882, 867 ps
=================================  ===============  ===============

The skew is still above the 80 ps of the specification. The rest of the
spread lies inside leaf groups and in a few registers whose latency
stays low (the earliest at 732 ps), which the leaf balance does not see,
because it balances leaf means. The figure that the target is held to
comes from ``scripts/check_targets.py`` on the routed database.
