signoff-16: first layout with the SRAM antenna diodes
=====================================================

The build of antenna-01 went on through the ECO rounds, the final stage
and the GDS. eco_setup3 stopped once in repair_design on RSZ-0074 (net
net15576, a route restored from the guides that misses one of its eight
pins); with commit 6313322, which holds such a net out of the repair,
the stage was run again from eco_setup2 and the rest of ``make gds
THREADS=8`` went through. The earlier ECO stages were not run again,
since the change acts only where that error is met. So the layout is not
a clean build of one commit: the place stage ran with a diode reach of
50 µm (antenna-01), the ECO stages from eco_setup3 on with the flow of
6313322, and the earlier stages with that of 22e495b.

The command ran as make signoff's first step (``make signoff-run
SIGNOFF_ARGS=--record``, commit d142a4a, from 01:47 UTC on 2026-12-28), and
the project's checks ran beside it as their own make targets at 4
threads rather than after it, to save time.

ECO rounds
----------

=============  ====================  ==================  ========
Stage          Setup, slow (ns)      Hold (ns)           Time (s)
=============  ====================  ==================  ========
route          -0.512                -1.954 (fast)       4,779
eco_setup      -0.265                -0.085 (slow)       2,268
eco_hold       +1.990 (fast)         -0.007 (fast)       1,108
eco_hold_slow  -0.265                +0.171 (slow)       563
eco_setup2     +0.027                +0.171 (slow)       1,102
eco_setup3     +0.096                +0.171 (slow)       1,255
eco_hold2      +1.990 (fast)         +0.032 (fast)       544
eco_ties       +0.092                +0.161 (slow)       1,026
=============  ====================  ==================  ========

These are the flow's own figures on its nominal extraction, one corner a
session. eco_ties moved 265 tie cells and added diodes where a repair had
left a macro pin without one within reach::

    ties: 265 tie cells farther than 50 um from a load moved to their loads
    diodes: 139 at macro inputs, 23 at gates driven by macro outputs
    eco: 410 nets routed again, 0 of them for new guides
    electrical eco_ties slow  slew 14 cap 0

Sign-off
--------

The command's verdict, after 4,225 s::

    SIGNOFF FAIL tfm_chip (not signed off): 27 passed; failed: electrical;
    open: routing; not applicable: frozen, rebuilt, levels, faults, record

The routing group is open on its top_layer 'tool:' row, as in signoff-15
(the stand-in make top-layer-check passes). The slack group passes all 63
items, and the command's own antenna group, DRC with density and LVS pass.

======================================  ===================  ===================
Figure                                  signoff-15           signoff-16
======================================  ===================  ===================
Setup, slow (ns)                        +0.45428             +0.092396
Hold, worst (ns)                        +0.023342 (fast)     +0.031964 (fast)
Electrical (slew, load, fanout)         28 of 28 items       25 of 28 items
Clocks group                            33 of 33             33 of 33
Routing, DRC, LVS                       clean                clean
Static drop, worst rail                 0.62%                0.6445% (7.734 mV)
Power (mW, typical, workload)           174.8                174.8
Wire length (mm)                        5,100                5,116
======================================  ===================  ===================

The electrical group fails on 14 macro pins at the slow corner in every
mode, the worst tx0's A_BIST_REN at 0.642 ns against 0.595 ns and eight
A_BM and six A_BIST_DIN pins of rx0 at 0.607 to 0.612 ns. Each net is
driven by a sg13g2_buf_1 or buf_2 of an earlier repair and carries two or
three diodes: one from the place stage that now lies 82 to 141 µm from
its pin, and one or two that the grt stage or eco_ties added later (tx0's
A_BIST_REN has diodes at 82 and 45 µm, rx0's A_BIST_DIN[29] at 132, 169
and 82 µm). eco_ties does no repair after it adds diodes, so their wire
and load stand. The fix is to take the far diode off a net that gets a
new one and to repair the drivers of the nets that eco_ties changes. The
final database holds 4,105 macro diodes: 3,705 from the place stage, 238
from grt and 162 from eco_ties.

Project checks
--------------

=================  ======  ========
Check              Result  Time (s)
=================  ======  ========
antenna-strict     PASS    ~4,260
diode-check        FAIL    4
bist-enable-check  PASS    104
clock-check        FAIL    388
clock-wire-check   PASS    5
tm2-check          PASS    8
top-layer-check    PASS    6
size-check         PASS    6
xcheck             PASS    44
bist-sim           PASS    328
scan-sim           PASS    239
=================  ======  ========

make antenna-strict on the final GDS, with seal ring and fill, at 4
threads (the fill made it three times slower than on antenna-01's GDS)::

    listed  1826.245 1446.615  Metal4  200.3  scan_lockup_2
    listed  2442.405 2403.060  Metal4  200.0  u_core.g_lane[3].u_lane.u_hit_clock_gate.u_cell_copy_5
    antenna-strict: 4 gates with a metal ratio of 200 or more, 0 above 220, 0 other markers
    antenna-strict: PASS

No marker lies in a macro or on a macro net.

diode-check finds a diode on the net of every one of the 3,672 macro
inputs, but 53 of them lie 60 to 101 µm from the pin, and 20 of the 512
gates on macro outputs have theirs 20 to 37 µm away (73 misses, against
265 at the detailed route). Most are at the table macros, whose pins face
the crowded centre channel.

clock-check fails at the slow corner: clk insertion 3.698 ns at lane 2's
dout_q[24]_reg (limit 3.5 ns) and skew 0.825 ns (limit 0.6 ns), against
3.488 and 0.764 ns in signoff-15. Typical (2.516 and 0.569 ns) and fast
(1.832 and 0.437 ns) pass, as does the clock-pin slew (worst 0.124 ns at
typical). bist-enable-check: worst +2.155 ns at slow, +5.207 at typical and
+6.905 at fast. size-check: 31,256 logic cells, 48.3% core utilization
(59,839 cells, 1,181,309 µm², and the macros).

``make ir-map`` and ``make ir-report`` ran after the command (PASS, 21 s
and 272 s). The maps were renewed, and the own analysis agrees with the
command's: 7.240 mV (0.60%) VDD and 7.734 mV (0.64%) VSS at the virus
power, 0.75% and 0.81% at 1.25 times against 1.94%. Not run on this
build: ``make handoff``, ``make drc-extra`` and ``signoff run
--release``.
