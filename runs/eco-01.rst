eco-01: hold ECO at the fast corner, and a slow-corner round left out
=====================================================================

``make eco-slow`` (commit 9d957eb with the eco.tcl and route.mk of the
commit that adds this record, the RTL of 3d76861, 8 threads) ran the hold
ECO at the fast corner alone on eco_setup.odb of route-01, then a third
round of setup and hold repair at the slow corner alone.

The hold stage found 125 endpoints under the 0.05 ns margin, the worst a
scan data pin (u_core.g_lane[3].u_lane.rd_en_reg/SCD, -0.194 ns), and four
hold buffers cleared them all. Two of its attempts had stopped in the
detailed route with the clock trunk nets clk_tap and clknet_trunk_2 open
(DRT-0206, pin not visited), although neither net nor its cells had
changed. The stage now routes every net with a non-default rule again,
with the default rule, and that attempt routed clean::

    timing before   func   fast  setup   1.666 tns     0.000  hold  -0.194 tns    -1.089
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 241 nets routed again, 18 of them for new guides
    antenna round 1: 2 nets
    antenna round 2: 0 nets
    timing eco_hold func   fast  setup   1.666 tns     0.000  hold   0.017 tns     0.000
    stage eco_hold                550.8 s

The slow-corner round then read eco_hold.odb as met at the slow corner
(setup +0.025 ns, hold +0.053 ns, extracted). Its repair_design still found
24 slew, 22 fanout and 11 capacitance violations and inserted 44 buffers,
sized on wire-load estimates (EST-0027), and after the reroute setup read
-0.749 ns (TNS -9.469 ns)::

    timing before   func   slow  setup   0.025 tns     0.000  hold   0.053 tns     0.000
    [INFO RSZ-0038] Inserted 44 buffers in 57 nets.
    timing eco_slow func   slow  setup  -0.749 tns    -9.469  hold   0.053 tns     0.000

==============================  ==========  ==========  ==========
Figure (extracted, one corner)  eco_setup   eco_hold    eco_slow
==============================  ==========  ==========  ==========
slow setup WNS (ns)             +0.032      +0.025      -0.749
slow hold WNS (ns)              -0.325      +0.053      +0.053
fast hold WNS (ns)              -0.194      +0.017      n/a
router markers                  0           0           0
antenna nets                    0           0           0
==============================  ==========  ==========  ==========

The final stage therefore reads eco_hold.odb, and eco-slow stays out of the
chain. The typical corner was not read in these stages. Both one-corner
stages use the platform's extraction rules and the flow's SDC reading, not
the sign-off's own extraction, so the sign-off run is the judge.
