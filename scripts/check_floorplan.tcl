# ----------------------------------------------------------------------------
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

# openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_DB names another database than build/tfm_chip/gpl.odb.

set root       [file normalize [file dirname [info script]]/..]
set block_name tfm_chip
set db_path    $root/build/$block_name/gpl.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_path $::env(CHECK_DB)
}

set failures 0
proc result {ok message} {
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box {object} {
  return [rect [$object getBBox]]
}

proc rect {r} {
  return [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
}

proc grow {rect by} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {point rect} {
  lassign $point x y
  lassign $rect x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# Rectangle between two disjoint rectangles, and their distance
proc gap_between {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
  if {$dx == 0 && $dy == 0} {
    return {}
  }
  set x [lsort -integer [list $ax0 $ax1 $bx0 $bx1]]
  set y [lsort -integer [list $ay0 $ay1 $by0 $by1]]
  return [list [list [lindex $x 1] [lindex $y 1] [lindex $x 2] [lindex $y 2]] \
    [expr {hypot($dx, $dy)}]]
}

# Parts of a rectangle outside another
proc subtract {rect cutter} {
  if {![overlaps $rect $cutter]} {
    return [list $rect]
  }
  lassign $rect x0 y0 x1 y1
  lassign $cutter cx0 cy0 cx1 cy1
  set parts {}
  if {$cy0 > $y0} {
    lappend parts [list $x0 $y0 $x1 $cy0]
  }
  if {$cy1 < $y1} {
    lappend parts [list $x0 $cy1 $x1 $y1]
  }
  set my0 [expr {max($y0, $cy0)}]
  set my1 [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} {
    lappend parts [list $x0 $my0 $cx0 $my1]
  }
  if {$cx1 < $x1} {
    lappend parts [list $cx1 $my0 $x1 $my1]
  }
  return $parts
}

# Gaps narrower than the spacing between wires of one net that no other
# wire of the net fills, as notches and spaces of the merged shape
proc narrow_gaps {wires spacing} {
  set wires [lsort -integer -index 0 $wires]
  set count [llength $wires]
  set gaps {}
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $wires $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $wires $j]
      if {[lindex $b 0] >= [lindex $a 2] + $spacing} {
        break
      }
      set gap [gap_between $a $b]
      if {$gap eq "" || [lindex $gap 1] >= $spacing} {
        continue
      }
      set area [lindex $gap 0]
      lassign $area gx0 gy0 gx1 gy1
      if {$gx0 == $gx1 || $gy0 == $gy1} {
        set open 1
        foreach wire $wires {
          lassign $wire wx0 wy0 wx1 wy1
          if {$wx0 <= $gx0 && $wy0 <= $gy0 && $wx1 >= $gx1 && $wy1 >= $gy1} {
            set open 0
            break
          }
        }
      } else {
        set left [list $area]
        foreach wire $wires {
          if {[overlaps $area $wire]} {
            set left [concat {*}[lmap part $left {subtract $part $wire}]]
          }
        }
        set open [expr {[llength $left] > 0}]
      }
      if {$open} {
        lappend gaps $area
      }
    }
  }
  return $gaps
}

