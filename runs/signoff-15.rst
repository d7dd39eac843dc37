signoff-15: signoff-14's build taken on by eco_ties, signed off at dd5b16b
==========================================================================

signoff-14 (commit 021addd) failed the command's electrical group on two
tie-driven BIST mask pins of the tx0 table macro. Commit 8f8d079 adds the
ECO stage eco_ties after eco_hold2 and changes nothing that the earlier
stages run: eco.tcl and flow/lib/scenes.tcl gain only the ties branch and
its procedure, flow/tfm_chip/setup.tcl two settings, and flow/route.mk the
stage. So the build was taken on from signoff-14's eco_hold2 rather than
built again.

signoff-14's stage files up to eco_hold2 (its final databases and GDS
left out) were copied to a new build folder for a fresh clone of commit
dd5b16b (8f8d079 with records), their dates set in their own order after
the clone's, and ``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran
there from 09:48 to 11:34 UTC on 2026-12-27 in one go: eco_ties, final,
gds, the command and the project's checks. The same stage of the same
code run beforehand on a copy of eco_hold2.odb wrote a byte-equal
eco_ties.odb (MD5 39d0ab410cae37a5d6278d1f3fa9c440).

The ECO stage's lines::

    ties: 260 tie cells farther than 50 um from a load moved to their loads
    max displacement           59.5 u
    clock wires cleared: 260 changed cells, 63 moved off clock wires, 8 stay beside them
    eco: 260 nets routed again, 0 of them for new guides
    clock nets left to the router: 7, near 8 changed cells
    detailed route with clock wires held: 0 markers
    timing eco_ties func   slow  setup   0.454 tns     0.000  hold   0.160 tns     0.000
    electrical eco_ties slow  slew 0 cap 0

The command's verdict::

    SIGNOFF OPEN tfm_chip (not signed off): 27 passed; open: routing; not
    applicable: lock, frozen, rebuilt, levels, faults, record

The open item is the top_layer 'tool:' row, whose stand-in passes.

======================================  ===================  ===================
Figure                                  signoff-14           signoff-15
======================================  ===================  ===================
Setup, slow, max RC (ns)                +0.43373             +0.45428
Hold, worst (ns)                        +0.023342 (fast)     +0.023342 (fast)
Electrical (slew, load, fanout)         19 of 28 items       28 of 28 items
Clocks group                            33 of 33             33 of 33
Routing, DRC, LVS                       clean                clean
Static drop VDD / VSS                   0.60% / 0.62%        0.60% / 0.62%
Power (mW, typical, workload)           175.0                174.8
Wire length (mm)                        5,264                5,100
======================================  ===================  ===================

The worst setup path runs from u_core.u_fit.angle_weight[1]_reg to
u_core.u_fit.weighted_term[25]_reg; the worst hold path from lane 1's
sample_q_a2[3]_reg to B_DIN[4] of its Q bin bank, in shift and func at the
fast corner. LVS compared 378,827 instances, 55,458 nets and 50 ports.

The project's scripts after the command, as make signoff printed them:

================  ======  ========
Check             Result  Time (s)
================  ======  ========
signoff run       PASS    3,274
ir-map            PASS    11
ir-report         PASS    226
bist-sim          PASS    147
xcheck            PASS    33
clock-check       FAIL    194
clock-wire-check  PASS    2
tm2-check         PASS    4
top-layer-check   PASS    3
size-check        PASS    4
scan-sim          PASS    188
================  ======  ========

clock-check fails on one item, the clk skew at the slow corner: 0.764 ns
from u_core.u_fit.u_pipe_clock_gate.u_cell_copy_352 (2.724 ns) to
u_core.u_window.g_buffer[0].g_sample[49].value[13]_reg (3.488 ns). The
insertion, 3.488 ns at slow, is within its 3.5 ns, and typical (2.370 and
0.557 ns) and fast (1.702 and 0.425 ns) pass, as does the clock-pin slew
(worst 0.128 ns at typical). The clock wires are those of signoff-14; the
32 ps less insertion comes from the signal wires that eco_ties took out of
the centre channel, which the clock nets there no longer couple to.

clock-wire-check: 0 of 6,491 clock nets changed since the detailed route.
Own IR report: 7.153 mV (0.60%) VDD and 7.460 mV (0.62%) VSS at the virus
power, 0.75% and 0.78% at 1.25 times. BIST passes on all 12 macros on the
final netlist; the 8 scan chains shift; 31,256 logic cells.

After the run, in the same clone moved to commit 70a1b5b, which adds the
check (not yet part of its make signoff)::

    make bist-enable-check
    PASS  slow 20 pins, worst slack   2.899 ns at u_core.g_lane[0].u_bank.u_sram_i.u_macro/B_BIST_EN
    PASS  typ  20 pins, worst slack   5.689 ns at u_core.g_lane[0].u_bank.u_sram_i.u_macro/B_BIST_EN
    PASS  fast 20 pins, worst slack   7.235 ns at u_core.g_lane[0].u_bank.u_sram_i.u_macro/B_BIST_EN
    make bist-enable-check-bad    (10 ns added: -7.101, -4.311, -2.765 ns, exit 1)

BIST paths
----------

Read by a probe on the final database with the command's SPEF, one corner a
session, func (not a check of the project):

- from mbist's active register, worst setup +2.57 ns at slow, at a clock
  gate copy of table DOUT 3, and worst hold +0.18 ns at fast, at the scan
  input of u_core.u_fit.read_delay[9]_reg;
- the bist_fail paths into the ring, worst 1.88 ns of their 5 ns at slow
  (u_core.u_mbist.bist_fail[8]_reg, through two hold delay cells that shift
  mode asks for), and bist_done's path 1.04 ns of its 10 ns;
- the clock arrivals of the 12 bist_fail registers and bist_done's register
  lie within 3.021 to 3.105 ns at slow and 1.472 to 1.523 ns at fast.

``make handoff`` in the same clone (70a1b5b) wrote the 19 views, with
the IR report of this run, and its check passed on all of them. The kit's
extra DRC rules ran on the GDS in drc-extra-04. Not run on this build:
``signoff run --release``.
