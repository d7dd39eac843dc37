# ----------------------------------------------------------------------------
# eco.tcl   One-corner timing repair on the routed database
# ----------------------------------------------------------------------------

# The caller loads one corner (CORNERS), names the checks (REPAIR, setup or
# hold or both, or ties alone, or drivers alone) and the stage (STAGE) as in
# route_repair.tcl, and gives the input stage's SPEF. Only nets on new,
# moved or resized cells are routed again. ties moves far tie cells to their
# loads and gives the macro pins the diodes they lack (diode_eco.tcl);
# drivers resizes the drivers that the extracted parasitics put over a
# slew or capacitance limit.

source [file dirname [info script]]/scenes.tcl
source $flow_dir/lib/diodes.tcl
source $flow_dir/lib/diode_eco.tcl
set stage_start [clock milliseconds]
set repair $::env(REPAIR)
set stage  $::env(STAGE)
set unknown [lsearch -all -inline -not -regexp $repair {^(setup|hold|ties|drivers)$}]
if {[llength $corners] != 1 || [llength $repair] == 0 || [llength $unknown] > 0
    || (("ties" in $repair || "drivers" in $repair) && [llength $repair] > 1)} {
  error "eco.tcl wants one corner and REPAIR of setup and hold, or ties or drivers alone, got '$corners' and '$repair'"
}

load_modes 1
set block [ord::get_db_block]
set hold_clock_wires $eco_hold_clock_wires

# Case analysis that the repair lifts, as each mode's SDC sets it
proc held_cases {objects} {
  set cases {}
  foreach mode $::modes {
    set file [open $::constraints_dir/$mode.sdc]
    set text [read $file]
    close $file
    foreach object $objects {
      set pattern "set_case_analysis\\s+(\\S+)\\s+\\\[get_(pins|ports)\\s+[string map {. \\. [ \\[ ] \\]} $object]\\\]"
      foreach {match value kind} [regexp -all -inline $pattern $text] {
        lappend cases $mode $kind $object $value
      }
    }
  }
  return $cases
}

# Cells and global routes as they stand, to find what the repair touches
set placed [cell_places]
proc guide_key {net} {
  lsort [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}
set guides [dict create]
foreach net [$block getNets] {
  dict set guides [$net getName] [guide_key $net]
}
set saved_clock_guides [clock_guides]

# Nets that the repair changes lose their extracted parasitics and are
# estimated again. Steiner estimates put the window read bus at less than
# half its routed load, so setup repair passed paths that failed by 1 ns
# once routed. Setup rounds estimate changed nets on incremental global
# routes with the fitted layer RC at the corner's capacitance instead. Hold
# rounds keep placement estimates: their buffers are local, and with global
# route estimates the incremental route of a hold round left congested
# guides that the detailed router refused (DRT-0352).
fitted_rc
global_route_layers
foreach {layer adjustment} $eco_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set incomplete {}
set incomplete_drivers {}
# Holds a net whose route misses a pin out of the repairs, and with
# drivers set its drivers too. Returns 1 when it held anything new.
proc hold_incomplete {net drivers} {
  set held 0
  if {$net ni $::incomplete} {
    $net setDoNotTouch 1
    lappend ::incomplete $net
    set held 1
  }
  if {!$drivers} {
    return $held
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::incomplete_drivers $inst
      set held 1
    }
  }
  return $held
}
if {"setup" in $repair} {
  global_route -start_incremental

  # A route restored from the guides can miss a pin that the detailed
  # router reached outside them (EST-0026), and the repair stops on such a
  # net (RSZ-0074). Routing them again in this session left the estimator
  # inconsistent (EST-0104), so these nets keep their wires and are held
  # out of the repair.
  tee -variable estimate_log {estimate_parasitics -global_routing}
  foreach {match name} [regexp -all -inline -line \
      {EST-0026\] Missing route to pin \S+ in net (.+)\.$} $estimate_log] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    hold_incomplete $net 0
  }
  puts "global-route estimates: [llength $incomplete] nets with incomplete routes held out of the repair"
} else {
  set file [open $rc_script]
  set rc_text [read $file]
  close $file
  if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $rc_text \
        -> wire_resistance wire_capacitance]} {
    error "no signal wire RC in $rc_script"
  }
  set_wire_rc -signal -resistance $wire_resistance \
    -capacitance [expr {$wire_capacitance * $rc_scale($corners)}]
  estimate_parasitics -placement
}

