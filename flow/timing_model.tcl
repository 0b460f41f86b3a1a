# The model is measured on the block's own flat timing, with the SPEF read
# back, since the extraction left in its session carries too little
# capacitance. The func constraints are read from a copy without the port
# drivers, loads and clock uncertainty, which belong to the parent. Its
# budgets count from the clock port, as the arcs count from the clock pin.
read_spef ${view}_$corner.spef
copy_replacing constraints/gypsum_pnt.sdc $flow_dir/model/gypsum_pnt.sdc \
    {(?n)^(set_driving_cell|set_load|set_clock_uncertainty) .*$} "" 4
copy_replacing $flow_dir/model/gypsum_pnt.sdc $flow_dir/model/gypsum_pnt.sdc \
    {\[at_mean_arrival (\w+)\]} {[list -clock \1]} 3
copy_replacing constraints/func.sdc $flow_dir/model/func.sdc {(?n)^source constraints/gypsum_pnt.sdc$} \
    "source $flow_dir/model/gypsum_pnt.sdc"
read_checked_sdc $flow_dir/model/func.sdc

# The helper that the budgets no longer call also propagated the clocks.
set_propagated_clock [all_clocks]

# table indices
# The transitions are the kit's own, up to its 320 ps limit, and the loads
# those of the BUFx2 tables that drive most outputs. Sweeps start from the
# middle entries, 20 ps and 5.76 fF.
set transitions {5 10 20 40 80 160 320}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set middle 2

# ports
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_ports {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni [concat $clock_ports $supplies]} {
        lappend data_ports [get_full_name $port]
    }
}
set_input_transition [lindex $transitions $middle] [get_ports [concat $clock_ports $data_ports]]
set_load [lindex $loads $middle] [all_outputs]

# inputs with a setup check
# Each input must reach registers of its own launching clock alone, so that
# one setup and one hold arc describe it. Ports bounded by set_max_delay get
# no arc.
set checked_inputs {}
foreach name $data_ports {
    set port [get_ports $name]
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends] || [[lindex $ends 0] is_path_delay]} {
        continue
    }
    set end [lindex $ends 0]
    set clock [get_name [get_property $end startpoint_clock]]
    set edge [$end target_clk_edge]
    if {[llength $ends] > 1 || ![$end is_check] || [get_name [$edge clock]] ne $clock} {
        error "$name: paths to more than the registers of $clock"
    }
    set period [get_property [get_clocks $clock] period]
    set capture [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
    set setup_edge [expr {$capture eq "rising" ? $period : [[sta::find_clock $clock] time fall] * 1e12}]
    dict set checked_inputs $name [list $clock $capture $setup_edge [expr {$setup_edge - $period}]]
}

# outputs with an output delay
set timed_outputs {}
foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] && [[lindex $ends 0] is_output_delay]} {
        lappend timed_outputs [get_full_name $port]
    }
}
if {[llength [find_timing_paths -from [get_ports $data_ports] -to [get_ports $timed_outputs]]]} {
    error "a path runs from an input to an output, which the model has no arc for"
}
puts "timing model: [dict size $checked_inputs] inputs and [llength $timed_outputs] outputs"

# The latest or the earliest arrival at a port after each launching clock
# edge, {clock edge} keys. The arrival counts from that edge at the clock port.
proc arrivals {name rise_fall side} {
    set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
    set found {}
    set paths [$vertex path_iterator $rise_fall $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
            continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set key [list $clock $edge]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
            dict set found $key $time
        }
    }
    $paths finish
    return $found
}

