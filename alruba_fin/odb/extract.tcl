# OpenRCX extraction of a routed database at one corner
package require json

set handle [open $::env(ALRUBA_ARGS)]
set ::job [json::json2dict [read $handle]]
close $handle
proc arg {key} { dict get $::job $key }

read_db [arg database]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The flow's set_layer_rc leaves its own via resistance in the database, so
# the technology LEF's figures are put back.
dict for {layer ohms} [arg cut_ohms] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} { error "cut layer $layer is not in the technology" }
    $found setResistance $ohms
}

# The view is extracted (as it is), grounded (fill as grounded metal) or
# metal (grounded fill and the via metal that lies off the nets' wires).
set view [arg fill]
if {$view ni {extracted grounded metal}} { error "unknown extraction view $view" }

# Fill as grounded metal: each fill shape becomes special wiring of the first
# ground net, which OpenRCX takes as a grounded neighbour.
set fills [$block getFills]
if {$view in {grounded metal} && [llength $fills] > 0} {
    set ground NULL
    foreach net [$block getNets] {
        if {[$net getSigType] eq "GROUND"} {
            set ground $net
            break
        }
    }
    if {$ground eq "NULL"} { error "no ground net to hold the fill" }
    set wire [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
        set rect [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
        odb::dbFill_destroy $fill
    }
}
puts "fill shapes: [llength $fills] ($view)"

# Rectangles of pieces left after cutting every cover out of them
proc subtract {pieces covers} {
    foreach cover $covers {
        lassign $cover cx1 cy1 cx2 cy2
        set kept {}
        foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
                lappend kept $piece
                continue
            }
            if {$cy1 > $y1} { lappend kept [list $x1 $y1 $x2 $cy1] }
            if {$cy2 < $y2} { lappend kept [list $x1 $cy2 $x2 $y2] }
            set low [expr {max($y1, $cy1)}]
            set high [expr {min($y2, $cy2)}]
            if {$cx1 > $x1} { lappend kept [list $x1 $low $cx1 $high] }
            if {$cx2 < $x2} { lappend kept [list $cx2 $low $x2 $high] }
        }
        set pieces $kept
        if {![llength $pieces]} { break }
    }
    return $pieces
}

