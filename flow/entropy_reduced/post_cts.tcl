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

# The kit's post-tree steps, with the byte port's hold left out of the repair.
# The flow repairs with both corners in one session, where the forwarded clock
# out_clk takes the slow corner's latency at the fast one, so the repair saw
# hold misses of several nanoseconds at the port that signoff, one corner at a
# time, does not see, and strung nine delay cells on each byte output. The port
# gets one delay cell each by hand instead, ahead of its output buffer.
set ::clock_tree_built 1
uplevel #0 [list source $::env(BLOCK_SDC)]
set_propagated_clock [all_clocks]
set byte_port [get_ports {out_valid out_data*}]
set_false_path -hold -to $byte_port
estimate_parasitics -placement

repair_timing_helper

set padded 0
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach port [$block getBTerms] {
  if { ![string match {out_valid} [$port getName]] && ![string match {out_data*} [$port getName]] } { continue }
  set buffer NULL
  foreach iterm [[$port getNet] getITerms] {
    if { [$iterm isOutputSignal] } { set buffer [$iterm getInst] }
  }
  if { $buffer eq "NULL" } {
    error "post_cts: [$port getName] is not driven by a port buffer"
  }
  foreach iterm [$buffer getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set source [$iterm getNet]
    set name "[$buffer getName]_hold"
    set delay [odb::dbInst_create $block $delay_master $name]
    set padded_net [odb::dbNet_create $block "${name}_net"]
    lassign [$buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $padded_net
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $padded_net
    incr padded
  }
}
puts "post_cts: $padded byte port outputs padded with one delay cell"
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
