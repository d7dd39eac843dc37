###########################
Darbhanga-TFM specification
###########################

1. Design
=========

Darbhanga-TFM is the imaging engine of a phased-array ultrasonic flaw detector,
built as one IHP SG13G2 chip with a pad ring, seal ring and fill. It images one
16 × 16 pixel tile at a time by the total focusing method, from the full-matrix
capture of a 32-element probe.

For each transmit-receive pair the acquisition board sends one A-scan window of
up to WINDOW_DEPTH complex samples over a 24-bit source-synchronous link. Four
pixel lanes apply the window to all 256 pixels of the tile in 64 cycles. Each
lane adds the transmit and receive delays of its pixel, checks the sum against
the window, selects the sample and adds it into one of 16 angle bins (4 transmit
bins by 4 receive bins) held in the lane's own bin bank. When the tile's last
A-scan has been applied, the fit unit reduces each pixel's 16 complex bins to a
32-bit result and clears them. The results leave on an 8-bit port whose clock
is forwarded at half the core clock. Configuration, status and memory BIST are
reached through a daisy-chained register ring on its own 10 MHz clock.

The design is one flat level, ``tfm_chip``, which holds the pad cells and the
core ``tfm_core``. A flat level keeps the clock tree, the power grid and timing
in one database. WINDOW_DEPTH is 64 by default and may be set from 48 to 80.

1.1 Units
---------

The units are listed below in data-flow order. Each is one module in its own
file.

====================  ==============  ============  ==================================================
Unit                  Module          Clock         Function
====================  ==============  ============  ==================================================
Link receiver         link_rx         lnk_clk       input registers at the pads, frame start, header
                                                    packing, FIFO write side
CDC FIFO              cdc_fifo        lnk_clk, clk  16 entries of 50 bits, Gray-coded pointers
Frame parser          frame_parser    clk           header decode and frame rules, samples to the
                                                    window file, entries to the table
Window register file  window_rf       clk           two buffers of WINDOW_DEPTH × 24 bits, one write
                                                    port, four read ports
Lane sequencer        lane_sequencer  clk           pixel group issue, table addresses, buffer
                                                    release, tile end
Pixel lane (4)        pixel_lane      clk           delay sum, window and aperture check, sample and
                                                    bin select
Delay table           delay_table     clk           four single-port 1024 × 64 macros in two copies,
                                                    write path from the parser
Accumulator (4)       accumulator     clk           read-modify-write of one bin bank, initial clear
Bin bank (4)          bin_bank        clk           two two-port 1024 × 32 macros, for I and Q
Fit unit              fit_unit        clk           reads and clears 16 bins a pixel, computes the
                                                    result word
Result transmitter    result_tx       res_clk_div   result word to the 8-bit port
Register ring         ring_regs       ring_clk      configuration, status and BIST control, crossings
                                                    to clk
Memory BIST           mbist           clk           March C- test of all 12 macros through their BIST
                                                    ports
Clocks and resets     clock_reset     all           reset synchronizers, test clock muxes, result
                                                    clock divider
====================  ==============  ============  ==================================================

SRAMs, clock gates, clock muxes, clock buffers and synchronizers are used only
through the wrappers ``sram_2p_1024x32``, ``sram_1p_1024x64``, ``clock_gate``,
``clock_mux``, ``clock_buf``, ``sync_bit`` and ``reset_sync``.

1.2 Data flow of a tile
-----------------------

A tile starts with its delay table. The board sends 32 table frames, one for
each element, and each writes that element's 256 entries into both copies of the
delay table. The board then sends the tile's 1,024 A-scan frames, one for each
transmit-receive pair, and gives the last of them the last-of-tile type.

link_rx registers every word at its pad and writes it into the CDC FIFO, with
the two header words of a frame packed into one entry. frame_parser reads the
FIFO on clk, decodes the header and writes the samples into a free buffer of
window_rf. The lane sequencer issues one pixel group (four pixels, one for each
lane) per cycle, 64 groups for each A-scan. For every group the transmit and
receive entries are read from the two table copies in the same cycle. Each lane
forms the sample index, selects the sample from the window and sends an update
to its accumulator, which reads the bin, adds the sample and writes the sum
back.

The last-of-tile header ends the tile. Five cycles after the tile's last update
the fit unit reads each pixel's 16 bins, clears them and passes the result word
to result_tx, which sends it as four bytes.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The chip has the clocks below. clk, lnk_clk and ring_clk are mutually
asynchronous, and the result clocks are derived from clk.

=============  =============================================  =========  ============================
Clock          Source                                         Frequency  Domain
=============  =============================================  =========  ============================
clk            pad clk, south edge at the south-east corner   100 MHz    core
lnk_clk        pad lnk_clk, forwarded by the board            100 MHz    link_rx, FIFO write side
ring_clk       pad ring_clk                                   10 MHz     ring_regs
res_clk_div    clk / 2, output of u_res_clk_buf               50 MHz     result_tx
res_clk        output port res_clk                            50 MHz     forwarded result clock
=============  =============================================  =========  ============================

res_clk_div is made from clk by a toggle register in clock_reset followed by the clock_buf
instance ``u_res_clk_buf``, on whose output the SDC defines it. The result
domain's clock, after its test mux, also drives the res_clk pad, where the SDC
defines res_clk. The divider is reset by rst_n alone, so res_clk keeps running
through core_reset and the result domain sees that reset.

Data crosses between clocks in three places. Link words enter the clk domain
through the CDC FIFO, whose pointers are Gray-coded and synchronised in two
stages. Ring configuration and status cross through sync_bit and a toggle
handshake, described in the interface description, section 4. Result words
pass from clk to res_clk_div, which are synchronous. The result buffer is
written on clk and read on res_clk_div, so no one-cycle strobe of clk is ever
sampled by the slower clock.

2.2 Modes
---------

The chip is signed off in the three modes below. Their names are fixed, because
the locked limits use them.

=====  ============================================  =================================================
Mode   Clocks                                        Held by case analysis
=====  ============================================  =================================================
func   clk, lnk_clk, ring_clk, res_clk_div, res_clk  test_mode = 0, scan_en = 0
bist   as func                                       test_mode = 0, scan_en = 0, BIST enable = 1
shift  every domain on clk at 20 MHz (50 ns)         test_mode = 1, with scan_en and rst_n left free
=====  ============================================  =================================================

BIST enable is mbist's ``bist_active``, which drives the BIST_EN pin of every
macro. It is left free in func, so its edges at the start and the end of every
run are timed there, and so are both port sets of every macro. In shift mode
scan_en and rst_n are left free, so the capture paths and the reset tree are
timed too. In test mode lnk_clk, ring_clk and res_clk_div are each replaced by
clk through a clock_mux.

2.3 Reset sources
-----------------

rst_n asserts asynchronously in every domain and is released through one
two-stage reset_sync for each of clk, lnk_clk, ring_clk and res_clk_div. The
ring adds two soft resets, core_reset (configuration bit 0) and link_reset
(configuration bit 1). A soft reset is a level. It is synchronised on both of
its edges by sync_bit into each domain that it enters and acts there as a
synchronous reset or flush. Only rst_n is asynchronous.

A reset never clears a FIFO pointer across the crossing. A soft reset flushes
the FIFO read side for as long as it is set, by discarding one entry a cycle
while the FIFO is not empty. The read pointer therefore moves one Gray step at a
time, and the write side never samples a pointer in which several bits change
at once. The parser takes no FIFO entry while either soft reset is set, nor in
the first clk cycle after any reset ends. In test mode every domain's reset
comes straight from rst_n through a mux after its reset_sync, and both soft
resets and the BIST request are forced to 0, so that shifting a chain never
resets a domain.

