source flow/setup.tcl

read_db $flow_dir/11_drt.odb

# fill
# Fillers close every gap in the rows after routing, since they carry only
# the rails. Each gap takes the filler of its neighbours' threshold voltage.
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/12_final_placement.txt
check_supplies
check_macros

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $flow_dir/final.v
puts "stage final: [expr {[clock seconds] - $stage_start}] s"
