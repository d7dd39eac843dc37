#######################
Darbhanga-TFM interface
#######################

1. Ports
========

The chip has 46 signal pads, listed below. Every input is sampled on a rising
edge of its clock, and every output is launched on a rising edge.

===========  ===  =====  ========  ===================  ===================================================
Port         Dir  Width  Clock     Pad edge             Function
===========  ===  =====  ========  ===================  ===================================================
lnk_clk      in   1                north                forwarded link clock, 100 MHz
lnk_valid    in   1      lnk_clk   north                word valid
lnk_sof      in   1      lnk_clk   north                first header word of a frame, used only with lnk_valid
lnk_data     in   24     lnk_clk   north, upper west    link word, bits 7:0 carry scan_in[7:0] in test mode
res_clk      out  1                south                forwarded result clock, clk / 2
res_valid    out  1      res_clk   south                byte valid
res_sof      out  1      res_clk   south                first byte of a tile
res_data     out  8      res_clk   south                result byte, carries scan_out[7:0] in test mode
ring_clk     in   1                south                ring clock, 10 MHz
ring_load    in   1      ring_clk  south                update and capture strobe
ring_in      in   1      ring_clk  south                serial in
ring_out     out  1      ring_clk  south                serial out to the next device
clk          in   1                south-east corner    core clock, 100 MHz, and the 20 MHz shift clock
rst_n        in   1      async     east                 chip reset, active low
test_mode    in   1      static    east                 1 for scan test, every domain clock muxed to clk
scan_en      in   1      clk       east                 scan shift enable and clock-gate test enable
===========  ===  =====  ========  ===================  ===================================================

The other 20 pads are supplies, and the pad ring is described in the
specification, section 9.2.

2. Link port
============

2.1 Timing
----------

The board launches every link word on a rising edge of lnk_clk, and the chip
samples it at the next rising edge. The input delays are measured from the
rising edge of lnk_clk at its pin.

============================================  ==========  =======  =========
Parameter                                     Min         Nominal  Max
============================================  ==========  =======  =========
lnk_clk frequency                                         100 MHz
lnk_clk offset from clk                       -1,000 ppm  0        1,000 ppm
Input delay of lnk_valid, lnk_sof, lnk_data   1.0 ns               4.5 ns
============================================  ==========  =======  =========

2.2 Frame words
---------------

A frame is two header words, the first marked by lnk_sof, followed by its data
words. Header word 0 is laid out as follows.

======  ==================  =====================================================
Bits    Field               Meaning
======  ==================  =====================================================
23:22   type                0 A-scan, 1 last A-scan of tile, 2 table, 3 reserved
21:17   transmit element    A-scan transmit element, or the element of a table
16:12   receive element     A-scan receive element, ignored in a table frame
11:0    unused              sent as 0, ignored
======  ==================  =====================================================

Header word 1 is laid out as follows.

======  ==================  =====================================================
Bits    Field               Meaning
======  ==================  =====================================================
23      unused              ignored
22:13   count               samples (1 to WINDOW_DEPTH) or entries (1 to 256)
12:0    start               window start index of an A-scan, ignored in a table
======  ==================  =====================================================

An A-scan data word holds one sample, as follows. Sample j of the window is
sample index start + j.

======  =====  =======================================
Bits    Field  Meaning
======  =====  =======================================
23:12   I      in-phase sample, 12-bit two's complement
11:0    Q      quadrature sample, 12-bit two's complement
======  =====  =======================================

Data word i of a table frame (i from 0 to count - 1) holds the entry of pixel i
for the frame's element, as follows. The entry is written to the table at
{element, group i / 4}, lane i mod 4, in both copies.

======  ==========  ===============================================
Bits    Field       Meaning
======  ==========  ===============================================
23:15   unused      ignored
14      aperture    1 when the element sees the pixel
13:12   angle bin   angle bin of the pixel-element pair, 0 to 3
11:0    delay       one-way delay in samples
======  ==========  ===============================================

2.3 Link behaviour
------------------

A word is taken when lnk_valid is 1, and lnk_sof is looked at only in such a
word. Idle cycles may separate the words of a frame. A frame ends at its count
or at the next lnk_sof. Words before the first lnk_sof after a reset are
dropped without a flag.

The chip can hold 16 entries between the link and the core. The two header
words of a frame take one entry, and each data word takes one. A header whose
word 1 never comes, because a second lnk_sof arrives first, is kept as a cut
header. A header cut by link_reset is lost without a flag. The outcomes of a
full buffer, a cut header and every other frame error are given in the
specification, section 3.3.

3. Result port
==============

3.1 Timing
----------

res_clk is clk divided by two. res_valid, res_sof and res_data are launched on
the same edge of the divided clock from which res_clk leaves, and the board
samples them at the next rising edge of res_clk. The output delays are measured
from the rising edge of res_clk at its pin.

