# OpenRCX extraction of a routed database with the listed fill as wiring of its ground net
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Signoff's cut resistances
foreach {name ohms} $::env(CUTS) {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } {
    error "cut layer $name is not in the technology"
  }
  $layer setResistance $ohms
}

# The database's own fill goes, so that only the GDS's fill is counted
# should the extractor ever read database fill.
set held [dict create]
foreach fill [$block getFills] {
  dict incr held [[$fill getTechLayer] getName]
  odb::dbFill_destroy $fill
}
dict for {name count} $held {
  puts "database fill $name $count"
}

# Ground net
set ground NULL
foreach net [$block getNets] {
  if { [$net getSigType] eq "GROUND" && ($ground eq "NULL" || [$net getName] eq "VSS") } {
    set ground $net
  }
}
if { $ground eq "NULL" } {
  error "$::env(ODB) has no ground net to hold the fill"
}
puts "ground net [$ground getName]"

# Fill tiles as special wiring
set wire [odb::dbSWire_create $ground ROUTED]
set counts [dict create]
set listing [open $::env(FILL)]
while { [gets $listing line] >= 0 } {
  lassign $line name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
    error "fill layer $name is no routing layer of the technology"
  }
  odb::dbSBox_create $wire $layer [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }] FILLWIRE
  dict incr counts $name
}
close $listing
dict for {name count} $counts {
  puts "grounded fill $name $count"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
