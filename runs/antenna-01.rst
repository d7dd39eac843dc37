antenna-01: SRAM diodes on the first build of their flow
========================================================

The SRAM abstracts give each pin's gate area but not the wire inside the
macro that joins it, so check_antennas and repair_antennas cannot judge a
net into or out of a macro. Commit 22e495b places an sg13g2_antennanp at
every macro input and beside every gate that a macro output drives
(specification section 9.5) and adds two checks: ``make diode-check`` on
the database and ``make antenna-strict``, the kit's antenna deck with each
diode or driver counted only from the layer that joins it to the gate, on
a GDS that holds the macros' own layout.

Build
-----

``make gds THREADS=8`` from a clean build folder, on the flow files of
commit 22e495b (synthesis and floorplan began on cd23fbd, whose files for
those stages are the same), from 20:28 UTC on 2026-12-27, with one
difference: the place stage ran with diode_pin_reach at 50 µm, and the
setting was raised to 60 µm before the clock-tree stage. At the place
stage the reach decides whether a pin shares a diode already placed on
its net, so the same stage with 60 µm places 3,082 diodes at macro inputs
instead of 3,193 (a side run on the same dft.odb). The stages from cts on
ran with 60 µm. The diodes were placed as follows::

    place   diodes: 3193 at macro inputs, 512 at gates driven by macro outputs
    grt     diodes: 184 at macro inputs, 54 at gates driven by macro outputs

Of the grt stage's 184, 40 are the macro clock pins and the others pins
with no diode within 60 µm after the clock-tree stage's repair and
legalization. The global
route had no overflow. The detailed route took 78 minutes with three
antenna rounds (58, 3 and 0 nets) and left one router marker::

    timing route    func   slow  setup  -0.512 tns    -0.512  hold   0.073
    route drc markers: 1

Strict antenna check on the detailed route
------------------------------------------

The route database was written as DEF and streamed with the cells' and
macros' layouts (flow/lib/gds.py, no seal ring or fill, which join no
gate), and ``scripts/antenna_strict.sh`` ran on it at 4 threads in 22
minutes with route.odb for the cell names::

    listed  1951.845 1528.140  Metal2  200.9  u_core.u_window.g_buffer[1].g_sample[33].u_clock_gate.u_cell_copy_6
    listed  1826.245 1446.615  Metal4  200.3  scan_lockup_2
    listed  2442.405 2403.060  Metal4  200.0  u_core.g_lane[3].u_lane.u_hit_clock_gate.u_cell_copy_5
    antenna-strict: 6 gates with a metal ratio of 200 or more, 0 above 220, 0 other markers
    antenna-strict: PASS

No marker lies in a macro or on a macro net. The three listed cells (two
gates each) are standard-cell nets at 200.0 to 200.9, within the 220 that
may stand in this count.

Diode check on the detailed route
---------------------------------

``make diode-check`` with DIODE_DB on route.odb fails with 265 misses::

    diode-check: 3672 macro inputs (worst diode 59.9 um, reach 60), 512 gates
    on macro outputs (worst 19.9 um, reach 20), 265 misses

=====================================================  =====
Miss                                                   Count
=====================================================  =====
macro input, nearest diode 60 to 80 µm away            123
macro input, 80 to 120 µm                              84
macro input, over 120 µm                               22
macro input, no diode on the net                       13
gate on a macro output, 20 to 37 µm                    23
=====================================================  =====

Most are at the table macros (136 of 242 inputs), whose pins face the
crowded centre channel. The full legalizations of the grt stage (after
repair_design and after hold repair) move diodes that were placed beside
their pins, and the 13 without a diode are pins behind a hold or repair
buffer added after the grt stage's diodes. The last ECO round, eco_ties,
adds a diode for each such pin before the final database; this run had
not reached it when this record was written. The strict check above
passes in spite of the misses. A Metal2 wire 0.2 µm wide and 120 µm long
adds about 120 to the ratio of a macro input (gate area 0.20 µm²).

A side run from the same dft.odb made every diode FIRM once legalized
(in the place stage and after the grt stage's diodes), so that later
legalizations could not move them (with the 60 µm reach in place, so
3,082 pin diodes there). At the end of its grt stage the check
still found 201 misses (12 pins without a diode, most others 60 to 80 µm),
and slow setup read -2.792 ns (TNS -153.4 ns) against -0.116 ns in this
build, so the change was not taken into the flow.

With DIODE_FAULT=drop the check takes the diodes off A_DIN[16] of lane 0's
I bank and reports 266 misses, that pin among them with no diode (exit 1).
``make antenna-strict-bad`` fails on the bare wire (331.3 on Metal2) and on
the diode joined only through Metal3, and passes with the diode joined on
Metal2. The kit's own deck passes the Metal3 case.

Not done
--------

The build's ECO rounds ran slower than those of signoff-14: eco_setup took
38 minutes (4,106 nets routed again, and three detailed routes for
antenna rounds of 14, 1 and 0 nets) and ended at
-0.265 ns of slow setup (TNS -2.535 ns), against +0.157 ns in signoff-14.
Neither the final database nor its GDS existed when this record was
written, so there is no sign-off run, no ``make diode-check`` and no
``make antenna-strict`` on a final layout of the diode flow yet. The
layout of signoff-15 was built before the diodes and has not been run
through the strict check here.
