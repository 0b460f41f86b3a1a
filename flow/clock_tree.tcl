source flow/setup.tcl

read_db $flow_dir/7_scan.odb
read_libraries
set_wire_parasitics
set_flow_dont_use
read_mode_sdc func
open_held_clock_gates

set block [ord::get_db_block]

# test muxes
# The muxes' clk inputs stay out of the trees while they are built, and are
# joined afterwards to the core tree, so that in test mode the clk_axil and
# tck trees hang from it.
proc test_muxes {} {
    set muxes [dict create clk_axil {} tck {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {(axil|tck)_clock_mux\.and_or$} [$inst getName] -> which]} {
            dict lappend muxes [expr {$which eq "axil" ? "clk_axil" : "tck"}] $inst
        }
    }
    return $muxes
}

dict for {clock copies} [test_muxes] {
    foreach mux $copies {
        unset_dont_touch [get_cells [$mux getName]]
        [$mux findITerm A1] disconnect
    }
}

# clock gate split
# A gate that drives a whole unit sits at the top of a deep subtree, so its
# clock pin sees the clock some 600 ps before the registers that compute its
# enable, and the gating check cannot close. Each gate with more than 16
# loads is therefore copied, one copy for each group of up to 16 loads taken
# in strips, with the copy placed amid its group, so that the copy drives
# its group as a leaf of the tree, as a buffer would. Every copy shares the
# gate's clock, enable and test enable, so the logic is unchanged. The
# strips follow the shape of the loads' box, so that each group stays about
# square. With a fixed count of strips a wide, flat box gave groups 224 um
# long and one row high (run 9), whose leaves missed the 60 ps clock slew.
set split_limit 16
set gate_copies 0

