eco-03: changed nets estimated on global routes in the routed ECO
=================================================================

In signoff-04 the eco_setup stage reported +0.056 ns at the end of its
repair and -1.021 ns on its own routed extraction, and the sign-off read
-1.0458 ns. A probe stopped the stage after its repair and timed the worst
routed path, rd_index[0] of lane 3 to g_read[3].registered[20], as the
repair saw it. The same cells drove much smaller loads there than once
routed:

=====================  =====================  ==================
Driver                 Load in repair (fF)    Load routed (fF)
=====================  =====================  ==================
fanout22219/X (buf_1)  136                    312
place11882/X (buf_1)   294                    281
place13948/X (buf_4)   126                    174
wire22264/X (buf_8)    212                    297
=====================  =====================  ==================

fanout22219 and wire22264 were inserted by the stage's own repair_design,
so their nets had no extraction and were timed on Steiner estimates, which
put the window read bus at less than half of its routed load. The repair
therefore counted the path as met and left buf_1 cells on 300 fF.

eco.tcl now starts the incremental global route before a setup repair and
estimates on global routes, with the fitted layer RC of rc-01 at the
corner's capacitance, before it reads the extraction. Changed nets are
then timed on their global routes. A route restored from the guides can
miss a pin that the detailed router reached outside them (EST-0026), and
the repair stops on such a net (RSZ-0074), so those nets (1 to 6 a round)
keep their wires and are held out of the repair. Routing them again in the
session completed their routes but left the estimator inconsistent
(EST-0104). Hold rounds keep placement estimates. Every round routes
globally with reduced layer adjustments (0.30, 0.20, 0.05 and 0.05 on
Metal2 to Metal5), since it adds only its changed nets to a design whose
guides already fill the reduced capacity.

All trials ran on route.odb of signoff-04 (clean build of 4c0b7e1), 8
threads, slow setup at capacitance x1.12 and fast hold at x0.88, each
figure from the stage's own routed extraction.

=====================================  =================  =========  ==========  ========
Stage                                  Slow WNS / TNS     Fast hold  Slew / cap  Time (s)
=====================================  =================  =========  ==========  ========
route.odb, input                       -1.639 / -216.68   n/a        n/a         n/a
eco_setup of signoff-04                -1.021 / -6.654    n/a        1 / 5       1,098
eco_setup, global-route estimates      -0.130 / -0.226    n/a        0 / 0       866
same, reduced adjustments              -0.210 / -0.338    n/a        1 / 0       1,237
eco_hold of signoff-04                 n/a                -0.046     0 / 0       511
eco_hold after the reduced-adjustment  n/a                +0.015     0 / 0       714
setup round
=====================================  =================  =========  ==========  ========

With the full adjustments the setup round's incremental route moved 4,539
other nets onto new guides, and the hold round after it ended congested
(GRT-0115), so the detailed router refused its guides (DRT-0352) after the
first antenna round. The reduced adjustments left the setup round's count
unchanged (4,539 nets on new guides, 5,032 routed again) but the hold round
then routed 467 nets, 5 of them on new guides, with no congestion. Why
the setup round moves so many nets was not traced.

The congestion report that the stages count is not written by an
incremental route that ends congested, so the stage's overflow line read 0
in the failed round. The detailed router's own refusal stopped the stage.

In the build of signoff-06 (the fitted-RC route, at the sign-off's scale)
the first setup round read -0.345 ns routed, the fast hold round after it
cost 0.32 ns of slow setup (-0.662 ns), and a slow hold round that upsized
two drivers first stopped on EST-0104. A second setup round on the first
one's database read +0.085 ns (TNS 0, no slew or load miss). The chain is
therefore setup, hold at fast, hold at slow without upsizing, and setup
again (eco_setup, eco_hold, eco_hold_slow, eco_setup2), and the final
stage reads the last.
