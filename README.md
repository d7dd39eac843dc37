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

![Routed chip: release 1.1, signoff-12](runs/tfm_chip_routed.png)

## Release 1.1

Release 1.1 is the layout of signoff-12: one uninterrupted `make signoff`
of a clean clone of commit 7353031 (runs/signoff-12.rst), with `signoff
run signoff/tfm_chip.toml --release` on the same build (runs/release-02.rst),
the hand-off views of `make handoff` from it and the kit's extra DRC rules
on its GDS (runs/drc-extra-03.rst). Every figure in the table below comes
from that build unless its run says otherwise. It replaces release 1.0
(signoff-08, commit 5813cd8), which missed setup, hold and one load limit.

The command's verdict on it is SIGNOFF OPEN: 27 groups pass, and the one
open item is the routing group's 'tool:' row (top_layer, see below), whose
stand-in check passes. **It is not signed off**, since only SIGNOFF PASS
is. Setup (+0.11551 ns), hold (+0.028096 ns), the slew and load limits,
the clocks group, DRC with density, LVS and the static drop all pass on
the command's own figures. Two of the project's own checks fail:
make clock-check (the clk tree's insertion and skew, and one clock pin's
slew) and make clock-wire-check (14 clock nets changed by the ECO's
detailed routes). `signoff run --release` on the same build fails on
that one routing row alone (28 groups pass, release-02), as a release run
must while a pending row is open.

After 7353031 the flow changed in three steps, none of them built into a
release. Commit 102e37f holds the clock wires in the ECO's detailed routes,
moves the cells that each round changes off them, and buffers clock gates
on long tree nets (eco-06, eco-07, cts-07). Its clean build, signoff-13
(runs/signoff-13.rst), passes make clock-wire-check and the clock-pin slew
bar, with setup +0.37334 ns and hold +0.050012 ns, but the command fails it
on routing, DRC and LVS: 2 shorts and 20 spacing errors between clock and
signal wires, because the held copy of the clock wires lacked the router's
minimum-area patches. Commit a2c845d, the flow at the head of main, holds
the patches too. In a trial of its six ECO rounds and final stage on
signoff-13's route database every route ended with 0 markers, no clock net
changed, and the command's routing group found only the 'tool:' row
(eco-07); it has not had a clean build. Figures in this README are signoff-12's unless a row names
another run.

## Targets and results

Figures are those of signoff-12 (commit 7353031, RTL of 3d76861) unless the
run column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 100 MHz in func and bist, setup at slow 1.08 V 125 C | +0.11551 ns at the slow corner with maximum RC, from u_core.u_fifo.read_binary[0]_reg to u_core.u_parser.frame_state[3]_reg | signoff-12 |
| Hold | met at every corner | +0.028096 ns at the fast corner, lane 3's sample_q_a2[10]_reg to its Q bin bank's B_DIN[10] | signoff-12 |
| Size | about 31,000 cells (ceiling 62,000) | 31,256 logic cells, 55,578 placed cells in all | signoff-12 |
| Memories | 12 SRAM macros | 8 x 2P 1024x32, 4 x 1P 1024x64 | place-01 |
| Core utilization | 48% | 48.05% routed (cells 1,157,083 um2 and macros 3,169,123 um2 over 9,003,960 um2) | signoff-12 |
| Die | square, 66 pads in the required pinout, at most 13,838,400 um2 | 3,720 um square (13,838,400 um2), core 3,000.00 x 3,001.32 um | signoff-12 |
| Throughput | at most 66 core cycles an A-scan | 66 (FIGURE ascan_cycles) | signoff-12 |
| Clock tree | clk insertion at most 3.5 ns, skew 0.6 ns, every sink | 3.746 ns insertion and 1.148 ns skew at the slow corner (make clock-check), from the global-route detours; not met (signoff-13: 3.919 and 1.200 ns) | signoff-12 |
| Clock slew | 150 ps at the typical corner | the command's clocks group passes (33 of 33); make clock-check finds one clock-gate pin at 192 ps; with the gate buffers of 102e37f no pin is over, worst 148 ps (signoff-13) | signoff-12, signoff-13 |
| Electrical | Liberty and SDC slew and load limits | all met (28 of 28 items) | signoff-12 |
| Routing | Metal2 to Metal5 for signals, no marker, no open or short | 0 router markers, 0 antenna violations, no short; no signal or clock wire above Metal5 (make top-layer-check); 46 signal ports on their TopMetal2 bond pads | signoff-12 |
| Static IR drop | 1.55% per rail at the virus power, six VDD and six VSS core pads | 0.60% VDD (7.20 mV), 0.61% VSS (7.29 mV); at 1.25 times the power 0.75% and 0.76% against 1.94% (make ir-report) | signoff-12 |
| Power | workload virus window | 173.9 mW at the typical corner | signoff-12 |
| DRC | clean, with density, seal ring and fill | clean, density included (591 rules); the kit's extra rules pass on its GDS too, bond-pad markers inside the kit's pad cells aside (814, not counted by the command) | signoff-12, drc-extra-03 |
| LVS | clean | clean (379,146 instances, 55,550 nets, 50 ports) | signoff-12 |
| Scan | 8 chains on lnk_data[7:0] and res_data[7:0] | 978 to 979 flops a chain, 7,829 flops; shift simulation passes on the final netlist | signoff-12 |
| BIST | all 12 macros | passes on the final netlist (make bist-sim) | signoff-12 |
| Bench | coverage 90%, mutants 85% and 70% | 98.4% lines, 98.3% branches; mutants 93.3% and 85.0% | signoff-12 |
| Logic checks | equivalence, RTL match, structure, crossings, gate simulation | pass on the final netlist | signoff-12 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running 50 um | passes in straps and rings (make tm2-check) | signoff-12 |

