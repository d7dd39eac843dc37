# ----------------------------------------------------------------------------
# diode_eco.tcl   SRAM pin diodes on the routed database
# ----------------------------------------------------------------------------

# The repairs and legalizations after placement move the diodes of
# diodes.tcl away from their pins, and put new cells between a macro pin and
# its diode. In the eco_ties round every macro input and every gate on a
# macro output whose nearest diode lies beyond its reach gets a new diode on
# a free site within reach, found here: the legalizer, given the pin's
# position, put diodes beside the crowded table-macro edges up to 101 um
# from their pins (signoff-16). A macro diode that no longer serves a pin of
# its net within reach leaves the net first, since its wire adds load
# without protecting a gate.

# Free sites, row by row: ::site_rows maps a row's origin y to its segments
# {x0 x1 site_width orient}, and ::site_used to the cells on it as sorted
# {x0 x1 inst}.
proc build_site_map {} {
  set block [ord::get_db_block]
  set ::site_rows [dict create]
  set ::site_used [dict create]
  set ::row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set ::row_height [expr {[$box yMax] - $y}]
    dict lappend ::site_rows $y [list [$box xMin] [$box xMax] \
      [[$row getSite] getWidth] [$row getOrient]]
    dict set ::site_used $y {}
  }
  if {$::row_height <= 0} {
    error "diode_eco: no placement rows"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
      if {[dict exists $::site_used $y]} {
        dict lappend ::site_used $y [list [$box xMin] [$box xMax] $inst]
      }
    }
  }
  dict for {y used} $::site_used {
    dict set ::site_used $y [lsort -integer -index 0 $used]
  }
}

# A cell may shift by dx along its row to open a site for a diode when it
# is placed (not fixed), single-row and on no clock net: the ECO rounds keep
# the clock nets' wires. A diode may shift when it still reaches every macro
# pin or gate of its net that it reached.
proc shiftable {inst {dx 0}} {
  if {$inst eq ""} {
    # a diode placed in this round
    return 0
  }
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]
      || [[$inst getMaster] getHeight] != $::row_height} {
    return 0
  }
  if {[[$inst getMaster] getName] eq $::antenna_cell} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      return 0
    }
    lassign [diode_center $inst] diode_x diode_y
    foreach point [diode_points $net] {
      lassign $point x y reach
      if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach
          && abs($diode_x + $dx - $x) + abs($diode_y - $y) > $reach} {
        return 0
      }
    }
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# A gate may move to a site with room for its diode when it may shift and
# has one signal input, so that no other pin's diode falls out of reach.
proc movable_gate {gate} {
  if {$gate eq "" || ![shiftable $gate]} {
    return 0
  }
  set inputs 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

# Gaps of a row segment: {x0 x1 cells} with the cells between this gap and
# the next
proc segment_gaps {used seg_x0 seg_x1} {
  set gaps {}
  set gap_x0 $seg_x0
  set cells {}
  foreach interval $used {
    lassign $interval cell_x0 cell_x1 inst
    if {$cell_x1 <= $seg_x0 || $cell_x0 >= $seg_x1} {
      continue
    }
    if {$cell_x0 > $gap_x0} {
      if {[llength $gaps] > 0} {
        lset gaps end 2 $cells
      }
      lappend gaps [list $gap_x0 $cell_x0 {}]
      set cells {}
    }
    lappend cells $inst
    set gap_x0 [expr {max($gap_x0, $cell_x1)}]
  }
  if {$gap_x0 < $seg_x1} {
    if {[llength $gaps] > 0} {
      lset gaps end 2 $cells
    }
    lappend gaps [list $gap_x0 $seg_x1 {}]
  }
  return $gaps
}

# Cells that open a gap of the given width at gap j of gaps by moving into
# the gaps on one side (step -1 left, 1 right): a list of {inst dx}, or
# {fail} when a cell can't move or more than max_shift would.
proc cascade {gaps j width step max_shift} {
  lassign [lindex $gaps $j] gap_x0 gap_x1
  set remaining [expr {$width - ($gap_x1 - $gap_x0)}]
  set shifts {}
  set k $j
  while {$remaining > 0} {
    # the cells between gap k and its neighbour on this side move into it
    set group_gap [expr {$step < 0 ? $k - 1 : $k}]
    set k [expr {$k + $step}]
    if {$k < 0 || $k >= [llength $gaps]} {
      return fail
    }
    foreach inst [lindex $gaps $group_gap 2] {
      if {![shiftable $inst [expr {$step * $remaining}]] || [llength $shifts] >= $max_shift} {
        return fail
      }
      lappend shifts [list $inst [expr {$step * $remaining}]]
    }
    lassign [lindex $gaps $k] next_x0 next_x1
    set remaining [expr {$remaining - ($next_x1 - $next_x0)}]
  }
  return $shifts
}

# True when a cell of the given width at (x, y), and the shifted cells at
# their new places, keep clock_hold_margin from every clock net's Metal1
# and Metal2 shape. The ECO rounds move a changed cell off such a shape
# (clear_clock_wires in scenes.tcl), which took 13 diodes of eco_ties out of
# reach before this test.
proc site_clear {x y width shifts} {
  set margin $::site_clock_margin
  if {[box_hits $::site_clock_bins $::site_clock_step [expr {$x - $margin}] [expr {$y - $margin}] \
         [expr {$x + $width + $margin}] [expr {$y + $::row_height + $margin}]]} {
    return 0
  }
  foreach shift $shifts {
    lassign $shift inst dx
    set box [$inst getBBox]
    if {[box_hits $::site_clock_bins $::site_clock_step [expr {[$box xMin] + $dx - $margin}] \
           [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $dx + $margin}] [expr {[$box yMax] + $margin}]]} {
      return 0
    }
  }
  return 1
}