# A group wider than 30 um from end to end is halved along its longer side
# until it fits, so that no gate drives a long net. On run 13 all 193
# register clock pins over the 60 ps slew limit at TT hung on a gate that
# drove its group directly over 45 to 108 um.
set compact_span [expr {30 * [$block getDbUnitsPerMicron]}]
proc compact_pieces {pieces span} {
    set done {}
    while {[llength $pieces]} {
        set pieces [lassign $pieces piece]
        set xs [lmap load $piece {lindex $load 1}]
        set ys [lmap load $piece {lindex $load 2}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$dx + $dy <= $span || [llength $piece] < 2} {
            lappend done $piece
            continue
        }
        set piece [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $piece]
        set half [expr {[llength $piece] / 2}]
        lappend pieces [lrange $piece 0 [expr {$half - 1}]] [lrange $piece $half end]
    }
    return $done
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set count [llength $loads]
    if {$count == 0} {
        continue
    }
    if {$count <= $split_limit} {
        set pieces [compact_pieces [list $loads] $compact_span]
        if {[llength $pieces] == 1} {
            continue
        }
    } else {
        set groups [expr {($count + $split_limit - 1) / $split_limit}]
        set load_xs [lmap load $loads {lindex $load 1}]
        set load_ys [lmap load $loads {lindex $load 2}]
        set span_x [expr {max(1, [tcl::mathfunc::max {*}$load_xs] - [tcl::mathfunc::min {*}$load_xs])}]
        set span_y [expr {max(1, [tcl::mathfunc::max {*}$load_ys] - [tcl::mathfunc::min {*}$load_ys])}]
        set strips [expr {max(1, min($groups, round(sqrt($groups * double($span_x) / $span_y))))}]
        set per_strip [expr {($count + $strips - 1) / $strips}]
        set loads [lsort -integer -index 1 $loads]
        set pieces {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set column [lrange $loads [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
            set column [lsort -integer -index 2 $column]
            set size [expr {([llength $column] + (([llength $column] + $split_limit - 1) / $split_limit) - 1) / (([llength $column] + $split_limit - 1) / $split_limit)}]
            for {set first 0} {$first < [llength $column]} {incr first $size} {
                lappend pieces [lrange $column $first [expr {$first + $size - 1}]]
            }
        }
        set pieces [compact_pieces $pieces $compact_span]
    }
    # The gate itself keeps the first group and moves amid it. Left where
    # synthesis placed it, its wire to the group took repair buffers and put
    # those registers 40 ps after every other leaf (run 13).
    set sum_x 0
    set sum_y 0
    foreach load [lindex $pieces 0] {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    set kept [llength [lindex $pieces 0]]
    $gate setLocation [expr {$sum_x / $kept}] [expr {$sum_y / $kept}]

    set index 0
    foreach piece [lrange $pieces 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split_$index]
        set net [odb::dbNet_create $block [$gate getName]_split_${index}_gclk]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $piece {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $piece]}] [expr {$sum_y / [llength $piece]}]
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
}
puts "clock gate copies: $gate_copies"
global_connect
detailed_placement

# H-trees
# Each clock source drives an H-tree of BUFx16f buffers over a box: the
# core for clk, and the box of its registers for each test mux. The clock
# reaches the buffer at the centre of the box over a line of repeaters, one
# every 80 um at most. The clk pin is 62 um from the core's centre, so its
# buffer there is the first load of the pin. Each node then halves the longer side of its box
# and drives the centres of the two halves, until a box is no larger than
# the tap area. Every tap is so the same number of buffers and the same
# length of wire from its source, and the taps need no delay to match one
# another. A branch longer than 80 um gets a repeater halfway. A box
# without clock pins gets no tap, and a node with no tap below it gets no
# buffer. Every clock pin on the source's net, the clock gates included,
# moves to the tap of its box, and the tree builder grows a local tree
# below each tap.
set tree_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tree_taps {}
set tree_buffers 0
set dbu [$block getDbUnitsPerMicron]

# A node whose centre falls on a macro or its halo, where no row lies, goes
# to the nearest point off the macro straight across its edge, or back along
# the branch from its parent where that is no more than 5 um further, so
# that the branch keeps its line. The legalizer would move it to whichever
# side of a macro pair has room.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - 3 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
            [expr {[$box xMax] + 3 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
    }
}
set tree_targets {}

proc on_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# the first point off every macro from x y along a direction, in 0.5 um steps
proc macro_exit {x y dx dy} {
    global dbu
    set length [expr {hypot($dx, $dy)}]
    if {$length == 0} {
        return {}
    }
    for {set step 1} {$step <= 200} {incr step} {
        set to_x [expr {$x + $step * 0.5 * $dbu * $dx / $length}]
        set to_y [expr {$y + $step * 0.5 * $dbu * $dy / $length}]
        if {![on_macro $to_x $to_y]} {
            return [list [expr {$step * 0.5}] $to_x $to_y]
        }
    }
    return {}
}

proc tree_buffer {net x y name {from {}}} {
    global tree_master tree_buffers tree_targets
    set block [ord::get_db_block]
    set target [list $x $y]
    if {[on_macro $x $y]} {
        set best {}
        foreach direction {{1 0} {-1 0} {0 1} {0 -1}} {
            set exit [macro_exit $x $y {*}$direction]
            if {[llength $exit] && (![llength $best] || [lindex $exit 0] < [lindex $best 0])} {
                set best $exit
            }
        }
        if {[llength $from]} {
            lassign $from from_x from_y
            set exit [macro_exit $x $y [expr {$from_x - $x}] [expr {$from_y - $y}]]
            if {[llength $exit] && (![llength $best] || [lindex $exit 0] <= [lindex $best 0] + 5.0)} {
                set best $exit
            }
        }
        if {[llength $best]} {
            lassign $best distance x y
        }
    }
    dict set tree_targets $name [concat $target $x $y]
    set buffer [odb::dbInst_create $block $tree_master $name]
    set fed [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fed
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr tree_buffers
    return $fed
}

proc tree_node {net box sinks tap_area name {from {}}} {
    global tree_taps dbu
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set fed [tree_buffer $net $x $y $name $from]
    if {($x1 - $x0) * ($y1 - $y0) <= $tap_area * $dbu * $dbu} {
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $fed
        }
        dict set tree_taps [$fed getName] [list $x $y]
        return
    }
    if {$x1 - $x0 >= $y1 - $y0} {
        set halves [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
        set axis 1
    } else {
        set halves [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]
        set axis 2
    }
    foreach half $halves side {0 1} {
        set low [lindex $half [expr {$axis - 1}]]
        set high [lindex $half [expr {$axis + 1}]]
        set inside {}
        foreach sink $sinks {
            set at [lindex $sink $axis]
            if {$at >= $low && ($at < $high || ($side == 1 && $at <= $high))} {
                lappend inside $sink
            }
        }
        if {![llength $inside]} {
            continue
        }
        lassign $half hx0 hy0 hx1 hy1
        set child_x [expr {($hx0 + $hx1) / 2.0}]
        set child_y [expr {($hy0 + $hy1) / 2.0}]
        set branch_net $fed
        if {abs($child_x - $x) + abs($child_y - $y) > 80 * $dbu} {
            set branch_net [tree_buffer $fed [expr {($x + $child_x) / 2}] [expr {($y + $child_y) / 2}] \
                ${name}_${side}_repeater [list $x $y]]
        }
        tree_node $branch_net $half $inside $tap_area ${name}_$side [list $x $y]
    }
}

proc clock_htree {net from_x from_y box tap_area name} {
    global dbu
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {$box eq ""} {
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    lassign $box x0 y0 x1 y1
    set to_x [expr {($x0 + $x1) / 2.0}]
    set to_y [expr {($y0 + $y1) / 2.0}]
    set distance [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
    set count [expr {max(0, int(ceil($distance / 80.0)) - 1)}]
    set feed $net
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {double($index + 1) / ($count + 1)}]
        set feed [tree_buffer $feed [expr {$from_x + $share * ($to_x - $from_x)}] \
            [expr {$from_y + $share * ($to_y - $from_y)}] ${name}_feed_$index]
    }
    tree_node $feed $box $sinks $tap_area $name
    puts "$name: [llength $sinks] clock pins, feed of $count buffers over [format %.0f $distance] um"
}

# The core's taps are 32.4 x 64.8 um, five levels below the centre.
set core [$block getCoreArea]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
clock_htree [[$block findBTerm clk] getNet] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[$core yMax] - 3 * $dbu}] [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] 2200 clock_trunk
set core_taps $tree_taps

