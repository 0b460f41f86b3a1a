set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
}
file mkdir $flow_dir/reports

set stage_start [clock seconds]

# Four threads everywhere, so that two runs of a stage give the same database.
set_thread_count 4

# kit views
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set cell_lefs {}
foreach flavor {L R SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $platform/lef/$master.lef
}

# With two corners, the slow one comes first, so that a report without
# -corner shows setup at SS.
proc read_libraries {{corners SS}} {
    global platform macro_masters
    source $platform/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt {LVT RVT SLVT} {
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        }
        # the macros have a typical view only, which the constraints derate
        foreach master $macro_masters {
            read_liberty {*}$option $platform/lib/NLDM/$master.lib
        }
    }
}

# The cells that synthesis also keeps out, and the flop without a scan twin.
# Scan flops and clock gates stay free, so that repair can size them.
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
}

proc set_wire_parasitics {} {
    global platform
    source $platform/setRC.tcl
    # the platform's clock estimate is 51 ohm/um, far above the M5 that the tree uses
    set_wire_rc -clock -layer M5
}

# Read one mode's constraints and stop on any warning, which is how a name
# that matches nothing shows.
proc read_mode_sdc {mode} {
    tee -variable messages [list read_sdc constraints/$mode.sdc]
    if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages warning]} {
        error "constraints/$mode.sdc: $warning"
    }
}

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1
# by case analysis, and leaves the registers behind it unclocked without a
# warning: every gate in shift mode, and the collars' compare gates in mbist
# mode. Those pins are set to don't-care, so that the gates pass the clock as
# they do in silicon. The pins themselves then show as unconstrained, which
# check_constrained excuses for them alone.
set opened_gate_pins {}
proc open_held_clock_gates {} {
    global opened_gate_pins
    set held {}
    foreach cell [get_cells -hierarchical -filter {ref_name =~ ICG*}] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
                lappend held $pin
                lappend opened_gate_pins [get_full_name $pin]
            }
        }
    }
    if {[llength $held]} {
        set_logic_dc $held
    }
    puts "open_held_clock_gates: [llength $held] pins"
}

# Stop on unconstrained endpoints, unclocked registers, missing port delays
# and the rest that check_setup reports.
proc check_constrained {mode} {
    global flow_dir opened_gate_pins
    set file $flow_dir/reports/check_setup_$mode.txt
    tee -file $file [list check_setup -verbose]
    set report [open $file]
    set text [read $report]
    close $report
    set heading ""
    set problems {}
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} {
            continue
        }
        if {[regexp {^\[WARNING STA-1521\] .* on pin (.*)\.$} $line -> pin] && $pin in $opened_gate_pins} {
            continue
        }
        if {[regexp {^  (\S.*)$} $line -> name]} {
            if {![string match unconstrained* $heading] || $name ni $opened_gate_pins} {
                lappend problems "$heading: $name"
            }
        } elseif {[string trim $line] ne ""} {
            lappend problems $line
        }
    }
    if {[llength $problems]} {
        error "$mode: [llength $problems] problems, [lindex $problems 0] first"
    }
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not connected, [lindex $open 0] first"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "$name is not fixed in place"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
}

proc save_stage {name} {
    global flow_dir stage_start
    write_db $flow_dir/$name.odb
    puts "stage $name: [expr {[clock seconds] - $stage_start}] s"
}
