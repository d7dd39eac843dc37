# ----------------------------------------------------------------------------
# diodes.tcl   Antenna diodes at the SRAM pins
# ----------------------------------------------------------------------------

# The SRAM abstracts hide the macros' own wires and gates from
# check_antennas, and repair_antennas leaves ratios above the limit on nets
# to and from the macros. Every macro input and every gate that a macro
# output drives gets a diode of its own before routing.

proc diode_near {net x y limit} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::antenna_cell} {
      continue
    }
    set box [$inst getBBox]
    set diode_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set diode_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $limit} {
      return 1
    }
  }
  return 0
}

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  while {[$block findInst macro_diode_$::diode_index] ne "NULL"} {
    incr ::diode_index
  }
  set inst [odb::dbInst_create $block $master macro_diode_$::diode_index]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A pin's diode goes just outside the halo on the pin's edge, and detailed
# placement then takes the nearest free site. Clock pins wait for the clock
# trees when skip_clock is set.
set diode_index 0

proc macro_diodes {skip_clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_reach [expr {$::diode_pin_reach * $dbu}]
  set gate_reach [expr {$::diode_gate_reach * $dbu}]
  set offset [expr {($::macro_halo + 2) * $dbu}]
  set inputs 0
  set gates 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set is_clock [string match *CLK [[$iterm getMTerm] getName]]
      if {$skip_clock && ($is_clock || [$net getSigType] eq "CLOCK")} {
        continue
      }

      if {[$iterm isInputSignal]} {
        lassign [pin_center $iterm] x y
        if {[diode_near $net $x $y $pin_reach]} {
          continue
        }
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                       [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        switch [lindex [lsort -integer -indices $gaps] 0] {
          0 {set x [expr {[$box xMin] - $offset}]}
          1 {set x [expr {[$box xMax] + $offset}]}
          2 {set y [expr {[$box yMin] - $offset}]}
          3 {set y [expr {[$box yMax] + $offset}]}
        }
        add_diode $net $x $y
        incr inputs
        continue
      }

      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq $::antenna_cell} {
            continue
          }
          lassign [pin_center $load] x y
          if {![diode_near $net $x $y $gate_reach]} {
            add_diode $net $x $y
            incr gates
          }
        }
      }
    }
  }
  puts "diodes: $inputs at macro inputs, $gates at gates driven by macro outputs"
  return [expr {$inputs + $gates}]
}
