# ----------------------------------------------------------------------------
# scenes.tcl   Session start with every mode at both corners
# ----------------------------------------------------------------------------

set flow_dir   [file normalize [file dirname [info script]]/..]
set block_dir  $flow_dir/$::env(BLOCK)
set build_dir  $::env(BUILD_DIR)
source $block_dir/setup.tcl

# A session may load one corner only (CORNERS=fast). With several corners in
# one session, a generated clock's latency mixes them, so hold of the
# divided res_clk domain reads up to 3.5 ns worse at the fast corner than it
# is, and hold repair stops on those false misses.
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}

set_thread_count $threads
read_db $::env(INPUT_DB)

foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty $lib
  }
}
set_dont_use $dont_use

# Constraints of every mode, with ideal clocks until the tree is built
proc read_modes {tree_built} {
  set ::clock_tree_built $tree_built
  foreach mode $::modes {
    read_sdc -mode $mode $::constraints_dir/$mode.sdc
  }
}

# One scene a mode and corner. Scenes must exist before the wire RC is set,
# or parasitic estimation fails.
proc load_modes {tree_built} {
  read_modes $tree_built
  foreach mode $::modes {
    foreach corner $::corners {
      set names [lmap lib $::libs($corner) {file rootname [file tail $lib]}]
      define_scene ${mode}_$corner -mode $mode -liberty $names
    }
  }
  source $::rc_script

  # Clock nets above the leaves are routed on the trunk layers, so their
  # wires are estimated with the lower one's RC, not the platform's mean.
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::trunk_layers -]
  set_wire_rc -clock -layer [lindex $::trunk_layers 0]
}

# Fitted layer RC for the routing stages, with capacitance scaled by the
# loaded corner's factor when one corner is loaded. The clock wire estimate
# is taken from the trunk layer again.
proc fitted_rc {} {
  set scale 1.0
  if {[llength $::corners] == 1} {
    set scale $::rc_scale($::corners)
  }
  foreach {layer resistance capacitance} $::layer_rc_fit {
    set_layer_rc -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $::via_resistance_fit {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -clock -layer [lindex $::trunk_layers 0]
  puts "layer rc: fitted values, capacitance x$scale"
}

# Layers and capacities of global routing. The global router blocks its top
# layer over a macro wherever the macro obstructs the layer below, so with
# Metal5 on top it took Metal5 over the table macros as blocked although
# their LEF leaves it free. TopMetal1 is named as the top layer with no
# capacity, which keeps Metal5 usable there and puts no wire on TopMetal1.
# Detailed routing stays on signal_layers.
proc global_route_layers {} {
  foreach {layer adjustment} $::route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_global_routing_layer_adjustment TopMetal1 1.0
}

# Location and master of every cell, by name
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Legalize new and resized cells only. The others are locked meanwhile,
# because a routed cell that moves leaves its nets open.
proc legalize_changed {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Tie cells farther than reach (um) from a load pin move onto the middle of
# their loads, and legalize_changed then puts them on the nearest free site.
# A tie cell's output is too weak for a long wire, and repair_design passes
# over constant nets.
proc move_ties {reach} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $::tie_masters [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set load_x {}
    set load_y {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst} {
          set pin [$load getBBox]
          lappend load_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
          lappend load_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
      }
    }
    set far 0
    foreach load_xi $load_x load_yi $load_y {
      if {abs($load_xi - $x) + abs($load_yi - $y) > $limit} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set middle_x [expr {[tcl::mathop::+ {*}$load_x] / [llength $load_x]}]
    set middle_y [expr {[tcl::mathop::+ {*}$load_y] / [llength $load_y]}]
    $inst setLocation [expr {$middle_x - ([$box xMax] - [$box xMin]) / 2}] \
      [expr {$middle_y - ([$box yMax] - [$box yMin]) / 2}]
    incr moved
  }
  puts "ties: $moved tie cells farther than $reach um from a load moved to their loads"
  return $moved
}

# Detailed route, then diodes and another route while antenna violations
# remain. The router's layer choice differs from the global route's, so
# nets that passed at global route can break the ratio here.
proc detail_route {drc_report antenna_report} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::signal_layers -]
  set hold [holding_clock_wires]
  if {$hold} {
    set held [hold_clock_wires]
  }
  route_details $drc_report
  for {set round 1} {$round <= $::antenna_routes} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} {
      break
    }
    set cells [cell_places]
    repair_diodes
    legalize_changed $cells
    global_connect
    route_details $drc_report
  }
  if {$hold} {
    release_clock_wires $held
  }
  check_antennas -report_file $antenna_report
}