# Each test mux moves to the centre of its registers' box, so that its tree
# needs no feed, and its own clock comes from the pin over a line of
# repeaters. Fed from the west end, the tck tree reached over 234 um of
# feed and stood 232 ps below the core's leaves (run 13), which test mode
# then had to make up with hold buffers on every path between the two.
dict for {clock copies} [test_muxes] {
    foreach mux $copies {
        set xs {}
        set ys {}
        foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $mux setLocation $x $y

        set own [$mux findITerm B1]
        set pin_net [$own getNet]
        set pin_box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
        set from_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set from_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set distance [expr {double(abs($x - $from_x) + abs($y - $from_y)) / $dbu}]
        set count [expr {max(0, int(ceil($distance / 80.0)) - 1)}]
        $own disconnect
        set feed $pin_net
        for {set index 0} {$index < $count} {incr index} {
            set share [expr {double($index + 1) / ($count + 1)}]
            set feed [tree_buffer $feed [expr {$from_x + $share * ($x - $from_x)}] \
                [expr {$from_y + $share * ($y - $from_y)}] ${clock}_pin_feed_$index]
        }
        $own connect $feed
        puts "$clock mux moved to its registers' centre, [format %.0f $distance] um from its pin, $count repeaters"

        clock_htree [[$mux findITerm Y] getNet] $x $y "" 4000 ${clock}_tree
    }
}
puts "clock H-trees: $tree_buffers buffers, [dict size $tree_taps] taps"
detailed_placement

# node displacement
# Each node's distance from the centre of its box, once slid off a macro
# and once legalized, goes to the report. The floorplan's bound on tree
# node displacement is read from it.
set report [open $flow_dir/reports/8_cts_nodes.txt w]
set slid_count 0
set slid_most 0.0
set placed_most 0.0
dict for {name target} $tree_targets {
    lassign $target target_x target_y slid_x slid_y
    lassign [[$block findInst $name] getLocation] placed_x placed_y
    set slid [expr {(abs($slid_x - $target_x) + abs($slid_y - $target_y)) / $dbu}]
    set placed [expr {(abs($placed_x - $target_x) + abs($placed_y - $target_y)) / $dbu}]
    if {$slid > 0} {
        incr slid_count
    }
    set slid_most [expr {max($slid_most, $slid)}]
    set placed_most [expr {max($placed_most, $placed)}]
    puts $report [format "%-48s box centre %8.2f %7.2f  slid %6.2f um  placed %8.2f %7.2f  moved %6.2f um" \
        $name [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] $slid \
        [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] $placed]
}
puts $report [format "tree nodes %d, %d slid off a macro by up to %.2f um, placed up to %.2f um from their box centre" \
    [dict size $tree_targets] $slid_count $slid_most $placed_most]
