source flow/setup.tcl

read_db $flow_dir/11_drt.odb

# fill
# Fillers close every gap in the rows after routing, since they carry only
# the rails.
filler_placement FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/12_final_placement.txt
check_supplies
check_macros

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $flow_dir/final.v
puts "stage final: [expr {[clock seconds] - $stage_start}] s"
