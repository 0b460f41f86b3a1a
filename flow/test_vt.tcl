source flow/setup.tcl
source flow/vt_hold.tcl

read_db $flow_dir/11_drt.odb
read_libraries {SS FF}
foreach corner {SS FF} {
    read_spef -corner $corner $flow_dir/final_vt.spef
}

# test mode hold
# In capture and shift the tck and clk_axil registers take clk through the
# test muxes, and the paths into them from clk registers are timed only
# there (run 17: 14 endpoints at FF that the functional modes do not see,
# worst -3.2 ps). They are held first, under the capture constraints, whose
# 1 GHz setup keeps the swaps off critical paths. The functional pass that
# follows times setup again.
set ::clock_tree_built 1
read_mode_sdc capture
open_held_clock_gates

set report [open $flow_dir/reports/12_test_vt.txt w]
puts $report [format "before  setup SS %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps" \
    [worst SS max] [worst SS min] [worst FF min]]
slow_hold_paths $report
close $report
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $flow_dir/reports/12_test_vt.txt

write_db $flow_dir/12_test_vt.odb
puts "stage 12_test_vt: [expr {[clock seconds] - $stage_start}] s"
