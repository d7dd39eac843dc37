grt-02: setup and hold repair one corner a session
==================================================

The global route stage of grt-01 repaired hold with both corners loaded,
and the fast corner's hold then read -3.508 ns on res_data[5]. Repair
stopped there after one resize (RSZ-0064) and left every other miss. A
session with the fast corner alone (flow/sta_report.tcl on grt.odb,
placement parasitics) showed the real state: fast-corner hold at -0.353 ns
(TNS -33.7 ns), mostly on the bin SRAMs' port B inputs of lane 1 and on
scan data pins, and nothing below -0.4 ns in the res_clk domain.

Two stages now follow the global route stage, both on global-route
parasitics with every mode loaded (``make grt-hold``, commit 0e2849d, the
RTL of 3d76861, 8 threads). grt_setup loads the slow corner alone and runs
repair_design and setup repair. grt_hold loads the fast corner alone and
runs hold repair. Each ends with incremental global route and antenna
repair::

    timing before   func   slow  setup  -0.119 tns    -0.660
    [INFO RSZ-0038] Inserted 122 buffers in 87 nets.
    timing grt_setup func   slow  setup  -0.069 tns    -0.112
    timing before   func   fast  setup   1.827 tns     0.000  hold  -0.248 tns    -0.407
    [INFO RSZ-0032] Inserted 14 hold buffers.
    timing grt_hold func   fast  setup   1.827 tns     0.000  hold   0.050 tns     0.000

=============================  ========  =========  ========
Figure                         grt-01    grt_setup  grt_hold
=============================  ========  =========  ========
func slow setup WNS (ns)       -0.119    -0.069     n/a
func fast hold WNS (ns)        -3.433    n/a        +0.050
overflow                       0         0          0
antenna violations             0         0          0
stage runtime (s)              1,008     116        77
=============================  ========  =========  ========

The one-corner stages judge only their own corner. Slow-corner hold and
fast-corner setup after grt_hold, and the typical corner, were not read
here. repair_design finds 60 to 80 fanout violations in each session and
inserts about 120 buffers each time, which was not traced yet.
