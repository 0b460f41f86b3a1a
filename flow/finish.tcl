source flow/setup.tcl

read_db $flow_dir/11_drt.odb
set block [ord::get_db_block]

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

# chain definition
# Repair resizes and swaps the threshold voltage of scan flops and lockup
# latches after stitching, so the hand-off copy takes each element's master
# from the final database.
set chains [open $flow_dir/scan_chains.txt]
set lines [split [string trimright [read $chains] "\n"] "\n"]
close $chains
set chains [open $flow_dir/scan_chains.txt w]
foreach line $lines {
    if {[regexp {^(flop|lockup) (\S+) \S+ (\S+)$} $line -> kind name root]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan element $name is not in the database"
        }
        set line "$kind $name [[$inst getMaster] getName] $root"
    }
    puts $chains $line
}
close $chains

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $flow_dir/final.v
puts "stage final: [expr {[clock seconds] - $stage_start}] s"
