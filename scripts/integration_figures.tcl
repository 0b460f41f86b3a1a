set flow_dir $::env(INTEGRATION_FLOW)
set out_dir $::env(INTEGRATION_OUT)
set corners {SS TT FF}
set crossing_clocks {clk clk_axil}
set budget_clocks {clk clk_axil tck}

source [file join [file dirname [info script]] corner_sessions.tcl]

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# driver, one openroad session a corner
# With several corners in one session the clock latencies of the corners
# mix, so each corner reads the database and its SPEF in a session of its own.
if {![info exists ::env(INTEGRATION_CORNER)]} {
    set start [clock seconds]
    file mkdir $out_dir
    foreach file {pins crossings resets port_budgets} {
        file delete -force $out_dir/$file.txt
    }
    run_corner_sessions INTEGRATION_CORNER $corners $out_dir integration_figures

    # rows of every corner, by kind
    set rows {}
    foreach corner $corners {
        set channel [open $out_dir/$corner.tsv]
        foreach line [split [read $channel] \n] {
            if {$line ne ""} {
                dict lappend rows [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
            }
        }
        close $channel
    }
    foreach kind {pin shape crossing worst margin reset chosen arrival mean} {
        if {![dict exists $rows $kind]} {
            error "no $kind rows in $out_dir/*.tsv"
        }
    }

    # reStructuredText simple table, a heading of one or more lines
    proc table {headings rows} {
        set headings [lmap heading $headings { split $heading \n }]
        set depth [tcl::mathfunc::max {*}[lmap heading $headings { llength $heading }]]
        set widths [lmap heading $headings { tcl::mathfunc::max {*}[lmap part $heading { string length $part }] }]
        foreach row $rows {
            set index 0
            foreach cell $row {
                lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
                incr index
            }
        }
        set heading_rows {}
        for {set line 0} {$line < $depth} {incr line} {
            lappend heading_rows [lmap heading $headings { lindex $heading $line }]
        }
        set rule [join [lmap width $widths { string repeat = $width }] "  "]
        set lines {}
        foreach row [list {*}$heading_rows {*}$rows] {
            set cells {}
            foreach cell $row width $widths {
                lappend cells [format %-*s $width $cell]
            }
            lappend lines [string trimright [join $cells "  "]]
        }
        set text [join [list $rule {*}[lrange $lines 0 $depth-1] $rule {*}[lrange $lines $depth end] $rule] \n]
        return $text\n
    }

    proc write_text {file text} {
        set channel [open $file.new w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $file.new $file
    }

    # pins
    set text [table {edge pins layer count {position (um)}} [dict get $rows pin]]
    append text \n [table {layer {width (um)} {depth (um)} pins} [dict get $rows shape]]
    write_text $out_dir/pins.txt $text

    # clock crossings, func mode
    set slacks {}
    set lines {}
    foreach row [dict get $rows crossing] {
        lassign $row corner from to check slack uncertainty startpoint endpoint
        dict set slacks $corner "$from $to $check" $slack
        lappend lines [list $corner "$from to $to" $check $slack $uncertainty "``$startpoint``" "``$endpoint``"]
    }
    set summary {}
    foreach row [dict get $rows margin] {
        lassign $row corner late late_check early early_check
        set checks [dict get $slacks $corner]
        lappend summary [list $corner [dict get $checks "clk clk_axil setup"] [dict get $checks "clk clk_axil hold"] \
            [dict get $checks "clk_axil clk setup"] [dict get $checks "clk_axil clk hold"] $late $early]
    }
    set text [table [list corner "clk to clk_axil\nsetup" "clk to clk_axil\nhold" "clk_axil to clk\nsetup" \
        "clk_axil to clk\nhold" "clk_axil\nlate" "clk_axil\nearly"] $summary]
    append text \n [table {corner crossing check {slack (ps)} {uncertainty (ps)} startpoint endpoint} $lines]
    append text \n [table {corner {clk_axil late (ps)} {limited by} {clk_axil early (ps)} {limited by}} \
        [dict get $rows margin]]
    append text \n [table {corner {worst setup, every path (ps)} {worst hold, every path (ps)}} [dict get $rows worst]]
    write_text $out_dir/crossings.txt $text

    # resets, func mode
    set clears {}
    set lines {}
    foreach row [dict get $rows reset] {
        lassign $row corner port bound endpoints clear_slack clear_end other_slack other_end
        dict set clears $port bound $bound
        dict set clears $port $corner $clear_slack
        lappend lines [list "``$port``" $corner $bound $endpoints $clear_slack "``$clear_end``" $other_slack \
            [expr {$other_end eq "" ? "\\-" : "``$other_end``"}]]
    }
    set summary {}
    dict for {port values} $clears {
        lappend summary [list "``$port``" [dict get $values bound] {*}[lmap corner $corners { dict get $values $corner }]]
    }
    set text [table [list reset "bound (ps)" {*}$corners] $summary]
    append text \n [table {reset corner {bound (ps)} endpoints {clear slack (ps)} {worst clear} {other slack (ps)} \
        {worst other endpoint}} $lines]
    write_text $out_dir/resets.txt $text

    # port budget reference registers
    # The hand-off constraints are written at SS, so they name the register
    # chosen there, and its arrival is read at every corner.
    set arrivals {}
    foreach row [dict get $rows arrival] {
        lassign $row corner clock pin late early
        dict set arrivals $corner $clock $pin "$late, $early"
    }
    set lines {}
    foreach row [dict get $rows chosen] {
        lassign $row chosen_corner clock pin
        if {$chosen_corner ne "SS"} {
            continue
        }
        set line [list $clock "``$pin``"]
        foreach corner $corners {
            if {![dict exists $arrivals $corner $clock $pin]} {
                error "no $corner arrival of $pin"
            }
            lappend line [dict get $arrivals $corner $clock $pin]
        }
        lappend lines $line
    }
    set text [table [list clock "reference register clock pin,\nchosen at SS" {*}$corners] $lines]

    set lines {}
    foreach row [dict get $rows chosen] {
        lassign $row corner clock pin
        lappend lines [list $clock $corner "``$pin``" [dict get $arrivals $corner $clock $pin]]
    }
    append text \n [table {clock corner {reference register chosen at the corner} {late, early (ps)}} $lines]

    set means {}
    foreach row [dict get $rows mean] {
        lassign $row corner clock value
        dict set means $clock $corner $value
    }
    set lines {}
    dict for {clock values} $means {
        lappend lines [list $clock {*}[lmap corner $corners { dict get $values $corner }]]
    }
    append text \n [table [list clock {*}[lmap corner $corners { string cat "mean $corner (ps)" }]] $lines]
    write_text $out_dir/port_budgets.txt $text

    foreach file {pins crossings resets port_budgets} {
        puts "== $out_dir/$file.txt"
        puts [read [open $out_dir/$file.txt]]
    }
    puts "integration_figures: [expr {[clock seconds] - $start}] s"
    exit 0
}

# one corner
set corner $::env(INTEGRATION_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set start [clock seconds]
set rows {}

set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    lappend libraries $platform/lib/NLDM/$master.lib
}
foreach path [list {*}$libraries $flow_dir/final.odb $flow_dir/views/gypsum_pnt_$corner.spef] {
    require $path
}

# views
source $platform/liberty_suppressions.tcl
foreach path $libraries {
    read_liberty $path
}
read_db $flow_dir/final.odb
read_spef $flow_dir/views/gypsum_pnt_$corner.spef
puts "views read: [expr {[clock seconds] - $start}] s"

# pins, from the database
# Along the north and south edges the pins are listed from west to east,
# along the west and east edges from north to south, which is why those
# two sort on the negated y.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pins {}
    set shapes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
        if {[llength $boxes] != 1} {
            error "[$bterm getName] has [llength $boxes] pin shapes"
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == [$die xMin]} {
            set edge west
            set position [expr {-([$box yMin] + [$box yMax]) / 2}]
            set width [$box getDY]
            set depth [$box getDX]
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set position [expr {-([$box yMin] + [$box yMax]) / 2}]
            set width [$box getDY]
            set depth [$box getDX]
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
            set position [expr {([$box xMin] + [$box xMax]) / 2}]
            set width [$box getDX]
            set depth [$box getDY]
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
            set position [expr {([$box xMin] + [$box xMax]) / 2}]
            set width [$box getDX]
            set depth [$box getDY]
        } else {
            error "[$bterm getName] is not on the die edge"
        }
        dict lappend pins $edge [list $position [$bterm getName] $layer]
        dict incr shapes [list $layer [format %.3f [expr {double($width) / $units}]] \
            [format %.3f [expr {double($depth) / $units}]]]
    }
    dict for {shape count} $shapes {
        lappend rows [list shape {*}$shape $count]
    }

    # Names are grouped by the word before their first underscore, and
    # neighbouring groups of fewer than 8 pins share a row. A row that holds
    # every port of its group is written as a wildcard, and a run of bus bits
    # as a range in the order along the edge.
    proc group_of {name} {
        lindex [split $name _] 0
    }
    set group_size {}
    dict for {edge list} $pins {
        foreach pin $list {
            dict incr group_size [group_of [lindex $pin 1]]
        }
    }

    proc compress {names} {
        set words {}
        set base ""
        foreach name $names {
            if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
                if {$bus eq $base && abs($bit - $last) == 1 && ($step == 0 || $bit - $last == $step)} {
                    set step [expr {$bit - $last}]
                    set last $bit
                    lset words end [list $bus $first $last]
                    continue
                }
                set base $bus
                set first $bit
                set last $bit
                set step 0
                lappend words [list $bus $first $last]
            } else {
                set base ""
                lappend words [list $name]
            }
        }
        lmap word $words {
            if {[llength $word] == 1} {
                string cat `` [lindex $word 0] ``
            } elseif {[lindex $word 1] == [lindex $word 2]} {
                string cat `` [lindex $word 0] \[ [lindex $word 1] \] ``
            } else {
                string cat `` [lindex $word 0] \[ [lindex $word 1] : [lindex $word 2] \] ``
            }
        }
    }

    foreach edge {north south west east} {
        if {![dict exists $pins $edge]} {
            lappend rows [list pin $edge none "\\-" 0 "\\-"]
            continue
        }
        set runs {}
        foreach pin [lsort -integer -index 0 [dict get $pins $edge]] {
            lassign $pin position name layer
            set group [group_of $name]
            set last [lindex $runs end]
            if {[llength $runs] && [lindex $last 0] eq $group && [lindex $last 1] eq $layer} {
                lset runs end 2 [list {*}[lindex $last 2] [list $position $name]]
            } else {
                lappend runs [list $group $layer [list [list $position $name]]]
            }
        }
        set merged {}
        foreach run $runs {
            lassign $run group layer members
            set last [lindex $merged end]
            if {[llength $merged] && [llength $members] < 8 && [llength [lindex $last 2]] < 8 &&
                [lindex $last 1] eq $layer} {
                lset merged end 0 [list {*}[lindex $last 0] $group]
                lset merged end 2 [list {*}[lindex $last 2] {*}$members]
            } else {
                lappend merged [list [list $group] $layer $members]
            }
        }
        set axis [expr {$edge in {north south} ? "x" : "y"}]
        foreach run $merged {
            lassign $run groups layer members
            set names [lmap member $members { lindex $member 1 }]
            set group [lindex $groups 0]
            if {[llength [lsort -unique $groups]] == 1 && [llength $names] > 1 &&
                [llength $names] == [dict get $group_size $group] && [string match *_* [lindex $names 0]]} {
                set listed "``${group}_*``"
            } else {
                set listed [join [compress $names] ", "]
            }
            set first [format %.3f [expr {abs([lindex $members 0 0]) / double($units)}]]
            set last [format %.3f [expr {abs([lindex $members end 0]) / double($units)}]]
            set span [expr {[llength $members] == 1 ? "$axis $first" : "$axis $first to $last"}]
            lappend rows [list pin $edge $listed $layer [llength $members] $span]
        }
    }
}

