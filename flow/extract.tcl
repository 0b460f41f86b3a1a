source flow/setup.tcl

read_db $flow_dir/11_drt.odb

# Extraction rewrites the routed wires and drops the router's patches,
# which left 53,911 V1 enclosure errors in run 16's stream, so it runs in a
# session that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final_vt.spef
puts "stage final extraction: [expr {[clock seconds] - $stage_start}] s"