============================================  ======  =======  ======
Parameter                                     Min     Nominal  Max
============================================  ======  =======  ======
res_clk frequency                                     50 MHz
Output delay of res_valid, res_sof, res_data  1.0 ns           9.0 ns
============================================  ======  =======  ======

A result output therefore reaches its pin between 1 ns before and 11 ns after
the res_clk edge that launched it. res_clk is low while the clk domain is in
reset from rst_n, and it runs at all other times. In test mode it carries clk.

3.2 Byte stream
---------------

A tile's result is 1,024 bytes, four for each pixel in raster order. The bytes
of a pixel leave most significant first, bits 31:24, 23:16, 15:8 and then 7:0 of
the result word given in the specification, section 4. res_valid is 1 with every
byte, and res_sof is 1 only with the first byte of pixel 0. Bytes of a tile may
be separated by cycles with res_valid at 0. The four bytes of a word leave in
consecutive res_clk cycles, and the fit makes one word every 16 clk cycles
(specification, section 6.4). Tiles leave in the order of their tile ends. When
no byte is sent, res_valid, res_sof and res_data are 0.

4. Register ring
================

4.1 Protocol and timing
-----------------------

The ring is a 64-bit shift register on ring_clk. At a rising edge with
ring_load at 0 it shifts by one bit. ring_in enters at bit 63, every bit moves
down one place, and bit 0 is lost. ring_out is a register that shows bit 0, so
it presents a bit before the edge that shifts it out. At a rising edge with
ring_load at 1 the configuration takes bits 15:0 of the shift register (update),
and in the same edge the shift register takes the capture word (capture).

An access therefore goes as follows, bit 0 first in both directions.

1. The board shifts the 64-bit word in on ring_in over 64 edges with ring_load
   at 0, so that the first bit sent ends in bit 0. Bits 63:16 are ignored.
2. The board raises ring_load for one edge, which writes the configuration and
   captures the status.
3. Over the next 64 edges ring_out shows capture bit k before edge k + 1, while
   the next word can shift in.

An update always takes bits 15:0 of the shift register. When fewer than 64
shifts separate two updates, those bits still hold part of the capture word of
the first, moved down one place for each shift, and ring_in bits reach bit 15
only after 49 shifts. Only an update after a full 64-bit shift therefore writes
exactly the word shifted in. Two updates in consecutive cycles write back the
configuration just captured.

Each device in a daisy chain adds 64 bits. The ring inputs and output have the
timing below, against the rising edge of ring_clk at its pin.

==========================================  ======  =======  ======
Parameter                                   Min     Nominal  Max
==========================================  ======  =======  ======
ring_clk frequency                                  10 MHz
Input delay of ring_load, ring_in           0 ns             40 ns
Output delay of ring_out                    0 ns             40 ns
==========================================  ======  =======  ======

4.2 Configuration word
----------------------

The configuration is held in ring_regs and has the fields below. rst_n sets
them to the reset values given.

=====  ============  =====  ====================================================================
Bits   Name          Reset  Meaning
=====  ============  =====  ====================================================================
0      core_reset    0      soft reset of the core while 1 (specification, section 2.5)
1      link_reset    0      soft reset of the link while 1
2      bist_start    0      a change from 0 to 1 between two updates requests one BIST run
3      status_clear  0      1 at an update clears every sticky status bit, at each such update
11:4   amp_gain      1      amplitude gain
15:12  amp_shift     0      amplitude right shift
=====  ============  =====  ====================================================================

4.3 Capture word
----------------

The capture word that the shift register takes at ring_load is laid out as
follows.

=====  ================  ===========================================================
Bits   Name              Content
=====  ================  ===========================================================
15:0   configuration     the configuration as just updated
31:16  status            sticky status bits 15:0 (section 5)
32     bist_done         a BIST run has finished since its request
33     bist_busy         a BIST run is pending or running
45:34  bist_fail         one fail bit per macro, valid when bist_done is 1
46     init_clear_busy   the initial clear of the bin banks is running
47     fit_busy          a tile end is held, or a fit runs until its last result word
54:48  WINDOW_DEPTH      the window depth the chip was built with
63:55  unused            0
=====  ================  ===========================================================

The bist_fail bits belong to the macros in this order: bits 34 to 37 the I
macros of lanes 0 to 3, bits 38 to 41 the Q macros of lanes 0 to 3, bit 42
u_sram_tx0, bit 43 u_sram_tx1, bit 44 u_sram_rx0 and bit 45 u_sram_rx1.

4.4 Crossing to the core
------------------------

