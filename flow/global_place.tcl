source flow/setup.tcl

read_db $flow_dir/4_scan.odb
read_libraries
set_wire_parasitics
set_flow_dont_use
read_mode_sdc func
open_held_clock_gates
check_constrained func
check_macros

# port buffers
# buffer_ports leaves out the inputs under case analysis. The test controls
# change between modes, so they get their buffers by name.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# The cells fill about a third of the free core, so a target density of 0.6
# keeps each unit compact without crowding the channels at the pin faces.
# The small wrapper regions settle long before the rest, and near the stock
# end at an overflow of 0.1 one of them diverges (GPL-0307), so placement
# stops at 0.2 and leaves the rest to detailed placement.
global_placement -timing_driven -density 0.60 -overflow 0.2

# tie cells
# Synthesis leaves one tie cell for each constant, so each load now gets its
# own next to it.
set block [ord::get_db_block]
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
