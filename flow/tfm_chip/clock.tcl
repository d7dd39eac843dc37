# ----------------------------------------------------------------------------
# clock.tcl   Clock trunk, trees and routing rules of tfm_chip
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Clock network cells: gates, test muxes and buffers pass the clock on.
# Every other load ends it.
proc clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_slgcp*} $master]
             || [string match {sg13g2_mux2*} $master]
             || [string match {sg13g2_buf*} $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}

# Clock nets from a root down to the registers, stopping at the given cells
proc clock_nets {root stops} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![clock_cell $inst] || $inst in $stops} {
        continue
      }
      set next [output_net $inst]
      if {$next ne "" && $next ni $nets} {
        lappend nets $next
        lappend queue $next
      }
    }
  }
  return $nets
}

proc pad_net {port} {
  set inst [$::block findInst u_pad_$port]
  return [[$inst findITerm p2c] getNet]
}

# Test mux of a domain, found from its pad
proc domain_mux {port} {
  foreach iterm [[pad_net $port] getITerms] {
    set inst [$iterm getInst]
    if {[string match {sg13g2_mux2*} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no clock mux on $port"
}

set lnk_mux  [domain_mux lnk_clk]
set ring_mux [domain_mux ring_clk]

# ----------------------------------------------------------------------------
# clk trunk
# ----------------------------------------------------------------------------

# Centroid of the core registers and macros, through the clock gates
set clk_net  [pad_net clk]
set pad_pin  [[$block findInst u_pad_clk] findITerm p2c]
set sum_x 0.0
set sum_y 0.0
set sink_count 0
foreach net [clock_nets $clk_net [list $lnk_mux $ring_mux]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [clock_cell $inst]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sink_count
  }
}
set centroid_x [expr {$sum_x / $sink_count / $dbu}]
set centroid_y [expr {$sum_y / $sink_count / $dbu}]

# The trunk runs west along the south edge of the core, then north to the
# centroid. Its first buffers stand apart in the south-east corner, so that
# the root current is spread.
lassign [$pad_pin getAvgXY] - pad_x pad_y
set pad_x   [expr {$pad_x / double($dbu)}]
set run_y   [expr {[$core yMin] / double($dbu) + 40}]
set west    [expr {$pad_x - $centroid_x}]
set length  [expr {$west + $centroid_y - $run_y}]
set offsets {}
for {set stage 0} {$stage < $root_stages} {incr stage} {
  lappend offsets [expr {$stage * $root_spacing}]
}
for {set offset [expr {[lindex $offsets end] + $trunk_stage}]} \
    {$offset < $length - $trunk_stage / 2} {set offset [expr {$offset + $trunk_stage}]} {
  lappend offsets $offset
}
lappend offsets $length
puts [format "clk sinks %d, centroid %.0f %.0f, trunk %.0f um, %d buffers" \
  $sink_count $centroid_x $centroid_y $length [llength $offsets]]

# Core loads move to the tap net, which the last trunk buffer drives.
set loads {}
foreach iterm [$clk_net getITerms] {
  if {$iterm ne $pad_pin} {
    lappend loads $iterm
  }
}
set tap_net [odb::dbNet_create $block clk_tap]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tap_net
}

# The trunk takes the default routing rule. Its double-width wires were
# left open by the ECO's incremental detailed route (DRT-0206), with the
# rule on or taken off after routing (eco-05).
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set half_width   [expr {[$trunk_master getWidth] / 2}]
set input_net    $clk_net
set trunk_nets   {}
set trunk_insts  {}
foreach offset $offsets {
  set stage [llength $trunk_insts]
  if {$offset <= $west} {
    set x [expr {$pad_x - $offset}]
    set y $run_y
  } else {
    set x $centroid_x
    set y [expr {$run_y + $offset - $west}]
  }
  set inst [odb::dbInst_create $block $trunk_master clkbuf_trunk_$stage]
  $inst setLocation [expr {round($x * $dbu) - $half_width}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  if {$offset == $length} {
    set output $tap_net
  } else {
    set output [odb::dbNet_create $block clknet_trunk_$stage]
  }
  [$inst findITerm X] connect $output
  $output setSigType CLOCK
  lappend trunk_insts $inst
  lappend trunk_nets $output
  set input_net $output
}
global_connect

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The builder would put the SRAM clock pins on a tree of their own, far
# ahead of the registers. They leave the tap here and join the register
# tree at leaf depth once it is built.
set macro_pins {}
foreach iterm [$tap_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
    dict lappend macro_pins $inst $iterm
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------

# Loads split in two along the longer side of their box, until each part
# has at most limit loads within a box of the given size
proc split_loads {loads limit size} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $::dbu}]
  set span_y [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
  set parts [expr {([llength $loads] + $limit - 1) / $limit}]
  if {$parts <= 1 && [llength $loads] > 1 && max($span_x, $span_y) > $size} {
    set parts 2
  }
  if {$parts <= 1} {
    return [list $loads]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    set pa [lindex [$a getAvgXY] $axis]
    set pb [lindex [$b getAvgXY] $axis]
    expr {$pa < $pb ? -1 : ($pa > $pb)}
  }} $axis] $loads]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round([llength $loads] * double($first_parts) / $parts)}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit $size] \
    [split_loads [lrange $sorted $cut end] $limit $size]]
}

