# ----------------------------------------------------------------------------
# eco.tcl   One-corner timing repair on the routed database
# ----------------------------------------------------------------------------

# The caller loads one corner (CORNERS), names the checks (REPAIR, setup or
# hold or both) and the stage (STAGE) as in route_repair.tcl, and gives the input
# stage's SPEF. Only nets on new, moved or resized cells are routed again.

source [file dirname [info script]]/scenes.tcl
set stage_start [clock milliseconds]
set repair $::env(REPAIR)
set stage  $::env(STAGE)
set unknown [lsearch -all -inline -not -regexp $repair {^(setup|hold)$}]
if {[llength $corners] != 1 || [llength $repair] == 0 || [llength $unknown] > 0} {
  error "eco.tcl wants one corner and REPAIR of setup and hold, got '$corners' and '$repair'"
}

load_modes 1
set block [ord::get_db_block]

# The input stage's extracted parasitics. Extraction in this session would
# drop the router's patches and leave off-grid wires that the incremental
# detailed route stops on (DRT-1010).
read_spef $::env(SPEF)
report_scenes before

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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route_layers
remove_fillers
global_route -start_incremental
if {"setup" in $repair} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin \
    -max_buffer_percent $repair_max_buffer_percent
}
if {"hold" in $repair} {
  repair_timing -hold -hold_margin $hold_margin \
    -max_buffer_percent $repair_max_buffer_percent
}
legalize_changed $placed

# Nets on new, moved or resized cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]
      && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
# After hold repair the incremental detailed route left two clock trunk
# nets open although neither they nor their cells had changed (DRT-0206,
# pin not visited). Nets with a non-default rule are therefore routed again
# each time, with the default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && $net ni $touched} {
    $net setNonDefaultRule NULL
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set congestion_report $build_dir/${stage}_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
stop_on_overflow [join $repair +] $congestion_report $build_dir/${stage}_failed.odb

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
  if {[$net getSigType] in {POWER GROUND} || [dict exists $routed $name]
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
read_spef  $build_dir/$stage.spef
report_scenes $stage
report_insertion $stage
stage_time $stage $stage_start