close $report
puts [format "tree nodes: %d slid off a macro by up to %.2f um, placed up to %.2f um from their box centre" \
    $slid_count $slid_most $placed_most]

# clock gates
# Each gate drives its registers directly, without a tree, where they lie
# within 40 um of one another, so it is an ICGx4. A gate with wider loads
# gets a local tree like a tap. A macro's clock pin takes 25 fF, on which an
# ICGx4 gave 105 ps of slew at SS (run 18), so a macro's gate is an ICGx8DC.
set local_roots [dict keys $tree_taps]
set gated_direct 0
set macro_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set size ICGx4_
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set size ICGx8DC_
            incr macro_gates
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [regsub {^ICGx[0-9]+(DC)?_} $master $size]]
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > 40 * $dbu} {
        lappend local_roots [$gated getName]
    } else {
        incr gated_direct
    }
}
puts "clock gates driving their registers directly: $gated_direct, of them $macro_gates macro gates"

# local trees
# LVT buffers keep the tree out of the SLVT share, and clusters of 16 sinks
# within 30 um keep the leaf slew near 40 ps at the typical corner. The
# clock gates are clustered in eights within 40 um, where the stock
# clustering for macros would reach across 176 um. The names go as one
# string, since a list would brace those with brackets.
clock_tree_synthesis \
    -clk_nets [join $local_roots " "] \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 30 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 40 \
    -apply_ndr none \
    -repair_clock_nets

# The tree builder clones a mux with many loads, but the constraints cut
# the clk arc of the original cell alone, so each clone's loads go back to
# the original's output and the clone is removed.
foreach inst [$block getInsts] {
    if {[regexp {^clone_\d+_((axil|tck)_clock_mux\.and_or)$} [$inst getName] -> original]} {
        set kept [[[$block findInst $original] findITerm Y] getNet]
        set cloned [[$inst findITerm Y] getNet]
        foreach iterm [$cloned getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $kept
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $cloned
    }
}

# gate clones
# The tree builder clones a clock gate whose loads it splits, and left the
# clone's clock pin open (one register without a clock on run 10's
# placement). Each open input of a clone takes the original gate's net.
set reconnected 0
foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original_name]} {
        continue
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {CLK ENA SE} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [[$original findITerm $pin] getNet]
            incr reconnected
        }
    }
}
puts "gate clone pins reconnected: $reconnected"

# test clock feed
# Each mux first takes clk from the core tap nearest to it. The feed point
# is chosen again once the leaves are balanced.
set muxes [test_muxes]
set dbu [$block getDbUnitsPerMicron]
dict for {clock copies} $muxes {
    foreach mux $copies {
        lassign [$mux getLocation] x y
        set nearest ""
        dict for {tap centre} $core_taps {
            lassign $centre tap_x tap_y
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $tap
                set best $distance
            }
        }
        [$mux findITerm A1] disconnect
        [$mux findITerm A1] connect [$block findNet $nearest]
        puts "test clock feed: $clock mux from $nearest, [format %.0f [expr {$best / $dbu}]] um"
    }
}
estimate_parasitics -placement
detailed_placement

# leaf balance
# The tree builder balances the gated subtrees against the free registers
# only coarsely, which left about 500 ps between the earliest and latest
# groups of clk registers. Every leaf net, the net at a group of register
# clock pins, is lifted to the latest leaf by BUFx4 buffers. The delay goes
# as high as it can: ahead of a clock gate's clock pin goes the least delay
# that any leaf below the gate needs, less what the gates above it already
# give, and each leaf takes the rest between its net and its registers. A
# gate's clock pin so stays just above its registers, which keeps the
# margin of its gating check. It runs in three rounds, each on the
# latencies that the one before left.
proc clock_path {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return $gates
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$cell getName]
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return $gates
        }
    }
}

