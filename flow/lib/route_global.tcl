# ----------------------------------------------------------------------------
# route_global.tcl   Global route, repair and antenna repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scenes.tcl
source $flow_dir/lib/diodes.tcl
set stage_start [clock milliseconds]

load_modes 1
fitted_rc

# Diodes at the macro clock pins, and at pins whose net the clock trees and
# their repair changed
set cells [cell_places]
macro_diodes 0
legalize_changed $cells
global_connect
check_placement -verbose

# The diodes of the clock nets stay where they are from here on: the ECO
# rounds keep the clock nets' wires and cannot move them back. In the final
# database of signoff-16 the lane 0 Q macro's B_CLK diode lay 60.2 um from
# its pin.
set firm 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $antenna_cell} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $inst setPlacementStatus FIRM
    incr firm
  }
}
puts "diodes: $firm on clock nets held FIRM"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route_layers

# Every route's output is kept for its congestion table.
set congestion_report $build_dir/grt_congestion.rpt
file delete -force $congestion_report
tee -variable route_text [list global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $congestion_report]
stage_time global_route $stage_start

proc check_overflow {label} {
  stop_on_overflow $label $::route_text $::congestion_report $::build_dir/grt_failed.odb
}
check_overflow route

estimate_parasitics -global_routing
report_scenes route
report_insertion route

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement
tee -variable route_text [list global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $congestion_report]
check_overflow design

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin \
  -max_buffer_percent $repair_max_buffer_percent
# Hold is repaired with both corners loaded, so the repair's own setup check
# reads slow setup on global-route estimates, which were up to 0.8 ns better
# than the routed result on the worst path of route-02 (write_position to a
# window clock-gate enable, where this repair put a 1.18 ns delay cell). The
# nets under the guard are held, as in the later hold rounds.
write_setup_nets $build_dir/grt.setup_nets $hold_setup_guard
set setup_nets [hold_setup_nets $build_dir/grt.setup_nets]
repair_timing -hold -hold_margin $hold_margin \
  -max_buffer_percent $repair_max_buffer_percent
release_nets $setup_nets
global_route -start_incremental
detailed_placement
tee -variable route_text [list global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $congestion_report]
check_overflow timing
stage_time repair $stage_start

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

tee -append -variable route_text \
  [list repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin]
check_placement -verbose
check_antennas -report_file $build_dir/grt_antennas.rpt
global_connect
check_overflow antennas
stage_time antennas $stage_start

estimate_parasitics -global_routing
report_scenes grt
report_insertion grt

write_db $build_dir/grt.odb
stage_time grt $stage_start