# ::hold_clock_wires is set in the ECO stages: there the clock nets keep
# the wires of their own route (the first detailed route is not affected).
proc holding_clock_wires {} {
  return [expr {[info exists ::hold_clock_wires] && $::hold_clock_wires}]
}

# In the ECO stages the clock wires are held as fixed shapes for every
# detailed route and antenna repair of the stage, except those of the
# clock nets in ::clock_wire_free, and released once after the last. The
# detailed and the global router keep their own copies of the design
# between calls of a session: a clock net made special or plain again
# between two routes stopped the detailed router with DRT-0218, and
# between two antenna repairs crashed the global router (eco-06).
proc route_details {drc_report} {
  detailed_route -droute_end_iter $::route_end_iteration -output_drc $drc_report -verbose 1
  if {[holding_clock_wires]} {
    puts "detailed route with clock wires held: [marker_count $drc_report] markers"
  }
}

# Antenna diodes. In the ECO stages every placed cell is locked for the
# repair, so that it moves no cell: with the clock nets free and no lock,
# 41 clock nets lost their wires in the repair of eco_setup (eco-06).
proc repair_diodes {} {
  if {![holding_clock_wires]} {
    repair_antennas $::antenna_cell -iterations $::antenna_iterations -ratio_margin $::antenna_margin
    return
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas $::antenna_cell -iterations $::antenna_iterations -ratio_margin $::antenna_margin
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Boxes of the clock nets' Metal1 and Metal2 shapes, and of vias from
# them, in bins of step dbu: a dict from "bx,by" to a list of boxes
proc clock_shape_bins {step} {
  set bins [dict create]
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "CLOCK" || $wire eq "NULL"} {
      continue
    }
    $pitr begin $wire
    while {[$pitr getNextPath $path]} {
      while {[$pitr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {Metal1 Metal2}} {
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
          for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
            dict lappend bins $bx,$by $box
          }
        }
      }
    }
    foreach patch [wire_patches $wire] {
      lassign $patch layer x0 y0 x1 y1
      if {[$layer getName] ni {Metal1 Metal2}} {
        continue
      }
      set box [list $x0 $y0 $x1 $y1]
      for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
        for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
          dict lappend bins $bx,$by $box
        }
      }
    }
  }
  return $bins
}

# True where a box overlaps one of the binned boxes
proc box_hits {bins step x0 y0 x1 y1 {skip {}}} {
  for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
    for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach box [dict get $bins $bx,$by] {
        lassign $box a0 b0 a1 b1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0 && $box ne $skip} {
          return 1
        }
      }
    }
  }
  return 0
}

