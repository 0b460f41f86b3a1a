set mode shift

# Hold repair in test mode: clk reaches every register through the test
# muxes, so the paths between the clk, clk_axil and tck trees that the
# functional constraints cut become ordinary paths of one clock. The scan
# enable is left free, so that shift paths and capture paths are both held.
# The shift budgets are read because only they time the scan inputs for
# hold. Hold does not depend on the period, and the ports that shift leaves
# to the tester (rx, soft, eq) reach registers of the clk tree, which the
# functional repair already holds.
set_case_analysis 1 [get_ports test_mode]

source constraints/gypsum_pnt.sdc

# The scan inputs were never repaired before run 14 and missed hold by 27 ps
# at SS on run 13. The routed tree reaches their flops up to 13 ps away from
# the placement estimate that this repair reads, so the repair sees their
# arrival 20 ps early.
set_input_delay {*}$core -min -20 [get_ports scan_in*]
