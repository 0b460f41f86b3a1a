source flow/setup.tcl

read_db $flow_dir/6_dpl.odb
read_libraries
set_wire_parasitics

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16

# clock tree of each flop
# A flop's tree is the clock port or clock mux that its clock pin reaches
# back through gates, buffers and inverters. In test mode both muxes pass
# clk, but each mux output still gets a tree of its own, so a chain that
# passes from one to another needs a lockup latch.
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} {
                return [list [[lindex [$net getBTerms] 0] getName] $inverted]
            }
            error "clock net [$net getName] has no driver"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        switch -glob $master {
            ICG* {
                set net [[$cell findITerm CLK] getNet]
            }
            BUF* {
                set net [[$cell findITerm A] getNet]
            }
            INV* {
                set net [[$cell findITerm A] getNet]
                set inverted [expr {!$inverted}]
            }
            AO22* {
                set clock [dict get {axil_clock_mux.and_or clk_axil tck_clock_mux.and_or tck} [$cell getName]]
                return [list $clock $inverted]
            }
            default {
                error "clock of [[$iterm getInst] getName] passes $master ([$cell getName])"
            }
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    lassign [clock_root [$inst findITerm CLK]] root inverted
    set falling [expr {[string match SDFL* $master] != $inverted}]
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y $root $falling]
}
set count [llength $flops]
puts "scan flops: $count"

# bands
# The flops are cut by height into 32 bands of equal count. Chain i runs
# east along band 2i and back west along band 2i+1, so both of its ends
# lie at the west edge beside the scan pins. Within a chain the
# falling-edge flops go first, because a rising-edge flop ahead of one
# would pass its bit on within the same cycle.
#
# The few clk_axil and tck flops lie among the clk flops, so along a band
# the flops are taken in 10 um steps and, within a step, grouped by tree.
# That keeps placement order to within one step and needs fewer than half
# the lockups of a strict order.
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set bands [expr {2 * $chains}]
set step [expr {10 * $dbu}]
set band_list {}
for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set keyed {}
    foreach member [lrange $flops $first $last] {
        set x [lindex $member 1]
        set bucket [expr {$band % 2 ? -($x / $step) : $x / $step}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $bucket [lindex $member 3] $along $member]
    }
    set keyed [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]]
    lappend band_list [lmap item $keyed {lindex $item 3}]
}

