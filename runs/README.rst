Runs
====

The table lists every run that decided something, newest last. Timing is at
the slow corner with 5% derates and the specification's uncertainties; hold
before the clock tree is not repaired and only shown. Area is cells and
macros.

============  ========  ==================  =========  ========  ==============  ========  =====  ===============
Run           Commit    Stage reached       WNS (ns)   TNS (ns)  Hold WNS (ns)   Overflow  DRC    Area (um2)
============  ========  ==================  =========  ========  ==============  ========  =====  ===============
synth-01      bd1d9cb   synthesis           +1.719     0         -0.600          n/a       n/a    762,000 (cells)
place-01      bd1d9cb   detailed placement  +0.362     0         -0.443          16% est.  n/a    4,093,418
mutants-01    bd1d9cb   bench, mutants      n/a        n/a       n/a             n/a       n/a    n/a
mutants-02    3d76861   bench, mutants      n/a        n/a       n/a             n/a       n/a    n/a
place-02      3d76861   detailed placement  +0.150     0         -0.437          n/a       n/a    4,104,776
checks-01     3d76861   logic checks        n/a        n/a       n/a             n/a       n/a    n/a
cts-01        3d76861   global route        -9.522     -1127     -4.428          865       n/a    n/a
checks-02     3d76861   own scripts         n/a        n/a       n/a             n/a       n/a    n/a
cts-02        3d76861   clock tree          -0.305     n/a       -0.581          n/a       n/a    n/a
grid-01       358fd24   global route        n/a        n/a       n/a             0         n/a    n/a
grt-01        3d76861   global route        -0.119     -0.855    -3.433          0         n/a    n/a
grt-02        3d76861   global route        -0.069     -0.112    +0.050 (fast)   0         n/a    n/a
route-01      3d76861   detailed route      +0.032     0         -0.325          0         0      n/a
eco-01        3d76861   routed ECO          +0.025     0         +0.017 (fast)   0         0      n/a
final-01      3d76861   GDS and views       n/a        n/a       n/a             0         n/a    4,320,302
signoff-01    3d76861   sign-off            -0.703     -80.61    -0.000166       0         open   4,320,302
signoff-02    beba98d   sign-off            -0.703     -80.61    -0.000166       0         open   4,320,302
grid-02       2f9b373   floorplan check     n/a        n/a       n/a             n/a       n/a    n/a
cts-03        4c0b7e1   global route        -0.129     -0.477    +0.103          0         n/a    n/a
eco-02        4c0b7e1   routed ECO          -0.547     -3.213    +0.015 (fast)   0         n/a    n/a
fill-01       b2e7ef3   GDS fill            n/a        n/a       n/a             n/a       0      n/a
signoff-03    c5722f7   sign-off            -2.1445    -130.2    -0.002025       0         open   4,320,302
rc-01         c5722f7   routed, trials      -0.424     -3.85     n/a             0         0      n/a
signoff-04    4c0b7e1   sign-off            -1.0458    -10.28    -0.12979        0         6      4,325,090
signoff-05    beaefe1   sign-off            -1.0458    -10.28    -0.12979        0         6      4,325,090
grid-03       451d128   floorplan check     n/a        n/a       n/a             n/a       0      n/a
rc-02         1d2182a   detailed route      -0.186     -0.683    n/a             0         3      n/a
eco-03        d3b5282   routed ECO          -0.210     -0.338    +0.015 (fast)   0         n/a    n/a
cts-04        beaefe1   clock tree, trial   n/a        n/a       n/a             n/a       n/a    n/a
signoff-06    4d17c2a   sign-off            -0.11358   -0.2787   +0.033851       0         0      4,328,553
drc-extra-01  de87173   DRC, extra rules    n/a        n/a       n/a             n/a       0      n/a
checks-03     06b62bd   own scripts         n/a        n/a       n/a             n/a       n/a    n/a
eco-04        06b62bd   routed ECO, trials  n/a        n/a       n/a             0         n/a    n/a
ir-01         1d3ef59   IR report           n/a        n/a       n/a             n/a       n/a    n/a
cts-05        ecd41ef   clock route, trial  n/a        n/a       n/a             0         0      n/a
eco-05        c0ef1b4   routed ECO, trials  -0.425     -2.605    +0.034 (fast)   0         n/a    n/a
route-02      f0f21df   detailed route      +0.113     0         -1.777 (fast)   0         6      n/a
cts-06        919e9ad   grt, trial          -2.683     -357.2    n/a             0         n/a    n/a
signoff-07    919e9ad   sign-off            -0.2261    -0.5598   +0.012          0         0      4,327,517
signoff-08    5813cd8   sign-off            -0.029739  -0.02974  -0.12229        0         0      4,325,968
signoff-09    8180654   sign-off, stopped   +0.1155    0         +0.0174         0         n/a    n/a
release-01    5813cd8   sign-off, release   -0.029739  -0.02974  -0.12229        0         0      4,325,968
signoff-10    d9ecf64   sign-off, stopped   +0.1155    0         +0.0174         0         n/a    n/a
signoff-11    f410faa   four groups         +0.11551   0         +0.028096       0         n/a    n/a
drc-extra-02  5813cd8   DRC, extra rules    n/a        n/a       n/a             n/a       open   n/a
eco-06        6ff3ef7   routed ECO, trials  -0.088     n/a       n/a             0         0      n/a
signoff-12    7353031   sign-off            +0.11551   0         +0.028096       0         0      4,326,206
release-02    7353031   sign-off, release   +0.11551   0         +0.028096       0         0      4,326,206
drc-extra-03  7353031   DRC, extra rules    n/a        n/a       n/a             n/a       0      n/a
cts-07        102e37f   clock tree, trial   n/a        n/a       n/a             n/a       n/a    n/a
eco-07        102e37f   routed ECO, trials  -0.162     -0.279    +0.018 (fast)   0         0      n/a
signoff-13    102e37f   sign-off            +0.37334   0         +0.050012       0         22     4,326,661
mutants-03    47d4618   bench, mutants      n/a        n/a       n/a             n/a       n/a    n/a
signoff-14    021addd   sign-off            +0.43373   0         +0.023342       0         0      4,325,602
signoff-15    dd5b16b   sign-off, ECO       +0.45428   0         +0.023342       0         0      4,325,602
drc-extra-04  dd5b16b   DRC, extra rules    n/a        n/a       n/a             n/a       0      n/a
mutants-04    1a73e15   bench, mutants      n/a        n/a       n/a             n/a       n/a    n/a
mutants-05    b7ac7e7   bench, mutants      n/a        n/a       n/a             n/a       n/a    n/a
antenna-01    22e495b   detailed route      -0.512     -0.512    -1.954 (fast)   0         1      n/a
signoff-16    d142a4a   sign-off, ECO       +0.092396  0         +0.031964       0         0      4,350,432
signoff-17    300e7b0   sign-off, ECO       +0.085382  0         +0.031974       0         0      4,350,210
============  ========  ==================  =========  ========  ==============  ========  =====  ===============

