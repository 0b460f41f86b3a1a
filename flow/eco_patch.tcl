source flow/setup.tcl
source flow/vt_hold.tcl

# The start is the previous release's routed database, timed on its own
# extraction.
set base_dir $::env(ECO_BASE)
read_db $base_dir/final.odb
read_guides $base_dir/10_grt.guide
read_libraries {SS FF}
set_wire_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_mode_sdc flow
open_held_clock_gates

# The clk and clk_axil crossings are repaired with the hold uncertainty that
# the ECO names, clk to clk_axil first. ECO 1 kept the 33 ps of release
# 1.1's own repair stages, which lies below the constraints' 38 and 43 ps.
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco1"}]
set eco_title "ECO [string range $eco_name 3 end]"
lassign [expr {[info exists ::env(ECO_CROSSING_HOLD)] ? $::env(ECO_CROSSING_HOLD) : "33 33"}] \
    hold_to_axil hold_from_axil
set_clock_uncertainty -hold $hold_to_axil -from [get_clocks clk] -to [get_clocks clk_axil]
set_clock_uncertainty -hold $hold_from_axil -from [get_clocks clk_axil] -to [get_clocks clk]

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $flow_dir/reports/eco_patch.txt w]

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental

# Every cell of the start is locked, so that only new cells move.
set start_cells [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set start_cells $name $inst
    dict set start_masters $name [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# edits
# The edit list names registers, ports and gates as the synthesized
# netlists do. Every net whose pins change is routed again. Only the nets
# in the editable list may be buffered by the repair below: clock and scan
# enable nets that merely gain a pin are not.
set touched_nets [dict create]
set editable_nets [dict create]
set added_cells {}
set added_registers {}
set swept_nets {}

proc touch {net {editable 1}} {
    global touched_nets editable_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] 1
        if {$editable} {
            dict set editable_nets [$net getName] 1
        }
    }
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_cell {name} {
    global start_cells block
    set name [string map {\\ {}} $name]
    if {[dict exists $start_cells $name]} {
        return [dict get $start_cells $name]
    }
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no cell $name in the database"
    }
    return $inst
}

proc master_of {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc add_cell {name master} {
    global block added_cells
    set inst [odb::dbInst_create $block [master_of $master] [db_name $name]]
    lappend added_cells $inst
    return $inst
}

proc eco_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc input_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# An input port reaches the logic through the buffer beside its pin.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads [input_loads $net]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    touch $net
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [eco_net "[string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]_$pin"]
        $iterm connect $net
    }
    touch $net
    return $net
}

proc register_output {name pin} {
    return [output_net [find_cell $name] $pin]
}

proc added_output {name pin} {
    return [output_net [find_cell $name] $pin]
}

# An output port is driven by the buffer beside its pin, whose input takes
# the new logic.
proc drive_port {name net} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "port $name is not driven by a buffer"
    }
    reconnect [$buffer getName] A $net
}

proc connect {name pin net} {
    set iterm [[find_cell $name] findITerm $pin]
    $iterm connect $net
    touch $net
}

# A new register is the scan twin of the synthesized flop, clocked and
# scan-enabled from the nets of a register on the same clock. Its scan
# input reads its own D until it is stitched.
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
proc add_register {name type sibling} {
    global scan_twins added_registers
    if {![regexp {^(DFFHQN|DFFLQN)(x\d)_ASAP7_75t_(\w+)$} $type -> kind drive flavor]} {
        error "register $name of type $type has no scan twin"
    }
    set inst [add_cell $name [dict get $scan_twins $kind]${drive}_ASAP7_75t_$flavor]
    set reference [find_cell $sibling]
    foreach pin {CLK SE} {
        set net [[$reference findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
    }
    touch [[$inst findITerm SE] getNet] 0
    lappend added_registers [list $inst $reference]
}

proc reconnect {name pin net} {
    global swept_nets
    set inst [find_cell $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend swept_nets [$old getName]
    }
    $iterm connect $net
    touch $net
    set scan [$inst findITerm SI]
    if {$pin eq "D" && $scan ne "NULL" && [$scan getNet] eq "NULL"} {
        $scan connect $net
    }
}

source $flow_dir/eco_edits.tcl
puts $report "cells added by the edits [llength $added_cells], of which registers [llength $added_registers]"

# dead gates
# Gates whose outputs no longer reach any pin are removed, back from the
# pins that the edits freed, until a register, port or live gate is met.
set removed_cells {}
while {[llength $swept_nets]} {
    set swept_nets [lassign $swept_nets net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [input_loads $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    set dead 1
    foreach driver $drivers {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]} {
            set dead 0
            continue
        }
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && [$other getName] ne $net_name} {
                set dead 0
            }
        }
    }
    if {!$dead} {
        continue
    }
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
                touch $input
                lappend swept_nets [$input getName]
            }
        }
        lappend removed_cells [string map {\\ {}} [$driver getName]]
        odb::dbInst_destroy $driver
    }
    dict unset touched_nets $net_name
    dict unset editable_nets $net_name
    odb::dbNet_destroy $net
}
puts $report "cells removed [llength $removed_cells]"

