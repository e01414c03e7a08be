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

# Fill as grounded metal: each fill shape becomes special wiring of the first
# ground net, which OpenRCX takes as a grounded neighbour.
set fills [$block getFills]
if {[arg fill] eq "grounded" && [llength $fills] > 0} {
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
puts "fill shapes: [llength $fills] ([arg fill])"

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
