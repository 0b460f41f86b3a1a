source flow/setup.tcl

read_db $flow_dir/5_gpl.odb
read_libraries
set_wire_parasitics
set_flow_dont_use
read_mode_sdc func
open_held_clock_gates
estimate_parasitics -placement

# electrical repair
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# legality, which check_placement turns into an error
check_placement -verbose -report_file_name $flow_dir/reports/6_dpl_placement.txt
global_connect
check_supplies
check_macros
check_constrained func

save_stage 6_dpl
write_def $flow_dir/6_dpl.def

# area and cell mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([[$block getCoreArea] area]) / $dbu / $dbu}]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set count [dict create cells 0 taps 0 macros 0 flops 0 scan 0 buffers 0 L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match TAPCELL* $name]} {
        set kind taps
    } else {
        set kind cells
        regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor
        dict incr count $flavor
        if {[regexp {^(DFF|SDF)} $name]} {
            dict incr count flops
        }
        if {[string match SDF* $name]} {
            dict incr count scan
        }
        if {[regexp {^(BUF|INV|HB)} $name]} {
            dict incr count buffers
        }
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $size}]
}
set cells [dict get $count cells]
set report [open $flow_dir/reports/6_dpl_area.txt w]
puts $report [format "core area            %10.1f um2" $core_area]
dict for {kind value} $area {
    puts $report [format "%-20s %10.1f um2  %7d" $kind $value [dict get $count $kind]]
}
puts $report [format "utilization          %10.1f %%" [expr {100 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]]
puts $report [format "flops                %10d  (%d scan)" [dict get $count flops] [dict get $count scan]]
puts $report [format "buffers and inverters %9d" [dict get $count buffers]]
foreach flavor {L R SL} {
    puts $report [format "%-20s %10d  %5.1f %%" ${flavor}VT [dict get $count $flavor] [expr {100.0 * [dict get $count $flavor] / $cells}]]
}
close $report