# output nets
# OpenSTA keeps the reduced parasitics of a net when the load on its port
# changes, and then times the port as at its first load (21 ps off at
# eq_tdata[25] at SS). The output nets are therefore read again after each
# set_load, from a SPEF that holds them alone.
proc write_output_spef {spef target names} {
    set wanted {}
    foreach name $names {
        dict set wanted $name 1
    }

    # their indices in the name map, and their ports
    set input [open $spef]
    set header {}
    while {[gets $input line] >= 0} {
        append header $line\n
        if {$line eq "*NAME_MAP"} {
            break
        }
    }
    set indices {}
    while {[gets $input line] >= 0 && $line ne "*PORTS"} {
        if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $wanted $name]} {
            dict set indices $index 1
        }
    }
    set ports {}
    while {[gets $input line] >= 0 && ![string match {\*D_NET *} $line]} {
        if {[dict exists $wanted [lindex [split $line] 0]]} {
            append ports $line\n
        }
    }

    # their nets, and every name that these refer to
    set nets {}
    set references {}
    set keep 0
    while {1} {
        if {[string match {\*D_NET *} $line]} {
            set keep [dict exists $indices [lindex [split $line] 1]]
        }
        if {$keep} {
            append nets $line\n
            foreach reference [regexp -all -inline {\*\d+} $line] {
                dict set references $reference 1
            }
        }
        if {[gets $input line] < 0} {
            break
        }
    }
    close $input

    set input [open $spef]
    while {[gets $input line] >= 0 && $line ne "*NAME_MAP"} {}
    set map {}
    while {[gets $input line] >= 0 && $line ne "*PORTS"} {
        if {[regexp {^(\*\d+) } $line -> index] && [dict exists $references $index]} {
            append map $line\n
        }
    }
    close $input

    if {[dict size $indices] != [llength $names]} {
        error "$spef: [expr {[llength $names] - [dict size $indices]}] output nets missing"
    }
    set output [open $target w]
    puts $output "$header$map\n*PORTS\n$ports\n$nets"
    close $output
}
set output_spef $flow_dir/model/gypsum_pnt_${corner}_outputs.spef
write_output_spef ${view}_$corner.spef $output_spef $timed_outputs

proc record_outputs {timing axis} {
    global timed_outputs launches table
    foreach name $timed_outputs {
        set port [get_ports $name]
        foreach rise_fall {rise fall} {
            foreach side {max min} {
                dict for {key time} [arrivals $name $rise_fall $side] {
                    lappend table($timing,$name,$key,$side,$rise_fall,$axis) $time
                    if {![dict exists $launches $name] || $key ni [dict get $launches $name]} {
                        dict lappend launches $name $key
                    }
                }
                lappend table($timing,$name,slew,$side,$rise_fall,$axis) [get_property $port slew_${side}_$rise_fall]
            }
        }
    }
}

# sweeps
# Each constraint is measured at every pair of clock and data transition,
# one timing update each. The clock-to-output arcs are measured along two
# lines, over the clock transitions at 5.76 fF and over the loads at 20 ps,
# since each load needs the output nets read again and with them a full
# update. A row of a table is the load line moved by the clock line's
# change. Measured point by point at SS, the rows of eq_tdata[25] and tdo
# at 23 and 46 fF were parallel within 1 fs. The inputs without arcs keep a
# 20 ps edge throughout.
set sweep_start [clock seconds]
set launches {}
foreach timing {ocv nominal} {
    if {$timing eq "nominal"} {
        unset_timing_derate
    }

    # clock and data transitions
    set_load [lindex $loads $middle] [get_ports $timed_outputs]
    read_spef $output_spef
    foreach clock_transition $transitions {
        set_input_transition $clock_transition [get_ports $clock_ports]
        foreach data_transition $transitions {
            set_input_transition $data_transition [get_ports [dict keys $checked_inputs]]
            sta::find_timing_cmd 0
            dict for {name check} $checked_inputs {
                lassign $check clock capture setup_edge hold_edge
                set port [get_ports $name]
                foreach rise_fall {rise fall} {
                    set late [dict get [arrivals $name $rise_fall max] [list $clock rise]]
                    set early [dict get [arrivals $name $rise_fall min] [list $clock rise]]
                    lappend table($timing,$name,setup,$rise_fall) \
                        [expr {$setup_edge - $late - [get_property $port slack_max_$rise_fall]}]
                    lappend table($timing,$name,hold,$rise_fall) \
                        [expr {$early - $hold_edge - [get_property $port slack_min_$rise_fall]}]
                }
            }
            if {$data_transition == [lindex $transitions $middle]} {
                record_outputs $timing clock
            }
        }
    }

    # loads
    set_input_transition [lindex $transitions $middle] [get_ports [concat $clock_ports $data_ports]]
    foreach load $loads {
        set_load $load [get_ports $timed_outputs]
        read_spef $output_spef
        sta::find_timing_cmd 0
        record_outputs $timing load
    }
    puts "timing model $timing: [expr {[clock seconds] - $sweep_start}] s"
}

