signoff-12: make signoff of commit 7353031, the release build
=============================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a fresh clone of
commit 7353031 with an empty build folder, from 15:10 to 18:37 UTC, in one
go, beside the trials of eco-06. Its flow is that of f410faa (the commits
after it change records and the README only): against signoff-08 it adds
the third slow setup round (eco_setup3) and the last fast hold round with
the pin-level repair (eco_hold2, DR-47). runs/signoff.csv holds its
figures.

The command's verdict::

    SIGNOFF OPEN tfm_chip (not signed off): 27 passed; open: routing;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is the 'tool:' row of signoff/pending (routing,
top_layer: the 46 signal ports are bond pads on TopMetal2); its stand-in,
make top-layer-check, passes. The lock is compared by ``signoff lock`` in
the checkout, where the locked limits are; the clone's run found no lock
beside it, hence 'not applicable'.

Stages (func; grt and route on the stages' nominal estimates with both
corners loaded, the rest at the sign-off's capacitance scale with one
corner loaded):

===============  ===================  ===================  ===================
Stage            signoff-08 setup     signoff-12 setup     signoff-12 hold
===============  ===================  ===================  ===================
grt              +0.023               +0.023               -0.011 (slow)
grt_setup        +0.122               +0.122               n/a
grt_hold         n/a                  n/a                  -0.124 (fast)
route            +0.125               +0.125               n/a
eco_setup        -0.124               -0.124               -0.168 (slow)
eco_hold         n/a                  n/a                  -0.125 (fast)
eco_hold_slow    -0.124               -0.124               +0.173 (slow)
eco_setup2       -0.030               -0.030               +0.148 (slow)
eco_setup3       not in the flow      +0.116               +0.148 (slow)
eco_hold2        not in the flow      n/a                  +0.028 (fast)
===============  ===================  ===================  ===================

Up to eco_setup2 the stages repeat signoff-08's figures, as the flow is
the same there. eco_hold2 mended the fast miss at the rx0 macro's A_BM[0]
(-0.123 to +0.062 ns) with one delay cell and a buffer at the pin, which
had 8.107 ns of slow setup room; the round ends with 1,378 hold cells of
396.261 ns of fast-corner delay.

Sign-off figures (the command's report of this run):

======================================  ===================  ===================
Figure                                  signoff-08           signoff-12
======================================  ===================  ===================
Setup, slow, max RC (ns)                -0.029739 (1 end)    +0.11551
Hold, worst (ns)                        -0.12229 (fast)      +0.028096 (fast)
Electrical (slew, load, fanout)         1 load over          28 of 28 items
Clocks group                            33 of 33             33 of 33
DRC with density, LVS                   clean                clean
Static drop VDD / VSS                   0.61% / 0.61%        0.60% / 0.61%
Power (mW, typical, workload)           173.9                173.9
Utilization                             48.05%               48.05%
======================================  ===================  ===================

The worst setup path at the slow corner runs from
u_core.u_fifo.read_binary[0]_reg to u_core.u_parser.frame_state[3]_reg
(+0.11551 ns, func and bist); the worst hold path is at the fast corner,
u_core.g_lane[3].u_accumulator.sample_q_a2[10]_reg to the B_DIN[10] pin of
lane 3's Q bin bank (+0.028096 ns, every mode). Shift mode has 21.473 ns
of setup slack at slow and +0.028096 ns of hold at fast. The drop is 7.20
mV at clkbuf_4_2_0_clk_tap_regs on VDD and 7.29 mV at wire16849 on VSS.
DRC ran 591 KLayout rules with density, no marker; LVS compared 379,146
instances, 55,550 nets and 50 ports, with 0 opens and 0 shorts.

The project's scripts after the command, as make signoff printed them:

================  ======  ========
Check             Result  Time (s)
================  ======  ========
signoff run       PASS    2,835
ir-map            PASS    11
ir-report         PASS    198
bist-sim          PASS    134
xcheck            PASS    24
clock-check       FAIL    193
clock-wire-check  FAIL    3
tm2-check         PASS    4
top-layer-check   PASS    3
size-check        PASS    4
scan-sim          PASS    135
================  ======  ========

('signoff run PASS' means that the command's verdict had no failed
item; the verdict itself is OPEN.)

clock-check reads the same tree as signoff-08, since the ECO rounds hold
every clock cell: 3.746 ns of insertion and 1.148 ns of skew at the slow
corner (limits 3.5 and 0.6), 2.570 and 0.835 ns at typical, 1.861 and
0.645 ns at fast, over 10,556 sinks in func, bist and shift, so skew
misses at every corner and insertion at the slow one; one clock pin over
the 150 ps bar at the typical corner (192 ps at
u_core.g_lane[2].u_accumulator.u_dout_clock_gate.u_cell_copy_1; DR-49).
At the slow corner, where the check lists slew without a bar, the worst
clock pin has 234 ps. The cause of the insertion and skew
misses is the global-route detour of 17 clock nets out of the channel
between the tx and rx table macros (DR-41, cts-05, cts-06).
clock-wire-check found 14 of 6,371 clock nets changed between the
detailed route and the final database, by 0.2 to 7.6 um (io_ring_clk
1,685.095 to 1,692.655 um; DR-48, eco-06).

Own IR report: 7.199 mV (0.60%) on VDD and 7.295 mV (0.61%) on VSS at
1.0 times the virus power, 8.998 and 9.119 mV (0.75%, 0.76%) at 1.25
times, against 1.55% and 1.94%. BIST passes on all 12 macros on the final
netlist, and all 8 scan chains shift (978 or 979 flops each, 7,829 scan
flops). 31,256 logic cells (target 31,000), 55,578 placed cells.

This build is the release build of release 1.1. ``signoff run
signoff/tfm_chip.toml --release`` on it is recorded in release-02, the
hand-off of ``make handoff`` in doc/integration.rst, and the kit's extra
DRC rules on its GDS in drc-extra-03.
