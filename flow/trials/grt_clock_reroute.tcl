# ----------------------------------------------------------------------------
# grt_clock_reroute.tcl   Trial: detoured clock nets routed again, first
# ----------------------------------------------------------------------------
# After the flow's global route, the clock nets whose guides reach more than
# 40 um beyond their cells (cts-06) are routed again in an incremental
# route together with every signal net whose guides cross their cells' box.
# A net is marked for the incremental route with grt::add_net_to_route. With RULE=ndr the clock nets carry a rule of
# the layers' default width and spacing, which puts them first in the
# router's order. Not part of the flow. Run from the checkout with BLOCK,
# BUILD_DIR, NETLIST, INPUT_DB (a cts.odb) and CORNERS=slow set.
source [file dirname [info script]]/../lib/scenes.tcl
set_thread_count 4
load_modes 1
fitted_rc
global_route_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slack [expr {40 * $dbu}]

global_route -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
report_scenes route
report_insertion route

proc guide_box {net} {
  set box {}
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    if {$box eq {}} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
                 [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
  return $box
}
proc cell_box {net} {
  set xs {}; set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x; lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set detoured {}
set boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
    continue
  }
  set g [guide_box $net]
  if {$g eq {}} {
    continue
  }
  lassign $g gx0 gy0 gx1 gy1
  lassign [cell_box $net] cx0 cy0 cx1 cy1
  if {$cx0 - $gx0 > $slack || $cy0 - $gy0 > $slack || $gx1 - $cx1 > $slack || $gy1 - $cy1 > $slack} {
    lappend detoured $net
    lappend boxes [list $cx0 $cy0 $cx1 $cy1]
    puts [format "detoured %s cells x %.0f-%.0f y %.0f-%.0f guides x %.0f-%.0f y %.0f-%.0f" \
      [$net getName] [expr {$cx0/$dbu}] [expr {$cx1/$dbu}] [expr {$cy0/$dbu}] [expr {$cy1/$dbu}] \
      [expr {$gx0/$dbu}] [expr {$gx1/$dbu}] [expr {$gy0/$dbu}] [expr {$gy1/$dbu}]]
  }
}
set others {}
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set g [guide_box $net]
  if {$g eq {}} {
    continue
  }
  lassign $g gx0 gy0 gx1 gy1
  foreach box $boxes {
    lassign $box cx0 cy0 cx1 cy1
    if {$gx0 < $cx1 && $gx1 > $cx0 && $gy0 < $cy1 && $gy1 > $cy0} {
      lappend others $net
      break
    }
  }
}
puts "clock nets detoured [llength $detoured], signal nets across their cells [llength $others]"

if {[info exists ::env(RULE)] && $::env(RULE) eq "ndr"} {
  set tech [ord::get_db_tech]
  set widths {}; set spacings {}
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {[$layer getWidth] / 1000.0}]
    lappend spacings $name [expr {[$layer getSpacing] / 1000.0}]
  }
  create_ndr -name clock_first -width $widths -spacing $spacings
  foreach net $detoured {
    assign_ndr -ndr clock_first -net [$net getName]
  }
}

global_route -start_incremental
foreach net [concat $detoured $others] {
  grt::add_net_to_route $net
}
global_route -end_incremental -allow_congestion -verbose
estimate_parasitics -global_routing
report_scenes rerouted
report_insertion rerouted
foreach net $detoured {
  lassign [guide_box $net] gx0 gy0 gx1 gy1
  puts [format "after %s guides x %.0f-%.0f y %.0f-%.0f" [$net getName] \
    [expr {$gx0/$dbu}] [expr {$gx1/$dbu}] [expr {$gy0/$dbu}] [expr {$gy1/$dbu}]]
}
