source flow/setup.tcl

read_db $flow_dir/10_grt.odb
read_guides $flow_dir/10_grt.guide

# The router runs on twelve threads, which fixes its result for this count.
set_thread_count 12
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $flow_dir/reports/11_drt_violations.rpt \
    -droute_end_iter 40 \
    -verbose 1

# antennas
# The kit's LEF has no antenna rules, so this finds nothing by design; it
# runs so that a rule added to the LEF would be seen.
check_antennas -report_file $flow_dir/reports/11_drt_antennas.rpt

save_stage 11_drt
