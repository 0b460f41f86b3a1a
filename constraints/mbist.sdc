set mode mbist

# functional clocking: the scan enable and the test muxes are off
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The memory test path is selected: every collar lane drives bist_mode high,
# which its flop holds as a low QN.
set_case_analysis 0 [get_pins {mbist.buffer_lane*.lane.bist_mode*/QN mbist.stats_lane.bist_mode*/QN}]

source constraints/gypsum_pnt.sdc