# {leaf {mean gates}}: each leaf net's mean latency and the gates above it
proc leaf_latencies {} {
    set values {}
    set paths {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set leaf [[$iterm getNet] getName]
        dict lappend values $leaf [expr {min([sta::pin_property $pin arrival_max_rise], [sta::pin_property $pin arrival_max_fall])}]
        if {![dict exists $paths $leaf]} {
            dict set paths $leaf [clock_path $iterm]
        }
    }
    set leaves {}
    dict for {leaf list} $values {
        dict set leaves $leaf [list [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [dict get $paths $leaf]]
    }
    return $leaves
}

proc add_chain {block master net x y count {last_master ""}} {
    global leaf_buffers
    for {set index 0} {$index < $count} {incr index} {
        set name leaf_delay_$leaf_buffers
        incr leaf_buffers
        set fed [odb::dbNet_create $block ${name}_out]
        set this_master [expr {$last_master ne "" && $index == $count - 1 ? $last_master : $master}]
        set buffer [odb::dbInst_create $block $this_master $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $fed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $fed
    }
    return $net
}

# One round: the gates' share first, from the top down, then the leaves'.
proc balance_round {target stage} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set leaves [leaf_latencies]
    set need {}
    dict for {leaf info} $leaves {
        lassign $info mean gates
        set short [expr {$target - $mean}]
        foreach gate $gates {
            if {![dict exists $need $gate] || $short < [dict get $need $gate]} {
                dict set need $gate $short
            }
        }
    }
    set added 0
    dict for {leaf info} $leaves {
        lassign $info mean gates
        set above 0.0
        foreach gate [lreverse $gates] {
            set own [expr {[dict get $need $gate] - $above}]
            set count [expr {int(floor($own / $stage + 0.5))}]
            if {$count > 0 && ![dict exists $::delayed_gates $gate]} {
                set cell [$block findInst $gate]
                set sink [$cell findITerm CLK]
                lassign [$cell getLocation] x y
                set net [$sink getNet]
                $sink disconnect
                $sink connect [add_chain $block $master $net $x $y $count]
                incr added $count
                dict set ::delayed_gates $gate 1
            }
            set above [dict get $need $gate]
        }
    }
    dict for {leaf info} $leaves {
        lassign $info mean gates
        set above [expr {[llength $gates] ? [dict get $need [lindex $gates 0]] : 0.0}]
        set count [expr {int(floor(($target - $mean - $above) / $stage + 0.5))}]
        if {$count <= 0} {
            continue
        }
        # Only register pins move behind the chain. A repeater on the leaf
        # net feeds a leaf of its own, which takes its own chain.
        set net [$block findNet $leaf]
        set pins {}
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {![$iterm isOutputSignal] && ![regexp {^(ICG|BUF|INV)} $cell]} {
                lappend pins $iterm
            }
        }
        if {![llength $pins]} {
            continue
        }
        # The chain's last buffer drives the whole leaf, so it is a BUFx12f
        # amid the registers. A BUFx4 beside the first register left 235
        # clock pins over the 60 ps slew limit at TT (run 9).
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        set fed [add_chain $block $master $net $x $y $count [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]]
        foreach pin $pins {
            $pin disconnect
            $pin connect $fed
        }
        incr added $count
    }
    return $added
}

set leaf_buffers 0
set delayed_gates {}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [leaf_latencies]
set means [lmap info [dict values $before] {lindex $info 0}]
set target [tcl::mathfunc::max {*}$means]
# At the slow corner a BUFx4 in a chain adds about 30 ps, so the first
# round gives 60% of the need at 30 ps a buffer, and the second and third
# count 30 ps a buffer. A chain also changes the load upstream, so a few
# groups end above the first target, and the later rounds aim at the latest
# leaf as it then stands, but at most 40 ps above the first target.
proc latest_leaf {} {
    tcl::mathfunc::max {*}[lmap info [dict values [leaf_latencies]] {lindex $info 0}]
}
set first [balance_round $target 50.0]
estimate_parasitics -placement
set delayed_gates {}
set ceiling [expr {$target + 40.0}]
set target [expr {min($ceiling, max($target, [latest_leaf]))}]
set second [balance_round $target 30.0]
estimate_parasitics -placement
set delayed_gates {}
set target [expr {min($ceiling, max($target, [latest_leaf]))}]
incr second [balance_round $target 30.0]
estimate_parasitics -placement
set after [lmap info [dict values [leaf_latencies]] {lindex $info 0}]
set report [open $flow_dir/reports/8_cts_leaves.txt w]
puts $report [format "leaves %d, target %.1f ps, %d delay buffers in the first round and %d in the other two" \
    [dict size $before] $target $first $second]
