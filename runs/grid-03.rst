grid-03: pad tap slots clear of the net's own stripes
=====================================================

The sign-off of signoff-04 left six DRC markers, all at pad taps: four TM1.b
at the south and north VSS taps and two TM2.b at an east VSS tap. The grid
extends every stripe of a net into the zone of its own ring, so a tap's
fingers run across stripes of the same net. The slots between fingers were
spaced evenly across the tap, and one slot had a 4 um VSS stripe inside it
with 0.50 um left on either side, while another ended 0.33 um short of a
stripe. The rules are 1.64 um on TopMetal1 (TM1.b) and 2.00 um on TopMetal2
(TM2.b).

grid.tcl now collects the tap net's own stripes on the strap layer and keeps
every slot at least the layer's spacing away from them. A slot that would
meet a stripe moves to the nearest clear place, the remaining fingers are
evened out, and a part that still has no clear place takes up to two more
fingers before the floorplan stage stops with an error. Fingers stay
between 5 um (two columns of TopVia2 cuts) and 25 um wide. Stripes across
the whole width of a part, such as the ring itself, are not counted. Five
taps changed, the three failing ones and two west taps whose slots touched
a stripe without breaking the rule. Outline, pads, stripes, widths and
pitches are unchanged.

The floorplan check gained an item that finds gaps narrower than the
layer's spacing between grid wires of one net on TopMetal1 and TopMetal2
that no other wire of the net fills. The grid fault target
(``make check-floorplan-grid``) also draws a VDD bar 1 um beside a VDD
TopMetal2 stripe and must fail on it.

The kit's TopMetal rule tables were run on a GDS of the grid alone, written
from each floorplan database with the pads, bond pads and SRAM layouts
(TopMetal1, TopVia2 and TopMetal2 only, ``run_drc.py --table topmetal1
--table topvia2 --table topmetal2``, 8 s each).

============================  =========================  ===============
Item                          Grid of signoff-04         Grid of grid-03
============================  =========================  ===============
Same-net gaps, TopMetal1      4 (VSS, 416.91, 349.10)    0 of 166 wires
Same-net gaps, TopMetal2      1 (VSS, 3366.16, 3211.86)  0 of 93 wires
Kit rules, TM1.b              4                          0
Kit rules, TM2.b              1                          0
Other TM1, TV2 and TM2 rules  0                          0
Grid TopVia2 cuts             39,168                     39,084
Whole floorplan check         2 failed                   0 failed
============================  =========================  ===============

The sign-off listed two TM2.b markers at the east tap and this cut-down
layout shows one there. The difference was not traced, since the full
layout holds fill and routing that the cut-down one does not. The grid's
own vias now sit under fingers at the stripes, and tap cuts beside them are
left out, which removes 84 cuts. The IR drop and the full DRC of this grid
are judged in the next sign-off run.
