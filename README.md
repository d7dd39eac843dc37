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

![Routed chip](runs/tfm_chip_routed.png)

## Status

The first full layout pass reaches a GDS with pad ring, seal ring and fill,
and `make signoff` has run the sign-off command with every group on it,
then the project's own checks (signoff-02). The command's verdict is
SIGNOFF OPEN: 23 checks pass, and routing, drc, lvs, slack, clocks and
electrical fail with every miss on signoff/pending. The design is not
signed off. Of the own checks, clock-check and size-check fail.

The RTL is frozen at commit 3d76861, the last commit that changed rtl/ or
tb/, and coverage is in CI. Later RTL changes need a reason from a report,
a review or a failing test.

The die outline for the next layout pass is 3,720 um square with a core of
3,000.00 x 3,001.32 um. It gives 48% core utilization on the routed design of
final-01, whose cells and macros fill 51.3% of the present 2,903.04 um core
(section 9.1 of the specification).

## Targets and results

The table holds each target of the specification against the latest
measurement, with the run (its record in runs/). Every figure from
final-01 on comes from the layout built at commit beba98d with the RTL of
3d76861, judged in signoff-02 at commit a3f678e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 100 MHz in func and bist, setup at slow 1.08 V 125 C | -0.703 ns at the slow corner with maximum RC, 319 of 20,783 endpoints (TNS -80.6 ns); +0.025 ns in the flow's own ECO with nominal RC | signoff-02, eco-01 |
| Hold | met at every corner | -0.000166 ns on one SRAM data pin at the fast corner, met elsewhere | signoff-02 |
| Size | about 31,000 cells (ceiling 62,000) | 31,256 logic cells in the final netlist | final-01 |
| Memories | 12 SRAM macros | 8 x 2P 1024x32, 4 x 1P 1024x64 | place-01 |
| Core utilization | 48% | 51.3% routed (48.7% placed); outline for 48% derived | final-01 |
| Die | square, 66 pads in the required pinout | 3,622 um square, core 2,903.04 um | place-01 |
| Throughput | at most 66 core cycles an A-scan | 66 (FIGURE ascan_cycles) | signoff-02 |
| Clock tree | clk insertion at most 3.5 ns, skew 0.6 ns | 3.947 ns insertion and 1.026 ns skew at the slow corner, 0.629 ns skew at the typical one, met at the fast one (make clock-check on the sign-off's SPEF) | signoff-02 |
| Clock slew | signoff's clock bars | 327.9 ps against 150 ps on 9 pins at the typical corner, met at slow and fast | signoff-02 |
| Electrical | Liberty and SDC slew and load limits | slew over 1 ns on up to 134 pins (worst the bin macros' BIST_EN, 15.68 ns) and load over 300 fF on up to 35 drivers | signoff-02 |
| Routing | Metal2 to Metal5 for signals, no marker, no open or short | 0 router markers, 0 antenna violations; 1 VDD to VSS short on TopMetal1 at a VSS pad tap; 46 signal ports on their TopMetal2 bond pads | signoff-02 |
| Static IR drop | 1.55% per rail at the virus power | 0.61% VDD (7.33 mV), 0.66% VSS (7.87 mV) | signoff-02 |
| Power | workload virus window | 175.4 mW at the typical corner (macros 96.9 mW, clock 38.0 mW) | signoff-02 |
| DRC | clean, with density | 470 markers: TV2.a 155 and TV2.b 278 where TopMetal2 stripes meet the ring, TM2.b 1, 36 windows under the minimum Metal2 to Metal5 coverage; the kit's extra rules left out | signoff-02 |
| LVS | clean | one VDD to VSS short; ports and devices match | signoff-02 |
| Scan | 8 chains on lnk_data[7:0] and res_data[7:0] | 978 to 979 flops, 6 lockups; shift simulation passes on the final netlist | signoff-02 |
| BIST | all 12 macros | passes on the final netlist (make bist-sim) | signoff-02 |
| Bench | coverage 90%, mutants 85% and 70% | 98.4% lines, 98.3% branches; mutants 93.3% and 85.0% | signoff-02 |
| Logic checks | equivalence, RTL match, structure, crossings, gate simulation | pass on the final netlist | signoff-02 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running 50 um | passes in straps and rings (make tm2-check) | signoff-02 |

The IR maps of signoff-01 are runs/tfm_chip_ir_VDD.png and
runs/tfm_chip_ir_VSS.png (make ir-map), and signoff-02 gave the same
drop. The worst cell is clkbuf_3_1_0_clk_tap_regs on VDD (7.33 mV) and clkbuf_4_13__f_clk_tap_regs on
VSS (7.87 mV), both in the middle column of the core, farthest from the
supply pads.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference
model; the full RTL at WINDOW_DEPTH 64, now frozen; the self-checking bench
with its eleven runs, coverage and mutants; synthesis; the floorplan with
the pad ring, macros and power grid; scan replacement and stitching;
placement; clock trees; global and detailed routing with antenna repair;
one-corner ECO stages; the GDS with seal ring and fill; the hand-off views
(GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC); static IR drop;
the project's scripts on the final netlist. CI runs the model tests,
`signoff run --only lock,design,bench,coverage,mutants`, the flow to the
stitched placement, `signoff run --early` on it and the floorplan check.

Open, each with its row in signoff/pending:

- Setup at the slow corner with maximum RC: -0.703 ns on 319 endpoints,
  worst from the parser's write position into the window's clock gate
  enables, whose launch register sits behind a leaf delay chain. The flow
  times nominal RC and read +0.025 ns; it must repair on the sign-off's
  parasitics next.
- Hold at the fast corner: -0.000166 ns on one SRAM data pin.
- Electrical: slew over 1 ns on up to 134 pins and load over 300 fF on up
  to 35 drivers. The worst is u_core.bist_active at 15.68 ns, one inv_1
  driving the BIST_EN pins of all 12 macros. Case analysis holds it
  constant in func and bist, so the flow's repair never buffered it.
- Clock slew at the typical corner, 327.9 ps against 150 ps on 9 pins, and
  the project's clock check at the slow corner, 3.947 ns insertion and
  1.026 ns skew, all at the leaf delay chain of u_fit.output_bin.
- One VDD to VSS short on TopMetal1 where the south VSS pad's tap to its
  ring covers a VDD stripe (routing and lvs).
- 46 signal ports placed on their bond pads, on TopMetal2, above the
  routing limit of Metal5.
- DRC: 155 TV2.a and 278 TV2.b markers where the TopMetal2 stripes meet
  the core ring, one TM2.b beside a pad tap, and 36 windows of 800 um under
  the minimum Metal2 to Metal5 coverage in the middle column. The kit's
  extra rules, which the sign-off run leaves out as at a release, found
  slot markers (Slt.c) on the 70 um wide pad taps in signoff-01, where two
  of their parts had not ended after 40 minutes.

Open without a row, since the command does not judge them: the project's
clock check (above) and size check, which fails on the routed utilization
(51.3%); the next layout pass takes the 3,720 um outline. The flow's ECO
stages repair on nominal RC and so miss what the sign-off finds with its
12% more capacitance. The typical-corner Liberty view is not written yet.
The clock check passed on estimated parasitics until signoff-01, because it
never found the sign-off's SPEF through the build link; it is fixed.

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
| `make eco-hold` | setup ECO at the slow corner, then hold ECO at the fast corner, on the routed database |
| `make final` | fill cells, final database, DEF, netlist and SPEF |
| `make gds` | stream with seal ring and fill |
| `make views` | hand-off views in build/tfm_chip/views |
| `make signoff` | GDS and views, then `signoff run` with every group and the project's own checks |
| `make ir-map` | static drop maps and worst cells from the last sign-off run |
| `make picture-routed` | runs/tfm_chip_routed.png |
| `make check-floorplan` | the floorplan and scan targets held against the placed design |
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
| clk insertion and skew, clock slew, every corner and mode | `make clock-check` | `make clock-check-slew` |
| TopMetal2 spacing in straps and rings | `make tm2-check` | `make tm2-check-drawn` |
| core utilization and cell count | `make size-check` | `make size-check-bad` |

build/ may be a link to a folder elsewhere; it is never committed.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also needs OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 (standard
library only) and the IHP SG13G2 kit in `$PDK_ROOT` with the
OpenROAD-flow-scripts platform files in `$FLOW_HOME`. ImageMagick's
`convert` shrinks the layout picture.
