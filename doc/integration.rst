###############################
Darbhanga-TFM integration notes
###############################

1. Chip
=======

Darbhanga-TFM is one IHP SG13G2 die with its own pad ring, seal ring and fill.
It takes A-scans and delay tables on a 24-bit source-synchronous link, returns
result bytes on an 8-bit port with a forwarded clock, and is configured and
tested through a register ring. These notes give what the board and the chip
integration provide around it.

2. Pinout
=========

The die is 3,720 µm square around a core of 3,000.00 × 3,001.32 µm (specification,
section 9.1). It has 66 pads, 46 for signals and 20 for supplies. The pinout is
the previous part's, so boards carry over. The pads of each edge are listed
below in order, the north and south edges from west to east and the east and
west edges from south to north.

=====  ======================================================================  =====
Edge   Pads in order                                                           Count
=====  ======================================================================  =====
North  lnk_clk at the north-west corner, lnk_sof, lnk_valid, lnk_data[11] to   20
       lnk_data[23] over the west half, then VDD, VSS, IOVDD and IOVSS over
       the east column
West   VDD, VSS, IOVDD, IOVSS, VDD and VSS on the lower half, then             17
       lnk_data[0] to lnk_data[10] on the upper half
South  VSS, VDD, IOVSS and IOVDD under the west column, then ring_clk,         20
       ring_load, ring_in, ring_out, res_data[7] to res_data[0], res_sof,
       res_valid, res_clk, and clk at the south-east end
East   rst_n, test_mode and scan_en by the south-east corner, then VDD, VSS,   9
       IOVDD, IOVSS, VDD and VSS
=====  ======================================================================  =====

The pad positions along each edge are given in the specification, section 9.2,
and in the pad map of the hand-off views.

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. The outputs are
timed into a board load of 10 pF.

3. Supplies
===========

The supply pads are listed below.

======  =====  =======  ==========================================
Net     Pads   Nominal  Edges
======  =====  =======  ==========================================
VDD     6      1.2 V    one north, one south, two east, two west
VSS     6      0 V      one north, one south, two east, two west
IOVDD   4      3.3 V    one on each edge
IOVSS   4      0 V      one on each edge
======  =====  =======  ==========================================

The core grid is fed only from the twelve core supply pads, and its static IR
drop is signed off with all of them carrying current, so every VDD and VSS pad
must be bonded. The core draws an estimated 150 mW (125 mA at 1.2 V) under the
power virus of the specification, section 11.3.

4. Clocks
=========

The clocks and their sources are as follows. clk, lnk_clk and ring_clk are
mutually asynchronous, and all of them must run whenever rst_n is low or a
soft reset is set. Outside test mode clk and lnk_clk run at all times, and
ring_clk may stop between its edges.

========  ===  ==========  ===================================================
Clock     Dir  Frequency   Source
========  ===  ==========  ===================================================
clk       in   100 MHz     the front end's own board oscillator (sample clock)
lnk_clk   in   100 MHz     forwarded by the acquisition board with the link
                           words, within 1,000 ppm of clk
ring_clk  in   10 MHz      the board controller that masters the ring
res_clk   out  50 MHz      clk / 2, forwarded with the result bytes
========  ===  ==========  ===================================================

5. Resets
=========

The resets and their minimum lengths are given below (specification, sections
2.4 and 2.5).

==========  ====================  =================================================
Reset       Source                Minimum length
==========  ====================  =================================================
rst_n       pad, active low       low for 400 ns (4 ring_clk cycles)
core_reset  ring, bit 0           set for 2 ring_clk cycles
link_reset  ring, bit 1           set for 2 ring_clk cycles, and 3 when it is made
                                  alone by two ring updates
==========  ====================  =================================================

rst_n is asynchronous, with an input delay of 0 to 4 ns against clk. A soft
reset set and cleared by two full ring accesses lasts 65 ring_clk cycles
(6.5 µs). A link word in the first two lnk_clk cycles after rst_n rises may be
ignored. After rst_n or core_reset the board loads the delay table again.
res_clk is low while rst_n is low and runs through a core_reset.

6. Board rules
==============

The specification, section 3.2, gives the board rules with their reasons.
Counted in link cycles from link cycle 0, the first lnk_clk cycle after all
resets have ended, they are as follows.

===============================================================  ==============
Rule                                                             Link cycles
===============================================================  ==============
first table frame after rst_n or core_reset                      from 0
first A-scan after rst_n or core_reset                           at least 1,100
start of an A-scan to the start of the next                      at least 66
last word of a complete A-scan to a table frame                  at least 256
last word of a tile-ending frame to the next A-scan or tile end  at least 4,400
table load between tiles (32 frames of 258 words)                8,256
full-rate tile, table and A-scans                                about 76,100
===============================================================  ==============

7. Register ring and daisy chaining
===================================

