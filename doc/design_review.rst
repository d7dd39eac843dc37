###########################
Darbhanga-TFM design review
###########################

1. Findings
===========

The findings of the design review are listed below with the failing case, the
severity, the fix or the reason for none, and the test or run that covers it.
DR-1 to DR-13 were found on the first architecture, DR-14 to DR-18 on the fixed
one, DR-19 to DR-23 while the specification was written, DR-24 in the RTL,
DR-25 to DR-49 and DR-54 in the layout flow and its sign-off runs, and DR-50 to
DR-53 in the RTL assertions and the constraints of the laid-out chip.
Bench tests are runs of tb/tfm_tb.sv named by their plusargs (specification,
section 13.1). RTL assertions are named with their module and hold in every
bench run. Flow runs are named by their make target or sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With 64-sample frames every 66 link cycles a window buffer was held for
       132 cycles, exactly two frames. One added cycle every two frames
       overflowed the 16-entry FIFO after 20 to 30 frames.
     - high
     - Group 0 is issued when count - 4 samples are written and the buffer is
       released without a register, so a buffer is held count + 65 = 129
       cycles, 3 under two frames.
     - ``+test=workload`` (no overflow and no buffer_drop), ``+test=spacing``
       (66 and 65 cycles kept), ``+test=ppm``, and the assertions release_held
       and descriptor_kept in frame_parser
   * - DR-2
     - A tile is 75,840 link words. With lnk_clk 200 ppm fast the backlog grew
       by 15 words a tile against about 10 free entries, and frames dropped near
       A-scan 630 of every tile.
     - high
     - The two header words of a frame share one FIFO entry, so the core drains
       1.5% faster on A-scan frames and 0.39% on table frames. The tolerated
       offset is 1,000 ppm.
     - ``+test=ppm``
   * - DR-3
     - BIST_EN rose while the lanes read the table and the accumulators used
       every bank, and an A-scan was accepted in the cycle after BIST_EN fell.
       The kit's rule of no access one cycle either side of a BIST_EN change
       is not checked by the behavioural model.
     - high
     - A BIST request stops frame intake and drains the datapath. MEN and
       BIST_MEN are low around each BIST_EN edge, an open tile is flagged with
       tile_abandoned and gives an all-zero result, and the table is
       reloaded.
     - ``+test=bist``, and the assertions enable_rule in mbist and
       bist_enable_quiet in bin_bank and delay_table
   * - DR-4
     - In shift mode the soft reset bits and the reset synchronizers were scan
       flops, so a shifted value reset a domain and cleared the chains through
       it.
     - high
     - In test mode each domain's reset comes from rst_n through a mux after its
       reset_sync, and the soft resets and the BIST request are forced off.
       rst_n stays free in shift mode, so its tree is timed at 20 MHz.
     - Shift-mode timing of the sign-off command (``signoff run``, mode
       shift), and the scan shift simulation of the final netlist (0011
       through all eight chains)
   * - DR-5
     - Four rotated bin macros in the east column needed 2,902 µm with halos in
       a core of about 2,870 µm, covered the corner where the clk pad enters,
       and the banks of lanes 0 and 1 overlapped.
     - high
     - Three columns, with each lane's macros facing across their own channel
       and the south-east corner kept for the clock root and result_tx.
     - ``make floorplan`` and ``make place-gpl`` in CI, with
       ``make check-floorplan``
   * - DR-6
     - A rotated macro's Metal4 supply pins run east to west, parallel to the
       horizontal Metal5 straps, so six of the eight bin macros were left
       unconnected.
     - medium
     - Bin macros stay unrotated under Metal5 straps, and the rotated table
       macros get vertical TopMetal1 straps across their Metal4 pins.
     - Power-grid and macro checks of the sign-off command (``signoff run``)
   * - DR-7
     - Back-to-back 32-sample frames arrive every 34 cycles while the lanes take
       64 for any window, so about half the frames were lost.
     - medium
     - A-scan frames start at least 66 link cycles apart, and a frame that
       finds both buffers held is dropped with buffer_drop.
     - ``+test=spacing`` (66 and 65 cycles kept, 63 cycles and 32-sample
       frames every 34 cycles dropped with buffer_drop, 30 of 64 at 34)
   * - DR-8
     - A pixel outside every aperture gave 0/0 for specularity and orientation,
       where a divider returns 63, outside orientation's 0 to 48. A single-bin
       pixel's specularity of 1.0 wrapped to 0 in six bits.
     - medium
     - Specularity is min(63, round(63 × peak / sum)), orientation runs from 0
       to 48, and an all-zero pixel returns 0 in every field. The dividers
       still run, and their quotients are replaced by 0.
     - ``+test=tile`` with empty and single-bin pixels against the model
   * - DR-9
     - The banks are busy 64 cycles of every 66 and 86% over a tile, so power
       averaged over the whole run (about 140 mW) under-loaded the IR check
       against the every-cycle load of about 150 mW.
     - medium
     - Power is taken over the back-to-back stretch between virus_start_ns and
       virus_end_ns, and the IR limit is 2% / 1.25 × 64 / 66 = 1.55%.
     - ``+test=workload``, power and IR checks of the sign-off command
       (``signoff run``)
   * - DR-10
     - A last-of-tile frame one word short waited for the next lnk_sof, was
       dropped and merged two tiles in the result stream. A long frame was
       already in use when its extra word came, and a short table frame had
       already written its entries.
     - medium
     - Every broken rule has an outcome that the hardware can deliver, and a
       last-of-tile header always ends the tile.
     - ``+test=frames``
   * - DR-11
     - An A-scan sent less than 4,100 cycles after a tile end made the lanes and
       the fit unit share port A of a bank, with no flag.
     - medium
     - Such a frame is dropped whole with ascan_busy_drop.
     - ``+test=spacing`` with an A-scan during the fit
   * - DR-12
     - The estimate of 27,000 cells reached only 28,800 at WINDOW_DEPTH 80, left
       out a tie cell for each flop without reset, and named no count.
     - medium
     - The count is signoff's logic_cells of the synthesized netlist, buffers
       and ties aside. The first synthesis gives 31,277 logic cells at
       WINDOW_DEPTH 64, which comes nearest 31,000 within the range, so the
       depth stays 64 (specification, section 7.3).
     - First synthesis (flow/synth.tcl, ``make synth``)
   * - DR-13
     - With the link 50 ppm slow, ascan_cycles read 66.003 and failed the goal
       with nothing wrong.
     - medium
     - The workload run sets lnk_clk to exactly the core's period and counts
       from the first word of the first frame to the first word of the last.
     - ``+test=workload`` (goal bench_ascan_cycles), which prints
       ``FIGURE ascan_cycles 66`` in the sign-off bench check on the RTL
   * - DR-14
     - A last-of-tile marker lost in link_reset, in a FIFO overflow or in a
       header cut after word 0 left the tile open, so the next tile's A-scans
       were added onto bins that were never read or cleared.
     - high
     - A cut type-1 header still ends the tile, and a table frame that arrives
       while a tile is open ends that tile first with missing_tile_end.
     - ``+test=frames`` (missing tile end, cut last frame), ``+test=resets``
   * - DR-15
     - link_reset cleared the FIFO read side asynchronously while the parser
       popped entries, so the read pointer could change within a clk cycle and
       the parser could take a stale or partial entry.
     - high
     - Soft resets are synchronised on both edges into every domain they enter
       and act there as a synchronous flush of the read side (DR-24). Only
       rst_n is asynchronous.
     - ``+test=reset_cdc +seed=1``, ``+test=resets``
   * - DR-16
     - With one word missing from a tile's last A-scan the lanes waited at L3
       for a sample that never came. The buffer stayed held, the next tile's
       first table frame was dropped, and a BIST request never drained.
     - high
     - A new header, link_reset or BIST request first cancels the unfinished
       A-scan and its groups in L0 to L3 with short_frame, and the lanes-busy
       check is made after that.
     - ``+test=frames`` (cut last frame), ``+test=bist``
   * - DR-17
     - A tile end or an A-scan could arrive while the banks were in the initial
       clear, the fit or BIST, and no outcome was stated.
     - medium
     - The initial clear counts as busy and A-scans are dropped with
       ascan_busy_drop. A tile end is held while the banks are busy and its
       result sent afterwards, and a tile wiped by BIST gives all-zero pixels.
     - ``+test=spacing`` (A-scan during the fit and the initial clear),
       ``+test=frames`` (tile end during the fit held, a third discarded),
       ``+test=bist`` (BIST during the fit, tile end during BIST)
   * - DR-18
     - A frame with a count above WINDOW_DEPTH (80 at the default of 64) had no
       outcome, its write index wrapped over samples still to be read, and the
       board could not learn the chip's depth.
     - medium
     - The frame is dropped before any write with count_error, and
       WINDOW_DEPTH is read in capture bits 54:48 of the ring.
     - ``+test=frames`` (count over WINDOW_DEPTH), ``+test=ring`` (readback)
   * - DR-19
     - With the kit's macro height of 385.37 µm, bin macros at y 605 and 2,485
       make a stack of 2,020.37 µm in a 2,020 µm column. The lane 3 Q macro
       ends 0.37 µm past the north edge of a 2,870 µm core, and a bin macro
       with its halo needs 705.49 µm of a 705 µm column.
     - low
     - Each Q macro stands 604.63 µm above its I macro (channels of
       219.26 µm), the outer columns are 705.5 µm wide, and the east column is
       anchored to the core's north edge.
     - ``make floorplan`` with ``make check-floorplan``
   * - DR-20
     - core_reset set while March C- runs reset mbist at once, so BIST_EN fell
       at an edge whose previous cycle had BIST_MEN high. This breaks the kit's
       enable rule and fails the assertion of DR-3.
     - medium
     - core_reset ends a run through its normal exit (enables low for a cycle,
       then BIST_EN low, then an idle cycle) well within the 20 clk cycles of
       the shortest core_reset, and bist_done stays 0.
     - The assertions enable_rule in mbist and bist_enable_quiet in bin_bank
       and delay_table. No bench run applies core_reset during a March, so
       the exit path itself is not exercised.
   * - DR-21
     - core_reset cleared the core's copy of the ring configuration and the
       registers that detect updates. After amp_gain was set to 4, status read
       once, and core_reset set and cleared, the update toggle matched its
       reset value, so the fit used amp_gain 1 while the ring read back 4. A
       bist_start left at 1 looked like a new request after the reset and
       started a BIST run that wiped the table.
     - medium
     - The registers of the crossings from the ring are reset by rst_n alone,
       so the core's copy follows the ring through a core_reset, and a
       bist_start change seen during core_reset requests nothing.
     - ``+test=bist`` (gain 3 and shift 2 written before and during a
       core_reset apply to the next tile, and a bist_start set during
       core_reset requests nothing), ``+test=reset_cdc +seed=1`` (a gain
       written after the core_reset sweep applies)
   * - DR-22
     - core_reset also reset the result clock divider, a clk register, so
       res_clk_div stopped, result_tx never saw the synchronised reset, and the
       rest of a half-sent word left after the reset ahead of the next res_sof.
     - medium
     - The divider is reset by rst_n alone, so res_clk runs through core_reset
       and result_tx is reset with the core.
     - ``+test=resets`` (core_reset in mid-tile with the result port checked)
   * - DR-23
     - Status reaches the capture through a two-stage synchronizer on ring_clk,
       while status_clear acts a few clk cycles after the update. A bad_frame
       raised 50 ns before a ring_load with status_clear at 1 is missing from
       that capture and is then cleared, so it is never seen.
     - low
     - None in hardware. The status bits are diagnostic, and the interface
       states the window in which an event can be cleared unseen.
     - ``+test=ring`` (status clear)
   * - DR-24
     - A flush jumped the FIFO read pointer to the synchronised write pointer.
       That changes several Gray bits in one cycle, so the write side could
       sample a mixed pointer and take a wrong full or not-full decision.
     - high
     - The flush discards one entry a cycle while the FIFO is not empty, as
       fast as the link can fill it, so the read pointer moves one Gray step
       at a time (rtl/cdc_fifo.sv).
     - ``+test=reset_cdc +seed=1``, ``+test=resets``
   * - DR-25
     - Metal1 and Metal5 both run east to west in this kit, so Metal5 straps
       lie parallel to the Metal1 rails and never cross them. A grid that fed
       the rails only through Metal5 would leave every rail unconnected.
     - medium
     - The grid has no Metal5 straps over the standard cells. The rails climb
       straight to TopMetal1 straps of 4 µm at a pitch of 50.4 µm for each net,
       and Metal5 straps stand only across the bin macros' Metal4 pins
       (specification, section 11.1).
     - ``check_power_grid`` on VDD and VSS at the end of the grid build
       (``make floorplan``), and the grid-layer item of
       ``make check-floorplan``
   * - DR-26
     - The function-mode constraints hold scan_en at 0, so placement repair
       never buffered it. Its 8,019 loads stayed on one net, and shift-mode
       setup slack read -218.8 ns after the chains were stitched.
     - high
     - The stitching stage repairs the design once under constraints/shift.sdc,
       where scan_en is free, and builds a scan_en tree of 1,430 buffers
       (specification, section 12.1).
     - Shift-mode timing of the placed design (``make place``), +22.85 ns in
       run place-02
   * - DR-27
     - Seventeen TopMetal1 straps over each rotated table macro left 1,156 via
       stacks with Metal5 pads across the only free signal layer there, and
       the global router also took Metal5 over the macros as blocked, because
       it blocks its top layer wherever the macro obstructs the layer below.
       Global route stopped at 865 overflow (run cts-01).
     - high
     - One 12 µm TopMetal1 strap a net over each table macro, with via stacks
       of three rows of cuts (200 stacks a macro), and global routing with
       TopMetal1 named as a top layer of no capacity, so that Metal5 stays
       usable while no wire goes above it (flow/lib/route_global.tcl).
     - Global route of the clock-tree database with zero overflow (run
       grid-01); ``check_power_grid`` and ``make check-floorplan``
   * - DR-28
     - With both corners loaded in one session, the divided res_clk domain's
       fast-corner hold read up to -3.5 ns, and hold repair stopped on those
       misses while 125 real ones at the fast corner and the SRAMs' hold at the
       slow corner went unrepaired.
     - high
     - Repair after global route and on the routed database runs one corner a
       session (flow/lib/route_repair.tcl, flow/lib/eco.tcl).
     - One-corner stage reports of runs grt-02 and eco-01; the sign-off's
       hold at each corner in run signoff-02 (-0.000166 ns on one pin, open)
   * - DR-29
     - The project's clock check compared the database path unresolved with a
       resolved one, never found the sign-off's SPEF through the build link,
       and passed on estimated parasitics. With the SPEF the slow corner
       misses by 0.447 ns of insertion and 0.426 ns of skew.
     - high
     - Both paths are resolved before they are compared
       (scripts/clock_report.tcl), and the table names the parasitics used.
     - ``make clock-check`` after the sign-off run, failing in run signoff-02
       (open)
   * - DR-30
     - The VSS supply pads' TopMetal1 taps to their ring cross the VDD
       TopMetal1 stripes that the grid extends to the core ring. One crossing
       at the south VSS pad shorts VDD to VSS, and neither check_power_grid
       nor the floorplan check saw it.
     - high
     - Each tap is split around the other net's stripes on its layer, 5 µm
       clear of them (flow/lib/grid.tcl). The floorplan check requires VDD and
       VSS shapes on TopMetal1 and TopMetal2 to keep the layer's spacing.
     - ``make check-floorplan``, which fails on the grid of run signoff-02
       (four TopMetal1 and three TopMetal2 pairs too close) and passes on the
       grid of run grid-02
   * - DR-31
     - The taps' TopVia2 arrays overlapped the arrays that the grid puts where
       its own stripes cross the ring, which gave 155 TV2.a and 278 TV2.b
       markers. The taps were also 60 to 70 µm wide, over the 30 µm that top
       metal may reach without slots, and one TopMetal2 tap stood 1.7 µm from
       a VDD stripe (TM2.b).
     - medium
     - Tap cuts within 1.6 µm of a grid array are left out, and each tap is
       drawn as fingers of at most 25 µm, 5 µm apart (flow/lib/grid.tcl).
     - The TopVia2 item of ``make check-floorplan`` (469 crowded cuts on the
       grid of run signoff-02, none in run grid-02), and the sign-off's DRC
   * - DR-32
     - The BIST enable is held at 0 in func and at 1 in bist by case
       analysis, and in shift by propagation, so repair_design never buffered
       it. One sg13g2_inv_1 drove the BIST_EN pins of all 12 macros at a
       15.68 ns slew.
     - medium
     - The placement stage removes that case analysis before its repair
       (repair_free_pins in flow/tfm_chip/setup.tcl).
     - The sign-off's electrical check, failing in run signoff-02
   * - DR-33
     - The sign-off times the slow corner with every capacitance 12% larger
       and the fast corner with every capacitance 12% smaller than the
       extraction, through the SPEF's capacitance unit. The flow's routed
       repair read the extraction at face value, read +0.032 ns where the
       sign-off read -0.703 ns, and left a driver at 278 fF that is 312 fF at
       the slow corner.
     - high
     - The ECO stages read each SPEF with the loaded corner's factor
       (rc_scale in flow/tfm_chip/setup.tcl), with placement estimates under
       it for changed nets, and upsize drivers still over a limit.
     - Run eco-02 (slow setup -2.093 to -0.547 ns on the same routed
       database in one stage); the sign-off's slack and electrical checks
   * - DR-34
     - One delay chain was built for each leaf net of the clock tree, at the
       middle of all its registers. Where they lay 540 × 800 µm apart, the
       chain's last sg13g2_buf_4 drove 281 fF, which gave 327.9 ps of
       clock-pin slew at the typical corner and the 3.947 ns insertion and
       1.026 ns skew of the clock check.
     - high
     - Each group of at most 8 registers within 60 µm gets its own chain
       (flow/tfm_chip/clock.tcl).
     - Run cts-03 (worst typical clock-pin slew 0.375 to 0.102 ns on
       estimates); ``make clock-check`` and the sign-off's clocks check
   * - DR-35
     - The platform's RC file, which every estimate before routing uses,
       gives Metal5 0.086 fF/µm where the extraction gives 0.146, Metal4
       0.166 against 0.185, and the vias a tenth of their resistance. Long
       Metal4 and Metal5 nets in dense bundles couple up to 0.25 fF/µm. The
       repair before routing saw -0.069 ns where the routed design read
       -1.272 ns.
     - high
     - Every routing stage sets fitted layer and via values after the
       platform's file (fitted_rc in flow/lib/scenes.tcl), at nominal
       capacitance with both corners loaded and at the corner's scale in
       the one-corner repairs. Placement and the clock tree keep the
       platform's values. The window read bus over u_sram_rx0 still needs a
       placement or spacing fix.
     - Runs rc-01 and rc-02 (routed slow setup at x1.12 -1.639 to -0.852 ns
       from the same placement)
   * - DR-36
     - The routed ECO timed the nets that its repair changed on Steiner
       estimates, less than half of the routed load on the window read bus.
       It counted paths as met that failed by 1 ns once routed, and left
       sg13g2_buf_1 cells on 300 fF.
     - high
     - Setup rounds estimate changed nets on incremental global routes with
       the fitted layer RC at the corner's scale, hold out of the repair any
       net whose restored route misses a pin, and route with reduced layer
       adjustments (flow/lib/eco.tcl).
     - Run eco-03 (routed slow setup after the round -1.021 to -0.130 ns on
       the same database)
   * - DR-37
     - The pad taps' slots were spaced evenly across each tap without regard
       to the stripes of the tap's own net, which leave notches under TM1.b
       and TM2.b beside a stripe (6 markers).
     - medium
     - Each slot keeps the layer's spacing from the net's own stripes, and
       a tap takes up to two more fingers where that needs it
       (flow/lib/grid.tcl).
     - The same-net gap items of ``make check-floorplan`` (5 gaps on the
       grid of signoff-04, none in run grid-03), ``make
       check-floorplan-grid``, and the sign-off's DRC
   * - DR-38
     - Hold on the routed design was repaired at the fast corner alone. Two
       shift-mode port paths from lnk_data, whose capture clock arrives
       latest at the slow corner, missed hold there by 0.130 ns.
     - medium
     - The ECO chain adds a hold round at the slow corner after the one at
       the fast corner, and ends on a second setup round, since each hold
       round moves routes beside its buffers (flow/route.mk).
     - The sign-off's slack check at every corner
   * - DR-39
     - The ring_clk tree builder spreads its leaf buffers evenly over the
       area of the ring registers, which sit in clumps, so one leaf buffer
       stands 830 µm from its four registers (379.9 ps of clock-pin slew at
       the typical corner).
     - medium
     - A link or ring leaf more than 250 µm from a group of its registers
       is moved to its first group, and each further group gets a copy on
       the same input net (flow/tfm_chip/clock.tcl). The trial of cts-04
       cut the estimated slew from 258.9 to 32.6 ps.
     - Run cts-04, the sign-off's clocks check and the clock-pin slew item
       of ``make clock-check``
   * - DR-40
     - Each ECO round took the routing rule off the five clk trunk nets and
       routed them again with the default rule, and the registers that the
       repair resized had their leaf nets routed again. After a hold round
       the incremental detailed route had left two untouched trunk nets
       open (DRT-0206).
     - medium
     - The ECO holds every clock buffer and bars registers, latches, gates
       and test muxes from resizing, gives clock nets their guides back
       after the incremental global route and stops if a clock net is
       changed. The open trunk came from its double-width wires, with the
       rule on or off, so the trunk takes the default rule
       (flow/lib/eco.tcl, flow/tfm_chip/clock.tcl).
     - Run eco-05, ``make clock-wire-check`` (every clock net of the final
       database against the detailed route) and ``make clock-wire-check-bad``
   * - DR-41
     - The global router routed the clock nets among the signal nets, and
       two upper nets of the clk tree lost the channel west of the centre
       macros and detoured by up to 1.1 mm. The latest sinks gained 0.89
       ns at the slow corner, so insertion read 3.769 ns and skew 1.128 ns
       against 3.268 and 0.514 estimated on the tree.
     - high
     - Open. Routing the clock nets first, in a stage of their own with the
       signal nets set aside, removed the detours (2.380 to 2.826 ns, skew
       0.446 ns on the clock routes alone), but the detailed route then
       stopped on 56 pins without access points (DRT-1231), so the change
       is not in the flow. Taking the clock nets first in the global
       router's order left both detours in place (cts-06): the channel
       between the tx and rx table macros has no vertical capacity to
       spare, so the clock tracks must be held before the signal nets are
       routed, or the channel's signal traffic lowered. An incremental
       route of the 18 detoured clock nets and the 15,603 signal nets
       across their cells after the full route rerouted none of them,
       since the router routes again only nets whose pins moved (cts-07).
       All 768 clk register pins after 3.3 ns at slow lie below
       clkbuf_3_5_0_clk_tap, whose net runs 2,796 um for 517 um of pin
       half perimeter (signoff-12). The detour set changes with any change
       of the tree: signoff-13, with seven more buffers, took 18 clock nets
       out of their box, the trunk's last net by 425 um, and read 3.919 ns
       and 1.200 ns. signoff-14, placed with the BIST enable timed, read
       3.520 ns and 0.775 ns at slow, and signoff-15, with the tie cells
       moved out of the centre channel by eco_ties and the clock wires
       unchanged, 3.488 ns and 0.764 ns; both pass at typical and fast.
       Best figure: 3.488 ns (met) and 0.764 ns (signoff-15).
     - Runs cts-05, cts-06, cts-07, signoff-13 and signoff-15, and ``make
       clock-check``
   * - DR-42
     - The fast-corner hold rounds saw only fast-corner setup slack and put
       two delay cells (2.13 ns at the slow corner) on the worst slow setup
       path of signoff-06, from write_position into a window clock-gate
       enable.
     - high
     - A slow-corner stage lists the nets whose driver has under 1.2 ns of
       slow setup slack, and the fast hold round after it holds them, so
       that its delay cells go on the branch of the failing endpoint
       (write_setup_nets, hold_setup_nets in flow/lib/scenes.tcl). Each
       stage prints its hold-cell count and delay.
     - Run eco-05 (3,180 nets held in a trial), and the sign-off's slack
       check
   * - DR-43
     - The ECO's incremental global route named its congestion report only
       at -end_incremental, so a congested route wrote no report and the
       stage's overflow line read 0.
     - medium
     - Every global route feeding the check runs with -verbose, and the
       overflow is read from the router's last congestion table (GRT-0096).
       A missing table or total line, or a table that the router's
       congestion warning or the report contradicts, stops the stage.
     - Run eco-04, ``make overflow-check`` and ``make overflow-check-bad``
       (in CI)
   * - DR-44
     - The command's routing item top_layer counts each port's shape, and
       the 46 signal ports of the padded chip are their bond pads on
       TopMetal2, so the item lists them and no wire.
     - low
     - The pending row starts with 'tool:'. ``make top-layer-check`` stands
       in: no signal or clock wire or via above Metal5 in the final DEF.
       The ports stay on their bond pads.
     - Run checks-03, ``make top-layer-check`` and
       ``make top-layer-check-bad`` (in CI)
   * - DR-45
     - The routed ECO's setup rounds repair on incremental global-route
       estimates of the nets that they change. Each round met its margin on
       those estimates and read 0.24 to 0.28 ns worse once routed and
       extracted (signoff-07: eco_setup +0.056 to -0.181 ns, eco_setup2
       +0.055 to -0.226 ns), and the sign-off read the last figure.
     - high
     - The setup rounds at global route and in the ECO repair to a margin
       of 0.35 ns (eco_setup_margin, grt_setup_margin), and a third slow
       setup round follows the second.
     - Runs signoff-07, signoff-08 and signoff-09, and the sign-off's slack
       check
   * - DR-46
     - The grt stage's hold repair ran with both corners loaded and no
       guard, so its own setup check read slow setup on estimates that were
       up to 0.8 ns better than routed, and it put a 1.18 ns delay cell on
       the worst setup path of signoff-07 (write_position to a window
       clock-gate enable).
     - high
     - That repair holds the nets under the setup guard, as the later hold
       rounds do.
     - Runs signoff-07 and signoff-08 (hold cells of each stage), and the
       sign-off's slack check
   * - DR-47
     - The net guard of the fast hold rounds holds a whole net when its
       driver is setup-critical, also where the missing endpoint has room.
       signoff-08 missed fast hold by 0.122 ns at the rx0 table macro's
       A_BM[0], whose driving nets were all held, with 8.1 ns of slow setup
       slack at that pin.
     - high
     - A last fast hold round puts a delay cell in front of the endpoint
       pin alone where that pin has 1.5 ns of slow setup slack in the
       stage before (hold_pin_repair in flow/lib/scenes.tcl).
     - Runs signoff-08 and signoff-09, and the sign-off's slack check
   * - DR-48
     - The ECO's detailed routes rip up and route again the nets beside the
       markers that they repair, clock nets included: 26 of 6,371 clock
       nets changed length by 0.1 to 10.4 um between the detailed route and
       the final database in signoff-07. The ECO's guard only stops a
       repair that changes a clock net's pins.
     - medium
     - The ECO stages hold the clock wires as fixed shapes for all
       routes and antenna repairs of a stage (clock nets made special with
       their wires copied as special boxes; a held wire that changes stops
       the stage), and before the route each cell that the round changed
       with a clock net's Metal1 or Metal2 shape within 1 um moves to the
       nearest free place within 20 um that has none; only the clock nets
       beside a cell that finds no such place are left to the router
       (detail_route and clear_clock_wires in flow/lib/scenes.tcl, setting
       eco_hold_clock_wires, commit 102e37f). signoff-13 changed no clock
       net, but the copy lacked the router's minimum-area patches, and the
       rounds' signal wires made 2 shorts and 20 spacing errors with them.
       Commit a2c845d holds the patches too: its six rounds and final
       stage on signoff-13's route.odb routed to 0 markers, changed no
       clock net, and the command's routing group found only the 'tool:'
       row (eco-07). signoff-14, a clean build with the patches held, and
       signoff-15 with its eco_ties round changed no clock net and routed
       clean.
     - Runs eco-06 (hold alone: 9 clock nets changed against 14), eco-07
       (with the moves: 0 changed after each of the six rounds on
       signoff-12's route.odb; the patch fix on one round), signoff-13
       (``make clock-wire-check`` passes, 0 of 6,375; routing, DRC and LVS
       fail), signoff-14 and signoff-15 (``make clock-wire-check`` passes,
       0 of 6,491; routing, DRC and LVS clean), and ``make
       clock-wire-check`` in ``make signoff`` (fails on signoff-07,
       signoff-08 and signoff-12: 14 of 6,371 nets)
   * - DR-49
     - One copy of the clock gate u_dout_clock_gate of lane 2's accumulator
       hangs on net18767, a 1.37 mm clock net behind the buffer wire18767
       that the clock builder's own wire repair (-repair_clock_nets) put in
       after the tree, together with four leaf buffers: 192 ps of clock
       slew at its CLK pin at the typical corner in signoff-08 and
       signoff-12, against the own check's 150 ps.
     - low
     - A clock gate on a tree net whose pins span more than 500 um gets a
       buffer beside its clock pin ("Gates on long nets" in
       flow/tfm_chip/clock.tcl, 7 gates). repair_clock_nets with a shorter
       length could not be used: it also walks the held trunk (RSZ-3006).
       The worst typical clock pin was 0.148 ns in signoff-13, behind
       another gate copy with four registers, and 0.128 ns in signoff-14
       and signoff-15.
     - Runs cts-07, signoff-13, signoff-14 and signoff-15, ``make
       clock-check`` (clock-pin slew item; the command's clocks group
       passes)
   * - DR-50
     - rst_n cutting a memory BIST run cleared mbist's active register
       asynchronously, so bist_active fell while a BIST MEN had been high in
       the cycle before, and enable_rule fired at the next clk edge. The
       chip itself recovers (specification, section 12.2).
     - low
     - enable_rule and port_collision in mbist, and write_when_full and
       read_when_empty in cdc_fifo, are disabled while their domain's
       asynchronous reset is low, as the other assertions are. No gate
       changes, since synthesis ignores the assertions.
     - ``+test=bist_reset`` (fails on enable_rule with the earlier
       assertion, passes with the fix; run mutants-03)
   * - DR-51
     - func held mbist's active register at 0 and bist at 1 by case
       analysis, and shift holds the BIST enable at 0 through test_mode, so
       no setup or hold check covered the register's edges at the start and
       end of every run, into the BIST_EN pins of all 12 macros, the DOUT
       clock gate enables and the table DOUT loads. A late edge gives false
       BIST fails or a wrong word in the first accesses after a run.
     - medium
     - func leaves the register free (constraints/func.sdc; specification,
       sections 2.2 and 8.1), so its paths to the DOUT clock gates and
       loads, and both port sets of every macro, are timed and repaired at
       every corner. The kit's macro Liberty gives A_BIST_EN and B_BIST_EN
       no timing check, and the timer refuses them as endpoints
       (STA-1551), so ``make bist-enable-check`` times the 20 pins against
       one clk period and their own macro's clock.
     - Run signoff-15: the command's slack group (worst path from the
       register +2.57 ns at slow, +0.18 ns hold at fast, by a probe on its
       SPEF) and ``make bist-enable-check`` (worst +2.899 ns at slow, lane
       0's I bank; fails with 10 ns added to every arrival)
   * - DR-52
     - The 12 bist_fail bits and bist_done crossed into ring_clk under the
       same 10 ns bound with clock latency left out. The last fail bit is
       written one clk period before bist_done, so a slow fail path, a fast
       bist_done path and the clk skew between their registers could let a
       capture show bist_done 1 with a fail bit still 0, a pass read for a
       failing macro.
     - medium
     - The bist_fail paths are bounded at 5 ns (constraints/mission.tcl,
       specification section 8.1), which leaves 5 ns less the clk skew
       between the launching registers before bist_done can reach its
       synchronizer.
     - Run signoff-15: the command's slack group, worst fail path 1.88 ns
       of its 5 ns at slow; the 13 launching registers' clock arrivals lie
       within 0.084 ns (3.021 to 3.105 ns at slow)
   * - DR-53
     - The reverse order at a core_reset. A core_reset after a finished run
       clears bist_done and the fail bits at the same clk edge, and they
       cross on separate synchronizers, so a capture in between can show
       bist_done 1 with the fail bits already 0. Found by reasoning on
       DR-52, not seen in a run.
     - low
     - Open, no fix. The board reads bist_fail from the first capture that
       shows bist_done (integration notes, section 9), before it resets the
       core. A fix would clear the fail bits a cycle after bist_done in
       rtl/mbist.sv.
     - none
   * - DR-54
     - Global placement left the 260 tie cells of the table macros'
       A_BIST_BM pins 200 to 700 um from their pins, and a tie cell cannot
       drive such a wire: tx0's A_BIST_BM[41] read 0.614 ns of slew at
       slow against 0.595 ns, and [41] and [42] were over at typical and
       fast (signoff-14). repair_design passes over constant nets, so no
       ECO round mended them, though each round's own line counted them.
     - medium
     - The last ECO stage, eco_ties, moves every tie cell farther than 50
       um from a load onto its loads, legalizes it and routes its nets
       again with the clock wires held (move_ties in flow/lib/scenes.tcl).
       Placement itself still puts ties with the logic.
     - Run signoff-15 (260 ties moved, electrical 28 of 28 items)
