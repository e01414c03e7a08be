# out_clk's port buffer goes on the leaf net of the output domain's tree
# that clocks the most read-side registers, so the forwarded clock leaves
# with the same insertion delay as the data it goes with.
set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![string match *u_out_clock_mux* [$inst getName]] && [[$inst getMaster] isSequential] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isClocked] && [$iterm getNet] ne "NULL" } {
        dict incr leaves [[$iterm getNet] getName]
      }
    }
  }
}
set best ""
set most 0

# Leaves of the output domain: clock nets whose driver's fan-in reaches the mux output
proc out_domain_leaf { net root } {
  for { set depth 0 } { $depth < 20 } { incr depth } {
    if { $net eq $root } { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "NULL" || ![string match "*buf*" [[$driver getMaster] getName]] } { return 0 }
    set next NULL
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } { set next [$iterm getNet] }
    }
    if { $next eq "NULL" } { return 0 }
    set net $next
  }
  return 0
}
dict for {name count} $leaves {
  set net [$block findNet $name]
  if { $count > $most && [out_domain_leaf $net $::out_clk_root] } {
    set best $net
    set most $count
  }
}
if { $best eq "" } {
  set best $::out_clk_root
}
foreach iterm [$::out_clk_buffer getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm connect $best
  }
}
puts "post_cts: [$::out_clk_buffer getName] hung on [$best getName] ($most registers)"

source $::env(IHP_POST_CTS_TCL)