proc center {loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# A gate whose registers would need more than one leaf is copied, one copy
# for each cluster of its registers, so that the gated clock needs no tree
# below the gate. Every copy shares the enable and test enable of its
# original.
set gates {}
foreach iterm [$tap_net getITerms] {
  if {[string match {sg13g2_slgcp*} [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}
set copies 0
foreach gate $gates {
  set gated_net [output_net $gate]
  set gate_loads [lmap iterm [$gated_net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  set parts [split_loads $gate_loads $gate_fanout $gate_diameter]
  $gate setLocation {*}[center [lindex $parts 0]]
  set part 0
  foreach loads [lrange $parts 1 end] {
    incr part
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$part]
    set net  [odb::dbNet_create $block [$gated_net getName]_copy_$part]
    $net setSigType CLOCK
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[center $loads]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock gates [llength $gates], copies $copies"
global_connect

# Trunk buffers are legalised where they were put and then held there.
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# One tree from the tap reaches every gate, free register and test mux
# input. The link and ring domains get their own trees behind their muxes.
# Nets behind the core's gates are left out, since each gate drives its
# registers directly.
set tree_nets [list [$tap_net getName]]
foreach mux [list $lnk_mux $ring_mux] {
  foreach net [clock_nets [output_net $mux] {}] {
    lappend tree_nets [$net getName]
  }
}

set res_buffer [$block findInst u_core.u_clock_reset.u_res_clk_buf.u_cell]
set res_mux [lindex [lmap iterm [[output_net $res_buffer] getITerms] {
  expr {[string match {sg13g2_mux2*} [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
}] 0]

# The builder's balancing follows the tap net into the result tree and
# fails on the res_clk pad, so the result mux's test input is taken off
# the tap while the trees are built.
set res_test_input [$res_mux findITerm A1]
$res_test_input disconnect

# The builder classes gates and muxes with macros, so both kinds of
# cluster get the register limits.
set_mode func
clock_tree_synthesis \
  -clk_nets                      [join $tree_nets] \
  -buf_list                      $cts_buffers \
  -root_buf                      $cts_root_buffer \
  -library                       [file rootname [file tail [lindex $libs(slow) 0]]] \
  -sink_clustering_enable \
  -sink_clustering_size          $cts_cluster_size \
  -sink_clustering_max_diameter  $cts_cluster_diameter \
  -macro_clustering_size         $cts_cluster_size \
  -macro_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers      $cts_buffer_distance \
  -apply_ndr                     none \
  -dont_use_dummy_load \
  -repair_clock_nets
$res_test_input connect $tap_net

# ----------------------------------------------------------------------------
# Macros on the tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer beside its clock pins, fed from the nearest leaf
# net of the gates that has room, so that it is clocked with the gates.
set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""
      || ![string match {sg13g2_buf*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match {sg13g2_slgcp*} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_nets $net
      break
    }
  }
}
set macro_master [[ord::get_db] findMaster $macro_buffer]
set macro_count 0
dict for {macro pins} $macro_pins {
  lassign [center $pins] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaf_nets {
    if {[llength [$net getITerms]] > $cts_cluster_size} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $macro_master clkbuf_macro_$macro_count]
  set net    [odb::dbNet_create $block clknet_macro_$macro_count]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  incr macro_count
}
puts "macro clock buffers $macro_count"

# ----------------------------------------------------------------------------
# Gates on long nets
# ----------------------------------------------------------------------------

# The builder hangs gates on the tree's nets like macros, and its wire
# repair can leave a gate on a long net: in signoff-08 a copy of lane 2's
# output gate sat on a 1.37 mm net behind the repair's buffer wire18767,
# with 192 ps of slew at its clock pin at the typical corner (DR-49). A gate
# on a net whose pins span more than gate_net_reach gets a buffer beside
# its clock pin.
set gate_master [[ord::get_db] findMaster $gate_buffer]
set gate_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""
      || ![string match {sg13g2_buf*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set gate_pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]
        && [string match {sg13g2_slgcp*} [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $gate_pins] == 0 || $span <= $gate_net_reach} {
    continue
  }
  foreach iterm $gate_pins {
    incr gate_buffers
    set buffer [odb::dbInst_create $block $gate_master clkbuf_gate_$gate_buffers]
    set output [odb::dbNet_create $block clknet_gate_$gate_buffers]
    $output setSigType CLOCK
    lassign [$iterm getAvgXY] - x y
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts [format "gate %s on %s (%.0f um): buffer %s" \
      [[$iterm getInst] getName] [$net getName] $span [$buffer getName]]
  }
}
puts "gate buffers $gate_buffers"
global_connect

# ----------------------------------------------------------------------------
# Domain leaves
# ----------------------------------------------------------------------------

# The builder shares a tree's leaves out evenly over its area, so where the
# registers lie in clumps, as the ring's do beside the SRAMs, a leaf can
# stand 850 um from its registers. Such a leaf moves to its first group of
# registers, and each other group gets a copy on the same input net.
set leaf_moves  0
set leaf_copies 0
foreach mux [list $lnk_mux $ring_mux] {
  foreach net [clock_nets [output_net $mux] {}] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set leaf [$driver getInst]
    if {![string match {sg13g2_buf*} [[$leaf getMaster] getName]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength [lmap iterm $loads {expr {[clock_cell [$iterm getInst]] ? $iterm : [continue]}}]] > 0} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set groups [split_loads $loads $cts_cluster_size $delay_diameter]
    set far 0
    foreach group $groups {
      lassign [center $group] x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $leaf_reach} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set input [[$leaf findITerm A] getNet]
    $leaf setLocation {*}[center [lindex $groups 0]]
    incr leaf_moves
    foreach group [lrange $groups 1 end] {
      incr leaf_copies
      set copy   [odb::dbInst_create $block [$leaf getMaster] clkbuf_leaf_copy_$leaf_copies]
      set output [odb::dbNet_create $block clknet_leaf_copy_$leaf_copies]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      $copy setLocation {*}[center $group]
      $copy setPlacementStatus PLACED
    }
  }
}
puts "domain leaves moved $leaf_moves, copies $leaf_copies"
global_connect

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------

# Where the sinks of a tree lie close together, the builder drives every
# cluster buffer from the root, up to 32 of them. The loads of such a net
# are split into groups of eight, each behind its own buffer.
proc split_net {net limit} {
  set loads [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] - ax ay
    lassign [$b getAvgXY] - bx by
    expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by))}
  }}} [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set master [[ord::get_db] findMaster $::split_buffer]
  for {set first 0} {$first < [llength $loads]} {incr first $limit} {
    set group  [lrange $loads $first [expr {$first + $limit - 1}]]
    incr ::split_count
    set output [odb::dbNet_create $::block clknet_split_$::split_count]
    $output setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    set buffer [odb::dbInst_create $::block $master clkbuf_split_$::split_count]
    $buffer setLocation {*}[center $group]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
  }
}

set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > $cts_cluster_size + 1} {
    split_net $net $cts_cluster_size
  }
}
puts "clock nets split: $split_count buffers"
global_connect

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Trees, copies and splits are legalised, and the clocks propagated, before
# the leaves are measured.
detailed_placement
read_modes 1
estimate_parasitics -placement
sta::set_cmd_scene [sta::find_scene func_slow]

# Sinks below a net by the cell that drives them: buffers and gates pass
# the clock on, test muxes lead to other domains.
proc leaf_sinks {net} {
  set driver [[$net getFirstOutput] getInst]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {sg13g2_buf*} $master] || [string match {sg13g2_slgcp*} $master]} {
      leaf_sinks [output_net $inst]
    } elseif {![string match {sg13g2_mux2*} $master]} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      dict lappend ::leaves $driver [list $iterm $arrival]
      lappend ::arrivals $arrival
    }
  }
}

