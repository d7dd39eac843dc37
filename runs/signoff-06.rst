signoff-06: make signoff with fitted RC, global-route ECO estimates and new taps
================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
1d2182a with an empty build folder, 8 threads, from 22:30 to 02:28 UTC on a
machine busy with other runs. The ECO stages stopped three times and were
changed while the run stood; the checkout was moved forward (git pull)
each time and make started again on the same build folder:

==========  =======================================================  ==========================
Commit      Change                                                   Taken in at
==========  =======================================================  ==========================
d3b5282     hold rounds on placement estimates, reduced adjustments  during detailed route
5b9cc28     incomplete restored routes routed again                  after eco_setup stopped
4ebc887     those nets held out of the repair instead                after eco_setup stopped
4d17c2a     chain of setup, fast hold, slow hold, setup              after eco_hold_slow stopped
==========  =======================================================  ==========================

The first stop came on RSZ-0074 (a restored route missing a scan-in pin),
the second on EST-0104 after the nets were routed again, the third on
EST-0104 in a slow hold round that had upsized two drivers. Each commit
changes only eco.tcl, route.mk and, in d3b5282, one setting that only the
ECO reads. After each pull, the databases from floorplan to the last good
stage were touched in stage order so that make would not rebuild them,
since their inputs' content was unchanged; one restart ran the floorplan
stage for a few seconds before it was stopped, which overwrote floorplan.log but
not floorplan.odb. The result is therefore that of a clean build of
4d17c2a, which was not run in one go.

The command's verdict was SIGNOFF FAIL::

    SIGNOFF FAIL tfm_chip (not signed off): 24 passed; failed: drc, slack,
    electrical; open: routing, clocks; not applicable: frozen, rebuilt,
    levels, faults, record

drc, slack and electrical failed only on pending rows under which nothing
failed any more: TM1.b, TM2.b, hold at fast, hold in shift mode at slow,
and electrical. The pending list now holds the three rows that remain.

ECO stages (slow setup at x1.12, fast hold at x0.88, each on its own
routed extraction, func mode):

===============  ==================  ==========  ==========  ===========  ========
Stage            Slow setup / TNS    Fast hold   Shift hold  Slew / cap   Time (s)
                                                 (slow)
===============  ==================  ==========  ==========  ===========  ========
route.odb        -0.852 / -35.75     n/a         -0.170      n/a          2,447
eco_setup        -0.345 / -2.028     n/a         -0.210      1 / 1        902
eco_hold         -0.662 / -16.92     +0.034      -0.212      0 / 0        775
eco_hold_slow    -0.662 / -16.92     n/a         +0.089      1 / 1        435
eco_setup2       -0.114 / -0.279     n/a         +0.108      0 / 0        319
===============  ==================  ==========  ==========  ===========  ========

Sign-off figures against signoff-05 (the flow of 4c0b7e1):

======================================  ===================  ==================
Figure                                  signoff-05           signoff-06
======================================  ===================  ==================
Setup, slow, max RC (ns)                -1.0458 (32 ends)    -0.11358 (7 ends)
Setup TNS, slow (ns)                    -10.28               -0.2787
Hold, worst over modes and corners      -0.12979             +0.033851
Slew / load violations                  1 / 5                0 / 0
Clock-pin slew, typical (ps)            379.91 (22 pins)     458.11 (26 pins)
Clock check, slow insertion / skew      3.627 / 0.955        3.769 / 1.128
DRC markers                             6 (TM1.b, TM2.b)     0
LVS                                     clean                clean
Router markers, shorts, opens           0                    0
Utilization                             48.0%                48.1%
Static drop VDD / VSS                   0.60% / 0.64%        0.60% / 0.61%
Power (mW)                              174.2                174.1
======================================  ===================  ==================

The worst setup path runs from u_core.u_parser.write_position[0]_reg to
the enable of u_core.u_window.g_buffer[1].g_sample[9].u_clock_gate
.u_cell_copy_5. Two hold delay cells (sg13g2_dlygate4sd3_1, 1.05 and 1.08
ns) stand on it, and sg13g2_buf_1 cells drive 134 and 201 fF near its end.
The hold rounds insert delay on paths that are also setup-critical, and the
next pass must keep them off such paths. The window read bus no longer
leads.

The ring_clk clock-pin slew and the clock check's insertion and skew grew
against signoff-05, with the clock tree itself unchanged. The cause was
not traced. Each ECO round routes the nets with a non-default rule, the
clock trunks among them, again with the default rule, which is the first
place to look, and this run has four rounds against two.

The project's scripts after the command:

=============  ======  ========
Check          Result  Time (s)
=============  ======  ========
signoff run    FAIL    2,664
bist-sim       PASS    108
xcheck         PASS    24
clock-check    FAIL    172
tm2-check      PASS    5
size-check     PASS    4
scan-sim       PASS    128
=============  ======  ========

The checks that failed were run again on the same build with the present pending list (``signoff run signoff/tfm_chip.toml --only drc,slack,electrical,clocks,routing -j 8 --out build/signoff/recheck``); the command's own summary was::

    PASS  electrical   28 of 28 items passed, 136 s
    OPEN  slack        61 of 63 items passed, 141 s
    OPEN  clocks       30 of 33 items passed, 190 s
    OPEN  routing      5 of 6 items passed, 435 s
    PASS  drc          3 of 3 items passed, 1660 s
    SIGNOFF PARTIAL tfm_chip (not signed off): 2 passed; open: routing,
    slack, clocks; not run: ...

Every other check passed in the full run, and none of them reads the
pending list for a miss, so a full run with this list is expected to end
SIGNOFF OPEN; that run was not made.
