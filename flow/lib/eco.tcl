# ----------------------------------------------------------------------------
# eco.tcl   One-corner timing repair on the routed database
# ----------------------------------------------------------------------------

# The caller loads one corner (CORNERS) and names the check (REPAIR = setup
# or hold) and the stage (STAGE), as in route_repair.tcl. Only nets on new,
# moved or resized cells are routed again.

source [file dirname [info script]]/scenes.tcl
set stage_start [clock milliseconds]
set repair $::env(REPAIR)
set stage  $::env(STAGE)
if {[llength $corners] != 1 || $repair ni {setup hold}} {
  error "eco.tcl wants one corner and REPAIR setup or hold, got '$corners' and '$repair'"
}

load_modes 1
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/${stage}_before.spef
read_spef  $build_dir/${stage}_before.spef
report_scenes before

# Cells as they stand, to find what the repair touches
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route_layers
remove_fillers
global_route -start_incremental
if {$repair eq "setup"} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin \
    -max_buffer_percent $repair_max_buffer_percent
} else {
  repair_timing -hold -hold_margin $hold_margin \
    -max_buffer_percent $repair_max_buffer_percent
}
detailed_placement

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
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
set congestion_report $build_dir/${stage}_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
stop_on_overflow $repair $congestion_report $build_dir/${stage}_failed.odb
global_connect
stage_time repair $stage_start

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# With nothing touched the routed database is kept as it is.
if {[llength $touched] > 0} {
  detail_route_layers
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc      $build_dir/${stage}_drc.rpt \
    -verbose         1
}
check_antennas -report_file $build_dir/${stage}_antennas.rpt

write_db $build_dir/$stage.odb

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage.spef
read_spef  $build_dir/$stage.spef
report_scenes $stage
report_insertion $stage
stage_time $stage $stage_start
