source flow/setup.tcl

read_db $flow_dir/final.odb
set view $flow_dir/views/gypsum_pnt
file mkdir $flow_dir/views $flow_dir/model
set ::clock_tree_built 1

proc copy_replacing {source target pattern replacement {count 1}} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    if {[regsub -all $pattern $text $replacement text] != $count} {
        error "$source: the pattern $pattern must match $count times"
    }
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}

proc read_checked_sdc {file} {
    tee -variable messages [list read_sdc $file]
    if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages warning]} {
        error "$file: $warning"
    }
}

# mode constraints
# A parent has neither the block's Tcl nor the sign-off helper that puts each
# port budget at the register nearest the mean clock arrival, so every mode
# is written out as the timer holds it after reading, from a session of its
# own on the SS parasitics with the tree propagated.
if {[info exists ::env(VIEW_MODE)]} {
    set view_mode $::env(VIEW_MODE)
    read_libraries SS
    read_spef ${view}_SS.spef
    read_mode_sdc $view_mode
    write_sdc -no_timestamp -digits 4 $flow_dir/model/gypsum_pnt_$view_mode.sdc

    # The netlist has no supply ports, so the load that the constraints put
    # on every port is taken off VDD and VSS.
    copy_replacing $flow_dir/model/gypsum_pnt_$view_mode.sdc ${view}_$view_mode.sdc \
        {(?n)^set_load [^\n]*\[get_ports \{(VDD|VSS)\}\]\n} "" 2
    puts "views $view_mode: [expr {[clock seconds] - $stage_start}] s"
    exit
}

set corner $::env(VIEW_CORNER)
read_libraries $corner

if {![info exists ::env(VIEW_MODEL)]} {
    # parasitics
    # The kit has one set of extraction rules, so the SPEF of every corner
    # holds the same parasitics.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef ${view}_$corner.spef

    if {$corner eq "SS"} {
        # abstract
        # Every layer with a shape is obstructed over the block. M9 carries
        # only the supply straps, which are the pins, so its obstruction is
        # taken out to leave them open to the bumps.
        write_abstract_lef -bloat_occupied_layers $flow_dir/model/gypsum_pnt.lef
        copy_replacing $flow_dir/model/gypsum_pnt.lef $view.lef {\n    LAYER M9 ;\n(?:     RECT [^\n]*\n)+} "\n"

        file copy -force $flow_dir/final.v $view.v
        file copy -force $flow_dir/final.gds $view.gds
    }
    puts "views $corner: [expr {[clock seconds] - $stage_start}] s"
    exit
}

# timing model
source flow/timing_model.tcl
puts "views $corner model: [expr {[clock seconds] - $stage_start}] s"
