set_units -time ps -capacitance fF

# clocks
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $core_period [get_ports clk]

if {$mode in {func mbist}} {
    # clk_axil comes from the chip's divider, outside the block, so no path
    # inside joins its pin to clk. It is created at its own port with rising
    # edges at 0, 2000, 4000 ps, which fall on every other clk edge. Port
    # clocks are related unless grouped, so the crossings are timed as one
    # core period, and no generated clock is needed whose source latency
    # would have to come from a path that does not exist.
    create_clock -name clk_axil -period [expr {2 * $core_period}] [get_ports clk_axil]

    create_clock -name tck -period 20000 [get_ports tck]

    # Each clock mux is an and-or cell, and with test_mode low its clk input
    # no longer reaches the output. Case analysis leaves the arc in place,
    # since the output stays live, so it is cut here.
    set_disable_timing -from A1 -to Y [get_cells {axil_clock_mux.and_or tck_clock_mux.and_or}]
} else {
    # In shift and capture the muxes pass clk to every register, and the
    # tester holds the unused clock pins low.
    set_case_analysis 0 [get_ports {clk_axil tck}]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip may deliver clk_axil up to 35 ps ahead of clk or 30 ps after it
# at the pins. Each crossing holds that skew back on top of the uncertainty,
# in the direction that hurts it, since an inter-clock value replaces the
# clock's own.
if {$mode in {func mbist}} {
    set_clock_uncertainty -from clk -to clk_axil -setup 65
    set_clock_uncertainty -from clk -to clk_axil -hold 38
    set_clock_uncertainty -from clk_axil -to clk -setup 60
    set_clock_uncertainty -from clk_axil -to clk -hold 43
}

# clock transition at every tree pin
set_max_transition -clock_path 100 [all_clocks]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

source /opt/signoff/sdc.tcl

# core clock ports
set core [at_mean_arrival clk]

if {$mode ne "shift"} {
    set rx_inputs [get_ports -filter "direction == input" rx_*]
    set_input_delay {*}$core -max [expr {0.40 * $core_period}] $rx_inputs
    set_input_delay {*}$core -min 0 $rx_inputs
    set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports rx_tready]
    set_output_delay {*}$core -min 0 [get_ports rx_tready]

    set soft_inputs [get_ports -filter "direction == input" soft_*]
    set_input_delay {*}$core -max [expr {0.45 * $core_period}] $soft_inputs
    set_input_delay {*}$core -min 0 $soft_inputs
    set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports soft_tready]
    set_output_delay {*}$core -min 0 [get_ports soft_tready]

    set eq_outputs [get_ports -filter "direction == output" eq_*]
    set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports eq_tready]
    set_input_delay {*}$core -min 0 [get_ports eq_tready]
    set_output_delay {*}$core -max [expr {0.45 * $core_period}] $eq_outputs
    set_output_delay {*}$core -min 0 $eq_outputs
} else {
    set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_in*]
    set_input_delay {*}$core -min 0 [get_ports scan_in*]
    set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_out*]
    set_output_delay {*}$core -min 0 [get_ports scan_out*]
}

# axi4-lite and jtag ports
if {$mode in {func mbist}} {
    set axil [at_mean_arrival clk_axil]
    set axil_inputs [get_ports -filter "direction == input" axil_*]
    set axil_outputs [get_ports -filter "direction == output" axil_*]
    set_input_delay {*}$axil -max [expr {0.50 * 2 * $core_period}] $axil_inputs
    set_input_delay {*}$axil -min 0 $axil_inputs
    set_output_delay {*}$axil -max [expr {0.50 * 2 * $core_period}] $axil_outputs
    set_output_delay {*}$axil -min 0 $axil_outputs

    set jtag [at_mean_arrival tck]
    set_input_delay {*}$jtag -max [expr {0.40 * 20000}] [get_ports {tms tdi}]
    set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
    set_output_delay {*}$jtag -max [expr {0.40 * 20000}] [get_ports tdo]
    set_output_delay {*}$jtag -min 0 [get_ports tdo]
}

# ports paced by the tester
switch $mode {
    shift {
        set paced {rx_* soft_* eq_* axil_* tms tdi tdo}
    }
    capture {
        set paced {axil_* tms tdi tdo scan_*}
    }
    default {
        set paced {scan_*}
    }
}
set paced_inputs [get_ports -filter "direction == input" $paced]
set paced_outputs [get_ports -filter "direction == output" $paced]
set shift_period 10000

# Each port carries traffic at speed only in the modes that budget it above.
# In the other modes the tester moves these inputs and strobes these outputs
# at the shift rate at most, so each of their paths is bounded by one shift
# period and has no hold check. What that rests on, and what checks it:
#  - shift: every chain element takes its scan input, so the tester may move
#    the functional inputs at any time, the clk edge included, and it compares
#    scan_out alone. The scan shift simulation (tb/netlist_scan_tb.sv) moves
#    every functional and reset input at each clk edge and once more in the
#    cycle, and fails unless every chain shifts as listed. That no functional
#    output is compared rests on the test program alone.
#  - capture: the tester holds the AXI4-Lite, JTAG, scan and reset inputs from
#    one shift period before the launch pulse until scan_en rises, and strobes
#    the outputs one shift period or more after the capture pulse. The tester
#    model of the scan shift simulation fails on a move of one of those inputs
#    with scan_en low, on a pulse less than a shift period after one, and on a
#    strobe less than a shift period after the capture pulse.
#  - func and mbist: scan_en is low, so no flop takes scan_in, and scan_out is
#    not read. Every testbench run moves scan_in after every clk edge, also on
#    the final netlist in sign-off's gatesim, and its checks must still pass.
# The arrival of 0 at clk only marks the pins as constrained for check_setup,
# since the bound replaces it.
set_max_delay $shift_period -from $paced_inputs
set_max_delay $shift_period -to $paced_outputs
set_false_path -hold -from $paced_inputs
set_false_path -hold -to $paced_outputs
set_input_delay {*}$core 0 $paced_inputs
set_output_delay {*}$core 0 $paced_outputs

# resets
# The reset pins are asynchronous. Each path from rst_n and rst_axil_n to
# the synchronizer clears, and in test mode to the bypass register, is
# bounded by one core period and has no hold check. trst_n is a JTAG pin
# and clears the TAP registers directly, so its paths get the JTAG budget
# of 40% of the TCK period instead. In shift and capture the path to the
# bypass register is data on clk, and its missing hold check rests on the
# tester as the paced ports' does: the scan shift simulation moves the reset
# pins with the functional inputs in shift, and its tester model fails on a
# move of one with scan_en low. The arrival of 0 at the domain's clock
# only marks the pins as constrained for check_setup. It is taken at the
# clock's edge without a reference pin, because an arrival at the mean
# register (about 950 ps after the tree, run 9) would count the latency
# that the bounds leave out.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n rst_axil_n}]
set_max_delay -ignore_clock_latency [expr {0.40 * 20000}] -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n rst_axil_n trst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
if {$mode in {func mbist}} {
    set_input_delay -clock clk_axil 0 [get_ports rst_axil_n]
    set_input_delay -clock tck 0 [get_ports trst_n]
} else {
    set_input_delay -clock clk 0 [get_ports {rst_axil_n trst_n}]
}

# tck crossings
if {$mode in {func mbist}} {
    # Every crossing between tck and clk passes a two-flop synchronizer or
    # carries data held stable behind a synchronized qualifier, so it is
    # bounded by one core period and has no hold check. The held data are
    # proved stable by tap_request_hold, mbist_result_hold and
    # mbist_result_capture in formal/.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so the macros take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
