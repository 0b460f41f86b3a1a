Reduced RTL and a diverging global placement
============================================

With the changes that the first placement called for, synthesis gave
128,085 cells (29,800 um2 with the macros) at ``CMUL_UNITS`` 5, down from
166,620. The unit simulations of the pass engine stayed bit-exact at 4, 5, 6
and 8 units, and the top-level testbench passed every run on the new RTL.

=======================  ============  ============
figure                   run 1         run 2
=======================  ============  ============
synthesized cells        166,620       128,085
pass engine cells        118,158       96,217
synthesized cell area    20,200 um2    15,918 um2
=======================  ============  ============

Global placement then failed after its timing-driven repair::

    [INFO GPL-1014] Final placement area: 18327.96 (-1.42%)
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.

The placer had reached a low overflow and then spread the design again as
the timing-driven resizing changed cell areas late in the run. The target
overflow was raised to 0.2, so the placer stops before that late phase and
detailed placement legalizes the rest.
