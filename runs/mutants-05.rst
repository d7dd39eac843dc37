mutants-05: BIST requested behind a busy A-scan
===============================================

``signoff run signoff/tfm_chip.toml --only lock,design,bench,coverage,mutants
-j 4`` on a clone of commit b7ac7e7, which adds two BIST requests behind a
busy A-scan to ``+test=bist``. All twelve runs print BENCH PASS, and the
coverage and mutant figures match mutants-04::

    bench          17 of 17 items, 28.8 s of simulation (220 s in all)
    coverage       98.401 % of lines (923 of 938), 98.333 % of branches
                   (354 of 360)
    all modules    28 of 30 caught (93.3 %, bar 85 %)
    control logic  17 of 20 caught (85 %, bar 70 %)

The survivors are 23, 31, 101, 103 and 106, as in mutants-04. The lock check
found no locked copy beside the clone and gave N/A, and ``signoff lock`` run
on the same commit with the locked files in place gave LOCK PASS. The bist
run now ends at 1,173 µs instead of 818 µs. The simulation total is wall time
and follows the machine's load. The bench of 1766312 gave 25.9 s on the same
machine shortly before, with 3.9 s for the bist run against 6.1 s now.

The lanes_idle fault
--------------------

``drained`` in frame_parser, which includes lanes_idle from lane_sequencer,
lets mbist raise BIST_EN. The fault below makes lanes_idle 1 whenever
a2_valid is 0, including the cycles in which an A-scan's first groups are
still in L0 to A1::

    correct  ... & ~l5_valid & ~a1_valid & ~a2_valid;
    fault    ... & ~l5_valid & ~a1_valid | ~a2_valid;

The frames run of the earlier bench already fails on it at the fit start,
but no run reached the BIST side. The bist run now ends a tile with a type-1
A-scan and requests BIST so that the ring update that loads bist_start comes
one and then four link cycles after the link edge that takes the A-scan's
last sample. Each request must give a passing BIST, tile_abandoned alone and
an all-zero tile from the held tile end, and a tile against the model
follows both.

In a scratch copy of the bench, one request was swept from offset -4 to 12
on both RTL versions, with the results below. Offsets 1 and 4 are the
first and last of the window.

=========  ====================================  ====================================
Offset     Correct RTL                           lanes_idle fault
=========  ====================================  ====================================
-4 to 0    frame cut, status 0201 (short_frame   the same
           and tile_abandoned)
1 to 4     passes                                fails on bist_enable_quiet
5 to 12    passes                                passes
=========  ====================================  ====================================

With the fault and the sign-off's Verilator options, the bist run stops at
the first request::

    [717785000] %Error: delay_table.sv:206: Assertion failed in
    tfm_tb.dut.u_core.u_table.g_enable_rule[0].bist_enable_quiet: 'assert'
    failed.

With assertion errors let through (``+verilator+error+limit+50``),
bist_enable_quiet of table macros 0 and 2 and of bin banks 0 and 2 and
enable_rule in mbist fail in that cycle, and at the second request (873,185
ns) the same with all four bin banks. The run then prints BENCH PASS. The
status, both BIST results and every result tile match the correct RTL, and
the two all-zero tiles arrive 680 ns and 660 ns earlier, because BIST
started before the lanes had drained. The faulty runs were local builds
with the sign-off's Verilator options, and the fault was taken out again
afterwards.

The table below gives the bist and frames runs against each bench and RTL.

================  ==========================  ==========================================
RTL               Bench of 1766312            Bench of b7ac7e7
================  ==========================  ==========================================
correct           12 of 12 runs pass          12 of 12 runs pass (sign-off bench check)
lanes_idle fault  bist passes, frames fails   bist fails on bist_enable_quiet, frames
                  on fit_start_idle           fails on fit_start_idle
================  ==========================  ==========================================

Not checked
-----------

No port shows this path. BIST_EN moves the macros to their BIST ports, so
the late updates are lost, and March C- leaves every bin zero in either case.
The fault is therefore caught only by the assertions in the RTL, and only in
this run.

The window of offsets 1 to 4 holds for the bench's fixed clock phases and
for the present latencies of the bist_start synchronizer, mbist, the link
receiver and FIFO crossing, and stages L4 to A2. A shift of more than three
link cycles, or a window narrowed to offsets 2 and 3, would leave both
requests outside it with no failure. Offsets 2 and 3 are not in the bench,
because each request costs a full March C- run of 102.4 µs.

Only a type-1 A-scan is run in front of the request. A type-0 A-scan there,
which leaves the tile open with no held tile end, was not tried.
