# Netlist patch of a drop applied to the database after clock tree synthesis, run by the flow's
# make target run with DROP_START, DROP_PATCH, DROP_INSTANCE and DROP_RESULT set.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DROP_START)
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DROP_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "the database has no instance $name"
  }
  return $inst
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    error "the database has no net $name"
  }
  return $net
}

# Old logic out
set touched {}
foreach name $drop_remove {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

# New nets and cells
foreach name $drop_nets {
  if { [$block findNet $name] != "NULL" } {
    error "net $name is already in the database"
  }
  odb::dbNet_create $block $name
}

set added {}
foreach cell $drop_add {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      error "$master_name has no pin $pin"
    }
    $iterm connect [find_net $net]
  }
  lappend added $inst
}

# Changed registers read the new logic
foreach item $drop_connect {
  lassign $item name pin net
  set iterm [[find_inst $name] findITerm $pin]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [find_net $net]
}
global_connect

# Nets left without cells go, and every net that keeps a load keeps a driver.
set emptied 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers == 0 && $loads == 0 } {
    odb::dbNet_destroy $net
    incr emptied
  } elseif { $drivers != 1 } {
    error "net $name has $drivers drivers after the patch"
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" } {
      error "[$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}
puts "patch: [llength $drop_remove] cells removed, [llength $added] added, [llength $drop_connect] pins rewired,\
  $emptied nets removed"

# Start places: each new cell at the mean place of the placed cells on its nets, repeated so that
# cells reached only through other new cells follow.
set placed_cells {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    lappend placed_cells $inst
  }
}
array set start_x {}
array set start_y {}
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] == "CLOCK" || [$net getSigType] == "RESET" } {
        continue
      }
      # Large fanout nets carry no place.
      if { [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } {
          continue
        }
        set other_name [$other_inst getName]
        if { [info exists start_x($other_name)] } {
          set sum_x [expr { $sum_x + $start_x($other_name) }]
          set sum_y [expr { $sum_y + $start_y($other_name) }]
          incr count
        } elseif { [$other_inst isPlaced] } {
          set box [$other_inst getBBox]
          set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
          set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
          incr count
        }
      }
    }
    if { $count > 0 } {
      set start_x([$inst getName]) [expr { $sum_x / $count }]
      set start_y([$inst getName]) [expr { $sum_y / $count }]
    }
  }
}
foreach inst $added {
  if { ![info exists start_x([$inst getName])] } {
    error "no start place for [$inst getName]: it touches no placed cell"
  }
  $inst setLocation $start_x([$inst getName]) $start_y([$inst getName])
  $inst setPlacementStatus PLACED
}

# Legalize the new cells among the old ones, which stay where they are
set old_places {}
foreach inst $placed_cells {
  if { [$inst getPlacementStatus] == "PLACED" } {
    lappend old_places [list $inst [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach place $old_places {
  [lindex $place 0] setPlacementStatus PLACED
}
check_placement -verbose

set moved_old 0
foreach place $old_places {
  if { [[lindex $place 0] getLocation] != [lindex $place 1] } {
    incr moved_old
  }
}
set total 0.0
set largest 0.0
set moved 0
foreach inst $added {
  lassign [$inst getLocation] x y
  set distance [expr { (abs($x - $start_x([$inst getName])) + abs($y - $start_y([$inst getName]))) / double($dbu) }]
  if { $distance > 0 } {
    incr moved
  }
  set total [expr { $total + $distance }]
  set largest [expr { max($largest, $distance) }]
}
puts [format "legalizer: %d of %d new cells moved from their start places, mean %.2f um, largest %.2f um;\
  %d old cells moved" $moved [llength $added] [expr { $total / [llength $added] }] $largest $moved_old]
if { $moved_old } {
  error "the legalizer moved $moved_old cells of the old netlist"
}

# New registers hang on the clock net of the nearest register of their unit whose leaf has room:
# a leaf takes no more sinks than the largest leaf that clock tree synthesis built, so the tree's
# cluster size holds and the tree is not rebuilt.
proc leaf_sinks { net } {
  set sinks 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr sinks
    }
  }
  return $sinks
}
set leaf_limit 0
foreach net [$block getNets] {
  if { [string match "clknet_leaf_*" [$net getName]] } {
    set leaf_limit [expr { max($leaf_limit, [leaf_sinks $net]) }]
  }
}
if { $leaf_limit == 0 } {
  error "the clock tree database has no leaf net clknet_leaf_*"
}
puts "clock: leaves take at most $leaf_limit sinks, the largest leaf of the tree"
foreach register $drop_registers {
  lassign $register name clock_pin
  set inst [find_inst $name]
  set unit_registers {}
  foreach other $placed_cells {
    if { [string match "$::env(DROP_INSTANCE).*" [$other getName]] && [$other findITerm $clock_pin] != "NULL"
         && [[$other findITerm $clock_pin] getNet] != "NULL" } {
      lappend unit_registers $other
    }
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set best -1
  foreach other $unit_registers {
    set other_leaf [[$other findITerm $clock_pin] getNet]
    if { [string match "clknet_leaf_*" [$other_leaf getName]] && [leaf_sinks $other_leaf] >= $leaf_limit } {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr { abs($x - $other_x) + abs($y - $other_y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set nearest $other
    }
  }
  if { $nearest == "" } {
    error "no register of $::env(DROP_INSTANCE) on a clock leaf with room for $name"
  }
  set iterm [$inst findITerm $clock_pin]
  set leaf [[$nearest findITerm $clock_pin] getNet]
  $iterm disconnect
  $iterm connect $leaf
  puts [format "clock: %s on %s beside %s, %.1f um away, %d sinks on the leaf" $name [$leaf getName] \
    [$nearest getName] [expr { $best / double($dbu) }] [leaf_sinks $leaf]]
  if { [string match "clknet_leaf_*" [$leaf getName]] && [leaf_sinks $leaf] > $leaf_limit } {
    error "leaf [$leaf getName] has [leaf_sinks $leaf] sinks, over the tree's $leaf_limit"
  }
}

# Timing as the patch leaves it, before the routing stage's repairs
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(DROP_RESULT)