Every device on the ring adds a 64-bit shift register. The board's ring output
drives ring_in of the first device, each ring_out drives ring_in of the next,
and ring_out of the last device returns to the board. All devices share
ring_clk and ring_load. An access to N devices shifts 64 × N bits, least
significant first, and then raises ring_load for one edge, which updates and
captures in every device at once. The word for the last device is sent first,
and its capture word is the first to come back.

An update takes bits 15:0 of the shift register, so the board always shifts
the full 64 × N bits before ring_load (interface description, section 4.1). A
device that is to keep its configuration gets its current configuration again.
Each device launches ring_out from a register and samples ring_in at the rising
edge of ring_clk. ring_in must change between 0 and 40 ns after the ring_clk
edge at its pin, and the ring_out delay of the previous device, the trace and
the ring_clk skew between the two devices count against that window.

8. Test mode and scan
=====================

The test pins are listed below. On the board test_mode and scan_en are tied
low.

=============  ==================================================================
Pin            Use in scan test
=============  ==================================================================
test_mode      1, static
scan_en        1 to shift the chains, and the clock gates' test enable
clk            shift clock, 20 MHz
rst_n          resets every domain directly
lnk_data[7:0]  scan_in[7:0], taken on the core side of the pads
res_data[7:0]  scan_out[7:0], through a mux that test_mode selects
=============  ==================================================================

The eight chains hold 978 or 979 flops each, 7,829 in all (run place-02).
Chain i runs from lnk_data[i] to res_data[i], and a bit shifted in leaves
exactly the chain's length of clk cycles later. The six lockup latches where
chains pass between clock domains add no shift cycle. While test_mode is 1
every domain runs on clk, res_clk carries clk, res_data carries the chain
outputs, and the soft resets and the BIST request are held off. The tester
drives inputs and strobes outputs 1.0 to 10.0 ns after the rising edge of clk.

9. Memory BIST through the ring
===============================

A BIST run tests all 12 macros and is started and read through the ring as
follows.

1. Wait until the last result tile has left, because BIST wipes the bins and
   the table. Frames sent during the run are dropped with bist_drop.
2. With core_reset at 0, write the configuration with bist_start at 1 after an
   update that had it at 0.
3. Poll with full accesses. bist_busy (capture bit 33) is set from the request,
   and bist_done (bit 32) is set when the run has finished. March C- takes
   10,240 clk cycles (102.4 µs) once the datapath has drained, about 16
   accesses at 6.5 µs each.
4. Read bist_fail (bits 45:34, one per macro as in the interface description,
   section 4.3) while bist_done is 1. The run passes when every bit is 0.
5. Write bist_start back to 0, with status_clear at 1 to clear bist_drop and
   tile_abandoned.
6. Load the delay table again. When tile_abandoned was set, the next result
   tile is all zero, and the board discards it.

10. Hand-off views
==================

The views of the chip are written from the final database of a release build
into build/tfm_chip/handoff. ``make views`` writes the design views.
``make handoff`` writes them, adds the IR report and the power-virus activity
of the sign-off run, checks the folder with ``scripts/handoff_check.py`` and
lists it. It runs after ``make signoff``, which writes the IR report, and it
fails when a view is missing, empty or fails its check. Nothing in the folder
is committed.

The views, the target that writes each of them and the checks that the
target makes are listed below. Every check of a view runs on each call of its
target.

=================  =======  ===========================  ==============================================
View               Target   File                         Checked
=================  =======  ===========================  ==============================================
GDS                views    tfm_chip.gds                 the copy of build/tfm_chip/final.gds that
                                                         sign-off runs DRC and LVS on, opening with a
                                                         HEADER record and closing with ENDLIB
Netlist            views    tfm_chip.v                   module tfm_chip without any core fill cell
Power netlist      views    tfm_chip_pg.v                the instances of tfm_chip.v and the ports
                                                         VDD, VSS, IOVDD and IOVSS. Every instance but
                                                         the bond pads is on a power and a ground net,
                                                         and every supply pin is on a supply net.
LEF abstract       views    tfm_chip.lef                 one pin for each port of the power netlist,
                                                         whose shapes are exactly the bond pads of the
                                                         pad map
Liberty            views    tfm_chip_slow.lib,           library name and nom_voltage of the corner,
                            tfm_chip_typ.lib,            and one pin for each port. The delay of
                            tfm_chip_fast.lib            every rising-edge clock-to-output arc at the
                                                         smallest load falls from slow to typical to
                                                         fast.
SPEF               views    tfm_chip_slow.spef,          capacitance unit of the corner (1.12, 1 and
                            tfm_chip_typ.spef,           0.88 pF)
                            tfm_chip_fast.spef
SPEF               handoff  as above                     the same lines as sign-off's extraction of
                                                         that corner, apart from the date
SDC                views    tfm_chip_func.sdc,           the clocks that constraints/MODE.sdc
                            tfm_chip_bist.sdc,           creates, each of them propagated
                            tfm_chip_shift.sdc
Pad map            views    tfm_chip_pads.csv            66 pads, no pad or bond pad twice, and each
                                                         signal port on exactly one pad. Each bond pad
                                                         lies outside its I/O cell towards its edge.
