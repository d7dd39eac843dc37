// ----------------------------------------------------------------------------
// cdc_fifo.sv   Link-to-core FIFO, 16 entries, Gray pointers
// ----------------------------------------------------------------------------

module cdc_fifo (
    input  logic        scan_en,

    input  logic        lnk_domain_clk,
    input  logic        lnk_rst_n,
    input  logic        wr_en,
    input  logic [49:0] wr_entry,
    output logic        wr_full,

    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        flush,
    output logic        rd_valid,
    output logic [49:0] rd_entry,
    input  logic        rd_ready
);

    localparam int DEPTH = 16;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // One wrap bit over the four address bits, Gray coded where they cross.
    logic [4:0] write_binary;
    logic [4:0] write_binary_next;
    logic [4:0] write_gray;
    logic [4:0] write_gray_sync;
    logic [4:0] read_binary;
    logic [4:0] read_binary_next;
    logic [4:0] read_gray;
    logic [4:0] read_gray_sync;
    logic       empty;
    logic       pop;
    logic       discard;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    assign write_binary_next = write_binary + 5'd1;

    always_ff @(posedge lnk_domain_clk or negedge lnk_rst_n) begin
        if (!lnk_rst_n) begin
            write_binary <= 5'd0;
            write_gray   <= 5'd0;
        end else if (wr_en) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    for (genvar i = 0; i < 5; i++) begin : g_read_pointer_sync
        sync_bit u_sync (
            .clk   (lnk_domain_clk),
            .rst_n (lnk_rst_n),
            .d     (read_gray[i]),
            .q     (read_gray_sync[i])
        );
    end

    assign wr_full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    logic [49:0] entry [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        load;
        logic        entry_clk;
        logic [49:0] value;

        assign load = wr_en & (write_binary[3:0] == 4'(i));

        clock_gate u_clock_gate (
            .clk         (lnk_domain_clk),
            .enable      (load),
            .test_enable (scan_en),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= wr_entry;
        end

        assign entry[i] = value;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < 5; i++) begin : g_write_pointer_sync
        sync_bit u_sync (
            .clk   (clk),
            .rst_n (core_rst_n),
            .d     (write_gray[i]),
            .q     (write_gray_sync[i])
        );
    end

    assign empty = (read_gray == write_gray_sync);

    assign rd_valid = ~empty & ~flush;
    assign pop      = rd_valid & rd_ready;
    assign discard  = flush & ~empty;
    assign rd_entry = entry[read_binary[3:0]];

    assign read_binary_next = read_binary + 5'd1;

    // A flush discards one entry a cycle, as fast as the link can fill, so the
    // read pointer still moves one Gray step at a time. Jumping it to the
    // synchronized write pointer would change several bits at once, and the
    // write side could then sample a mixed value.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_binary <= 5'd0;
            read_gray   <= 5'd0;
        end else if (pop | discard) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    write_when_full : assert property (
        @(posedge lnk_domain_clk) disable iff (!lnk_rst_n)
        !(wr_en && wr_full)
    );

    read_when_empty : assert property (
        @(posedge clk) disable iff (!core_rst_n)
        !(pop && empty)
    );

endmodule