The IR maps are runs/tfm_chip_ir_VDD.png and runs/tfm_chip_ir_VSS.png of
signoff-12. The worst cell is clkbuf_4_2_0_clk_tap_regs on VDD (7.20 mV)
and wire16849 on VSS (7.29 mV), both in the middle of the core, farthest
from the supply pads.

## Hand-off

`make handoff` writes build/tfm_chip/handoff from the last `make signoff`:
the GDS, the final netlist and its power-aware form, the LEF abstract,
Liberty and SPEF at the slow, typical and fast corners, an SDC for each of
func, bist and shift, the map of all 66 pads, the IR report with its maps
and the power-virus activity and window. doc/integration.rst, section 10,
lists each view, its make target and what is checked on it. On the build
of release 1.1 it wrote the 19 views and its check passed on all of them.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference
model; the full RTL at WINDOW_DEPTH 64, frozen since 3d76861; the
self-checking bench with its eleven runs, coverage and mutants; synthesis;
the floorplan on the frozen outline with the pad ring, macros and power
grid; scan replacement and stitching; placement; clock trees, with the
clock-pin slew within the command's bar; global and detailed routing with
antenna repair; the ECO stages; setup and hold at every corner and mode
and every slew and load limit, on the command's figures (signoff-12); the
GDS with seal ring and fill, DRC with density and LVS clean; static IR drop
with its report at 1.25 times the virus power; BIST and scan on the final
netlist; the hand-off views. CI runs the model tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow to the stitched placement,
`signoff run --early` on it, the floorplan check and the bad inputs of the
top-layer and overflow checks.

Open:

- The clk tree: 3.746 ns insertion and 1.148 ns skew at the slow corner
  (limits 3.5 and 0.6 ns), and skew over 0.6 ns at every corner, in
  signoff-08 and signoff-12 alike (make clock-check). The cause is the
  global route's detour of clock nets out of the channel between the tx
  and rx table macros, over the macros (cts-05, cts-06, cts-07, DR-41):
  every clk register pin after 3.3 ns lies below clkbuf_3_5_0_clk_tap,
  whose net runs 2,796 um for 517 um of pin half perimeter. Routing the
  clock nets first removed the detours in a trial but met a detailed-route
  fault (DRT-1231); taking them first in the router's order did not help;
  routing the detoured nets again after the full route was refused by the
  router, which routes again only nets whose pins moved. The detour set
  changes with the tree: signoff-13 read 3.919 ns and 1.200 ns. Best
  figure: 3.746 ns and 1.148 ns (signoff-12).
- The clock-gate pin at 192 ps of slew in signoff-12 (DR-49) is mended in
  the flow from 102e37f (signoff-13: worst pin 148 ps, 2 ps under the
  bar), not yet in a release.
- Clock nets moved by the ECO's detailed routes (DR-48): make
  clock-wire-check finds 14 of 6,371 clock nets changed after the
  detailed route in signoff-12. With the hold and the moves of 102e37f no
  clock net changed (signoff-13, 0 of 6,375), but that build failed
  routing, DRC and LVS on the missing patches; the fix (a2c845d) passed
  the routing group in a trial on that route database (eco-07) and awaits
  a clean build.
- The routing item top_layer lists the 46 signal ports and no wire. Each
  port is its bond pad, which the kit draws on TopMetal2, so the item
  cannot pass on a padded chip; tried again with signoff 1.6d on the
  release build, with the same result. The row starts with 'tool:'. The
  limit of Metal1 to Metal5 for signals stays, the ports stay on their bond
  pads, and make top-layer-check stands in: no signal or clock wire or via
  above Metal5 in the final DEF (passes on signoff-08 and signoff-12).
- The release bars: `signoff run --release` fails on the top_layer row
  above and on nothing else (release-02).
- The head of main (a2c845d) has no clean build: a clean `make signoff`
  of it is the next run. No clean build yet has only 'tool:' rows open
  with every own check passing; make clock-check still fails on
  insertion and skew.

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
| `make place` | timing repair, detailed placement and slow-corner timing |
| `make cts` | clock trees, then repair in every mode |
| `make grt` | global route, repair and antenna repair |
| `make grt-hold` | setup repair at the slow corner alone, then hold repair at the fast corner alone |
| `make route` | detailed route with antenna rounds, and extraction |
| `make eco-setup2` | ECO rounds on the routed database: setup at slow, hold at fast, hold at slow, setup at slow again |
| `make eco-hold2` | two more ECO rounds: setup at slow, then hold at fast with the pin-level repair |
| `make final` | fill cells, final database, DEF, netlist and SPEF (from eco_hold2.odb) |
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