A reset ends in a domain at the clock edge at which the domain's synchronised
reset is released, which can be seen at the output of its synchronizer. For
rst_n and for a soft reset alike this is the second or third rising edge of the
receiving clock after rst_n rises or after the ring update that clears the bit,
depending on the phase. No port accepts a transfer while the logic behind it is
in reset.

2.4 Minimum reset lengths
-------------------------

Each reset must last at least the time below, with all clocks running. The
hardware stretches no reset.

==========  =======================================  ===============================================
Reset       Minimum length                           Reason
==========  =======================================  ===============================================
rst_n       low for 400 ns (4 ring_clk cycles)       every domain, the 10 MHz ring included, is
                                                     clocked at least four times in reset
core_reset  set for 200 ns (2 ring_clk cycles)       20 clk and 10 res_clk_div cycles against the
                                                     two synchronizer stages and the one edge that
                                                     a synchronous reset needs
link_reset  set for 200 ns (2 ring_clk cycles)       20 lnk_clk and 20 clk cycles on the same count
==========  =======================================  ===============================================

A soft reset is set by one ring update and cleared by a later one, at least two
ring_clk cycles apart. Two cycles is also the shortest pulse that the ring can
make, because an update in the very next cycle writes back the configuration
just captured. An update that follows the previous one by fewer than 65 ring_clk
cycles takes its low configuration bits from the capture word (interface
description, section 4.1). At a gap of two cycles link_reset (bit 1) moves into
core_reset (bit 0), so the shortest link_reset alone that the ring can make is
3 ring_clk cycles, while a 2-cycle link_reset can be made inside a core_reset.
The testbench applies core_reset alone for 2 cycles, link_reset alone for 3
cycles, both together for 3 cycles, and a 2-cycle link_reset inside a longer
core_reset (``+test=resets``).

2.5 Effect of each reset alone
------------------------------

Each reset alone does what the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - rst_n
     - Every register goes to its reset state, the ring configuration to its
       defaults, and every status bit is cleared. After release each
       accumulator clears its bank (the initial clear, section 6.5) before the
       first A-scan is accepted, and the board loads the delay table.
   * - core_reset
     - The clk and res_clk_div logic is reset. This covers the parser, the
       window buffer control, the sequencer, the lanes, the accumulators, the
       fit unit, result_tx, mbist and the clk-domain status bits. The FIFO read
       side is flushed while the bit is set. link_rx, ring_regs, the result
       clock divider and the registers of the crossings from the ring keep
       running. After release the initial clear runs. The table macros keep
       their contents, but no tile is open and the board reloads the table.
       Result bytes in flight are lost. A BIST run in progress ends through its
       normal exit (section 12.2) and reports nothing.
   * - link_reset
     - link_rx drops every word until the first lnk_sof after the reset ends,
       the FIFO read side is flushed, fifo_overflow is cleared, and the parser
       ends the frame in progress with short_frame. An A-scan in progress is
       dropped with no update, and a table frame keeps the entries already
       written. A header whose word 1 has not arrived is lost without a flag.
       The open tile stays open, and the rest of the core runs on.

3. Frames and tiles
===================

3.1 Frames
----------

A frame is two header words followed by its data words. lnk_valid marks every
word and lnk_sof marks the first header word. The word layouts are given in the
interface description, section 2.2. The four frame types are as follows.

====  ======================  =====================================================
Type  Frame                   Data words
====  ======================  =====================================================
0     A-scan                  count samples, each with 12-bit I and Q
1     last A-scan of tile     as type 0, and the header ends the tile
2     table                   count entries for one element, in pixel order
3     reserved                none used, the frame is dropped
====  ======================  =====================================================

Link cycles are counted from link cycle 0, the first lnk_clk cycle after all
resets have ended. Frames are numbered from 0 in the order of their lnk_sof
words, and every word with both lnk_valid and lnk_sof counts. The reference
model names a frame by this number.

A frame that is still short of its count, or a header whose word 1 has not
arrived, stays pending while the link is idle. It makes no update and sets no
further flag until a later word decides its outcome. A tile end at its header
takes effect at once (section 3.4).

3.2 Tile sequence and board rules
---------------------------------

The board sends a tile as 32 table frames, one for each element in any order,
followed by the tile's 1,024 A-scan frames in any order, the last of them of
type 1. The full table is sent before every tile. The chip counts neither table
frames nor A-scans, so a tile's result sums the A-scans accepted in it, looked
up in the table as last written. Idle cycles may separate the words of a frame,
in which case the lanes wait for late samples and the rate falls. The board
keeps the rules below, in which a frame's start is the link cycle of its lnk_sof
word.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Reason
   * - The first A-scan after rst_n or core_reset starts at least 1,100 link
       cycles after the reset ends. Table frames may start at link cycle 0.
     - The initial clear takes 1,025 clk cycles (section 6.5). The bound
       leaves margin for the synchronizers and the clock offset.
   * - A-scan frames start at least 66 link cycles apart, whatever their count.
     - The lanes take 64 cycles for any window, and a buffer is held for
       count + 65 cycles (section 6.2).
   * - A table frame starts at least 256 link cycles after the last word of
       the last complete A-scan.
     - The lanes have released the window buffers, and with them the table,
       by then.
   * - The next A-scan, or the next tile end, starts at least 4,400 link
       cycles after the last word of the frame that ended the previous tile.
     - The fit starts 5 cycles after the last update and runs until its last
       result word 4,141 cycles after its start (section 6.4). The bound leaves
       margin for the last A-scan in the lanes and the clock offset.
   * - The full table is sent between tiles.
     - Its 8,256 link cycles cover the fit.
   * - The sample count is 1 to WINDOW_DEPTH, and the table entry count 1 to
       256.
     - The buffer depth and the pixels of one element.
   * - lnk_clk keeps within its offset from clk (interface description,
       section 2.1).
     - The FIFO then drains faster than it fills (section 7.2).

3.3 Outcomes of broken rules
----------------------------

Every broken rule has an outcome that the hardware can deliver, and each sets a
sticky status bit (interface description, section 5). An A-scan header is
checked against the first four cases in the order given, and the first that
applies sets its flag. A table header first cancels an unfinished A-scan, then
ends an open tile, and is then checked for BIST, held buffers and its count in
that order. short_frame and long_frame apply only to frames accepted at their
header. The data words of a dropped frame are discarded without a flag.

================  ===========================================  =========================================
Flag              Case                                         Outcome
================  ===========================================  =========================================
bist_drop         A-scan header during BIST, from the request  dropped whole before any write
                  until mbist is done
ascan_busy_drop   A-scan header during the initial clear,      dropped whole before any write
                  while a tile end is held or a fit runs
buffer_drop       A-scan header while both window buffers are  dropped whole before any write
                  held
count_error       A-scan count of 0 or above WINDOW_DEPTH      dropped whole before any write
short_frame       A-scan cut short by a new header, a cut      dropped with no update, its groups still
                  header, link_reset, the core_reset flush or  in L0 to L3 cancelled, and the new header
                  a BIST request                               then judged on its own
long_frame        words after the count of an A-scan or table  discarded up to the next header, and the
                  frame                                        frame kept
missing_tile_end  table header, whole or cut, while a tile is  the tile ends first (section 3.4), and
                  open                                         the frame is judged by the rows below