# A cell that the ECO round changed (new, moved or resized) with a clock
# net's Metal1 or Metal2 shape within margin (um) of it moves to the
# nearest free place in its row or the rows next to it, within
# clock_clear_reach um, where no such shape is within margin. A held clock
# wire over a changed cell's pin left markers that the router could not
# clear (eco-06); this keeps the clock wires held. Cells with no such place
# stay, and their clock nets are left to the router. Returns the cells
# that stay beside a clock wire.
proc clear_clock_wires {places margin reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin * $dbu)}]
  set reach [expr {round($reach * $dbu)}]
  set step [expr {20 * $dbu}]
  set clock_bins [clock_shape_bins $step]

  set changed {}
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
      for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
        dict lappend cells $bx,$by $box
      }
    }
    if {[$master isCore] && [$inst getPlacementStatus] eq "PLACED"
        && !([dict exists $places $name]
             && [dict get $places $name] eq [list [$inst getLocation] [$master getName]])} {
      lappend changed $inst
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] \
      [[$row getSite] getWidth] [[$row getSite] getHeight]]
  }
  set rows [lsort -integer -index 0 $rows]

  set moved 0
  set stay {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [expr {[$box xMax] - $x0}]
    set height [expr {[$box yMax] - $y0}]
    if {![box_hits $clock_bins $step [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x0 + $width + $margin}] [expr {$y0 + $height + $margin}]]} {
      continue
    }
    set own [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    # Candidate places by distance: rows within reach, sites within reach
    set candidates {}
    foreach row $rows {
      lassign $row ry rx0 rx1 orient site_width site_height
      if {abs($ry - $y0) > $reach || $site_height != $height} {
        continue
      }
      set first [expr {max($rx0, $x0 - $reach)}]
      set first [expr {$rx0 + (($first - $rx0 + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {min($rx1 - $width, $x0 + $reach)}]
      for {set x $first} {$x <= $last} {incr x $site_width} {
        lappend candidates [list [expr {abs($x - $x0) + abs($ry - $y0)}] $x $ry $orient]
      }
    }
    set found 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate - x y orient
      set nx1 [expr {$x + $width}]
      set ny1 [expr {$y + $height}]
      if {[box_hits $clock_bins $step [expr {$x - $margin}] [expr {$y - $margin}] \
             [expr {$nx1 + $margin}] [expr {$ny1 + $margin}]]} {
        continue
      }
      if {[box_hits $cells $step $x $y $nx1 $ny1 $own]} {
        continue
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      set new [list $x $y $nx1 $ny1]
      lassign $own a0 b0 a1 b1
      for {set bx [expr {$a0 / $step}]} {$bx <= $a1 / $step} {incr bx} {
        for {set by [expr {$b0 / $step}]} {$by <= $b1 / $step} {incr by} {
          set list [dict get $cells $bx,$by]
          dict set cells $bx,$by [lreplace $list [lsearch -exact $list $own] [lsearch -exact $list $own]]
        }
      }
      for {set bx [expr {$x / $step}]} {$bx <= $nx1 / $step} {incr bx} {
        for {set by [expr {$y / $step}]} {$by <= $ny1 / $step} {incr by} {
          dict lappend cells $bx,$by $new
        }
      }
      incr moved
      set found 1
      break
    }
    if {!$found} {
      lappend stay $inst
    }
  }
  puts "clock wires cleared: [llength $changed] changed cells, $moved moved off clock wires, [llength $stay] stay beside them"
  return $stay
}

# Clock nets with a wire shape on Metal1 or Metal2, or a via from them,
# within margin (um) of one of the cells
proc clock_nets_near {cells margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin * $dbu)}]
  set step [expr {20 * $dbu}]
  set bins [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
      for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
        dict lappend bins $bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set near [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "CLOCK" || $wire eq "NULL"} {
      continue
    }
    set found 0
    $pitr begin $wire
    while {!$found && [$pitr getNextPath $path]} {
      while {!$found && [$pitr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {Metal1 Metal2}} {
          continue
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set bx [expr {$sx0 / $step}]} {!$found && $bx <= $sx1 / $step} {incr bx} {
          for {set by [expr {$sy0 / $step}]} {!$found && $by <= $sy1 / $step} {incr by} {
            if {![dict exists $bins $bx,$by]} {
              continue
            }
            foreach box [dict get $bins $bx,$by] {
              lassign $box x0 y0 x1 y1
              if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                set found 1
                break
              }
            }
          }
        }
      }
    }
    foreach patch [expr {$found ? {} : [wire_patches $wire]}] {
      lassign $patch layer sx0 sy0 sx1 sy1
      if {[$layer getName] ni {Metal1 Metal2}} {
        continue
      }
      for {set bx [expr {$sx0 / $step}]} {!$found && $bx <= $sx1 / $step} {incr bx} {
        for {set by [expr {$sy0 / $step}]} {!$found && $by <= $sy1 / $step} {incr by} {
          if {![dict exists $bins $bx,$by]} {
            continue
          }
          foreach box [dict get $bins $bx,$by] {
            lassign $box x0 y0 x1 y1
            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
              set found 1
              break
            }
          }
        }
      }
    }
    if {$found} {
      dict set near [$net getName] 1
    }
  }
  puts "clock nets left to the router: [dict size $near], near [llength $cells] changed cells"
  return $near
}

# Markers in a detailed route's report
proc marker_count {drc_report} {
  if {![file exists $drc_report]} {
    error "no marker report $drc_report from the detailed route"
  }
  set file [open $drc_report]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
  close $file
  return $markers
}

# With clock nets made special, the router's write-back of the stored pin
# access catalog failed (a crash in dbITerm::setAccessPoint). The catalog
# is cleared, so that the router computes pin access for every cell anew;
# no shape changes.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < 16} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  set points 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr points
  }
  puts "pin access cleared: [dict size $masters] masters, $points block access points"
}

