source flow/setup.tcl

read_db $flow_dir/9_repair.odb
read_libraries {SS FF}
set_wire_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_sdc flow/test_hold.sdc
open_held_clock_gates

# registers behind the test muxes
# Their trees are built apart from the clk tree, and the paths into them
# from clk registers lost up to 13.2 ps of hold at FF between this
# placement estimate and the extracted wires (run 17, the collars' fail
# addresses into the TAP data register, -3.2 ps at sign-off). Their clock
# pins are repaired with 10 ps more hold uncertainty.
set outputs [get_pins {axil_clock_mux.and_or/Y tck_clock_mux.and_or/Y}]
set mux_register_pins {}
while {[llength $outputs]} {
    set outputs [lassign $outputs output]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
        continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        set pin [get_property $load lib_pin_name]
        if {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
            lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {$pin eq "CLK"} {
            lappend mux_register_pins $load
        }
    }
}
puts "registers behind the test muxes: [llength $mux_register_pins]"
set_clock_uncertainty -hold 18 $mux_register_pins
estimate_parasitics -placement

# test mode hold
# The functional repair leaves the paths between the clk and tck trees
# alone, since they are crossings there. In shift and capture the tck and
# clk_axil registers take clk through the test muxes, and those paths
# missed hold by up to 114.5 ps at SS on run 10. They are repaired here
# with the tree in place, with the functional margin of 10 ps, under the
# shift budgets, which also time the scan inputs.
set report $flow_dir/reports/9_test_hold.txt
tee -file $report {report_worst_slack -min -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 5}
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
detailed_placement
estimate_parasitics -placement

tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 5}

check_placement -verbose -report_file_name $flow_dir/reports/9_test_hold_placement.txt
global_connect
check_supplies
save_stage 9_test_hold
