cts-04: ring_clk leaf buffers far from their registers (trial)
==============================================================

The sign-off of signoff-04 read 379.91 ps of clock-pin slew at the typical
corner on 22 registers of the ring_clk tree, against 150 ps. The leaf
buffer clkbuf_5_13__f_u_core.ring_domain_clk stands 830 um from its four
registers. The buffer distance was not the cause: the ring tree built on
its own at 200 um still left leaves 853 to 880 um from their registers.
The tree builder spreads its leaves evenly over the tall area of the ring
registers, which sit in clumps near the SRAMs, so some leaves are assigned
registers far away.

A trial on place.odb of signoff-04 (cts stage, 3 threads, 250 to 285 s a
run) moved each link and ring leaf buffer whose register group lies more
than 250 um away to the first group, gave every other group a copy on the
same input net, and grouped the result-domain registers within 100 um. It
was measured with placement estimates in func mode.

================================================  ===================  ===================
Figure                                            signoff-04 cts.odb   Trial
================================================  ===================  ===================
ring_clk clock-pin slew, typical / slow (ps)      258.9 / 269.3        32.6 / 46.3
res_clk_div clock-pin slew, typical / slow (ps)   141.7 / 213.4        46.6 / 70.8
Farthest leaf to register, ring / res (um)        880 / 469            189 / 62
clk insertion / skew, slow (ns)                   3.268 / 0.514        3.268 / 0.514
shift-mode skew, slow / typical (ns)              0.538 / 0.442        0.538 / 0.430
================================================  ===================  ===================

Rejected in the same trial: a second clock_tree_synthesis call for the
small trees (CTS-0065, then a crash in this OpenROAD version), a branching
buffer distance of 200 um (clk insertion 4.159 ns), and buffer lines from
each leaf to its registers (shift-mode skew 0.791 ns).

The change is not in the flow. The stage's own report after its repair
read -1.140 ns of slow setup against -0.948 ns without it, while func
timing alone was met in both, and that difference was not traced. The
moved leaves' input pins read 256 ps at the typical corner, the res_clk
pad path became one 1.45 mm wire, and nothing was routed. The routed
slew, the forwarded clock's port timing and the shift-mode skew after
routing must be checked before it is taken.