bist_drop         table frame during BIST                      dropped whole
table_drop        table frame while a window buffer is held    dropped whole
                  by an accepted, complete A-scan
count_error       table count of 0 or above 256                dropped whole
short_frame       table frame cut short                        the entries already written stay written
header_cut        header cut before word 1 by a second         the frame in progress ends, this frame
                  lnk_sof                                      is dropped and counts by its type alone
                                                               (below)
fifo_overflow     FIFO full                                    the word and every word up to the next
                                                               lnk_sof dropped, and the frame in
                                                               progress ends as cut short
bad_frame         whole header of type 3                       dropped, and it counts as nothing
tile_end_overrun  tile end while another is held               discarded, with no result
tile_abandoned    BIST request while a tile is open or a tile  BIST wipes the bins, the tile stays open,
                  end is held                                  and its tile end gives an all-zero result
================  ===========================================  =========================================

Data words that belong to no frame, such as those left after a flush, are
discarded without a flag. A type-1 frame that is cut, has a count error or is
dropped ends the tile at its header, with the bins as they stand. A table frame
of fewer than 256 entries that ends exactly at its count is legal.

A cut header sets header_cut and no other flag of its own, so a cut type-3
header sets no bad_frame and a cut header is never checked for its count. It
still counts by its type. Type 0 opens a tile, type 1 ends the tile, type 2 ends
an open tile with missing_tile_end, and type 3 counts as nothing.

3.4 Tile ends
-------------

A tile is open from the first type-0 header after a tile end, whether that
frame is accepted, dropped or cut. A tile end is a type-1 header (accepted,
dropped or cut) or a table header (whole or cut) that arrives while a tile is
open. Each tile end is counted once and yields exactly one result tile of 1,024
bytes, except a tile end discarded with tile_end_overrun.

The fit starts reading 5 cycles after the tile's last update, which is the last
group of the tile's last accepted A-scan leaving L5. When that frame was dropped
or cut, the fit starts 5 cycles after the lanes are idle. A tile end is held
from its header until its fit starts, whatever it waits for. While the banks are
busy with the initial clear or the fit of the previous tile, its fit waits until
they are free. One tile end can be held. A tile end that is held when BIST is
requested, or that arrives while BIST is requested or running, waits until BIST
ends, and its fit then reads zero bins. fit_busy (capture bit 47) is set from a
tile end until the fit's last result word, and every A-scan header in that time
is dropped with ascan_busy_drop.

4. Results
==========

4.1 Result word
---------------

Every pixel gives one 32-bit result word. Pixels are numbered p = 16y + x in
raster order, and a tile's words leave in that order. The fields are as follows.

=======  =================  ===============================================================
Bits     Field              Value
=======  =================  ===============================================================
31:16    amplitude          magnitude of the coherent sum of the 16 bins, scaled, saturating
15:12    peak bin pair      transmit bin in 15:14 and receive bin in 13:12 of the largest bin
11:6     specularity        share of the peak bin in the sum of bin magnitudes, 0 to 63
5:0      orientation        amplitude-weighted mean half-sum angle bin, in sixteenths, 0 to 48
=======  =================  ===============================================================

4.2 Arithmetic
--------------

Bin k = 4·tb + rb of a pixel, for transmit bin tb and receive bin rb from 0 to 3,
holds the complex sum (I_k, Q_k) in 24-bit two's complement. The fit uses
integer arithmetic throughout, with isqrt(x) = floor(sqrt(x)), as follows::

   Isum        = sum of I_k,  Qsum = sum of Q_k              (28-bit signed)
   mag         = isqrt(Isum^2 + Qsum^2)
   amplitude   = min(65535, (mag * amp_gain) >> amp_shift)
   m_k         = isqrt(I_k^2 + Q_k^2)
   peak        = the lowest k with the largest m_k
   total       = sum of m_k
   W           = sum of m_k * (tb_k + rb_k)
   specularity = min(63, floor((126 * m_peak + total) / (2 * total)))
   orientation = floor((16 * W + total) / (2 * total))

Specularity is 63 × m_peak / total and orientation is the mean of (tb + rb) / 2
in sixteenths of a bin, both rounded half up as the formulas give. amp_gain and
amp_shift come from the ring and are taken at the start of each tile's fit.

A bin receives at most 1,024 updates of at most 2,048 in magnitude, so a sum
stays within 2^21 and the 24-bit sums cannot overflow. The sum of 16 bins fits
in 28 bits.

4.3 Edge cases
--------------

The cases below are defined so that no field depends on a divider's result for
a zero divisor.

==================  ===========================================================================
Case                Result
==================  ===========================================================================
all-zero pixel      Every field is 0 when total = 0. The dividers still run, and their quotients
                    are replaced by 0. This is the result of a pixel outside every aperture and
                    of every pixel in a tile wiped by BIST.
single-bin pixel    With one bin k not zero, peak is k, specularity is 63, orientation is
                    8 × (tb + rb), and the amplitude is taken from that bin's magnitude.
equal largest bins  Peak is the lowest k among them.
cancelling bins     With Isum = Qsum = 0 and total above 0, amplitude is 0 and the other
                    fields are computed as usual.
large sum           Amplitude saturates at 65535.
==================  ===========================================================================

5. Memories
===========

5.1 Macros
----------

All 12 macros are the kit's, at the sizes below.

================================  =====  =================  ==============================================
Macro                             Count  Size (µm)          Use
================================  =====  =================  ==============================================
RM_IHPSG13_2P_1024x32_c2_bm_bist  8      685.49 × 385.37    bin banks, two per lane (I and Q in bits 23:0)
RM_IHPSG13_1P_1024x64_c2_bm_bist  4      784.48 × 336.46    delay table, two copies of 2,048 words
================================  =====  =================  ==============================================

The read access at the slow corner is 7.48 ns for the two-port macro and 7.35 ns
for the single-port macro (the kit's datasheets for
RM_IHPSG13_2P_1024x32_c2_bm_bist and RM_IHPSG13_1P_1024x64_c2_bm_bist, Timing
Characteristics). Every DOUT therefore goes straight into a register placed at
the macro. A_DLY and B_DLY are tied to 1 as the datasheets require, and the bit
masks are all ones except where a table write selects one lane. The two-port
macro has no collision logic, so its two ports never address the same word in
one cycle (interface description, section 7.1).

5.2 Bin banks
-------------

A bin bank holds the 64 pixels of its lane (pixel p belongs to lane p mod 4 and
pixel group p / 4) times 16 bins. The address of a bin is formed as follows.

======  ===================
Bits    Field
======  ===================
9:4     pixel group
3:2     transmit bin (tb)
1:0     receive bin (rb)
======  ===================

The I macro holds the I sum and the Q macro the Q sum, in bits 23:0. Bits 31:24
are written 0. Port A reads and port B writes.

5.3 Delay table
---------------

Each copy holds 2,048 words at address {element[4:0], pixel group[5:0]}. Element
bit 4 selects the macro, macro 0 holds elements 0 to 15, and the macro address
is {element[3:0], pixel group[5:0]}. Copy 0 serves the transmit lookups and copy
1 the receive lookups, so both are made in one cycle. A word holds four 16-bit
entries, lane k in bits 16k + 15 to 16k. The entry layout is given in the
interface description, section 2.2. A table frame writes each entry into both
copies through the lane's 16-bit slice of the bit mask.

5.4 Instances
-------------

