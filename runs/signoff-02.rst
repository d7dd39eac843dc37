signoff-02: full sign-off run, SIGNOFF OPEN
===========================================

``make signoff SIGNOFF_ARGS=--record`` (commit a3f678e, the RTL of 3d76861,
the layout of final-01, -j 8) rebuilt the views and ran ``signoff run`` with
every group, then the project's own checks. The pending list of signoff-01
was in place from the start, and the kit's extra DRC rules were left out,
as at a release of this size. The run took 46 minutes, most of it in LVS
extraction (2,728 s) and DRC (2,266 s), which ran side by side::

    SIGNOFF OPEN tfm_chip (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check that signoff-01 passed passes again, and the open ones fail
with the same figures. The run wrote runs/signoff.csv (record is not
applicable on a recording run).

==============================  ==============================================
Figure                          Value
==============================  ==============================================
setup slack, slow / typ / fast  -0.703 / +1.181 / +1.673 ns (func and bist)
hold slack, slow / typ / fast   +0.090 / +0.037 / -0.000166 ns
power in the virus window       175.4 mW (macros 96.9, clock 38.0, pads 6.3)
static drop                     0.66% (7.87 mV) on VSS, limit 1.55%
core utilization                51.3%, 54,871 placed cells, 31,256 logic cells
signal wire                     5.08 m, 435,866 vias, 0 router markers
clk arrival, slow corner        2.980 ns mean, skew 1.022 ns
DRC markers                     470 (TV2.a 155, TV2.b 278, TM2.b 1, M2Fil.h
                                to M5Fil.h 36), 814 Pad.fR markers not counted
LVS                             one VDD to VSS short, all ports and devices
coverage, mutants               98.4% lines, 98.3% branches; 93.3% and 85.0%
==============================  ==============================================

The open items are the rows of signoff/pending and are traced in
signoff-01. The project's own checks after the command:

=============  ======  ======  ===================================================
Check          Result  Time    Figure
=============  ======  ======  ===================================================
bist-sim       PASS    105 s   March C- on all 12 macros of the final netlist
xcheck         PASS    20 s    no unknown control output after reset, RTL and
                               final netlist
clock-check    FAIL    166 s   3.947 ns insertion and 1.026 ns skew at the slow
                               corner (limits 3.5 and 0.6), 0.629 ns of skew at
                               typ, met at fast
tm2-check      PASS    4 s     no pair of wide TopMetal2 lines closer than 5 um
                               over 50 um in the 58 straps and 120 ring pieces
                               (the kit's pad cells are not judged)
size-check     FAIL    5 s     51.3% utilization against 48% +-2, 31,256 cells
scan-sim       PASS    138 s   8 chains of 978 to 979 flops flushed
=============  ======  ======  ===================================================

``make signoff`` ends with "failed: clock-check size-check".
