# ----------------------------------------------------------------------------
# antenna_cells.tcl   Instance under each antenna marker
# ----------------------------------------------------------------------------

read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set points {}
set handle [open $::env(ANTENNA_POINTS)]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 2} {
    lappend points $line
  }
}
close $handle

set out [open $::env(ANTENNA_CELLS) w]
foreach point $points {
  lassign $point x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set name "-"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      set name [$inst getName]
      break
    }
  }
  puts $out "$x $y $name"
}
close $out
puts "antenna-cells: [llength $points] markers placed"
