set mode shift

# scan shift: clk reaches every register through the test muxes and every flop takes its scan input
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/gypsum_pnt.sdc
