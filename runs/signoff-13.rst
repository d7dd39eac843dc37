signoff-13: make signoff of commit 102e37f, clock wires held in the ECO
========================================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a fresh clone of
commit 102e37f with an empty build folder, from 20:46 to 23:59 UTC on
2026-12-26, in one go, beside the trial chain of eco-07 for its first 60
minutes. Against the release build (signoff-12, 7353031) its flow has three
changes: the ECO's detailed routes hold the clock wires
(eco_hold_clock_wires 1, eco-06), the ECO rounds move changed cells off
the clock wires first (clear_clock_wires, eco-07), and the tree stage
gives the clock gates on long tree nets a buffer (cts-07). A clean build
of 416083f, with only the first change, was started at 20:18 and stopped
in its global route at 20:45, when the other two were ready; it has no
record.

The command's verdict::

    SIGNOFF FAIL tfm_chip (not signed off): 25 passed; failed: routing,
    drc, lvs; not applicable: lock, frozen, rebuilt, levels, faults, record

The three failed groups are one fault, 22 markers between held clock nets
and signal wires that the ECO rounds added:

- routing: 19 Metal2 and 1 Metal4 spacing errors and 2 Metal3 shorts
  (clknet_leaf_387_clk_tap with net21651, clknet_test_2_0 with net21713),
  besides the top_layer 'tool:' row;
- drc: M2.b on 19 places and M4.b on 1 (0.21 um);
- lvs: the same 2 shorts.

Cause: the router adds minimum-area patches to wires (RECT entries of the
wire, 11,209 of them on 4,529 clock nets of the final database). The
wire path iterator that the hold copied the clock wires with passes over
them, so the ECO's routes saw the held clock wires without their patches
and ran signal wires into and beside them. Each of the 22 markers lies on
(the 2 shorts) or 50 to 85 nm from a patch of its clock net. The ECO's
own routes reported 0 markers in every round, since the router checks
against the shapes that it holds. Fixed in commit a2c845d (wire_patches
in flow/lib/scenes.tcl; eco-07 gives the trial); no full build of that
commit has run.

Stages (func; the stages' own figures as in signoff-12):

===============  ===================  ===================  ===================
Stage            signoff-12 setup     signoff-13 setup     signoff-13 hold
===============  ===================  ===================  ===================
grt              +0.023               -0.060               +0.053 (slow)
grt_setup        +0.122               +0.335               n/a
grt_hold         n/a                  n/a                  -0.046 (fast)
route            +0.125               -0.049               n/a
eco_setup        -0.124               +0.129               -0.085 (slow)
eco_hold         n/a                  n/a                  +0.010 (fast)
eco_hold_slow    -0.124               +0.129               +0.068 (slow)
eco_setup2       -0.030               +0.373               +0.016 (slow)
eco_setup3       +0.116               +0.373               +0.016 (slow)
eco_hold2        n/a                  n/a                  +0.050 (fast)
===============  ===================  ===================  ===================

The ECO rounds moved 37, 22, 0, 1, 0 and 2 changed cells off clock wires;
none stayed beside one, so no clock net was left to the router. The route
database differs from signoff-12's (MD5 d10f7a36c07b93784ff2b40d0fc9515c),
since the tree differs by its seven gate buffers.

Sign-off figures (the command's report of this run):

======================================  ===================  ===================
Figure                                  signoff-12           signoff-13
======================================  ===================  ===================
Setup, slow, max RC (ns)                +0.11551             +0.37334
Hold, worst (ns)                        +0.028096 (fast)     +0.050012 (fast)
Electrical (slew, load, fanout)         28 of 28 items       28 of 28 items
Clocks group                            33 of 33             33 of 33
Routing, DRC, LVS                       clean                22 markers, see
                                                             above
Static drop VDD / VSS                   0.60% / 0.61%        0.60% / 0.61%
Power (mW, typical, workload)           173.9                174.0
======================================  ===================  ===================

The worst setup path runs from u_core.g_lane[1].u_lane.rd_index[2]_reg to
u_core.u_window.g_read[1].registered[7]_reg (+0.37334 ns); the worst hold
path from lane 3's sample_q_a2[5]_reg to B_DIN[7] of its Q bin bank
(+0.050012 ns, fast).

The project's scripts after the command, as make signoff printed them:

================  ======  ========
Check             Result  Time (s)
================  ======  ========
signoff run       FAIL    2,995
ir-map            PASS    14
ir-report         PASS    217
bist-sim          PASS    219
xcheck            PASS    33
clock-check       FAIL    237
clock-wire-check  PASS    3
tm2-check         PASS    7
top-layer-check   PASS    5
size-check        PASS    5
scan-sim          PASS    160
================  ======  ========

clock-wire-check: 0 of 6,375 clock nets changed between the detailed
route and the final database, the first build to pass it (DR-48).

clock-check: no clock pin over 0.150 ns at the typical corner; the worst
is 0.148 ns at u_core.g_lane[1].u_accumulator.addr_a1[1]_reg, behind an
sg13g2_slgcp_1 gate copy with four registers (0.241 ns at slow, 0.091 ns
at fast, where the check has no bar). The pin of DR-49 is mended. The
insertion and skew misses grew: 3.919 ns and 1.200 ns at slow, 2.699 and
0.882 ns at typical, 1.970 and 0.687 ns at fast, against 3.746 and 1.148
ns at slow in signoff-12. The global route of this build took 18 clock
nets more than 40 um out of their cells' box, against 14 in signoff-12's
grt.odb, among them the trunk's last net clknet_trunk_3 by 425 um; the
detour set changes with any change of the tree (cts-07, DR-41).

Own IR report: 7.172 mV (0.60%) VDD and 7.329 mV (0.61%) VSS at the virus
power, 0.75% and 0.76% at 1.25 times. BIST passes on all 12 macros, the 8
scan chains shift (978 or 979 flops, 7,829 in all). 31,256 logic cells.

This build is not a release: release 1.1 stays on signoff-12.
