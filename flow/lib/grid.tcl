# ----------------------------------------------------------------------------
# grid.tcl   Power grid build, ring taps to supply pads, check
# ----------------------------------------------------------------------------

# Pad fillers and corners came after the first connection.
global_connect
pdngen

# ----------------------------------------------------------------------------
# Ring taps
# ----------------------------------------------------------------------------

# pdngen's -connect_to_pads joins the ring to every pad, since the pad
# ring's supply buses run through all of them, and its single strap layer
# cannot cross the other ring on every side. Each core supply pad is tapped
# here instead: a strap from the pad's pin to its net's ring, on the pin's
# layer unless that would cross the other ring, with TopVia2 arrays where the
# strap changes layer. ring_taps holds pad instance, net and pin layer.
set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set tap_via  [$tech findVia TopVia2EWNS]
set via_step [expr {[$block getDbUnitsPerMicron] * 2}]
set via_edge [expr {[$block getDbUnitsPerMicron] * 1}]

# Half a cut plus the TopVia2 spacing, and the wide-metal spacing that keeps
# a tap off the other net's stripes (TM1.bR, TM2.bR)
set via_keep      [expr {[$block getDbUnitsPerMicron] * 1.6}]
set tap_spacing   [expr {[$block getDbUnitsPerMicron] * 5}]
set tap_min_width [expr {[$block getDbUnitsPerMicron] * 10}]

# Top metal wider than 30 um needs slots (Slt.c), so a tap is drawn as
# fingers of at most 25 um. A finger of 5 um still holds two columns of
# TopVia2 cuts.
set tap_max_width  [expr {[$block getDbUnitsPerMicron] * 25}]
set tap_finger_min [expr {[$block getDbUnitsPerMicron] * 5}]

proc ring_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Master coordinates to die coordinates, by the instance's orientation
proc place_rect {inst x0 y0 x1 y1} {
  lassign [$inst getOrigin] ox oy
  set points {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    lassign [switch [$inst getOrient] {
      R0    {list $x $y}
      R90   {list [expr {-$y}] $x}
      R180  {list [expr {-$x}] [expr {-$y}]}
      R270  {list $y [expr {-$x}]}
      MY    {list [expr {-$x}] $y}
      MX    {list $x [expr {-$y}]}
      MXR90 {list $y $x}
      MYR90 {list [expr {-$y}] [expr {-$x}]}
    }] tx ty
    lappend points [expr {$tx + $ox}] [expr {$ty + $oy}]
  }
  lassign $points ax ay bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# TopVia2 cuts of the net's own grid that lie near a box, each as a box
proc grid_cuts {net near} {
  set cuts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [box_overlap $near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] eq ""} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] vx vy
      foreach cut [$via getBoxes] {
        if {[[$cut getTechLayer] getName] eq "TopVia2"} {
          lappend cuts [list [expr {$vx + [$cut xMin]}] [expr {$vy + [$cut yMin]}] \
            [expr {$vx + [$cut xMax]}] [expr {$vy + [$cut yMax]}]]
        }
      }
    }
  }
  return $cuts
}

# A cut that would overlap or crowd one of the grid's own arrays is left
# out, since the grid's via there already joins the two layers (TV2.a,
# TV2.b).
proc via_array {swire area grid} {
  lassign $area x0 y0 x1 y1
  for {set x [expr {$x0 + $::via_edge}]} {$x <= $x1 - $::via_edge} {incr x $::via_step} {
    for {set y [expr {$y0 + $::via_edge}]} {$y <= $y1 - $::via_edge} {incr y $::via_step} {
      set reach [list [expr {$x - $::via_keep}] [expr {$y - $::via_keep}] \
        [expr {$x + $::via_keep}] [expr {$y + $::via_keep}]]
      set free 1
      foreach cut $grid {
        if {[box_overlap $reach $cut] ne ""} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $swire $::tap_via $x $y STRIPE
      }
    }
  }
}

