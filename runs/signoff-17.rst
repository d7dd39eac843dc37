signoff-17: SRAM diodes placed again in the last ECO round
==========================================================

signoff-16's build from its eco_hold2 database on, with the flow of commit
300e7b0: eco_ties now places the diodes of diode_eco.tcl (specification
section 9.5) and the new eco_drivers round resizes drivers over a slew or
load limit. The stages up to eco_hold2 were not run again (``make -t
eco-hold2`` marked them current): the change to eco.tcl acts only in the
ties and drivers rounds, and the place, grt and route stages are
signoff-16's, so the place stage ran with a diode reach of 50 µm and the
grt stage without the FIRM clock-net diodes of commit e1feb7d. The layout
is therefore not a clean build of one commit. ``make gds`` ran from
04:22 to 05:48 UTC on 2026-12-28.

A first eco_ties and eco_drivers with the flow of commit 215e486, which
lacked the clock-wire test of site_clear, left 14 diode-check misses: the
round's clear_clock_wires moved 13 of its new diodes off clock wires and out
of reach. Its GDS was not finished; this run replaced it.

ECO rounds
----------

=============  ====================  ==================  ========
Stage          Setup, slow (ns)      Hold, slow (ns)     Time (s)
=============  ====================  ==================  ========
eco_hold2      +0.096                +0.171              (signoff-16)
eco_ties       +0.085                +0.157              1,192
eco_drivers    +0.085                +0.157              681
=============  ====================  ==================  ========

These are the flow's own figures on its nominal extraction at the slow
corner. eco_ties::

    ties: 265 tie cells farther than 50 um from a load moved to their loads
    diode eco: 152 nets with a macro pin or gate beyond its diode's reach,
      70 macro diodes serving none of their pins removed, 184 diodes added,
      52 cells shifted along their rows to open sites, 12 gates moved to a
      site with room for their diode, 5 without a site in reach
    clock wires cleared: 510 changed cells, 47 moved off clock wires, 5 stay beside them
    eco: 550 nets routed again, 0 of them for new guides
    electrical eco_ties slow  slew 23 cap 0

Taking the far diodes off did not cure the slew misses that signoff-16's
record put on them: eco_ties left 23 pins over the slew limit at slow
(signoff-16: 14). They are the pins of a few nets that one sg13g2_buf_1 or
buf_2 drives to several macro pins, seven A_BM pins of rx0 on one net with
four diodes, for instance, or across the table channel. eco_drivers::

    upsize round 1: 6 drivers over a limit, 6 resized
    upsize round 2: 0 drivers over a limit, 0 resized
    eco: 12 nets routed again, 0 of them for new guides
    electrical eco_drivers slow  slew 0 cap 0

The final database holds 4,057 macro diodes (3,705 from the place stage,
238 from grt, 184 from eco_ties, less the 70 removed) and 904 diodes of
the antenna repairs.

Sign-off
--------

