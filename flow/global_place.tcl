source flow/setup.tcl

read_db $flow_dir/4_scan.odb
read_libraries
set_wire_parasitics
set_flow_dont_use
read_mode_sdc func
open_held_clock_gates
check_constrained func
check_macros

# The test muxes stay single cells, since the clock tree stage joins each
# of them to the clk pin by name.
set_dont_touch [get_cells {axil_clock_mux.and_or tck_clock_mux.and_or}]

# port buffers
# buffer_ports leaves out the inputs under case analysis. The test controls
# change between modes, so they get their buffers by name.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# scan enable tree
# The scan enable reaches all 13,237 scan flops. The placer's repair builds
# a net's Steiner tree again whenever a load on it is resized, by
# Prim-Dijkstra for a net this large, so that this one net took most of the
# placement stage's 29 minutes on run 18. The net is therefore split before
# placement into groups of 24 loads in name order, which keeps the bits of
# a register together, each group behind a buffer that the placer puts amid
# its loads. The buffers are grouped the same way, level by level, until 24
# or fewer remain on the port buffer's net.
set block [ord::get_db_block]
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} {
    error "scan_en: [llength $port_loads] loads on the port, the port buffer alone expected"
}
set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set enable_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads [list [[$iterm getInst] getName] $iterm]
    }
}
set loads [lmap load [lsort -index 0 $loads] {lindex $load 1}]
set level 0
set tree_count 0
while {[llength $loads] > 24} {
    set next {}
    for {set first 0} {$first < [llength $loads]} {incr first 24} {
        set name scan_en_buffer_${level}_[expr {$first / 24}]
        set buffer [odb::dbInst_create $block $enable_master $name]
        set fed [odb::dbNet_create $block ${name}_out]
        foreach iterm [lrange $loads $first [expr {$first + 23}]] {
            $iterm disconnect
            $iterm connect $fed
        }
        [$buffer findITerm Y] connect $fed
        lappend next [$buffer findITerm A]
        incr tree_count
    }
    set loads $next
    incr level
}
foreach iterm $loads {
    $iterm connect $enable_net
}
puts "scan enable tree: $tree_count buffers in $level levels, [llength $loads] on the port buffer"

# The cells fill about a third of the free core, so a target density of 0.6
# keeps each unit compact without crowding the channels at the pin faces.
global_placement -timing_driven -density 0.60

# macro registers
# The placer pulls the wrapper registers towards the logic that reads them,
# which can leave a macro's registers on the far side of its pair. Every cell
# that a macro pin reaches through buffers alone, the first register
# included, is therefore moved into the channel 7.5 um in front of the pin
# face, at its own height within the macro's span, so that every macro input
# and output is registered within its channel. Detailed placement spreads
# them there. Regions for the same purpose made global placement diverge
# (GPL-0307).
proc macro_neighbours {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
            continue
        }
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $macro || [dict exists $found [$cell getName]]} {
                    continue
                }
                dict set found [$cell getName] $cell
                if {[string match BUF* [[$cell getMaster] getName]]} {
                    foreach pin [$cell getITerms] {
                        if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
                            lappend nets [$pin getNet]
                        }
                    }
                }
            }
        }
    }
    return [dict values $found]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set offset [expr {round(7.5 * $dbu)}]
    set x [expr {[$macro getOrient] in {R0 MX} ? [$box xMin] - $offset : [$box xMax] + $offset}]
    foreach cell [macro_neighbours $macro] {
        if {[$cell getPlacementStatus] ne "PLACED"} {
            continue
        }
        set y [lindex [$cell getLocation] 1]
        set y [expr {max([$box yMin], min($y, [$box yMax] - [[$cell getMaster] getHeight]))}]
        $cell setLocation $x $y
        incr moved
    }
}
puts "macro registers moved: $moved"

# tie cells
# Synthesis leaves one tie cell for each constant, so each load now gets its
# own next to it.
set ties {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)x1_} $master -> level]} {
        dict set ties $master [expr {$level eq "HI" ? "H" : "L"}]
    }
}
dict for {master pin} $ties {
    set library [get_name [get_property [get_lib_cells $master] library]]
    repair_tie_fanout $library/$master/$pin
}

global_connect
check_supplies

estimate_parasitics -placement
set report $flow_dir/reports/5_gpl.txt
file delete $report
foreach command {{report_worst_slack -max} report_tns} {
    tee -file $report -append $command
}

save_stage 5_gpl