# Clock nets become special nets for a route or a repair: each gets a copy
# of its wire as special boxes, which the router reads as fixed shapes and
# the global router passes over. The router refuses guides on a special
# net (DRT-0218), so the clock nets' guides are set aside and put back at
# the release.
# The patches (RECT) of a wire, which the router adds for minimum area and
# which the path iterator passes over: a list of {layer x0 y0 x1 y1}, the
# layer as a dbTechLayer. Each is stored as four deltas from the point
# before it.
proc wire_patches {wire} {
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point -1
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getJunctionId]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {$point < 0} {
        error "wire_patches: a patch before any point on [[$wire getNet] getName]"
      }
      lassign [$wire getCoord $point] x y
      lassign [lmap index {1 2 3 4} {$wire getData [expr {$point + $index}]}] dx0 dy0 dx1 dy1
      lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
        [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  return $patches
}

proc hold_clock_wires {} {
  set ::clock_patches_held 0
  set guides [clock_guides]
  set held {}
  set shapes 0
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]
        || ([info exists ::clock_wire_free] && [dict exists $::clock_wire_free [$net getName]])} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {[llength [$net getSWires]] > 0} {
      error "hold_clock_wires: clock net [$net getName] has special wires already"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $pitr begin $wire
    while {[$pitr getNextPath $path]} {
      while {[$pitr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          set point [$pshape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        } else {
          set dx [expr {[$shape xMax] - [$shape xMin]}]
          set dy [expr {[$shape yMax] - [$shape yMin]}]
          set direction [expr {$dx >= $dy ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] STRIPE $direction
        }
        incr shapes
      }
    }
    # The router's patches are not in the paths; without them the router
    # ran signal wires into them (signoff-13: 2 shorts, 20 spacing errors).
    foreach patch [wire_patches $wire] {
      lassign $patch layer x0 y0 x1 y1
      set direction [expr {$x1 - $x0 >= $y1 - $y0 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $direction
      incr shapes
      incr ::clock_patches_held
    }
    # The router's write-back takes the wire off every net that it did not
    # route as fixed, special nets included: the wire is detached for the
    # route and attached again after it.
    set length [wire_signature $wire]
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $length]
  }
  puts "clock wires held: [llength $held] nets, $shapes shapes, $::clock_patches_held of them patches"
  # The router keeps the special nets of its first route for the session.
  set names [lsort [lmap item $held {[lindex $item 0] getName}]]
  if {[info exists ::clock_held_names] && $names ne $::clock_held_names} {
    error "hold_clock_wires: the held clock nets differ from the session's first hold"
  }
  set ::clock_held_names $names
  clear_pin_access
  return [list $guides $held]
}

# A wire's shapes as a list (layer or via, box), to compare a wire with
# itself (getLength comes back as a pointer in Tcl)
proc wire_signature {wire} {
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set shapes {}
  $pitr begin $wire
  while {[$pitr getNextPath $path]} {
    while {[$pitr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc release_clock_wires {hold} {
  lassign $hold guides held
  set changed {}
  foreach item $held {
    lassign $item net wire length
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      lappend changed [$net getName]
      continue
    }
    $wire attach $net
    if {[wire_signature $wire] ne $length} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed] > 0} {
    error "release_clock_wires: clock wires changed in the detailed route: [lrange $changed 0 9]"
  }
  puts "clock wires released: [llength $held] nets unchanged"
  restore_clock_guides $guides
}

# Total overflow of the router's last congestion table (GRT-0096), which
# it prints with -verbose after full and incremental routes alike. The
# report file is no such source. An incremental route writes it only when
# the file was named at -start_incremental, and a congested incremental
# route on a global-routed database wrote neither the file nor its markers.
proc overflow_count {text} {
  set start [string last "Final congestion report" $text]
  if {$start < 0} {
    error "no congestion table (GRT-0096) in the router output"
  }
  set end [string first "\n\n" $text $start]
  if {$end < 0} {
    set end [string length $text]
  }
  set table [string range $text $start $end]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $table -> count]} {
    error "no total overflow line in the router's last congestion table"
  }
  return $count
}

# The stage stops when the table shows overflow, and also when the
# congestion warning (GRT-0115) after the table or the report disagrees
# with a table that shows none. Overflow is allowed in the router only to
# write the database and the report first.
proc stop_on_overflow {label text report failed_db} {
  set count [overflow_count $text]
  set warned [regexp {GRT-0115} [string range $text [string last "Final congestion report" $text] end]]

  set gcells 0
  set listed "no report"
  if {[file exists $report]} {
    set file [open $report]
    set content [read $file]
    close $file
    set gcells [llength [regexp -all -inline -line {^violation type:} $content]]
    if {$gcells == 0 && [string trim $content] ne ""} {
      error "congestion report $report lists no gcell in a form that is read"
    }
    set listed "$gcells congested gcells in [file tail $report]"
  }
  puts "overflow $label: $count in the router's table, $listed"

  set fault ""
  if {$count > 0} {
    set fault "leaves an overflow of $count ($listed)"
  } elseif {$warned} {
    set fault "shows no overflow in its table, but the router warned of congestion (GRT-0115)"
  } elseif {$gcells > 0} {
    set fault "shows no overflow in its table, but $report lists $gcells congested gcells"
  }
  if {$fault ne ""} {
    write_db $failed_db
    error "global route $label $fault"
  }
}

# Stage SPEFs hold the nominal extraction. Sign-off times the slow corner
# with max RC and the fast one with min RC, which is that extraction with
# every capacitance scaled, so with one corner loaded the SPEF is read
# through a copy whose capacitance unit carries that corner's factor.
proc read_corner_spef {spef} {
  if {[llength $::corners] != 1} {
    read_spef $spef
    return
  }
  set copy $::build_dir/[file rootname [file tail $spef]].corner.spef
  set in  [open $spef]
  set out [open $copy w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit scale]} {
      puts $out "*C_UNIT [expr {$unit * $::rc_scale($::corners)}] $scale"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  read_spef $copy
  file delete $copy
}

# Guides of the clock nets. An incremental global route may route a clock
# net again to clear overflow, and the detailed router would then move the
# net's wires to the new guides, so the clock nets get their guides back
# after it.
proc clock_guides {} {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    dict set saved [$net getName] [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]
    }]
  }
  return $saved
}

