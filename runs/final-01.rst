final-01: final database, GDS and hand-off views
================================================

``make final gds views`` (commit beba98d, the RTL of 3d76861, 8 threads)
finished eco_hold.odb of eco-01. The final stage placed 283,537 fill cells
(sg13g2_fill_1 to fill_8, no decap) and wrote the database, DEF, netlist
without fill cells and SPEF in 50 s.

The stream took about 17 minutes. The DEF was streamed with the cells'
layouts, the kit's sealring.py added the seal ring, the kit's filler.py
(without its Activ and GatPoly step) added metal fill, and fill.py added
12,470 Activ and GatPoly bars and 572,151 Metal1 squares::

    [INFO] wrote build/tfm_chip/final_cells.gds with 391 cells
    [INFO] 12470 Activ and GatPoly fill bars, Activ 1125846 um2, GatPoly 1242449 um2 (13 s)
    [INFO] 572151 Metal1 fill squares (339 s)
    [INFO] wrote build/tfm_chip/final.gds (340 s)

The views are the GDS (183 MB), the LEF abstract, Liberty timing models of
the slow and fast corners (each written in a session of its own), the
netlist, the SPEF and the func SDC, in build/tfm_chip/views.

The project's size check reads the final database (make size-check)::

    core utilization        48.0%      51.3%  54871 cells 1151179 um2 and 12 macros 3169123 um2 over a core of 8426248 um2
    logic cells             31000      31256  +0.8%, of 38209 standard cells less 1 buffers and 6952 ties (pads and macros 78)
    FAIL  utilization 51.3% is more than 2 points from 48%

The cells grew by 31.4% from the scan netlist, by the clock trees, timing
and hold repair, antenna diodes and tie cells, so the core is 3.3 points
over its target. The outline that gives 48% on this design, a 3,720 um die
with a core of 3,000.00 x 3,001.32 um, is derived in section 9.1 of the
specification. ``runs/tfm_chip_routed.png`` shows the routed design
(make picture-routed).
