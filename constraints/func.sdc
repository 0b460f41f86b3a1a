set mode func

# functional mode: the scan enable and the test muxes are off
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/gypsum_pnt.sdc
