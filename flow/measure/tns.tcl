# Setup and hold WNS and TNS of one signoff timing view, on the parasitics that signoff extracted
namespace eval ::so {}
set session [open $::env(SESSION)]
foreach line [split [read $session] "\n"] {
  if { [regexp {^set ::so::(odb|libs|spef|sdc|vars|root|helper) } $line] } {
    eval $line
  }
}
close $session
# Other parasitics of the same layout, such as an extraction with fill as grounded metal
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  set ::so::spef $::env(SPEF)
}
if { ![info exists ::so::spef] || $::so::spef eq "" } {
  error "$::env(SESSION) names no SPEF"
}

suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb

proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
read_parasitics

source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
cd $::so::root
foreach file $::so::sdc {
  source $file
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Loads set by the SDC reach the reduced nets only through a second read
read_parasitics

puts "view $::SIGNOFF_MODE $::SIGNOFF_CORNER"
puts "setup_wns [sta::format_time [sta::worst_slack_cmd max] 4]"
puts "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 4]"
puts "hold_wns [sta::format_time [sta::worst_slack_cmd min] 4]"
puts "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 4]"