# Fingers of a strap part, split across its width. A slot keeps the layer's
# spacing to the net's own stripes through the part, since a stripe that
# runs into a slot leaves notches under TM1.b and TM2.b beside it. A slot
# that would meet one moves to the nearest clear place, or the part takes
# one finger more.
proc fingers {part vertical stripes spacing} {
  lassign $part x0 y0 x1 y1
  set start [expr {$vertical ? $x0 : $y0}]
  set width [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]

  # Own stripes as spans across the width, except those across all of it
  set spans {}
  foreach stripe $stripes {
    if {[box_overlap $part $stripe] eq ""} {
      continue
    }
    lassign $stripe sx0 sy0 sx1 sy1
    set from [expr {($vertical ? $sx0 : $sy0) - $start}]
    set to   [expr {($vertical ? $sx1 : $sy1) - $start}]
    if {$from > 0 || $to < $width} {
      lappend spans [list $from $to]
    }
  }

  set count [expr {int(ceil(double($width + $::tap_spacing) / ($::tap_max_width + $::tap_spacing)))}]
  for {set tries 0} {$tries < 3} {incr tries; incr count} {
    set slots [slot_starts $width $count $spans $spacing]
    if {$slots ne "" || $count == 1} {
      break
    }
  }
  if {$count > 1 && $slots eq ""} {
    error "ring tap: no slots clear of the net's stripes in $part"
  }

  set result {}
  set from 0
  foreach to [concat $slots $width] {
    if {$vertical} {
      lappend result [list [expr {$x0 + $from}] $y0 [expr {$x0 + $to}] $y1]
    } else {
      lappend result [list $x0 [expr {$y0 + $from}] $x1 [expr {$y0 + $to}]]
    }
    set from [expr {$to + $::tap_spacing}]
  }
  return $result
}

# Slot starts across a part's width, each nearest its even share among the
# places clear of the spans, or none when a finger would leave its limits
proc slot_starts {width count spans spacing} {
  set slots {}
  set from  0
  for {set i 1} {$i < $count} {incr i} {
    set share [expr {($width - $from + $::tap_spacing) / ($count - $i + 1) / 10 * 10}]
    set ideal [expr {$from + $share - $::tap_spacing}]
    set places [list $ideal]
    foreach span $spans {
      lassign $span s0 s1
      lappend places [expr {$s1 + $spacing}] [expr {$s0 - $spacing - $::tap_spacing}]
    }
    set best {}
    foreach place $places {
      set finger [expr {$place - $from}]
      if {$finger < $::tap_finger_min || $finger > $::tap_max_width} {
        continue
      }
      set clear 1
      foreach span $spans {
        lassign $span s0 s1
        if {$place < $s1 + $spacing && $s0 < $place + $::tap_spacing + $spacing} {
          set clear 0
        }
      }
      if {$clear && ($best eq "" || abs($place - $ideal) < abs($best - $ideal))} {
        set best $place
      }
    }
    if {$best eq ""} {
      return {}
    }
    lappend slots $best
    set from [expr {$best + $::tap_spacing}]
  }
  set last [expr {$width - $from}]
  if {$last < $::tap_finger_min || $last > $::tap_max_width} {
    return {}
  }
  return $slots
}

# Parts of a strap clear of a box, split across the strap's width
proc clear_of {strap blocked vertical} {
  if {[box_overlap $strap $blocked] eq ""} {
    return [list $strap]
  }
  lassign $strap sx0 sy0 sx1 sy1
  lassign $blocked bx0 by0 bx1 by1
  set parts {}
  if {$vertical} {
    if {$bx0 - $sx0 >= $::tap_min_width} {
      lappend parts [list $sx0 $sy0 $bx0 $sy1]
    }
    if {$sx1 - $bx1 >= $::tap_min_width} {
      lappend parts [list $bx1 $sy0 $sx1 $sy1]
    }
  } else {
    if {$by0 - $sy0 >= $::tap_min_width} {
      lappend parts [list $sx0 $sy0 $sx1 $by0]
    }
    if {$sy1 - $by1 >= $::tap_min_width} {
      lappend parts [list $sx0 $by1 $sx1 $sy1]
    }
  }
  return $parts
}