# clock-to-output tables
# The two lines cross at 20 ps and 5.76 fF, where they must agree.
foreach timing {ocv nominal} {
    dict for {name keys} $launches {
        foreach key [concat $keys slew] {
            foreach side {max min} {
                foreach rise_fall {rise fall} {
                    set along_clock $table($timing,$name,$key,$side,$rise_fall,clock)
                    set along_load $table($timing,$name,$key,$side,$rise_fall,load)
                    if {[llength $along_clock] != [llength $transitions] || [llength $along_load] != [llength $loads]} {
                        error "$name: no $side $rise_fall arrival from $key at some points of the sweep"
                    }
                    set crossing [lindex $along_load $middle]
                    if {abs([lindex $along_clock $middle] - $crossing) > 0.01} {
                        error "$name: $key $side $rise_fall reads [lindex $along_clock $middle] and $crossing ps at one point"
                    }
                    set values {}
                    foreach clock_value $along_clock {
                        foreach load_value $along_load {
                            lappend values [expr {$load_value + $clock_value - $crossing}]
                        }
                    }
                    set table($timing,$name,$key,$side,$rise_fall) $values
                }
            }
        }
    }
}

# pin capacitance from the extracted net of each input
set capacitances {}
foreach name [concat $clock_ports $data_ports] {
    dict set capacitances $name [expr {[[get_nets $name] capacitance [sta::cmd_scene] max] * 1e15}]
}

# buses
set buses {}
set singles {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $supplies} {
        continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
    } else {
        lappend singles $name
    }
}

