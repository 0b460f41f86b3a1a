Runs
====

Each row is one run of the flow on the full design. Slack is at the slow
corner (SS, 0.63 V, 100 C) in the ``func`` mode, with 5% OCV and 30 ps of
setup uncertainty, from the flow's own report after the stage named. Runs
that decided something have a record beside this table.

===  ==================================  ============  =============  ==========  ======  ========  ========  ===========  ====================
run  RTL and flow                        stage         WNS (ps)       TNS (ns)    hold    overflow  DRC       cell area    record
===  ==================================  ============  =============  ==========  ======  ========  ========  ===========  ====================
1    first full RTL, CMUL_UNITS 6        detailed      -85.9          -149.7      not     not       not       23,582 um2   01_first_placement
                                         placement                                run     routed    run
2    reduced RTL, CMUL_UNITS 5           global        diverged       -           -       -         -         -            02_shrunk_rtl
                                         placement     (GPL-0307)
3    run 2 with target overflow 0.2      global        -1,716.9       -8,720.9    not     not       not       18,665 um2   03_detail_place
                                         placement     (no repair)                run     routed    run       (placer)
4    run 3 without fences, overflow 0.2  detailed      -62.5          not kept    not     not       not       not kept     04_placement_without_fences
                                         placement                                run     routed    run
5    run 4, overflow 0.1, macro          global        -132.1         -90.8       not     not       not       19,364 um2   04_placement_without_fences
     registers moved into the channels   placement     (no repair)                run     routed    run       (placer)
6    run 5 continued                     detailed      -62.0          -7.55       not     not       not       17,788 um2   04_placement_without_fences
                                         placement                                run     routed    run
7    run 6, chains, stock tree           clock tree    -326.5         -19.8       not     not       not       not kept     05_clock_tree
                                         (stopped)     (gating)       (start of   run     routed    run
                                                                      repair)
8    run 6, chains, gate copies, leaf    detailed      -262.0         -145.1      +7.2    0         0         19,978 um2   05_clock_tree,
     balance, repair, routing, fill      route, GDS    (global        (global     (GR)              (router)               06_first_route
                                                       route)         route)
9a   RTL 18ed134, flat mapping, the      global        -160.7         -49.9       -129.6  not       not       17,549 um2   07_second_route
     flow of 0a52750                     route         (after tree    (after      (tree   routed    run       (placed)
                                         (stopped)     repair)        tree        fix)
                                                                      repair)
9b   RTL 18ed134, operators mapped       detailed      +1.42          0.0         +0.4    0         0         18,973 um2   07_second_route
     alone, flow 52655f1, make           route, GDS,   (placed);      (placed);   (GR)                        (placed)
     signoff from a clean clone          sign-off      -143.7         -38.2
                                                       (global        (global
                                                       route)         route)
10   RTL 18ed134, flow 9073c3b with      detailed      -116.4         -2.3        +0.4    0         0         see          08_third_route
     the global-route hold margin of     route, GDS,   (after tree    (after      (GR)              (router)  sign-off
     f055850, make signoff from a        sign-off      repair);       tree
     clean clone                                       -142.8         repair);
                                                       (global        -35.7
                                                       route)         (global
                                                                      route)
11   run 9b's placement, run 10's        global        -42.3          -0.16       -0.8    0         not       not kept     08_third_route
     chains, tree of 35478cf             route         (after tree    (after      (GR)              run
                                         (experiment)  repair);       tree
                                                       -56.4          repair);
                                                       (global        -12.9
                                                       route)         (global
                                                                      route)
12   RTL 18ed134, flow a7c93cc (tree     detailed      -42.3          -0.13       -0.5    0         0         not kept     09_h_tree
     of 35478cf, test-mode hold          route, GDS    (after tree    (after      (GR)              (router)
     repair), make signoff from a        (sign-off     repair);       tree
     clean clone                         not run)      -57.0          repair);
                                                       (global        -12.4
                                                       route)         (global
                                                                      route)
13   RTL 956524f (one gating level),     detailed      -23.7          -0.22       +1.9    0         0         see          09_h_tree
     H-tree of 261fd24 pulled at the     route, GDS,   (after tree    (after      (GR)              (router)  sign-off
     tree stage (flow 586ae65), make     sign-off      repair);       tree
     signoff from a clean clone                        -53.6          repair);
                                                       (global        -11.8
                                                       route)         (global
                                                                      route)
14   RTL 23a8f50 (7a39286, 1f73a1b,      detailed      -37.4          -0.23       +1.1    0         0         not kept     10_gate_enables
     be8958a), hold margins of 2d5daae,  route, GDS    (after tree    (after      (GR)              (router)
     tree stage of 651c696, make         (stopped)     repair);       tree
     signoff from a clean clone                        -60.3          repair);
                                                       (global        -1.99
                                                       route)         (global
                                                                      route)