The flow and the checks find the macros by the instance names below.

===============================================  ==========================  ===============================
Instance                                         Macro                       Contents
===============================================  ==========================  ===============================
u_core/g_lane[k].u_bank/u_sram_i/u_macro         2P 1024x32                  I sums of lane k
u_core/g_lane[k].u_bank/u_sram_q/u_macro         2P 1024x32                  Q sums of lane k
u_core/u_table/u_sram_tx0/u_macro                1P 1024x64                  copy 0, elements 0 to 15
u_core/u_table/u_sram_tx1/u_macro                1P 1024x64                  copy 0, elements 16 to 31
u_core/u_table/u_sram_rx0/u_macro                1P 1024x64                  copy 1, elements 0 to 15
u_core/u_table/u_sram_rx1/u_macro                1P 1024x64                  copy 1, elements 16 to 31
===============================================  ==========================  ===============================

6. Pipeline and hazards
=======================

6.1 Lane pipeline
-----------------

The sequencer issues one pixel group per cycle, groups 0 to 63 in order for
each A-scan. Group 0 of an A-scan is issued no sooner than the cycle after group
63 of the one before. The stages are as follows.

=======  ============================================================================
Stage    Work
=======  ============================================================================
L0       table addresses for the transmit and receive element of the group
L1       table read (macro access)
L2       table words registered at the macros
L3       index = tx delay + rx delay - start, window check, aperture check, bin select
L4       index registered, then the sample select of one cycle from this address
L5, A0   sample registered at the window file's read port, update sent to the
         accumulator, and the bin read on port A in the same cycle
A1       DOUT registered at the macro
A2       sum formed and written on port B at the end of the cycle
=======  ============================================================================

The index is a 14-bit signed value. An update is made when 0 <= index < count
and the aperture flags of both the transmit and the receive entry are 1. The
update adds the sample's I and Q, sign-extended, to the bin at {group, tx angle
bin, rx angle bin}.

L0 to L3 need only the header, so group 0 is issued when count - 4 samples of
the window have been written (at once for a count of 4 or less), and it reaches
L4 in the cycle after the last sample is written. If samples are late, the
groups stall at L3 and the earlier stages hold.

6.2 Window buffers
------------------

A buffer is held from the cycle in which its header is accepted until group 63
of its A-scan leaves L4. The release reaches the parser without a register. With
samples arriving one a cycle, a buffer is held for count + 65 cycles, which is
129 cycles at a count of 64. Two full-rate frames take 2 × 66 = 132 cycles, so 3
cycles are spare, and the lanes are idle 2 cycles in 66.

Frames one cycle under the minimum spacing (65 link cycles, with at most 63
samples) are still kept. The lanes need only 64 cycles, and a hold of at most
128 cycles fits in the 130 cycles of two frames. At a spacing below 64 cycles
the lanes fall behind by the difference with every frame, until a header finds
both buffers held and is dropped with buffer_drop.

The spacing run of the testbench (``+test=spacing``) keeps every frame at 66
link cycles (16 samples) and at 65 link cycles (63 samples). At 63 cycles it
sees frames dropped with buffer_drop, and with 32-sample frames every 34 cycles
30 of 64 frames are dropped. Assertions in frame_parser check in every bench
run that the lanes release only a held buffer (release_held) and that a
descriptor waiting for the sequencer is never overwritten (descriptor_kept).

6.3 Hazards
-----------

The pipeline has the hazards below, and each is met without a bypass or a stall
beyond those stated.

======================  ==================================================================
Hazard                  Rule
======================  ==================================================================
Bin recurrence          Every A-scan issues each group once and in order, so a group
                        recurs at L5 no sooner than 64 cycles later. With the write-back
                        2 cycles after the read, the next update read of a bin comes at
                        least 62 cycles after its write, and the accumulator needs no
                        bypass. The assertion update_recurrence in accumulator checks
                        this bound in every bench run.
Write-back              A bin is read in A0 and written at the end of A2, 2 cycles after
                        its read. This is within the 5 cycles before the fit may start.
Fit start               fit_start is raised 4 cycles after the tile's last update, and
                        the fit's first read follows one cycle later, exactly 5 cycles
                        after the update, so every write of the tile has been made. The
                        assertions fit_start_idle in frame_parser and fit_after_updates
                        in accumulator check this in every bench run.
Sample select           The select of WINDOW_DEPTH samples takes one cycle from the
                        registered index at L4 to the registered sample at L5.
Table write and lookup  A table entry is written into the macros no later than two
                        cycles after it leaves the FIFO. The first lookup of an A-scan
                        that follows a table frame at once is made three cycles after the
                        frame's last entry leaves the FIFO, so the single-port macro
                        never sees both in one cycle. The assertion read_write_apart in
                        delay_table checks this in every bench run.
======================  ==================================================================

How requests meet on the ports of the bin macros, on the table and at BIST is
specified in the interface description, section 7.

6.4 Fit unit
------------

The fit unit owns both ports of all four banks while it runs. It takes pixels 0
to 255 in raster order and, for each, reads bins k = 0 to 15 at {group, tb, rb}
of lane p mod 4, one bin a cycle on port A of the I and Q macros. It clears each
bin on port B in the next cycle. A pixel takes 16 cycles and a tile 4,096
cycles, which the next tile's table load of 8,256 link cycles hides. One fit
datapath serves all four banks. Its multipliers, square roots and dividers are
pipelined or sequential so that every stage fits one cycle.

The timing of a fit, counted in clk cycles from the cycle t in which fit_start
is raised, is given below.

==================================  ===================================
Event                               Cycles
==================================  ===================================
bin reads on port A                 t + 1 to t + 4,096
bin clears on port B                t + 2 to t + 4,097
first result word                   t + 61
later result words                  every 16 cycles
last result word                    t + 4,141
fit_busy of the fit unit            t + 1 to t + 4,141
first byte of a word at the port    2 to 4 cycles after the word
==================================  ===================================

The result buffer holds two words. The port sends a word in 8 clk cycles while
the fit makes one in 16, so the buffer never fills.

6.5 Initial clear
-----------------

After rst_n or core_reset each accumulator waits one cycle and then writes zero
to all 1,024 words of its bank on port B, one a cycle, before it takes an
update, because macro contents are undefined at power-up. init_clear_busy is
therefore set for the first 1,025 clk cycles after the reset ends. BIST also
leaves every word zero, so the bins are clear after it as well.

7. Throughput and size
======================

7.1 Throughput
--------------

The lanes take 64 cycles for an A-scan of any count, and a full-rate 64-sample
frame takes 66 link cycles, so the link sets the sustained rate. A tile is 32
table frames of 258 words (8,256 link cycles), the idle gap of 256 cycles and
1,024 A-scan frames of 66 words (67,584 link cycles), about 76,100 link cycles
or 761 µs.

The workload run of the testbench (``+test=workload``) prints
``FIGURE ascan_cycles N``, the mean core cycles per A-scan frame, counted from
the first word of the first frame to the first word of the last over at least 64
back-to-back full-rate frames with no overflow, with lnk_clk at exactly the
core's period. The goal is 66 or less. The same run prints
``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns`` around the back-to-back
stretch, which is the power window of section 11.3.

In the sign-off bench check on the RTL (``signoff run --only bench``) the
workload run prints ``FIGURE ascan_cycles 66``, which meets the goal.

7.2 FIFO drain and clock offset
-------------------------------

