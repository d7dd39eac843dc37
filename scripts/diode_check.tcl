# ----------------------------------------------------------------------------
# diode_check.tcl   Antenna diodes at every SRAM pin
# ----------------------------------------------------------------------------

# openroad -exit -no_init scripts/diode_check.tcl
# DIODE_DB names the database (default build/tfm_chip/final.odb). Every
# input of a macro must share its net with an antenna diode within
# diode_pin_reach um of the pin, and every gate that a macro output drives
# one within diode_gate_reach um of the gate's pin. DIODE_FAULT=drop takes
# the diode off the first macro input found and must fail. Exit 1 on a
# miss.

set root [file normalize [file dirname [info script]]/..]
source $root/flow/tfm_chip/setup.tcl

set database $root/build/tfm_chip/final.odb
if {[info exists ::env(DIODE_DB)]} {
  set database $::env(DIODE_DB)
}
if {![file exists $database]} {
  puts "diode-check: FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance (um) from a point to the nearest diode on the net, or -1
proc diode_distance {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::antenna_cell} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x)
                         + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($::dbu)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

if {[info exists ::env(DIODE_FAULT)]} {
  if {$::env(DIODE_FAULT) ne "drop"} {
    puts "diode-check: FAIL: unknown fault $::env(DIODE_FAULT)"
    exit 1
  }
  set dropped ""
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || $dropped ne ""} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $antenna_cell} {
          $other disconnect
          set dropped "[$macro getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {$dropped ne ""} {
        break
      }
    }
  }
  puts "diode-check: fault: diodes taken off $dropped"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set inputs 0
set gates 0
set misses {}
set worst_input 0.0
set worst_gate 0.0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "[$macro getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      incr inputs
      lassign [pin_center $iterm] x y
      set distance [diode_distance $net $x $y]
      if {$distance < 0 || $distance > $diode_pin_reach} {
        lappend misses [format "%-60s %-10s diode at %s um" $pin input \
          [expr {$distance < 0 ? "none" : [format %.1f $distance]}]]
      } elseif {$distance > $worst_input} {
        set worst_input $distance
      }
      continue
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq $antenna_cell} {
        continue
      }
      incr gates
      lassign [pin_center $load] x y
      set distance [diode_distance $net $x $y]
      if {$distance < 0 || $distance > $diode_gate_reach} {
        lappend misses [format "%-60s %-10s diode at %s um" \
          "[[$load getInst] getName]/[[$load getMTerm] getName]" "from $pin" \
          [expr {$distance < 0 ? "none" : [format %.1f $distance]}]]
      } elseif {$distance > $worst_gate} {
        set worst_gate $distance
      }
    }
  }
}

foreach miss $misses {
  puts "miss  $miss"
}
puts [format "diode-check: %d macro inputs (worst diode %.1f um, reach %s), %d gates on macro outputs (worst %.1f um, reach %s), %d misses" \
  $inputs $worst_input $diode_pin_reach $gates $worst_gate $diode_gate_reach [llength $misses]]
if {$inputs == 0 || $gates == 0} {
  puts "diode-check: FAIL: no macro pins found"
  exit 1
}
if {[llength $misses] > 0} {
  puts "diode-check: FAIL"
  exit 1
}
puts "diode-check: PASS"
