source flow/setup.tcl

read_db $flow_dir/3_1_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc ports_like {args} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# west and east ends of the macros whose names match
proc span_of {expression} {
    global block dbu
    set lefts {}
    set rights {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $expression [$inst getName]]} {
            set box [$inst getBBox]
            lappend lefts [expr {double([$box xMin]) / $dbu}]
            lappend rights [expr {double([$box xMax]) / $dbu}]
        }
    }
    return [list [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::max {*}$rights]]
}

# Spread the ports evenly over one edge from one coordinate to another, each
# on a track of its layer: M5 on the north and south edges, M4 on the west.
proc place_edge_pins {names edge from to} {
    global die_width die_height
    set count [llength $names]
    set pitch [expr {($to - $from) / $count}]
    if {$pitch < 0.096} {
        error "$count pins do not fit between $from and $to on the $edge edge"
    }
    set layer [expr {$edge eq "west" ? "M4" : "M5"}]
    set size [expr {$edge eq "west" ? {0.48 0.024} : {0.024 0.48}}]
    set position [expr {$from + $pitch / 2}]
    foreach name $names {
        set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        switch $edge {
            north { set location [list $track [expr {$die_height - 0.24}]] }
            south { set location [list $track 0.24] }
            west  { set location [list 0.24 $track] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        set position [expr {$position + $pitch}]
    }
}

# north edge
# The rx stream enters over ingress, between the grid and channel-estimate
# memories, with clk at the middle of the edge and 2 um clear on each side.
lassign [span_of {wide_macro\\?\[[0-3]\\?\]}] grid_left grid_right
lassign [span_of {wide_macro\\?\[[4-7]\\?\]}] ce_left ce_right
set middle [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $middle [expr {$die_height - 0.24}]] \
    -pin_size {0.024 0.48} -placed_status
set rx [ports_like rx_*]
set rx_west [lrange $rx 0 [expr {[llength $rx] / 2 - 1}]]
set rx_east [lrange $rx [expr {[llength $rx] / 2}] end]
place_edge_pins $rx_west north $grid_right [expr {$middle - 2}]
place_edge_pins $rx_east north [expr {$middle + 2}] $ce_left

# south edge
# The output leaves under the re-equalizer in the same span, and the soft
# symbols enter east of the channel-estimate memory, beside their macros.
place_edge_pins [ports_like eq_*] south $grid_right $ce_left
place_edge_pins [ports_like soft_*] south $ce_right [expr {$die_width - 2.16}]

# west edge
# Control, test and reset pins face the test and configuration spine. From
# north to south: resets and test controls, scan, AXI4-Lite and JTAG.
set west [concat \
    [ports_like rst_n rst_axil_n test_mode scan_en] \
    [ports_like scan_in* scan_out*] \
    [ports_like clk_axil axil_*] \
    [ports_like tck trst_n tms tdi tdo]]
place_edge_pins [lreverse $west] west 2.16 [expr {$die_height - 2.16}]

# every port placed exactly once
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no place"
    }
}

save_stage 3_2_pins