# placement
# A new cell starts at the mean place of the cells that it connects to on
# nets of few pins, taken over a few rounds so that a chain of new gates
# spreads between its ends. Detailed placement then finds it a legal site.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $added_cells {
        set xs 0
        set ys 0
        set count 0
        foreach neighbour [neighbours $inst] {
            if {[$neighbour getPlacementStatus] in {LOCKED FIXED FIRM} || [dict exists $placed [$neighbour getName]]} {
                lassign [$neighbour getLocation] x y
                incr xs $x
                incr ys $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $added_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "new cell [$inst getName] reaches no placed cell"
    }
}
global_connect
detailed_placement

# A new gate that reads a register or port far away takes the copy of the
# signal nearest to it among the buffers that already carry it.
proc buffered_copies {net} {
    set copies [list $net]
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend copies {*}[buffered_copies $out]
            }
        }
    }
    return $copies
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

set rehomed 0
foreach inst $added_cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match ${eco_name}_* [$net getName]]
                || [$net getSigType] in {POWER GROUND CLOCK} || $iterm in [lmap pin {CLK SE} {$inst findITerm $pin}]} {
            continue
        }
        set best $net
        lassign [driver_location $net] bx by
        set best_distance [expr {abs($bx - $x) + abs($by - $y)}]
        foreach copy [buffered_copies $net] {
            lassign [driver_location $copy] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            touch $best
            incr rehomed
        }
    }
}
puts $report "new gate inputs moved to a nearer buffered copy $rehomed"

# clock leaves
# A new register takes the clock net of the nearest start register behind
# the same gate or port, so that its clock arrives with its neighbours'.
# The register named in the edit list only gives that gate or port.
set clock_source_of [dict create]
proc clock_source {net} {
    global clock_source_of
    set name [$net getName]
    if {[dict exists $clock_source_of $name]} {
        return [dict get $clock_source_of $name]
    }
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                set source [clock_source [[$driver findITerm A] getNet]]
            } else {
                set source [$driver getName]
            }
        }
    }
    if {$source eq ""} {
        set source [[lindex [$net getBTerms] 0] getName]
    }
    dict set clock_source_of $name $source
    return $source
}