# func constraints on the routed tree
# at_mean_arrival puts each port budget at the register nearest the mean
# clock arrival only once the tree is marked as built. The checks are those
# of sign-off, with recovery and gated clock checks on.
set ::clock_tree_built 1
tee -variable messages [list read_sdc constraints/func.sdc]
if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages warning]} {
    error "constraints/func.sdc: $warning"
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ps
puts "constraints read: [expr {[clock seconds] - $start}] s"

# The figures are read from the path report, which gives the clock
# uncertainty and a path delay bound on lines of their own.
proc path_text {end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    if {![string match "*data required time*" $text]} {
        error "cannot read the path report of [get_full_name [$end pin]]"
    }
    return $text
}

proc register_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    get_full_name [$pin instance]
}

proc worst {ends} {
    if {![llength $ends]} {
        return ""
    }
    lindex [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]] 0 1
}

# clock crossings
# Every path group is searched, so a recovery or gating check between the
# two clocks counts as well as a setup or hold check.
foreach from $crossing_clocks {
    foreach to $crossing_clocks {
        if {$from eq $to} {
            continue
        }
        foreach {side check} {max setup min hold} {
            set end [worst [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]]
            if {$end eq ""} {
                error "no $check path from $from to $to"
            }
            if {![regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+(?:inter-)?clock uncertainty$} [path_text $end] -> value]} {
                error "no clock uncertainty on the $check path from $from to $to"
            }
            set uncertainty [format %.1f [expr {abs($value)}]]
            set slack [ps [$end slack]]
            dict set crossing $from,$to,$check $slack
            lappend rows [list crossing $corner $from $to $check $slack $uncertainty \
                [register_name [get_property $end startpoint]] [get_full_name [$end pin]]]
        }
    }
}

