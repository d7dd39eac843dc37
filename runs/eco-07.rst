eco-07: changed cells moved off the held clock wires
====================================================

eco-06 held the clock wires in the ECO's detailed routes, but left to the
router every clock net with a Metal1 or Metal2 shape within 1 um of a cell
that the round changed, since a held clock wire over such a cell's pin had
left markers that the router could not clear. Those nets were the ones
that changed: 9 of 6,371 after the six rounds of eco-06 trial 4. On that
trial's final database each of the 9 had one to six new or resized cells
(hold delay cells, fanout and wire buffers) inside its pin box, and none of
its own sinks had changed.

Method (clear_clock_wires in flow/lib/scenes.tcl, called by
flow/lib/eco.tcl after the round's legalization)
-----------------------------------------------------------------------

- The clock nets' Metal1 and Metal2 shapes, and vias from them, are put in
  20 um bins.
- Each cell that the round added, moved or resized with such a shape
  within clock_hold_margin (1 um) moves to the nearest free place within
  clock_clear_reach (20 um) in its own row or the rows within that reach,
  in the row's orientation, where no such shape is within the margin. A
  place is free where no other cell's box overlaps it; check_placement
  then checks the result.
- A cell with no such place stays, and only the clock nets beside those
  cells are left to the router.

Trial
-----

The six ECO rounds of commit 102e37f's flow on signoff-12's route.odb (MD5
505ad3617d8e56c7c5a41131fda6d21f), one stage after another at 8 threads,
beside other runs (not a make run; no final stage or sign-off after it).
make clock-wire-check's script (scripts/clock_wires.py) compared each
stage's database with route.odb.

==============  ==============  ==============  ===========  =============
Stage           Changed cells,  Clock nets      Clock nets   Router markers
                moved, stay     left to the     changed      after each
                                router                       route
==============  ==============  ==============  ===========  =============
eco_setup       145, 36, 2      3               0            0
eco_hold        100, 19, 0      0               0            0
eco_hold_slow   2, 0, 0         0               0            0
eco_setup2      31, 9, 0        0               0            0
eco_setup3      10, 5, 0        0               0            0
eco_hold2       7, 2, 0         0               0            0
==============  ==============  ==============  ===========  =============

eco-06 trial 4 left 45, 16, 0, 4, 5 and 6 clock nets to the router and
ended with 9 changed; signoff-12 changed 14.

The round's own timing (func; slow stages at the sign-off's capacitance
scale on the flow's extraction):

==============  =====================  =====================  =====================
Stage           signoff-12             eco-06 trial 4         eco-07
==============  =====================  =====================  =====================
eco_setup       setup -0.124           setup -0.088           setup -0.094
eco_hold        hold -0.125 (fast)     hold -0.118 (fast)     hold -0.119 (fast)
eco_hold_slow   setup -0.124           setup -0.085           setup -0.088
eco_setup2      setup -0.030           setup +0.128           setup +0.122
eco_setup3      setup +0.116           setup +0.116           setup -0.162
eco_hold2       hold +0.028 (fast)     hold +0.030 (fast)     hold +0.018 (fast)
==============  =====================  =====================  =====================

eco_setup3 went from +0.359 ns on its repair's global-route estimates to
-0.162 ns once routed, on two bits of the window read bus
(u_window.g_read[3].registered[9] and [5], -0.162 and -0.117 ns). The
round routed 3,836 nets again, 3,817 of them for new guides of the
incremental global route, as in signoff-12's round (3,820); the read bus's
routed load is the one that the estimates miss (DR-35, DR-36). Which of
the round's five moved cells, if any, took part was not traced. The
stages took 329 to 732 s each.

In the flow from commit 102e37f, with the tree-stage gate buffers of
cts-07. The full build of that commit, signoff-13, changed no clock net
(make clock-wire-check passes), but failed routing, DRC and LVS on 22
markers between held clock nets and the rounds' signal wires.

The router's patches
--------------------

The 22 markers of signoff-13 (2 shorts on Metal3, 19 spacing errors on
Metal2 and 1 on Metal4) each lie on or 50 to 85 nm from a minimum-area
patch of the clock net, a RECT entry of its wire. The hold copied each
clock wire with the wire path iterator, which passes over these entries,
so the router did not see the 11,209 patches of 4,529 clock nets and
routed signal wires into them; its own check, against the shapes that it
held, found nothing. Commit a2c845d decodes the patches (wire_patches in
flow/lib/scenes.tcl) and holds them with the wire, and the clock-shape
bins of clear_clock_wires and clock_nets_near take them too.

Trial of the fix: eco_setup of commit a2c845d on signoff-13's route.odb
(8 threads, beside signoff-13's sign-off run). It held 6,371 clock nets
with 88,324 shapes, 11,209 of them patches, moved 37 of 149 changed cells,
left no clock net to the router, routed to 0 markers with 2 antenna rounds
and ended at setup +0.130 ns (signoff-13's own eco_setup: +0.129 ns). A
trial script (not kept) counted the signal wire segments that come within
0.21 um of a clock patch on the same layer, a coarse box test that is no
DRC: 34 on signoff-13's eco_setup.odb, 0 on the trial's, and 2 on
route.odb, the first detailed route's own result, where the router's
check had found none.

The five later rounds and the final stage followed on that trial's
eco_setup database, one stage after another at 8 threads (not a make run;
the GDS, the DRC and LVS groups and the project's checks did not run on it):

==============  ===================  ==========================  =========
Stage           Changed, moved,      Round's own figure (func)   Time (s)
                stay
==============  ===================  ==========================  =========
eco_setup       149, 37, 0           setup +0.130 (slow)         762
eco_hold        107, 22, 0           hold +0.011 (fast)          666
eco_hold_slow   2, 0, 0              setup +0.129 (slow)         681
eco_setup2      11, 1, 0             setup +0.346 (slow)         370
eco_setup3      0, 0, 0              setup +0.367 (slow)         376
eco_hold2       25, 2, 0             hold +0.020 (fast)          640
==============  ===================  ==========================  =========

Every route ended with 0 markers, no clock net changed after any stage
(0 of 6,375 against route.odb, make clock-wire-check's script, also on
the final database), and the coarse test above found no signal segment
near a clock patch on the final database (33 on signoff-13's). ``signoff
run signoff/tfm_chip.toml --only routing`` on the trial's final database
(in the trial's copy of the checkout, -j 8, 235 s): OPEN, 5 of 6 items
pass; the only failing item is the top_layer row that signoff/pending
lists as a 'tool:' row (the 46 bond-pad ports), as in signoff-12. A clean
build of a2c845d has not run.