Each status bit is synchronised into ring_clk on its own, so a capture shows
the status as it was up to three ring_clk cycles earlier. bist_fail is captured
only when the synchronised bist_done is 1. An update reaches every domain that
uses it within four cycles of that domain's clock. amp_gain and amp_shift are
taken by the fit unit at the start of each tile's fit. core_reset and link_reset
are levels. A bist_start change from 0 to 1 requests one BIST run under the
conditions given in the specification, section 12.2. The registers of these
crossings are reset by rst_n alone, so the core's copy of the configuration
follows the ring through a core_reset.

5. Status bits
==============

The sticky status bits are listed below. Each is set by the event given and
stays set until rst_n, status_clear or the reset named in the last column. All
are in the clk domain except fifo_overflow, which is in the lnk_clk domain.

===  ================  ===================================================================  ==========
Bit  Name              Set when                                                             Also reset
===  ================  ===================================================================  ==========
0    short_frame       an accepted A-scan or table frame ends before its count              core_reset
1    long_frame        words follow the count of an accepted frame                          core_reset
2    table_drop        a table frame is dropped because a window buffer is held             core_reset
3    ascan_busy_drop   an A-scan is dropped during the initial clear or while fit_busy      core_reset
4    bist_drop         a frame is dropped during BIST                                       core_reset
5    fifo_overflow     a link word is dropped because the FIFO is full                      link_reset
6    buffer_drop       an A-scan is dropped because both window buffers are held            core_reset
7    count_error       a count is 0, above WINDOW_DEPTH (A-scan) or above 256 (table)       core_reset
8    missing_tile_end  a table header, whole or cut, ends an open tile                      core_reset
9    tile_abandoned    BIST is requested while a tile is open or a tile end is held         core_reset
10   header_cut        a header is cut before word 1 by a second lnk_sof                    core_reset
11   bad_frame         a whole header of type 3 arrives                                     core_reset
12   tile_end_overrun  a tile end is discarded because another is held                      core_reset
===  ================  ===================================================================  ==========

Bits 13 to 15 are 0.

6. Reset and test ports
=======================

rst_n is asynchronous. For timing it is constrained with an input delay of
0 to 4 ns. Its minimum length and the effect of each reset are given in the
specification, sections 2.4 and 2.5.

test_mode is static. At 1 it selects scan test, muxes every domain's clock to
clk, takes every domain's reset from rst_n, and forces both soft resets and
the BIST request off. scan_en shifts the chains while test_mode is 1. In the
shift mode clk runs at 20 MHz, and every port has an input or output
delay of 1.0 to 10.0 ns.

7. Requests that meet on one resource
=====================================

This section gives, for every resource that two requests can reach in one
cycle, the outcome or that the order is free.

7.1 The two ports of a bin macro
--------------------------------

Port A only reads and port B only writes, and the two never address the same
word in one cycle, because the macro has no collision logic. The lanes read a
bin on port A in A0 and write its sum on port B two cycles later, at the end of
A2. In between, port A reads the bins of the next two groups, whose addresses
differ in the group bits. The fit unit reads a bin on port A and clears it on
port B one cycle later, while port A reads the next bin. The initial clear uses
port B alone. BIST reads on port A and writes on port B in successive cycles,
never at the same address in one cycle. Write-through is never used. The
assertions functional_ports_apart and bist_ports_apart in bin_bank check in
every bench run that the two ports never meet on one word.

7.2 The fit unit and the lanes
------------------------------

The fit unit and the lanes never use a bank in the same cycle. From a tile end
until the fit's last result word (fit_busy), and during the initial clear, every
A-scan header is dropped whole (specification, section 3.3). A tile end is held
from its header until its fit starts, whatever it waits for. Its fit starts when
the banks are free. The fit starts only after the tile's last write-back
(specification, section 6.3). The assertion fit_after_updates in accumulator
checks in every bench run that no fit read or clear meets an update in A0 to A2.

7.3 A table write and a lane lookup
-----------------------------------

A table frame first cancels an unfinished A-scan, and it is accepted only when
no window buffer is held by an accepted, complete A-scan. The lanes therefore
never read the table while a table frame writes it. An A-scan that follows a
table frame at once makes its first lookup after the frame's last entry has
been written. A table frame during the fit is accepted, because the fit does
not use the table. The assertion read_write_apart in delay_table checks in every
bench run that a lookup and an entry write never meet.

7.4 BIST and traffic
--------------------

A BIST request stops frame intake. Every frame from the request until mbist is
done is dropped with bist_drop, and a type-1 header among them still ends the
tile. An unfinished frame is cut with short_frame. When a tile is open or a tile
end is held, tile_abandoned is set, and the tile stays open. The lanes and the
accumulators then drain, and a fit that has started runs to its last result
word. A tile end that is held at the request, or that arrives before mbist is
done, waits until the run ends. Its fit then reads the bins that BIST left at
zero and sends an all-zero result tile. Every MEN and BIST_MEN is low in the
cycle before and the cycle after each BIST_EN edge, which the assertions
enable_rule in mbist and bist_enable_quiet in bin_bank and delay_table check in
every bench run. The table holds zeros after the run and must be loaded again.
A BIST request during a run, or while core_reset is set, is ignored.

