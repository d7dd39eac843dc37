eco-06: ECO detailed routes that hold the clock wires
=====================================================

In signoff-07, signoff-08 and signoff-12 the ECO rounds' detailed routes
ripped up and routed again clock nets beside the markers that they
repaired (26, 14 and 14 clock nets changed between route.odb and
final.odb, make clock-wire-check; DR-48). The router moves any net that it
routes to clear a marker.

Method (flow/lib/scenes.tcl, detail_route and hold_clock_wires)
---------------------------------------------------------------

- Each clock net with a wire gets a copy of it as special boxes (segments
  as STRIPE boxes with their direction, vias at their origin) and is made a
  special net. The detailed router reads a special net's special wires as
  fixed shapes and routes none of it; the global router passes over it.
- The net's own wire is detached for the routes and attached again after
  them: the router's write-back takes the wire off every net whose wire is
  not of type FIXED, special nets included.
- The clock nets' guides are set aside and put back after: with them the
  router stopped with DRT-0218 (guide not connected to the design).
- The stored pin access catalog is cleared, and the router computes pin
  access for every cell anew: with special clock nets and the catalog
  kept, the route finished and the write-back crashed in
  dbITerm::setAccessPoint (signal 11).
- After the last route of the stage the special boxes are taken off, and a
  clock net whose wire is not shape for shape the one that it had stops
  the stage.

Trials
------

Single ECO stages at 8 threads, each against the same stage of the flow
without the hold.

1. eco_hold2 on the eco_setup3 database of signoff-11, every clock wire
   held, from commit 4f6bf49: 6,367 clock nets held (76,937 shapes),
   router markers 69, 16, 10, 0 by iteration, no antenna violation, every
   clock wire unchanged; hold +0.017 ns at the fast corner on the flow's
   extraction (+0.028 ns in signoff-11's own stage), 1,378 hold cells,
   stage 348 s (346 s).
2. eco_setup of a clean make signoff of 4f6bf49, stopped in this stage,
   and the same stage again on its route.odb, which is byte for byte that
   of signoff-12 (MD5 505ad3617d8e56c7c5a41131fda6d21f), every clock wire
   held. Two faults:

   - The router ended its first route with 2 markers that it could not
     clear in the remaining iterations, shorts on Metal2 between the held
     u_core.u_window.g_read[1].read_clk and net18977, whose cell the round
     had changed: a clock wire covered its pin.
   - The antenna repair between routes took the wires off 41 clock nets
     (io_ring_clk, ring_domain_clk, leaf and copy nets), which the next
     route then routed as its own.

   A second route with the clock nets free, after the held one, stopped
   with DRT-0218 on the clock nets, and a second antenna repair crashed
   the global router (FastRouteCore::clear): both routers keep their own
   copy of the design between calls of a session, so a net may not change
   between special and plain within a stage.
3. eco_setup on that route.odb with the method of commit 6ff3ef7 (setting
   on): the
   clock nets with a Metal1 or Metal2 shape within 1 um of a cell that the
   round changed are left to the router (45 nets beside 145 changed
   cells), the other 6,322 are held once for all routes and antenna
   repairs of the stage, and the antenna repair runs with every placed
   cell locked.

==============================  ====================  ====================
Figure                          signoff-12 eco_setup  trial 3
==============================  ====================  ====================
clock nets held                 none                  6,322 (75,763 shapes)
router markers after the route  0                     0
antenna rounds                  3 (40 and 1 diodes)   2 (49 diodes)
clock nets changed since route  11                    3
setup WNS, slow, flow's RC      -0.124 ns             -0.088 ns
hold WNS, slow                  -0.168 ns             -0.160 ns
clk insertion, slow, max        4.288 ns              4.289 ns
hold cells, slow delay          1,268, 870.584 ns     1,268, 870.579 ns
slew and load misses            0                     0
stage time                      823.2 s               676.4 s
==============================  ====================  ====================

The clock nets changed since the route are counted by
scripts/clock_wires.py (make clock-wire-check) between route.odb and each
stage's database; the three of trial 3 are among the 45 left to the
router. The stage's insertion line is the flow's estimate with the
stage's own extraction, not make clock-check.

4. The five later ECO stages, chained on trial 3's eco_setup database,
   same code and setting, one stage after another at 8 threads (not a
   make run, and no final, GDS or sign-off run after it):

================  =========================  ==========================  ==========
Stage             clock nets left / changed  func, trial 4               func, flow
                  cells; markers; antenna    (signoff-12's stage in the
                  rounds                     last column)
================  =========================  ==========================  ==========
eco_setup         45 / 145; 0; 2             setup -0.088 slow           -0.124
eco_hold          16 / 98; 0; 2              hold -0.118 fast            -0.125
eco_hold_slow     0 / 2; 0; 2                setup -0.085 slow           -0.124
eco_setup2        4 / 18; 0; 2               setup +0.128 slow, 1 load   -0.030, 1
                                             over                        load over
eco_setup3        5 / 10; 0; 2               setup +0.116 slow           +0.116
eco_hold2         6 / 14; 0; 2               hold +0.030 fast            +0.028
================  =========================  ==========================  ==========

Clock nets changed since route.odb (scripts/clock_wires.py on each
stage's database): 3, 6, 6, 6, 7 and 9 after the six stages, against 14
in signoff-12's final database. eco_hold2 mended four hold pins (rx0's
A_BM[0] and tx0's A_BM[61] to A_BM[63]) where the flow's round mended one;
it ends with 1,382 hold cells and no slew or load miss. The stages took
496 to 676 s each (308 to 823 s in signoff-12).

Status: the method is in the flow behind eco_hold_clock_wires in
flow/tfm_chip/setup.tcl, which is 0, so the flow of the release (signoff-12)
is unchanged. With it, the chain keeps all but 9 of 6,371 clock wires as
the detailed route left them: the nets that it leaves to the router
beside the changed cells are the ones that change, so make
clock-wire-check would still fail. A full make signoff with it on has not
run. New signal wires may run
beside a held clock wire at the layer's minimum spacing: the router checks
them against the special boxes with the default rules.
