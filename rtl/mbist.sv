// ----------------------------------------------------------------------------
// mbist.sv   March C- memory BIST of the twelve macros
// ----------------------------------------------------------------------------

module mbist (
    input  logic                clk,
    input  logic                core_rst_n,
    input  logic                core_sreset,
    input  logic                test_mode,

    input  logic                bist_start,
    input  logic                drained,
    output logic                bist_request,
    output logic                bist_active,
    output logic                bist_done,
    output logic                bist_busy,
    output logic [11:0]         bist_fail,

    // bin macros, port A reads and port B writes
    output logic                bist_a_men,
    output logic                bist_a_ren,
    output logic                bist_a_wen,
    output logic [9:0]          bist_a_addr,
    output logic [31:0]         bist_a_din,
    output logic                bist_b_men,
    output logic                bist_b_ren,
    output logic                bist_b_wen,
    output logic [9:0]          bist_b_addr,
    output logic [31:0]         bist_b_din,

    // table macros
    output logic                bist_t_men,
    output logic                bist_t_ren,
    output logic                bist_t_wen,
    output logic [9:0]          bist_t_addr,
    output logic [63:0]         bist_t_din,

    // DOUT registers at the macros. They must load in every cycle while
    // bist_active is set, whatever the datapath's own enables.
    input  logic [3:0][31:0]    bin_dout_i,
    input  logic [3:0][31:0]    bin_dout_q,
    input  logic [3:0][63:0]    tbl_dout,

    // functional enables, read only by the enable-rule assertion
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]          bin_a_men,
    input  logic [7:0]          bin_b_men,
    input  logic [3:0]          tbl_men
    /* verilator lint_on UNUSEDSIGNAL */
);

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        IDLE,
        DRAIN,
        ENTER,
        SETTLE,
        RUN,
        TAIL,
        EXIT,
        FINISH,
        CLOSE
    } state_t;

    state_t state;
    logic   bist_start_seen;
    logic   active;
    logic   aborted;
    logic   march_end;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            bist_start_seen <= 1'b0;
        else
            bist_start_seen <= bist_start;
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state        <= IDLE;
            bist_request <= 1'b0;
            active       <= 1'b0;
            bist_done    <= 1'b0;
            bist_busy    <= 1'b0;
            aborted      <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    bist_busy <= 1'b0;
                    if (bist_start && !bist_start_seen && !core_sreset) begin
                        state        <= DRAIN;
                        bist_request <= 1'b1;
                        bist_done    <= 1'b0;
                        bist_busy    <= 1'b1;
                        aborted      <= 1'b0;
                    end
                end
                DRAIN: begin
                    if (drained)
                        state <= ENTER;
                end
                ENTER: begin
                    state  <= SETTLE;
                    active <= 1'b1;
                end
                SETTLE: begin
                    state <= RUN;
                end
                RUN: begin
                    if (march_end)
                        state <= TAIL;
                end
                TAIL: begin
                    state  <= EXIT;
                    active <= 1'b0;
                end
                EXIT: begin
                    state        <= FINISH;
                    bist_request <= 1'b0;
                end
                FINISH: begin
                    state <= CLOSE;
                end
                CLOSE: begin
                    state     <= IDLE;
                    bist_done <= ~aborted;
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // A core reset stops a run through the same idle cycles around
            // the BIST_EN edge, because the enable rule holds in any case.
            if (core_sreset) begin
                bist_done <= 1'b0;
                case (state)
                    DRAIN,
                    ENTER: begin
                        state        <= IDLE;
                        bist_request <= 1'b0;
                        active       <= 1'b0;
                    end
                    SETTLE,
                    RUN: begin
                        state   <= TAIL;
                        aborted <= 1'b1;
                    end
                    TAIL,
                    EXIT,
                    FINISH,
                    CLOSE: begin
                        aborted <= 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    assign bist_active = active & ~test_mode;

    // ------------------------------------------------------------------------
    // March sequence
    // ------------------------------------------------------------------------

    // march position of the next operation
    logic [2:0] element;
    logic [9:0] address;
    logic       write_phase;

    logic       read_write_element;
    logic       descending;
    logic       address_last;
    logic       final_operation;
    logic       operation_write;
    logic       issue;

    // operation registers driving the macros
    logic       operation_read_q;
    logic       operation_write_q;
    logic [9:0] operation_address_q;
    logic       operation_data_q;
    logic       operation_expect_q;

    // elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0
    assign read_write_element = (element != 3'd0) && (element != 3'd5);
    assign descending         = (element == 3'd3) || (element == 3'd4);
    assign address_last       = descending ? (address == 10'd0) : (address == 10'd1023);
    assign final_operation    = (element == 3'd5) && address_last;
    assign operation_write    = (element == 3'd0) || (read_write_element && write_phase);
    assign issue              = (state == SETTLE) || ((state == RUN) && !march_end);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            element             <= 3'd0;
            address             <= 10'd0;
            write_phase         <= 1'b0;
            march_end           <= 1'b0;
            operation_read_q    <= 1'b0;
            operation_write_q   <= 1'b0;
            operation_address_q <= 10'd0;
            operation_data_q    <= 1'b0;
            operation_expect_q  <= 1'b0;
        end else begin
            operation_read_q  <= 1'b0;
            operation_write_q <= 1'b0;

            if (state == ENTER) begin
                element     <= 3'd0;
                address     <= 10'd0;
                write_phase <= 1'b0;
                march_end   <= 1'b0;
            end

            if (issue && !core_sreset) begin
                operation_read_q    <= ~operation_write;
                operation_write_q   <= operation_write;
                operation_address_q <= address;
                operation_data_q    <= (element == 3'd1) || (element == 3'd3);
                operation_expect_q  <= (element == 3'd2) || (element == 3'd4);
                march_end           <= final_operation;

                if (read_write_element && !write_phase) begin
                    write_phase <= 1'b1;
                end else begin
                    write_phase <= 1'b0;
                    if (address_last) begin
                        element <= element + 3'd1;
                        address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
                    end else if (descending) begin
                        address <= address - 10'd1;
                    end else begin
                        address <= address + 10'd1;
                    end
                end
            end
        end
    end

    assign bist_a_men  = operation_read_q;
    assign bist_a_ren  = operation_read_q;
    assign bist_a_wen  = 1'b0;
    assign bist_a_addr = operation_address_q;
    assign bist_a_din  = 32'd0;

    assign bist_b_men  = operation_write_q;
    assign bist_b_ren  = 1'b0;
    assign bist_b_wen  = operation_write_q;
    assign bist_b_addr = operation_address_q;
    assign bist_b_din  = {32{operation_data_q}};

    assign bist_t_men  = operation_read_q | operation_write_q;
    assign bist_t_ren  = operation_read_q;
    assign bist_t_wen  = operation_write_q;
    assign bist_t_addr = operation_address_q;
    assign bist_t_din  = {64{operation_data_q}};

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    // A read is issued in cycle t, the macro output appears after t + 1 and the
    // DOUT registers hold it in cycle t + 2, where it is compared.
    logic        check_macro;
    logic        check_register;
    logic        expect_macro;
    logic        expect_register;
    logic [11:0] mismatch;
    logic [11:0] mismatch_q;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            check_macro     <= 1'b0;
            check_register  <= 1'b0;
            expect_macro    <= 1'b0;
            expect_register <= 1'b0;
        end else begin
            check_macro     <= operation_read_q;
            check_register  <= check_macro;
            expect_macro    <= operation_expect_q;
            expect_register <= expect_macro;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_compare
        assign mismatch[i]     = check_register && (bin_dout_i[i] != {32{expect_register}});
        assign mismatch[i + 4] = check_register && (bin_dout_q[i] != {32{expect_register}});
        assign mismatch[i + 8] = check_register && (tbl_dout[i] != {64{expect_register}});
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mismatch_q <= 12'd0;
            bist_fail  <= 12'd0;
        end else begin
            mismatch_q <= mismatch;
            if (core_sreset || state == ENTER)
                bist_fail <= 12'd0;
            else
                bist_fail <= bist_fail | mismatch_q;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // MEN and BIST_MEN of every port stay low the cycle before and after each
    // BIST_EN change, as the macro datasheet requires.
    enable_rule : assert property (
        @(posedge clk) disable iff (!core_rst_n)
        (bist_active == $past(bist_active)) ||
            (!(|{bin_a_men, bin_b_men, tbl_men, bist_a_men, bist_b_men, bist_t_men}) &&
             !$past(|{bin_a_men, bin_b_men, tbl_men, bist_a_men, bist_b_men, bist_t_men}))
    );

    port_collision : assert property (
        @(posedge clk) disable iff (!core_rst_n)
        !(bist_a_men && bist_b_men && bist_a_addr == bist_b_addr)
    );

endmodule
