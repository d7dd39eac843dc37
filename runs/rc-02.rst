rc-02: fitted layer RC in the routing stages
============================================

The layer and via values fitted in rc-01 are now set after the platform's
file in every routing stage (fitted_rc in flow/lib/scenes.tcl, values in
the flow settings). The global-route stage, which loads both corners,
uses them at nominal capacitance, the one-corner repairs at the corner's
scale (x1.12 at slow, x0.88 at fast). Placement and the clock tree keep
the platform's values, so the run below starts from cts.odb of signoff-04
and its placement and tree are the same.

Trial from cts.odb of signoff-04 (clean build of 4c0b7e1) through detailed
route, 8 threads, on a machine busy with two other runs. Slow setup WNS
and TNS in ns, func mode:

==========================================  ==================  ==================
Point                                       signoff-04 build    Fitted RC
==========================================  ==================  ==================
Global route, before repair                 -1.360 / -47.12     -1.817 / -127.91
After the global-route repair               -0.129 / -0.477     -0.237 / -1.191
After grt_setup (x1.12 with fitted RC)      -0.046 / -0.119     +0.052 / 0
Routed, nominal extraction                  -0.775 / -26.65     -0.186 / -0.683
Routed, extraction at x1.12                 -1.639 / -216.68    -0.852 / -35.75
Global-route stage time (s)                 2,087               1,277
Detailed route (s)                          2,301               2,648
==========================================  ==================  ==================

The estimates now read worse than the platform's before repair, as the
routed design does, and the gap between the last estimate and the routed
extraction fell from 0.73 to 0.24 ns at nominal capacitance. The router
left 3 markers for the ECO to clear. The slower detailed route is within
what the busy machine explains and was not timed alone.

The run signoff-06 repeats these stages on the new grid of grid-03 and
gives the same global-route figures to the last digit, since the grid
change touches only the top-metal taps.
