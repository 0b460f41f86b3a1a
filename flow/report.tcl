source flow/setup.tcl

set mode $::env(REPORT_MODE)
read_db $flow_dir/6_dpl.odb
read_libraries
set_wire_parasitics
read_mode_sdc $mode
open_held_clock_gates
check_constrained $mode
estimate_parasitics -placement

set report $flow_dir/reports/6_dpl_$mode.txt
file delete $report
foreach command {
    {report_worst_slack -max}
    report_tns
    {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout}}
} {
    tee -file $report -append $command
}