15   run 14 through the tree, clock      detailed      +0.1           0.0         +1.6    0         0         20,460 um2   10_gate_enables
     gate enable buffers (086c739),      route, GDS    (after tree    (after      (GR)              (router)  (routed)
     routed-database swap (b8e12f8)      (sign-off     repair);       tree
                                         stopped)      -42.1          repair);
                                                       (global        -1.43
                                                       route)         (global
                                                                      route)
16   run 15 through routing, swap        GDS,          +5.6           not         -3.2    0         0         20,460 um2   10_gate_enables
     reading the constraints after the   sign-off      (own timing,   kept        (FF,              (router)
     wires (5ae1c10)                     (stopped)     extracted)                 own)              sign-off
                                                                                                    DRC
                                                                                                    fails
17   RTL 7a1ca36 (release 1.0), run      GDS,          +5.6           0.0         -3.2    0         0         20,460 um2   10_gate_enables
     16 through routing, finish stage    sign-off      (sign-off,     (sign-off,  (FF,              (router)
     in two sessions, make signoff       --record and  every mode)    every       sign-             sign-off
     with --record and --release         --release                    mode)       off)              DRC and
                                                                                                    LVS pass
18   RTL of 7a1ca36, repair stages of    GDS,          +7.5           0.0         +2.1    0         0         20,626 um2   11_hold_and_slew
     32c7c6f, finish of 1396d97, run     sign-off      (sign-off,     (sign-off,  (FF,              (router)  (routed)
     17 through the tree, make signoff   --record and  every mode)    every       sign-             sign-off
     from a clean clone of 4fff34d       --release                    mode)       off)              DRC and
                                                                                                    LVS pass
19a  run 18 through the scan netlist,    global        -34.2          -1.13       +4.8    0         not       19,014 um2   12_placement_repair
     scan enable tree of c8584e6         route         (global        (global     (GR)              run       (placed)
                                         (experiment)  route)         route)
19   RTL of 7a1ca36, flow c8584e6        GDS,          +5.6           0.0         +3.5    0         0         20,573 um2   13_pin_skew_and_clock_slew
     (pin skew window, clock slew        sign-off      (sign-off,     (sign-off,  (FF,              (router)  (routed)
     limit, macro gates, scan            --record      every mode)    every       sign-             sign-off
     enable tree), make signoff                                       mode)       off)              DRC and
     from an empty build folder                                                                     LVS pass
20   RTL of 7a1ca36, flow c8584e6,       GDS,          +5.6           0.0         +3.5    0         0         20,573 um2   14_release_1_1
     views and scripts of 23bbd8b        sign-off      (sign-off,     (sign-off,  (FF,              (router)  (routed)
     (release 1.1), make signoff from    --record and  every mode)    every       sign-             sign-off
     an empty build folder, then make    --release                    mode)       off)              DRC and
     signoff RELEASE=1                                                                              LVS pass
21a  ECO 1 on run 20: new registers on   GDS           -167.3         not         -2.1    0         0         not kept     16_eco1
     their siblings' clock leaves,       (stopped      (own,          kept        (FF,              (router)
     repair by sizing only               before        extracted,                 own)
                                         sign-off)     before Vt
                                                       repair)
21   ECO 1 on run 20, one slew miss:     GDS,          +5.6           0.0         +3.2    0         0         20,592 um2   16_eco1
     nearest clock leaf, touched nets    sign-off      (sign-off,     (sign-off,  (SS,              (router)  (routed)
     buffered, release 1.1's final       --record      every mode)    every       sign-             sign-off
     stages                                                           mode)       off)              DRC and
                                                                                                    LVS pass
22   ECO 1 on run 20 (release 1.2):      GDS,          +5.6           0.0         +3.2    0         0         20,593 um2   17_eco1_run22
     run 21 with a buffer beside the     sign-off      (sign-off,     (sign-off,  (SS,              (router)  (routed)
     driver of each new branch over      --record      every mode)    every       sign-             sign-off
     100 um                              and           mode)                      off)              DRC and
                                         --release                                                  LVS pass
23   ECO 2 on run 22 (release 1.3):      GDS,          +5.6           0.0         +2.7    0         0         20,594 um2   18_eco2_run23
     valids on the registered resets,    sign-off      (sign-off,     (sign-off,  (FF,              (router)  (routed)
     TAP state taken as an agreeing      --record      every mode)    every       sign-             sign-off
     pair, sized-up start cell moved     and           mode)                      off)              DRC and
                                         --release                                                  LVS pass
===  ==================================  ============  =============  ==========  ======  ========  ========  ===========  ====================
