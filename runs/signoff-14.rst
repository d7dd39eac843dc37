signoff-14: make signoff of commit 021addd, BIST enable timed in func
=====================================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a fresh clone of
commit 021addd with an empty build folder, from 06:52 to
10:36 UTC on 2026-12-27, in one go. Against signoff-13 (102e37f) and the
head before it (a2c845d, which holds the router's patches with the clock
wires) the change is in the constraints and the assertions: func leaves
mbist's active register free, the bist_fail paths into the ring are
bounded at 5 ns, and four assertions are disabled while their reset is
low (DR-50 to DR-52).

The command's verdict::

    SIGNOFF FAIL tfm_chip (not signed off): 26 passed; failed: electrical;
    open: routing; not applicable: lock, frozen, rebuilt, levels, faults,
    record

- electrical, 19 of 28 items: the slew at two BIST mask pins of the tx0
  table macro, in every mode::

      fail slew/func/slow_1p08V_125C: 1 pins over; worst
      u_core.u_table.u_sram_tx0.u_macro/A_BIST_BM[41] 0.6138 ns (at most 0.5952)
      fail slew/func/typ_1p20V_25C: 2 pins over; worst ... A_BIST_BM[41]
      0.5491 ns (at most 0.476), ... A_BIST_BM[42] 0.5284 ns (at most 0.476)

- routing: only the top_layer 'tool:' row, whose stand-in passes; tried
  again with signoff 1.6d, with the same result.

Cause of the slew misses: the pins are tied to 1, each by its own
sg13g2_tiehi, and global placement left the 260 tie cells of the four
table macros' A_BIST_BM pins 200 to 700 um from their pins, in the centre
channel. repair_design passes over constant nets, so no ECO round mended
them, although each round's own line counted them (``electrical eco_setup
slow slew 1``, ``electrical eco_hold2 fast slew 2``). Fixed by the ECO
stage eco_ties (commit 8f8d079, DR-54), run on this build's eco_hold2.odb
in signoff-15.

Stages (func; grt and route on the stages' nominal estimates with both
corners loaded, the rest at the sign-off's capacitance scale with one
corner loaded):

===============  ===================  ===================  ===================
Stage            signoff-13 setup     signoff-14 setup     signoff-14 hold
===============  ===================  ===================  ===================
grt              -0.060               -2.353               +0.085 (slow)
grt_setup        +0.335               +0.350               n/a
grt_hold         n/a                  n/a                  +0.049 (fast)
route            -0.049               -0.113               -1.824 (fast)
eco_setup        +0.129               +0.157               -0.075 (slow)
eco_hold         n/a                  n/a                  +0.015 (fast)
eco_hold_slow    +0.129               +0.157               +0.158 (slow)
eco_setup2       +0.373               +0.154               +0.157 (slow)
eco_setup3       +0.373               +0.434               +0.157 (slow)
eco_hold2        n/a                  n/a                  +0.023 (fast)
===============  ===================  ===================  ===================

The grt figure is the stage's reading after its antenna repair; its worst
path ran from write_position[0]_reg to a window sample clock gate through
an sg13g2_nor3_1 on 0.22 pF (4.17 ns of slew), which grt_setup mended. The
first detailed route ended with 148 Metal5 shorts over the tx and rx table
macros after 64 iterations and the antenna round (101 before it), against
6 in route-02; eco_setup's route took them to 1 and eco_hold's to 0, and
every later round routed to 0 markers.

Sign-off figures (the command's report of this run):

======================================  ===================  ===================
Figure                                  signoff-13           signoff-14
======================================  ===================  ===================
Setup, slow, max RC (ns)                +0.37334             +0.43373
Hold, worst (ns)                        +0.050012 (fast)     +0.023342 (fast,
                                                             shift)
Electrical (slew, load, fanout)         28 of 28 items       19 of 28 items
Clocks group                            33 of 33             33 of 33
Routing, DRC, LVS                       22 markers           clean
Static drop VDD / VSS                   0.60% / 0.61%        0.60% / 0.62%
Power (mW, typical, workload)           174.0                175.0
======================================  ===================  ===================

The worst setup path runs from u_core.u_parser.write_position[1]_reg to a
copy of the clock gate of window buffer 0, sample 63 (+0.43373 ns); the
worst hold path from lane 1's sample_q_a2[3]_reg to B_DIN[4] of its Q bin
bank (+0.023342 ns, fast).

The project's scripts after the command, as make signoff printed them:

================  ======  ========
Check             Result  Time (s)
================  ======  ========
signoff run       FAIL    3,833
ir-map            PASS    14
ir-report         PASS    239
bist-sim          PASS    196
xcheck            PASS    23
clock-check       FAIL    181
clock-wire-check  PASS    2
tm2-check         PASS    4
top-layer-check   PASS    2
size-check        PASS    4
scan-sim          PASS    169
================  ======  ========

clock-check fails at the slow corner only: insertion 3.520 ns at
u_core.u_window.g_buffer[0].g_sample[49].value[13]_reg and skew 0.775 ns
(from u_core.u_fit.u_pipe_clock_gate.u_cell_copy_352 at 2.745 ns), against
3.919 and 1.200 ns in signoff-13. Typical (2.393 and 0.566 ns) and fast
(1.719 and 0.432 ns) pass, and so does the clock-pin slew bar (worst 0.128
ns at typical). The tree is that of signoff-13; the placement moved with
the constraints, and with it the global route's detours (DR-41).

clock-wire-check: 0 of 6,491 clock nets changed since the detailed route.
Own IR report: 7.168 mV (0.60%) VDD and 7.471 mV (0.62%) VSS, 0.75% and
0.78% at 1.25 times. BIST passes on all 12 macros on the final netlist;
the 8 scan chains shift; 31,256 logic cells.

Not clean: at 09:21, while the command ran, a ``make picture-routed
BUILD=...`` from a side clone found that clone's files newer than this
folder's stage databases and rebuilt synthesis, floorplan.odb, gpl.odb,
dft.odb, place.odb and cts.odb in this folder before it was stopped in
the global route at 09:36; grt.log was overwritten, so the grt row above
was read from the log before that. No database from grt.odb on, no GDS
and nothing that the command read was written. The rebuild was of the same
commit at the same thread count: synthesis and the floorplan of a third
clone came out byte for byte equal to the rewritten files (MD5 378bf173...
and c102732a...). The rewritten files' dates were set back, so that no
later step rebuilt anything or took cts.odb for the newest database.
