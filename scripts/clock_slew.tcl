source flow/setup.tcl

set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
read_db $flow_dir/final.odb
read_libraries $corner
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_mode_sdc $mode

# limit
set channel [open constraints/gypsum_pnt.sdc]
set text [read $channel]
close $channel
if {![regexp -line {^set_max_transition -clock_path (\S+) \[all_clocks\]$} $text -> limit]} {
    error "constraints/gypsum_pnt.sdc: no transition limit on the clock paths"
}

# tree pins
# The walk starts at each clock's source port and goes through every cell
# whose output carries a clock, which takes in buffers, clock gates and test
# muxes and stops at the register, latch and macro clock pins.
set seen {}
set pins {}
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set seen [get_full_name $source] 1
        lappend pins $source
        lappend pending [get_nets [get_full_name $source]]
    }
}
if {![llength $pending]} {
    error "$mode: no clock sources"
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[dict exists $seen [get_full_name $load]]} {
            continue
        }
        dict set seen [get_full_name $load] 1
        lappend pins $load
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            if {[llength [get_property $output clocks]] && ![dict exists $seen [get_full_name $output]]} {
                dict set seen [get_full_name $output] 1
                lappend pins $output
                lappend pending [get_nets -of_objects $output]
            }
        }
    }
}

# Every register, latch and macro clock pin must be on a tree, or the walk
# has missed a branch.
set missed 0
foreach pin [all_registers -clock_pins] {
    if {![dict exists $seen [get_full_name $pin]]} {
        incr missed
    }
}
if {$missed} {
    error "$mode $corner: $missed register clock pins not reached from a clock source"
}

# slew at each pin
set result [open $::env(SLEW_OUT) w]
set worst 0.0
set worst_pin ""
set over 0
set unread 0
set kinds {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts $result "unread [get_full_name $pin]: $slew"
        incr unread
        continue
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        set cell [get_cells -quiet -of_objects $pin]
        set master [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
        puts $result [format "over %.1f ps %s %s" $slew [get_full_name $pin] $master]
        incr over
    }
}
puts $result [format "clock slew %s %s: %d pins, worst %.1f ps at %s, %d over the %s ps limit, %d unread" \
    $mode $corner [llength $pins] $worst $worst_pin $over $limit $unread]
close $result
