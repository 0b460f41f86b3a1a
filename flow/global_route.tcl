source flow/setup.tcl

read_db $flow_dir/9_test_hold.odb
read_libraries {SS FF}
set_wire_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_mode_sdc flow
open_held_clock_gates

# the clk to clk_axil crossing keeps its extra hold margin, as after the tree
set_clock_uncertainty -hold 33 -from [get_clocks clk] -to [get_clocks clk_axil]
set_clock_uncertainty -hold 33 -from [get_clocks clk_axil] -to [get_clocks clk]

# Signals on M2 to M7 and the tree on M4 to M7, as at the floorplan. M2 and
# M3 carry the cells' pins and the dense local wiring, so they keep more
# room for the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
pin_access
global_route -congestion_iterations 50 \
    -congestion_report_file $flow_dir/reports/10_grt_congestion.rpt \
    -verbose

# repair on the routed estimate
# Setup was repaired after the tree. Here only slew, capacitance and hold
# are repaired, because a full setup repair takes about an hour at this
# size. Setup is judged again on the routed database. The extracted slews
# of run 8 came out up to 15% above this estimate, so slew and capacitance
# keep a 20% margin. Hold keeps 10 ps. A margin of 25 ps put 13,820
# endpoints under repair in place of 1,419, and the repair had not ended
# after an hour (run 10). The fanout limit and the free test_mode follow
# the repair after the tree.
estimate_parasitics -global_routing
global_route -start_incremental
set_max_fanout 64 [current_design]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/10_grt_congestion_final.rpt
estimate_parasitics -global_routing

check_placement -verbose -report_file_name $flow_dir/reports/10_grt_placement.txt
global_connect
check_supplies

report_worst_slack -max -digits 1 > $flow_dir/reports/10_grt.txt
report_tns -digits 1 >> $flow_dir/reports/10_grt.txt
report_worst_slack -min -digits 1 >> $flow_dir/reports/10_grt.txt
report_checks -path_delay max -group_path_count 10 >> $flow_dir/reports/10_grt.txt
report_checks -path_delay min -group_path_count 5 >> $flow_dir/reports/10_grt.txt
write_guides $flow_dir/10_grt.guide
save_stage 10_grt
