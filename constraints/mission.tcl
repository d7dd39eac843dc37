# ----------------------------------------------------------------------------
# mission.tcl   Clocks, ports and crossings of func and bist
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10  [get_ports clk]
create_clock -name lnk_clk  -period 10  [get_ports lnk_clk]
create_clock -name ring_clk -period 100 [get_ports ring_clk]

# The result clock is defined on the buffer after the divider register, so
# that the tree builder never meets a clock on the register's own output.
create_generated_clock -name res_clk_div -source [get_ports clk] -divide_by 2 \
    [get_pins u_core.u_clock_reset.u_res_clk_buf.u_cell/X]

# Forwarded result clock, launched with the result data
create_generated_clock -name res_clk -divide_by 1 \
    -source [get_pins u_core.u_clock_reset.u_res_clk_buf.u_cell/X] [get_ports res_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.3  [get_clocks {clk lnk_clk res_clk_div res_clk}]
set_clock_uncertainty -setup 3.0  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Link interface, lnk_clk
# ----------------------------------------------------------------------------

set link_inputs [get_ports {lnk_valid lnk_sof lnk_data[*]}]
set_input_delay -clock lnk_clk -max 4.5 $link_inputs
set_input_delay -clock lnk_clk -min 1.0 $link_inputs

# ----------------------------------------------------------------------------
# Result interface, res_clk
# ----------------------------------------------------------------------------

# Data and res_clk leave on the same edge of res_clk_div, so the default
# check against the next edge of res_clk (setup) and the same edge (hold)
# is the board's.
set result_outputs [get_ports {res_valid res_sof res_data[*]}]
set_output_delay -clock res_clk -max 9.0 $result_outputs
set_output_delay -clock res_clk -min 1.0 $result_outputs

# ----------------------------------------------------------------------------
# Ring interface, ring_clk
# ----------------------------------------------------------------------------

set_input_delay  -clock ring_clk -max 40.0 [get_ports {ring_load ring_in}]
set_input_delay  -clock ring_clk -min 0.0  [get_ports {ring_load ring_in}]
set_output_delay -clock ring_clk -max 40.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_out]

# ----------------------------------------------------------------------------
# Reset, clk
# ----------------------------------------------------------------------------

set_input_delay -clock clk -max 4.0 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]

# rst_n is asynchronous to the link and ring clocks. Bound its way to their
# reset synchronizers to one core period, and drop the hold check, because
# the two stages resolve the release.
set reset_synchronizers [get_pins {
    u_core.u_clock_reset.u_lnk_rst_sync.u_stage*/RESET_B
    u_core.u_clock_reset.u_ring_rst_sync.u_stage*/RESET_B
}]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers
set_false_path -hold -from [get_ports rst_n] -to $reset_synchronizers

# ----------------------------------------------------------------------------
# Link FIFO, lnk_clk and clk
# ----------------------------------------------------------------------------

# Gray pointers into the other side's synchronizers. The bound of 8 ns, under
# one period of either clock, keeps the bits of one pointer step within one
# sample, and the two stages resolve the rest.
set write_pointer_sync [get_pins u_core.u_fifo.g_write_pointer_sync*.u_sync.u_stage0/D]
set read_pointer_sync  [get_pins u_core.u_fifo.g_read_pointer_sync*.u_sync.u_stage0/D]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks lnk_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks lnk_clk] -to $write_pointer_sync
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk] -to $read_pointer_sync

# FIFO words are read only after their write pointer has passed both stages,
# two core cycles after it was written at the earliest. The bound of one
# core period leaves one of them spare, and there is no hold requirement.
set fifo_words [get_cells u_core.u_fifo.g_entry*_reg]
set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Register ring, ring_clk and the core, link and result clocks
# ----------------------------------------------------------------------------

# Ring configuration and soft resets into synchronizers of the other clocks.
# Each bit is a level or a toggle that changes at most once a ring period, so
# one core period bounds it, and there is no hold requirement.
set ring_to_core [get_pins {
    u_core.u_ring.u_config_toggle_core_sync.u_stage0/D
    u_core.u_ring.u_bist_start_sync.u_stage0/D
    u_core.u_clock_reset.u_core_reset_core_sync.u_stage0/D
    u_core.u_clock_reset.u_link_reset_core_sync.u_stage0/D
}]
set ring_to_link [get_pins {
    u_core.u_ring.u_config_toggle_lnk_sync.u_stage0/D
    u_core.u_clock_reset.u_link_reset_lnk_sync.u_stage0/D
}]
set ring_to_result [get_pins u_core.u_clock_reset.u_core_reset_res_sync.u_stage0/D]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_link
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_link
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_result
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_result

# Configuration words taken on a change of the synchronized toggle. They were
# written with the toggle a ring period before, so one core period bounds
# them, and there is no hold requirement.
set ring_words_core [get_cells {
    u_core.u_ring.amp_gain*_reg
    u_core.u_ring.amp_shift*_reg
    u_core.u_ring.status_clear_reg
}]
set ring_words_link [get_cells u_core.u_ring.status_clear_lnk_reg]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_words_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_words_core
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_words_link
set_false_path -hold -from [get_clocks ring_clk] -to $ring_words_link

# Status into the ring synchronizers, each bit a sticky or slow level on its
# own. One core period bounds them, and there is no hold requirement.
set status_sync [get_pins {
    u_core.u_ring.g_status_sync*.u_sync.u_stage0/D
    u_core.u_ring.u_bist_done_sync.u_stage0/D
    u_core.u_ring.u_bist_busy_sync.u_stage0/D
    u_core.u_ring.u_init_clear_busy_sync.u_stage0/D
    u_core.u_ring.u_fit_busy_sync.u_stage0/D
}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {clk lnk_clk}] -to $status_sync
set_false_path -hold -from [get_clocks {clk lnk_clk}] -to $status_sync

# The BIST fail bits are read only while the synchronized bist_done is 1, so
# each must reach its synchronizer before bist_done does. The last fail bit is
# written at the clk edge that ends FINISH and bist_done one clk period later,
# at the end of CLOSE (rtl/mbist.sv). Half a period bounds the fail paths,
# which leaves 5 ns less the clk skew between the launching registers before
# the earliest bist_done edge can reach its synchronizer. There is no hold
# requirement.
set bist_fail_sync [get_pins u_core.u_ring.g_bist_fail_sync*.u_sync.u_stage0/D]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk] -to $bist_fail_sync
set_false_path -hold -from [get_clocks clk] -to $bist_fail_sync

# ----------------------------------------------------------------------------
# Scan paths between clocks
# ----------------------------------------------------------------------------

# scan_en is held at 0 in func and bist, so no scan flop takes its SCD input,
# yet the timer still checks SCD against the flop's own clock. Where a chain
# passes between clock domains through a lockup latch, or starts at a link
# pad, that check spans two asynchronous clocks. Bound these paths without
# the clocks' latencies and drop their hold checks. The lockup latches exist
# once the chains are stitched.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups] > 0} {
    set_max_delay 10.0 -ignore_clock_latency -from $scan_lockups
    set_false_path -hold -from $scan_lockups
}
