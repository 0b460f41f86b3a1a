source flow/setup.tcl
source flow/vt_hold.tcl

read_db $flow_dir/12_test_vt.odb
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
slow_hold_paths $report
close $report
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $flow_dir/reports/12_vt_swap.txt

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
