drc-extra-03: the kit's extra DRC rules on the GDS of release 1.1
=================================================================

``make drc-extra`` ran on the final GDS of signoff-12, the build of release
1.1 (final.gds, MD5 5278c870179089eed7a1e8c996c0bb97), in the clone of
commit 7353031, 3 threads, from 17:34 to 18:52 UTC, beside the end of
signoff-12, the release run release-02 and the trials of eco-06::

    make drc-extra EXTRA_BUILD=/var/cache/tfm/rel3_build/tfm_chip \
        EXTRA_OUT=/var/cache/tfm/drc_extra_rel3

The command's lines::

    PASS  drc          3 of 3 items passed, 4660 s
            note: not counted: 814 markers inside black boxes, where a
            bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4,
            Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL tfm_chip-extra (not signed off): 1 passed; not run:
    lock, design, bench, ... (every group but drc)

PARTIAL is the verdict of a run with --only drc. Markers in each part's
report file, as read here:

========  ================================================  ========================
Part      Rules                                             Markers
========  ================================================  ========================
extra0    wells, implants, gate, contacts, devices, pads,   0
          seal ring, MIM
extra1    LU.a                                              0
extra2    LU.d                                              0
extra3    LU.d1                                             0
extra4    LU.c, LU.c1                                       0
extra5    metal enclosure and area, fill, via arrays,       0
          slits
front     main deck, front end                              0
back      main deck, back end                               814, the bond-pad markers
                                                            that the command does not
                                                            count
wells     main deck, wells                                  0
density   the kit's density deck                            0
========  ================================================  ========================

The 814 markers lie inside the kit's pad cells, where the kit's bond pad
meets its I/O cell (the same count as drc-extra-01 and drc-extra-02); the
command does not count markers inside black boxes. This is the first run
of the extra rules on a release GDS that ran to its end.
