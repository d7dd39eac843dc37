cts-07: a buffer for clock gates on long tree nets, and the late subtree
========================================================================

Two questions on signoff-12's databases (commit 7353031): where the
192 ps clock pin of DR-49 comes from and how to mend it in the tree stage,
and which sinks make the clk insertion and skew misses of make clock-check
(DR-41).

Cause of the slow clock pin (DR-49)
-----------------------------------

The buffer wire18767 is not from the tree stage's repair_design, as DR-49
first said, but from the clock builder's own wire repair
(clock_tree_synthesis -repair_clock_nets), which the tree stage's log
shows right after the builder::

  [INFO RSZ-0047] Found 3 long wires.
  [INFO RSZ-0048] Inserted 3 buffers in 3 nets.

The three buffers are wire18767, wire18768 and wire18769. wire18767 sits
halfway along clknet_7_94__leaf_clk_tap, whose buffer stands at
(2,018, 1,281) um beside rx0's west edge, and drives net18767: four leaf
buffers and the copy u_dout_clock_gate.u_cell_copy_1 of lane 2's
accumulator, spread from x = 2,644 to 3,300 um and y = 1,562 to 1,918 um
(1,366 um of half perimeter with the buffer). The gate copy's clock pin
reads 0.192 ns of slew at the typical corner on the sign-off's SPEF.

Trials in the tree stage
------------------------

The tree stage of commit 416083f with each change, on signoff-12's
place.odb, 8 threads, about 210 s a run:

1. repair_clock_nets -max_wire_length 700 after the builder: stopped with
   RSZ-3006 on clknet_trunk_1. The command walks the nets of every clock
   driver, the held trunk included, and has no list of nets to leave; a
   do-not-touch flag on the trunk nets did not stop it. Not kept.
2. A buffer beside the clock pin of each clock gate that hangs on a tree
   net whose pins span more than 500 um (gate_net_reach, gate_buffer
   sg13g2_buf_8; "Gates on long nets" in flow/tfm_chip/clock.tcl), ahead
   of the balancing, which then delays them like any other leaf. Kept, in
   the flow from commit 102e37f. It buffers 7 gates:

==================================================  ==========================  ===========
Gate                                                Net                         Span (um)
==================================================  ==========================  ===========
u_window.g_read[1].u_clock_gate.u_cell_copy_7       clknet_7_32__leaf_clk_tap   528
lane 0 u_a1_clock_gate.u_cell_copy_14               clknet_7_40__leaf_clk_tap   734
lane 0 u_a1_clock_gate.u_cell_copy_11               clknet_7_44__leaf_clk_tap   668
window g_sample[50].u_clock_gate.u_cell_copy_16     clknet_7_77__leaf_clk_tap   576
u_table.g_dout[2].u_clock_gate.u_cell_copy_11       clknet_7_92__leaf_clk_tap   794
u_table.g_dout[2].u_clock_gate.u_cell_copy_12       clknet_7_92__leaf_clk_tap   794
lane 2 u_dout_clock_gate.u_cell_copy_1              net18767                    1,431
==================================================  ==========================  ===========

Measured on the tree stage's database with placement estimates
(scripts/clock_report.tcl, func mode, typical corner, estimated RC):

======================================  ====================  ====================
Figure                                  signoff-12 cts.odb    trial 2
======================================  ====================  ====================
clk insertion, estimate (ns)            1.700 to 2.256        1.700 to 2.258
worst clock-pin slew (ns)               0.198, gate copy_1    0.149, lane 1
                                                              addr_a1[7]_reg
clock pins over 0.150 ns                1                     0
slow insertion at the tree, max (ns)    3.268                 3.271
slow skew at the tree (ns)              0.514                 0.517
======================================  ====================  ====================

The new worst pin, behind lane 1's gate copy u_a1_clock_gate.u_cell_copy_7
(an sg13g2_slgcp_1 with four registers within 60 um), was there before the
change as well; on signoff-12's SPEF it was under the bar.

On the routed layout (signoff-13, make clock-check on the sign-off's SPEF)
no clock pin is over 0.150 ns at the typical corner: the worst is 0.148
ns at lane 1's addr_a1[1]_reg, behind that same gate copy, so the margin
there is 2 ps. The tree with the seven buffers routed to larger detours
than signoff-12's, though (see signoff-13).

The late subtree (DR-41)
------------------------

On signoff-12's final database and its slow SPEF (func mode), the 6,993
clk register pins arrive at 2.794 to 3.746 ns, median 2.984 ns; 768 of
them after 3.3 ns. Each pin was traced up its tree to the level-5
buffers. All 768 lie below clkbuf_3_5_0_clk_tap: 199 below clkbuf_5_20,
184 below clkbuf_5_22, 178 below clkbuf_5_21 and 207 below clkbuf_5_23 (49
of them behind wire18767). No pin below another level-5 buffer arrives
after 3.3 ns. clknet_3_5_0_clk_tap runs 2,796 um of wire for 517 um of
pin half perimeter, the detour of cts-05 and cts-06; clknet_7_90 and
clknet_7_91 run 1,423 and 1,295 um for 174 um each. The clock side of the
path into lane 2's SRAM clock pin, as the timer gives it (arrival in ns at
each buffer's output)::

  u_pad_clk             0.435
  clkbuf_trunk_4        1.324
  clkbuf_0_clk_tap      1.522
  clkbuf_2_2_0_clk_tap  1.938
  clkbuf_3_5_0_clk_tap  2.170
  clkbuf_5_23_0_clk_tap 2.767   (0.596 ns, 991 um across rx0)
  clkbuf_7_94__f        2.979
  wire18767             3.149
  clkbuf_leaf_275       3.473   (0.324 ns on net18767)
  clkbuf_macro_4        3.598
  A_CLK                 3.600

Trial: the detoured clock nets routed again
-------------------------------------------

flow/trials/grt_clock_reroute.tcl (not part of the flow) routes the design
globally as the flow does, finds the clock nets whose guides reach more
than 40 um beyond their cells, and routes them again in an incremental
route together with the signal nets whose guides cross their cells' box.
On signoff-12's cts.odb (4 threads, slow corner alone) it found 18 such
clock nets (cts-06 counted 17 on the flow's route) and 15,603 signal
nets. Both ways of marking the nets for the incremental route failed to
route any of them:

- taking one input pin off each net and connecting it again: the router
  printed GRT-0009, rerouting 0 nets;
- grt::add_net_to_route on each net: no net routed again.

The guides, the wire length (6,368,479 um) and the clk arrivals at the
slow corner on the global routes (3.203 to 5.011 ns in the trial's own
estimate) stayed the same. The router routes again only nets whose pins
moved, as cts-06 found, so the clock tracks cannot be taken back from the
signal nets after the full route in this version. The detour stays the
cause of the clock check's insertion and skew misses.
