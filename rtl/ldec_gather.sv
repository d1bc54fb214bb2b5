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

    // Assertions are checked once a reset has been applied, since every
    // register may hold any value before it
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // Products are 41 bits wide and carry-save until the product stage
    localparam int PW = 41;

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
    // Requantization word of the slice and kind
    // ------------------------------------------------------------------------

    logic [20:0] rq_table [12];
    logic [20:0] rq_word;

    for (genvar entry = 0; entry < 12; entry++) begin : g_rq
        assign rq_table[entry] = head_rq[entry*21 +: 21];
    end

    assign rq_word = rq_table[{2'b00, slice_q} * 4'd3 + {2'b00, kind_q}];

    // ------------------------------------------------------------------------
    // Capture stage
    // ------------------------------------------------------------------------

    // The four lanes are reduced to a sum and a carry word modulo 2^24
    logic        capture_clk;
    logic [95:0] cap_sum_q;
    logic [95:0] cap_carry_q;
    logic        cap_valid_q;
    logic [1:0]  cap_quad_q;
    logic [1:0]  cap_kind_q;
    logic [20:0] cap_rq_q;

    ldec_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture),
        .test_mode (test_mode),
        .gated_clk (capture_clk)
    );

    for (genvar p = 0; p < 4; p++) begin : g_capture
        logic [23:0] lane [4];
        logic [23:0] first_sum;
        logic [23:0] first_carry;

        for (genvar l = 0; l < 4; l++) begin : g_lane
            assign lane[l] = psum_data[l*96 + p*24 +: 24];
        end

        assign first_sum   = lane[0] ^ lane[1] ^ lane[2];
        assign first_carry = {(lane[0][22:0] & lane[1][22:0]) | (lane[0][22:0] & lane[2][22:0])
                              | (lane[1][22:0] & lane[2][22:0]), 1'b0};

        always_ff @(posedge capture_clk) begin
            cap_sum_q[p*24 +: 24]   <= first_sum ^ first_carry ^ lane[3];
            cap_carry_q[p*24 +: 24] <= {(first_sum[22:0] & first_carry[22:0]) | (first_sum[22:0] & lane[3][22:0])
                                        | (first_carry[22:0] & lane[3][22:0]), 1'b0};
        end
    end

    always_ff @(posedge capture_clk) begin
        cap_quad_q  <= quad_q;
        cap_kind_q  <= kind_q;
        cap_rq_q    <= rq_word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cap_valid_q <= 1'b0;
        end else begin
            cap_valid_q <= capture;
        end
    end

    // ------------------------------------------------------------------------
    // Lane sum, two positions a cycle, in two 12-bit halves
    // ------------------------------------------------------------------------

    logic        pair_q;
    logic        half_go;
    logic        half_clk;
    logic [12:0] half_low_q [2];
    logic [11:0] half_high_q [2];
    logic        half_valid_q;
    logic [2:0]  half_pair_q;
    logic [1:0]  half_kind_q;
    logic [20:0] half_rq_q;

    assign half_go = cap_valid_q || pair_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_q       <= 1'b0;
            half_valid_q <= 1'b0;
        end else begin
            pair_q       <= cap_valid_q;
            half_valid_q <= half_go;
        end
    end

    ldec_clock_gate u_half_gate (
        .clk       (clk),
        .enable    (half_go),
        .test_mode (test_mode),
        .gated_clk (half_clk)
    );

    for (genvar p = 0; p < 2; p++) begin : g_half
        logic [23:0] sum_word;
        logic [23:0] carry_word;

        assign sum_word   = pair_q ? cap_sum_q[(p+2)*24 +: 24] : cap_sum_q[p*24 +: 24];
        assign carry_word = pair_q ? cap_carry_q[(p+2)*24 +: 24] : cap_carry_q[p*24 +: 24];

        always_ff @(posedge half_clk) begin
            half_low_q[p]  <= {1'b0, sum_word[11:0]} + {1'b0, carry_word[11:0]};
            half_high_q[p] <= sum_word[23:12] + carry_word[23:12];
        end
    end

    always_ff @(posedge half_clk) begin
        half_pair_q <= {cap_quad_q, pair_q};
        half_kind_q <= cap_kind_q;
        half_rq_q   <= cap_rq_q;
    end

    // ------------------------------------------------------------------------
    // Lane sum complete, wrap24
    // ------------------------------------------------------------------------

    logic        total_clk;
    logic        total_valid_q;
    logic [23:0] total_q [2];
    logic [2:0]  total_pair_q;
    logic [1:0]  total_kind_q;
    logic [20:0] total_rq_q;

    ldec_clock_gate u_total_gate (
        .clk       (clk),
        .enable    (half_valid_q),
        .test_mode (test_mode),
        .gated_clk (total_clk)
    );

    always_ff @(posedge total_clk) begin
        for (int p = 0; p < 2; p++) begin
            total_q[p] <= {half_high_q[p] + {11'd0, half_low_q[p][12]}, half_low_q[p][11:0]};
        end
        total_pair_q <= half_pair_q;
        total_kind_q <= half_kind_q;
        total_rq_q   <= half_rq_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            total_valid_q <= 1'b0;
        end else begin
            total_valid_q <= half_valid_q;
        end
    end

    // ------------------------------------------------------------------------
    // Booth partial products and the first three carry-save levels
    // ------------------------------------------------------------------------

    logic          tree_clk;
    logic          tree_valid_q;
    logic [PW-1:0] tree_q [2][4];
    logic [2:0]    tree_pair_q;
    logic [1:0]    tree_kind_q;
    logic [4:0]    tree_shift_q;

    // Each partial product enters as its 25-bit value plus 2^24, with the
    // inverted sign on top, and one constant word removes the nine offsets
    localparam logic [PW-1:0] SIGN_OFFSETS = PW'(64'h00aa_ab00_0000);

    // Radix-4 Booth digits of the unsigned multiplier, nine of them
    logic [18:0]   booth_bits;
    logic [8:0]    digit_one;
    logic [8:0]    digit_two;
    logic [8:0]    digit_neg;
    logic [PW-1:0] round_term;

    assign booth_bits = {2'b00, total_rq_q[15:0], 1'b0};

    for (genvar digit = 0; digit < 9; digit++) begin : g_digit
        logic low;
        logic mid;
        logic high;

        assign low  = booth_bits[2*digit];
        assign mid  = booth_bits[2*digit + 1];
        assign high = booth_bits[2*digit + 2];

        assign digit_one[digit] = mid ^ low;
        assign digit_two[digit] = (high && !mid && !low) || (!high && mid && low);
        assign digit_neg[digit] = high && !(mid && low);
    end

    assign round_term = (total_rq_q[20:16] == 5'd0) ? '0 : PW'(1) << (total_rq_q[20:16] - 5'd1);

    function automatic logic [2*PW-1:0] carry_save(input logic [PW-1:0] a, input logic [PW-1:0] b,
                                                   input logic [PW-1:0] c);
        logic [PW-1:0] sum;
        logic [PW-1:0] carry;

        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    ldec_clock_gate u_tree_gate (
        .clk       (clk),
        .enable    (total_valid_q),
        .test_mode (test_mode),
        .gated_clk (tree_clk)
    );

    for (genvar p = 0; p < 2; p++) begin : g_tree
        logic [24:0]   multiplicand;
        logic [PW-1:0] operand [11];
        logic [PW-1:0] level1 [8];
        logic [PW-1:0] level2 [6];
        logic [PW-1:0] level3 [4];
        logic [PW-1:0] correction;

        assign multiplicand = {total_q[p][23], total_q[p]};

        for (genvar digit = 0; digit < 9; digit++) begin : g_product
            logic [24:0] magnitude;
            logic [24:0] value;

            assign magnitude = ({25{digit_one[digit]}} & multiplicand)
                             | ({25{digit_two[digit]}} & {multiplicand[23:0], 1'b0});
            assign value     = magnitude ^ {25{digit_neg[digit]}};

            assign operand[digit] = PW'({~value[24], value[23:0]}) << (2*digit);
        end

        for (genvar bit_index = 0; bit_index < PW; bit_index++) begin : g_correction
            if ((bit_index % 2 == 0) && (bit_index < 18)) begin : g_negate
                assign correction[bit_index] = digit_neg[bit_index/2] ^ SIGN_OFFSETS[bit_index];
            end else begin : g_offset
                assign correction[bit_index] = SIGN_OFFSETS[bit_index];
            end
        end

        assign operand[9]  = correction;
        assign operand[10] = round_term;

        assign {level1[1], level1[0]} = carry_save(operand[0], operand[1], operand[2]);
        assign {level1[3], level1[2]} = carry_save(operand[3], operand[4], operand[5]);
        assign {level1[5], level1[4]} = carry_save(operand[6], operand[7], operand[8]);
        assign level1[6] = operand[9];
        assign level1[7] = operand[10];

        assign {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
        assign {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
        assign level2[4] = level1[6];
        assign level2[5] = level1[7];

        assign {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
        assign {level3[3], level3[2]} = carry_save(level2[3], level2[4], level2[5]);

        always_ff @(posedge tree_clk) begin
            for (int word = 0; word < 4; word++) begin
                tree_q[p][word] <= level3[word];
            end
        end
    end

    always_ff @(posedge tree_clk) begin
        tree_pair_q  <= total_pair_q;
        tree_kind_q  <= total_kind_q;
        tree_shift_q <= total_rq_q[20:16];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tree_valid_q <= 1'b0;
        end else begin
            tree_valid_q <= total_valid_q;
        end
    end

    // ------------------------------------------------------------------------
    // Last two carry-save levels and segment sums
    // ------------------------------------------------------------------------

    // Segments of 11, 10, 10 and 10 bits, each with its own carry out
    localparam int SEGMENTS = 4;

    logic          segment_clk;
    logic          segment_valid_q;
    logic [PW-1:0] segment_sum_q [2];
    logic [SEGMENTS-2:0] segment_carry_q [2];
    logic [2:0]    segment_pair_q;
    logic [1:0]    segment_kind_q;
    logic [4:0]    segment_shift_q;

    ldec_clock_gate u_segment_gate (
        .clk       (clk),
        .enable    (tree_valid_q),
        .test_mode (test_mode),
        .gated_clk (segment_clk)
    );

    for (genvar p = 0; p < 2; p++) begin : g_segment
        logic [PW-1:0] level4 [3];
        logic [PW-1:0] level5 [2];

        assign {level4[1], level4[0]} = carry_save(tree_q[p][0], tree_q[p][1], tree_q[p][2]);
        assign level4[2] = tree_q[p][3];
        assign {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);

        for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_part
            localparam int LOW   = (segment == 0) ? 0 : 10*segment + 1;
            localparam int WIDTH = (segment == 0) ? 11 : 10;

            logic [WIDTH:0] part;

            assign part = {1'b0, level5[0][LOW +: WIDTH]} + {1'b0, level5[1][LOW +: WIDTH]};

            always_ff @(posedge segment_clk) begin
                segment_sum_q[p][LOW +: WIDTH] <= part[WIDTH-1:0];
            end

            if (segment < SEGMENTS - 1) begin : g_carry
                always_ff @(posedge segment_clk) begin
                    segment_carry_q[p][segment] <= part[WIDTH];
                end
            end
        end
    end

    always_ff @(posedge segment_clk) begin
        segment_pair_q  <= tree_pair_q;
        segment_kind_q  <= tree_kind_q;
        segment_shift_q <= tree_shift_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            segment_valid_q <= 1'b0;
        end else begin
            segment_valid_q <= tree_valid_q;
        end
    end

    // ------------------------------------------------------------------------
    // Segment carries, full product with the rounding term
    // ------------------------------------------------------------------------

    logic          product_clk;
    logic          product_valid_q;
    logic [PW-1:0] product_q [2];
    logic [2:0]    product_pair_q;
    logic [1:0]    product_kind_q;
    logic [4:0]    product_shift_q;

    ldec_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (segment_valid_q),
        .test_mode (test_mode),
        .gated_clk (product_clk)
    );

    for (genvar p = 0; p < 2; p++) begin : g_product_carry
        logic [SEGMENTS-1:0] carry_in;

        assign carry_in[0] = 1'b0;

        for (genvar segment = 1; segment < SEGMENTS; segment++) begin : g_chain
            localparam int LOW   = (segment == 1) ? 0 : 10*segment - 9;
            localparam int WIDTH = (segment == 1) ? 11 : 10;

            assign carry_in[segment] = segment_carry_q[p][segment - 1]
                                     || (carry_in[segment - 1] && (&segment_sum_q[p][LOW +: WIDTH]));
        end

        for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_increment
            localparam int LOW   = (segment == 0) ? 0 : 10*segment + 1;
            localparam int WIDTH = (segment == 0) ? 11 : 10;

            always_ff @(posedge product_clk) begin
                product_q[p][LOW +: WIDTH] <= segment_sum_q[p][LOW +: WIDTH] + {{(WIDTH-1){1'b0}}, carry_in[segment]};
            end
        end
    end

    always_ff @(posedge product_clk) begin
        product_pair_q  <= segment_pair_q;
        product_kind_q  <= segment_kind_q;
        product_shift_q <= segment_shift_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid_q <= 1'b0;
        end else begin
            product_valid_q <= segment_valid_q;
        end
    end

    // ------------------------------------------------------------------------
    // Shift, saturate and collect one channel
    // ------------------------------------------------------------------------

    logic [PW-1:0] shifted [2];
    logic [15:0]   head_value [2];

    for (genvar p = 0; p < 2; p++) begin : g_saturate
        assign shifted[p] = $signed(product_q[p]) >>> product_shift_q;

        always_comb begin
            if (!shifted[p][PW-1] && (shifted[p][PW-2:15] != '0)) begin
                head_value[p] = 16'h7fff;
            end else if (shifted[p][PW-1] && (shifted[p][PW-2:15] != '1)) begin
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
                .enable    (product_valid_q && (product_kind_q == kind[1:0]) && (product_pair_q == pair[2:0])),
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
            rc_valid_q <= product_valid_q && (product_kind_q == 2'd2) && (product_pair_q[1:0] == 2'd3);
        end
    end

    always_ff @(posedge clk) begin
        rc_half_q <= product_pair_q[2];
    end

    assign rc_valid = rc_valid_q;

    for (genvar pair = 0; pair < 4; pair++) begin : g_beat
        assign rc_mean[pair*32 +: 32]  = rc_half_q ? store_q[0][pair + 4] : store_q[0][pair];
        assign rc_scale[pair*32 +: 32] = rc_half_q ? store_q[1][pair + 4] : store_q[1][pair];
        assign rc_lrp[pair*32 +: 32]   = rc_half_q ? store_q[2][pair + 4] : store_q[2][pair];
    end

    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert ((psum_valid == 4'b0000) || (psum_valid == 4'b1111))
                else $error("lanes out of step on psum_valid");
            assert (!(cap_valid_q && pair_q))
                else $error("partial sums closer than two cycles");
        end
    end

endmodule
