# Nominal parasitics of a routed database for both corners' SPEF
read_db $::env(ODB)

# The flow's setRC lowers the cut resistance held in the database, so the
# technology LEF's values are put back before extraction, as signoff does.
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
