set signoff_dir $::env(POWER_SIGNOFF)
set limits_file $::env(POWER_LIMITS)
set out_dir $::env(POWER_OUT)
set corners {SS TT FF}
set threshold_pct 95.0
set ir_scale 1.25
set ir_limit_pct 3.0

source [file join [file dirname [info script]] corner_sessions.tcl]

proc mw {watts} {
    format %.3f [expr {$watts * 1e3}]
}

# driver, one openroad session a corner
# Several corners loaded in one session mix their views, so each corner is
# computed in a session of its own and the table is written only when all
# of them have passed.
if {![info exists ::env(POWER_CORNER)]} {
    file mkdir $out_dir
    set table_file $out_dir/corners.tsv
    set ir_file $out_dir/ir_drop.tsv
    file delete -force $table_file $ir_file
    set report [read [open [require $signoff_dir/report.json]]]

    run_corner_sessions POWER_CORNER $corners $out_dir power_corners

    set table [open $table_file.new w]
    puts $table [join {corner group internal_mw switching_mw leakage_mw sram_mw total_mw share_pct} \t]
    foreach corner $corners {
        set rows [open $out_dir/$corner.tsv]
        puts -nonewline $table [read $rows]
        close $rows
    }
    close $table

    # TT against the sign-off's own figure
    if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> signoff_mw]} {
        error "no power_mw in $signoff_dir/report.json"
    }
    set rows [open $out_dir/TT.tsv]
    regexp -line {^TT\ttotal\t(?:\S+\t){4}(\S+)} [read $rows] -> tt_mw
    close $rows
    puts [format "TT total %.3f mW, sign-off %.3f mW, difference %+.2f%%" \
        $tt_mw $signoff_mw [expr {100.0 * ($tt_mw - $signoff_mw) / $signoff_mw}]]

    # static drop, scaled with current from the sign-off's TT figure
    set ir [open $ir_file.new w]
    puts $ir [join {rail signoff_tt_pct scale scaled_pct limit_pct margin_pct} \t]
    set rails 0
    foreach {-> rail drop} [regexp -all -inline {"name":\s*"drop/(\w+)",\s*"status":\s*"\w+",\s*"text":\s*"([0-9.]+) %} $report] {
        set scaled [expr {$drop * $ir_scale}]
        puts $ir [join [list $rail $drop $ir_scale [format %.3f $scaled] $ir_limit_pct \
            [format %.3f [expr {$ir_limit_pct - $scaled}]]] \t]
        incr rails
    }
    close $ir
    if {$rails < 2} {
        file delete $table_file.new $ir_file.new
        error "expected the drop of VDD and VSS in $signoff_dir/report.json, found $rails rails"
    }

    file rename -force $table_file.new $table_file
    file rename -force $ir_file.new $ir_file
    puts [read [open $table_file]]
    puts [read [open $ir_file]]
    exit 0
}

# one corner
set corner $::env(POWER_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set start [clock seconds]

set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
set macro_libraries [lsort [glob -nocomplain $signoff_dir/power/macro*.lib]]
if {![llength $macro_libraries]} {
    error "no macro power models in $signoff_dir/power"
}
foreach path [list {*}$libraries {*}$macro_libraries] {
    require $path
}
set database [require $signoff_dir/layout/final.odb]
set spef [require $signoff_dir/parasitics/$corner.spef]
set ports_sdc [require $signoff_dir/power/ports.sdc]
set mode_sdc [require $signoff_dir/power/mode.sdc]
set activity [require $signoff_dir/activity/activity.tcl]

# SRAM figures per macro master
set sram_mw {}
foreach line [split [read [open [require $limits_file]]] \n] {
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
        dict set sram_mw $master $value
    }
}

# views
suppress_message STA 1212
foreach path [list {*}$libraries {*}$macro_libraries] {
    read_liberty $path
}
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
namespace eval ::so {}
source $activity
puts "views read: [expr {[clock seconds] - $start}] s"

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macro_masters [$master getName] 1
    }
}
foreach master [dict keys $macro_masters] {
    if {![dict exists $sram_mw $master]} {
        error "no SRAM figure for $master in $limits_file"
    }
}

