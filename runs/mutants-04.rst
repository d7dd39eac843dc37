mutants-04: tile ends behind a busy A-scan
==========================================

``signoff run signoff/tfm_chip.toml --only lock,design,bench,coverage,mutants
-j 4`` on a clone of commit 1a73e15, which adds two tile ends to
``+test=frames``. All twelve runs print BENCH PASS, and the coverage and
mutant figures match mutants-03::

    bench          17 of 17 items, 21.5 s of simulation (171 s in all)
    coverage       98.401 % of lines (923 of 938), 98.333 % of branches
                   (354 of 360)
    all modules    28 of 30 caught (93.3 %, bar 85 %)
    control logic  17 of 20 caught (85 %, bar 70 %)

The survivors are 23, 31, 101, 103 and 106, as in mutants-02. The lock check
found no locked copy beside the clone and gave N/A, and ``signoff lock`` run
with the locked files in place gave LOCK PASS. The frames run now ends at
625 µs instead of 504 µs. The simulation total is wall time and follows the
machine's load, and the unchanged bench gave 28.4 s on the same machine
earlier the same day.

The lanes_idle fault
--------------------

lanes_idle starts the fit of a tile whose end does not wait for a last update
(a type-1 header that is dropped or cut, or a table header into an open
tile), and it gates ``drained``, after which mbist raises BIST_EN. The fault
below, in rtl/lane_sequencer.sv, makes lanes_idle 1 whenever a2_valid is 0,
including the cycles in which an A-scan's first groups are still in L0 to A1::

    correct  ... & ~l5_valid & ~a1_valid & ~a2_valid;
    fault    ... & ~l5_valid & ~a1_valid | ~a2_valid;

Every run passed with the fault. The frames case spaces its frames 80 link
cycles apart, so no tile end of that kind met the lanes in that window. The
frames run now ends two tiles right behind the last sample of such an A-scan,
with a type-1 header of count 0 and with a table header. Each tile must hold
that A-scan, and the status must read count_error, then table_drop and
missing_tile_end.

With the fault, the run stops at the first of them on the assertion that
guards the fit start::

    [449335000] %Error: frame_parser.sv:494: Assertion failed in
    tfm_tb.dut.u_core.u_parser.fit_start_idle: 'assert' failed.

With assertions left out of the build (Verilator ``--no-assert``), the result
port shows it, because the fit reads and clears bins while the lanes still
update them::

    tile 6 pixel 16: got 4bc2bfe8 (amplitude 19394, peak 11, specularity 63,
    orientation 40), expected 500bbfe8 (amplitude 20491, peak 11,
    specularity 63, orientation 40)
    BENCH FAIL frames: result tile 6 differs from the model in 42 pixels
    (at 490835.0 ns)

With the first tile left unchecked, the table header's tile fails alone with
``result tile 7 differs from the model in 47 pixels``. The faulty runs were
local builds with the sign-off's Verilator options, and the fault was taken
out again afterwards.

The table below gives the frames run against each bench and RTL.

================  ====================  ==========================================
RTL               Bench of cd23fbd      Bench of 1a73e15
================  ====================  ==========================================
correct           12 of 12 runs pass    12 of 12 runs pass (sign-off bench check)
lanes_idle fault  12 of 12 runs pass    frames fails on fit_start_idle, and
                                        without assertions on tile 6 (42 pixels)
================  ====================  ==========================================

Not checked
-----------

The new tile ends catch the fault only when the header follows the last
sample within one idle link cycle. With a count-0 tile end after 0, 1, 2, 3,
4 and 6 idle cycles in a scratch copy of the bench, the faulty RTL failed at
0 and 1 and passed from 2 on. A change of the FIFO crossing or of the lane
pipeline's depth can therefore move the frames out of the window with no
failure.

The ``drained`` path is still reached by no run. In a scratch copy of the
bench, a BIST request swept over 17 link cycles around the last sample of an
A-scan started BIST with the lanes still busy at four offsets on the faulty
RTL. enable_rule in mbist and bist_enable_quiet in bin_bank and delay_table
failed there, but with the simulation let on past them the status, the BIST
result and every later result tile were those of the correct RTL. BIST_EN
switches the macros to their BIST ports, so the late updates are lost, and
March C- leaves every bin zero in either case. Only the end of the run moves,
earlier by the cycles that the lanes still had to run, and the polling
captures, 13 µs apart, first showed bist_done at the same times on both. That
path is therefore checked only by the assertions, and only in a run that
reaches it.
