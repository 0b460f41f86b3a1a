sta::set_thread_count 4

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set check $::env(CHECK_DIR)
set side $::env(CHECK_SIDE)

# A warning while reading the constraints is how a name that matches
# nothing shows, so it stops the check.
proc read_checked_sdc {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error "$file: $message"
    }
    if {[regexp -line {^Warning.*$} $messages warning]} {
        error "$file: $warning"
    }
}

# kit views of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$master.lib
}

if {$side eq "constraints"} {
    read_verilog $views/gypsum_pnt.v
    link_design gypsum_pnt
    read_checked_sdc $views/gypsum_pnt_$::env(CHECK_MODE).sdc
    puts "constraints $::env(CHECK_MODE): read"
    exit
}

source $check/budgets.tcl
if {$side eq "flat"} {
    read_verilog $views/gypsum_pnt.v
    link_design gypsum_pnt
    read_spef $views/gypsum_pnt_$corner.spef
    read_checked_sdc $views/gypsum_pnt_func.sdc
} else {
    # the late library for setup, the early one for hold
    set model [expr {$side eq "parent" ? "gypsum_pnt_${corner}_ocv" : "gypsum_pnt_$corner"}]
    read_liberty -max $views/${model}_late.lib
    read_liberty -min $views/${model}_early.lib
    read_verilog $check/parent.v
    link_design gypsum_pnt_parent
    read_checked_sdc $check/${side}_$corner.sdc
}

proc write_slacks {result prefix} {
    global budget_ports reference_pins side

    # port slacks
    # The worst slack through a port pin is that of its worst path, since
    # every path from a budgeted input or to a budgeted output passes the pin.
    foreach name $budget_ports {
        set port [get_ports $name]
        puts $result "$prefix $name [get_property $port slack_max] [get_property $port slack_min]"
    }

    # reference registers
    # Each budget counts from the clock at one register, its late arrival for
    # a -max delay and its early one for a -min delay, inputs and outputs alike.
    if {$side eq "flat"} {
        foreach name $reference_pins {
            set pin [get_pins $name]
            puts $result "${prefix}_reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
        }
    }
}

set result [open $check/${side}_$corner.txt w]
write_slacks $result port

# The nominal model is compared with the flat netlist timed without the
# derates.
if {$side eq "flat"} {
    unset_timing_derate
    write_slacks $result nominal
}
close $result
