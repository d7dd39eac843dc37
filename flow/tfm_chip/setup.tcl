# ----------------------------------------------------------------------------
# setup.tcl   Flow settings of tfm_chip by stage
# ----------------------------------------------------------------------------

set design        tfm_chip
set threads       8

set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_2p       RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_1p       RM_IHPSG13_1P_1024x64_c2_bm_bist

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef      $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/$sram_2p.lef \
  $kit/sg13g2_sram/lef/$sram_1p.lef]

# Setup is judged at the slow corner and hold at the fast one.
set corners       {slow fast}
set libs(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_2p}_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_1p}_slow_1p08V_125C.lib]
set libs(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram_2p}_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/${sram_1p}_fast_1p32V_m55C.lib]
set libs(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_2p}_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_1p}_typ_1p20V_25C.lib]
set rc_script     $platform/setRC.tcl

# Pads, clock gates, the hold cell and the platform's barred flop stay out
# of synthesis and repair.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site          CoreSite

# Outline fixed at RTL freeze: 48% core utilization on the routed design
set core_width    3000.00
set core_height   3001.32

# Seal ring and bond pad, then the I/O cell, then the core ring zone
set seal_offset   70
set bond_size     70
set bond_name     bondpad_70x70
set io_length     180
set ring_zone     36
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Some supply pads break the kit's rules where they abut another pad, so
# every two pads keep a filler between them.
set pad_gap       10

set macro_halo    20