link_rx writes a frame's two header words as one FIFO entry, so a 66-word
A-scan frame is 65 entries and a 258-word table frame is 257. The parser takes
one entry a cycle and never waits, because it writes samples only into its own
buffer and table entries only while the lanes leave the table alone. The core
therefore drains 1/66 (1.5%) faster than the link fills on A-scan frames and
1/258 (0.39%) faster on table frames. Both exceed the largest offset of
lnk_clk, 1,000 ppm (0.1%). At that offset A-scan frames arrive 65.93 core cycles apart,
which is still more than the 64 cycles of the lanes and half the 129 cycles for
which a buffer is held.

7.3 Size
--------

WINDOW_DEPTH is the sizing parameter, and the largest window is WINDOW_DEPTH
samples. The cell count is signoff's logic_cells of the synthesized netlist,
buffers and ties aside.

The first synthesis (flow/synth.tcl, Yosys with ABC &nf mapping at -D 10000,
``make synth``) gives 31,277 logic cells at WINDOW_DEPTH 64, with 38,230 cells
in all, of which 6,952 are tie cells. The netlist has 7,827 flops and about
762,000 µm² of standard-cell area. The window file costs about 160 cells per
sample (10,480 cells for 64 samples), so a depth of 48 would give about 28,700
cells and a depth of 80 about 33,800. A depth of 64 comes nearest 31,000 cells,
and WINDOW_DEPTH stays 64.

The cells of each unit are given below, against the estimate made before
synthesis. The unit counts come from a second run of flow/synth.tcl that maps
each instance alone (``SYNTH_UNITS=1``), so their sum is a little above the flat
count.

=================================================  ========  ===============
Unit                                               Estimate  First synthesis
=================================================  ========  ===============
fit_unit                                           8,000     13,645
window_rf                                          7,500     10,480
accumulator (4)                                    2,500     2,362
pixel_lane (4), lane_sequencer                     2,500     1,100
mbist                                              3,000     829
ring_regs                                          1,500     277
cdc_fifo, frame_parser, delay_table, link_rx       1,400     2,752
result_tx, clock_reset                             600       272
connections in tfm_core                                      54
Sum of the units                                   27,000    31,771
Flat netlist                                                 31,277
=================================================  ========  ===============

Within the groups, cdc_fifo has 1,847 cells, delay_table 434, frame_parser 357
and link_rx 114, the four lanes 845 and the sequencer 255, and result_tx 243 and
clock_reset 29.

8. Timing budget
================

8.1 Paths
---------

Setup is checked at slow_1p08V_125C with 5% OCV. Hold is checked at that corner
and at fast_1p32V_m40C. Clock uncertainty is 0.3 ns for setup on clk,
lnk_clk and the result clocks, 3 ns on ring_clk, and 50 ps for hold. Of the
10 ns period, 0.3 ns goes to uncertainty, and the 5% derate on a path that uses
the rest costs about 0.46 ns, so about 9.2 ns are usable. The paths that bind
are listed below.

===========================  ==================================================================
Path                         Budget at the slow corner
===========================  ==================================================================
SRAM clock to DOUT register  7.48 ns of access plus derate, so no logic and under 100 µm of
                             wire
Window select                registered index, fanout tree, WINDOW_DEPTH:1 mux and wire to the
                             lane, under 5 ns
Accumulator add              DOUT register, 24-bit add and setup at port B, under 6 ns
Link input                   10 - 4.5 - 0.3 = 5.2 ns for pad, wire and setup, so the input
                             registers sit next to their pads
Result output                20 - 9 = 11 ns of the 20 ns period, with data and res_clk
                             launched from the same edge so that only their skew counts
Fit unit                     one cycle a stage for the multipliers, square roots and dividers
BIST enable                  one period from mbist's active register to the 12 BIST_EN pins,
                             the DOUT clock gate enables and the table DOUT loads (func)
BIST fail to the ring        5 ns from the clk edge to each bist_fail synchronizer, clock
                             latency left out, so every fail bit arrives there before
                             bist_done, which is launched one period later
===========================  ==================================================================

8.2 Clock insertion
-------------------

The clk tree has at most 3.5 ns of insertion delay from the pad and at most
0.6 ns of skew. Both limits apply to every sink of the tree, which is the
clock pins of its registers, of its clock gates and of the macros, in the
func, bist and shift modes and at every corner. They are read by ``make
clock-check`` on the sign-off's SPEF of the final database. In shift mode
the link, ring and result domains also run on clk, through their test muxes.
Their registers are listed beside the tree and are held by shift-mode hold,
not by these limits. Clock-pin slew is at most 150 ps at the typical corner
on every clock. The insertion delay is shared out as follows.

=============================  =========
Part                           Budget
=============================  =========
clk pad                        0.4 ns
trunk to the sink centroid     1.4 ns
balanced tree and leaves       1.4 ns
margin                         0.3 ns
Total                          3.5 ns
=============================  =========

The port timing is given in the interface description, sections 2.1, 3.1 and
4.1.

9. Floorplan
============

9.1 Die size
------------

The core is square and is sized so that macros and standard cells of the
routed design fill 48% of it. The outline was fixed at RTL freeze and is held
in the flow settings as a core of 3,000.00 × 3,001.32 µm on a 3,720 µm die.
Until then the floorplan script sized the core from the netlist after scan
flop replacement, and the outline of run place-01 was derived as follows.

