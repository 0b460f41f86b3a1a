source flow/setup.tcl

read_db $flow_dir/7_scan.odb
read_libraries
set_wire_parasitics
set_flow_dont_use
read_mode_sdc func
open_held_clock_gates

set block [ord::get_db_block]

# test muxes
# In test mode clk must reach the muxes straight from its pin, not from a
# leaf of its own tree, or the clk_axil and tck registers would be clocked
# a whole tree late. Their clk inputs are therefore left out of the tree
# and joined to the pin's net afterwards. The tree builder may clone a mux
# to split its load, so every copy is then found by name.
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
        [$mux findITerm A1] disconnect
        unset_dont_touch [get_cells [$mux getName]]
    }
}

# clock gate split
# A gate that drives a whole unit sits at the top of a deep subtree, so its
# clock pin sees the clock some 600 ps before the registers that compute its
# enable, and the gating check cannot close. Each gate with more than 48
# loads is therefore copied, one copy for each group of up to 48 loads taken
# in vertical strips, with the copy placed amid its group. Every copy shares
# the gate's clock, enable and test enable, so the logic is unchanged.
set split_limit 48
set gate_copies 0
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
    if {$count <= $split_limit} {
        continue
    }
    set groups [expr {($count + $split_limit - 1) / $split_limit}]
    set strips [expr {max(1, round(sqrt($groups / 2.0)))}]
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

# trees
# One tree grows from each clock source: the clk pin, and the outputs of
# the two test muxes in front of the clk_axil and tck registers. LVT
# buffers keep the tree out of the SLVT share, and clusters of 16 sinks
# within 30 um keep the leaf slew near 40 ps at the typical corner. The
# clock gates are clustered in eights within 40 um, where the stock
# clustering for macros would reach across 176 um.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 30 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 40 \
    -apply_ndr none \
    -repair_clock_nets

set clock_pin_net [[$block findBTerm clk] getNet]
set muxes [test_muxes]
dict for {clock copies} $muxes {
    foreach mux $copies {
        [$mux findITerm A1] disconnect
        [$mux findITerm A1] connect $clock_pin_net
    }
}
estimate_parasitics -placement
detailed_placement

# leaf balance
# The tree builder balances the gated subtrees against the free registers
# only coarsely, which left about 500 ps between the earliest and latest
# groups of clk registers. Each register is grouped by the nearest clock
# gate above it, or by its leaf net where no gate lies above it, and each
# group that is early by more than half a buffer gets BUFx4 buffers: ahead
# of the gate's clock pin, so that the gate keeps its place just above its
# registers and the gating check keeps its margin, or between the leaf net
# and its registers. It runs in two rounds, the second from the
# delay that the first measured.
proc clock_group {iterm} {
    set net [$iterm getNet]
    set leaf [$net getName]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return [list leaf $leaf]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            if {[dict exists $::parent_gates [$cell getName]]} {
                return [list leaf $leaf]
            }
            return [list gate [$cell getName]]
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return [list leaf $leaf]
        }
        set net [[$cell findITerm A] getNet]
    }
}

proc clock_groups {} {
    set groups {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set key [clock_group [sta::sta_to_db_pin $pin]]
        dict lappend groups $key [expr {min([sta::pin_property $pin arrival_max_rise], [sta::pin_property $pin arrival_max_fall])}]
    }
    set means {}
    dict for {key values} $groups {
        dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# The chain goes between a net and one gate's clock pin, or between a leaf
# net and its register clock pins, so that nothing else on the net moves.
proc delay_group {key count} {
    global leaf_buffers
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    lassign $key kind name
    if {$kind eq "gate"} {
        set gate [$block findInst $name]
        set sink [$gate findITerm CLK]
        lassign [$gate getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set buffer_name leaf_delay_$leaf_buffers
            incr leaf_buffers
            set net [$sink getNet]
            set fed [odb::dbNet_create $block ${buffer_name}_out]
            set buffer [odb::dbInst_create $block $master $buffer_name]
            $sink disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $fed
            $sink connect $fed
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        return $count
    }
    set net [$block findNet $name]
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        return 0
    }
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set buffer_name leaf_delay_$leaf_buffers
        incr leaf_buffers
        set fed [odb::dbNet_create $block ${buffer_name}_out]
        set buffer [odb::dbInst_create $block $master $buffer_name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $fed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $fed
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    return $count
}

# A gate with other gates below it is delayed at its registers' leaves
# instead, since a delay at its clock pin would also move the gates below.
set parent_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set parent [clock_group [$inst findITerm CLK]]
        if {[lindex $parent 0] eq "gate"} {
            dict set parent_gates [lindex $parent 1] 1
        }
    }
}

set leaf_buffers 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [clock_groups]
set target [tcl::mathfunc::max {*}[dict values $means]]
set first_round {}
dict for {key mean} $means {
    set count [expr {round(0.8 * ($target - $mean) / 20.0)}]
    if {$count > 0} {
        dict set first_round $key [delay_group $key $count]
    }
}
estimate_parasitics -placement
set later [clock_groups]
dict for {key mean} $later {
    set short [expr {$target - $mean}]
    if {$short < 10} {
        continue
    }
    set stage 20.0
    if {[dict exists $first_round $key] && [dict exists $means $key]} {
        set gained [expr {$mean - [dict get $means $key]}]
        if {$gained > 5} {
            set stage [expr {$gained / [dict get $first_round $key]}]
        }
    }
    delay_group $key [expr {round($short / $stage)}]
}
estimate_parasitics -placement
set final [dict values [clock_groups]]
set gates [llength [lsearch -all -index 0 [dict keys $means] gate]]
set report [open $flow_dir/reports/8_cts_leaves.txt w]
puts $report [format "groups %d (%d behind a gate), target %.1f ps, %d delay buffers" [dict size $means] $gates $target $leaf_buffers]
puts $report [format "group means before %.1f to %.1f ps, after %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $means]] $target [tcl::mathfunc::min {*}$final] [tcl::mathfunc::max {*}$final]]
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
# mux, so it adds less than the later ones: the count is reached in two
# steps, the second from the delay measured over the first.
set delay_buffers 0
proc add_delay_buffers {muxes count} {
    global delay_buffers
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    foreach mux $muxes {
        set driver [$mux findITerm Y]
        lassign [$mux getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set name clock_delay_$delay_buffers
            incr delay_buffers
            set net [$driver getNet]
            set buffer [odb::dbInst_create $block $master $name]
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

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_latency [mean_latency clk]
set balance [open $flow_dir/reports/8_cts_balance.txt w]
puts $balance [format "clk mean latency %.1f ps" $core_latency]
dict for {clock copies} $muxes {
    set before [mean_latency $clock]
    set added 0
    if {$core_latency - $before > 0} {
        add_delay_buffers $copies 1
        estimate_parasitics -placement
        set first [expr {[mean_latency $clock] - $before}]
        if {$first < 5} {
            error "$clock: a delay buffer added only [format %.1f $first] ps"
        }
        set more [expr {max(0, int(0.7 * ($core_latency - $before) / $first) - 1)}]
        add_delay_buffers $copies $more
        estimate_parasitics -placement
        set added [expr {1 + $more}]
        set latency [mean_latency $clock]
        set stage [expr {($latency - $before) / $added}]
        set rest [expr {round(($core_latency - $latency) / $stage)}]
        if {$rest > 0} {
            add_delay_buffers $copies $rest
            estimate_parasitics -placement
            incr added $rest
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
