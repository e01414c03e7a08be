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

proc island_root {parent i} {
    while {[lindex $parent $i] != $i} { set i [lindex $parent $i] }
    return $i
}

# Pieces that touch form one island of bare metal. A piece of less than half a
# square of the layer's width gives its area to the largest piece of its island,
# and an island of such pieces alone is drawn as one piece over their bounds,
# since the extractor charges a very short path as if it were about half the
# width long. Gives {rect area} pairs.
proc merge_slivers {rects width} {
    set count [llength $rects]
    set parent {}
    for {set i 0} {$i < $count} {incr i} { lappend parent $i }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $rects $i] ax1 ay1 ax2 ay2
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $rects $j] bx1 by1 bx2 by2
            if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                set a [island_root $parent $i]
                set b [island_root $parent $j]
                if {$a != $b} { lset parent $b $a }
            }
        }
    }
    set islands [dict create]
    for {set i 0} {$i < $count} {incr i} { dict lappend islands [island_root $parent $i] [lindex $rects $i] }
    set drawn {}
    set small [expr {$width * $width / 2.0}]
    dict for {key members} $islands {
        set large {}
        set total 0.0
        lassign [lindex $members 0] bx1 by1 bx2 by2
        foreach rect $members {
            lassign $rect x1 y1 x2 y2
            set rect_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
            set total [expr {$total + $rect_area}]
            if {$rect_area >= $small} { lappend large [list $rect $rect_area] }
            set bx1 [expr {min($bx1, $x1)}]
            set by1 [expr {min($by1, $y1)}]
            set bx2 [expr {max($bx2, $x2)}]
            set by2 [expr {max($by2, $y2)}]
        }
        if {![llength $large]} {
            lappend drawn [list $bx1 $by1 $bx2 $by2] $total
            continue
        }
        set large [lsort -real -decreasing -index 1 $large]
        set kept 0.0
        foreach item $large { set kept [expr {$kept + [lindex $item 1]}] }
        lset large 0 1 [expr {[lindex $large 0 1] + $total - $kept}]
        foreach item $large { lappend drawn {*}$item }
    }
    return $drawn
}

# Where a strip of a piece starts: at the end of the piece's longer side that touches the net's
# own metal, so that the strip joins the net, or in the middle when neither end does
proc piece_start {metal piece horizontal along1 along2 length covers} {
    lassign $piece x1 y1 x2 y2
    if {$horizontal} {
        set ends [list start [list $x1 $y1 [expr {$x1 + 1}] $y2] end [list [expr {$x2 - 1}] $y1 $x2 $y2]]
    } else {
        set ends [list start [list $x1 $y1 $x2 [expr {$y1 + 1}]] end [list $x1 [expr {$y2 - 1}] $x2 $y2]]
    }
    if {[dict exists $covers $metal]} {
        foreach {side box} $ends {
            lassign $box bx1 by1 bx2 by2
            foreach cover [dict get $covers $metal] {
                lassign $cover cx1 cy1 cx2 cy2
                if {$cx1 <= $bx2 && $cx2 >= $bx1 && $cy1 <= $by2 && $cy2 >= $by1} {
                    return [expr {$side eq "start" ? $along1 : $along2 - $length}]
                }
            }
        }
    }
    return [expr {($along1 + $along2 - $length) / 2}]
}