# OpenRCX gives a via master's metal no capacitance and skips RECT patches, so
# the enclosure metal that lies off a net's own wires is drawn as extra paths
# of that net. A path that touches the net's shapes joins its RC network.
# Paths have the layer's width, so a piece is drawn along the axis whose cross
# size is nearest that width, with as many side-by-side paths as fit best.
if {$view eq "metal"} {
    set started [clock milliseconds]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    set enclosures [dict create]
    set widths [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} { dict set widths [$layer getName] [$layer getWidth] }
    }
    set via_count 0
    set piece_count 0
    set area [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }

        # Segments and vias of the wire
        set covers [dict create]
        set placed {}
        set layer ""
        set last ""
        $decoder begin $wire
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            switch -- $op {
                0 - 1 - 2 - 3 {
                    set layer [[$decoder getLayer] getName]
                    set width [dict get $widths $layer]
                    set last ""
                }
                4 - 5 {
                    if {$op == 4} {
                        lassign [$decoder getPoint] x y
                        set extension [expr {$width / 2}]
                    } else {
                        lassign [$decoder getPoint_ext] x y extension
                    }
                    if {$last ne "" && ($x != [lindex $last 0] || $y != [lindex $last 1])} {
                        lassign $last lx ly lext
                        set half [expr {$width / 2}]
                        if {$y == $ly} {
                            if {$x < $lx} {
                                set rect [list [expr {$x - $extension}] [expr {$y - $half}] [expr {$lx + $lext}] [expr {$y + $half}]]
                            } else {
                                set rect [list [expr {$lx - $lext}] [expr {$y - $half}] [expr {$x + $extension}] [expr {$y + $half}]]
                            }
                        } elseif {$y < $ly} {
                            set rect [list [expr {$x - $half}] [expr {$y - $extension}] [expr {$x + $half}] [expr {$ly + $lext}]]
                        } else {
                            set rect [list [expr {$x - $half}] [expr {$ly - $lext}] [expr {$x + $half}] [expr {$y + $extension}]]
                        }
                        dict lappend covers $layer $rect
                    }
                    set last [list $x $y $extension]
                }
                6 - 7 {
                    if {$op == 6} { set master [$decoder getVia] } else { set master [$decoder getTechVia] }
                    set name [$master getName]
                    if {$last eq ""} { error "via $name of net [$net getName] has no location" }
                    if {![dict exists $enclosures $name]} {
                        set shapes {}
                        foreach which {Bottom Top} {
                            set found [$master get${which}Layer]
                            if {$found eq "NULL" || [$found getType] ne "ROUTING"} {
                                error "via $name of net [$net getName] has no [string tolower $which] metal"
                            }
                            set metal [$found getName]
                            set found 0
                            foreach box [$master getBoxes] {
                                if {[[$box getTechLayer] getName] eq $metal} {
                                    lappend shapes [list $metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                                    set found 1
                                }
                            }
                            if {!$found} { error "via $name has no enclosure on $metal" }
                        }
                        dict set enclosures $name $shapes
                    }
                    lappend placed [list $name [lindex $last 0] [lindex $last 1]]
                    set layer [[$decoder getLayer] getName]
                    set width [dict get $widths $layer]
                    set last [list [lindex $last 0] [lindex $last 1] [expr {$width / 2}]]
                }
                11 {
                    set width [[$decoder getRule] getWidth]
                }
            }
        }

        # Pin metal is in the cells' Liberty capacitance already
        if {![llength $placed]} { continue }
        foreach iterm [$net getITerms] {
            foreach pair [$iterm getGeometries] {
                lassign $pair pin_layer rect
                dict lappend covers [$pin_layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }

        # Enclosures off the wire, each area counted once
        set pieces [dict create]
        foreach item $placed {
            lassign $item name x y
            incr via_count
            foreach shape [dict get $enclosures $name] {
                lassign $shape metal x1 y1 x2 y2
                set rect [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                lassign $rect x1 y1 x2 y2
                set near {}
                foreach source [list $covers $pieces] {
                    if {![dict exists $source $metal]} { continue }
                    foreach cover [dict get $source $metal] {
                        lassign $cover cx1 cy1 cx2 cy2
                        if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} { lappend near $cover }
                    }
                }
                set sliver [expr {[dict get $widths $metal] / 10}]
                foreach piece [subtract [list $rect] $near] {
                    lassign $piece px1 py1 px2 py2
                    if {min($px2 - $px1, $py2 - $py1) < $sliver} { continue }
                    dict lappend pieces $metal $piece
                }
            }
        }
        if {![dict size $pieces]} { continue }

        # Pieces as paths of the net
        $encoder append $wire
        dict for {metal rects} $pieces {
            set width [dict get $widths $metal]
            set layer [$tech findLayer $metal]
            foreach piece $rects {
                lassign $piece x1 y1 x2 y2
                set across_x [expr {abs(($y2 - $y1) - $width) <= abs(($x2 - $x1) - $width)}]
                set cross [expr {$across_x ? $y2 - $y1 : $x2 - $x1}]
                set count [expr {max(1, round(double($cross) / $width))}]
                for {set i 0} {$i < $count} {incr i} {
                    if {$count == 1} {
                        set offset [expr {$cross / 2}]
                    } else {
                        set offset [expr {$width / 2 + $i * ($cross - $width) / ($count - 1)}]
                    }
                    $encoder newPath $layer ROUTED
                    if {$across_x} {
                        $encoder addPoint $x1 [expr {$y1 + $offset}] 0
                        $encoder addPoint $x2 [expr {$y1 + $offset}] 0
                    } else {
                        $encoder addPoint [expr {$x1 + $offset}] $y1 0
                        $encoder addPoint [expr {$x1 + $offset}] $y2 0
                    }
                }
                incr piece_count
                dict incr area $metal [expr {($x2 - $x1) * ($y2 - $y1)}]
            }
        }
        $encoder end
    }
    set dbu [$tech getDbUnitsPerMicron]
    set by_layer {}
    dict for {metal value} $area { lappend by_layer "$metal [format %.3f [expr {double($value) / $dbu / $dbu}]]" }
    puts "via metal: $via_count vias, $piece_count pieces off the wires, um2 by layer: [join $by_layer {, }]"
    puts "via metal: [expr {([clock milliseconds] - $started) / 1000.0}] s"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [arg rules]

# The kit's rules are nominal. The corner's spread is applied to every
# capacitance, as sign-off does.
set scale [arg cap_scale]
if {$scale != 1.0} { adjust_rc -cc_factor $scale -gndc_factor $scale }

write_spef [arg spef].part

# A database without routed signal nets gives no SPEF or one without nets
set found 0
if {[file exists [arg spef].part]} {
    set handle [open [arg spef].part]
    while {!$found && ![eof $handle]} {
        set found [string match "*\*D_NET*" [read $handle 1000000]]
    }
    close $handle
}
if {!$found} { error "extraction of [arg database] found no routed net" }
file rename -force [arg spef].part [arg spef]
