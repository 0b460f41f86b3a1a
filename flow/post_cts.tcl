source flow/setup.tcl

read_db $flow_dir/8_cts.odb
read_libraries {SS FF}
set_wire_parasitics
set_flow_dont_use

# Port budgets now count from the built tree's mean arrival, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_mode_sdc flow
open_held_clock_gates

# The clk_axil registers hang on their own tree behind the mux delay chain,
# so the clk to clk_axil crossing shares nothing but the pin. On run 13 the
# extracted clk leaves came 27 ps earlier than the placement estimate and
# the clk_axil leaves 12 ps earlier, and the statistics read data missed
# hold by 16.8 ps at SS after a repair to 10 ps. The crossing is repaired
# with 25 ps more uncertainty.
set_clock_uncertainty -hold 33 -from [get_clocks clk] -to [get_clocks clk_axil]
set_clock_uncertainty -hold 33 -from [get_clocks clk_axil] -to [get_clocks clk]
estimate_parasitics -placement

# clock tree buffers
# Repair would swap chained tree buffers to SLVT for setup (78 of them in
# run 9), which pulled their registers in by up to 260 ps and left hold
# 140 ps short. Every buffer and inverter on a clock path is therefore kept
# as built. Gates and muxes stay free, since their enable and select pins
# sit on data nets that repair must be able to buffer.
set block [ord::get_db_block]
set through {BUF A INV A ICG CLK AO22 A1 AO22 B1}
set nets {}
foreach port {clk clk_axil tck} {
    lappend nets [[$block findBTerm $port] getNet]
}
set tree_cells 0
set seen {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set cell [[$inst getMaster] getName]
        foreach {prefix input} $through {
            if {[string match $prefix* $cell] && $pin eq $input && ![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                if {[regexp {^(BUF|INV)} $cell]} {
                    $inst setDoNotTouch 1
                    incr tree_cells
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
}
puts "clock tree buffers held: $tree_cells"

# clock gate enables
# A gate split into copies drives every copy's enable from one net, 333
# pins across 420 um for the pass engine's datapath gate (run 14), and the
# electrical repair strung 14 repeaters along it, 500 ps to the farthest
# copy. The copies within each 40 um along the core first get a buffer of
# their own at their centre, so that the repair buffers a few far loads.
set enable_buffers 0
set bin_width [expr {40 * [$block getDbUnitsPerMicron]}]
set enable_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach net [$block getNets] {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "ENA" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] < 32} {
        continue
    }
    set bins {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend bins [expr {$x / $bin_width}] $iterm
    }
    dict for {bin members} $bins {
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name enable_buffer_$enable_buffers
        incr enable_buffers
        set buffer [odb::dbInst_create $block $enable_master $name]
        set local [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $local
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $local
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
}
puts "clock gate enable buffers: $enable_buffers"
estimate_parasitics -placement

# The scan enable is live from here on, and its net to every scan flop
# was held constant before, so it gets its buffer tree now. Repair also
# leaves alone every net that case analysis holds, and the inverted
# test_mode select of both test clock muxes kept a slew of 0.61 ns at SS
# from an INVx1 across 225 um in run 17, so test_mode is free for it.
#
# The nets of more than 64 loads are split as well. On run 17's extraction
# the far loads of such nets read up to 3.1 times the slew of this estimate
# (0.329 ns at SS against 0.107 ns on a BUFx10 net of 106 loads), since the
# estimate misses the resistance of their dense local wiring.
set_max_fanout 64 [current_design]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# setup, then hold at both corners
# Setup repair works on the worst path alone, for at most 50 passes, since
# a repair of every violating endpoint takes well over half an hour at this
# size. Hold keeps 10 ps beyond the 8 ps uncertainty,
# because the placement estimate runs a little ahead of the extracted wires.
repair_timing -setup -repair_tns 0 -setup_margin 5 -max_passes 50
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
detailed_placement
estimate_parasitics -placement

check_placement -verbose -report_file_name $flow_dir/reports/9_repair_placement.txt
global_connect
check_supplies
check_constrained flow

report_worst_slack -max -digits 1 > $flow_dir/reports/9_repair.txt
report_tns -digits 1 >> $flow_dir/reports/9_repair.txt
report_worst_slack -min -digits 1 >> $flow_dir/reports/9_repair.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $flow_dir/reports/9_repair.txt
report_checks -path_delay min -group_path_count 5 >> $flow_dir/reports/9_repair.txt
save_stage 9_repair