# A site for a cell of the given width whose centre lies nearest (x, y) and
# at most reach dbu from it (Manhattan): {x y orient shifts}, where shifts
# lists {inst dx} for the cells that move along the row to open it, or {}
# when no row within reach has one. A free gap wins over one opened by
# moving at most max_shift cells into the gaps on one side of it.
proc free_site {x y reach width {max_shift 16}} {
  foreach shifting {0 1} {
    set best {}
    set best_distance [expr {$reach + 1}]
    dict for {row_y segments} $::site_rows {
      set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
      if {$dy >= $best_distance} {
        continue
      }
      set span [expr {$reach - $dy}]
      set low [expr {$x - $span - $width}]
      set high [expr {$x + $span + $width}]
      set used [dict get $::site_used $row_y]
      foreach segment $segments {
        lassign $segment seg_x0 seg_x1 site orient
        if {$seg_x1 < $low || $seg_x0 > $high} {
          continue
        }
        set gaps [segment_gaps $used $seg_x0 $seg_x1]
        set want [expr {$x - $width / 2}]
        set near [expr {$seg_x0 + round(double($want - $seg_x0) / $site) * $site}]
        for {set j 0} {$j < [llength $gaps]} {incr j} {
          lassign [lindex $gaps $j] gap_x0 gap_x1
          if {$gap_x1 < $low || $gap_x0 > $high} {
            continue
          }
          set candidates {}
          if {!$shifting} {
            # Site-aligned places in the gap, nearest the target first
            set first [expr {$seg_x0 + (($gap_x0 - $seg_x0 + $site - 1) / $site) * $site}]
            set last [expr {$seg_x0 + (($gap_x1 - $width - $seg_x0) / $site) * $site}]
            set places {}
            for {set place $first} {$place <= $last} {incr place $site} {
              lappend places [list [expr {abs($place - $near)}] $place]
            }
            foreach place [lsort -integer -index 0 $places] {
              if {[site_clear [lindex $place 1] $row_y $width {}]} {
                lappend candidates [list [lindex $place 1] {}]
                break
              }
            }
          } elseif {$gap_x1 - $gap_x0 < $width} {
            # The cells on the left move left and the diode ends at the
            # gap's right edge, or those on the right move right and it
            # starts at the gap's left edge.
            set shifts [cascade $gaps $j $width -1 $max_shift]
            if {$shifts ne "fail"} {
              lappend candidates [list [expr {$gap_x1 - $width}] $shifts]
            }
            set shifts [cascade $gaps $j $width 1 $max_shift]
            if {$shifts ne "fail"} {
              lappend candidates [list $gap_x0 $shifts]
            }
          }
          foreach candidate $candidates {
            lassign $candidate site_x shifts
            set distance [expr {abs($site_x + $width / 2 - $x) + $dy}]
            if {$distance < $best_distance && ($shifts eq "" || [site_clear $site_x $row_y $width $shifts])} {
              set best_distance $distance
              set best [list $site_x $row_y $orient $shifts]
            }
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return {}
}

# Takes the site: moves the shifted cells and marks the diode's place used.
proc use_site {site width} {
  lassign $site x y orient shifts
  set used [dict get $::site_used $y]
  foreach shift $shifts {
    lassign $shift inst dx
    set location [$inst getLocation]
    $inst setLocation [expr {[lindex $location 0] + $dx}] [lindex $location 1]
    set index [lsearch -exact -index 2 $used $inst]
    lassign [lindex $used $index] x0 x1
    lset used $index [list [expr {$x0 + $dx}] [expr {$x1 + $dx}] $inst]
  }
  lappend used [list $x [expr {$x + $width}] {}]
  dict set ::site_used $y [lsort -integer -index 0 $used]
}

# Points that a diode on the net must reach: {x y reach gate} for each
# macro input on it (gate empty), and for each gate on it when a macro
# output drives it.
# Clock nets keep their wires in the ECO rounds and are left out; their
# macro pins got diodes at the global route.
proc diode_points {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    return {}
  }
  set points {}
  set macro_driven 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$iterm isOutputSignal]} {
      set macro_driven 1
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getName] eq $::antenna_cell} {
      continue
    }
    if {[$master isBlock]} {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      lappend points [concat [pin_center $iterm] [expr {$::diode_pin_reach * $dbu}] {{}}]
    } elseif {$macro_driven} {
      lappend points [concat [pin_center $iterm] [expr {$::diode_gate_reach * $dbu}] [$iterm getInst]]
    }
  }
  return $points
}