7.5 A ring update and the core
------------------------------

The outcomes when a ring update meets the core's use of the configuration are
as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - amp_gain or amp_shift changed while a fit runs
     - The running fit keeps the values it took at its start, and the change
       takes effect at the next tile's fit.
   * - status_clear and a new sticky event in the same cycle
     - The event wins and its bit stays set.
   * - status_clear and the capture of the same ring_load
     - The capture shows the status before the clear. An event raised from
       three ring_clk cycles before such an update until the clear reaches its
       domain can be cleared before any capture shows it.
   * - A soft reset changed by an update
     - Each receiving domain sees the change at its own time (specification,
       section 2.3), and the order between domains is free.
   * - bist_start changed from 0 to 1 while core_reset is set
     - Ignored. A bist_start left at 1 through a core_reset requests nothing.
   * - A ring access during core_reset or link_reset
     - Carried out as usual, because ring_regs is reset only by rst_n.

7.6 A reset and a transfer between clocks
-----------------------------------------

Soft resets are synchronised into every domain that they enter and act there
synchronously. They never clear a pointer across the crossing. core_reset and
link_reset flush the FIFO read side for as long as they are set, by discarding
one entry a cycle, as fast as the link can fill it, so the read pointer moves
one Gray step at a time (specification, section 2.3). rst_n is the only
asynchronous reset, and it resets both sides of the FIFO at once.

A frame in flight through the FIFO when a reset starts is dropped. An A-scan
makes no update, and a table frame keeps the entries already written. After
link_reset, link_rx leaves reset and the read-side flush ends at different
moments. A frame that starts in the first lnk_clk cycle after link_rx leaves
reset is still delivered whole, because its first entry needs two words and
the two-stage pointer synchronizer before it can reach the read side, which is
later than the end of the flush. After core_reset the parser takes the first
header entry that reaches it and discards data entries before it.

clk and res_clk_div are synchronous, and res_clk keeps running through
core_reset, so result_tx is reset with the rest of the core. Its byte sender
is cleared by core_reset as seen in the clk domain as well as by its own
synchronised copy, so neither side of the word buffer sees the other's pointers
reset first and no stale word is sent. Result bytes in flight are lost, and
res_valid stays 0 until the next tile is sent.

7.7 A reset and a port
----------------------

The minimum reset lengths are given in the specification, section 2.4, and a
reset's end in each domain in section 2.3. The ports behave as below during each
reset and in the first cycle after it ends.

.. list-table::
   :header-rows: 1
   :widths: 13 12 35 40

   * - Reset
     - Port
     - While in reset
     - First cycle after the reset ends
   * - rst_n
     - link
     - Words are ignored.
     - A word with lnk_valid and lnk_sof is accepted as a frame start. Earlier
       words without lnk_sof are dropped without a flag.
   * - rst_n
     - ring
     - ring_load and ring_in are ignored, and the shift register and ring_out
       are 0.
     - A ring_load is taken as an update and a capture.
   * - rst_n
     - result
     - res_valid, res_sof and res_data are 0.
     - The port stays idle until a tile is sent.
   * - rst_n
     - frames
     - No frame is accepted.
     - Table frames are accepted at once. A-scans are dropped with
       ascan_busy_drop until the initial clear ends 1,025 clk cycles after the
       reset.
   * - core_reset
     - link
     - link_rx runs, and entries that reach the core are flushed.
     - The parser takes no entry in this cycle and takes the first header
       entry after it. Table frames are accepted at once, and A-scans after
       the initial clear.
   * - core_reset
     - result
     - res_valid, res_sof and res_data are 0, and res_clk runs.
     - The port stays idle until a tile is sent.
   * - core_reset
     - ring
     - Not affected.
     - Not affected.
   * - link_reset
     - link
     - Words are ignored.
     - A word with lnk_valid and lnk_sof is accepted as a frame start, and the
       frame is delivered whole.
   * - link_reset
     - ring, result
     - Not affected.
     - Not affected.

7.8 Requests whose order is free
--------------------------------

The four lanes update four separate banks, so the order of their updates is
free. The order of the A-scans within a tile and of the table frames within a
table load is free, because the sums do not depend on it. Status events of
different bits in one cycle are independent. A ring access and link traffic
are independent, except for the soft resets and the BIST request above. Two
tile ends never share a result. While one is held, a second is discarded with
tile_end_overrun.
