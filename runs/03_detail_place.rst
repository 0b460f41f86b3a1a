Reduced RTL: global placement passes, detailed placement does not
=================================================================

With the target overflow of global placement raised to 0.2, the reduced
RTL (127,790 synthesized cells at ``CMUL_UNITS`` 5) passed global placement
in 1,709 s on four threads. Two other settings were tried on the same
database beforehand, a ``max_phi_coef`` of 1.03 and a target overflow of
0.15, and both diverged at the same point (GPL-0307). The layout picture in
``runs/layout.png`` is this global placement.

At global placement, before any setup repair, the slow corner reads::

    worst slack max -1716.87
    tns max -8720913.00

and the placed utilization is 48.4% against the planned 52.5%, the
difference being the allowance for the tree and repair. The early sign-off
run on this database passed every check that it makes (lock, placement
taps, sdc, constrained, exceptions).

Detailed placement then failed after ``repair_design``::

    [INFO DPL-0034] Detailed placement failed on the following 1459 instances:
    [INFO DPL-0035]  wire13614
    [ERROR DPL-0036] Detailed placement failed.

Most of the cells that could not be legalized are the buffers that
``repair_design`` put on long wires. The picture shows why they have little
room: the datapath sits as one dense block between the grid and the
channel-estimate macros, while the fenced wrapper strips beside each macro
are nearly full. This run reached no repaired timing, so the placed-timing
target is open. The next run must give the repair buffers room, for example
by a lower placement density in the datapath and by letting repair buffers
outside the fences, and then repeat the detailed placement.

=======================  ==============  ==============
figure                   run 1           run 3
=======================  ==============  ==============
synthesized cells        166,620         127,790
stage reached            detailed place  global place
WNS at SS                -85.9 ps        not repaired
utilization              49.7%           48.4% (placer)
=======================  ==============  ==============
