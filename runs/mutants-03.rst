mutants-03: bench with the BIST reset run
=========================================

``signoff run signoff/tfm_chip.toml --only lock,design,bench,coverage,mutants
-j 4`` on a clone of commit 47d4618, which adds ``+test=bist_reset`` to the
bench. All twelve runs print BENCH PASS, and the figures match mutants-02::

    bench          17 of 17 items, 13.1 s of simulation (102 s in all)
    coverage       98.401 % of lines (923 of 938), 98.333 % of branches
                   (354 of 360)
    all modules    28 of 30 caught (93.3 %, bar 85 %)
    control logic  17 of 20 caught (85 %, bar 70 %)

The survivors are those of mutants-02 (23, 31, 101, 103 and 106), with the
same reasons.

Before and after the assertion fix
----------------------------------

``+test=bist_reset`` cuts a March C- run with rst_n 3,000 clk cycles in,
then at each clk edge from the request's crossing to the second march
operation and from the last operation to bist_done, with the assertions on
throughout. With rtl/mbist.sv of commit 021addd's parent, whose enable_rule
has no ``disable iff``, the bench check failed 16 of 17 items and the run
stopped at the first clk edge after rst_n fell::

    [122535000] %Error: mbist.sv:315: Assertion failed in
    tfm_tb.dut.u_core.u_mbist.enable_rule: 'assert' failed.

With commit 021addd the run passes, checks the recovered table and result
tiles against the model, and reads bist_done 0, bist_busy 0, no fail bit
and no sticky status in every capture after each cut.

Not checked: the cut after the edge that sets bist_done cannot confirm
through the ports that bist_done was 1 before the cut, and the entry and
exit cuts are counted in clk edges from the ring update (BIST_RISE in the
bench), so a change of the BIST latency would move them without a failure.
The bench now has twelve runs, the sign-off bench check's most.
