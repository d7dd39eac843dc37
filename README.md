# Darbhanga-TFM

Darbhanga-TFM is the imaging engine of a phased-array ultrasonic flaw
detector, built as one IHP SG13G2 chip. It images a 16 x 16 pixel tile at a
time by the total focusing method from the full-matrix capture of a
32-element probe. A-scan windows of up to 64 complex samples arrive over a
24-bit source-synchronous link, four pixel lanes add each sample into one of
16 angle bins of every pixel, and a fit unit reduces each pixel's bins to a
32-bit result (coherent amplitude, peak bin pair, specularity and
orientation) that leaves on an 8-bit port. Twelve SRAM macros hold the bins
and the delay table. The specification is doc/specification.rst, the ports
and registers are in doc/interface.rst, and doc/integration.rst holds the
notes for chip integration and the board.

![Routed chip: signoff-17](runs/tfm_chip_routed.png)

## Layout and sign-off

The newest layout is that of signoff-17 (runs/signoff-17.rst), with
antenna diodes at every SRAM input and beside every gate that an SRAM
output drives. Its build is not a clean build of one commit: it is
signoff-16's build from the eco_hold2 database on, with the ECO diode
placement and the eco_drivers round of commit 300e7b0, so its place stage
ran with a diode reach of 50 µm and its grt stage without the FIRM
clock-net diodes (the record says which stage ran with which flow). Its
sign-off run and own checks ran at commit 300e7b0, and every figure in the
table below comes from them unless its run column names another run.

The command's verdict is SIGNOFF OPEN: 28 groups pass, and the one open
item is the routing group's 'tool:' row (top_layer, see below), whose
stand-in check passes. **It is not signed off**, since only SIGNOFF PASS
is. Setup (+0.085382 ns), hold (+0.031974 ns), every slew and load limit,
the clocks group, the command's antenna group, DRC with density, LVS and
the static drop (0.6444%) pass on the command's own figures. make
antenna-strict passes on its final GDS: no ratio above 220 and no marker
at a macro. Of the project's own checks make diode-check (5 pins with
their diode beyond reach) and make clock-check (clk at slow: insertion
3.701 ns, skew 0.825 ns) fail.

signoff-16, the first layout with the diodes, failed the electrical group
on 14 macro pins at slow; signoff-15, which has none, was the newest
layout with SIGNOFF OPEN before signoff-17.

Against release 1.1 the chip's constraints changed: func leaves mbist's
active register free, so the BIST enable's edges are timed, and the
bist_fail paths into the ring are bounded at 5 ns so that they arrive
ahead of bist_done (DR-51, DR-52). The macros' Liberty gives their
BIST_EN pins no timing check, so make bist-enable-check times those 20
pins in place of the command (DR-51). Four RTL assertions are disabled
while their reset is low (DR-50); the gates are unchanged.

Commit 22e495b adds antenna diodes at every SRAM input and beside every
gate that an SRAM output drives (specification section 9.5), because the
SRAM abstracts hide the macros' own wires and gates from check_antennas.
Commits e1feb7d to 300e7b0 hold the clock-net diodes FIRM after the grt
stage, place the diodes again in eco_ties where the repairs moved them out
of reach, and add the eco_drivers round.

