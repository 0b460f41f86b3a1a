set mode capture

# Hold repair in test mode: clk reaches every register through the test
# muxes, so the paths between the clk, clk_axil and tck trees that the
# functional constraints cut become ordinary paths of one clock. The scan
# enable is left free, so that shift paths and capture paths are both held.
set_case_analysis 1 [get_ports test_mode]

source constraints/gypsum_pnt.sdc