From grt-02 on, timing is read with one corner loaded a session, on the
flow's nominal extraction, and the signoff runs give the sign-off's own
figures with maximum RC at the slow corner and minimum RC at the fast one.
eco-02 reads the extraction with the sign-off's capacitance scale (1.12 at
slow, 0.88 at fast), and its row is the trial on the routed database of
route-01, and eco-03's row the committed setup round and the fast hold round
after it on the route database of signoff-04, both at the sign-off's scale.
rc-02's row is routed at nominal capacitance, and its DRC column counts
the router's markers. grid-03's DRC column is the kit's TopMetal rules on
the grid alone. cts-04 and cts-06 are trials that are not in the flow;
cts-06's row is the flow's own global route before repair, slow corner
alone. cts-03's hold is at the slow corner. Hold marked
(fast) is at the fast corner. The DRC column of route-01 and eco-01 counts
the router's markers. signoff-09, signoff-10 and signoff-11 ran on
copies of signoff-08's databases up to eco_setup2, so they are not clean
builds of one commit; their hold is at the fast corner, signoff-09 and
signoff-10 were stopped after the slack and electrical groups, and
signoff-11 ran only the parasitics, slack, electrical and clocks groups. cts-07 is a tree-stage trial on signoff-12's place.odb; eco-07's row is
its chain of the six ECO rounds on signoff-12's route.odb (the last setup
round's and the last hold round's own figures), and its DRC column counts
the router's markers. signoff-13's DRC column counts the command's routing
markers (2 shorts, 20 spacing errors), which its DRC and LVS groups also
found.
release-01 is the release run on signoff-08's build. drc-extra-02's DRC
column is open: the run had not finished, and its nine finished parts had
no marker. eco-06's rows are single ECO stages on databases of signoff-11
and signoff-12 with the clock wires held; its WNS is the eco_setup trial's
at the slow corner on the flow's extraction. signoff-12 is the build of
release 1.1 and release-02 the release run on it. signoff-14 is a clean
build of 021addd that failed only the electrical group (two tie-driven
macro pins). signoff-15 ran on copies of signoff-14's databases up to
eco_hold2 with the eco_ties stage of 8f8d079 added, so it is not a clean
build of one commit; it is the current layout.
antenna-01 is the detailed route of the first build with the SRAM diodes,
before its ECO rounds, with the strict antenna check on a GDS streamed from
it; its hold figure is the fast corner's before hold repair. signoff-16 is
that build taken on to the GDS and signed off (SIGNOFF FAIL on the
electrical group). signoff-17 is signoff-16's build from its eco_hold2
database on, with the ECO diode placement and the eco_drivers round (SIGNOFF
OPEN on the top_layer row alone).

synth-01 and place-01 ran on the working tree just before
commit bd1d9cb, whose RTL differs from it only in the pads' supply pins and
the fit start. Each run has its record beside this file. ``tfm_chip_placed.png`` is the
placed design of place-01, ``tfm_chip_routed.png`` the routed design of
signoff-17, and ``tfm_chip_ir_VDD.png`` and ``tfm_chip_ir_VSS.png`` the static
drop maps of signoff-17 (0 mV blue to the worst drop red).