# A chain of buffers between a net and the given loads
proc delay_loads {net loads count} {
  set master [[ord::get_db] findMaster $::delay_buffer]
  lassign [center $loads] x y
  set input $net
  for {set stage 0} {$stage < $count} {incr stage} {
    incr ::delay_count
    set buffer [odb::dbInst_create $::block $master clkbuf_delay_$::delay_count]
    set output [odb::dbNet_create $::block clknet_delay_$::delay_count]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [list [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end] \
    [lindex $values [expr {$count * 2 / 100}]] [lindex $values [expr {$count * 98 / 100}]]]
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc measure {label} {
  set ::leaves   {}
  set ::arrivals {}
  leaf_sinks $::tap_net
  lassign [spread $::arrivals] least median latest low high
  puts [format "%s arrivals %.3f, median %.3f, %.3f, 2-98%% %.3f to %.3f ns" \
    $label $least $median $latest $low $high]
  return $median
}

# In shift mode the link, ring and result domains run on clk through their
# test muxes. Each mux input leaves the tree for a line of buffers of its
# own, and is delayed so that its domain's registers, timed from the mux
# output, land at the median too. The link mux stands in the far corner,
# so its line starts ahead of the last trunk buffer, or its domain would
# end up later than the core registers.
set test_master [[ord::get_db] findMaster $trunk_buffer]
set tap_driver  [[$tap_net getFirstOutput] getInst]
set test_source [[$tap_driver findITerm A] getNet]
lassign [$tap_driver getLocation] tap_x tap_y
set mux_targets {}
estimate_parasitics -placement
foreach mux [list $lnk_mux $ring_mux $res_mux] {
  set ::leaves   {}
  set ::arrivals {}
  leaf_sinks [output_net $mux]
  set below [expr {[mean $arrivals] - [arrival $mux X]}]
  dict set mux_targets $mux $below
  set index [dict size $mux_targets]

  lassign [[$mux findITerm A1] getAvgXY] - mux_x mux_y
  set distance [expr {(abs($mux_x - $tap_x) + abs($mux_y - $tap_y)) / double($dbu)}]
  set stages [expr {max(1, int(ceil($distance / $trunk_stage)))}]
  set input [expr {$mux eq $lnk_mux ? $test_source : $tap_net}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $test_master clkbuf_test_${index}_$stage]
    set net    [odb::dbNet_create $block clknet_test_${index}_$stage]
    $net setSigType CLOCK
    set share [expr {double($stage) / $stages}]
    $buffer setLocation [expr {round($tap_x + ($mux_x - $tap_x) * $share)}] \
      [expr {round($tap_y + ($mux_y - $tap_y) * $share)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    set input $net
  }
  set test_input [$mux findITerm A1]
  $test_input disconnect
  $test_input connect $input
  puts [format "%s: %.3f ns below the mux, %.0f um from the tap, %d buffers" \
    [$mux getName] $below $distance $stages]
}

# The median is taken once the muxes have left the tree.
estimate_parasitics -placement
set target [measure tree]
dict for {mux below} $mux_targets {
  dict set mux_targets $mux [expr {$target - $below - $test_mux_delay}]
}

# A leaf whose sinks arrive early at the slow corner is delayed towards the
# median of all sinks, in two rounds. A buffer's sinks are delayed behind
# its output, a gate and a test mux at their clock input. Arrivals are the
# latest over the modes, so in the second round a test mux's domain is
# measured like a leaf, where its registers take the later clock through
# the test input.
set delay_count 0
foreach round {1 2} {
  if {$round > 1} {
    estimate_parasitics -placement
    measure round$round
  }
  dict for {driver sinks} $leaves {
    if {[string match {sg13g2_slgcp*} [[$driver getMaster] getName]]} {
      set count [expr {int(($target - [mean [lmap sink $sinks {lindex $sink 1}]]) / $delay_step + 0.5)}]
      if {$count > 0} {
        set clock_pin [$driver findITerm CLK]
        delay_loads [$clock_pin getNet] [list $clock_pin] $count
      }
      continue
    }

    # The registers on one net of the tree can lie far apart. Each group of
    # nearby ones gets its own chain, so that no chain ends in a long net.
    set net [output_net $driver]
    foreach group [split_loads [lmap sink $sinks {lindex $sink 0}] $cts_cluster_size $delay_diameter] {
      set values [lmap sink $sinks {expr {[lindex $sink 0] in $group ? [lindex $sink 1] : [continue]}}]
      set count [expr {int(($target - [mean $values]) / $delay_step + 0.5)}]
      if {$count > 0} {
        delay_loads $net $group $count
      }
    }
  }
  dict for {mux wanted} $mux_targets {
    if {$round == 1} {
      set count [expr {int(($wanted - [arrival $mux A1]) / $delay_step + 0.5)}]
    } else {
      set ::arrivals {}
      leaf_sinks [output_net $mux]
      set count [expr {int(($target - [mean $arrivals]) / $delay_step + 0.5)}]
    }
    puts [format "%s test input %.3f ns, %d delay buffers" \
      [$mux getName] [arrival $mux A1] [expr {max($count, 0)}]]
    if {$count > 0} {
      set test_input [$mux findITerm A1]
      delay_loads [$test_input getNet] [list $test_input] $count
    }
  }
  puts "delay buffers after round $round: $delay_count"
  global_connect
  detailed_placement
}
estimate_parasitics -placement
measure balanced