lappend rows [list worst $corner [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]

# A late clk_axil edge takes its skew from the hold of the paths into
# clk_axil and the setup of the paths out of it, an early one from the other
# two checks.
set late [lsort -real -index 0 [list [list [dict get $crossing clk,clk_axil,hold] "clk to clk_axil hold"] \
    [list [dict get $crossing clk_axil,clk,setup] "clk_axil to clk setup"]]]
set early [lsort -real -index 0 [list [list [dict get $crossing clk,clk_axil,setup] "clk to clk_axil setup"] \
    [list [dict get $crossing clk_axil,clk,hold] "clk_axil to clk hold"]]]
lappend rows [list margin $corner {*}[lindex $late 0] {*}[lindex $early 0]]

# resets
# The reset ports are the inputs that reach an asynchronous set or clear.
set reset_ports {}
foreach pin [get_fanin -to [all_registers -async_pins] -flat -startpoints_only] {
    set port [get_ports -quiet [get_full_name $pin]]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        lappend reset_ports [get_full_name $port]
    }
}
set reset_ports [lsort -unique $reset_ports]
if {![llength $reset_ports]} {
    error "no input port reaches an asynchronous set or clear"
}
foreach port $reset_ports {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "no timed path from $port"
    }
    set clears {}
    set others {}
    foreach end $ends {
        if {[$end check_role] eq "recovery"} {
            lappend clears $end
        } else {
            lappend others $end
        }
    }
    set clear [worst $clears]
    if {$clear eq ""} {
        error "no recovery check from $port"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+max_delay$} [path_text $clear] -> bound]} {
        error "no path delay bound from $port"
    }
    set other [worst $others]
    set other_slack [expr {$other eq "" ? "\\-" : [ps [$other slack]]}]
    set other_end [expr {$other eq "" ? "" : [get_full_name [$other pin]]}]
    lappend rows [list reset $corner $port [format %.0f $bound] [llength $ends] [ps [$clear slack]] \
        [get_full_name [$clear pin]] $other_slack $other_end]
}

# port budget reference registers
# at_mean_arrival keeps the register that it chose for each clock. The
# rising arrival at every register of the clock is written, so that the
# driver can read the register chosen at SS at each corner.
foreach clock $budget_clocks {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        error "the constraints chose [llength $chosen] reference registers for $clock"
    }
    lappend rows [list chosen $corner $clock [string range [lindex $chosen 0] [string length $clock,] end]]

    set mean [mean_clock_arrival $clock]
    if {$mean == 0.0} {
        error "no propagated arrival of $clock"
    }
    lappend rows [list mean $corner $clock [format %.1f $mean]]

    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend rows [list arrival $corner $clock [get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]] \
            [format %.1f [get_property $pin arrival_min_rise]]]
    }
}

set channel [open $out_dir/$corner.tsv.new w]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
file rename -force $out_dir/$corner.tsv.new $out_dir/$corner.tsv
puts "corner $corner: [expr {[clock seconds] - $start}] s"