set core [$block getCoreArea]
foreach {pad_name net_name pin_layer_name} $ring_taps {
  set inst      [$block findInst $pad_name]
  set net       [$block findNet $net_name]
  set pin_layer [$tech findLayer $pin_layer_name]
  set pad_box   [$inst getBBox]

  # Side of the pad and the direction towards the core
  if {[$pad_box yMin] >= [$core yMax]} {
    set side north
  } elseif {[$pad_box yMax] <= [$core yMin]} {
    set side south
  } elseif {[$pad_box xMin] >= [$core xMax]} {
    set side east
  } else {
    set side west
  }
  set vertical [expr {$side eq "north" || $side eq "south"}]

  # Pin shape on the layer, nearest the core-facing edge
  set pin {}
  set best {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $net} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $pin_layer} {
          continue
        }
        set shape [place_rect $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        lassign $shape sx0 sy0 sx1 sy1
        set distance [switch $side {
          north {expr {$sy0 - [$pad_box yMin]}}
          south {expr {[$pad_box yMax] - $sy1}}
          east  {expr {$sx0 - [$pad_box xMin]}}
          west  {expr {[$pad_box xMax] - $sx1}}
        }]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set pin $shape
        }
      }
    }
  }
  if {$pin eq ""} {
    error "ring tap: no $pin_layer_name pin of $net_name on $pad_name"
  }

  # Ring segment of the net on this side
  set ring {}
  foreach box [ring_boxes $net] {
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set along [expr {$vertical ? [$box getDX] > [$box getDY] : [$box getDY] > [$box getDX]}]
    if {!$along} {
      continue
    }
    if {$ring eq ""
        || ($side eq "north" && [$box yMin] > [lindex $ring 1])
        || ($side eq "south" && [$box yMin] < [lindex $ring 1])
        || ($side eq "east"  && [$box xMin] > [lindex $ring 0])
        || ($side eq "west"  && [$box xMin] < [lindex $ring 0])} {
      set ring $shape
      set ring_layer [$box getTechLayer]
    }
  }

  # Strap across the pad's own width, from the pin to the ring's inner edge
  lassign $pin px0 py0 px1 py1
  lassign $ring rx0 ry0 rx1 ry1
  lassign [list [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]] bx0 by0 bx1 by1
  set margin [expr {[$block getDbUnitsPerMicron] * 5}]
  switch $side {
    north {set strap [list [expr {max($px0, $bx0 + $margin)}] $ry0 [expr {min($px1, $bx1 - $margin)}] $py1]}
    south {set strap [list [expr {max($px0, $bx0 + $margin)}] $py0 [expr {min($px1, $bx1 - $margin)}] $ry1]}
    east  {set strap [list $rx0 [expr {max($py0, $by0 + $margin)}] $px1 [expr {min($py1, $by1 - $margin)}]]}
    west  {set strap [list $px0 [expr {max($py0, $by0 + $margin)}] $rx1 [expr {min($py1, $by1 - $margin)}]]}
  }

  # Strap layer: the pin's, unless another net's ring lies across it there
  set strap_layer $pin_layer
  foreach other_name $power_nets {
    if {$other_name eq $net_name} {
      continue
    }
    foreach box [ring_boxes [$block findNet $other_name]] {
      if {[$box getTechLayer] eq $pin_layer
          && [box_overlap $strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] ne ""} {
        set strap_layer [$tech findLayer [expr {$pin_layer_name eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]]
      }
    }
  }

  # The other net's stripes run through the ring zone on both layers, so
  # the strap is split around them.
  set pieces [list $strap]
  foreach other_name $power_nets {
    if {$other_name eq $net_name} {
      continue
    }
    foreach swire [[$block findNet $other_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
          continue
        }
        set blocked [list [expr {[$box xMin] - $tap_spacing}] [expr {[$box yMin] - $tap_spacing}] \
          [expr {[$box xMax] + $tap_spacing}] [expr {[$box yMax] + $tap_spacing}]]
        set pieces [concat {*}[lmap piece $pieces {clear_of $piece $blocked $vertical}]]
      }
    }
  }
  if {[llength $pieces] == 0} {
    error "ring tap: no room for a strap from $pad_name"
  }

  # Own stripes on the strap layer that the fingers' slots keep clear of
  set own {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [box_overlap $shape $strap] ne ""} {
        lappend own $shape
      }
    }
  }
  set spacing [$strap_layer getSpacing]
  set pieces [concat {*}[lmap piece $pieces {fingers $piece $vertical $own $spacing}]]

  set grid  [grid_cuts $net $strap]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach piece $pieces {
    odb::dbSBox_create $swire $strap_layer {*}$piece STRIPE
    if {$strap_layer ne $pin_layer} {
      via_array $swire [box_overlap $piece $pin] $grid
    }
    if {$strap_layer ne $ring_layer} {
      via_array $swire [box_overlap $piece $ring] $grid
    }
  }
  puts "ring tap $pad_name $net_name $side on [$strap_layer getName], [llength $pieces] part(s)"
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

foreach net $power_nets {
  check_power_grid -net $net
}
