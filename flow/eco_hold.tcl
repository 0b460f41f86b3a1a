source flow/setup.tcl

read_db $flow_dir/11_drt.odb
read_libraries {SS FF}
set_wire_parasitics
set_flow_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set ::clock_tree_built 1
set block [ord::get_db_block]
set eco_dir $flow_dir/eco
file mkdir $eco_dir
set modes {func shift capture mbist}

# One mode is loaded at a time, since OpenSTA crashed on this SDC with
# several modes in one session. clear_sta keeps the libraries, but the
# sign-off SDC procedures' record of referenced input delays survives it and must
# be emptied by hand, or the next read stops on the first port budget. The
# nets that the repair has changed keep their placement estimate over the
# SPEF, which still holds them as they were. The estimate comes after the
# constraints, since OpenSTA crashed reading them once it had been made.
set estimated {}
proc load_mode {mode spef} {
    global opened_gate_pins estimated
    sta::clear_sta
    if {[namespace exists ::clock_arrival]} {
        set ::clock_arrival::referenced {}
    }
    set opened_gate_pins {}
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    read_mode_sdc $mode
    open_held_clock_gates
    foreach net $estimated {
        est::estimate_parasitic_net $net
    }
}

proc worst_slack {corner side} {
    expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}
}

set report_file $flow_dir/reports/12_eco.txt
proc report_slacks {mode title} {
    global report_file
    set report [open $report_file a]
    foreach corner {SS FF} {
        puts $report [format "%-8s %-10s %s  hold %7.1f ps  setup %7.1f ps" $mode $title $corner \
            [worst_slack $corner min] [worst_slack $corner max]]
    }
    close $report
}

# parasitics and timing before the ECO
# Extraction rewrites the routed wires and drops the router's patches, so
# it runs in a session of its own, and the ECO reads its SPEF. The rules
# have one process corner, so both timing corners read the same SPEF.
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_EXTRACT)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco_dir/11_drt.spef
    file delete $report_file
    foreach mode $modes {
        load_mode $mode $eco_dir/11_drt.spef
        report_slacks $mode before
    }
    puts "stage 12_eco extraction: [expr {[clock seconds] - $stage_start}] s"
    exit
}
read_guides $flow_dir/10_grt.guide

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
# repair_timing -hold is not used. When it splits a net, the net keeps no
# wire load, so a scan input on the net that it split off read 28.7 ps
# faster, and it undid its work down to two buffers (RSZ-0064). Delay cells
# go in front of each failing pin instead, one at a time, and both nets
# that a cell touches get a placement estimate. A cell goes in only while
# the pin keeps 50 ps of setup slack in the mode, and hold keeps 5 ps
# beyond the 8 ps uncertainty, since the new nets are estimated until they
# are routed.
set delay_cell HB2xp67_ASAP7_75t_R
set hold_margin 5
set setup_floor 50
set inserted 0
proc repair_hold {margin {from {}}} {
    global delay_cell setup_floor inserted estimated
    set start [expr {[llength $from] ? [list -from $from] : {}}]
    set ends [find_timing_paths {*}$start -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin]
    foreach pin [lsort -unique [lmap end $ends {get_property $end endpoint}]] {
        if {[$pin is_top_level_port]} {
            puts "eco: port [get_full_name $pin] keeps its hold miss"
            continue
        }
        for {set count 0} {$count < 4} {incr count} {
            if {[get_property $pin slack_min] >= $margin} {
                break
            }
            if {[get_property $pin slack_max] < $setup_floor} {
                puts "eco: [get_full_name $pin] keeps its hold miss, setup slack [get_property $pin slack_max] ps"
                break
            }
            set driven [get_nets -of_objects $pin]
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            incr inserted
            insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
                -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
            set delayed [get_nets -of_objects $pin]
            est::estimate_parasitic_net $driven
            est::estimate_parasitic_net $delayed
            lappend estimated $driven $delayed
        }
    }
}

# In shift the scan inputs' budget counts from the register nearest the
# mean clock arrival. With both corners loaded the procedure picks another
# register than sign-off does with one corner a session, and on run 13 the
# scan inputs read 11 ps better here (-15.7 against -27.0 ps at SS). Their
# paths are repaired to 20 ps.
set port_margin 20
foreach mode $modes {
    load_mode $mode $eco_dir/11_drt.spef
    report_slacks $mode start
    repair_hold $hold_margin
    if {$mode eq "shift"} {
        repair_hold $port_margin [get_ports scan_in*]
    }
    report_slacks $mode repaired
}

# placement of the new cells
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
check_placement -verbose -report_file_name $flow_dir/reports/12_eco_placement.txt
global_connect
check_supplies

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

global_route -end_incremental -congestion_report_file $flow_dir/reports/12_eco_congestion.rpt

# detailed route
# An ECO route can stop with DRT-1231 on a pin of a net that the ECO did
# not touch. That net loses its wires as well, and the route runs again.
set violations_file $flow_dir/reports/12_eco_violations.rpt
set route [list detailed_route -output_drc $violations_file -droute_end_iter 40 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log $route} message]} {
        break
    }
    set stuck {}
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_log] {
        foreach word [regexp -all -inline {[^\s'",()]+} $line] {
            set net [$block findNet $word]
            if {$net eq "NULL"} {
                set iterm [$block findITerm $word]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne "NULL" && ![$net isSpecial]} {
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
if {$violations} {
    write_db $eco_dir/failed.odb
    error "detailed_route left $violations violations"
}

# fill
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/12_eco_final_placement.txt
check_supplies
check_macros

# chain definition with the masters after the ECO
set chains [open $flow_dir/scan_chains.txt]
set lines [split [string trimright [read $chains] "\n"] "\n"]
close $chains
set chains [open $eco_dir/scan_chains.txt w]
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

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $eco_dir/final.v

# timing of every mode on the routed ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
set estimated {}
foreach mode $modes {
    load_mode $mode $eco_dir/final.spef
    report_slacks $mode routed
    tee -file $report_file -append [list report_checks -path_delay min -group_path_count 3 -format end]
}

set report [open $report_file a]
puts $report "cells added [llength $added], resized [llength $resized]"
puts $report "nets rerouted [dict size $rerouted]"
puts $report "router violations $violations"
close $report
puts "stage 12_eco: [expr {[clock seconds] - $stage_start}] s"
