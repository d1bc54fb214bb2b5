// ============================================================================
// ldec_gather.sv : head partial-sum gather and requantization
// ============================================================================

module ldec_gather (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic [3:0]       psum_valid,
    input  logic [4*96-1:0]  psum_data,
    input  logic [12*21-1:0] head_rq,

    output logic             rc_valid,
    output logic [127:0]     rc_mean,
    output logic [127:0]     rc_scale,
    output logic [127:0]     rc_lrp
);

    // ------------------------------------------------------------------------
    // Output position
    // ------------------------------------------------------------------------

    // Partial sums arrive in the order slice, row, channel, kind, quad
    logic       capture;
    logic [1:0] quad_q;
    logic [1:0] kind_q;
    logic [4:0] channel_q;
    logic [3:0] row_q;
    logic [1:0] slice_q;

    assign capture = psum_valid[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quad_q    <= 2'd0;
            kind_q    <= 2'd0;
            channel_q <= 5'd0;
            row_q     <= 4'd0;
            slice_q   <= 2'd0;
        end else if (capture) begin
            quad_q <= quad_q + 2'd1;
            if (quad_q == 2'd3) begin
                kind_q <= kind_q + 2'd1;
                if (kind_q == 2'd2) begin
                    kind_q    <= 2'd0;
                    channel_q <= channel_q + 5'd1;
                    if (channel_q == 5'd31) begin
                        row_q <= row_q + 4'd1;
                        if (row_q == 4'd15) begin
                            slice_q <= slice_q + 2'd1;
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Capture stage
    // ------------------------------------------------------------------------

    // Lanes 0 and 1, and lanes 2 and 3, are added as they are captured
    logic        capture_clk;
    logic [95:0] half_sum_q [2];
    logic        cap_valid_q;
    logic [1:0]  cap_quad_q;
    logic [1:0]  cap_kind_q;
    logic [1:0]  cap_slice_q;

    ldec_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture),
        .test_mode (test_mode),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        for (int half = 0; half < 2; half++) begin
            for (int p = 0; p < 4; p++) begin
                half_sum_q[half][p*24 +: 24] <= psum_data[(2*half)*96 + p*24 +: 24] + psum_data[(2*half+1)*96 + p*24 +: 24];
            end
        end
        cap_quad_q  <= quad_q;
        cap_kind_q  <= kind_q;
        cap_slice_q <= slice_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cap_valid_q <= 1'b0;
        end else begin
            cap_valid_q <= capture;
        end
    end

    // ------------------------------------------------------------------------
    // Sum of all four lanes, two positions a cycle
    // ------------------------------------------------------------------------

    logic        pair_q;
    logic        sum_go;
    logic        sum_clk;
    logic [23:0] sum_q [2];
    logic        sum_valid_q;
    logic [2:0]  sum_pair_q;
    logic [1:0]  sum_kind_q;
    logic [15:0] sum_mult_q;
    logic [4:0]  sum_shift_q;
    logic [20:0] rq_table [12];
    logic [3:0]  rq_index;
    logic [20:0] rq_word;

    for (genvar entry = 0; entry < 12; entry++) begin : g_rq
        assign rq_table[entry] = head_rq[entry*21 +: 21];
    end

    assign rq_index = {1'b0, cap_slice_q, 1'b0} + {2'b00, cap_slice_q} + {2'b00, cap_kind_q};
    assign rq_word  = rq_table[rq_index];
    assign sum_go   = cap_valid_q || pair_q;

    logic [23:0] half_pos [2][2];

    for (genvar half = 0; half < 2; half++) begin : g_half_pos
        for (genvar p = 0; p < 2; p++) begin : g_pos
            assign half_pos[half][p] = pair_q ? half_sum_q[half][(p+2)*24 +: 24] : half_sum_q[half][p*24 +: 24];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_q      <= 1'b0;
            sum_valid_q <= 1'b0;
        end else begin
            pair_q      <= cap_valid_q;
            sum_valid_q <= sum_go;
        end
    end

    ldec_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (sum_go),
        .test_mode (test_mode),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        for (int p = 0; p < 2; p++) begin
            sum_q[p] <= half_pos[0][p] + half_pos[1][p];
        end
        sum_pair_q  <= {cap_quad_q, pair_q};
        sum_kind_q  <= cap_kind_q;
        sum_mult_q  <= rq_word[15:0];
        sum_shift_q <= rq_word[20:16];
    end

    // ------------------------------------------------------------------------
    // Requantization multipliers
    // ------------------------------------------------------------------------

    // Split product, multiplier low and high bytes
    logic        mul_clk;
    logic        mul_valid_q;
    logic [31:0] mul_low_q [2];
    logic [31:0] mul_high_q [2];
    logic [4:0]  mul_shift_q;
    logic [1:0]  mul_kind_q;
    logic [2:0]  mul_pair_q;

    ldec_clock_gate u_mul_gate (
        .clk       (clk),
        .enable    (sum_valid_q),
        .test_mode (test_mode),
        .gated_clk (mul_clk)
    );

    always_ff @(posedge mul_clk) begin
        for (int p = 0; p < 2; p++) begin
            mul_low_q[p]  <= 32'($signed(sum_q[p]) * $signed({1'b0, sum_mult_q[7:0]}));
            mul_high_q[p] <= 32'($signed(sum_q[p]) * $signed({1'b0, sum_mult_q[15:8]}));
        end
        mul_shift_q <= sum_shift_q;
        mul_kind_q  <= sum_kind_q;
        mul_pair_q  <= sum_pair_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mul_valid_q <= 1'b0;
        end else begin
            mul_valid_q <= sum_valid_q;
        end
    end

    // Full product with the rounding term
    logic        add_clk;
    logic        add_valid_q;
    logic [40:0] add_q [2];
    logic [4:0]  add_shift_q;
    logic [1:0]  add_kind_q;
    logic [2:0]  add_pair_q;
    logic [40:0] round_term;

    assign round_term = (mul_shift_q == 5'd0) ? 41'd0 : 41'd1 << (mul_shift_q - 5'd1);

    ldec_clock_gate u_add_gate (
        .clk       (clk),
        .enable    (mul_valid_q),
        .test_mode (test_mode),
        .gated_clk (add_clk)
    );

    always_ff @(posedge add_clk) begin
        for (int p = 0; p < 2; p++) begin
            add_q[p] <= {{9{mul_low_q[p][31]}}, mul_low_q[p]}
                      + {{1{mul_high_q[p][31]}}, mul_high_q[p], 8'd0}
                      + round_term;
        end
        add_shift_q <= mul_shift_q;
        add_kind_q  <= mul_kind_q;
        add_pair_q  <= mul_pair_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add_valid_q <= 1'b0;
        end else begin
            add_valid_q <= mul_valid_q;
        end
    end

    // ------------------------------------------------------------------------
    // Shift, saturate and collect one channel
    // ------------------------------------------------------------------------

    logic [40:0] shifted [2];
    logic [15:0] head_value [2];

    for (genvar p = 0; p < 2; p++) begin : g_saturate
        assign shifted[p] = $signed(add_q[p]) >>> add_shift_q;

        always_comb begin
            if (!shifted[p][40] && (shifted[p][39:15] != 25'd0)) begin
                head_value[p] = 16'h7fff;
            end else if (shifted[p][40] && (shifted[p][39:15] != {25{1'b1}})) begin
                head_value[p] = 16'h8000;
            end else begin
                head_value[p] = shifted[p][15:0];
            end
        end
    end

    // Channel store, kind x position pair, each group behind its own gate
    logic [31:0] store_q [3][8];

    for (genvar kind = 0; kind < 3; kind++) begin : g_kind
        for (genvar pair = 0; pair < 8; pair++) begin : g_pair
            logic        store_clk;
            logic [31:0] value_q;

            ldec_clock_gate u_store_gate (
                .clk       (clk),
                .enable    (add_valid_q && (add_kind_q == kind[1:0]) && (add_pair_q == pair[2:0])),
                .test_mode (test_mode),
                .gated_clk (store_clk)
            );

            always_ff @(posedge store_clk) begin
                value_q <= {head_value[1], head_value[0]};
            end

            assign store_q[kind][pair] = value_q;
        end
    end

    // Beats of positions 0 to 7 and 8 to 15, once the lrp values are in
    logic rc_valid_q;
    logic rc_half_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rc_valid_q <= 1'b0;
        end else begin
            rc_valid_q <= add_valid_q && (add_kind_q == 2'd2) && (add_pair_q[1:0] == 2'd3);
        end
    end

    always_ff @(posedge clk) begin
        rc_half_q <= add_pair_q[2];
    end

    assign rc_valid = rc_valid_q;

    for (genvar pair = 0; pair < 4; pair++) begin : g_beat
        assign rc_mean[pair*32 +: 32]  = rc_half_q ? store_q[0][pair + 4] : store_q[0][pair];
        assign rc_scale[pair*32 +: 32] = rc_half_q ? store_q[1][pair + 4] : store_q[1][pair];
        assign rc_lrp[pair*32 +: 32]   = rc_half_q ? store_q[2][pair + 4] : store_q[2][pair];
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert ((psum_valid == 4'b0000) || (psum_valid == 4'b1111))
                else $error("lanes out of step on psum_valid");
            assert (!(cap_valid_q && pair_q))
                else $error("partial sums closer than two cycles");
        end
    end
`endif

endmodule