The command ran as make signoff's first step (``make signoff-run
SIGNOFF_ARGS=--record``, commit 300e7b0, 05:50 to 07:19 UTC), and the
project's checks ran as their own make targets at 4 threads, those that
read only the final database beside the GDS and the command, the others
after it. The command's verdict, after 5,143 s::

    SIGNOFF OPEN tfm_chip (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

The routing group is open only on its top_layer 'tool:' row, as in
signoff-15 and signoff-16 (the stand-in make top-layer-check passes). Every
other group passes: the electrical group on all 28 items, the slack group
on all 63, the command's antenna group, DRC with density (591 rules) and
LVS (25 items).

======================================  ===================  ===================
Figure                                  signoff-16           signoff-17
======================================  ===================  ===================
Setup, slow (ns)                        +0.092396            +0.085382
Hold, worst (ns)                        +0.031964 (fast)     +0.031974 (fast)
Electrical (slew, load, fanout)         25 of 28 items       28 of 28 items
Clocks group                            33 of 33             33 of 33
Routing, DRC, LVS                       clean                clean
Static drop, worst rail                 0.6445% (7.734 mV)   0.6444% (7.733 mV)
Power (mW, typical, workload)           174.8                174.8
Wire length (mm)                        5,116                5,114
Placed cells                            59,839               59,795
======================================  ===================  ===================

The worst setup path runs from u_core.u_parser.write_position[0]_reg to a
window clock-gate copy's GATE pin (func and bist at slow), and the worst
hold path from lane 1's sample_q_a2[3]_reg to its Q bin bank's B_DIN[4]
(shift at fast). The worst fanout is 8 (fanout18868) against a limit of 8.

Project checks
--------------

=================  ======  ========
Check              Result  Time (s)
=================  ======  ========
antenna-strict     PASS    ~5,640
diode-check        FAIL    5
bist-enable-check  PASS    93
clock-check        FAIL    397
clock-wire-check   PASS    4
tm2-check          PASS    ~10
top-layer-check    PASS    6
size-check         PASS    7
xcheck             PASS    48
bist-sim           PASS    309
scan-sim           PASS    242
ir-map             PASS    26
ir-report          PASS    333
=================  ======  ========

clock-check and bist-enable-check ran first beside the GDS, before the
command had written its SPEFs, and failed there for that reason (clock-check
on estimated parasitics, bist-enable-check with no SPEF); the figures here
are from their runs after the command. tm2-check ran last, after the
others.

make antenna-strict on the final GDS, with seal ring and fill, at 4
threads beside the command (05:50 to 07:24 UTC)::

    listed  1826.245 1446.615  Metal4  200.3  scan_lockup_2
    listed  2442.405 2403.060  Metal4  200.0  u_core.g_lane[3].u_lane.u_hit_clock_gate.u_cell_copy_5
    antenna-strict: 4 gates with a metal ratio of 200 or more, 0 above 220, 0 other markers
    antenna-strict: PASS

No marker lies in a macro or on a macro net.

diode-check finds a diode on the net of every one of the 3,672 macro
inputs and 512 gates on macro outputs, all but five within reach (73 in
signoff-16)::

    miss  u_core.g_lane[0].u_bank.u_sram_q.u_macro/B_CLK       input  diode at 60.2 um
    miss  wire19571/A  from u_core.u_table.u_sram_rx0.u_macro/A_DOUT[28]  diode at 31.2 um
    miss  u_core.u_table.u_sram_rx0.u_macro/A_BM[16]           input  diode at 75.3 um
    miss  u_core.u_table.u_sram_rx0.u_macro/A_BIST_BM[58]      input  diode at 60.8 um
    miss  u_core.u_table.u_sram_tx0.u_macro/A_BIST_DIN[50]     input  diode at 62.8 um

Four are pins beside the table macros for which eco_ties found no site
within reach that keeps the clock-wire margin, even with cells shifted or
the gate moved: the rows there are full of window-buffer flops, clock gates
and clock buffers, which the ECO rounds do not move. The fifth is a clock
pin; its diode was placed in the grt stage before the clock-net diodes were
held FIRM there (commit e1feb7d), and the ECO rounds keep clock nets as
they are.

clock-check fails at the slow corner as in signoff-16: clk insertion 3.701
ns at lane 2's dout_q[24]_reg (limit 3.5 ns) and skew 0.825 ns (limit 0.6
ns). Typical (2.520 and 0.569 ns) and fast (1.833 and 0.436 ns) pass.
bist-enable-check: worst +2.155 ns at slow, +5.207 at typical, +6.904 at
fast. size-check: 31,256 logic cells, 48.3% core utilization.

``make ir-map`` and ``make ir-report``: 7.239 mV (0.60%) VDD and 7.733 mV
(0.64%) VSS at the virus power, the own analysis within 1.0 µV of the
command's on every instance; 0.75% and 0.81% at 1.25 times against 1.94%.
The maps were renewed. Not run on this build: ``make handoff``, ``make
drc-extra`` and ``signoff run --release``.