puts $report [format "leaf means before %.1f to %.1f ps, after %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$means] $target [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
close $report

# balance clk_axil and tck against clk
# clk_axil and clk have coincident edges at the pins, and in test mode clk
# drives every tree through the muxes, so each smaller tree gets a chain of
# buffers after its mux until its mean latency is within half a buffer of
# clk's. The crossings then need no hold repair beyond the ordinary.
# A register's latency is the earlier of its rise and fall arrivals, which
# is the rising source edge whether or not its clock is inverted.
proc mean_latency {clock} {
    set total 0.0
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins {
        set rise [sta::pin_property $pin arrival_max_rise]
        set fall [sta::pin_property $pin arrival_max_fall]
        set total [expr {$total + min($rise, $fall)}]
    }
    return [expr {$total / [llength $pins]}]
}

# Buffers go in by odb, right after each mux, since each insert_buffer
# would estimate the parasitics again. The first buffer also unloads the
# mux and can even shorten the path, so the count is reached in steps, the
# last from the delay that the one before measured.
set delay_buffers 0
# The first buffer after a mux drives the wire to its tree's root, which
# gave 0.46 ns of slew at SS from a BUFx4 (run 8), so it is a BUFx12f.
proc add_delay_buffers {muxes count} {
    global delay_buffers
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    foreach mux $muxes {
        set driver [$mux findITerm Y]
        lassign [$mux getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set name clock_delay_$delay_buffers
            incr delay_buffers
            set net [$driver getNet]
            set first 1
            foreach iterm [$net getITerms] {
                if {[string match clock_delay_* [[$iterm getInst] getName]]} {
                    set first 0
                }
            }
            set buffer [odb::dbInst_create $block [expr {$first ? $root_master : $master}] $name]
            set feed [odb::dbNet_create $block ${name}_in]
            $driver disconnect
            $driver connect $feed
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
    }
}

# mux inputs
# The tree after a mux serves clk in test mode and its own clock in
# functional mode, so both must reach the mux at the same time before the
# chain after it is sized in functional mode. The earlier input of each mux
# gets buffers in front of it, counted from the measured difference.
proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [expr {min([sta::pin_property $pin arrival_max_rise], [sta::pin_property $pin arrival_max_fall])}]
}

set input_buffers 0
proc delay_mux_input {mux pin count} {
    global input_buffers
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set sink [$mux findITerm $pin]
    lassign [$mux getLocation] x y
    set net [$sink getNet]
    $sink disconnect
    for {set index 0} {$index < $count} {incr index} {
        set name mux_input_delay_$input_buffers
        incr input_buffers
        set fed [odb::dbNet_create $block ${name}_out]
        set buffer [odb::dbInst_create $block $master $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $fed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $fed
    }
    $sink connect $net
}

# test clock feed point
# A smaller tree that stands below the core's leaves when fed from a tap
# cannot be lifted by the delay after its mux, which only adds. Its mux
# therefore takes clk from the core tree node within 80 um whose arrival
# puts the mux's registers at the core's mean or just before it, and the
# delay after the mux trims the rest. Fed from a tap, the tck registers
# stood 100 ps below the core's leaves on run 13's placement.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_latency clk]
set feed_points {}
foreach inst [$block getInsts] {
    if {[string match clock_trunk* [$inst getName]]} {
        lappend feed_points $inst
    }
}
dict for {clock copies} $muxes {
    foreach mux $copies {
        set own [expr {[mean_latency $clock] - [pin_arrival [$mux findITerm B1]]}]
        lassign [$mux getLocation] x y
        set chosen ""
        set earliest ""
        foreach node $feed_points {
            lassign [$node getLocation] node_x node_y
            if {abs($node_x - $x) + abs($node_y - $y) > 80 * $dbu} {
                continue
            }
            set arrival [pin_arrival [$node findITerm Y]]
            if {$earliest eq "" || $arrival < $earliest_arrival} {
                set earliest $node
                set earliest_arrival $arrival
            }
            if {$arrival + $own <= $core_mean + 5.0 && ($chosen eq "" || $arrival > $chosen_arrival)} {
                set chosen $node
                set chosen_arrival $arrival
            }
        }
        if {$chosen eq ""} {
            set chosen $earliest
            set chosen_arrival $earliest_arrival
        }
        if {$chosen eq ""} {
            error "$clock: no core tree node within 80 um of its mux"
        }
        [$mux findITerm A1] disconnect
        [$mux findITerm A1] connect [[$chosen findITerm Y] getNet]
        puts [format "test clock feed point: %s mux from %s at %.1f ps, own tree %.1f ps, clk mean %.1f ps" \
            $clock [$chosen getName] $chosen_arrival $own $core_mean]
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance [open $flow_dir/reports/8_cts_balance.txt w]
dict for {clock copies} $muxes {
    foreach mux $copies {
        set test_arrival [pin_arrival [$mux findITerm A1]]
        set own_arrival [pin_arrival [$mux findITerm B1]]
        set added 0
        foreach round {1 2} {
            set gap [expr {$test_arrival - $own_arrival}]
            set pin [expr {$gap > 0 ? "B1" : "A1"}]
            set count [expr {int(floor(abs($gap) / 30.0 + 0.5))}]
            if {$count == 0} {
                break
            }
            delay_mux_input $mux $pin $count
            incr added $count
            estimate_parasitics -placement
            set test_arrival [pin_arrival [$mux findITerm A1]]
            set own_arrival [pin_arrival [$mux findITerm B1]]
        }
        puts $balance [format "%-8s clk at A1 %.1f ps, own clock at B1 %.1f ps, %d buffers ahead of the mux" \
            $clock $test_arrival $own_arrival $added]
    }
}

set core_latency [mean_latency clk]
puts $balance [format "clk mean latency %.1f ps" $core_latency]
dict for {clock copies} $muxes {
    set before [mean_latency $clock]
    set added 0
    if {$core_latency - $before > 0} {
        add_delay_buffers $copies 1
        estimate_parasitics -placement
        set latency [mean_latency $clock]
        set added 1
        set more [expr {max(0, int(0.7 * ($core_latency - $latency) / 30.0))}]
        if {$more > 0} {
            add_delay_buffers $copies $more
            estimate_parasitics -placement
            set stage [expr {([mean_latency $clock] - $latency) / $more}]
            if {$stage < 5} {
                error "$clock: a delay buffer added only [format %.1f $stage] ps"
            }
            incr added $more
            set latency [mean_latency $clock]
            set rest [expr {round(($core_latency - $latency) / $stage)}]
            if {$rest > 0} {
                add_delay_buffers $copies $rest
                estimate_parasitics -placement
                incr added $rest
            }
        }

        # A gap under 43 ps after the first buffer gives no step above, and
        # run 14's placement left clk_axil 42.5 ps early that way. The rest
        # is closed one buffer at a time.
        set stage 30.0
        while {$core_latency - [mean_latency $clock] > 0.5 * $stage} {
            set latency [mean_latency $clock]
            add_delay_buffers $copies 1
            estimate_parasitics -placement
            incr added
            set stage [expr {[mean_latency $clock] - $latency}]
            if {$stage < 5} {
                error "$clock: a delay buffer added only [format %.1f $stage] ps"
            }
        }
    }
    puts $balance [format "%-8s mean latency %.1f ps before, %.1f ps after %d delay buffers after each of %d muxes" \
        $clock $before [mean_latency $clock] $added [llength $copies]]
}
close $balance
detailed_placement
estimate_parasitics -placement

check_placement -verbose -report_file_name $flow_dir/reports/8_cts_placement.txt
global_connect
check_supplies

report_clock_skew > $flow_dir/reports/8_cts_skew.txt
save_stage 8_cts
