# Nominal extraction of a database as routed, or with its fill shapes deleted
read_db $::env(ODB)

set block [ord::get_db_block]
set fills [llength [$block getFills]]
puts "fill shapes in the database: $fills"
if { $::env(DROP_FILL) } {
  if { $fills == 0 } {
    error "$::env(ODB) holds no fill to delete"
  }
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  puts "fill shapes left: [llength [$block getFills]]"
}

# Same cut resistances as the flow's SPEF
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer NULL
foreach line [split [read $lef] "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer [$tech findLayer $name]
  } elseif { [regexp {^\s*END\s+} $line] } {
    set layer NULL
  } elseif { $layer ne "NULL" && [$layer getType] eq "CUT"
             && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    $layer setResistance $ohms
  }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
