release-02: signoff run --release on the build of signoff-12 (release 1.1)
==========================================================================

``signoff run signoff/tfm_chip.toml --release -j 4 --out
build/signoff/release`` ran in the clone of commit 7353031 on the build
folder of signoff-12, from 18:09 to 19:07 UTC, beside the end of
signoff-12's own checks, drc-extra-03, the hand-off and the trials of
eco-06. In a release the pending list no longer opens a miss, so every
row counts as a failure.

The verdict::

    SIGNOFF FAIL tfm_chip (not signed off): 28 passed; failed: routing;
    not applicable: lock, frozen, rebuilt, levels, faults

=============  ========================================================
Group          Result
=============  ========================================================
routing        fail, 5 of 6: the top_layer item (46 bond-pad ports on
               TopMetal2), whose 'tool:' row a release does not accept
slack          pass, 63 of 63: setup +0.11551 ns at slow, hold
               +0.028096 ns at fast
electrical     pass, 28 of 28
record         pass, 18 of 18: the figures equal runs/signoff.csv of
               signoff-12
drc, lvs       pass: DRC clean with density (the kit's extra rules are
               left out of a release of over 10,000 cells and were run
               in drc-extra-03), LVS clean
the other 23   pass: design, size, structure, equiv, crossings,
               placement, bench, antenna, grid, parasitics, corners,
               coverage, macros, power, constrained, clocks, sdc,
               exceptions, ir, gatesim, rtl, mutants, goals
=============  ========================================================

The release bars fail on the one 'tool:' row and on nothing else. Release
1.1 is declared on this build as not signed off, with the top-layer item
open on the command's side and make top-layer-check standing in. The
lock group is not applicable here because the clone's run found no locked
limits beside it; ``signoff lock`` passes in the checkout. The same
build's hand-off (``make handoff``, 19 views, check passed) is described in
the integration notes, section 10.