# ports
# The scan pins are matched to the chains in the same order from south to
# north, so no chain end crosses another on its way to the edge.
proc ports_by_height {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [list $bterm [[$bterm getBBox] yMin]]
        }
    }
    return [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
}
set inputs [ports_by_height $block {scan_in\[*\]}]
set outputs [ports_by_height $block {scan_out\[*\]}]
if {[llength $inputs] != $chains || [llength $outputs] != $chains} {
    error "expected $chains scan inputs and outputs"
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# stitching
set lockup_count 0
set stages_moved 0
set tie_cells {}
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# written by flow/scan_stitch.tcl"
set lockup_masters [dict create 0 [$db findMaster DLLx1_ASAP7_75t_L] 1 [$db findMaster DHLx1_ASAP7_75t_L]]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [concat [lindex $band_list [expr {2 * $chain}]] [lindex $band_list [expr {2 * $chain + 1}]]]
    set falling [lsearch -all -inline -index 4 $members 1]
    set rising [lsearch -all -inline -index 4 $members 0]
    set members [concat $falling $rising]

    # scan_out is timed on clk, so the chain ends on the nearest rising flop
    # of clk or clk_axil that is no synchronizer's first stage. A tck flop
    # there would drive the port across domains in func mode.
    for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
        set member [lindex $members $position]
        if {[lindex $member 3] ne "tck" && ![lindex $member 4]
            && ![string match *sync.stage* [[lindex $member 0] getName]]} {
            break
        }
    }
    if {$position < 0} {
        error "chain $chain has no rising clk or clk_axil flop to end on"
    }
    set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]

    # A lockup latch after a synchronizer's first stage is a second load on
    # that stage in every mode, which the crossing check refuses (run 13,
    # tap.busy_sync.stage). Such a stage therefore moves in front of the
    # nearest flop of its own tree and edge, so that it needs no lockup.
    set last [expr {[llength $members] - 1}]
    for {set position 0} {$position < $last} {incr position} {
        set member [lindex $members $position]
        lassign $member inst x y root edge
        if {![string match *sync.stage* [$inst getName]] || [lindex $members [expr {$position + 1}] 3] eq $root} {
            continue
        }
        set target -1
        for {set offset 1} {$offset <= $last && $target < 0} {incr offset} {
            foreach candidate [list [expr {$position + $offset}] [expr {$position - $offset}]] {
                if {$candidate < 0 || $candidate > $last} {
                    continue
                }
                set other [lindex $members $candidate]
                if {[lindex $other 3] eq $root && [lindex $other 4] == $edge
                    && ![string match *sync.stage* [[lindex $other 0] getName]]} {
                    set target $candidate
                    break
                }
            }
        }
        if {$target < 0} {
            error "chain $chain: no flop of the $root tree to follow [$inst getName]"
        }
        set members [lreplace $members $position $position]
        if {$target > $position} {
            incr target -1
        }
        set members [linsert $members $target $member]
        incr stages_moved
        incr position -1
    }

    set in_port [lindex $inputs $chain]
    set out_port [lindex $outputs $chain]
    set in_name [$in_port getName]
    set out_name [$out_port getName]
    regexp {\[(\d+)\]} $in_name -> index
    puts $chain_file "chain $index $in_name $out_name [llength $members]"

    # input buffer beside the pin
    set in_net [$in_port getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer$index]
    set driven [odb::dbNet_create $block scan_in_buffered$index]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $driven
    set pin_box [$in_port getBBox]
    place_near $buffer [expr {[[$block getCoreArea] xMin]}] [$pin_box yMin]

    set previous ""
    set previous_net $driven
    foreach member $members {
        lassign $member inst x y root edge
        # A falling-edge flop ahead of a rising one already gives the next
        # flop half a cycle of hold, and a latch opening on the rising edge
        # would race it, so that step takes no lockup.
        set half_cycle [expr {$previous ne "" && [lindex $previous 4] && !$edge}]
        if {$previous ne "" && [lindex $previous 3] ne $root && !$half_cycle} {
            # lockup latch on the launching tree, open in its second half
            lassign $previous from_inst from_x from_y from_root from_edge
            set from_falling [string match SDFL* [[$from_inst getMaster] getName]]
            set latch [odb::dbInst_create $block [dict get $lockup_masters $from_falling] scan_lockup_${index}_$lockup_count]
            set latch_net [odb::dbNet_create $block scan_lockup_${index}_${lockup_count}_q]
            [$latch findITerm CLK] connect [[$from_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm Q] connect $latch_net
            place_near $latch [expr {($from_x + $x) / 2}] [expr {($from_y + $y) / 2}]
            puts $chain_file "lockup [$latch getName] [[$latch getMaster] getName] $from_root"
            set previous_net $latch_net
            incr lockup_count
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            error "[$inst getName] has no output net"
        }
        puts $chain_file "flop [$inst getName] [[$inst getMaster] getName] $root"
        set previous $member
    }

    # The output buffer that port buffering left on the tied-off scan_out
    # now reads the chain's last flop.
    set out_net [$out_port getNet]
    set out_buffer ""
    foreach pin [$out_net getITerms] {
        if {[$pin isOutputSignal]} {
            set out_buffer [$pin getInst]
        }
    }
    if {$out_buffer eq ""} {
        error "$out_name has no output buffer"
    }
    set old_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous_net
    foreach pin [$old_net getITerms] {
        if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
            lappend tie_cells [$pin getInst]
        }
    }
    puts $chain_file "end"
}
close $chain_file

# tie cells that only held scan_out low
foreach tie $tie_cells {
    set net [[lindex [$tie getITerms] 0] getNet]
    set loads 0
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$loads == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $tie
    }
}

puts "lockup latches: $lockup_count, synchronizer stages moved: $stages_moved"
global_connect
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/7_scan_placement.txt
check_supplies

set report [open $flow_dir/reports/7_scan.txt w]
puts $report "scan flops $count"
puts $report "chains $chains"
puts $report "lockup latches $lockup_count"
close $report

save_stage 7_scan
write_verilog $flow_dir/7_scan.v