set by_source [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $start_cells [string map {\\ {}} [$inst getName]]]} {
        dict lappend by_source [clock_source [[$inst findITerm CLK] getNet]] $inst
    }
}
foreach pair $added_registers {
    lassign $pair inst reference
    set source [clock_source [[$reference findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set nearest $reference
    set best ""
    foreach other [dict get $by_source $source] {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $other
        }
    }
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [[$nearest findITerm CLK] getNet]
    touch [$clock getNet] 0
    puts $report "clock of [$inst getName] from the leaf of [$nearest getName], [expr {$best / 1000.0}] um away, behind $source"
}

# scan
# Each new register joins the chain link between two flops of its own
# tree that passes nearest to it, one new register to a chain, so that no
# lockup is needed and the chains stay within one flop of each other.
set file [open $base_dir/scan_chains.txt]
set chain_lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set chain_of [dict create]
set roots [dict create]
foreach line $chain_lines {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set chain_of $chain {}
    } elseif {[regexp {^(flop|lockup) (\S+) (\S+) (\S+)$} $line -> kind name master root]} {
        dict set roots [string map {\\ {}} $name] $root
        dict lappend chain_of $chain [list $kind $name $master $root]
    }
}
set used_chains {}
foreach pair $added_registers {
    lassign $pair inst reference
    set root [dict get $roots [string map {\\ {}} [$reference getName]]]
    lassign [$inst getLocation] x y
    set best {}
    dict for {chain members} $chain_of {
        if {$chain in $used_chains} {
            continue
        }
        for {set position 0} {$position < [llength $members] - 1} {incr position} {
            lassign [lindex $members $position] kind_a name_a master_a root_a
            lassign [lindex $members [expr {$position + 1}]] kind_b name_b master_b root_b
            if {$kind_a ne "flop" || $kind_b ne "flop" || $root_a ne $root || $root_b ne $root
                    || ![string match SDFH* $master_a] || ![string match SDFH* $master_b]} {
                continue
            }
            lassign [[find_cell $name_a] getLocation] xa ya
            lassign [[find_cell $name_b] getLocation] xb yb
            set detour [expr {abs($x - $xa) + abs($y - $ya) + abs($x - $xb) + abs($y - $yb)
                - abs($xa - $xb) - abs($ya - $yb)}]
            if {$best eq "" || $detour < [lindex $best 0]} {
                set best [list $detour $chain $position $name_b]
            }
        }
    }
    if {$best eq ""} {
        error "no chain link for [$inst getName]"
    }
    lassign $best detour chain position name_b
    set next [[find_cell $name_b] findITerm SI]
    set chain_net [$next getNet]
    set own [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
    touch $own
    [$inst findITerm SI] connect $chain_net
    $next disconnect
    $next connect [output_net $inst QN]
    touch $chain_net
    set name [$inst getName]
    set members [dict get $chain_of $chain]
    set previous [lindex $members $position 1]
    dict set chain_of $chain [linsert $members [expr {$position + 1}] [list flop $name [[$inst getMaster] getName] $root]]
    lappend used_chains $chain
    puts $report "stitched $name into chain $chain after $previous, detour [expr {$detour / 1000.0}] um"
}
set file [open $flow_dir/scan_chains.txt w]
foreach line $chain_lines {
    if {[regexp {^chain (\d+) (\S+) (\S+) \d+$} $line -> chain in_name out_name]} {
        set members [dict get $chain_of $chain]
        puts $file "chain $chain $in_name $out_name [llength [lsearch -all -index 0 $members flop]]"
        foreach member $members {
            puts $file [join $member " "]
        }
    } elseif {![regexp {^(flop|lockup) } $line]} {
        puts $file $line
    }
}
close $file

# long branches
# The repair below times a start net on the start's extraction, which has no
# wire to a load that the edits added, so it cannot see a long new branch.
# Where a start cell drives a new gate more than 100 um away, every new gate
# on that net is moved behind one buffer beside the driver, and the buffer's
# net is new and timed on the estimate. On run 21 the three start nets with
# a new load beyond 100 um read 244 to 333 ps of slew at SS at those loads,
# against the kit's 320 ps, and no start-driven new load nearer than that
# read more than 233 ps.
set branch_limit 100.0
set branch_cell BUFx4f_ASAP7_75t_L
set branch_loads [dict create]
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]
                    && [dict exists $start_cells [string map {\\ {}} [[$other getInst] getName]]]} {
                dict lappend branch_loads [$net getName] $iterm
            }
        }
    }
}
set branches 0
dict for {name iterms} $branch_loads {
    set net [$block findNet $name]
    lassign [driver_location $net] dx dy
    set farthest 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set farthest [expr {max($farthest, (abs($x - $dx) + abs($y - $dy)) / 1000.0)}]
    }
    if {$farthest <= $branch_limit} {
        continue
    }
    incr branches
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $branch_cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
        -buffer_name ${eco_name}_branch_$branches -net_name ${eco_name}_branch_net_$branches
    # insert_buffer appends a number to both names, so the new net is taken
    # from a load
    set branch_net [[lindex $iterms 0] getNet]
    touch $branch_net
    puts $report [format "branch buffer on %s for %d new loads, the farthest %.1f um away, now on %s" \
        $name [llength $iterms] $farthest [$branch_net getName]]
}
puts $report "branch buffers $branches"

# repair
# Only the new cells and the nets that the edits touched may change. Every
# other cell and net is held, so the repair cannot reach the rest of the
# layout. The touched nets are timed on a placement estimate, every other
# net on the start's extraction.
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    set boundary 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $editable_nets [$net getName]]} {
            set boundary 1
        }
    }
    if {!$boundary} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $editable_nets [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}

proc touched_endpoints {side margin} {
    global block start_cells touched_nets
    set pins {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [dict exists $touched_nets [get_full_name $net]]} {
            lappend pins $pin
        }
    }
    lsort -unique $pins
}

# Every net gets a placement estimate, and the start's nets then take their
# extracted parasitics back, so that only the new and changed nets are
# estimated.
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $base_dir/final_vt.spef
}
puts $report [format "edited  setup SS %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps" \
    [worst SS max] [worst SS min] [worst FF min]]
set_max_fanout 64 [current_design]
tee -file $flow_dir/reports/eco_patch_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# The start cells on the touched nets stay free, since buffering in front of
# a held cell fails (RSZ-3006), and every cell but the buffers is kept out
# of reach, so that the repair buffers the new and touched nets and
# resizes nothing. Hold is repaired by the delay cells below.
set_dont_use [get_lib_cells *]
unset_dont_use [get_lib_cells */BUFx*]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
    -skip_vt_swap -skip_crit_vt_swap
