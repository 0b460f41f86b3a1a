source flow/setup.tcl

read_db $flow_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories by role
# The numbers are the specification's: the wide macros 0 to 3 hold the grid
# and 4 to 7 the channel estimate, the soft macros are 8 and 9 and the
# statistics macro is 10.
set found {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} {
        continue
    }
    set name [$inst getName]
    if {[regexp {wide_macro\\?\[(\d+)} $name -> index]} {
        if {$index < 4} {
            dict set found grid $index $inst
        } else {
            dict set found ce [expr {$index - 4}] $inst
        }
    } elseif {[regexp {soft_macro\\?\[(\d+)} $name -> index]} {
        dict set found soft $index $inst
    } elseif {[string match stats_memory.* $name]} {
        dict set found stats 0 $inst
    } else {
        error "$name ($master) has no role"
    }
}
foreach {role count master} {grid 4 fakeram_256x128 ce 4 fakeram_256x128 soft 2 fakeram_256x64 stats 1 fakeram7_64x256} {
    if {![dict exists $found $role] || [dict size [dict get $found $role]] != $count} {
        error "expected $count $role macros"
    }
    dict for {index inst} [dict get $found $role] {
        if {[[$inst getMaster] getName] ne $master} {
            error "[$inst getName] is not a $master"
        }
    }
}

proc memory {role index} {
    global found
    return [dict get $found $role $index]
}

proc width_of {inst} {
    global dbu
    return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

# row from west to east
# Each group stands flush with one core edge. In a pair the two macros stand
# back to back, the west one upright with its pins facing west (R0) and the
# east one mirrored with its pins facing east (MY). Each half of the grid and
# channel-estimate ping-pong is one pair, since its even and odd beats are
# read together. The statistics macro faces east, towards the sequencer and
# solver that write it.
set groups [list \
    stats north [list [memory stats 0] MY] \
    grid_half_0 north [list [memory grid 0] R0 [memory grid 1] MY] \
    grid_half_1 north [list [memory grid 2] R0 [memory grid 3] MY] \
    ce_slot_0 north [list [memory ce 0] R0 [memory ce 1] MY] \
    ce_slot_1 north [list [memory ce 2] R0 [memory ce 3] MY] \
    soft south [list [memory soft 0] R0 [memory soft 1] MY]]

# gaps between the groups
# A gap between two pin faces holds the wrapper registers of both, a channel
# of 12 um each. The rest of the width goes to the logic: the test and
# configuration spine west of the statistics macro, the sequencer and solver
# before the grid memory, and the pass engine and ingress between the grid
# and channel-estimate memories, under the rx and eq pins.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel 12.0

set macro_width 0.0
foreach {group edge members} $groups {
    foreach {inst orientation} $members {
        set macro_width [expr {$macro_width + [width_of $inst]}]
    }
}

# share of the logic width and count of channels, gap by gap, the last one
# east of the soft-symbol pair
# The shares follow the units' synthesized areas: the pass engine and ingress
# take about 82% of the logic outside the wrappers, the solver and sequencer
# 15% and the spine 3%, which is raised to 6% for the west pins.
set shares {0.06 0 0.16 1 0 2 0.78 2 0 2 0 2 0 1}
set channels 0
foreach {share count} $shares {
    incr channels $count
}
set logic_width [expr {$core_width - $macro_width - $channels * $channel}]
if {$logic_width < 60} {
    error "the core leaves only $logic_width um for logic between the macros"
}
set gaps {}
foreach {share count} $shares {
    lappend gaps [expr {$share * $logic_width + $count * $channel}]
}

# placement
set site 0.054
set x $core_left
set gap_index 0
set report [open $flow_dir/reports/macros.txt w]
foreach {group edge members} $groups {
    set x [expr {$x + [lindex $gaps $gap_index]}]
    set x [expr {$core_left + round(($x - $core_left) / $site) * $site}]
    incr gap_index
    foreach {inst orientation} $members {
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        if {$height + 10 > $core_top - $core_bottom} {
            error "[$inst getName] leaves less than 10 um of core height"
        }
        set y [expr {$edge eq "north" ? $core_top - $height : $core_bottom}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts $report [format "%-12s %-48s %-4s %8.3f %8.3f" $group [$inst getName] $orientation $x $y]
        set x [expr {$x + [width_of $inst]}]
    }
}
close $report
check_macros

# keep-outs
# A halo of 3 um in front of each pin face leaves the router room to reach
# the pins from M4, and 2 um elsewhere keeps the rows off the macro edge.
# The taps cut the rows by the same amounts.
set halo_face 3.0
set halo_edge 2.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst \
            [expr {round($halo_face * $dbu)}] [expr {round($halo_edge * $dbu)}] \
            [expr {round($halo_face * $dbu)}] [expr {round($halo_edge * $dbu)}]
    }
}

save_stage 3_1_macros
