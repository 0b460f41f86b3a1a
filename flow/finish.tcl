source flow/setup.tcl

read_db $flow_dir/11_drt.odb
set block [ord::get_db_block]

# setup by threshold voltage
# The last setup misses are closed on the routed database, timed on the
# extraction of the session before, by moving the cells of each path under
# 5 ps of slack at SS to SLVT. The three flavors share footprint and pins,
# so the routing stays as it is. Clock tree cells, gates and muxes keep
# their flavor, since a swap there moves the clock. The half adder and the
# XOR and XNOR gates keep theirs as well, since their RVT views have arcs at
# FF that the SS views lack. On run 13's routed database this timing read
# the sign-off figures exactly (setup -53.2 ps at SS, hold -16.8 ps at SS
# and -4.8 ps at FF), and 722 cells to SLVT took setup to +1.6 ps with hold
# unchanged.
read_libraries {SS FF}
foreach corner {SS FF} {
    read_spef -corner $corner $flow_dir/final_vt.spef
}

# The port budgets count from the register at the tree's mean arrival, which
# the constraints find when they are read, so they come after the wires.
set ::clock_tree_built 1
read_mode_sdc func
open_held_clock_gates

set report [open $flow_dir/reports/12_vt_swap.txt w]
proc worst {corner side} {
    expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}
}
puts $report [format "before  setup SS %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps" \
    [worst SS max] [worst SS min] [worst FF min]]

set slack_limit [sta::time_sta_ui 5e-12]
set swapped {}
for {set round 0} {$round < 20} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_limit] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            set inst [sta::sta_to_db_inst $cell]
            if {[regexp {^(.+)_ASAP7_75t_[LR]$} $master -> base] && ![string match ICG* $master]
                    && ![regexp {^(HAxp5|XOR2|XNOR2)} $master]
                    && ![string match *clock_mux* $name] && ![dict exists $candidates $name]
                    && ![$inst isDoNotTouch]} {
                dict set candidates $name ${base}_ASAP7_75t_SL
            }
        }
    }
    if {![dict size $candidates]} {
        break
    }
    dict for {name master} $candidates {
        replace_cell $name $master
        dict set swapped $name $master
    }
    puts $report [format "round %2d  %4d cells to SLVT  setup SS %7.1f ps" $round [dict size $candidates] [worst SS max]]
}
puts $report [format "after   setup SS %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps  %d cells to SLVT" \
    [worst SS max] [worst SS min] [worst FF min] [dict size $swapped]]

# hold by threshold voltage
# The few hold misses left are closed the same way, by moving cells of each
# path under 2 ps of hold slack at either corner to a slower flavor (SLVT to
# LVT, LVT to RVT). Only cells whose every setup path at SS keeps 25 ps are
# taken, and never a register, whose clock-to-output serves all its paths.
# The paths are read out before any other query, since a query in between
# frees them. On run 14's routed database 62 such cells took hold at FF from
# -5.1 to -2.5 ps, with the rest on registers or paths without the setup
# margin.
set hold_limit [sta::time_sta_ui 2e-12]
set setup_floor [sta::time_sta_ui 25e-12]
set slowed {}
for {set round 0} {$round < 10} {incr round} {
    set pins {}
    foreach corner {FF SS} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_limit] {
            foreach point [lrange [get_property $path points] 1 end-1] {
                lappend pins [get_property $point pin]
            }
        }
    }
    set candidates {}
    foreach pin $pins {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set inst [sta::sta_to_db_inst $cell]
        if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base flavor] || [regexp {^(ICG|SDF|DFF|DHL|DLL|HAxp5|XOR2|XNOR2)} $master]
                || [string match *clock_mux* $name] || [dict exists $candidates $name] || [$inst isDoNotTouch]} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "INF" || $setup < $setup_floor} {
            continue
        }
        dict set candidates $name ${base}_ASAP7_75t_[expr {$flavor eq "SL" ? "L" : "R"}]
    }
    if {![dict size $candidates]} {
        break
    }
    dict for {name master} $candidates {
        replace_cell $name $master
        dict set slowed $name $master
    }
    puts $report [format "round %2d  %4d cells slower  hold SS %7.1f ps  FF %7.1f ps  setup SS %7.1f ps" \
        $round [dict size $candidates] [worst SS min] [worst FF min] [worst SS max]]
}
puts $report [format "after   setup SS %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps  %d cells slower" \
    [worst SS max] [worst SS min] [worst FF min] [dict size $slowed]]
close $report

# fill
# Fillers close every gap in the rows after routing, since they carry only
# the rails. Each gap takes the filler of its neighbours' threshold voltage.
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/12_final_placement.txt
check_supplies
check_macros

# chain definition
# Repair resizes and swaps the threshold voltage of scan flops and lockup
# latches after stitching, so the hand-off copy takes each element's master
# from the final database.
set chains [open $flow_dir/scan_chains.txt]
set lines [split [string trimright [read $chains] "\n"] "\n"]
close $chains
set chains [open $flow_dir/scan_chains.txt w]
foreach line $lines {
    if {[regexp {^(flop|lockup) (\S+) \S+ (\S+)$} $line -> kind name root]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan element $name is not in the database"
        }
        set line "$kind $name [[$inst getMaster] getName] $root"
    }
    puts $chains $line
}
close $chains

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $flow_dir/final.v
puts "stage final: [expr {[clock seconds] - $stage_start}] s"