# A delay cell goes in front of each touched pin under 10 ps of hold, while
# the pin keeps 50 ps of setup, as release 1.1's hold stages leave them.
# The pin's own cell is released for the insertion alone.
set delay_cell HB2xp67_ASAP7_75t_R
unset_dont_use [get_lib_cells */$delay_cell]
set inserted 0
for {set round 0} {$round < 4} {incr round} {
    set pins [touched_endpoints min [sta::time_sta_ui 10e-12]]
    if {![llength $pins]} {
        break
    }
    foreach pin $pins {
        if {[get_property $pin slack_max] < [sta::time_sta_ui 50e-12]} {
            puts $report "hold left at [get_full_name $pin], setup slack [get_property $pin slack_max]"
            continue
        }
        set db_pin [sta::sta_to_db_pin $pin]
        set box [$db_pin getBBox]
        set owner [$db_pin getInst]
        set held [$owner isDoNotTouch]
        $owner setDoNotTouch 0
        incr inserted
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name ${eco_name}_hold_$inserted -net_name ${eco_name}_hold_net_$inserted
        $owner setDoNotTouch $held
        touch [$db_pin getNet]
    }
}
puts $report "delay cells after repair_timing $inserted"

# A start cell that the repair sized up keeps its site unless the larger
# cell now overlaps a neighbour. Only such a cell is freed, so that the
# detailed placement moves it to the nearest legal site, and its nets are
# routed again and the frozen list names it.
set moved_cells {}
set freed [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $start_masters $name] || [[$inst getMaster] getName] eq [dict get $start_masters $name]} {
        continue
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
                && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            dict set freed $name [$inst getLocation]
            $inst setPlacementStatus PLACED
            break
        }
    }
}
detailed_placement
dict for {name location} $freed {
    set inst [find_cell $name]
    if {[$inst getLocation] ne $location} {
        lappend moved_cells $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net 0
            }
        }
        puts $report "moved $name, sized up to [[$inst getMaster] getName], from $location to [$inst getLocation]"
    }
}
puts $report "start cells sized up and moved [llength $moved_cells]"
puts $report [format "repaired setup SS %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps" \
    [worst SS max] [worst SS min] [worst FF min]]
set paths $flow_dir/reports/eco_patch_paths.txt
file delete $paths
foreach side {max min} {
    set pins [lrange [lsort -command {apply {{a b} {
        expr {[get_property $a slack_$::side] < [get_property $b slack_$::side] ? -1 : 1}}}} \
        [touched_endpoints $side [sta::time_sta_ui 1e-9]]] 0 4]
    foreach corner {SS FF} {
        if {[llength $pins]} {
            tee -file $paths -append [list report_checks -path_delay $side -corner $corner -to $pins \
                -group_path_count 5 -digits 1]
        }
    }
}

# routing
# Every net of a new cell and every net whose pins changed loses its wire
# and is routed again. Start cells go back to PLACED and lose their hold.
set rerouted 0
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts $report "nets routed again $rerouted"
global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_patch_congestion.rpt

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
check_placement -verbose -report_file_name $flow_dir/reports/eco_patch_placement.txt
global_connect
check_supplies

# frozen exceptions
# Sign-off's placement check counts the removed and moved cells and its clock tree
# check the added registers, so the ECO's configuration excepts exactly
# those, and make compares the committed list with this one.
set file [open $flow_dir/frozen_cells.txt w]
foreach name [lsort $removed_cells] {
    puts $file "removed $name"
}
foreach name [lsort $moved_cells] {
    puts $file "moved $name"
}
set added_names {}
set added_clock_sinks {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $start_cells $name]} {
        lappend added_names $name
        if {[[$inst getMaster] isSequential]} {
            lappend added_clock_sinks $name
        }
    }
}
foreach name [lsort $added_names] {
    puts $file "added $name"
}
close $file
set file [open $flow_dir/frozen.toml w]
puts $file "# written by flow/eco_patch.tcl: the cells that $eco_title removes[expr {[llength $moved_cells] ? " or moves" : ""}], and its new registers"
puts $file "\[frozen\]"
puts $file "except = \["
foreach name [concat [lsort $removed_cells] [lsort $moved_cells] [lsort $added_clock_sinks]] {
    puts $file "    \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $file "\]"
close $file
close $report

write_guides $flow_dir/10_grt.guide
save_stage 10_grt
