source flow/setup.tcl

read_db $flow_dir/11_drt.odb
read_libraries {SS FF}
set_wire_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_mode_sdc flow
open_held_clock_gates
set block [ord::get_db_block]

proc extract_and_annotate {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

proc worst_slack {corner side} {
    expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}
}

set report_file $flow_dir/reports/11_eco.txt
file delete $report_file
proc report_slacks {title} {
    global report_file
    set report [open $report_file a]
    foreach corner {SS FF} {
        puts $report [format "%-12s %s  hold %7.1f ps  setup %7.1f ps" $title $corner \
            [worst_slack $corner min] [worst_slack $corner max]]
    }
    close $report
}

# parasitics from the routed wires
# The rules have one process corner, so the same SPEF is read for both
# timing corners.
define_process_corner -ext_model_index 0 X
extract_and_annotate $flow_dir/11_drt.spef
report_slacks before

# netlist before repair
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

set connections {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [net_pins $net]
    }
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental

# hold repair
# Hold keeps 5 ps beyond the 8 ps uncertainty. The resizer has no
# extraction for the nets that it splits, so a buffered path can come out
# a little faster once it is routed.
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin
set hold_repaired [expr {min([worst_slack SS min], [worst_slack FF min])}]
report_slacks "after hold"

# bounded setup repair
# Only sizing on the worst path, and for a few passes, since the SS setup
# violations come from the RTL and are not closed here. The threshold
# voltage stays as it is, because SLVT is held to its share of the cells.
# Hold is repaired once more if the sizing took any of it back.
repair_timing -setup -repair_tns 0 -max_passes 20 -sequence sizeup \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp
if {min([worst_slack SS min], [worst_slack FF min]) < min($hold_repaired, $hold_margin)} {
    repair_timing -hold -hold_margin $hold_margin
}
report_slacks "after setup"

# placement of the changed cells
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set changed {}
foreach inst [concat $added $resized] {
    dict set changed [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $flow_dir/reports/11_eco_placement.txt
global_connect
check_supplies

global_route -end_incremental -congestion_report_file $flow_dir/reports/11_eco_congestion.rpt

# wires to redo
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] ||
        [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set rerouted [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set name [$net getName]
        if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
            dict set rerouted $name $net
        }
    }
}
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires [dict values $rerouted]
puts "eco: [llength $added] cells added, [llength $resized] resized, [dict size $rerouted] nets to reroute"

# detailed route
# An ECO route can stop with DRT-1231 on a net that the ECO did not touch.
# That net loses its wires as well, and the route is run again.
set violations_file $flow_dir/reports/11_eco_violations.rpt
set route [list detailed_route -output_drc $violations_file -droute_end_iter 40 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log $route} message]} {
        break
    }
    set stuck {}
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_log] {
        foreach word [regexp -all -inline {[^\s'",()]+} $line] {
            set net [$block findNet $word]
            if {$net ne "NULL"} {
                lappend stuck $net
            }
        }
    }
    if {![llength $stuck] || $attempt == 3} {
        error "detailed_route: $message"
    }
    puts "eco: DRT-1231 on [llength $stuck] nets, routing again"
    destroy_wires $stuck
}

set violations 0
if {[file exists $violations_file]} {
    set drc [open $violations_file]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}

# parasitics after the ECO
extract_and_annotate $flow_dir/11_eco.spef
report_slacks after

set report [open $report_file a]
puts $report "cells added [llength $added], resized [llength $resized]"
puts $report "nets rerouted [dict size $rerouted]"
puts $report "router violations $violations"
close $report
report_checks -path_delay min -scenes FF -group_path_count 5 >> $report_file
report_checks -path_delay min -scenes SS -group_path_count 5 >> $report_file
report_checks -path_delay max -scenes SS -group_path_count 3 >> $report_file

if {$violations} {
    write_db $flow_dir/11_eco_failed.odb
    error "detailed_route left $violations violations"
}
global_connect
check_supplies

save_stage 11_eco
