source flow/setup.tcl

set views $::env(VIEWS_DIR)
set routed_def $::env(ROUTED_DEF)
set problems {}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}
read_lef -library $views/gypsum_pnt.lef
read_def $routed_def

set master [[ord::get_db] findMaster gypsum_pnt]
set block [ord::get_db_block]
set die [$block getDieArea]

proc edge_of {box xmax ymax} {
    set edges {}
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == $xmax} { lappend edges east }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box yMax] == $ymax} { lappend edges north }
    return [join $edges +]
}

proc shapes {boxes xmax ymax} {
    set found {}
    foreach box $boxes {
        lappend found [list [[$box getTechLayer] getName] [edge_of $box $xmax $ymax] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $found]
}

# outline
if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend problems "the routed die does not start at the origin"
}
set width [$master getWidth]
set height [$master getHeight]
if {$width != [$die xMax] || $height != [$die yMax]} {
    lappend problems "abstract is $width x $height, routed die [$die xMax] x [$die yMax]"
}

# pins against the routed DEF
set routed {}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    dict set routed [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [shapes $boxes [$die xMax] [$die yMax]]]
}
set abstract {}
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    dict set abstract [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [shapes $boxes $width $height]]
}
set compared 0
dict for {name pin} $routed {
    if {![dict exists $abstract $name]} {
        lappend problems "$name: missing from the abstract"
        continue
    }
    if {[dict get $abstract $name] ne $pin} {
        lappend problems "$name: routed [lrange $pin 0 1] [lindex $pin 2 0], abstract [lrange [dict get $abstract $name] 0 1] [lindex [dict get $abstract $name] 2 0]"
    }
    incr compared
}
dict for {name pin} $abstract {
    if {![dict exists $routed $name]} {
        lappend problems "$name: in the abstract only"
    }
}

# layers and edges
# Pins on the west edge are on M4 and those on the north and south edges on
# M5, as the floorplan places them. The supplies are the M9 straps.
set edge_layer {west M4 north M5 south M5}
set supply_shapes 0
dict for {name pin} $abstract {
    lassign $pin type direction shapes
    foreach shape $shapes {
        lassign $shape layer edge
        if {$type in {POWER GROUND}} {
            if {$layer ne "M9"} {
                lappend problems "$name: supply shape on $layer"
            }
            incr supply_shapes
        } elseif {![dict exists $edge_layer $edge] || [dict get $edge_layer $edge] ne $layer} {
            lappend problems "$name: $layer on edge '$edge'"
        }
    }
}
foreach supply {VDD VSS} {
    if {![dict exists $abstract $supply]} {
        lappend problems "$supply: no supply pin"
    }
}

# obstructions
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [[$block getCoreArea] xMin] && [$box yMin] <= [[$block getCoreArea] yMin] &&
        [$box xMax] >= [[$block getCoreArea] xMax] && [$box yMax] >= [[$block getCoreArea] yMax]} {
        lappend covered $layer
    }
    if {$layer eq "M9"} {
        lappend problems "M9 is obstructed over the supply pins"
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {$layer ni $covered} {
        lappend problems "$layer is not obstructed over the core"
    }
}

puts "abstract: $compared pins compared with the routed DEF, $supply_shapes supply shapes, obstructed over the core: [lsort -unique $covered]"
foreach problem $problems {
    puts "abstract: $problem"
}
if {[llength $problems]} {
    error "abstract: [llength $problems] problems"
}
puts "abstract: pass"