Release 1.1 is the layout of signoff-12 (commit 7353031), with its
release run (release-02), hand-off views and the kit's extra DRC rules
(drc-extra-03). It was built with the weaker constraints above, and
signoff-17's layout supersedes it. That layout has had no `signoff run
--release`, `make handoff` or `make drc-extra` yet; on signoff-15's build
`make handoff` wrote its 19 views and passed its check, and the kit's
extra DRC rules ran on its GDS in drc-extra-04.

## Targets and results

Figures are those of signoff-17 (signoff-16's build with the eco_ties and
eco_drivers rounds of commit 300e7b0, signed off at 300e7b0) unless the run
column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 100 MHz in func and bist, setup at slow 1.08 V 125 C | +0.085382 ns at the slow corner with maximum RC, from u_core.u_parser.write_position[0]_reg to a window clock-gate copy's GATE pin (u_core.u_window.g_buffer[0].g_sample[10]) | signoff-17 |
| Hold | met at every corner | +0.031974 ns at the fast corner, lane 1's sample_q_a2[3]_reg to its Q bin bank's B_DIN[4], in shift | signoff-17 |
| BIST enable | one clk period from mbist's active register, every corner | paths to the DOUT clock gates and loads timed by the command (its slack group passes); the 20 BIST_EN pins +2.155 ns at slow (make bist-enable-check) | signoff-17 |
| BIST fail to the ring | 5 ns from the clk edge, ahead of bist_done | worst fail path 1.88 ns, bist_done's launching register within 0.084 ns of the fail registers' clock | signoff-15 |
| Size | about 31,000 cells (ceiling 62,000) | 31,256 logic cells, 59,795 placed cells in all | signoff-17 |
| Memories | 12 SRAM macros | 8 x 2P 1024x32, 4 x 1P 1024x64 | place-01 |
| Core utilization | 48% | 48.31% routed (cells 1,181,087 um2 and macros 3,169,123 um2 over 9,003,960 um2) | signoff-17 |
| Die | square, 66 pads in the required pinout, at most 13,838,400 um2 | 3,720 um square (13,838,400 um2), core 3,000.00 x 3,001.32 um | signoff-17 |
| Throughput | at most 66 core cycles an A-scan | 66 (FIGURE ascan_cycles) | signoff-17 |
| Clock tree | clk insertion at most 3.5 ns, skew 0.6 ns, every sink | at the slow corner 3.701 ns insertion and 0.825 ns skew, not met; typical (2.520, 0.569 ns) and fast (1.833, 0.436 ns) met (make clock-check); signoff-15 read 3.488 and 0.764 ns at slow | signoff-17 |
| Clock slew | 150 ps at the typical corner | the command's clocks group passes (33 of 33); make clock-check's worst pin 124 ps | signoff-17 |
| Electrical | Liberty and SDC slew and load limits | all met (28 of 28 items); signoff-16 missed 14 macro pins at slow, mended by eco_drivers | signoff-17 |
| Routing | Metal2 to Metal5 for signals, no marker, no open or short | 0 router markers, 0 antenna violations, no short; no signal or clock wire above Metal5 (make top-layer-check); 46 signal ports on their TopMetal2 bond pads | signoff-17 |
| Antennas at the SRAMs | ratio 200 with the macros' own wires and gates | no ratio above 220 and no marker at a macro on the final GDS (4 gates at 200.0 to 200.3, make antenna-strict); make diode-check 5 misses (73 on signoff-16) | signoff-17 |
| Static drop | 1.55% per rail at the virus power, six VDD and six VSS core pads | 0.60% VDD (7.239 mV), 0.64% VSS (7.733 mV); at 1.25 times the power 0.75% and 0.81% against 1.94% (make ir-report) | signoff-17 |
| Power | workload virus window | 174.8 mW at the typical corner | signoff-17 |
| DRC | clean, with density, seal ring and fill | clean, density included (591 rules); the kit's extra rules passed on signoff-15's GDS, bond-pad markers inside the kit's pad cells aside (814, not counted by the command), and have not run on signoff-17's | signoff-17, drc-extra-04 |
| LVS | clean | clean (381,752 instances, 55,786 nets, 50 ports) | signoff-17 |
| Scan | 8 chains on lnk_data[7:0] and res_data[7:0] | 978 to 979 flops a chain, 7,829 flops; shift simulation passes on the final netlist | signoff-17 |
| BIST | all 12 macros | passes on the final netlist (make bist-sim) | signoff-17 |
| Bench | coverage 90%, mutants 85% and 70% | twelve runs; 98.4% lines, 98.3% branches; mutants 93.3% and 85.0% | mutants-05, signoff-17 |
| Logic checks | equivalence, RTL match, structure, crossings, gate simulation | pass on the final netlist | signoff-17 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running 50 um | passes in straps and rings (make tm2-check) | signoff-17 |

The IR maps runs/tfm_chip_ir_VDD.png and runs/tfm_chip_ir_VSS.png are
those of signoff-17 (0.6444% at worst, make ir-map).

## Hand-off

`make handoff` writes build/tfm_chip/handoff from the last `make signoff`:
the GDS, the final netlist and its power-aware form, the LEF abstract,
Liberty and SPEF at the slow, typical and fast corners, an SDC for each of
func, bist and shift, the map of all 66 pads, the IR report with its maps
and the power-virus activity and window. doc/integration.rst, section 10,
lists each view, its make target and what is checked on it. On the build
of release 1.1 it wrote the 19 views and its check passed on all of them,
and so it did on the build of signoff-15 (from a checkout of 70a1b5b).

## What is closed and what is open

Closed: the specification, interface and review documents; the reference
model; the full RTL at WINDOW_DEPTH 64, with its assertions disabled in
reset since 021addd; the self-checking bench with its twelve runs,
coverage and mutants; synthesis; the floorplan on the frozen outline with
the pad ring, macros and power grid; scan replacement and stitching;
placement; clock trees, with the clock-pin slew within the command's bar
and the own check's; global and detailed routing with antenna repair; the
ECO stages, which keep every clock net as the detailed route left it
(make clock-wire-check) and move far tie cells to their loads; setup and
hold at every corner and mode, the BIST enable included, and every slew
and load limit, on the command's figures (signoff-17); the GDS with seal
ring and fill, DRC with density and LVS clean; static IR drop with its
report at 1.25 times the virus power; BIST and scan on the final netlist;
antenna diodes at the SRAMs, with no metal ratio above 220 on the final GDS
by the strict count of make antenna-strict (signoff-17).
CI runs the model tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow to the stitched placement,
`signoff run --early` on it, the floorplan check and the bad inputs of the
top-layer, overflow and strict antenna checks.

Open:

- The clk tree at the slow corner: insertion 3.701 ns (limit 3.5 ns) and
  skew 0.825 ns (limit 0.6 ns) in signoff-17, as in signoff-16 (3.698 and
  0.825 ns); typical and fast pass (make clock-check). signoff-15 read
  0.764 ns of skew, the best figure so far, with an insertion (3.488 ns)
  within its limit. signoff-14 read
  3.520 and 0.775 ns, signoff-12 3.746 and 1.148 ns, signoff-13 3.919 and
  1.200 ns. The cause is the global
  route's detour of clock nets out of the channel between the tx and rx
  table macros (DR-41, cts-05 to cts-07): routing the clock nets first
  removed the detours but met a detailed-route fault (DRT-1231), taking
  them first in the router's order did not help, and the router would not
  route the detoured nets again after the full route. The detour set
  changes with the placement; the fix that the trials support is to hold
  the clock tracks before the signal route, or to lower the channel's
  signal traffic.
- The BIST_EN pins of the 12 macros carry no timing check in the kit's
  Liberty, so the command cannot time the BIST enable up to them; make
  bist-enable-check stands in (worst +2.155 ns at slow in signoff-17). The
  command's pending list takes only rows under which one of its items
  fails, so this miss has no row there.
- A core_reset after a finished BIST run clears bist_done and the fail
  bits in the same cycle, so one capture may show bist_done with the fail
  bits already clear (DR-53, not mended).
- Tie cells are still placed with the logic; the eco_ties stage moves the
  far ones after routing (DR-54).
- The routing item top_layer lists the 46 signal ports and no wire. Each
  port is its bond pad, which the kit draws on TopMetal2, so the item
  cannot pass on a padded chip; tried again with signoff 1.6d on
  signoff-14 to signoff-17, with the same result. The row starts with
  'tool:'. The limit of Metal1 to Metal5 for signals stays, the ports stay
  on their bond pads, and make top-layer-check stands in: no signal or
  clock wire or via above Metal5 in the final DEF (passes on signoff-17).
- SRAM antenna diodes: make diode-check fails on signoff-17 with 5 of
  4,184 pins whose diode lies beyond reach: rx0's A_BM[16] (75.3 um),
  A_BIST_BM[58] (60.8 um), tx0's A_BIST_DIN[50] (62.8 um), the gate
  wire19571 on rx0's A_DOUT[28] (31.2 um, reach 20 um), and lane 0 Q's
  B_CLK (60.2 um). For the first four eco_ties found no site within reach
  that keeps the clock-wire margin, in rows full of window-buffer flops,
  clock gates and clock buffers that the ECO rounds do not move; the fifth
  is a clock pin whose diode predates the FIRM clock-net diodes of the grt
  stage. The strict antenna count passes on the same GDS. signoff-17 is
  not a clean build of one commit (see above). A clean build of commit
  300e7b0 stops in its eco_setup2 round on RSZ-0074 in repair_timing, on
  net21581, a net whose route restored from the guides misses a pin and
  which the round already holds for EST-0026. Holding the net's driver as
  well (commits 68283a9 and 2ebade4) did not help: repair_timing stopped
  on the same net again. The clean build has therefore not reached the GDS;
  a fix is still to find (routing such nets again before the repair left
  the estimator inconsistent in an earlier trial). On that
  build's detailed route the lane 0 Q macro's B_CLK diode also lies 60.2
  um from its pin, so holding the clock-net diodes FIRM does not mend
  that miss: the grt stage's first legalization puts it there. signoff-17
  has had no make handoff or drc-extra run.
- No `signoff run --release` on this layout yet. A release run must fail
  on the top_layer row while it is open (release-02).
- flow/trials holds the trial scripts of cts-06 and cts-07, outside the
  build and CI; they run from a checkout of commit 102e37f on a cts.odb of
  its flow.

runs/README.rst lists all runs with their records.

## Building

The flow is a small Tcl library (flow/lib) with the block's settings,
floorplan and clock files (flow/tfm_chip), driven by make. Yosys with its
built-in SystemVerilog reader synthesizes, and OpenROAD places and routes.

| Target | Result |
|---|---|
| `make synth` | flat netlist and cell counts in build/tfm_chip/synth |
| `make floorplan` | die, pad ring, macros, scan flops and power grid |
| `make place-gpl` | global placement |
| `make place-dft` | scan chains stitched by location |
| `make place` | timing repair, SRAM antenna diodes, detailed placement and slow-corner timing |
| `make cts` | clock trees, then repair in every mode |
| `make grt` | diodes at the SRAM clock pins, held FIRM from then on, global route, repair and antenna repair |
| `make grt-hold` | setup repair at the slow corner alone, then hold repair at the fast corner alone |
| `make route` | detailed route with antenna rounds, and extraction |
| `make eco-setup2` | ECO rounds on the routed database: setup at slow, hold at fast, hold at slow, setup at slow again |
| `make eco-hold2` | two more ECO rounds: setup at slow, then hold at fast with the pin-level repair |
| `make eco-ties` | an ECO round that moves tie cells over 50 um from a load beside it, gives every SRAM pin and gate whose diode the repairs moved out of reach a new one within reach, and routes their nets again |
| `make eco-drivers` | a last ECO round that resizes the drivers that the extracted slow-corner parasitics put over a slew or load limit |
| `make final` | fill cells, final database, DEF, netlist and SPEF (from eco_drivers.odb) |
| `make gds` | stream with seal ring and fill |
| `make signoff` | GDS, then `signoff run` with every group and the project's own checks, the IR maps and the IR report |
| `make views` | design views (GDS, netlists, LEF, Liberty and SPEF at each corner, SDC of each mode, pad map) in build/tfm_chip/handoff |
| `make handoff` | the views with the IR report and the power-virus activity of the sign-off run, checked and listed |
| `make handoff-check-bad` | the hand-off check on a damaged copy of the folder, which must fail |
| `make drc-extra` | the drc check with the kit's extra rules on, in build/signoff/drc_extra (EXTRA_BUILD=PATH for another build) |
| `make ir-map` | static drop maps and worst cells from the last sign-off run |
| `make ir-report` | static drop by rail and hot-spot region, with the project's own analysis at 1.25 times the virus power (build/checks/ir_report.txt) |
| `make picture-routed` | runs/tfm_chip_routed.png |
| `make check-floorplan` | the floorplan, grid and scan targets held against the placed design |
| `make early` | `signoff run --early` on the placed design |
| `make signoff-ci` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make model-test` | unit tests of the reference model |
| `make ci` | what CI runs (.ci/run) |