proc restore_clock_guides {saved} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name guides} $saved {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock net $name is gone"
    }
    set current [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]
    }]
    if {[lsort $current] eq [lsort $guides]} {
      continue
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested connected jumper
      set new [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $new setIsConnectedToTerm $connected
      $new setIsJumper $jumper
    }
    incr restored
  }
  puts "clock guides restored on $restored nets"
}

# Hold cells of the repairs and their delay at the first loaded corner
proc report_hold_cells {label} {
  set count 0
  set untimed 0
  set delay 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set input  [get_pins -quiet $name/A]
    set output [get_pins -quiet $name/X]
    if {$input eq "" || $output eq ""} {
      error "hold cell $name has no A or X pin"
    }
    incr count
    set late  [get_property $output arrival_max_rise]
    set early [get_property $input arrival_max_rise]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6} {
      set delay [expr {$delay + $late - $early}]
    } else {
      incr untimed
    }
  }
  puts [format "hold cells %-8s %s: %d, delay %.3f ns, %d untimed" $label [lindex $::corners 0] $count $delay $untimed]
}

# Signal nets whose driver's setup slack lies below the guard, for the hold
# round after a slow-corner stage
proc write_setup_nets {file guard} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin slack_max] < $guard} {
      lappend names [$net getName]
    }
  }
  set out [open $file w]
  puts $out "# setup slack below $guard ns: [llength $names] nets"
  puts $out [join $names \n]
  close $out
  puts "setup nets below $guard ns: [llength $names]"
}

# Slow setup slack at every data pin of the registers and macros, for the
# pin-level hold repair of the fast round after a slow-corner stage.
proc write_pin_slacks {file} {
  set out [open $file w]
  set count 0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    puts $out "[get_full_name $pin] $slack"
    incr count
  }
  close $out
  puts "pin slacks written: $count"
}