IR report          handoff  tfm_chip_ir_report.txt,      present and not empty, and the maps are PNG
                            tfm_chip_ir_VDD.png,         files. The figures in the report are not
                            tfm_chip_ir_VSS.png          checked here.
Virus activity     handoff  tfm_chip_virus_activity.tcl  every pin line read, followed by the loop
                                                         that applies them
Power window       handoff  tfm_chip_virus_window.txt    start before end
=================  =======  ===========================  ==============================================

``make handoff-check-bad`` runs the check on a copy of the folder with a pad
map one pad short, an empty LEF file, and the slow SPEF and Liberty in place
of the fast ones, and passes only when the check fails on each of them.
On the signoff-06 layout the check of ``make handoff`` passed on all 19
files, and ``make handoff-check-bad`` passed. On the release build
(signoff-08, release 1.0) ``make handoff`` wrote the 19 views and its check
passed on all of them. That run named the IR report's path on the command
line, since at commit 5813cd8 the hand-off's variable for it had the name of
the IR report command of ``make ir-report`` and took its value; the variable
is HANDOFF_IR since. On the build of release 1.1 (signoff-12, commit 7353031)
``make handoff`` wrote the 19 views, with the IR report of its make signoff
and without a path on the command line, and its check passed on all of them.
On the build of signoff-15 it wrote the 19 views again, with that run's IR
report, and its check passed on all of them.

The synthesized netlist of ``make synth`` and the placed database of
``make place`` are intermediate views and are not handed over.

10.1 Netlists, abstract and pad map
-----------------------------------

Both netlists are written from the final database without the core fill
cells. The I/O fillers, corner cells and bond pads stay in both, so that the
power-aware netlist also carries the supply connections of the pad ring. The
LEF abstract is written by ``write_abstract_lef``. Each signal port has one
pin on its bond pad, and each supply net has one pin with a shape on every
bond pad of that net.

Each pad is named by its I/O cell instance, and its bond pad is the instance
``IO_BOND_`` followed by that name. The pad map has the columns below, with
lengths in µm from the die origin at the south-west corner. Its rows run
around the die in the order N, E, S, W, west to east on the north and south
edges and south to north on the east and west edges.

====================  ======================================================
Column                Content
====================  ======================================================
pad                   I/O cell instance
cell                  I/O cell master
net                   port for a signal pad, supply net for a supply pad
edge                  N, E, S or W, the die edge nearest to the I/O cell
x_um, y_um            centre of the I/O cell
orientation           orientation of the I/O cell
bond_pad              bond pad instance
bond_x_um, bond_y_um  centre of the bond pad
====================  ======================================================

10.2 Timing views
-----------------

Sign-off times each corner on the extraction of the final layout with every
capacitance scaled for the corner (maximum RC at slow, minimum RC at fast), and
keeps the result in build/signoff/tfm_chip/parasitics. These files are the
reference, because setup and hold were signed off on them. The SPEF of each
corner is written from build/tfm_chip/final.spef with its capacitance unit
multiplied by the corner's factor (rc_scale in the flow settings, as the
routed ECO rounds read it), so that ``make views`` also serves a build that
has not been signed off, and ``make handoff`` fails unless it matches
sign-off's file of that corner line for line.

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session
of its own, which loads only that corner's libraries, the func constraints
with propagated clocks and that corner's SPEF. With several corners in one
session the fast model takes the slow delays. The models carry no timing arcs
on res_data, res_sof and res_valid. Their launch clock res_clk_div is
generated inside the chip, and the model writer relates outputs only to
clocks that enter on a port, so the result port is timed from the SDC output
delays against res_clk.

The SDC of each mode is written by ``write_sdc`` in a session of its own,
from constraints/MODE.sdc with propagated clocks as sign-off reads it. The
files are not copied, because they source constraints/mission.tcl and test a
flow variable. Times are in ns and capacitances in pF, the units of the kit's
Liberty. The three SDC files of the signoff-06 layout were compared once with
the constraints that sign-off's timing run wrote for each mode. They differ
only in the 10 pF board load, which sign-off writes in fF.

10.3 IR report and power virus
------------------------------

The IR report is build/checks/ir_report.txt of ``make ir-report``, with the
drop maps build/tfm_chip/ir_VDD.png and ir_VSS.png of ``make ir-map``.
tfm_chip_virus_activity.tcl is the activity file of the sign-off run. It
holds, for each pin and port, the toggle rate in transitions per second and
the fraction of time high, from the workload run of the testbench
(``+test=workload``) over the power window. tfm_chip_virus_window.txt gives
that run's test, the window start and end in ns (from_ns, to_ns) and the
plusargs of the run, as read from the sign-off run's command line.

10.4 Not checked
----------------

The folder check does not repeat sign-off. DRC and LVS of the GDS, the timing
of the netlist with each SPEF and the IR drop are sign-off's results. The
Liberty models were not compared with flat timing of the netlist, the
obstructions of the LEF abstract were not checked, and the power-aware netlist
has not been simulated or compared by LVS.