# The input stage's extracted parasitics. Extraction in this session would
# drop the router's patches and leave off-grid wires that the incremental
# detailed route stops on (DRT-1010).
read_corner_spef $::env(SPEF)
report_scenes before

proc held_master {name} {
  foreach pattern $::eco_held_masters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Drivers still over their capacitance or slew limit by the extracted
# parasitics take the next drive strength of their function, at most twice.
# repair_design sizes for Steiner wire lengths, so detoured routes (a buf_1
# on 300 fF that its estimate put at 102 fF) stay over the limits.
proc upsize_overloaded {} {
  for {set round 1} {$round <= 2} {incr round} {
    set drivers {}
    foreach kind {max_capacitance max_slew} {
      sta::redirect_string_begin
      report_check_types -$kind -violators -max_count 100000 -no_line_splits
      set text [sta::redirect_string_end]
      foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
          if {[sta::is_clock $driver]} {
            continue
          }
          set inst [get_cells -of_objects $driver]
          if {[[sta::sta_to_db_inst $inst] isDoNotTouch]
              || [held_master [get_property $inst ref_name]]} {
            continue
          }
          if {[get_full_name $inst] ni $drivers} {
            lappend drivers [get_full_name $inst]
          }
        }
      }
    }
    set resized 0
    foreach name $drivers {
      set cell [get_property [get_cells $name] ref_name]
      if {![regexp {^(sg13g2_.*)_(\d+)$} $cell -> base strength]} {
        continue
      }
      set stronger {}
      foreach lib_cell [get_lib_cells -quiet ${base}_*] {
        set candidate [get_name $lib_cell]
        if {[regexp "^${base}_(\\d+)\$" $candidate -> drive] && $drive > $strength
            && ![get_property $lib_cell dont_use]} {
          lappend stronger [list $drive $candidate]
        }
      }
      if {[llength $stronger] > 0} {
        replace_cell $name [lindex [lsort -integer -index 0 $stronger] 0 1]
        incr resized
      }
    }
    puts "upsize round $round: [llength $drivers] drivers over a limit, $resized resized"
    if {$resized == 0} {
      break
    }
  }
}