# OpenRCX gives a via master's metal no capacitance and skips RECT patches, so
# the enclosure metal and the router's patches that lie off a net's own wires
# are drawn as extra paths of that net. A path that touches the net's shapes joins its RC network.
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
    set patch_count 0
    set piece_count 0
    set area [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }

        # Segments and vias of the wire
        set covers [dict create]
        set placed {}
        set patches {}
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
                8 {
                    # A patch's corners are offsets from the last point, stored after the opcode.
                    if {$last eq ""} { error "a patch of net [$net getName] has no location" }
                    set index [$decoder getJunctionId]
                    lassign [lrange $last 0 1] x y
                    set offsets {}
                    foreach step {0 1 2 3} { lappend offsets [$wire getData [expr {$index + $step}]] }
                    lassign $offsets dx1 dy1 dx2 dy2
                    lappend patches [list [[$decoder getLayer] getName] [expr {$x + min($dx1, $dx2)}] \
                        [expr {$y + min($dy1, $dy2)}] [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
                }
                11 {
                    set width [[$decoder getRule] getWidth]
                }
            }
        }

        # Pin metal is in the cells' Liberty capacitance already
        if {![llength $placed] && ![llength $patches]} { continue }
        foreach iterm [$net getITerms] {
            foreach pair [$iterm getGeometries] {
                lassign $pair pin_layer rect
                dict lappend covers [$pin_layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }

        # Enclosures and patches off the wire, each area counted once
        set shapes $patches
        incr patch_count [llength $patches]
        foreach item $placed {
            lassign $item name x y
            incr via_count
            foreach shape [dict get $enclosures $name] {
                lassign $shape metal x1 y1 x2 y2
                lappend shapes [list $metal [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
        set pieces [dict create]
        foreach shape $shapes {
            lassign $shape metal x1 y1 x2 y2
            set near {}
            foreach source [list $covers $pieces] {
                if {![dict exists $source $metal]} { continue }
                foreach cover [dict get $source $metal] {
                    lassign $cover cx1 cy1 cx2 cy2
                    if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} { lappend near $cover }
                }
            }
            # Slivers of a nanometre come from odd widths.
            foreach piece [subtract [list [list $x1 $y1 $x2 $y2]] $near] {
                lassign $piece px1 py1 px2 py2
                if {min($px2 - $px1, $py2 - $py1) < 2} { continue }
                dict lappend pieces $metal $piece
            }
        }
        if {![dict size $pieces]} { continue }

        # Pieces as paths of the net
        $encoder append $wire
        dict for {metal rects} $pieces {
            set width [dict get $widths $metal]
            set layer [$tech findLayer $metal]
            foreach {piece piece_area} [merge_slivers $rects $width] {
                lassign $piece x1 y1 x2 y2
                # Strips of the layer's width along the piece's longer side, as many as fit across it,
                # each as long as keeps the piece's area. The extractor charges a wire by its length at
                # the layer's one width, so a wider, narrower or very short path would misstate the metal.
                set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
                if {$horizontal} {
                    lassign [list $x1 $x2 $y1 $y2] along1 along2 across1 across2
                } else {
                    lassign [list $y1 $y2 $x1 $x2] along1 along2 across1 across2
                }
                set count [expr {max(1, round(double($across2 - $across1) / $width))}]
                set length [expr {min($along2 - $along1, max(2, round($piece_area / ($count * $width))))}]
                set start [piece_start $metal $piece $horizontal $along1 $along2 $length $covers]
                for {set i 0} {$i < $count} {incr i} {
                    set middle [expr {$across1 + (2 * $i + 1) * ($across2 - $across1) / (2 * $count)}]
                    $encoder newPath $layer ROUTED
                    if {$horizontal} {
                        $encoder addPoint $start $middle 0
                        $encoder addPoint [expr {$start + $length}] $middle 0
                    } else {
                        $encoder addPoint $middle $start 0
                        $encoder addPoint $middle [expr {$start + $length}] 0
                    }
                }
                incr piece_count
                dict incr area $metal [expr {round($piece_area)}]
            }
        }
        $encoder end
    }
    set dbu [$tech getDbUnitsPerMicron]
    set by_layer {}
    dict for {metal value} $area { lappend by_layer "$metal [format %.3f [expr {double($value) / $dbu / $dbu}]]" }
    puts "via metal: $via_count vias, $piece_count pieces off the wires, um2 by layer: [join $by_layer {, }]"
    puts "patch metal: $patch_count patches"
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
