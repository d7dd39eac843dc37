// ----------------------------------------------------------------------------
// tfm_tb.sv   Self-checking testbench of the chip
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tfm_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int WINDOW_DEPTH = 64;
    localparam int TILE_BYTES   = 1024;
    localparam int PIXELS       = 256;
    localparam int ELEMENTS     = 32;
    localparam int CLEAR_CYCLES = 1024;
    localparam int LINK_WORDS   = 131072;
    localparam int RESULT_BYTES = 16384;

    localparam logic [1:0] TYPE_ASCAN = 2'd0;
    localparam logic [1:0] TYPE_LAST  = 2'd1;
    localparam logic [1:0] TYPE_TABLE = 2'd2;
    localparam logic [1:0] TYPE_BAD   = 2'd3;

    // sticky status bits
    localparam int SHORT_FRAME      = 0;
    localparam int TABLE_DROP       = 2;
    localparam int ASCAN_BUSY_DROP  = 3;
    localparam int BIST_DROP        = 4;
    localparam int FIFO_OVERFLOW    = 5;
    localparam int BUFFER_DROP      = 6;
    localparam int COUNT_ERROR      = 7;
    localparam int MISSING_TILE_END = 8;
    localparam int TILE_ABANDONED   = 9;
    localparam int HEADER_CUT       = 10;
    localparam int BAD_FRAME        = 11;
    localparam int TILE_END_OVERRUN = 12;

    // configuration bits
    localparam logic [15:0] CFG_CORE_RESET   = 16'h0001;
    localparam logic [15:0] CFG_LINK_RESET   = 16'h0002;
    localparam logic [15:0] CFG_BIST_START   = 16'h0004;
    localparam logic [15:0] CFG_STATUS_CLEAR = 16'h0008;

    // capture word fields
    localparam int CAP_BIST_DONE  = 32;
    localparam int CAP_BIST_BUSY  = 33;
    localparam int CAP_INIT_CLEAR = 46;
    localparam int CAP_FIT_BUSY   = 47;

    // Inputs change this long after their clock edge, inside the input delay
    // windows of the link (1.0 to 4.5 ns) and the reset (4 ns).
    localparam realtime LINK_DRIVE  = 2.0;
    localparam realtime RESET_DRIVE = 3.0;
    localparam realtime RESET_MIN   = 400.0;

    // ------------------------------------------------------------------------
    // Chip
    // ------------------------------------------------------------------------

    logic        clk       = 1'b0;
    logic        lnk_clk   = 1'b0;
    logic        ring_clk  = 1'b0;
    logic        rst_n     = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic        lnk_valid = 1'b0;
    logic        lnk_sof   = 1'b0;
    logic [23:0] lnk_data  = 24'h0;
    logic        ring_load = 1'b0;
    logic        ring_in   = 1'b0;
    wire         ring_out;
    wire         res_clk;
    wire         res_valid;
    wire         res_sof;
    wire  [7:0]  res_data;

    tfm_chip dut (
        .lnk_clk   (lnk_clk),
        .lnk_valid (lnk_valid),
        .lnk_sof   (lnk_sof),
        .lnk_data  (lnk_data),
        .res_clk   (res_clk),
        .res_valid (res_valid),
        .res_sof   (res_sof),
        .res_data  (res_data),
        .ring_clk  (ring_clk),
        .ring_load (ring_load),
        .ring_in   (ring_in),
        .ring_out  (ring_out),
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en)
    );

    // ------------------------------------------------------------------------
    // Run settings, failure and watchdog
    // ------------------------------------------------------------------------

    string   test_name  = "";
    int      seed       = 1;
    realtime clk_period = 10.0;
    realtime lnk_period = 10.0;
    realtime clk_phase  = 5.0;
    realtime lnk_phase  = 2.3;
    realtime ring_phase = 31.7;
    realtime deadline   = 0.0;
    bit      clocks_on  = 1'b0;
    bit      failed     = 1'b0;

    // The ring inputs change inside their 40 ns input delay window and
    // ring_out is read before the next edge. Test mode runs the ring on clk.
    realtime ring_period = 100.0;
    realtime ring_drive  = 20.0;
    realtime ring_sample = 60.0;

    task automatic fail(input string reason);
        if (!failed)
            $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, reason, $realtime);
        failed = 1'b1;
        $finish;
    endtask

    initial begin
        wait (clocks_on);
        forever begin
            #1000.0;
            if (deadline > 0.0 && $realtime > deadline)
                fail("watchdog, the run did not finish in its time");
        end
    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    realtime     clk_last_rise  = 0.0;
    realtime     lnk_last_rise  = 0.0;
    realtime     ring_last_rise = 0.0;
    int unsigned clk_count      = 0;

    initial begin
        wait (clocks_on);
        #(clk_phase);
        forever begin
            clk_last_rise = $realtime;
            clk = 1'b1;
            #(clk_period / 2.0);
            clk = 1'b0;
            #(clk_period / 2.0);
        end
    end

    initial begin
        wait (clocks_on);
        #(lnk_phase);
        forever begin
            lnk_last_rise = $realtime;
            lnk_clk = 1'b1;
            #(lnk_period / 2.0);
            lnk_clk = 1'b0;
            #(lnk_period / 2.0);
        end
    end

    initial begin
        wait (clocks_on);
        #(ring_phase);
        forever begin
            ring_last_rise = $realtime;
            ring_clk = 1'b1;
            #(ring_period / 2.0);
            ring_clk = 1'b0;
            #(ring_period / 2.0);
        end
    end

    always @(posedge clk)
        clk_count <= clk_count + 1;

    // first rising edge strictly after time t of a clock with a known last edge
    function automatic realtime rise_after(input realtime last_rise, input realtime period,
                                           input realtime t);
        real steps;
        steps = $floor((t - last_rise) / period + 1.0e-6) + 1.0;
        return last_rise + steps * period;
    endfunction

    function automatic realtime clk_rise_after(input realtime t);
        return rise_after(clk_last_rise, clk_period, t);
    endfunction

    function automatic realtime lnk_rise_after(input realtime t);
        return rise_after(lnk_last_rise, lnk_period, t);
    endfunction

    function automatic realtime ring_rise_after(input realtime t);
        return rise_after(ring_last_rise, ring_period, t);
    endfunction

    task automatic wait_until(input realtime t);
        if (t > $realtime)
            #(t - $realtime);
    endtask

    task automatic wait_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Random values
    // ------------------------------------------------------------------------

    function automatic int random_range(input int low, input int high);
        return low + int'($urandom % (high - low + 1));
    endfunction

    // full-scale I and Q, never both zero
    function automatic logic [23:0] random_sample();
        logic [23:0] value;
        value = 24'($urandom);
        if (value == 24'h0)
            value = 24'h800800;
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Reference model: delay table, bins and pixel arithmetic
    // ------------------------------------------------------------------------

    logic [15:0] table_entry [ELEMENTS][PIXELS];
    longint      bin_i       [PIXELS][16];
    longint      bin_q       [PIXELS][16];
    logic [23:0] samples     [128];
    logic [15:0] entries     [PIXELS];

    function automatic void model_clear_bins();
        for (int p = 0; p < PIXELS; p++)
            for (int k = 0; k < 16; k++) begin
                bin_i[p][k] = 0;
                bin_q[p][k] = 0;
            end
    endfunction

    function automatic void model_table(input int element, input int count);
        for (int i = 0; i < count; i++)
            table_entry[element][i] = entries[i];
    endfunction

    function automatic void model_ascan(input int tx, input int rx, input int start,
                                        input int count);
        logic [15:0] tx_entry;
        logic [15:0] rx_entry;
        int          index;
        int          k;
        for (int p = 0; p < PIXELS; p++) begin
            tx_entry = table_entry[tx][p];
            rx_entry = table_entry[rx][p];
            index    = int'(tx_entry[11:0]) + int'(rx_entry[11:0]) - start;
            if (tx_entry[14] && rx_entry[14] && index >= 0 && index < count) begin
                k = 4 * int'(tx_entry[13:12]) + int'(rx_entry[13:12]);
                bin_i[p][k] += longint'($signed(samples[index][23:12]));
                bin_q[p][k] += longint'($signed(samples[index][11:0]));
            end
        end
    endfunction

    function automatic longint unsigned isqrt(input longint unsigned value);
        longint unsigned root;
        longint unsigned place;
        root  = 0;
        place = 64'h4000_0000_0000_0000;
        while (place > value)
            place >>= 2;
        while (place != 0) begin
            if (value >= root + place) begin
                value -= root + place;
                root   = (root >> 1) + place;
            end else begin
                root >>= 1;
            end
            place >>= 2;
        end
        return root;
    endfunction

    function automatic logic [31:0] pixel_word(input int p, input int gain, input int shift);
        longint          i_sum;
        longint          q_sum;
        longint unsigned magnitude;
        longint unsigned amplitude;
        longint unsigned bin_magnitude [16];
        longint unsigned total;
        longint unsigned weighted;
        longint unsigned specularity;
        longint unsigned orientation;
        int              peak;
        i_sum    = 0;
        q_sum    = 0;
        total    = 0;
        weighted = 0;
        peak     = 0;
        for (int k = 0; k < 16; k++) begin
            i_sum += bin_i[p][k];
            q_sum += bin_q[p][k];
            bin_magnitude[k] = isqrt(longint'(bin_i[p][k] * bin_i[p][k] + bin_q[p][k] * bin_q[p][k]));
            total    += bin_magnitude[k];
            weighted += bin_magnitude[k] * longint'(k / 4 + k % 4);
            if (bin_magnitude[k] > bin_magnitude[peak])
                peak = k;
        end
        if (total == 0)
            return 32'h0;
        magnitude   = isqrt(longint'(i_sum * i_sum + q_sum * q_sum));
        amplitude   = (magnitude * longint'(gain)) >> shift;
        if (amplitude > 65535)
            amplitude = 65535;
        specularity = (126 * bin_magnitude[peak] + total) / (2 * total);
        if (specularity > 63)
            specularity = 63;
        orientation = (16 * weighted + total) / (2 * total);
        return {amplitude[15:0], 4'(peak), specularity[5:0], orientation[5:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Result port monitor
    // ------------------------------------------------------------------------

    // Expected tiles wait in a ring of slots. A custom slot is checked by the
    // test itself, from received_words, once tiles_received has moved on.
    logic [31:0] expected_words  [8][PIXELS];
    bit          expected_custom [8];
    int          expected_put    = 0;
    int          expected_get    = 0;
    int          tiles_received  = 0;
    logic [31:0] received_words  [PIXELS];
    logic [7:0]  tile_buffer     [TILE_BYTES];
    int          tile_bytes      = 0;
    bit          monitor_on      = 1'b0;
    bit          result_quiet    = 1'b0;
    bit          middle_seen     = 1'b0;
    logic        middle_valid;
    logic        middle_sof;
    logic [7:0]  middle_data;

    task automatic expect_model_tile(input int gain, input int shift);
        int slot;
        slot = expected_put % 8;
        for (int p = 0; p < PIXELS; p++)
            expected_words[slot][p] = pixel_word(p, gain, shift);
        expected_custom[slot] = 1'b0;
        expected_put++;
        model_clear_bins();
    endtask

    task automatic expect_tile_now();
        expect_model_tile(int'(cfg_now[11:4]), int'(cfg_now[15:12]));
    endtask

    task automatic expect_zero_tile();
        int slot;
        slot = expected_put % 8;
        for (int p = 0; p < PIXELS; p++)
            expected_words[slot][p] = 32'h0;
        expected_custom[slot] = 1'b0;
        expected_put++;
    endtask

    task automatic expect_custom_tile();
        expected_custom[expected_put % 8] = 1'b1;
        expected_put++;
    endtask

    function automatic string fields(input logic [31:0] word);
        return $sformatf("%08h (amplitude %0d, peak %0d, specularity %0d, orientation %0d)",
                         word, word[31:16], word[15:12], word[11:6], word[5:0]);
    endfunction

    task automatic finish_tile();
        int slot;
        int errors;
        for (int p = 0; p < PIXELS; p++)
            received_words[p] = {tile_buffer[4 * p], tile_buffer[4 * p + 1],
                                 tile_buffer[4 * p + 2], tile_buffer[4 * p + 3]};
        tile_bytes = 0;
        if (expected_get == expected_put)
            fail($sformatf("result tile %0d arrived with no tile end to answer", tiles_received));
        slot = expected_get % 8;
        if (!expected_custom[slot]) begin
            errors = 0;
            for (int p = 0; p < PIXELS; p++)
                if (received_words[p] !== expected_words[slot][p]) begin
                    if (errors < 4)
                        $display("  tile %0d pixel %0d: got %s, expected %s", tiles_received, p,
                                 fields(received_words[p]), fields(expected_words[slot][p]));
                    errors++;
                end
            if (errors != 0)
                fail($sformatf("result tile %0d differs from the model in %0d pixels",
                               tiles_received, errors));
            else
                $display("tile %0d matches the model (%0.1f ns)", tiles_received, $realtime);
        end
        expected_get++;
        tiles_received++;
    endtask

    // res_clk runs at half the core clock whenever rst_n is high, and is clk
    // itself in test mode
    realtime res_clk_rise  = 0.0;
    bit      res_clk_known = 1'b0;

    function automatic realtime res_period();
        return test_mode ? clk_period : 2 * clk_period;
    endfunction

    always @(negedge rst_n)
        res_clk_known = 1'b0;

    always @(posedge res_clk) begin
        if (monitor_on && rst_n && res_clk_known &&
            ($realtime - res_clk_rise > res_period() + 0.001 ||
             $realtime - res_clk_rise < res_period() - 0.001))
            fail($sformatf("res_clk period %0.3f ns, expected %0.3f ns", $realtime - res_clk_rise,
                           res_period()));
        res_clk_rise  = $realtime;
        res_clk_known = monitor_on && rst_n;
    end

    // in test mode res_clk is high and low with clk
    always @(posedge clk) begin
        if (test_mode && monitor_on) begin
            #(clk_period / 4.0);
            if (res_clk !== 1'b1)
                fail("res_clk is not high a quarter period after a rising clk edge in test mode");
        end
    end

    always @(negedge clk) begin
        if (test_mode && monitor_on) begin
            #(clk_period / 4.0);
            if (res_clk !== 1'b0)
                fail("res_clk is not low a quarter period after a falling clk edge in test mode");
        end
    end

    // Outputs leave on the rising edge of res_clk and are taken on the next
    // one, so the value seen at mid-cycle must still be there at that edge.
    // res_data carries the scan outputs in test mode, so only res_valid and
    // res_sof are judged there
    function automatic logic [7:0] result_data();
        return test_mode ? 8'h0 : res_data;
    endfunction

    always @(negedge res_clk) begin
        middle_valid = res_valid;
        middle_sof   = res_sof;
        middle_data  = result_data();
        middle_seen  = monitor_on && rst_n;
    end

    always @(posedge res_clk) begin
        if (monitor_on && rst_n) begin
            if (middle_seen && {res_valid, res_sof, result_data()} !== {middle_valid, middle_sof, middle_data})
                fail("res_valid, res_sof or res_data changed away from the rising edge of res_clk");
            if (res_valid !== 1'b1) begin
                if ({res_valid, res_sof, result_data()} !== 10'h0)
                    fail($sformatf("idle result port shows valid %b, sof %b, data %h",
                                   res_valid, res_sof, result_data()));
            end else begin
                if (result_quiet)
                    fail("result byte sent while the port must stay quiet after a reset");
                if (res_sof === 1'b1) begin
                    if (tile_bytes != 0)
                        fail($sformatf("res_sof after only %0d bytes of a tile", tile_bytes));
                end else if (tile_bytes == 0) begin
                    fail("first byte of a tile without res_sof");
                end
                tile_buffer[tile_bytes] = result_data();
                tile_bytes++;
                if (tile_bytes == TILE_BYTES)
                    finish_tile();
            end
        end
    end

    // A reset that may catch a tile in flight: the part received and every
    // tile still owed are given up, and the port must then stay quiet.
    task automatic results_lost();
        tile_bytes   = 0;
        expected_get = expected_put;
        result_quiet = 1'b1;
    endtask

    // waits until every tile owed so far has arrived
    task automatic wait_all_tiles(input int timeout_cycles);
        int waited;
        waited = 0;
        while (expected_get < expected_put) begin
            if (waited == timeout_cycles)
                fail($sformatf("result tile %0d did not arrive within %0d cycles",
                               tiles_received, timeout_cycles));
            @(posedge clk);
            waited++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Link driver
    // ------------------------------------------------------------------------

    // A word is driven LINK_DRIVE after one lnk_clk edge and taken at the next.
    function automatic bit link_aligned();
        return ($realtime - (lnk_last_rise + LINK_DRIVE)) < 0.0005 &&
               ($realtime - (lnk_last_rise + LINK_DRIVE)) > -0.0005;
    endfunction

    task automatic link_align();
        if (!link_aligned()) begin
            @(posedge lnk_clk);
            #(LINK_DRIVE);
        end
    endtask

    // The word is withdrawn after its edge, so the link goes idle whenever
    // the bench stops driving it.
    task automatic link_put(input bit valid, input bit sof, input logic [23:0] data);
        link_align();
        lnk_valid = valid;
        lnk_sof   = sof;
        lnk_data  = data;
        @(posedge lnk_clk);
        #(LINK_DRIVE);
        lnk_valid = 1'b0;
        lnk_sof   = 1'b0;
        lnk_data  = 24'h0;
    endtask

    task automatic link_idle(input int cycles);
        repeat (cycles) link_put(1'b0, 1'b0, 24'h0);
    endtask

    // time of the lnk_clk edge that takes the next word
    function automatic realtime link_next_edge();
        return lnk_last_rise + lnk_period;
    endfunction

    // idle until the next word is taken at the first lnk_clk edge at or after t
    task automatic link_wait_until(input realtime t);
        link_align();
        while (link_next_edge() < t - 0.001)
            link_put(1'b0, 1'b0, 24'h0);
        if (link_next_edge() > t + lnk_period - 0.001)
            fail("bench schedule missed a link cycle");
    endtask

    function automatic logic [23:0] header_word0(input logic [1:0] kind, input int tx, input int rx);
        return {kind, 5'(tx), 5'(rx), 12'h000};
    endfunction

    function automatic logic [23:0] header_word1(input int count, input int start);
        return {1'b0, 10'(count), 13'(start)};
    endfunction

    // A-scan frame: header, the first `sent` samples, then `extra` more words
    task automatic send_ascan(input logic [1:0] kind, input int tx, input int rx, input int start,
                              input int count, input int sent, input int extra);
        link_put(1'b1, 1'b1, header_word0(kind, tx, rx));
        link_put(1'b1, 1'b0, header_word1(count, start));
        for (int i = 0; i < sent; i++)
            link_put(1'b1, 1'b0, samples[i]);
        repeat (extra)
            link_put(1'b1, 1'b0, random_sample());
    endtask

    // full A-scan frame, then idle up to `spacing` cycles from its first word
    task automatic send_ascan_spaced(input logic [1:0] kind, input int tx, input int rx,
                                     input int start, input int count, input int spacing);
        send_ascan(kind, tx, rx, start, count, count, 0);
        if (spacing > count + 2)
            link_idle(spacing - count - 2);
    endtask

    task automatic send_table(input int element, input int count, input int sent);
        link_put(1'b1, 1'b1, header_word0(TYPE_TABLE, element, 0));
        link_put(1'b1, 1'b0, header_word1(count, 0));
        for (int i = 0; i < sent; i++)
            link_put(1'b1, 1'b0, {8'h00, entries[i]});
    endtask

    task automatic fill_samples(input int count);
        for (int i = 0; i < count; i++)
            samples[i] = random_sample();
    endtask

    // table entries: delay in [0, max_delay], aperture on with the given percentage
    task automatic fill_random_entries(input int max_delay, input int aperture_percent);
        bit aperture;
        for (int p = 0; p < PIXELS; p++) begin
            aperture   = random_range(0, 99) < aperture_percent;
            entries[p] = {1'b0, aperture, 2'(random_range(0, 3)), 12'(random_range(0, max_delay))};
        end
    endtask

    task automatic load_random_table(input int element, input int max_delay, input int aperture_percent);
        fill_random_entries(max_delay, aperture_percent);
        send_table(element, PIXELS, PIXELS);
        model_table(element, PIXELS);
    endtask

    // random A-scan over the given elements, accepted by the model
    task automatic send_random_ascan(input logic [1:0] kind, input int low, input int high,
                                     input int max_start, input int count, input int spacing);
        int tx;
        int rx;
        int start;
        tx    = random_range(low, high);
        rx    = random_range(low, high);
        start = random_range(0, max_start);
        fill_samples(count);
        send_ascan_spaced(kind, tx, rx, start, count, spacing);
        model_ascan(tx, rx, start, count);
    endtask

    // a tile of `frames` full A-scans 66 cycles apart, the last one ending it
    task automatic send_random_tile(input int frames, input int low, input int high, input int gain,
                                    input int shift);
        for (int f = 0; f < frames; f++)
            send_random_ascan(f == frames - 1 ? TYPE_LAST : TYPE_ASCAN, low, high, 16, WINDOW_DEPTH, 66);
        link_idle(1);
        expect_model_tile(gain, shift);
    endtask

    // ------------------------------------------------------------------------
    // Pixel-coded delay table
    // ------------------------------------------------------------------------

    // Elements 0 to 7 open two pixel rows each and elements 8 to 15 two pixels
    // of every row, so each of the 64 pairs (a, 8 + c) reaches its own four
    // pixels. Their delays put the four pixels on window indices 0 to 3, so a
    // frame of count 4 or more at start 0 leaves one sample in each pixel and
    // shows in the tile whether it was used.
    function automatic logic [15:0] coded_entry(input int element, input int p);
        int x;
        int y;
        logic aperture;
        int delay;
        x = p % 16;
        y = p / 16;
        if (element < 8) begin
            aperture = (y / 2 == element);
            delay    = y % 2;
        end else begin
            aperture = ((x + y) % 8 == element - 8);
            delay    = x >= 8 ? 2 : 0;
        end
        return {1'b0, aperture, 2'(random_range(0, 3)), 12'(delay)};
    endfunction

    task automatic load_coded_table();
        for (int element = 0; element < 16; element++) begin
            for (int p = 0; p < PIXELS; p++)
                entries[p] = coded_entry(element, p);
            send_table(element, PIXELS, PIXELS);
            model_table(element, PIXELS);
        end
    endtask

    function automatic int coded_pixel(input int pair, input int n);
        int a;
        int c;
        int y;
        int x;
        a = pair / 8;
        c = pair % 8;
        y = 2 * a + n / 2;
        x = ((c - y) % 8 + 8) % 8 + 8 * (n % 2);
        return 16 * y + x;
    endfunction

    // coded frame of pair `pair`, kept or not by the model
    task automatic send_coded(input logic [1:0] kind, input int pair, input int count,
                              input int spacing, input bit kept);
        fill_samples(count);
        send_ascan_spaced(kind, pair / 8, 8 + pair % 8, 0, count, spacing);
        if (kept)
            model_ascan(pair / 8, 8 + pair % 8, 0, count);
    endtask

    // Checks a coded tile against the model: pixels of a pair in `either`
    // may all be the model's or all zero, every other pixel must match.
    bit pair_either [64];
    bit pair_kept   [64];

    task automatic check_coded_tile(input int gain, input int shift, input string label);
        logic [31:0] model_word;
        int          same;
        int          zero;
        int          p;
        for (int pair = 0; pair < 64; pair++) begin
            same = 0;
            zero = 0;
            for (int n = 0; n < 4; n++) begin
                p          = coded_pixel(pair, n);
                model_word = pixel_word(p, gain, shift);
                if (received_words[p] === model_word)
                    same++;
                if (received_words[p] === 32'h0)
                    zero++;
                if (!pair_either[pair] && received_words[p] !== model_word)
                    fail($sformatf("%s: pixel %0d of pair %0d is %s, expected %s", label, p, pair,
                                   fields(received_words[p]), fields(model_word)));
            end
            if (pair_either[pair] && same != 4 && zero != 4)
                fail($sformatf("%s: frame of pair %0d was applied in part (%0d of 4 pixels)",
                               label, pair, same));
            pair_kept[pair] = (same == 4);
        end
        $display("%s: tile is consistent with whole frames", label);
        model_clear_bins();
    endtask

    // ------------------------------------------------------------------------
    // Register ring driver
    // ------------------------------------------------------------------------

    logic [15:0] cfg_now = 16'h0010;

    function automatic logic [15:0] config_word(input int gain, input int shift);
        return {4'(shift), 8'(gain), 4'h0};
    endfunction

    function automatic bit ring_aligned();
        return ($realtime - (ring_last_rise + ring_drive)) < 0.0005 &&
               ($realtime - (ring_last_rise + ring_drive)) > -0.0005;
    endfunction

    task automatic ring_align();
        if (!ring_aligned()) begin
            @(posedge ring_clk);
            #(ring_drive);
        end
    endtask

    // One ring_clk cycle: load and din are taken at the next edge, and dout is
    // the bit that leaves at that edge.
    task automatic ring_bit(input bit load, input bit din, output bit dout);
        ring_align();
        ring_load = load;
        ring_in   = din;
        #(ring_sample - ring_drive);
        dout = ring_out;
        @(posedge ring_clk);
        #(ring_drive);
        ring_load = 1'b0;
    endtask

    task automatic ring_shift(input logic [63:0] word_in, output logic [63:0] word_out);
        for (int i = 0; i < 64; i++)
            ring_bit(1'b0, word_in[i], word_out[i]);
    endtask

    // edge that takes the load of a ring_write started now
    function automatic realtime ring_write_load_edge();
        realtime first;
        first = ring_aligned() ? ring_last_rise : ring_rise_after($realtime);
        return first + 65 * ring_period;
    endfunction

    realtime ring_load_time = 0.0;

    task automatic ring_write(input logic [15:0] cfg);
        logic [63:0] unused;
        bit          unused_bit;
        ring_shift({48'h0, cfg}, unused);
        ring_bit(1'b1, 1'b0, unused_bit);
        ring_load_time = ring_last_rise;
        cfg_now        = cfg & ~CFG_STATUS_CLEAR;
    endtask

    task automatic ring_capture(input logic [15:0] cfg, output logic [63:0] capture);
        ring_write(cfg);
        ring_shift({48'h0, cfg & ~CFG_STATUS_CLEAR}, capture);
    endtask

    // Soft reset of `gap` ring cycles: the second load takes the capture word
    // moved down gap - 1 places, so the gain is chosen to land on gain 1 and
    // leave the control bits clear. With status bits 0 and 1 clear at the
    // first load, the configuration afterwards is gain 1, shift 0.
    realtime soft_set_time   = 0.0;
    realtime soft_clear_time = 0.0;

    task automatic ring_soft_reset(input logic [15:0] resets, input int gap);
        bit unused_bit;
        if (gap < 2 || gap > 3 || (gap == 2 && resets[1]))
            fail("bench asked for a soft reset the ring cannot give");
        ring_write(resets | config_word(1 << (gap - 1), 0));
        soft_set_time = ring_load_time;
        repeat (gap - 1)
            ring_bit(1'b0, 1'b0, unused_bit);
        ring_bit(1'b1, 1'b0, unused_bit);
        soft_clear_time = ring_last_rise;
        cfg_now         = config_word(1, 0);
    endtask

    // Checks a capture word: configuration echo, constant fields and the
    // status bits under `care`.
    task automatic check_capture(input string label, input logic [63:0] capture,
                                 input logic [15:0] cfg, input logic [15:0] status,
                                 input logic [15:0] care);
        if (capture[15:0] !== cfg)
            fail($sformatf("%s: capture shows configuration %h, written %h", label, capture[15:0], cfg));
        if (capture[63:55] !== 9'h0 || capture[54:48] !== 7'(WINDOW_DEPTH))
            fail($sformatf("%s: capture bits 63:48 are %h, expected WINDOW_DEPTH %0d", label,
                           capture[63:48], WINDOW_DEPTH));
        if (((capture[31:16] ^ status) & care) !== 16'h0)
            fail($sformatf("%s: sticky status %h, expected %h under mask %h", label, capture[31:16],
                           status, care));
    endtask

    task automatic check_status(input string label, input logic [15:0] status, input bit clear);
        logic [63:0] capture;
        logic [15:0] cfg;
        cfg = cfg_now | (clear ? CFG_STATUS_CLEAR : 16'h0);
        ring_capture(cfg, capture);
        check_capture(label, capture, cfg, status, 16'hFFFF);
        $display("%s: status %h as expected", label, capture[31:16]);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    realtime reset_release = 0.0;

    task automatic reset_pulse();
        realtime asserted;
        @(posedge clk);
        #(RESET_DRIVE);
        rst_n    = 1'b0;
        asserted = $realtime;

        // in reset the result port is idle with res_clk low, and ring_out is 0
        wait_until(asserted + RESET_MIN / 2.0);
        if ({res_clk, res_valid, res_sof, res_data, ring_out} !== 12'h0)
            fail($sformatf("during rst_n res_clk %b, res_valid %b, res_sof %b, res_data %h, ring_out %b",
                           res_clk, res_valid, res_sof, res_data, ring_out));

        wait_until(clk_rise_after(asserted + RESET_MIN - RESET_DRIVE - 0.001) + RESET_DRIVE);
        rst_n         = 1'b1;
        reset_release = $realtime;
        cfg_now       = config_word(1, 0);
    endtask

    task automatic power_up();
        monitor_on = 1'b0;
        clocks_on  = 1'b1;
        wait_until(clk_phase + 0.001);
        wait_until(clk_rise_after(RESET_MIN) + RESET_DRIVE);
        rst_n         = 1'b1;
        reset_release = $realtime;
        monitor_on    = 1'b1;
        model_clear_bins();
    endtask

    // first lnk_clk edge at which link_rx is out of a reset released at t
    function automatic realtime link_first_edge(input realtime release_time);
        return lnk_rise_after(release_time) + 2 * lnk_period;
    endfunction

    task automatic ring_ready_after(input realtime release_time);
        wait_until(ring_rise_after(release_time) + ring_period + ring_drive);
    endtask

    // A-scans around the end of the initial clear: one just before it ends is
    // dropped, one just after is kept. `reset_end` is the clk edge at which
    // the core leaves reset.
    task automatic clear_probes(input realtime reset_end, input int element);
        fill_samples(8);
        link_wait_until(reset_end + (CLEAR_CYCLES - 24) * clk_period);
        send_ascan(TYPE_ASCAN, element, element, 0, 8, 8, 0);
        fill_samples(8);
        link_wait_until(reset_end + (CLEAR_CYCLES + 24) * clk_period);
        send_ascan_spaced(TYPE_ASCAN, element, element, 0, 8, 70);
        model_ascan(element, element, 0, 8);
    endtask

    // ------------------------------------------------------------------------
    // Cases from the reference model
    // ------------------------------------------------------------------------

    logic [31:0] case_link   [LINK_WORDS + 1];
    logic [31:0] case_result [RESULT_BYTES + 1];
    logic [31:0] case_status [2];
    logic [31:0] case_config [2];

    task automatic read_case_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            fail($sformatf("case file %s is missing", path));
        $fclose(handle);
    endtask

    task automatic load_case(input string name);
        string base;
        base = {"tests/cases/", name};
        read_case_file({base, ".link.hex"});
        read_case_file({base, ".result.hex"});
        read_case_file({base, ".status.hex"});
        read_case_file({base, ".config.hex"});
        $readmemh({base, ".link.hex"}, case_link);
        $readmemh({base, ".result.hex"}, case_result);
        $readmemh({base, ".status.hex"}, case_status);
        $readmemh({base, ".config.hex"}, case_config);
        if (case_link[0] > LINK_WORDS || case_result[0] > RESULT_BYTES || case_result[0] % TILE_BYTES != 0)
            fail($sformatf("case %s has %0d link words and %0d result bytes", name, case_link[0],
                           case_result[0]));
    endtask

    // expected tiles straight from the case's result bytes
    task automatic expect_case_tiles();
        int slot;
        logic [31:0] value;
        for (int t = 0; t < int'(case_result[0]) / TILE_BYTES; t++) begin
            slot = expected_put % 8;
            for (int b = 0; b < TILE_BYTES; b++) begin
                value = case_result[1 + t * TILE_BYTES + b];
                if (value[8] !== (b == 0))
                    fail("case result file has res_sof away from the first byte of a tile");
                expected_words[slot][b / 4][31 - 8 * (b % 4) -: 8] = value[7:0];
            end
            expected_custom[slot] = 1'b0;
            expected_put++;
        end
    endtask

    // The in-bench model reads a clean case frame by frame and must give the
    // reference model's bytes, because the other runs rest on it.
    task automatic cross_check_case(input string name);
        int          frame_words;
        logic [23:0] word0;
        logic [23:0] word1;
        int          count;
        int          tile;
        int          slot;
        logic [31:0] word;
        tile = 0;
        model_clear_bins();
        frame_words = -1;
        for (int i = 1; i <= int'(case_link[0]) + 1; i++) begin
            word = i <= int'(case_link[0]) ? case_link[i] : 32'h0300_0000;
            if (!word[25])
                continue;
            if (word[24] && frame_words >= 0) begin
                count = int'(word1[22:13]);
                if (word0[23:22] == TYPE_TABLE) begin
                    if (frame_words - 2 != count)
                        fail($sformatf("case %s: table frame of %0d words", name, frame_words));
                    model_table(int'(word0[21:17]), count);
                end else begin
                    if (frame_words - 2 != count || count < 1 || count > WINDOW_DEPTH)
                        fail($sformatf("case %s is not clean enough to cross-check", name));
                    model_ascan(int'(word0[21:17]), int'(word0[16:12]), int'(word1[12:0]), count);
                    if (word0[23:22] == TYPE_LAST) begin
                        slot = (expected_get + tile) % 8;
                        for (int p = 0; p < PIXELS; p++)
                            if (pixel_word(p, int'(case_config[0]), int'(case_config[1])) !==
                                expected_words[slot][p])
                                fail($sformatf("case %s: in-bench model gives %s for pixel %0d, reference %s",
                                               name, fields(pixel_word(p, int'(case_config[0]),
                                               int'(case_config[1]))), p, fields(expected_words[slot][p])));
                        model_clear_bins();
                        tile++;
                    end
                end
            end
            if (word[24]) begin
                word0       = word[23:0];
                frame_words = 1;
            end else if (frame_words >= 0) begin
                if (frame_words == 1)
                    word1 = word[23:0];
                else if (word0[23:22] == TYPE_TABLE)
                    entries[frame_words - 2] = word[15:0];
                else
                    samples[frame_words - 2] = word[23:0];
                frame_words++;
            end
        end
        $display("case %s: in-bench model agrees with the reference bytes", name);
    endtask

    // Drives a case from the first link cycle after reset. For the workload
    // it also measures the A-scan rate and the power window.
    task automatic run_case(input string name, input bit clean, input bit measure);
        logic [31:0] word;
        int          ascans;
        int          first_index;
        int          last_index;
        int unsigned first_cycle;
        int unsigned last_cycle;
        realtime     first_time;
        realtime     last_time;
        real         mean;

        load_case(name);
        expect_case_tiles();
        if (clean)
            cross_check_case(name);

        ascans      = 0;
        first_index = -1;
        last_index  = -1;
        for (int i = 1; i <= int'(case_link[0]); i++) begin
            word = case_link[i];
            if (word[25] && word[24] && word[23:22] != TYPE_TABLE && word[23:22] != TYPE_BAD) begin
                if (first_index < 0)
                    first_index = i;
                last_index = i;
                ascans++;
            end
        end

        // The configuration is in long before the first tile end, which the
        // cases place 1,100 link cycles or more after their start.
        fork
            begin
                ring_ready_after(reset_release);
                ring_write(config_word(int'(case_config[0]), int'(case_config[1])));
            end
            begin
                link_wait_until(link_first_edge(reset_release));
                for (int i = 1; i <= int'(case_link[0]); i++) begin
                    word = case_link[i];
                    if (i == first_index) begin
                        first_cycle = clk_count;
                        first_time  = link_next_edge();
                    end
                    if (i == last_index) begin
                        last_cycle = clk_count;
                        last_time  = link_next_edge();
                    end
                    link_put(word[25], word[24], word[23:0]);
                end
                link_idle(1);
            end
        join

        if (measure) begin
            if (ascans < 64)
                fail($sformatf("workload has only %0d A-scan frames", ascans));
            mean = real'(last_cycle - first_cycle) / real'(ascans - 1);
            if ((last_cycle - first_cycle) % (ascans - 1) == 0)
                $display("FIGURE ascan_cycles %0d", (last_cycle - first_cycle) / (ascans - 1));
            else
                $display("FIGURE ascan_cycles %0.3f", mean);
            $display("FIGURE virus_start_ns %0d", longint'($floor(first_time + 66 * lnk_period)));
            $display("FIGURE virus_end_ns %0d", longint'($floor(last_time + 66 * lnk_period)));
        end

        wait_all_tiles(8000);
        check_status($sformatf("case %s", name), 16'(case_status[0]), 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Test: power virus
    // ------------------------------------------------------------------------

    task automatic test_workload();
        deadline = 4.0e5;
        power_up();
        run_case("workload", 1'b1, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Test: random tile, malformed frames and small case
    // ------------------------------------------------------------------------

    task automatic test_tile();
        deadline = 4.0e5;
        power_up();
        run_case("tile", 1'b1, 1'b0);
        if (received_words[90] !== 32'h0 || received_words[165][15:6] !== {4'd10, 6'd63})
            fail("tile case no longer holds its empty pixel 90 and single-bin pixel 165");
    endtask

    task automatic test_small();
        deadline = 2.0e5;
        power_up();
        run_case("small", 1'b1, 1'b0);
    endtask

    task automatic test_frames();
        int expected_tiles;
        deadline = 1.0e6;
        power_up();
        run_case("frames", 1'b0, 1'b0);

        // fresh table for the frames below
        check_status("frames: status before the extra frames", 16'(case_status[0]), 1'b1);
        for (int element = 0; element < 4; element++)
            load_random_table(element, 40, 85);
        link_idle(300);

        // gaps and a stray lnk_sof without lnk_valid inside frames
        for (int f = 0; f < 3; f++) begin
            fill_samples(WINDOW_DEPTH);
            link_put(1'b1, 1'b1, header_word0(TYPE_ASCAN, f, 3 - f));
            link_idle(f + 1);
            link_put(1'b1, 1'b0, header_word1(WINDOW_DEPTH, 5));
            for (int i = 0; i < WINDOW_DEPTH; i++) begin
                if (i % 9 == f)
                    link_put(1'b0, 1'b1, 24'hFFFFFF);
                link_put(1'b1, 1'b0, samples[i]);
            end
            model_ascan(f, 3 - f, 5, WINDOW_DEPTH);
            link_idle(20);
        end

        // a table frame right behind the tile end finds the lanes busy
        send_random_ascan(TYPE_LAST, 0, 3, 16, WINDOW_DEPTH, 66 - 64);
        expect_tile_now();
        fill_random_entries(40, 85);
        send_table(0, PIXELS, PIXELS);
        link_idle(1);
        wait_all_tiles(8000);
        check_status("frames: table frame while the lanes are busy", 16'h1 << TABLE_DROP, 1'b1);

        // Tile end during the fit is held, a third one is discarded. The held
        // tile has no accepted frame, so it comes out all zero.
        expected_tiles = expected_put;
        send_random_ascan(TYPE_LAST, 0, 3, 16, WINDOW_DEPTH, 500);
        expect_tile_now();
        fill_samples(WINDOW_DEPTH);
        send_ascan_spaced(TYPE_LAST, 1, 2, 0, WINDOW_DEPTH, 500);
        expect_zero_tile();
        fill_samples(WINDOW_DEPTH);
        send_ascan_spaced(TYPE_LAST, 2, 1, 0, WINDOW_DEPTH, 66);
        link_idle(1);
        wait_all_tiles(14000);
        check_status("frames: tile end while one is held",
                     (16'h1 << ASCAN_BUSY_DROP) | (16'h1 << TILE_END_OVERRUN), 1'b1);

        // A type-1 header of count 0 and a table header each end the tile
        // right behind the last sample of an A-scan whose first groups have
        // not reached A2. Neither has a last update to wait for, so the fit
        // must wait for idle lanes and take that A-scan whole.
        link_idle(300);
        for (int f = 0; f < 3; f++)
            send_random_ascan(TYPE_ASCAN, 0, 3, 16, WINDOW_DEPTH, 66);
        send_ascan(TYPE_LAST, 3, 0, 0, 0, 0, 0);
        link_idle(1);
        expect_tile_now();
        wait_all_tiles(8000);
        check_status("frames: tile end with count 0 behind a busy A-scan", 16'h1 << COUNT_ERROR, 1'b1);

        link_idle(300);
        for (int f = 0; f < 3; f++)
            send_random_ascan(TYPE_ASCAN, 0, 3, 16, WINDOW_DEPTH, 66);
        fill_random_entries(40, 85);
        send_table(1, PIXELS, PIXELS);
        link_idle(1);
        expect_tile_now();
        wait_all_tiles(8000);
        check_status("frames: table header behind a busy A-scan",
                     (16'h1 << TABLE_DROP) | (16'h1 << MISSING_TILE_END), 1'b1);

        // the next tile starts from clear bins
        link_idle(300);
        send_random_tile(3, 0, 3, int'(cfg_now[11:4]), int'(cfg_now[15:12]));
        wait_all_tiles(8000);
        check_status("frames: final tile", 16'h0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Test: link 1,000 ppm faster than the core over a whole tile
    // ------------------------------------------------------------------------

    // Two pixels see every A-scan of the tile, each update with -2048 in one
    // field, so that field sums to -2^21, the largest coherent sum a tile
    // can reach. The Q pixel keeps one angle bin, which then holds it all.
    localparam int     FULL_Q_PIXEL = 77;
    localparam int     FULL_I_PIXEL = 200;
    localparam longint FULL_SUM     = -2097152;

    function automatic int pixel_index(input int tx, input int rx, input int start, input int p);
        return int'(table_entry[tx][p][11:0]) + int'(table_entry[rx][p][11:0]) - start;
    endfunction

    task automatic test_ppm();
        int     tx;
        int     rx;
        int     start;
        longint q_sum;
        longint i_sum;
        deadline = 1.3e6;
        lnk_period = $floor(clk_period * 1000.0 / 1.001 + 0.5) / 1000.0;
        power_up();
        fork
            begin
                ring_ready_after(reset_release);
                ring_write(config_word(5, 8));
            end
            begin
                link_wait_until(link_first_edge(reset_release));
                for (int element = 0; element < ELEMENTS; element++) begin
                    fill_random_entries(40, 90);
                    entries[FULL_Q_PIXEL] = {1'b0, 1'b1, 2'd3, 12'(random_range(8, 31))};
                    entries[FULL_I_PIXEL][14]   = 1'b1;
                    entries[FULL_I_PIXEL][11:0] = 12'(random_range(8, 31));
                    send_table(element, PIXELS, PIXELS);
                    model_table(element, PIXELS);
                end
            end
        join

        for (int f = 0; f < 1024; f++) begin
            tx    = random_range(0, ELEMENTS - 1);
            rx    = random_range(0, ELEMENTS - 1);
            start = random_range(0, 16);
            fill_samples(WINDOW_DEPTH);
            samples[pixel_index(tx, rx, start, FULL_Q_PIXEL)][11:0]  = 12'h800;
            samples[pixel_index(tx, rx, start, FULL_I_PIXEL)][23:12] = 12'h800;
            send_ascan_spaced(f == 1023 ? TYPE_LAST : TYPE_ASCAN, tx, rx, start, WINDOW_DEPTH, 66);
            model_ascan(tx, rx, start, WINDOW_DEPTH);
        end
        link_idle(1);

        q_sum = 0;
        i_sum = 0;
        for (int k = 0; k < 16; k++) begin
            q_sum += bin_q[FULL_Q_PIXEL][k];
            i_sum += bin_i[FULL_I_PIXEL][k];
        end
        if (q_sum != FULL_SUM || bin_q[FULL_Q_PIXEL][15] != FULL_SUM || i_sum != FULL_SUM)
            fail("ppm: the full-scale pixels did not reach -2^21");
        expect_model_tile(5, 8);
        wait_all_tiles(8000);
        if (received_words[FULL_Q_PIXEL][15:6] !== {4'd15, 6'd63})
            fail($sformatf("ppm: pixel %0d is %s, expected a single-bin pixel in bin 15", FULL_Q_PIXEL,
                           fields(received_words[FULL_Q_PIXEL])));
        check_status("ppm: whole tile at 1,000 ppm", 16'h0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Test: A-scan spacing
    // ------------------------------------------------------------------------

    // 64 coded frames at the given spacing, the last one ending the tile;
    // returns how many the tile shows as dropped
    function automatic int count_dropped();
        int dropped;
        dropped = 0;
        for (int pair = 0; pair < 64; pair++)
            dropped += !pair_kept[pair];
        return dropped;
    endfunction

    task automatic spaced_tile(input int spacing, input int count, output int dropped);
        for (int pair = 0; pair < 64; pair++) begin
            send_coded(pair == 63 ? TYPE_LAST : TYPE_ASCAN, pair, count, spacing, 1'b1);
            pair_either[pair] = 1'b1;
        end
        link_idle(1);
        expect_custom_tile();
        wait_all_tiles(8000);
        check_coded_tile(1, 0, $sformatf("spacing: %0d cycles", spacing));
        dropped = count_dropped();
        $display("spacing: %0d of 64 frames dropped at %0d cycles", dropped, spacing);
    endtask

    task automatic test_spacing();
        int      dropped;
        realtime clear_edge;
        deadline = 8.0e5;
        power_up();
        link_wait_until(link_first_edge(reset_release));
        load_coded_table();
        link_idle(300);

        // short windows at the minimum spacing are all kept
        for (int pair = 0; pair < 64; pair++)
            send_coded(pair == 63 ? TYPE_LAST : TYPE_ASCAN, pair, 16, 66, 1'b1);
        link_idle(1);
        expect_model_tile(1, 0);

        // an A-scan during the fit is dropped
        link_idle(400);
        send_coded(TYPE_ASCAN, 0, 16, 66, 1'b0);
        wait_all_tiles(8000);
        check_status("spacing: 66 cycles, then an A-scan during the fit", 16'h1 << ASCAN_BUSY_DROP, 1'b1);

        // one cycle under the spacing, with 63 samples, every frame is kept
        for (int pair = 0; pair < 64; pair++)
            send_coded(pair == 63 ? TYPE_LAST : TYPE_ASCAN, pair, 63, 65, 1'b1);
        link_idle(1);
        expect_model_tile(1, 0);
        wait_all_tiles(8000);
        check_status("spacing: 65 cycles", 16'h0, 1'b1);

        // Below 64 cycles the lanes fall behind by a cycle a frame until a
        // header finds both buffers held. Frames are dropped whole.
        spaced_tile(63, 16, dropped);
        if (dropped == 0)
            fail("no frame was dropped 63 cycles apart");
        check_status("spacing: 63 cycles", 16'h1 << BUFFER_DROP, 1'b1);

        // 32-sample windows every 34 cycles overrun the lanes
        spaced_tile(34, 32, dropped);
        if (dropped == 0)
            fail("no frame was dropped with 32-sample windows every 34 cycles");
        check_status("spacing: 34 cycles", 16'h1 << BUFFER_DROP, 1'b1);

        // an A-scan in the initial clear after a core reset is dropped
        for (int pair = 0; pair < 64; pair++)
            pair_either[pair] = 1'b0;
        clear_edge = ring_write_load_edge() + 2 * ring_period;
        fork
            ring_soft_reset(CFG_CORE_RESET, 2);
            begin
                link_wait_until(link_after_core(clear_edge));
                send_coded(TYPE_ASCAN, 1, 16, 66, 1'b0);
            end
        join
        link_wait_until(core_active(clear_edge) + (CLEAR_CYCLES + 40) * clk_period);
        for (int pair = 2; pair < 6; pair++)
            send_coded(pair == 5 ? TYPE_LAST : TYPE_ASCAN, pair, 16, 66, 1'b1);
        link_idle(1);
        expect_model_tile(1, 0);
        wait_all_tiles(8000);
        check_status("spacing: A-scan in the initial clear", 16'h1 << ASCAN_BUSY_DROP, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Test: register ring
    // ------------------------------------------------------------------------

    task automatic test_ring();
        logic [63:0] capture;
        logic [63:0] pattern;
        logic [63:0] echo;
        logic [15:0] cfg;
        deadline = 6.0e5;
        power_up();
        link_wait_until(link_first_edge(reset_release));
        for (int element = 0; element < 4; element++)
            load_random_table(element, 40, 85);
        link_idle(300);

        // reset configuration: gain 1, shift 0
        send_random_tile(3, 0, 3, 1, 0);
        wait_all_tiles(8000);

        // readback of an uneven configuration
        cfg = config_word(8'hA6, 4'h9);
        ring_capture(cfg, capture);
        check_capture("ring: readback", capture, cfg, 16'h0, 16'hFFFF);
        if (capture[47:32] !== 16'h0)
            fail($sformatf("ring: BIST and busy bits %h while idle", capture[47:32]));

        // 64 bits from ring_in to ring_out, least significant first
        pattern = {$urandom, $urandom};
        ring_shift(pattern, echo);
        ring_shift({48'h0, cfg}, echo);
        if (echo !== pattern)
            fail($sformatf("ring: shifted %h through, got %h back", pattern, echo));

        // sticky bits hold until status_clear
        link_put(1'b1, 1'b1, header_word0(TYPE_BAD, 0, 0));
        link_put(1'b1, 1'b0, header_word1(4, 0));
        link_idle(80);
        fill_samples(4);
        send_ascan(TYPE_ASCAN, 0, 0, 0, 0, 0, 0);
        link_idle(40);
        wait_clk(40);
        check_status("ring: capture", (16'h1 << BAD_FRAME) | (16'h1 << COUNT_ERROR), 1'b0);
        check_status("ring: capture again", (16'h1 << BAD_FRAME) | (16'h1 << COUNT_ERROR), 1'b1);
        check_status("ring: after status_clear", 16'h0, 1'b1);

        // FIFO overflow from a link at twice the rate, cleared in its domain.
        // status_clear is still 1 in the configuration, and clears only once,
        // at its update, so the overflow must stay set.
        link_align();
        lnk_period = clk_period / 2.0;
        wait_clk(2);
        link_align();
        fill_samples(WINDOW_DEPTH);
        send_ascan(TYPE_ASCAN, 1, 2, 0, WINDOW_DEPTH, WINDOW_DEPTH, 0);
        link_put(1'b0, 1'b0, 24'h0);
        wait_clk(2);
        lnk_period = clk_period;
        wait_clk(2);
        link_idle(100);

        // The next tile starts with the frame after the overflow, which ends
        // the overflowed one as cut. Its gain is written while it is open.
        send_random_ascan(TYPE_ASCAN, 0, 3, 16, WINDOW_DEPTH, 66);
        link_idle(100);
        check_status("ring: FIFO overflow", (16'h1 << FIFO_OVERFLOW) | (16'h1 << SHORT_FRAME), 1'b1);
        check_status("ring: overflow cleared", 16'h0, 1'b0);
        send_random_ascan(TYPE_ASCAN, 0, 3, 16, WINDOW_DEPTH, 66);
        send_random_ascan(TYPE_LAST, 0, 3, 16, WINDOW_DEPTH, 66);
        link_idle(1);
        expect_model_tile(8'hA6, 4'h9);
        wait_all_tiles(8000);

        // a gain written while a tile is open applies to it
        send_random_ascan(TYPE_ASCAN, 0, 3, 16, WINDOW_DEPTH, 66);
        ring_write(config_word(8'h35, 4'h2));
        send_random_ascan(TYPE_ASCAN, 0, 3, 16, WINDOW_DEPTH, 66);
        send_random_ascan(TYPE_LAST, 0, 3, 16, WINDOW_DEPTH, 66);
        link_idle(1);
        expect_model_tile(8'h35, 4'h2);

        // a gain written during the fit waits for the next tile
        cfg = config_word(8'hFF, 4'h5);
        ring_capture(cfg, capture);
        check_capture("ring: during the fit", capture, cfg, 16'h0, 16'hFFFF);
        if (capture[CAP_FIT_BUSY] !== 1'b1)
            fail("ring: fit_busy is not set during the fit");
        wait_all_tiles(8000);
        link_idle(300);
        send_random_tile(3, 0, 3, 8'hFF, 4'h5);
        wait_all_tiles(8000);
        check_status("ring: end", 16'h0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Test: memory BIST
    // ------------------------------------------------------------------------

    // polls until BIST is done and checks its result
    task automatic wait_bist(input string label, input int timeout_captures);
        logic [63:0] capture;
        int          polls;
        polls = 0;
        do begin
            ring_capture(cfg_now, capture);
            if (polls == 0 && (capture[CAP_BIST_BUSY] !== 1'b1 || capture[CAP_BIST_DONE] !== 1'b0))
                fail($sformatf("%s: first capture after the request shows done %b, busy %b", label,
                               capture[CAP_BIST_DONE], capture[CAP_BIST_BUSY]));
            polls++;
            if (polls > timeout_captures)
                fail($sformatf("%s: BIST did not finish", label));
        end while (capture[CAP_BIST_DONE] !== 1'b1);
        if (capture[CAP_BIST_BUSY] !== 1'b0)
            fail($sformatf("%s: bist_busy still set with bist_done", label));
        if (capture[45:34] !== 12'h0)
            fail($sformatf("%s: BIST fail bits %b", label, capture[45:34]));
        $display("%s: BIST passed on all 12 macros after %0d captures", label, polls);
    endtask

    task automatic reload_table();
        for (int element = 0; element < 4; element++)
            load_random_table(element, 40, 80);
        link_idle(300);
    endtask

    // BIST requested `offset` link cycles after the link edge that takes the
    // last sample of a type-1 A-scan, whose groups are then still in the
    // lanes. The held tile end gives an all-zero tile after the run.
    task automatic bist_behind_ascan(input int offset);
        realtime request;
        string   label;
        label   = $sformatf("bist: request at offset %0d behind an A-scan", offset);
        request = ring_write_load_edge();
        fork
            ring_write(cfg_now | CFG_BIST_START);
            begin
                link_wait_until(request - (offset + 65 + 100) * lnk_period);
                send_random_ascan(TYPE_ASCAN, 0, 3, 16, WINDOW_DEPTH, 100);
                fill_samples(WINDOW_DEPTH);
                link_wait_until(request - (offset + 65) * lnk_period);
                send_ascan(TYPE_LAST, 0, 1, 0, WINDOW_DEPTH, WINDOW_DEPTH, 0);
                link_idle(1);
            end
        join
        model_clear_bins();
        expect_zero_tile();
        wait_bist(label, 40);
        check_status(label, 16'h1 << TILE_ABANDONED, 1'b1);
        ring_write(cfg_now & ~CFG_BIST_START);
        reload_table();
        wait_all_tiles(8000);
    endtask

    task automatic test_bist();
        realtime     request;
        logic [63:0] capture;
        deadline = 1.5e6;
        power_up();
        fork
            begin
                ring_ready_after(reset_release);
                ring_write(config_word(3, 2));
            end
            begin
                link_wait_until(link_first_edge(reset_release));
                reload_table();
            end
        join
        send_random_tile(4, 0, 3, 3, 2);
        wait_all_tiles(8000);

        // idle BIST, then a tile from clear bins and a new table
        ring_write(cfg_now | CFG_BIST_START);
        wait_bist("bist: idle", 40);
        check_status("bist: idle", 16'h0, 1'b0);
        ring_write(cfg_now & ~CFG_BIST_START);
        reload_table();
        send_random_tile(3, 0, 3, 3, 2);
        wait_all_tiles(8000);

        // BIST in mid-traffic: the A-scan in progress is cut, later frames are
        // dropped, and the tile end during BIST gives one all-zero tile
        request = ring_write_load_edge();
        fork
            ring_write(cfg_now | CFG_BIST_START);
            begin
                link_wait_until(request - (3 * 66 + 30) * lnk_period);
                for (int f = 0; f < 8; f++)
                    send_random_ascan(TYPE_ASCAN, 0, 3, 16, WINDOW_DEPTH, 66);
                link_idle(2000);
                fill_samples(WINDOW_DEPTH);
                send_ascan_spaced(TYPE_LAST, 0, 1, 0, WINDOW_DEPTH, 66);
                link_idle(1);
            end
        join
        model_clear_bins();
        expect_zero_tile();
        wait_bist("bist: mid-traffic", 40);
        check_status("bist: mid-traffic",
                     (16'h1 << BIST_DROP) | (16'h1 << TILE_ABANDONED) | (16'h1 << SHORT_FRAME), 1'b1);
        wait_all_tiles(8000);
        ring_write(cfg_now & ~CFG_BIST_START);
        reload_table();
        send_random_tile(3, 0, 3, 3, 2);
        wait_all_tiles(8000);

        // BIST requested during a fit waits for it
        send_random_tile(4, 0, 3, 3, 2);
        ring_write(cfg_now | CFG_BIST_START);
        wait_all_tiles(8000);
        wait_bist("bist: during a fit", 40);
        check_status("bist: during a fit", 16'h0, 1'b0);
        ring_write(cfg_now & ~CFG_BIST_START);
        reload_table();
        send_random_tile(3, 0, 3, 3, 2);
        wait_all_tiles(8000);

        // BIST right behind an A-scan still in the lanes. With the bench's
        // clock phases, offsets 1 to 4 bring the request to mbist after the
        // last sample and before group 0 reaches A2, and the first and last
        // of them are run. At offset 0 the request cuts the frame.
        bist_behind_ascan(1);
        bist_behind_ascan(4);
        send_random_tile(3, 0, 3, 3, 2);
        wait_all_tiles(8000);

        // a request while core_reset is set is ignored, even once it clears
        ring_write(cfg_now | CFG_CORE_RESET);
        ring_write(cfg_now | CFG_CORE_RESET | CFG_BIST_START);
        ring_write((cfg_now | CFG_BIST_START) & ~CFG_CORE_RESET);
        ring_capture(cfg_now, capture);
        check_capture("bist: request in core_reset", capture, cfg_now, 16'h0, 16'hFFFF);
        if (capture[CAP_BIST_BUSY] !== 1'b0 || capture[CAP_BIST_DONE] !== 1'b0)
            fail("bist: a request while core_reset was set started BIST");
        ring_write(cfg_now & ~CFG_BIST_START);
        wait_clk(CLEAR_CYCLES + 40);
        send_random_tile(3, 0, 3, 3, 2);
        wait_all_tiles(8000);
        check_status("bist: end", 16'h0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Test: rst_n during memory BIST
    // ------------------------------------------------------------------------

    // With idle lanes and the bench's clock phases, BIST_EN rises at the fifth
    // clk edge after the ring update that requests the run and stays high for
    // the march and its two idle cycles. No port shows BIST_EN, so cuts near
    // its edges are counted in clk edges from the update.
    localparam int BIST_RISE = 5;
    localparam int BIST_HIGH = 10242;

    // capture with no status, BIST result or fit after rst_n
    task automatic check_after_reset(input string label, input logic [15:0] cfg, input bit clearing);
        logic [63:0] capture;
        ring_capture(cfg, capture);
        check_capture(label, capture, cfg, 16'h0, 16'hFFFF);
        if (capture[45:32] !== 14'h0 || capture[CAP_FIT_BUSY] !== 1'b0 ||
            capture[CAP_INIT_CLEAR] !== clearing)
            fail($sformatf("%s: capture bits 47:32 are %h after rst_n", label, capture[47:32]));
        $display("%s: capture bits 47:32 are %h", label, capture[47:32]);
    endtask

    task automatic load_full_table();
        for (int element = 0; element < ELEMENTS; element++)
            load_random_table(element, 40, 85);
        link_idle(300);
    endtask

    // BIST requested from idle lanes and cut by rst_n just after clk edge
    // `edge_count` from the ring update
    task automatic cut_bist(input string label, input int edge_count);
        realtime request;
        realtime cut_edge;
        request  = ring_write_load_edge();
        cut_edge = clk_rise_after(request) + (edge_count - 1) * clk_period;
        fork
            ring_write(cfg_now | CFG_BIST_START);
            begin
                wait_until(cut_edge - 0.5 * clk_period);
                reset_pulse();
            end
        join
        ring_ready_after(reset_release);
        check_after_reset($sformatf("%s, cut at clk edge %0d", label, edge_count), cfg_now, 1'b1);
    endtask

    task automatic test_bist_reset();
        realtime     request;
        realtime     cut_edge;
        logic [63:0] capture;
        deadline = 1.5e6;
        power_up();
        fork
            begin
                ring_ready_after(reset_release);
                ring_write(config_word(3, 2));
            end
            begin
                link_wait_until(link_first_edge(reset_release));
                load_full_table();
            end
        join

        // rst_n about 3,000 cycles into March C-, between two clk edges
        request = ring_write_load_edge();
        ring_write(cfg_now | CFG_BIST_START);
        wait_until(request + 1600 * clk_period);
        ring_capture(cfg_now, capture);
        check_capture("bist_reset: March C- running", capture, cfg_now, 16'h0, 16'hFFFF);
        if (capture[CAP_BIST_BUSY] !== 1'b1 || capture[CAP_BIST_DONE] !== 1'b0)
            fail($sformatf("bist_reset: capture in the run shows done %b, busy %b",
                           capture[CAP_BIST_DONE], capture[CAP_BIST_BUSY]));
        cut_edge = clk_rise_after(request) + 2999 * clk_period;
        if ($realtime > cut_edge - 0.5 * clk_period)
            fail("bench schedule missed the cut in March C-");
        wait_until(cut_edge - 0.5 * clk_period);
        reset_pulse();

        // new table from the first link cycle, and a tile after the clear
        fork
            begin
                ring_ready_after(reset_release);
                check_after_reset("bist_reset: initial clear after the cut", config_word(5, 1), 1'b1);
            end
            begin
                link_wait_until(link_first_edge(reset_release));
                load_full_table();
            end
        join
        send_random_tile(4, 0, ELEMENTS - 1, 5, 1);
        wait_all_tiles(8000);
        check_after_reset("bist_reset: tile after the cut", cfg_now, 1'b0);

        // cuts from the request's crossing to the second march operation
        for (int edge_count = BIST_RISE - 4; edge_count <= BIST_RISE + 2; edge_count++)
            cut_bist("bist_reset: BIST entry", edge_count);

        // cuts from the last march operation to bist_done
        for (int edge_count = BIST_RISE + BIST_HIGH - 2; edge_count <= BIST_RISE + BIST_HIGH + 3;
             edge_count++)
            cut_bist("bist_reset: BIST exit", edge_count);

        // the table macros again, and a tile
        reload_table();
        send_random_tile(3, 0, 3, 1, 0);
        wait_all_tiles(8000);
        check_after_reset("bist_reset: end", cfg_now, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Test: resets in mid-traffic and the first access after each
    // ------------------------------------------------------------------------

    // frames 66 cycles apart, the last one ending `lead` cycles before t
    task automatic traffic_before(input realtime t, input int frames, input int lead, input bit kept);
        link_wait_until(t - (frames * 66 + lead) * lnk_period);
        for (int f = 0; f < frames; f++) begin
            fill_samples(WINDOW_DEPTH);
            send_ascan_spaced(TYPE_ASCAN, f % 4, (f + 1) % 4, 10, WINDOW_DEPTH, 66);
            if (kept)
                model_ascan(f % 4, (f + 1) % 4, 10, WINDOW_DEPTH);
        end
    endtask

    // a full A-scan that a reset cuts; a new frame at `stop` ends it on the link
    task automatic cut_frame(input realtime stop);
        fill_samples(WINDOW_DEPTH);
        link_put(1'b1, 1'b1, header_word0(TYPE_ASCAN, 2, 3));
        link_put(1'b1, 1'b0, header_word1(WINDOW_DEPTH, 0));
        for (int i = 0; i < WINDOW_DEPTH && link_next_edge() < stop - 0.001; i++)
            link_put(1'b1, 1'b0, samples[i]);
        link_put(1'b0, 1'b0, 24'h0);
    endtask

    task automatic new_entries_at(input realtime t, input int element, input bit kept);
        fill_random_entries(40, 85);
        link_wait_until(t);
        send_table(element, PIXELS, PIXELS);
        link_put(1'b0, 1'b0, 24'h0);
        if (kept)
            model_table(element, PIXELS);
    endtask

    // first clk edge at which the core is out of a reset that ends at t
    function automatic realtime core_active(input realtime release_time);
        return clk_rise_after(release_time) + 2 * clk_period;
    endfunction

    // first lnk_clk edge after the core's reset synchronizer lets go
    function automatic realtime link_after_core(input realtime release_time);
        return lnk_rise_after(clk_rise_after(release_time) + clk_period);
    endfunction

    // Table frame in the first link cycle after the reset, the initial clear
    // probes, and a tile of frames kept after the clear.
    task automatic after_reset(input realtime first_edge, input realtime core_start, input int element,
                               input int gain, input int shift);
        new_entries_at(first_edge, element, 1'b1);
        clear_probes(core_start, element);
        result_quiet = 1'b0;
        send_random_tile(3, 0, 3, gain, shift);
    endtask

    task automatic test_resets();
        logic [63:0] capture;
        bit          unused_bit;
        realtime     set_edge;
        realtime     clear_edge;
        deadline = 1.0e6;

        // rst_n at its minimum length from power-up. A ring_load in the first
        // ring_clk cycle after the ring's reset is taken, and so is a frame in
        // the first lnk_clk cycle after the link's.
        power_up();
        fork
            begin
                ring_ready_after(reset_release);
                ring_bit(1'b1, 1'b0, unused_bit);
                ring_shift({48'h0, config_word(5, 1)}, capture);
                if (capture[63:55] !== 9'h0 || capture[54:48] !== 7'(WINDOW_DEPTH) ||
                    capture[45:16] !== 30'h0 || capture[47] !== 1'b0)
                    fail($sformatf("load in the first ring cycle after reset gave capture %h", capture));
                ring_bit(1'b1, 1'b0, unused_bit);
                cfg_now = config_word(5, 1);
                ring_shift({48'h0, cfg_now}, capture);
                check_capture("resets: during the initial clear", capture, cfg_now, 16'h0, 16'hFFFF);
                if (capture[CAP_INIT_CLEAR] !== 1'b1)
                    fail("init_clear_busy is not set during the initial clear");
            end
            begin
                new_entries_at(link_first_edge(reset_release), 0, 1'b1);
                clear_probes(core_active(reset_release), 0);
                send_random_tile(3, 0, 0, 5, 1);
            end
        join
        wait_all_tiles(8000);
        check_status("resets: power-up", 16'h1 << ASCAN_BUSY_DROP, 1'b1);
        for (int element = 1; element < 4; element++)
            load_random_table(element, 40, 85);
        link_idle(300);

        // link_reset alone in mid-frame for 3 ring_clk cycles, the shortest
        // the ring allows without core_reset: the frame in progress is lost,
        // the tile stays open
        set_edge   = ring_write_load_edge();
        clear_edge = set_edge + 3 * ring_period;
        fork
            ring_soft_reset(CFG_LINK_RESET, 3);
            begin
                traffic_before(link_first_edge(set_edge), 3, 40, 1'b1);
                cut_frame(link_first_edge(clear_edge));
                link_wait_until(link_first_edge(clear_edge));
                send_random_tile(3, 0, 3, 1, 0);
            end
        join
        wait_all_tiles(8000);
        check_status("resets: link_reset", 16'h1 << SHORT_FRAME, 1'b1);

        // core_reset alone for 2 ring_clk cycles while a tile leaves the
        // result port and an A-scan crosses the FIFO
        send_random_tile(4, 0, 3, 1, 0);
        link_idle(1500);
        set_edge   = ring_write_load_edge();
        clear_edge = set_edge + 2 * ring_period;
        fork
            ring_soft_reset(CFG_CORE_RESET, 2);
            begin
                fill_samples(8);
                link_wait_until(set_edge - 80 * lnk_period);
                send_ascan(TYPE_ASCAN, 1, 1, 0, 8, 8, 0);
                fill_samples(8);
                link_wait_until(set_edge - 3 * lnk_period);
                send_ascan(TYPE_ASCAN, 2, 2, 0, 8, 8, 0);
                link_put(1'b0, 1'b0, 24'h0);
                wait_until(set_edge + 15 * clk_period);
                if (tile_bytes == 0)
                    fail("no tile was in flight at the core reset");
                results_lost();
                after_reset(link_after_core(clear_edge), core_active(clear_edge), 2, 1, 0);
            end
        join
        wait_all_tiles(8000);
        check_status("resets: core_reset", 16'h1 << ASCAN_BUSY_DROP, 1'b1);

        // rst_n alone in mid-frame: the ring configuration returns to gain 1,
        // shift 0, which the next tile shows
        ring_write(config_word(3, 2));
        fork
            traffic_before($realtime + 400 * lnk_period, 4, 0, 1'b0);
            begin
                wait_until($realtime + (400 - 66 + 30) * lnk_period);
                reset_pulse();
                results_lost();
            end
        join
        after_reset(link_first_edge(reset_release), core_active(reset_release), 3, 1, 0);
        wait_all_tiles(8000);
        check_status("resets: rst_n", 16'h1 << ASCAN_BUSY_DROP, 1'b1);

        // core_reset and link_reset together for 3 ring_clk cycles
        set_edge   = ring_write_load_edge();
        clear_edge = set_edge + 3 * ring_period;
        fork
            ring_soft_reset(CFG_CORE_RESET | CFG_LINK_RESET, 3);
            begin
                traffic_before(link_first_edge(set_edge), 3, 40, 1'b0);
                cut_frame(link_first_edge(clear_edge));
                wait_until(set_edge + 15 * clk_period);
                results_lost();
                after_reset(link_first_edge(clear_edge), core_active(clear_edge), 1, 1, 0);
            end
        join
        wait_all_tiles(8000);
        check_status("resets: core_reset with link_reset", 16'h1 << ASCAN_BUSY_DROP, 1'b1);

        // link_reset for 2 ring_clk cycles inside a longer core_reset; a frame
        // sent after the link is back but while the core is held is lost
        set_edge   = ring_write_load_edge();
        clear_edge = set_edge + 67 * ring_period;
        fork
            begin
                ring_write(CFG_CORE_RESET | CFG_LINK_RESET | config_word(2, 0));
                ring_bit(1'b0, 1'b0, unused_bit);
                ring_bit(1'b1, 1'b0, unused_bit);
                ring_write(config_word(1, 0));
                if (ring_load_time != clear_edge)
                    fail("bench ring schedule is off");
            end
            begin
                traffic_before(link_first_edge(set_edge), 3, 40, 1'b0);
                cut_frame(link_first_edge(set_edge + 2 * ring_period));
                wait_until(set_edge + 15 * clk_period);
                results_lost();
                link_wait_until(set_edge + 20 * ring_period);
                fill_samples(WINDOW_DEPTH);
                send_ascan_spaced(TYPE_ASCAN, 0, 1, 0, WINDOW_DEPTH, 66);
                after_reset(link_after_core(clear_edge), core_active(clear_edge), 0, 1, 0);
            end
        join
        wait_all_tiles(8000);
        check_status("resets: short link_reset in a core_reset", 16'h1 << ASCAN_BUSY_DROP, 1'b1);

        // rst_n while both soft resets are held releases all three
        set_edge = ring_write_load_edge();
        fork
            ring_write(CFG_CORE_RESET | CFG_LINK_RESET | config_word(5, 3));
            begin
                traffic_before(set_edge, 3, 30, 1'b0);
                cut_frame(set_edge + 100 * lnk_period);
                wait_until(set_edge + 15 * clk_period);
                results_lost();
            end
        join
        link_idle(60);
        reset_pulse();
        after_reset(link_first_edge(reset_release), core_active(reset_release), 2, 1, 0);
        wait_all_tiles(8000);
        check_status("resets: rst_n with both soft resets", 16'h1 << ASCAN_BUSY_DROP, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Test: resets across clock-domain transfers
    // ------------------------------------------------------------------------

    // Edges of different clocks never meet within half a nanosecond, and
    // rst_n and the ring inputs never change within a nanosecond of an edge.
    task automatic random_phases();
        real lnk_offset;
        real ring_offset;
        do begin
            lnk_phase  = real'(random_range(1, 99)) / 10.0;
            lnk_offset = lnk_phase - clk_phase;
            lnk_offset = lnk_offset - 10.0 * $floor(lnk_offset / 10.0);
        end while (lnk_offset < 0.5 || lnk_offset > 9.5 ||
                   (lnk_offset > RESET_DRIVE - 1.0 && lnk_offset < RESET_DRIVE + 1.0));
        do begin
            ring_phase  = real'(random_range(1, 999)) / 10.0;
            ring_offset = ring_phase - clk_phase;
            ring_offset = ring_offset - 10.0 * $floor(ring_offset / 10.0);
            lnk_offset  = ring_phase - lnk_phase;
            lnk_offset  = lnk_offset - 10.0 * $floor(lnk_offset / 10.0);
        end while (ring_offset < 0.5 || ring_offset > 9.5 || lnk_offset < 0.5 || lnk_offset > 9.5 ||
                   (ring_offset > RESET_DRIVE - 1.0 && ring_offset < RESET_DRIVE + 1.0));
        $display("reset_cdc: lnk_clk phase %0.1f ns, ring_clk phase %0.1f ns", lnk_phase, ring_phase);
    endtask

    // link_reset edge over every cycle of a frame crossing the FIFO. The
    // crossing frame is lost when its first word meets the reset, kept when
    // it was read well before, and whole or absent in between. The frame in
    // the first link cycle after the reset is kept.
    task automatic sweep_link_reset(input int gain, input int shift);
        int          pair;
        realtime     set_edge;
        realtime     clear_edge;
        realtime     cut_edge;
        logic [63:0] capture;
        pair = 0;
        for (int i = 0; i < 64; i++)
            pair_either[i] = 1'b0;
        for (int offset = -1; offset <= 16; offset++) begin
            set_edge   = ring_write_load_edge();
            clear_edge = set_edge + 3 * ring_period;
            cut_edge   = link_first_edge(set_edge);
            fork
                ring_soft_reset(CFG_LINK_RESET, 3);
                begin
                    if ($urandom % 2 == 1) begin
                        link_wait_until(cut_edge - (offset + random_range(70, 120)) * lnk_period);
                        send_coded(TYPE_ASCAN, pair, 4, 6, 1'b1);
                        pair++;
                    end
                    link_wait_until(cut_edge - offset * lnk_period);
                    send_coded(TYPE_ASCAN, pair, 4, 6, offset > 1);
                    pair_either[pair] = offset > 1 && offset < 14;
                    pair++;
                    link_put(1'b0, 1'b0, 24'h0);
                    link_wait_until(link_first_edge(clear_edge));
                    send_coded(TYPE_ASCAN, pair, 4, 6, 1'b1);
                    pair++;
                    link_put(1'b0, 1'b0, 24'h0);
                end
            join
        end
        ring_write(config_word(gain, shift));
        send_coded(TYPE_LAST, pair, 4, 6, 1'b1);
        link_put(1'b0, 1'b0, 24'h0);
        expect_custom_tile();
        wait_all_tiles(8000);
        check_coded_tile(gain, shift, "reset_cdc: link_reset sweep");
        ring_capture(cfg_now | CFG_STATUS_CLEAR, capture);
        check_capture("reset_cdc: link_reset sweep", capture, cfg_now | CFG_STATUS_CLEAR, 16'h0,
                      ~((16'h1 << SHORT_FRAME) | (16'h1 << HEADER_CUT)));
    endtask

    // core_reset edge over every cycle of a frame crossing the FIFO; each
    // reset is followed by a table frame in the first cycle after it
    task automatic sweep_core_reset(input int gain, input int shift);
        realtime set_edge;
        realtime clear_edge;
        realtime core_edge;
        int      trial;
        trial = 0;
        for (int offset = -1; offset <= 12; offset++) begin
            link_idle(600);
            set_edge   = ring_write_load_edge();
            clear_edge = set_edge + 2 * ring_period;
            core_edge  = core_active(set_edge);
            fork
                ring_soft_reset(CFG_CORE_RESET, 2);
                begin
                    if ($urandom % 2 == 1) begin
                        fill_samples(WINDOW_DEPTH);
                        link_wait_until(core_edge - (offset + random_range(70, 120) + 0.5) * clk_period);
                        send_ascan(TYPE_ASCAN, random_range(16, 31), random_range(16, 31), 0,
                                   WINDOW_DEPTH, WINDOW_DEPTH, 0);
                    end
                    fill_samples(4);
                    link_wait_until(core_edge - (offset + 0.5) * clk_period);
                    send_ascan(TYPE_ASCAN, random_range(16, 31), random_range(16, 31), 0, 4, 4, 0);
                    link_put(1'b0, 1'b0, 24'h0);
                    new_entries_at(link_after_core(clear_edge), 16 + trial, 1'b1);
                end
            join
            trial++;
        end
        link_wait_until(core_active(clear_edge) + (CLEAR_CYCLES + 40) * clk_period);
        ring_write(config_word(gain, shift));
        send_random_tile(6, 16, 31, gain, shift);
        wait_all_tiles(8000);
        check_status("reset_cdc: core_reset sweep", 16'h0, 1'b1);
    endtask

    // rst_n edge over every cycle of a configuration update crossing from the
    // ring into the core; the ring answers normally afterwards
    task automatic sweep_ring_crossing();
        realtime     load_edge;
        logic [15:0] cfg;
        logic [63:0] capture;
        for (int offset = -3; offset <= 4; offset++) begin
            cfg       = config_word(random_range(0, 255), random_range(0, 15)) | CFG_STATUS_CLEAR;
            load_edge = ring_write_load_edge();
            fork
                ring_write(cfg);
                begin
                    wait_until(clk_rise_after(load_edge + (offset - 0.5) * clk_period) - 0.5 * clk_period);
                    reset_pulse();
                end
            join
            ring_ready_after(reset_release);
            cfg = config_word(random_range(0, 255), random_range(0, 15));
            ring_capture(cfg, capture);
            check_capture("reset_cdc: ring crossing", capture, cfg, 16'h0, 16'hFFFF);
            if (capture[45:32] !== 14'h0 || capture[CAP_FIT_BUSY] !== 1'b0)
                fail($sformatf("reset_cdc: capture %h after rst_n in a ring crossing", capture));
        end
    endtask

    // rst_n edge over every cycle of a frame crossing the FIFO, and a table
    // frame swept over the link's release: its first word is ignored in the
    // first two lnk_clk cycles after rst_n rises and taken from the third
    task automatic sweep_rst_n();
        realtime assert_edge;
        int      trial;
        trial = 0;
        for (int offset = -1; offset <= 12; offset++) begin
            link_idle(200);
            assert_edge = clk_rise_after($realtime + 150 * clk_period);
            fork
                begin
                    fill_samples(4);
                    link_wait_until(assert_edge + RESET_DRIVE - (offset + 0.5) * lnk_period);
                    send_ascan(TYPE_ASCAN, random_range(16, 31), random_range(16, 31), 0, 4, 4, 0);
                    new_entries_at(lnk_rise_after(assert_edge + RESET_DRIVE + RESET_MIN) +
                                   (trial % 5) * lnk_period, 16 + trial, trial % 5 >= 2);
                end
                begin
                    wait_until(assert_edge - 0.5 * clk_period);
                    reset_pulse();
                end
            join
            trial++;
        end
        link_wait_until(core_active(reset_release) + (CLEAR_CYCLES + 40) * clk_period);
        send_random_tile(6, 16, 31, 1, 0);
        wait_all_tiles(8000);
        check_status("reset_cdc: rst_n sweep", 16'h0, 1'b0);
    endtask

    task automatic test_reset_cdc();
        int gain;
        int shift;
        deadline = 1.5e6;
        random_phases();
        power_up();
        gain  = random_range(1, 255);
        shift = random_range(0, 8);
        fork
            begin
                ring_ready_after(reset_release);
                ring_write(config_word(gain, shift));
            end
            begin
                link_wait_until(link_first_edge(reset_release));
                load_coded_table();
                for (int element = 16; element < ELEMENTS; element++)
                    load_random_table(element, 40, 85);
                link_idle(300);
            end
        join
        sweep_link_reset(gain, shift);
        sweep_core_reset(gain, shift);
        sweep_ring_crossing();
        sweep_rst_n();
    endtask

    // ------------------------------------------------------------------------
    // Test: test mode without scan shift
    // ------------------------------------------------------------------------

    // a tile whose bytes are counted and framed but not compared
    task automatic send_framed_tile(input int frames);
        for (int f = 0; f < frames; f++)
            send_random_ascan(f == frames - 1 ? TYPE_LAST : TYPE_ASCAN, 0, 2, 16, WINDOW_DEPTH, 66);
        link_idle(1);
        expect_custom_tile();
        model_clear_bins();
    endtask

    // Every domain runs on clk and takes its reset straight from rst_n, so
    // the bench clocks the link and the ring with clk as a tester would. The
    // ring's soft resets and BIST request are held off in the core. A tile
    // lost or an A-scan dropped shows in the result framing and the status.
    task automatic test_test_mode();
        logic [63:0] capture;
        logic [15:0] cfg;
        deadline    = 3.0e5;
        test_mode   = 1'b1;
        lnk_phase   = clk_phase;
        ring_phase  = clk_phase;
        ring_period = clk_period;
        ring_drive  = 0.2 * clk_period;
        ring_sample = 0.6 * clk_period;

        // a table frame in the first link cycle after rst_n rises, then the
        // initial clear as in functional mode
        fork
            power_up();
            begin
                wait (clocks_on);
                wait_until(clk_phase + 1.0);
                new_entries_at(clk_rise_after(RESET_MIN) + clk_period, 0, 1'b1);
                for (int element = 1; element < 3; element++)
                    load_random_table(element, 40, 85);
            end
        join
        fork
            ring_write(config_word(9, 2));
            clear_probes(clk_rise_after(reset_release), 0);
        join
        send_framed_tile(3);
        wait_all_tiles(8000);
        check_status("test_mode: initial clear", 16'h1 << ASCAN_BUSY_DROP, 1'b1);

        // core_reset, link_reset and bist_start held at 1 through a tile
        cfg = config_word(9, 2) | CFG_CORE_RESET | CFG_LINK_RESET | CFG_BIST_START;
        ring_write(cfg);
        wait_clk(20);
        send_framed_tile(4);
        wait_all_tiles(8000);
        ring_capture(cfg, capture);
        check_capture("test_mode: ring requests held off", capture, cfg, 16'h0, 16'hFFFF);
        if (capture[47:32] !== 16'h0)
            fail($sformatf("test_mode: capture bits 47:32 are %h with the ring's requests held off",
                           capture[47:32]));

        // clearing core_reset starts no initial clear, so the next A-scans are kept
        ring_write(config_word(9, 2));
        send_framed_tile(3);
        wait_all_tiles(8000);
        check_status("test_mode: end", 16'h0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        real period;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        if ($value$plusargs("period_ns=%f", period))
            clk_period = period;
        lnk_period = clk_period;
        $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

        case (test_name)
            "workload":   test_workload();
            "tile":       test_tile();
            "frames":     test_frames();
            "small":      test_small();
            "ppm":        test_ppm();
            "spacing":    test_spacing();
            "ring":       test_ring();
            "bist":       test_bist();
            "bist_reset": test_bist_reset();
            "resets":     test_resets();
            "reset_cdc":  test_reset_cdc();
            "test_mode":  test_test_mode();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase

        link_idle(4);
        if (expected_get != expected_put || tile_bytes != 0)
            fail($sformatf("%0d result tiles still owed, %0d bytes of a tile pending",
                           expected_put - expected_get, tile_bytes));
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
