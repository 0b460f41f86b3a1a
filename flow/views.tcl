source flow/setup.tcl

# One corner a session, because with several corners loaded the fast model
# takes the slow corner's clock-to-output times.
set corner $::env(VIEW_CORNER)
read_db $flow_dir/final.odb
read_libraries $corner
set ::clock_tree_built 1
read_mode_sdc func

# The model is written with ideal drivers, since the driving cell of the
# clock pin would otherwise enter every arc and hide hold at the next level.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The timing model is written from the SPEF read back, since the
# extraction left in the session carries too little capacitance.
file mkdir $flow_dir/views
write_spef $flow_dir/views/gypsum_pnt_$corner.spef
read_spef $flow_dir/views/gypsum_pnt_$corner.spef
write_timing_model -library_name gypsum_pnt_$corner $flow_dir/views/gypsum_pnt_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $flow_dir/views/gypsum_pnt.lef
    foreach mode {func shift capture mbist} {
        file copy -force constraints/$mode.sdc $flow_dir/views/gypsum_pnt_$mode.sdc
    }
    file copy -force constraints/gypsum_pnt.sdc $flow_dir/views/gypsum_pnt.sdc
    file copy -force $flow_dir/final.v $flow_dir/views/gypsum_pnt.v
    file copy -force $flow_dir/final.gds $flow_dir/views/gypsum_pnt.gds
}
puts "views $corner: [expr {[clock seconds] - $stage_start}] s"