proc check {} {
  global block dbu core_box
  source $::root/flow/$::block_name/setup.tcl

  if {![file exists $::db_path]} {
    error "no database $::db_path"
  }
  read_db $::db_path
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set core_box [rect [$block getCoreArea]]
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set halo     [expr {round($macro_halo * $dbu)}]

  # --------------------------------------------------------------------------
  # Utilization
  # --------------------------------------------------------------------------

  set cell_area  0.0
  set macro_area 0.0
  set cells {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
  }
  set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  # The outline is the one fixed at RTL freeze for 48% on the routed
  # design, so the placed design must still leave room for the tree and
  # repair.
  set width  [um [expr {$core_x1 - $core_x0}]]
  set height [um [expr {$core_y1 - $core_y0}]]
  result [expr {abs($width - $core_width) < 0.005 && abs($height - $core_height) < 0.005}] \
    [format "core %.2f x %.2f um, frozen outline %.2f x %.2f um" $width $height $core_width $core_height]
  result [expr {$percent <= 48.0}] \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), at most 48%% before the tree" \
      $percent $cell_area $macro_area]

  # --------------------------------------------------------------------------
  # Macros: names, orientations and columns
  # --------------------------------------------------------------------------

  foreach inst $macros {
    set name   [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq $sram_2p
        && [regexp {g_lane\[(\d)\][./]u_bank[./]u_sram_([iq])[./]u_macro$} $name -> lane half]} {
      set bank($lane,$half) $inst
    } elseif {$master eq $sram_1p
        && [regexp {u_table[./]u_sram_(tx|rx)([01])[./]u_macro$} $name -> copy index]} {
      set table($copy$index) $inst
    }
  }
  result [expr {[array size bank] == 8 && [array size table] == 4 && [llength $macros] == 12}] \
    "macros: [array size bank] bin, [array size table] table, [llength $macros] in all"

  # Bin macros stay unrotated with I pins facing north (MX) and Q pins
  # facing south (R0), so that each lane's pair faces across its channel.
  set west_edge [expr {$core_x0 + $halo}]
  set east_edge [expr {$core_x1 - $halo}]
  foreach key [lsort [array names bank]] {
    lassign [split $key ,] lane half
    set inst $bank($key)
    lassign [box $inst] x0 y0 x1 y1
    set allowed [expr {$half eq "i" ? {MX R180} : {R0 MY}}]
    result [expr {[lsearch -exact $allowed [$inst getOrient]] >= 0}] \
      "bin macro lane $lane $half orientation [$inst getOrient], planned [join $allowed /]"
    if {$lane < 2} {
      result [expr {$x0 < $west_edge}] "bin macro lane $lane $half in the west column"
    } else {
      result [expr {$x1 > $east_edge}] "bin macro lane $lane $half in the east column"
    }
  }
  foreach lane {0 1 2 3} {
    if {![info exists bank($lane,i)] || ![info exists bank($lane,q)]} {
      continue
    }
    set channel [um [expr {[lindex [box $bank($lane,q)] 1] - [lindex [box $bank($lane,i)] 3]}]]
    result [expr {$channel >= 200 && $channel <= 240}] \
      [format "lane %d channel %.1f um between I and Q, planned 220" $lane $channel]
  }

  # Table macros stand rotated in the middle column, the transmit copy with
  # pins east and the receive copy with pins west of the lane channel.
  foreach key [lsort [array names table]] {
    set inst $table($key)
    lassign [box $inst] x0 y0 x1 y1
    set allowed [expr {[string match tx* $key] ? {R90 MYR90} : {R270 MXR90}}]
    result [expr {[lsearch -exact $allowed [$inst getOrient]] >= 0}] \
      "table macro $key orientation [$inst getOrient], planned [join $allowed /]"
    result [expr {$x0 > $west_edge && $x1 < $east_edge}] "table macro $key in the middle column"
  }
  if {[array size table] == 4} {
    foreach index {0 1} {
      result [expr {[lindex [box $table(tx$index)] 2] < [lindex [box $table(rx$index)] 0]}] \
        "transmit macro $index west of receive macro $index"
    }
  }

  # --------------------------------------------------------------------------
  # Macros: core, overlaps and halos
  # --------------------------------------------------------------------------

  set outside {}
  set crowded {}
  foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      lappend outside [$inst getName]
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps [grow [box $inst] $halo] [box $other]]} {
        lappend crowded [$inst getName]
      }
    }
  }
  result [expr {[llength $outside] == 0}] "macros inside the core ([llength $outside] outside)"
  result [expr {[llength $crowded] == 0}] "macros clear of each other's halo ([llength $crowded] not)"

  # Every halo is a hard placement blockage.
  set blockages [lmap blockage [$block getBlockages] {
    expr {[$blockage isSoft] || [$blockage getMaxDensity] > 0 ? [continue] : [box $blockage]}
  }]
  set open_halos 0
  foreach inst $macros {
    set covered 0
    foreach blockage $blockages {
      lassign $blockage bx0 by0 bx1 by1
      lassign [grow [box $inst] $halo] hx0 hy0 hx1 hy1
      if {$bx0 <= $hx0 && $by0 <= $hy0 && $bx1 >= $hx1 && $by1 >= $hy1} {
        set covered 1
      }
    }
    if {!$covered} {
      incr open_halos
    }
  }
  result [expr {$open_halos == 0}] "macro halos of $macro_halo um blocked ($open_halos open)"

  # Once cells are legal, a cell centre inside a halo means the keep-out
  # failed. Global placement may still spread cells over blockage edges.
  set row [lindex [$block getRows] 0]
  set origin_x [lindex [$row getOrigin] 0]
  set site_width [[$row getSite] getWidth]
  set legal 1
  foreach inst [lrange $cells 0 199] {
    if {([lindex [$inst getLocation] 0] - $origin_x) % $site_width != 0} {
      set legal 0
    }
  }
  if {$legal} {
    set intruders 0
    set halo_boxes [lmap inst $macros {grow [box $inst] $halo}]
    foreach inst $cells {
      lassign [box $inst] x0 y0 x1 y1
      set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      foreach halo_box $halo_boxes {
        if {[inside $centre $halo_box]} {
          incr intruders
          break
        }
      }
    }
    result [expr {$intruders == 0}] "no legal cell in a macro halo ($intruders cells)"
  }

  # --------------------------------------------------------------------------
  # Pads
  # --------------------------------------------------------------------------

  lassign [rect [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set die_middle [expr {($die_y0 + $die_y1) / 2}]
  proc side_of {inst} {
    lassign [box $inst] x0 y0 x1 y1
    lassign $::core_box cx0 cy0 cx1 cy1
    if {$y0 >= $cy1} {
      return north
    } elseif {$y1 <= $cy0} {
      return south
    } elseif {$x0 >= $cx1} {
      return east
    } elseif {$x1 <= $cx0} {
      return west
    }
    return core
  }

  set wrong {}
  set unplaced {}
  set south_pads {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    set pad {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      continue
    }
    set side [side_of $pad]
    if {![$pad isPlaced]} {
      lappend unplaced $port
    }
    switch -glob $port {
      lnk_* {
        set centre_y [expr {([lindex [box $pad] 1] + [lindex [box $pad] 3]) / 2}]
        set ok [expr {$side eq "north" || ($side eq "west" && $centre_y > $die_middle)}]
      }
      res_* - ring_* - clk {
        set ok [expr {$side eq "south"}]
      }
      rst_n - test_mode - scan_en {
        set ok [expr {$side eq "east"}]
      }
      default {
        set ok 1
      }
    }
    if {!$ok} {
      lappend wrong "$port ($side)"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && [side_of $inst] eq "south"
        && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      lappend south_pads [list [lindex [box $inst] 0] $inst]
    }
  }
  result [expr {[llength $wrong] == 0}] "signal pads on their sides: [llength $wrong] wrong [join $wrong {, }]"
  result [expr {[llength $unplaced] == 0}] "signal pads placed: [llength $unplaced] not"

  set last_south [lindex [lsort -integer -index 0 $south_pads] end 1]
  set clk_pad {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set clk_pad [$iterm getInst]
    }
  }
  result [expr {$last_south eq $clk_pad}] "clk pad at the south-east end of the south edge"

  foreach side {north east south west} {
    set supplies($side,vdd) 0
    set supplies($side,vss) 0
  }
  foreach inst [$block getInsts] {
    set side [side_of $inst]
    switch [[$inst getMaster] getName] {
      sg13g2_IOPadVdd {incr supplies($side,vdd)}
      sg13g2_IOPadVss {incr supplies($side,vss)}
    }
  }
  foreach side {north east south west} {
    result [expr {$supplies($side,vdd) >= 1 && $supplies($side,vss) >= 1}] \
      "core supply pads on the $side edge: $supplies($side,vdd) VDD, $supplies($side,vss) VSS"
  }

  # --------------------------------------------------------------------------
  # Routing layers in the settings
  # --------------------------------------------------------------------------

  set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
  foreach {label layers} [list signal $signal_layers clock $clock_layers] {
    set ok [expr {[llength $layers] == 2}]
    foreach layer $layers {
      if {[lsearch -exact $allowed $layer] < 0} {
        set ok 0
      }
    }
    result $ok "$label routing layers [join $layers -] within Metal1-Metal5"
  }

  # --------------------------------------------------------------------------
  # Grid layers
  # --------------------------------------------------------------------------

  set stray {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      result 0 "supply net $net_name exists"
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [lsearch -exact $grid_layers [[$sbox getTechLayer] getName]] < 0} {
          lappend stray [[$sbox getTechLayer] getName]
        }
      }
    }
  }
  result [expr {[llength $stray] == 0}] \
    "grid on [join $grid_layers {, }] alone: [llength $stray] shapes elsewhere [lsort -unique $stray]"

  # --------------------------------------------------------------------------
  # TopMetal2 spacing of the grid (TM2.bR)
  # --------------------------------------------------------------------------

  # Lines wider than 5 um that run side by side for over 50 um keep 5 um.
  set tm2 {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
          lappend tm2 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set wide   [expr {5.0 * $dbu}]
  set space  [expr {5.0 * $dbu}]
  set run    [expr {50.0 * $dbu}]
  set close_pairs 0
  set count [llength $tm2]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $tm2 $i] ax0 ay0 ax1 ay1
    set a_wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $tm2 $j] bx0 by0 bx1 by1
      if {!$a_wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
        continue
      }
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$gap_x > 0 && $gap_y < 0 && $gap_x < $space && -$gap_y > $run} {
        incr close_pairs
      } elseif {$gap_y > 0 && $gap_x < 0 && $gap_y < $space && -$gap_x > $run} {
        incr close_pairs
      }
    }
  }
  result [expr {$count > 0 && $close_pairs == 0}] \
    "TopMetal2 grid spacing: $close_pairs pairs under 5 um over 50 um, $count shapes"

  # --------------------------------------------------------------------------
  # Scan chains
  # --------------------------------------------------------------------------

  # A chain link is a scan flop whose scan input comes from another flop,
  # through buffers and inverters at most.
  set scan_flops {}
  foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCD] ne ""} {
      lappend scan_flops $inst
    }
  }
  set next [dict create]
  set has_previous [dict create]
  foreach inst $scan_flops {
    set net [[$inst findITerm SCD] getNet]
    set source {}
    for {set hops 0} {$hops < 20 && $net ne "NULL" && $net ne ""} {incr hops} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[$driver findITerm SCD] ne "NULL" && [$driver findITerm SCD] ne ""} {
        set source $driver
        break
      }
      set inputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
      # A lockup latch is passed through its data input.
      if {[$driver findITerm GATE_N] ne "NULL"} {
        set inputs [list [$driver findITerm D]]
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$source ne ""} {
      dict set next $source $inst
      dict set has_previous $inst 1
    }
  }
  if {[dict size $next] == 0} {
    puts "SKIP  scan chains: [llength $scan_flops] scan flops, not stitched yet"
  } else {
    set lengths {}
    set bad_tails {}
    foreach inst $scan_flops {
      if {[dict exists $has_previous $inst]} {
        continue
      }
      set length 1
      set tail $inst
      while {[dict exists $next $tail]} {
        set tail [dict get $next $tail]
        incr length
      }
      lappend lengths $length
      if {[string match *u_stage0* [$tail getName]]} {
        lappend bad_tails [$tail getName]
      }
    }
    set lengths [lsort -integer $lengths]
    result [expr {[llength $lengths] == $scan_chains}] \
      "scan chains: [llength $lengths], planned $scan_chains"
    result [expr {[lindex $lengths end] - [lindex $lengths 0] <= 0.1 * [lindex $lengths end]}] \
      "scan chain lengths [lindex $lengths 0] to [lindex $lengths end] within 10%"
    result [expr {[llength $bad_tails] == 0}] "no chain ends on a synchronizer's first stage"
  }

  # --------------------------------------------------------------------------
  # Power grid: supplies apart on the top metals, TopVia2 arrays apart
  # --------------------------------------------------------------------------

  set tech [[ord::get_db] getTech]

  # CHECK_FAULT=grid draws a VSS bar across a VDD stripe, a second TopVia2
  # array onto one of the grid's and a VDD bar 1 um beside a VDD TopMetal2
  # stripe, which must fail all three items.
  if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "grid"} {
    set layer [$tech findLayer TopMetal1]
    foreach swire [[$block findNet VDD] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire getWireShapeType] eq "STRIPE"} {
          set stripe $wire
          break
        }
      }
      if {[info exists stripe]} {
        break
      }
    }
    set bad [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set middle [expr {([$stripe yMin] + [$stripe yMax]) / 2}]
    odb::dbSBox_create $bad $layer [expr {[$stripe xMin] - 5000}] $middle \
      [expr {[$stripe xMax] + 5000}] [expr {$middle + 5000}] STRIPE
    foreach swire [[$block findNet VDD] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [string match via6_7* [[$wire getBlockVia] getName]]} {
          lassign [$wire getViaXY] vx vy
          odb::dbSBox_create $swire [$tech findVia TopVia2EWNS] [expr {$vx + 500}] [expr {$vy + 500}] STRIPE
          break
        }
      }
    }
    set layer [$tech findLayer TopMetal2]
    foreach swire [[$block findNet VDD] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire getWireShapeType] eq "STRIPE"
            && [$wire getDX] > 100 * [$wire getDY]} {
          set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
          odb::dbSBox_create $swire $layer $x [expr {[$wire yMax] + 1000}] \
            [expr {$x + 20000}] [expr {[$wire yMax] + 6000}] STRIPE
          break
        }
      }
      if {[info exists x]} {
        break
      }
    }
  }

  foreach layer_name {TopMetal1 TopMetal2} {
    set layer   [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    foreach net_name {VDD VSS} {
      set shapes($net_name) {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
            lappend shapes($net_name) [rect $wire]
          }
        }
      }
    }
    set close {}
    foreach a $shapes(VDD) {
      foreach b $shapes(VSS) {
        if {[overlaps [grow $a $spacing] $b]} {
          lappend close [format "(%.2f, %.2f)" [um [lindex $b 0]] [um [lindex $b 1]]]
        }
      }
    }
    result [expr {[llength $shapes(VDD)] > 0 && [llength $shapes(VSS)] > 0 && [llength $close] == 0}] \
      "$layer_name: VDD and VSS shapes at least [um $spacing] um apart ([llength $shapes(VDD)] and [llength $shapes(VSS)] shapes, [llength $close] too close [lrange $close 0 2])"
  }

  # Same-net gaps and notches, TM1.b and TM2.b
  foreach layer_name {TopMetal1 TopMetal2} {
    set layer   [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set count   0
    set narrow  {}
    foreach net_name {VDD VSS} {
      set wires {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
            lappend wires [rect $wire]
          }
        }
      }
      incr count [llength $wires]
      foreach gap [narrow_gaps $wires $spacing] {
        lappend narrow [format "%s (%.2f, %.2f)" $net_name \
          [um [expr {([lindex $gap 0] + [lindex $gap 2]) / 2.0}]] \
          [um [expr {([lindex $gap 1] + [lindex $gap 3]) / 2.0}]]]
      }
    }
    result [expr {$count > 0 && [llength $narrow] == 0}] \
      "$layer_name: same-net gaps of at least [um $spacing] um ($count wires, [llength $narrow] narrower [lrange $narrow 0 3])"
  }

  # Cuts of different via arrays, with the arrays binned by 50 um
  set cut_layer [$tech findLayer TopVia2]
  set cut_space [$cut_layer getSpacing]
  set bin_size  [expr {50 * $dbu}]
  set cuts      0
  set arrays    {}
  array unset bins
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        lassign [$wire getViaXY] vx vy
        set cut_shapes {}
        foreach cut [$via getBoxes] {
          if {[$cut getTechLayer] eq $cut_layer} {
            lappend cut_shapes [list [expr {$vx + [$cut xMin]}] [expr {$vy + [$cut yMin]}] \
              [expr {$vx + [$cut xMax]}] [expr {$vy + [$cut yMax]}]]
          }
        }
        if {[llength $cut_shapes] == 0} {
          continue
        }
        set outline [lindex $cut_shapes 0]
        foreach shape $cut_shapes {
          lassign $outline ox0 oy0 ox1 oy1
          lassign $shape sx0 sy0 sx1 sy1
          set outline [list [expr {min($ox0, $sx0)}] [expr {min($oy0, $sy0)}] \
            [expr {max($ox1, $sx1)}] [expr {max($oy1, $sy1)}]]
        }
        set index [llength $arrays]
        lappend arrays [list $outline $cut_shapes]
        lappend bins([expr {[lindex $outline 0] / $bin_size}],[expr {[lindex $outline 1] / $bin_size}]) $index
        incr cuts [llength $cut_shapes]
      }
    }
  }
  set crowded {}
  foreach key [array names bins] {
    lassign [split $key ,] bx by
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[info exists bins([expr {$bx + $dx}],[expr {$by + $dy}])]} {
          lappend near {*}$bins([expr {$bx + $dx}],[expr {$by + $dy}])
        }
      }
    }
    foreach a $bins($key) {
      lassign [lindex $arrays $a] outline_a shapes_a
      set reach [grow $outline_a $cut_space]
      foreach b $near {
        lassign [lindex $arrays $b] outline_b shapes_b
        if {$b <= $a || ![overlaps $reach $outline_b]} {
          continue
        }
        foreach shape_a $shapes_a {
          set cut_reach [grow $shape_a $cut_space]
          foreach shape_b $shapes_b {
            if {[overlaps $cut_reach $shape_b]} {
              lappend crowded [format "(%.2f, %.2f)" [um [lindex $shape_a 0]] [um [lindex $shape_a 1]]]
            }
          }
        }
      }
    }
  }
  result [expr {$cuts > 0 && [llength $crowded] == 0}] \
    "TopVia2: $cuts cuts, [llength $crowded] closer than [um $cut_space] um to another array's [lrange $crowded 0 2]"
}

if {[catch check message]} {
  puts "FAIL  check could not run: $message"
  incr failures
}
puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
