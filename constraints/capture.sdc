set mode capture

# launch-on-capture: clk reaches every register through the test muxes, and the flops take their functional inputs
set_case_analysis 1 [get_ports test_mode]
# capture pulses come with the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/gypsum_pnt.sdc