=================================================  ================
Item                                               Area or length
=================================================  ================
Bin macros, 8 × 264,167 µm²                        2,113,338 µm²
Table macros, 4 × 263,946 µm²                      1,055,785 µm²
Standard cells of the synthesized netlist          762,171 µm²
Added by scan flop replacement                     113,816 µm²
Total                                              4,045,110 µm²
Core area at 48% utilization                       8,427,313 µm²
Core side                                          2,903.04 µm
Seal ring                                          70 µm
Bond pad                                           70 µm
I/O cell (the kit's sg13g2_io LEF)                 180 µm
Core ring zone                                     36 µm
Margin on each side                                356 µm
Die side                                           3,622 µm
=================================================  ================

The square root of the core area is 2,902.98 µm. The script rounds it to a
whole number of 0.48 µm sites and of 3.78 µm rows, which gives 2,903.04 µm, or
6,048 sites and 768 rows. The core origin is the 356 µm margin rounded up to the
same grids, at x 356.16 µm and y 359.10 µm, so the core spans x 356.16 to
3,259.20 µm and y 359.10 to 3,262.14 µm. The die side is the core side plus
twice 359.10 µm, rounded up to a whole micrometre.

The estimate made before synthesis, 31,000 cells at about 25 µm² and no scan
area, gave a total of 3,953,723 µm², a 2,870 µm core and a 3,570 µm die. The
synthesized cells and scan replacement add 91,387 µm² to that total, and the
core side grows by 33 µm.

The clock trees, timing repair, hold buffers, antenna diodes and tie cells
add to the netlist's area after the floorplan has been sized. On the routed
design of run final-01 the cells and macros fill 51.3% of the 2,903.04 µm core,
and the outline that gives 48% on that design is derived below. It is the
outline of RTL freeze.

=================================================  ================
Item                                               Area or length
=================================================  ================
Macros                                             3,169,123 µm²
Standard cells of the routed design, without fill  1,151,179 µm²
Total                                              4,320,302 µm²
Core area at 48% utilization                       9,000,629 µm²
Core side                                          3,000.10 µm
Core, rounded to sites and rows                    3,000.00 × 3,001.32 µm
Die side                                           3,720 µm
=================================================  ================

The standard cells grew by 275,192 µm², or 31.4%, from the scan netlist to
the routed design. On the frozen outline the scan netlist fills 44.9% of the
core (floorplan log of the layout that followed), and the floorplan check
requires at most 48% at placement.

9.2 Pad ring
------------

The chip has 66 pads. They are 46 signal pads, six core VDD, six core VSS, four
IOVDD and four IOVSS. Inputs use sg13g2_IOPadIn and outputs
sg13g2_IOPadOut16mA, with the bond pads outside the I/O cells. The pinout is
the previous part's, so that customer boards carry over.

The pads are placed in the order below, the north and south edges from west to
east and the east and west edges from south to north. Each edge is split into
stretches, given in die coordinates, and the pads of a stretch are spread
evenly over it.

=====  =====================  ===============================================
Edge   Stretch (µm)           Pads in order
=====  =====================  ===============================================
North  x 320 to 1,856.16      lnk_clk, lnk_sof, lnk_valid, lnk_data[11] to
                              lnk_data[23]
North  x 2,650.67 to 3,400    VDD, VSS, IOVDD, IOVSS
West   y 320 to 1,859.76      VDD, VSS, IOVDD, IOVSS, VDD, VSS
West   y 1,859.76 to 3,400    lnk_data[0] to lnk_data[10]
South  x 320 to 1,061.65      VSS, VDD, IOVSS, IOVDD
South  x 1,061.65 to 3,400    ring_clk, ring_load, ring_in, ring_out,
                              res_data[7] to res_data[0], res_sof, res_valid,
                              res_clk, clk
East   y 320 to 1,318.94      rst_n, test_mode, scan_en
East   y 1,318.94 to 3,400    VDD, VSS, IOVDD, IOVSS, VDD, VSS
=====  =====================  ===============================================

The north edge holds 20 pads, the west edge 17, the south edge 20 and the east
edge 9. lnk_clk is the pad at the north-west corner, and clk the pad at the
south-east end of the south edge, next to the clock root. The link occupies the
west half of the north edge and the upper half of the west edge. The supply pads
of the north edge stand over the east column and those of the south edge under
the west column, and rst_n, test_mode and scan_en stand by the south-east
corner. Every two pads keep an I/O filler of at least 10 µm between them,
because some supply pads break the kit's rules where they abut another pad.

9.3 Regions
-----------

The floorplan has three columns, and data flows from the link pads in the
north-west to the result pads in the south-east. Bin banks stand in the west
and east columns, and the delay table and the lanes in the middle. The regions
below are in die coordinates and are bounded by the macros and their 20 µm
halos.

==============  ====================  ====================  ============================================
Region          x (µm)                y (µm)                Contents
==============  ====================  ====================  ============================================
west column     356.16 to 1,061.65    359.10 to 2,400.58    banks of lanes 0 and 1, with accumulators 0
                                                            and 1 in their channels
north-west      356.16 to 1,061.65    2,400.58 to 3,262.14  link_rx and the FIFO write side on their own
                                                            lnk_clk tree, with the FIFO read side at the
                                                            east end
middle, north   1,061.65 to 2,553.71  2,688.06 to 3,262.14  frame_parser, window_rf
middle, centre  1,251.22 to 2,364.14  1,039.10 to 2,688.06  transmit copy and receive copy either side of
                                                            the lane channel, which holds the sequencer
                                                            and lanes
middle, south   1,061.65 to 2,553.71  359.10 to 1,039.10    fit_unit, mbist, ring_regs
east column     2,553.71 to 3,259.20  1,220.66 to 3,262.14  banks of lanes 2 and 3, with accumulators 2
                                                            and 3 in their channels
south-east      2,553.71 to 3,259.20  359.10 to 1,220.66    clock root cells
==============  ====================  ====================  ============================================

The south-east corner is a soft placement blockage reserved for the clock root.
Global placement keeps out of it, and legalization may still place cells there.
The link input registers sit next to their pads along the north edge's west half
and the upper west edge. The FIFO read side and window_rf are the core-clock
sinks farthest from the root, about 4 mm away, so the FIFO read side is placed
at the east end of the north-west region.

9.4 Macro placement
-------------------

The macros are placed as below, by lower-left corner after orientation, in die
coordinates.

=======================  ========  ========  ===========  =========
Macro                    x (µm)    y (µm)    Orientation  Pins face
=======================  ========  ========  ===========  =========
g_lane[0] u_sram_i       356.16    359.10    MX           north
g_lane[0] u_sram_q       356.16    964.47    R0           south
g_lane[1] u_sram_i       356.16    1,389.84  MX           north
g_lane[1] u_sram_q       356.16    1,995.21  R0           south
g_lane[2] u_sram_i       2,573.71  1,240.66  MX           north
g_lane[2] u_sram_q       2,573.71  1,846.03  R0           south
g_lane[3] u_sram_i       2,573.71  2,271.40  MX           north
g_lane[3] u_sram_q       2,573.71  2,876.77  R0           south
u_table u_sram_tx0       1,271.22  1,059.10  R90          east
u_table u_sram_tx1       1,271.22  1,883.58  R90          east
u_table u_sram_rx0       2,007.68  1,059.10  R270         west
u_table u_sram_rx1       2,007.68  1,883.58  R270         west
=======================  ========  ========  ===========  =========

The bin macros are unrotated (R0 with pins facing south, MX with pins facing
north), so their Metal4 supply pins stay vertical under horizontal Metal5
straps. Each lane's I and Q macros face each other across a channel of 220 µm,
which holds the lane's accumulator and DOUT registers and opens towards the
middle column. Lanes repeat every 1,030.74 µm, two macro heights, the channel
and two halos. The west column starts at the core's south edge and the east
column ends at its north edge.

The table macros are rotated to 336.46 × 784.48 µm so that all four face the
lane channel of 400 µm between the copies, which is centred in the core. The
lower pair stands 700 µm above the core's south edge, and the upper pair stands
40 µm, two halos, above the lower pair. Every macro keeps a halo of 20 µm. The
floorplan script finds the macros by instance name and places them from the
outline it has just built. ``make check-floorplan`` checks their orientations,
columns, channels and halos on the placed database.

9.5 Antenna diodes
------------------

The SRAM abstracts give each pin's gate area but not the wire inside the macro
that joins it, so check_antennas cannot judge a net into or out of a macro, and
repair_antennas leaves some of them above the ratio limit of 200 in the GDS.
Every macro input therefore has an sg13g2_antennanp of its own, and so has every
gate that a macro output drives. The flow places them as follows.

=====================  ==========================================================
Stage                  Diodes added
=====================  ==========================================================
place                  one per macro input, just outside the halo on the pin's
                       edge, and one beside each gate on a macro output, after a
                       first legalization
grt                    at the macro clock pins, and where the clock trees and
                       their repair changed a macro net; every diode on a clock
                       net is then held FIRM, since the ECO rounds keep the clock
                       nets' wires and cannot move it back
eco_ties               one for every macro input and every gate on a macro
                       output whose diode the repairs moved out of reach (60 µm
                       and 20 µm), on the nearest free site within reach, else
                       on one opened by shifting up to 16 cells that are on no
                       clock net along their row, else beside its gate, which
                       moves by at most twice the reach (gates with one input
                       only); on such a net a macro diode that reaches none of
                       its macro pins and gates leaves it first
=====================  ==========================================================

A diode's wire and pin add load to the net. Where one sg13g2_buf_1 or buf_2
drives several macro pins, each with its diode, or a net across the table
channel, the slew at the macro pins exceeded its limit at the slow corner
after eco_ties (23 pins in signoff-17). The eco_drivers round after eco_ties
resizes every driver that the extracted slow-corner parasitics put over a
slew or capacitance limit, and routes its nets again.

``make diode-check`` requires a diode on the net within 60 µm of every macro
input and within 20 µm of every gate on a macro output in the final database.
``make antenna-strict`` runs the kit's antenna deck on the final GDS, with the
macros' own layout, and counts a diode or driver only from the metal layer on
which it is joined to the gate, since the layers are etched in turn. The kit's
deck counts a driver that only a higher metal joins for the lower layers too. A
cumulative metal ratio up to 220 may stand in this count, and a higher one
fails. The deck takes over half an hour on the chip.

10. Clock distribution
======================

The clk pad enters at the south-east corner, so most loads are far from the
root. A cluster of root buffers is spread over the south-east region so that
they do not crowd one spot. Before CTS a trunk of sg13g2_buf_16 stages is
built from the root to the centroid of the core-domain sinks, and the
balanced tree is built from its end. The trunk has 1.4 ns of the insertion
budget of section 8.2.

The clock nets take the default rule and are routed with the signal nets. In
the channel between the tx and rx table macros, whose vertical tracks the
window register file fills, the global router takes clock nets out of the
channel and over the macros. With these detours the clk tree misses the skew
limit of section 8.2 at the slow corner, with 0.764 ns on the layout of
signoff-15, whose insertion of 3.488 ns is within its limit, and meets both
limits at the typical and fast corners. Holding the clock tracks before the
signal nets are routed is the open fix (design review DR-41). The set of
detoured nets changes with the placement and the tree. A clock gate on a tree
net whose pins span more than 500 µm gets a buffer beside its clock pin, since
the clock builder's wire repair had left one gate copy of lane 2's accumulator
on a 1.37 mm net with 192 ps of clock slew at the typical corner (DR-49). The
worst clock pin reads 128 ps there on the layout of signoff-15.

The ECO rounds after the detailed route hold the clock buffers and keep the
masters of registers, gates and test muxes, so that they change no clock
net's pins. Their detailed routes hold the clock wires, with the router's
patches, as fixed shapes (setting eco_hold_clock_wires), and each round
first moves the cells that it changed off the clock wires' Metal1 and
Metal2 shapes, by at most 20 µm, because a route that repairs a marker
otherwise routes again the clock nets beside it (DR-48). ``make
clock-wire-check`` compares every clock net of the final database with the
detailed route, and on signoff-15 finds none of the 6,491 changed.

The lnk_clk tree serves only the link input registers and the FIFO write side
in the north-west. ring_clk and res_clk_div have small trees near ring_regs and
result_tx. A link or ring leaf buffer that the tree builder leaves more than
250 µm from a group of its registers is moved to its first group, and each
further group gets a copy of it. Clock gates are sg13g2_slgcp_1 cells behind clock_gate, with scan_en
on their test enable. In test mode every domain's clock is muxed to clk, and a
lockup latch is placed where a scan chain crosses between tree branches of
different domains.

11. Power grid and IR drop
==========================

11.1 Grid
---------

Signals use Metal1 to Metal5. The grid is built from the straps below, inside a
core ring on TopMetal1 and TopMetal2. Widths and pitches are in µm, and a pitch
is that of one net.

==========  ==========  =====  =====  ==============================================
Layer       Direction   Width  Pitch  Use
==========  ==========  =====  =====  ==============================================
Metal1      horizontal  0.44   7.56   standard-cell rails, on every row
Metal5      horizontal  3      40     straps across each bin macro's Metal4 pins
TopMetal1   vertical    4      50.4   core straps
TopMetal1   vertical    12     one    one strap a net over each table macro
TopMetal2   horizontal  10     100.8  core straps
==========  ==========  =====  =====  ==============================================

The core ring is 10 µm wide for each net on both layers, with 5 µm between the
nets and 5 µm to the core. The rails reach the TopMetal1 straps through via
stacks, and TopMetal1 meets TopMetal2 wherever they cross. Each bin
macro has vertical Metal4 VDD!, VDDARRAY! and VSS! pins, joined by the Metal5
straps and through them to TopMetal1. Each rotated table macro has horizontal
Metal4 supply pins, which its two TopMetal1 straps meet through via stacks
of three rows of cuts. The VDD strap straddles the gap between the short VDD!
rows at the pin edge and the VDDARRAY! rows, and the VSS strap lies 24 µm
inside the far edge. One strap a net keeps most of Metal5 over the macro free
for the east-west wires of the middle column (DR-27).

Each of the 12 core supply pads has its own strap to its net's ring, from the
TopMetal2 pin of a VDD pad and from the TopMetal1 bus of a VSS pad. A strap
changes layer through a TopVia2 array only where it would otherwise cross the
ring of the other net.

The grid has no Metal5 straps over the standard cells. Metal1 and Metal5 both
run east to west in this kit, and Metal5 straps could never cross the rails
(DR-25). The rails therefore climb straight to the TopMetal1 straps, and Metal5
straps stand only over the bin macros. The via stacks from the rails take
tracks from the select wiring of window_rf, so the pitch of the TopMetal1
straps over the window file is set from the first IR map and not from the
stock grid.

11.2 TopMetal2 spacing
----------------------

Where a TopMetal2 line wider than 5 µm runs beside another for more than 50 µm,
the two keep at least 5 µm apart (the kit's SG13G2 Layout Rules, section 5.25
TopMetal2, rule TM2.bR). The rule holds for the straps and for the ring, and the
project's own script measures it on the final layout.

11.3 Power and IR limit
-----------------------

The kit's Liberty at the typical corner gives 48.3 pJ for a read and 58.9 pJ for
a write of a bin macro, and 91.8 pJ for a read of a table macro. With every bank
reading and writing each cycle at 100 MHz, the eight bin macros draw
8 × (48.3 + 58.9) pJ × 100 MHz = 85.8 mW, and two table reads a cycle draw
18.4 mW. With the logic the estimate is 150 mW, or 125 mA at 1.2 V.

The limit is 2% of 1.2 V per rail at 1.25 times the power-virus power, fed only
from the core supply pads. Static drop scales linearly with current. The power
virus keeps the banks busy 64 cycles of every 66-word frame, so at the power
measured over its back-to-back stretch the limit is
2% / 1.25 × 64 / 66 = 1.55%, or 18.6 mV per rail.

The power virus is the workload run (``+test=workload``). It drives the link at
full rate with full-scale pseudo-random samples and a table that keeps every
lane in window every cycle, so every bank reads and writes in every cycle that
the lanes run. The hot spots are the bin banks and the window file.

On the layout of signoff-15 the virus window draws 174.8 mW at the typical
corner, and the static drop is 7.15 mV (0.60%) on VDD and 7.46 mV (0.62%)
on VSS, fed from the six VDD and six VSS core pads; at 1.25 times that power
it is 0.75% and 0.78% (``make ir-report``).

12. Test
========

12.1 Scan
---------

Full scan uses 8 chains, three of 978 flops and five of 979, which hold all
7,829 flops. The chains shift at 20 MHz through the clk pad while scan_en is 1.
Chain i enters on the core side of the lnk_data[i] pad. It leaves through an
sg13g2_mux2_1 in front of the res_data[i] pad, which test_mode switches from
the result port to the chain, and the eight muxes take test_mode through a
buffer of their own.

The chains are stitched by location after global placement
(flow/lib/scan_stitch.tcl). The core is cut into eight upright stripes of equal
flop count, one for each chain. Within a stripe the flops of one clock domain
run together, on a path that snakes from the scan-in side to the scan-out side.
A synchronizer's first stage is stitched straight before the flop it feeds, so
no chain ends on a first stage and none takes its scan input from a pad or
another domain.

A lockup latch (sg13g2_dllrq_1) is placed wherever a chain passes between clock
domains. The six latches are listed below, and chains 0, 2, 3 and 4 stay within
one domain.

=====  ===============================================
Chain  Lockup latches
=====  ===============================================
1      clk to res_clk_div
5      ring_clk to clk
6      lnk_clk to clk, then clk to ring_clk
7      lnk_clk to ring_clk, then ring_clk to clk
=====  ===============================================

The function-mode constraints hold scan_en at 0, and placement repair leaves
the enable unbuffered under them (DR-26). The stitching stage therefore repairs
the design once under constraints/shift.sdc, which builds a scan_en tree of
1,430 buffers with at most eight loads a net. Shift-mode setup slack of the
placed design is +22.85 ns (run place-02).

The shift simulation of the placed netlist (``make scan-sim``) shifts a
repeated 0011 pattern through every chain. In run place-02 every chain returned
its pattern after exactly its length, all 7,829 flops toggled and no domain was
reset during the shift. ``make scan-sim-cut`` cuts one link and fails.

12.2 Memory BIST
----------------

A 0 to 1 change of the ring's bist_start requests one run. A request while a run
is pending or running is ignored, and so is a change made while core_reset is
set. A bist_start left at 1 through a core_reset requests nothing, and
bist_start must return to 0 before the next request. A run goes through the
steps below.

1. The parser stops accepting frames, and an unfinished frame is cut with
   short_frame. When a tile is open or a tile end is held, tile_abandoned is
   set. The tile stays open.
2. mbist waits until the lanes are idle, no fit runs, the initial clear has
   ended and no table entry is being written. A fit that has started runs to its
   last result word. A tile end that is held, or that arrives during the run,
   waits until the run ends.
3. Every MEN and BIST_MEN is held low for one cycle, BIST_EN rises on all 12
   macros, and one idle cycle follows.
4. March C- runs on all macros in parallel at 100 MHz through their BIST ports,
   one operation a cycle, in 10,240 cycles (102.4 µs).
5. After one idle cycle BIST_EN falls. bist_done is set, and frames are accepted
   again, within five cycles after that.

March C- uses the all-zeros and all-ones words as its 0 and 1, writes and
compares the full width of every word, and ends with a read of 0, so every word
of every macro is 0 afterwards. On the two-port macros reads use BIST port A
and writes BIST port B, never at the same address in one cycle. The run reports
bist_done and a fail bit for each macro in the ring's capture word. The table
then holds zeros, and the board loads it again. A tile end held through the run
then gets its fit, which reads zero bins and sends an all-zero result tile.

core_reset during a run ends it through the exit of step 5, so the rule of one
idle cycle either side of a BIST_EN edge still holds, and bist_done stays 0.
rst_n is asynchronous and may cut a run at any point. Every macro is cleared or
reloaded after it. The rule of no macro access in the cycle before and after a
BIST_EN edge is checked in every bench run by the assertions enable_rule in
mbist and bist_enable_quiet in bin_bank and delay_table.

13. Verification and sign-off
=============================

13.1 Testbench
--------------

The self-checking testbench tb/tfm_tb.sv drives the chip's ports only. It
checks every result byte against the reference model model/tfm_model.py, either
from a case that the model generated in tests/cases or from its own copy of the
model's arithmetic, and reads the status through the ring. The checks inside
the design are SystemVerilog assertions in the RTL, which hold in every bench
run. The runs are listed below.

===========================  ==================================================================
Run                          Content
===========================  ==================================================================
``+test=workload``           power virus: back-to-back full-rate frames with every lane in
                             window, throughput and power window (section 7.1)
``+test=small``              short model case of four A-scans
``+test=tile``               random tile with empty and single-bin pixels, and delays up to
                             4,095
``+test=frames``             malformed frames, gaps in frames, table frame while the lanes
                             are busy, held and discarded tile ends, and a type-1 header of
                             count 0 and a table header that each end a tile right behind
                             an A-scan still in the lanes
``+test=spacing``            A-scan spacing at 66, 65, 63 and 34 cycles, A-scans during the
                             fit and the initial clear
``+test=ppm``                whole tile with lnk_clk 1,000 ppm faster than clk, in which two
                             pixels reach a coherent sum of -2^21
``+test=bist``               BIST idle, in mid-traffic, during a fit, one and four link
                             cycles after the last sample of a type-1 A-scan whose groups
                             are still in the lanes, and requested during core_reset
``+test=bist_reset``         rst_n about 3,000 cycles into March C-, then a new table and a
                             tile, and rst_n at each clk edge around both BIST_EN edges
``+test=ring``               readback, status and status_clear, FIFO overflow with
                             status_clear held, gain written while a tile is open and during
                             a fit
``+test=resets``             each reset alone and together in mid-traffic, at its minimum
                             length, with an access in the first cycle after it
``+test=reset_cdc +seed=1``  link_reset, core_reset and rst_n edges swept over every cycle
                             of a transfer between clocks, from random clock phases
``+test=test_mode``          test_mode 1 and scan_en 0, with every clock muxed to clk and the
                             soft resets and the BIST request held off
===========================  ==================================================================

In the sign-off bench check on the RTL (``signoff run --only bench``) the
twelve runs pass in 28.8 s of simulation (run mutants-05). The results of the
sign-off mutation and coverage checks on the same bench are given below.

==================================  ====================  ========
Measure                             Result                Bar
==================================  ====================  ========
Mutants caught, all modules         28 of 30 (93.3%)      85%
Mutants caught, control logic       17 of 20 (85%)        70%
Line coverage                       98.4%                 90%
Branch coverage                     98.3%                 90%
==================================  ====================  ========

The mutant and coverage figures are those of run mutants-05.

13.2 Sign-off
-------------

The level ``tfm_chip`` is signed off by the ``signoff`` command, configured in
signoff/tfm_chip.toml. It includes signoff/tfm_chip.base.toml, which holds the
design's files, corners, modes and exceptions and includes the locked targets
of signoff/tfm_chip.limits.toml. The project's own scripts measure the targets
that the command does not: core utilization, clk insertion delay and skew from
the pad, TopMetal2 spacing, scan shift and BIST on the final netlist, the
four-state reset check, the cell count, and the antenna diodes and ratios at
the macros (section 9.5).

``make ir-report`` reads the command's static drop and power results and the
final database. It gives the worst drop of each rail and of each hot-spot
region (bin banks, window_rf, table macros and the clk trunk with its root
buffers), the straps and via arrays that serve each region, and the drop at
1.25 times the virus power from an analysis of its own, fed from the twelve
core supply pads.

The sign-off run leaves out the kit's extra DRC rules, as a release of over
10,000 cells does. They are run once on the release GDS by ``make drc-extra``
from signoff/tfm_chip_extra.toml, which includes the same base file and
writes to build/signoff/drc_extra. On the GDS of signoff-15 they passed
in 83 minutes at 3 threads, with 814 markers inside the kit's pad cells,
where a bond pad meets its I/O cell, which the command does not count
(drc-extra-04).
