set mode func

# The flow repairs with the scan enable free, so that the shift paths from
# each flop to the next scan input get their hold repair along with the
# functional paths. Sign-off's modes hold it by case analysis.
set_case_analysis 0 [get_ports test_mode]

source constraints/gypsum_pnt.sdc
