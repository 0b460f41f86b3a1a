Runs
====

Each row is one run of the flow on the full design. Slack is at the slow
corner (SS, 0.63 V, 100 C) in the ``func`` mode, with 5% OCV and 30 ps of
setup uncertainty, from the flow's own report after the stage named. Runs
that decided something have a record beside this table.

===  ==================================  ============  =============  ==========  ======  ========  =====  ===========  ====================
run  RTL and flow                        stage         WNS (ps)       TNS (ns)    hold    overflow  DRC    cell area    record
===  ==================================  ============  =============  ==========  ======  ========  =====  ===========  ====================
1    first full RTL, CMUL_UNITS 6        detailed      -85.9          -149.7      not     not       not    23,582 um2   01_first_placement
                                         placement                                run     routed    run
2    reduced RTL, CMUL_UNITS 5           global        diverged       -           -       -         -      -            02_shrunk_rtl
                                         placement     (GPL-0307)
3    run 2 with target overflow 0.2      global        -1,716.9       -8,720.9    not     not       not    18,665 um2   03_detail_place
                                         placement     (no repair)                run     routed    run    (placer)
===  ==================================  ============  =============  ==========  ======  ========  =====  ===========  ====================
