source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $flow_dir/1_synth.v
link_design gypsum_pnt

# measured area
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor]} {
        set twin [$db findMaster SDF$edge${drive}_ASAP7_75t_$flavor]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr flops
    }
}

# outline
# The core is a 4:1 rectangle whose height is a multiple of 2.16 um, which
# is 8 rows, 45 M4 tracks and 40 sites, so that a macro flush with the north
# edge keeps its M4 pins on track. Cells grow by the scan flops, then by 15%
# for the clock tree, repair and hold buffers. Taps come every 25 um of a row
# plus the end caps of the row pieces that the macros leave.
set utilization 0.52
set repair_allowance 0.15
set step 2.16
set row_height 0.27
set tap_area [expr {0.108 * 0.27}]
set placed_area [expr {($cell_area + $scan_growth) * (1 + $repair_allowance)}]
set height [expr {sqrt(($placed_area + $macro_area) / $utilization / 4)}]
foreach pass {1 2} {
    set taps [expr {$height / $row_height * (4 * $height / 25 + 12)}]
    set target [expr {$placed_area + $taps * $tap_area + $macro_area}]
    set height [expr {sqrt($target / $utilization / 4)}]
}
set best ""
foreach rows [list [expr {floor($height / $step)}] [expr {ceil($height / $step)}]] {
    set core_height [expr {$rows * $step}]
    set planned [expr {$target / (4 * $core_height * $core_height)}]
    if {$best eq "" || abs($planned - $utilization) < abs($best - $utilization)} {
        set best $planned
        set height_snapped $core_height
    }
}
set core_height $height_snapped
set core_width [expr {4 * $core_height}]

set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Signals stay on M2 to M7 and the clock tree on M4 to M7, which leaves M8
# and M9 to the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# The plan goes with the database, for the floorplan check.
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block planned_utilization $best
odb::dbDoubleProperty_create $block repair_allowance $repair_allowance

set report [open $flow_dir/reports/floorplan.txt w]
puts $report [format "synthesized cell area   %9.1f um2" $cell_area]
puts $report [format "flops to swap           %9d" $flops]
puts $report [format "scan growth             %9.1f um2" $scan_growth]
puts $report [format "tree and repair         %9.1f um2" [expr {$placed_area - $cell_area - $scan_growth}]]
puts $report [format "taps                    %9.1f um2" [expr {$taps * $tap_area}]]
puts $report [format "macros                  %9.1f um2" $macro_area]
puts $report [format "planned area            %9.1f um2" $target]
puts $report [format "core                    %9.2f x %.2f um" $core_width $core_height]
puts $report [format "planned utilization     %9.1f %%" [expr {100 * $best}]]
close $report

save_stage 2_floorplan