# Hold misses that the net guard leaves are mended at their endpoint: a
# delay cell and a buffer after it go in front of the endpoint pin alone
# (insert_buffer -load_pins), where that pin's slow setup slack in the stage before is at
# least hold_pin_room. The cell grows through hold_pin_cells until the
# miss closes. The net guard holds a whole net whenever its driver is
# setup-critical, also when the missing endpoint has room.
proc hold_pin_repair {file} {
  set slew_before [sta::max_slew_violation_count]
  set room [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set room [lindex $line 0] [lindex $line 1]
  }
  close $in
  # Endpoints first, since a netlist change ends the paths found before it
  set misses {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::hold_margin -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $seen $name]} {
      dict set seen $name 1
      lappend misses $name
    }
  }
  set inserted 0
  set left 0
  foreach name $misses {
    set pin [get_pins $name]
    set slack [get_property $pin slack_min]
    if {$slack >= $::hold_margin} {
      continue
    }
    if {![dict exists $room $name] || [dict get $room $name] < $::hold_pin_room} {
      set have [expr {[dict exists $room $name] ? [dict get $room $name] : "none"}]
      puts [format "hold pin %s %.3f ns left: slow setup room %s" $name $slack $have]
      incr left
      continue
    }
    set index [incr ::hold_pin_count]
    set cell_name holdpin_$::env(STAGE)_$index
    set iterm [sta::sta_to_db_pin $pin]
    # At the pin itself: a macro's origin can lie hundreds of um from it
    # (signoff-10's pair sat at rx0's corner, and the buffer drove
    # A_BM[0] at 0.897 ns of slow slew).
    set box [$iterm getBBox]
    set cells $::hold_pin_cells
    set place [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] \
      -buffer_name $cell_name -net_name ${cell_name}_net -location $place
    # The delay cell's output is slow (1.36 ns at the slow corner on a
    # table macro's A_BM pin, against its 0.595 ns limit), so a buffer
    # drives the endpoint pin.
    insert_buffer -buffer_cell $::hold_pin_driver -load_pins [list $pin] \
      -buffer_name ${cell_name}_drv -net_name ${cell_name}_drv_net -location $place
    # insert_buffer may add a number to the names that it is given, so the
    # delay cell is found from the pin: pin <- buffer <- delay cell.
    set out [[$iterm getNet] getFirstOutput]
    if {$out eq "NULL"} {
      error "hold pin repair: no driver on $name after insert_buffer"
    }
    set driver [$out getInst]
    set out [[[$driver findITerm A] getNet] getFirstOutput]
    if {$out eq "NULL"} {
      error "hold pin repair: no delay cell before [$driver getName]"
    }
    set delay_cell [$out getInst]
    set used [lindex $cells 0]
    foreach cell [lrange $cells 1 end] {
      if {[get_property $pin slack_min] >= $::hold_margin} {
        break
      }
      replace_cell [$delay_cell getName] $cell
      set used $cell
    }
    puts [format "hold pin %s %.3f -> %.3f ns with %s %s and %s, slow setup room %.3f ns" $name $slack \
      [get_property $pin slack_min] [$delay_cell getName] $used [$driver getName] [dict get $room $name]]
    incr inserted
  }
  puts "hold pin repair: $inserted delay cells, $left endpoints left under the margin"
  set slew_after [sta::max_slew_violation_count]
  if {$slew_after > $slew_before} {
    error "hold pin repair: slew violations rose from $slew_before to $slew_after"
  }
}

# Nets of that list are held for a hold repair. A name that is no longer in
# the database stops the stage, since the list must come from its input.
proc hold_setup_nets {file} {
  set block [ord::get_db_block]
  set in [open $file]
  set held {}
  while {[gets $in name] >= 0} {
    if {$name eq "" || [string match "#*" $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "setup net $name of $file is not in the database"
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  close $in
  puts "hold repair: [llength $held] setup-critical nets held"
  return $held
}

proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

proc stage_time {label start} {
  puts [format "stage %-20s %8.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

# Worst and total slack of every scene, and the clk arrival at the register
# clock pins, counted from the clk pad, at both corners of func.
proc report_scenes {label} {
  foreach mode $::modes {
    foreach corner $::corners {
      set scene [sta::find_scene ${mode}_$corner]
      puts [format "timing %-8s %-6s %-5s setup %7.3f tns %9.3f  hold %7.3f tns %9.3f" \
        $label $mode $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
  }
}

# Insertion delay of clk from its pad to the register clock pins, as the
# least, mean and largest late arrival, and the skew between the earliest
# and latest pin. A pin's arrival is the latest over the scenes, which is
# the slow corner's; the other corners and the macro pins are reported by
# clock_report.tcl in sessions of their own. Pins are matched on their
# clocks, because all_registers -clock returns the registers of every
# clock in this version.
proc report_insertion {label} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend pins $pin
    }
  }
  set arrivals [lsort -real [lmap pin $pins {
    get_property $pin arrival_max_rise
  }]]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set count [llength $arrivals]
  set low   [lindex $arrivals [expr {$count * 2 / 100}]]
  set high  [lindex $arrivals [expr {$count * 98 / 100}]]
  puts [format "insertion %-8s slow pins %5d  min %6.3f  mean %6.3f  max %6.3f  skew %6.3f  skew 2-98%% %6.3f" \
    $label $count [lindex $arrivals 0] [expr {$sum / $count}] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [expr {$high - $low}]]
}
