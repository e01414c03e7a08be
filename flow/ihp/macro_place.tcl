# SRAMs go in rows with their pins (all on one long edge) facing the logic:
# one row on the top edge of the core and one on the bottom edge, and with
# SRAM_ROWS = 4 a back-to-back pair of rows across the middle as well.
# MACRO_PLACE_HALO gives the least gap between macros (x) and the cell-free
# band above and below each row (y).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set master [[lindex $macros 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set middle [expr {($core_top + $core_bottom) / 2.0}]

# Row origin and orientation; MX turns the pins up
if { [env_var_equals SRAM_ROWS 4] } {
  set rows [list \
    [list [expr {$core_top - $height}] R0] \
    [list $middle MX] \
    [list [expr {$middle - $height}] R0] \
    [list $core_bottom MX]]
} else {
  set rows [list [list [expr {$core_top - $height}] R0] [list $core_bottom MX]]
}

set per_row [expr {int(ceil([llength $macros] / double([llength $rows])))}]
set gap [expr {($core_right - $core_left - $per_row * $width) / ($per_row + 1)}]
if { $gap < 2 * $halo_x } {
  error "$per_row macros of $width um in a row do not fit the core width with their halos"
}

set index 0
foreach row $rows {
  lassign $row y orientation
  set x [expr {$core_left + $gap}]
  foreach inst [lrange $macros $index [expr {$index + $per_row - 1}]] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + $width + $gap}]
  }
  incr index $per_row
}

# No cell rows in the macro rows' bands: the Metal1 rails of short rows
# between macros would reach no TopMetal1 stripe, and the gaps are left to
# routing between the logic bands. The placers leave sites without rows
# empty, so no blockage is added (the macro placer's area check would count
# one over a macro twice).
set halo_dy [expr {round($halo_y * $dbu)}]
set bands {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend bands [list [expr {max([$box yMin] - $halo_dy, [$core yMin])}] \
    [expr {min([$box yMax] + $halo_dy, [$core yMax])}]]
}
foreach band [lsort -unique $bands] {
  lassign $band band_bottom band_top
  foreach cell_row [$block getRows] {
    set box [$cell_row getBBox]
    if { [$box yMax] > $band_bottom && [$box yMin] < $band_top } {
      odb::dbRow_destroy $cell_row
    }
  }
}
