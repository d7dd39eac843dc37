drc-extra-04: the kit's extra DRC rules on the GDS of signoff-15
================================================================

``make drc-extra`` ran on the final GDS of signoff-15 (final.gds, MD5
a4af2ba1b5daee41de5b752e9f5017ec), in a clone of commit dd5b16b, 3
threads, from 10:25 to 11:48 UTC on 2026-12-27, beside the sign-off run of
signoff-15 and its own checks::

    make drc-extra EXTRA_BUILD=/var/cache/tfm/s15_build/tfm_chip \
        EXTRA_OUT=/var/cache/tfm/drc_extra_s15

The command's lines::

    PASS  drc          3 of 3 items passed, 4964 s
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
meets its I/O cell, the same count as in drc-extra-01 to drc-extra-03.

An earlier start of the same check on signoff-14's GDS, at 09:20, was
stopped at 09:58 once eco_ties had been written, since that GDS was to be
replaced; its finished parts are not recorded.