# Track pitches follow the cell grid, not the platform's tracks.
set tracks {
  Metal1     0.48  0.42
  Metal2     0.48  0.42
  Metal3     0.48  0.42
  Metal4     0.48  0.42
  Metal5     0.48  0.42
  TopMetal1  2.28  2.28
  TopMetal2  4.00  4.00
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       8
set scan_clock_mixing clock_mix

# Chain i enters on lnk_data[i] and leaves on res_data[i], on the core side
# of their pads.
set scan_in_ports     {}
set scan_out_ports    {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_in_ports  lnk_data\[$chain\]
  lappend scan_out_ports res_data\[$chain\]
}
set scan_enable_port  scan_en
set scan_mode_port    test_mode
set scan_clock_port   clk

set scan_out_mux      sg13g2_mux2_1
set scan_mode_buffer  sg13g2_buf_2
set scan_lockup       sg13g2_dllrq_1
set scan_tie_high     sg13g2_tiehi
set scan_first_stages *.u_stage0

# Snake band heights tried in um, the reach of the reordering in flops, and
# the allowed spread of chain lengths
set scan_bands        {20 30 40 60 80}
set scan_window       30
set scan_balance      0.10

# Stitched chains are repaired once in shift mode.
set scan_sdc_file     [file normalize [file dirname [info script]]/../../constraints/shift.sdc]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_layers   {Metal1 Metal5 TopMetal1 TopMetal2}
set power_nets    {VDD VSS}

# One TopMetal1 strap a net over each table macro, VSS near the far edge
set table_strap_width 12.0
set table_vss_inset   24.0
set table_via_rows    3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set sdc_file            [file normalize [file dirname [info script]]/../../constraints/func.sdc]
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set place_density       0.55
set place_timing_driven 1
set place_routability   1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers {Metal2 Metal5}
set clock_layers  {Metal2 Metal5}
set route_adjustment {
  Metal2     0.65
  Metal3     0.50
  Metal4     0.15
  Metal5     0.15
}

# Routed ECO rounds route only their changed nets globally, into a design
# whose guides already fill the reduced capacity. With the full
# adjustments the incremental route ripped up 4,500 other nets in a setup
# round and ended congested in the hold round after it.
set eco_route_adjustment {
  Metal2     0.30
  Metal3     0.20
  Metal4     0.05
  Metal5     0.05
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

set constraints_dir [file normalize [file dirname [info script]]/../../constraints]
set modes         {func bist shift}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Trunk from the clk pad to the centroid of the core sinks
set trunk_buffer         sg13g2_buf_16
set trunk_stage          1000
set root_stages          2
set root_spacing         150
set trunk_layers         {Metal4 Metal5}

# Clock gates are copied until each drives at most gate_fanout registers
# within gate_diameter um. Three within 40 um cut the gates' slow-corner
# slew but added a third more enable pins, and setup at global route fell
# from -0.129 to -1.194 ns.
set gate_fanout          4
set gate_diameter        60

# SRAM clock buffers, fanout splits and leaf delay chains. One delay buffer
# adds about delay_step ns at the slow corner.
set macro_buffer         sg13g2_buf_8
set split_buffer         sg13g2_buf_8
set delay_buffer         sg13g2_buf_4
set delay_step           0.12
set delay_diameter       60

# A clock gate on a net of the tree whose pins span more than gate_net_reach
# um gets a buffer of its own beside its clock pin (gate_buffer): the
# builder hung a gate copy on a 1.37 mm net, 192 ps of clock-pin slew at the
# typical corner (DR-49).
set gate_buffer          sg13g2_buf_8
set gate_net_reach       500

# A link or ring leaf further than this from a group of its registers is
# moved to them (um)
set leaf_reach           250

# A test clock mux with its domain's tree, or the res_clk pad, behind it
# takes about this long at the slow corner. The timer gives no single
# figure for it while every mode is loaded.
set test_mux_delay       0.55

# The Liberty fanout limit of 8 binds the tree too.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 100

# Every buffer of the tree costs about 0.13 ns at the slow corner, so the
# top levels of the tree, about 700 um long, take one buffer each.
set cts_buffer_distance  750

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin         0.05
set hold_margin          0.05

# Setup rounds of the routed ECO estimate the nets that they change on
# incremental global routes. On route-02's databases those estimates were
# optimistic: eco_setup repaired to +0.056 ns and read -0.181 ns once
# routed and extracted, eco_setup2 +0.055 and -0.226 ns. The ECO's setup
# rounds therefore repair to a margin above that gap. The slow setup round
# at global route met +0.055 ns on its estimates, and the detailed route
# after it read -0.629 ns at the sign-off's capacitance scale, so that
# round takes the same margin.
set eco_setup_margin     0.35
set grt_setup_margin     0.35
set repair_max_buffer_percent 10

# Hold rounds at the fast corner alone see no slow-corner setup. Nets whose
# slow setup slack in the stage before is below the guard are held out of
# their hold repair, since one delay cell costs about 1.05 ns there.
set hold_setup_guard     1.2

# A hold miss that the guard leaves gets a delay cell in front of its
# endpoint pin when that pin has this much slow setup slack, enough for the
# largest cell of the list (about 1.05 ns at the slow corner).
set hold_pin_room        1.5
set hold_pin_cells       {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_pin_driver      sg13g2_buf_2
set hold_pin_count       0

# Cells that keep their masters in the routed repair, so that no clock net
# is routed again
set eco_held_masters     {sg13g2_*df* sg13g2_dl[hl]* sg13g2_*lgcp* sg13g2_mux2*}

# Routed repair reads the extraction with the capacitances scaled as
# sign-off scales them: max RC at slow, min RC at fast.
set rc_scale(slow)       1.12
set rc_scale(fast)       0.88
set rc_scale(typ)        1.0

# Layer RC fitted to the routed extraction over 29,389 nets (run record
# rc-01), in kohm and pF per um. The platform's values put Metal5 at 0.086
# fF/um against 0.146 extracted and every via at 2 ohm against 20, which
# made the routing stages' estimates 0.8 ns optimistic on long paths.
set layer_rc_fit {
  Metal2  4.4e-4  1.47e-4
  Metal3  4.4e-4  1.43e-4
  Metal4  4.4e-4  1.85e-4
  Metal5  4.4e-4  1.46e-4
}
set via_resistance_fit {Via1 2.0e-2 Via2 2.0e-2 Via3 2.0e-2 Via4 2.0e-2}

# Nets that are rerouted after routed repair keep only estimated wires in
# the repair, so limits are met with a margin (percent).
set repair_slew_margin   10
set repair_cap_margin    10

# Case analysis lifted for routed repair_design, which would pass over the
# nets that it holds: the BIST enable in bist and test_mode in func and bist
set repair_free_cases    {u_core.u_mbist.active_reg/Q test_mode}

# ----------------------------------------------------------------------------
# Routing stages
# ----------------------------------------------------------------------------

set antenna_cell         sg13g2_antennanp
set antenna_iterations   5
set antenna_margin       10

# Every SRAM input has a diode within diode_pin_reach (um) of its pin, and
# every gate that an SRAM output drives one within diode_gate_reach. Placed
# from the detailed placement on, see diodes.tcl.
set diode_pin_reach      60
set diode_gate_reach     20
set route_end_iteration  64

# The ECO's detailed routes may hold the clock wires of the detailed route
# as fixed shapes (route_details), except those of clock nets with a
# Metal1 or Metal2 shape within clock_hold_margin (um) of a changed cell.
# On since eco-06 trial 4 (all six ECO rounds on signoff-12's route
# database routed clean with it, 9 clock nets changed against 14).
set eco_hold_clock_wires 1
set clock_hold_margin    1.0

# Before the route of an ECO round, a changed cell with a clock wire within
# clock_hold_margin moves to the nearest free place within clock_clear_reach
# um that has none, so that the clock wire can stay held.
set clock_clear_reach    20

# Global placement can leave tie cells hundreds of um from their loads,
# where their weak output breaks the slew limit at a macro pin. The last ECO
# round moves every tie cell farther than tie_reach (um) from a load.
set tie_masters          sg13g2_tie*
set tie_reach            50

set antenna_routes       3
set rcx_rules            $platform/rcx_patterns.rules

# Plain fill cells only, since decap cells break M1.b beside routed wires
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Cell layouts for the stream. The SRAMs' bit-cell kit holds cells that are
# empty by design.
set cell_gds [list \
  $platform/gds/sg13g2_stdcell.gds \
  $platform/gds/sg13g2_io.gds \
  $platform/gds/bondpad_70x70.gds \
  $kit/sg13g2_sram/gds/$sram_2p.gds \
  $kit/sg13g2_sram/gds/$sram_1p.gds]
set gds_allow_empty {RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
