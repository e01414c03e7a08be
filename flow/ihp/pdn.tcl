source $::env(PLATFORM_DIR)/pdn.tcl

# SRAM supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

# The stock grid stops at TopMetal1, and the SRAM supply pins run upright on
# Metal4, so Metal5 stripes over each macro join the two.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
if { $sram_masters ne {} } {
  define_pdn_grid -name {sram} -voltage_domains {CORE} -macro \
    -cells [lsort -unique $sram_masters] -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -pitch {12.0} -offset {4.0} \
    -nets {VDD VSS}
  add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
  add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
}
