First placement at full size
============================

The first complete RTL (``CMUL_UNITS`` 6, every data register with a
synchronous reset, 16x8 array partial products) was synthesized with the
flow's settings and taken through the project's stages to detailed
placement. Synthesis gave 166,620 cells, against the specification's
estimate of about 50,000 and a sign-off ceiling of 150,000 logic cells.

Twelve 16x16 complex multipliers made up 102,588 of the cells (8,549 each),
because each multiplier is split into 16x8 partial products over three
registered stages to close at 1.0 GHz. The compensator alone held four of
them.

After repair at placement the design closed to -86 ps at the slow corner::

    worst slack max -85.86
    tns max -149747.34
    Endpoint: pass_engine.compensator.stream[1].multiplier_b.rr_high[22]   -85.86
    Endpoint: solver.cmac.one_low[30]                                       -85.45
    Endpoint: pass_engine.compensator.stream[0].multiplier_a.rr_low[23]    -83.87

===========================  ===========
figure                       value
===========================  ===========
synthesized cells            166,620
placed cells                 189,993
placed cell area             23,582 um2
utilization                  49.7%
Vt mix (LVT, RVT, SLVT)      27.8%, 60.2%, 12.0%
WNS, TNS at SS (func)        -85.9 ps, -149.7 ns
===========================  ===========

The cell count decided the next step. The compensator was sized to the
array's rate (one multiplier a stream at three cycles a subcarrier), data
registers that are only read under a valid bit lost their reset, the
partial products were recoded to radix-4 Booth, and ``CMUL_UNITS`` was set
to 5, which keeps three cycles a subcarrier and three iterations. The worst
paths were all 16x8 partial-product stages, which Booth recoding also
shortens. Hold, routing and the other modes were not examined in this run.