set die [[ord::get_db_block] getDieArea]
set area [expr {[$die dx] * [$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]

# liberty
proc liberty_table {group template values} {
    global transitions
    set rows {}
    set columns [llength $transitions]
    for {set row 0} {$row < [llength $values]} {incr row $columns} {
        set entries {}
        foreach value [lrange $values $row [expr {$row + $columns - 1}]] {
            lappend entries [format %.3f $value]
        }
        lappend rows "\"[join $entries ", "]\""
    }
    return "    $group ($template) \{\n      values ([join $rows ", \\\n              "]);\n    \}\n"
}

proc pin_group {name indent} {
    global checked_inputs launches table timing side clock_ports data_ports capacitances loads transitions
    if {$name in $clock_ports || $name in $data_ports} {
        set text "pin (\"$name\") \{\n  direction : input;\n"
        append text "  capacitance : [format %.4f [dict get $capacitances $name]];\n"
        append text "  max_transition : [lindex $transitions end];\n"
        if {$name in $clock_ports} {
            append text "  clock : true;\n"
        }
    } else {
        # OpenSTA counts a driver pin's capacitance into its load, and the
        # arcs already hold the block's own net, so outputs carry none.
        set text "pin (\"$name\") \{\n  direction : output;\n  capacitance : 0;\n"
        append text "  max_capacitance : [lindex $loads end];\n"
    }
    if {[dict exists $checked_inputs $name]} {
        lassign [dict get $checked_inputs $name] clock capture
        foreach check {setup hold} {
            append text "  timing () \{\n    related_pin : \"$clock\";\n"
            append text "    timing_type : ${check}_$capture;\n"
            foreach rise_fall {rise fall} {
                append text [liberty_table ${rise_fall}_constraint constraint $table($timing,$name,$check,$rise_fall)]
            }
            append text "  \}\n"
        }
    }
    if {[dict exists $launches $name]} {
        foreach launch [dict get $launches $name] {
            lassign $launch clock edge
            append text "  timing () \{\n    related_pin : \"$clock\";\n"
            append text "    timing_type : [dict get {rise rising_edge fall falling_edge} $edge];\n"
            foreach rise_fall {rise fall} {
                append text [liberty_table cell_$rise_fall delay $table($timing,$name,$launch,$side,$rise_fall)]
                append text [liberty_table ${rise_fall}_transition delay $table($timing,$name,slew,$side,$rise_fall)]
            }
            append text "  \}\n"
        }
    }
    append text "\}"
    return "$indent[string map [list \n \n$indent] $text]\n"
}

set conditions {SS {0.63 100} TT {0.70 25} FF {0.77 0}}
lassign [dict get $conditions $corner] voltage temperature
foreach timing {ocv nominal} {
    foreach side {max min} {
        set library gypsum_pnt_${corner}_[expr {$timing eq "ocv" ? "ocv_" : ""}][expr {$side eq "max" ? "late" : "early"}]
        set channel [open $flow_dir/views/$library.lib w]
        puts $channel "library ($library) \{"
        puts $channel "  delay_model : table_lookup;"
        puts $channel "  time_unit : \"1ps\";"
        puts $channel "  capacitive_load_unit (1, ff);"
        puts $channel "  voltage_unit : \"1V\";"
        puts $channel "  current_unit : \"1mA\";"
        puts $channel "  pulling_resistance_unit : \"1kohm\";"
        foreach threshold {input_threshold_pct output_threshold_pct} {
            puts $channel "  ${threshold}_rise : 50;\n  ${threshold}_fall : 50;"
        }
        puts $channel "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;"
        puts $channel "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;"
        puts $channel "  slew_derate_from_library : 1;"
        puts $channel "  nom_process : 1;\n  nom_voltage : $voltage;\n  nom_temperature : $temperature;"
        puts $channel "  lu_table_template (constraint) \{\n    variable_1 : related_pin_transition;"
        puts $channel "    variable_2 : constrained_pin_transition;"
        puts $channel "    index_1 (\"[join $transitions ", "]\");\n    index_2 (\"[join $transitions ", "]\");\n  \}"
        puts $channel "  lu_table_template (delay) \{\n    variable_1 : input_net_transition;"
        puts $channel "    variable_2 : total_output_net_capacitance;"
        puts $channel "    index_1 (\"[join $transitions ", "]\");\n    index_2 (\"[join $loads ", "]\");\n  \}"
        dict for {bus bits} $buses {
            set high [tcl::mathfunc::max {*}$bits]
            set low [tcl::mathfunc::min {*}$bits]
            puts $channel "  type (\"$bus\") \{\n    base_type : array;\n    data_type : bit;"
            puts $channel "    bit_width : [expr {$high - $low + 1}];\n    bit_from : $high;\n    bit_to : $low;\n    downto : true;\n  \}"
        }
        puts $channel "  cell (gypsum_pnt) \{\n    area : [format %.3f $area];\n    is_macro_cell : true;"
        foreach name $singles {
            puts -nonewline $channel [pin_group $name "    "]
        }
        dict for {bus bits} $buses {
            set direction [expr {"$bus\[[lindex $bits 0]\]" in $data_ports ? "input" : "output"}]
            puts $channel "    bus (\"$bus\") \{\n      bus_type : \"$bus\";\n      direction : $direction;"
            foreach bit [lsort -integer -decreasing $bits] {
                puts -nonewline $channel [pin_group "$bus\[$bit\]" "      "]
            }
            puts $channel "    \}"
        }
        puts $channel "  \}\n\}"
        close $channel
    }
}
