proc worst {corner side} {
    expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}
}

# hold by threshold voltage
# The last hold misses on the routed database are closed by moving cells of
# each path under 2 ps of hold slack at either corner to a slower flavor
# (SLVT to LVT, LVT to RVT). The three flavors share footprint and pins, so
# the routing stays as it is. Only cells whose every setup path at SS keeps
# 25 ps are taken. The paths are read out before any other query, since a
# query in between frees them. On run 14's routed database 62 such cells
# took hold at FF from -5.1 to -2.5 ps, with the rest on registers or paths
# without the setup margin.
#
# Every miss left on run 17 (13 endpoints at FF, worst -3.2 ps) was a flop
# output straight into the next flop's scan or shift input, with the capture
# clock up to 55 ps later, so the launching flop itself is slowed as well.
# A flop is taken only where its inputs also keep 25 ps of setup and 3 ps
# of hold, since the slower flop needs about 1 ps more of each. On run 17's
# routed database a flop moved from LVT to RVT gained 8 to 14 ps of hold on
# its scan path.
proc flop_inputs_keep_margin {cell setup_floor hold_floor} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {D SI}} {
            continue
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {($setup ne "INF" && $setup < $setup_floor) || ($hold ne "INF" && $hold < $hold_floor)} {
            return 0
        }
    }
    return 1
}

proc slow_hold_paths {report} {
    set hold_limit [sta::time_sta_ui 2e-12]
    set setup_floor [sta::time_sta_ui 25e-12]
    set input_hold_floor [sta::time_sta_ui 3e-12]
    set slowed {}
    for {set round 0} {$round < 10} {incr round} {
        set pins {}
        foreach corner {FF SS} {
            foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_limit] {
                foreach point [lrange [get_property $path points] 0 end-1] {
                    lappend pins [get_property $point pin]
                }
            }
        }
        set candidates {}
        foreach pin $pins {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            set inst [sta::sta_to_db_inst $cell]
            if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base flavor] || [regexp {^(ICG|DHL|DLL|HAxp5|XOR2|XNOR2)} $master]
                    || [string match *clock_mux* $name] || [dict exists $candidates $name] || [$inst isDoNotTouch]} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup eq "INF" || $setup < $setup_floor} {
                continue
            }
            if {[regexp {^(SDF|DFF)} $master] && ![flop_inputs_keep_margin $cell $setup_floor $input_hold_floor]} {
                continue
            }
            dict set candidates $name ${base}_ASAP7_75t_[expr {$flavor eq "SL" ? "L" : "R"}]
        }
        if {![dict size $candidates]} {
            break
        }
        dict for {name master} $candidates {
            replace_cell $name $master
            dict set slowed $name $master
        }
        puts $report [format "round %2d  %4d cells slower  hold SS %7.1f ps  FF %7.1f ps  setup SS %7.1f ps" \
            $round [dict size $candidates] [worst SS min] [worst FF min] [worst SS max]]
    }
    puts $report [format "after   setup SS %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps  %d cells slower" \
        [worst SS max] [worst SS min] [worst FF min] [dict size $slowed]]
}
