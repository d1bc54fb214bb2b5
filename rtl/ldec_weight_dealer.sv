// ============================================================================
// ldec_weight_dealer.sv : weight stream to lane banks
// ============================================================================

module ldec_weight_dealer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic             wgt_valid,
    output logic             wgt_ready,
    input  logic [127:0]     wgt_data,

    input  logic [1:0]       bank_release,
    output logic [1:0]       bank_full,

    output logic [3:0]       wr_valid,
    output logic [3:0]       wr_bank,
    output logic [4*7-1:0]   wr_addr,
    output logic [4*128-1:0] wr_data
);

    // ------------------------------------------------------------------------
    // Block position in the stream
    // ------------------------------------------------------------------------

    logic       ready_q;
    logic [1:0] slice_q;
    logic [3:0] row_q;
    logic [4:0] block_q;
    logic [8:0] beat_q;
    logic       bank_q;
    logic [1:0] bank_free_q;

    logic       accept;
    logic       head_block;
    logic [8:0] last_beat;
    logic       block_end;

    assign accept     = wgt_valid && ready_q && rst_n;
    assign head_block = block_q[4];

    // Convolution blocks of 204, 292, 400 and 492 beats, padding words
    // included, and the head block of 432
    always_comb begin
        if (head_block) begin
            last_beat = 9'd431;
        end else begin
            case (slice_q)
                2'd0:    last_beat = 9'd203;
                2'd1:    last_beat = 9'd291;
                2'd2:    last_beat = 9'd399;
                default: last_beat = 9'd491;
            endcase
        end
    end

    assign block_end = accept && (beat_q == last_beat);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slice_q <= 2'd0;
            row_q   <= 4'd0;
            block_q <= 5'd0;
            beat_q  <= 9'd0;
            bank_q  <= 1'b0;
        end else if (accept) begin
            beat_q <= beat_q + 9'd1;
            if (block_end) begin
                beat_q  <= 9'd0;
                bank_q  <= ~bank_q;
                block_q <= block_q + 5'd1;
                if (head_block) begin
                    block_q <= 5'd0;
                    row_q   <= row_q + 4'd1;
                    if (row_q == 4'd15) begin
                        slice_q <= slice_q + 2'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank ownership
    // ------------------------------------------------------------------------

    // A bank takes a new block only after the sequencer has released the old one
    logic [1:0] bank_free_d;
    logic       bank_next;

    always_comb begin
        bank_free_d = bank_free_q | bank_release;
        if (block_end) begin
            bank_free_d[bank_q] = 1'b0;
        end
    end

    assign bank_next = block_end ? ~bank_q : bank_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_free_q <= 2'b11;
            ready_q     <= 1'b0;
        end else begin
            bank_free_q <= bank_free_d;
            ready_q     <= bank_free_d[bank_next];
        end
    end

    assign wgt_ready = ready_q;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic         in_valid_q;
    logic [1:0]   in_lane_q;
    logic [6:0]   in_addr_q;
    logic         in_bank_q;
    logic         in_last_q;
    logic [127:0] in_data_q;
    logic         in_clk;

    ldec_clock_gate u_in_gate (
        .clk       (clk),
        .enable    (accept),
        .test_mode (test_mode),
        .gated_clk (in_clk)
    );

    always_ff @(posedge in_clk) begin
        in_data_q <= wgt_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_last_q  <= 1'b0;
        end else begin
            in_valid_q <= accept;
            in_last_q  <= block_end;
        end
    end

    always_ff @(posedge clk) begin
        in_lane_q <= beat_q[1:0];
        in_addr_q <= beat_q[8:2];
        in_bank_q <= bank_q;
    end

    // ------------------------------------------------------------------------
    // One output register per lane
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic         lane_take;
        logic         lane_clk;
        logic [127:0] lane_data_q;
        logic         lane_bank_q;
        logic [6:0]   lane_addr_q;

        assign lane_take = in_valid_q && (in_lane_q == lane[1:0]);

        ldec_clock_gate u_lane_gate (
            .clk       (clk),
            .enable    (lane_take),
            .test_mode (test_mode),
            .gated_clk (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            lane_data_q <= in_data_q;
            lane_bank_q <= in_bank_q;
            lane_addr_q <= in_addr_q;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                wr_valid[lane] <= 1'b0;
            end else begin
                wr_valid[lane] <= lane_take;
            end
        end

        assign wr_data[lane*128 +: 128] = lane_data_q;
        assign wr_bank[lane]            = lane_bank_q;
        assign wr_addr[lane*7 +: 7]     = lane_addr_q;
    end

    // ------------------------------------------------------------------------
    // Loaded banks
    // ------------------------------------------------------------------------

    // Set one cycle after the last beat reaches the lane pins, so the lane has
    // written it before the sequencer can read the bank
    logic       last_lane_q;
    logic       last_bank_q;
    logic [1:0] bank_full_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_lane_q <= 1'b0;
            bank_full_q <= 2'b00;
        end else begin
            last_lane_q <= in_valid_q && in_last_q;
            for (int b = 0; b < 2; b++) begin
                if (bank_release[b]) begin
                    bank_full_q[b] <= 1'b0;
                end else if (last_lane_q && (last_bank_q == b[0])) begin
                    bank_full_q[b] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        last_bank_q <= in_bank_q;
    end

    assign bank_full = bank_full_q;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(accept && !bank_free_q[bank_q]))
                else $error("weight beat accepted into a bank that is still read");
            assert ((bank_release & ~bank_full_q) == 2'b00)
                else $error("bank released before it was loaded");
        end
    end

endmodule