# A route restored from the guides can also miss a pin without EST-0026,
# and a repair then stops on the net (RSZ-0074: repair_design in eco_setup3
# of antenna-01, repair_timing in eco_setup2 of the clean build of 300e7b0,
# on a net already held for EST-0026). Such a net and its drivers are held
# out and the repair run again; what the stopped repair had done stays.
# This does not cure repair_timing: in that eco_setup2 it stopped again on
# the same net with the net and its driver held, and the stage fails.
proc run_holding_incomplete {command} {
  global block
  while {[catch {tee -variable repair_text $command} message]} {
    if {$message ne "RSZ-0074" || ![regexp {RSZ-0074\][^\n]* and net '([^']+)'} $repair_text -> name]
        || [set net [$block findNet $name]] eq "NULL" || [llength $::incomplete] > 50
        || ![hold_incomplete $net 1]} {
      error $message
    }
    puts "global-route estimates: $name held out of [lindex $command 0] after RSZ-0074"
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Clock nets keep the wires of their own route. Their buffers are held, and
# registers, gates and test muxes keep their masters. A held gate or mux
# would also bar buffers ahead of its enable and select pins (RSZ-3006).
set held_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]
        && [string match {sg13g2_buf*} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
set_dont_use [get_lib_cells -quiet [lmap pattern $eco_held_masters {expr {"*/$pattern"}}]]
puts "eco: [llength $held_cells] clock drivers held"

if {"setup" ni $repair} {
  global_route -start_incremental
}
if {"setup" in $repair} {
  # repair_design passes over nets that case analysis holds constant, which
  # the BIST enable is in bist and test_mode in func and bist. Their cases
  # are lifted for it and set again before timing repair.
  set cases [held_cases $repair_free_cases]
  foreach {mode kind object value} $cases {
    set_mode $mode
    unset_case_analysis [get_$kind $object]
  }
  run_holding_incomplete [list repair_design -slew_margin $repair_slew_margin \
    -cap_margin $repair_cap_margin]
  foreach {mode kind object value} $cases {
    set_mode $mode
    set_case_analysis $value [get_$kind $object]
  }
  upsize_overloaded
  run_holding_incomplete [list repair_timing -setup -setup_margin $eco_setup_margin \
    -max_buffer_percent $repair_max_buffer_percent]
}
if {"hold" in $repair} {
  set setup_nets {}
  if {[info exists ::env(SETUP_NETS)] && $::env(SETUP_NETS) ne ""} {
    set setup_nets [hold_setup_nets $::env(SETUP_NETS)]
  }
  repair_timing -hold -hold_margin $hold_margin \
    -max_buffer_percent $repair_max_buffer_percent
  release_nets $setup_nets
  if {[info exists ::env(PIN_SLACKS)] && $::env(PIN_SLACKS) ne ""} {
    hold_pin_repair $::env(PIN_SLACKS)
  }
}
set diode_nets {}
if {"ties" in $repair} {
  move_ties $tie_reach
  legalize_changed $placed
  set diode_nets [macro_diodes_eco]
}
if {"drivers" in $repair} {
  upsize_overloaded
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $incomplete {
  $net setDoNotTouch 0
}
foreach inst $incomplete_drivers {
  $inst setDoNotTouch 0
}
legalize_changed $placed
if {$hold_clock_wires} {
  set clock_wire_stay [clear_clock_wires $placed $clock_hold_margin $clock_clear_reach]
  check_placement -verbose
}

# Nets on new, moved or resized cells lose their wires and are routed again.
set touched {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]
      && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  lappend changed_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
# A removed diode leaves no cell behind to name its net.
foreach name $diode_nets {
  set net [$block findNet $name]
  if {$net ni $touched} {
    lappend touched $net
  }
}
# Clock nets keep the wires and rules of their own route. Their cells are
# held for the repair, so none of them is in the list.
set clock_touched [lmap net $touched {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
if {[llength $clock_touched] > 0} {
  error "eco: the repair changed clock nets [lrange $clock_touched 0 9]"
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set congestion_report $build_dir/${stage}_congestion.rpt
file delete -force $congestion_report
tee -variable route_text [list global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $congestion_report]
stop_on_overflow [join $repair +] $route_text $congestion_report $build_dir/${stage}_failed.odb
restore_clock_guides $saved_clock_guides

# The incremental global route also routes again nets whose guides it could
# not restore (GRT-0304), and their old wires would not follow the new
# guides. Their wires go as well.
set moved 0
set routed [dict create]
foreach net $touched {
  dict set routed [$net getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $routed $name]
      || ![dict exists $guides $name]} {
    continue
  }
  if {[guide_key $net] ne [dict get $guides $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $net
    incr moved
  }
}
puts "eco: [llength $touched] nets routed again, $moved of them for new guides"
# Clock wires on Metal1 and Metal2 beside a changed cell may cover its pins,
# and the router cannot clear such a marker with them held (eco-06). The
# changed cells moved off them where they could (clear_clock_wires); the
# clock nets beside those that stay are left to the router.
if {$hold_clock_wires} {
  set clock_wire_free [clock_nets_near $clock_wire_stay $clock_hold_margin]
}
global_connect
stage_time repair $stage_start

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# With nothing touched and no antenna violation the routed database is kept
# as it is.
if {[llength $touched] > 0 || [check_antennas] > 0} {
  detail_route $build_dir/${stage}_drc.rpt $build_dir/${stage}_antennas.rpt
} else {
  check_antennas -report_file $build_dir/${stage}_antennas.rpt
}

write_db $build_dir/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage.spef
read_corner_spef $build_dir/$stage.spef
report_scenes $stage
report_insertion $stage
report_hold_cells $stage
if {$corners eq "slow"} {
  write_setup_nets $build_dir/$stage.setup_nets $hold_setup_guard
  write_pin_slacks $build_dir/$stage.pin_slacks
}
puts [format "electrical %-8s %-5s slew %d cap %d" $stage $corners \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
stage_time $stage $stage_start
