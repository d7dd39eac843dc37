route-01: detailed route and the setup ECO
==========================================

``make eco-setup`` (commit 0e2849d and the working tree after it, the RTL
of 3d76861, 8 threads) routed grt_hold.odb of grt-02 in detail and then ran
the first ECO stage. The router converged in 47 iterations to no marker::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 11017 violations.
    [INFO DRT-0195] Start 46th stubborn tiles iteration.
        Completing 100% with 0 violations.
    stage detailed_route         1253.1 s
    route drc markers: 0
    [INFO ANT-0002] Found 79 net violations.

The route stage of this build ran before the stage's antenna loop was
added, so its 79 antenna nets were repaired in the ECO stage that followed
(the loop is now in both stages). Signal wire is 5.07 m in total (1.18 m on
Metal2, 1.40 m on Metal3, 1.43 m on Metal4, 1.07 m on Metal5, none above),
with 434,542 vias.

Setup at the slow corner, read with the slow corner alone on the extracted
parasitics, was -1.310 ns after routing against -0.069 ns on global-route
parasitics. The worst path ends in the window's read register of lane 2,
where a nor3_1 drives a long wire (2.10 ns for one stage) and a buf_1 after
it adds 1.20 ns. The ECO stage resized 23 cells, added 18 buffers and routed
102 nets again, then needed two rounds of diodes to clear the antenna
rule::

    timing before    func   slow  setup  -1.310 tns   -19.649  hold  -0.333
    eco: 102 nets routed again, 0 of them for new guides
    antenna round 1: 85 nets
    antenna round 2: 7 nets
    antenna round 3: 0 nets
    timing eco_setup func   slow  setup   0.032 tns     0.000  hold  -0.325
    stage eco_setup              1075.2 s

======================================  =========  =========
Figure (slow corner, extracted)         route      eco_setup
======================================  =========  =========
func setup WNS (ns)                     -1.310     +0.032
func setup TNS (ns)                     -19.649    0
hold WNS (ns)                           -0.333     -0.325
router markers                          0          0
antenna nets                            79         0
======================================  =========  =========

The slow corner's hold misses are real: the SRAMs' hold times are longest
there (A_BIST_ADDR, A_ADDR and B_DIN pins of lanes 0 to 2, -0.14 ns), and
one scan data pin misses by -0.36 ns. A later ECO stage repairs setup and
hold at the slow corner together.

Three attempts failed on the way and shaped the ECO script. Extraction in
the ECO session dropped the router's patches and left off-grid wires, on
which the incremental route stopped (DRT-1010): the stage now reads the
previous stage's SPEF. In the fast-corner hold ECO the router then left the
clock trunk nets clk_tap and clknet_trunk_2 open (DRT-0206, pin not
visited), after legalization had moved neighbours without their wires
being removed. Cells that a repair or a diode round leaves alone are now
locked while the new ones are legalized, the whole ECO chain was run again
from route.odb, and nets whose global route guides change are routed again
as well.