proc diode_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serves {diode points} {
  lassign [diode_center $diode] diode_x diode_y
  foreach point $points {
    lassign $point x y reach
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Replaces the diodes that no longer reach their pins. Returns the nets
# changed.
proc macro_diodes_eco {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set width [$master getWidth]

  # Nets of the macro pins, each once
  set nets [dict create]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }

  # Points without a diode in reach, and the macro diodes that serve none
  set missing [dict create]
  set removed 0
  dict for {name net} $nets {
    set points [diode_points $net]
    if {[llength $points] == 0} {
      continue
    }
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::antenna_cell} {
        lappend diodes $inst
      }
    }
    set open {}
    foreach point $points {
      if {![serves_any $diodes [list $point]]} {
        lappend open $point
      }
    }
    if {[llength $open] == 0} {
      continue
    }
    dict set missing $name $open
    foreach diode $diodes {
      if {[string match macro_diode_* [$diode getName]] && ![serves $diode $points]} {
        odb::dbInst_destroy $diode
        incr removed
      }
    }
  }

  # New diodes on free sites within reach
  build_site_map
  set ::site_clock_step [expr {20 * [$block getDbUnitsPerMicron]}]
  set ::site_clock_margin [expr {round($::clock_hold_margin * [$block getDbUnitsPerMicron])}]
  set ::site_clock_bins [clock_shape_bins $::site_clock_step]
  set added 0
  set shifted 0
  set gates_moved 0
  set unplaced {}
  set fallback {}
  dict for {name open} $missing {
    set net [$block findNet $name]
    foreach point $open {
      lassign $point x y reach gate
      set diodes {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::antenna_cell} {
          lappend diodes $inst
        }
      }
      if {[serves_any $diodes [list $point]]} {
        continue
      }
      set site [free_site $x $y $reach $width]
      add_diode $net $x $y
      set diode [$block findInst macro_diode_$::diode_index]
      if {$site eq "" && [movable_gate $gate]} {
        # The gate moves, by at most twice the reach, to a site with room
        # for its diode beside it.
        set gate_width [[$gate getMaster] getWidth]
        set site [free_site $x $y [expr {2 * $reach}] [expr {$gate_width + $width}]]
        if {$site ne ""} {
          lassign $site site_x site_y orient shifts
          $gate setOrient $orient
          $gate setLocation $site_x $site_y
          $diode setOrient $orient
          $diode setLocation [expr {$site_x + $gate_width}] $site_y
          use_site $site [expr {$gate_width + $width}]
          incr shifted [llength $shifts]
          incr gates_moved
          incr added
          continue
        }
      }
      if {$site eq ""} {
        lappend fallback $diode
        lappend unplaced "$name ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
      } else {
        lassign $site site_x site_y orient shifts
        $diode setOrient $orient
        $diode setLocation $site_x $site_y
        use_site $site $width
        incr shifted [llength $shifts]
      }
      incr added
    }
  }
  # The diodes without a site in reach go to the nearest free site, with
  # every other cell, and the diodes just placed, held where they are.
  if {[llength $fallback] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $fallback} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  puts "diode eco: [dict size $missing] nets with a macro pin or gate beyond its diode's reach,\
        $removed macro diodes serving none of their pins removed, $added diodes added,\
        $shifted cells shifted along their rows to open sites, $gates_moved gates moved to a site with room\
        for their diode, [llength $unplaced] without a site in reach"
  foreach entry $unplaced {
    puts "diode eco: no site in reach on $entry, legalized to the nearest free site"
  }
  return [dict keys $missing]
}

proc serves_any {diodes points} {
  foreach diode $diodes {
    if {[serves $diode $points]} {
      return 1
    }
  }
  return 0
}
