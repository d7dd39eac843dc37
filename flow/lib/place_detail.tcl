# ----------------------------------------------------------------------------
# place_detail.tcl   Repair, legalisation and placement checks
# ----------------------------------------------------------------------------

source [file dirname [info script]]/start.tcl
set stage_start [clock milliseconds]

source $rc_script
source $flow_dir/lib/diodes.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_sdc $sdc_file

estimate_parasitics -placement
repair_design
stage_time repair_design $stage_start

# Fanout repair leaves slow buffer chains on the wide select and reset
# nets, which a setup pass at placement takes out cheaply.
estimate_parasitics -placement
repair_timing -setup
stage_time repair_timing $stage_start

# Diodes go beside cells at their legal places, and a second pass
# legalizes the diodes.
detailed_placement
macro_diodes 1
global_connect
stage_time diodes $stage_start

detailed_placement
optimize_mirroring
check_placement -verbose
stage_time detail_place $stage_start

report_design_area
write_db $build_dir/place.odb
stage_time place $stage_start