# annotation, counted as the sign-off counts it
set pins 0
set annotated 0
set instances [sta::network_leaf_instances]
foreach inst $instances {
    set has_liberty [expr {[$inst liberty_cell] ne "NULL"}]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {!$has_liberty} {
            error "no Liberty cell for [get_full_name $inst] ([get_property $inst ref_name])"
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        }
    }
}
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "annotated: %d of %d pins, %.2f%%" $annotated $pins $annotated_pct]
if {$annotated_pct < $threshold_pct} {
    error [format "only %.2f%% of pins annotated, at least %.0f%% needed" $annotated_pct $threshold_pct]
}

# registers and their clock pins
set register_cells [all_registers -cells]
set registers {}
foreach inst $register_cells {
    dict set registers [get_full_name $inst] 1
}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

# clock network
# Every cell reached from a clock port through combinational cells and clock
# gates belongs to it, up to the register and macro clock pins.
set clock_ports {}
foreach line [split [read [open $mode_sdc]] \n] {
    if {[regexp {^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]} $line -> port]} {
        lappend clock_ports $port
    }
}
if {![llength $clock_ports]} {
    error "no clock ports in $mode_sdc"
}
set clock_network {}
set nets [get_nets $clock_ports]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set inst [$pin instance]
            set name [get_full_name $inst]
            if {[dict exists $clock_network $name] || [dict exists $registers $name] ||
                [dict exists $macro_masters [get_property $inst ref_name]]} {
                continue
            }
            dict set clock_network $name 1
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                if {[$output net] ne "NULL"} {
                    lappend next [$output net]
                }
            }
        }
    }
    set nets $next
}
puts "clock network: [dict size $clock_network] cells from [join $clock_ports {, }]"

# power by group
set groups {macros clock_network register_clock_pins registers combinational}
foreach group $groups {
    dict set sums $group {0.0 0.0 0.0 0.0}
}
set scene [sta::cmd_scene]
foreach inst $instances {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[dict exists $macro_masters $master]} {
        set group macros
        set sram [expr {[dict get $sram_mw $master] * 1e-3}]
    } elseif {[dict exists $clock_network $name]} {
        set group clock_network
        set sram 0.0
    } elseif {[dict exists $registers $name]} {
        set group registers
        set sram 0.0
    } else {
        set group combinational
        set sram 0.0
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    lassign [dict get $sums $group] sum_internal sum_switching sum_leakage sum_sram
    dict set sums $group [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}] [expr {$sum_sram + $sram}]]
}

# register clock pins
# Liberty gives no power per pin, so the registers are computed again with
# every pin but the clock at zero transitions (duty kept for the when
# conditions). What is left of their internal power is drawn at the clock
# pin. This runs last, because it overwrites the workload's activity. The
# duties are read before the first change, since every read after a change
# propagates the activity of the whole design again.
set data_pins {}
foreach inst $register_cells {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [dict exists $register_clock_pins [get_full_name $pin]]} {
            continue
        }
        lappend data_pins $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $data_pins {
    sta::set_power_pin_activity $pin 0 $duty
}
set clock_pin_internal 0.0
foreach inst $register_cells {
    set clock_pin_internal [expr {$clock_pin_internal + [lindex [sta::instance_power $inst $scene] 0]}]
}
lassign [dict get $sums registers] internal switching leakage sram
dict set sums registers [list [expr {$internal - $clock_pin_internal}] $switching $leakage $sram]
dict set sums register_clock_pins [list $clock_pin_internal 0.0 0.0 0.0]

# rows for the driver
set total {0.0 0.0 0.0 0.0}
foreach group $groups {
    set added {}
    foreach sum $total part [dict get $sums $group] {
        lappend added [expr {$sum + $part}]
    }
    set total $added
}
set total_w [expr [join $total +]]
set rows [open $out_dir/$corner.tsv.new w]
foreach group [list {*}$groups total] {
    set parts [expr {$group eq "total" ? $total : [dict get $sums $group]}]
    set group_w [expr [join $parts +]]
    set row [list $corner $group]
    foreach part $parts {
        lappend row [mw $part]
    }
    lappend row [mw $group_w] [format %.1f [expr {100.0 * $group_w / $total_w}]]
    puts $rows [join $row \t]
}
close $rows
file rename -force $out_dir/$corner.tsv.new $out_dir/$corner.tsv
puts "corner $corner: [expr {[clock seconds] - $start}] s"