The project's own checks run after the command in `make signoff`, and
each has a target that must fail on a bad input:

| Check | Target | Bad input |
|---|---|---|
| scan shift through every chain of the final netlist | `make scan-sim` | `make scan-sim-cut` |
| BIST on the final netlist, all 12 macros | `make bist-sim` | `make bist-sim-fault` |
| no unknown control output after reset, four-state | `make xcheck` | `make xcheck-drop` |
| clk insertion and skew over every sink of the tree, clock-pin slew at typical, every corner and mode | `make clock-check` | `make clock-check-slew` |
| every clock net of the final database as the detailed route left it | `make clock-wire-check` | `make clock-wire-check-bad` |
| the 20 BIST_EN pins within one clk period of mbist's active register, against their macro's clock, every corner | `make bist-enable-check` | `make bist-enable-check-bad` |
| a diode within 60 um of every SRAM input and within 20 um of every gate on an SRAM output | `make diode-check` | `make diode-check-drop` |
| the kit's antenna deck on the final GDS with each diode or driver counted from the layer that joins it, ratios above 220 failing | `make antenna-strict` | `make antenna-strict-bad` |
| TopMetal2 spacing in straps and rings | `make tm2-check` | `make tm2-check-drawn` |
| no signal or clock wire or via above Metal5 in the final DEF | `make top-layer-check` | `make top-layer-check-bad` |
| supplies apart on the top metals, no same-net notch, TopVia2 arrays apart | `make check-floorplan` | `make check-floorplan-grid` |
| core utilization and cell count | `make size-check` | `make size-check-bad` |
| static drop report of the sign-off run, own analysis at 1.25 times the virus power | `make ir-report` | `make ir-report-bad` |

The global-route stages read their overflow from the router's congestion
table. `make overflow-check` runs that reading on a stage log
(OVERFLOW_LOG, by default the grt stage's), and `make overflow-check-bad`
must fail on a table without its total line and on a congested
incremental route that wrote no report.

build/ may be a link to a folder elsewhere; it is never committed.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also needs OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 (standard
library only) and the IHP SG13G2 kit in `$PDK_ROOT` with the
OpenROAD-flow-scripts platform files in `$FLOW_HOME`. ImageMagick's
`convert` shrinks the layout picture.
