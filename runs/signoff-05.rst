signoff-05: make signoff from a clean checkout of beaefe1
=========================================================

``make signoff`` ran once, without a stop, on a fresh clone of commit
beaefe1 with an empty build folder, 8 threads, from 21:41 to 00:59 UTC
(198 minutes on a machine busy with two other runs). beaefe1 has the
flow of 4c0b7e1 and the pending list written after signoff-04, so this is
that run repeated with the list brought up to date.

The command's verdict was SIGNOFF OPEN::

    SIGNOFF OPEN tfm_chip (not signed off): 25 passed; open: routing, drc,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults

Every failing item fell under its pending row, and record passed against
runs/signoff.csv. The stage reports and the command's figures equal those
of signoff-04 to the last digit (eco_setup -1.021 ns routed, setup -1.0458
ns on 32 endpoints, hold -0.045634 ns at fast and -0.12979 ns in shift mode
at slow, clock-pin slew 379.91 ps, 1 slew and 5 load misses, 6 DRC markers,
IR 0.598% and 0.638%, 174.2 mW), so the flow repeats exactly at a fixed
thread count.

The project's scripts after the command:

=============  ======  ========
Check          Result  Time (s)
=============  ======  ========
signoff run    OPEN    2,488
bist-sim       PASS    97
xcheck         PASS    24
clock-check    FAIL    166
tm2-check      PASS    4
size-check     PASS    4
scan-sim       PASS    125
=============  ======  ========

clock-check fails as in signoff-04: 3.627 ns of clk insertion and 0.955 ns
of skew at the slow corner (1.004 ns in shift mode), against 3.5 and 0.6
ns. make therefore ends with an error after the summary.
