// ============================================================================
// ldec_lane_mac.sv : operand select, multipliers and accumulators
// ============================================================================

module ldec_lane_mac #(
    parameter int LANE_CIN = 6
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                step_valid,
    input  logic                                step_head,
    input  logic [1:0]                          step_quad,
    input  logic [1:0]                          step_dx,
    input  logic                                step_half,
    input  logic                                step_window,
    input  logic                                step_first,
    input  logic                                step_last,
    input  logic [3:0]                          step_channel,
    input  logic [1:0][LANE_CIN-1:0][15:0][7:0] window,
    input  logic [15:0][15:0][6:0]              hidden,
    input  logic [63:0]                         conv_weight,
    input  logic [23:0]                         conv_bias,
    input  logic [1:0][63:0]                    head_word,
    input  logic [23:0]                         head_bias,
    output logic                                head_start,
    output logic                                requant_load,
    output logic [3:0]                          requant_channel,
    output logic                                requant_start,
    output logic [15:0][23:0]                   sums,
    output logic                                psum_valid,
    output logic [95:0]                         psum_data
);

    // Head steps per quad, and the operand sources: 24 window taps
    // (window, quad, column), then one hidden tap per head step and quad.
    localparam int HEAD_STEPS = (16 + LANE_CIN - 1) / LANE_CIN;
    localparam int SOURCES    = 24 + 4 * HEAD_STEPS;
    localparam int LOW_TERMS  = (LANE_CIN + 1) / 2;

    // ------------------------------------------------------------------------
    // Stage 2: command decode
    // ------------------------------------------------------------------------

    logic       valid_2;
    logic       head_2;
    logic [1:0] quad_2;
    logic [1:0] dx_2;
    logic       window_2;
    logic       first_2;
    logic       last_2;
    logic [3:0] channel_2;
    logic [1:0] head_step_2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= step_valid;
        end
    end

    always_ff @(posedge clk) begin
        head_2    <= step_head;
        quad_2    <= step_quad;
        dx_2      <= step_dx;
        window_2  <= step_window;
        first_2   <= step_first;
        last_2    <= step_last;
        channel_2 <= step_channel;
    end

    // Head step within the quad
    if (HEAD_STEPS == 2) begin : g_half_step
        always_ff @(posedge clk) begin
            head_step_2 <= {1'b0, step_half};
        end
    end else begin : g_counted_step
        // Narrower lanes walk three steps a quad from mac_first on, and
        // mac_half carries nothing
        logic [1:0] head_count;
        logic [1:0] head_step_1;
        logic       unused_half;

        assign unused_half = step_half;

        assign head_step_1 = step_first ? 2'd0 : head_count;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                head_count <= 2'd0;
            end else if (step_valid && step_head) begin
                head_count <= head_step_1 + 2'd1;
            end
        end

        always_ff @(posedge clk) begin
            head_step_2 <= head_step_1;
        end
    end

    assign head_start = valid_2 & head_2 & first_2 & (quad_2 == 2'd0);

    // ------------------------------------------------------------------------
    // Stage 3: one-hot operand selects
    // ------------------------------------------------------------------------

    logic [SOURCES-1:0]      source_2;
    logic [HEAD_STEPS:0]     weight_source_2;
    logic [3:0][SOURCES-1:0] source_3;
    logic [HEAD_STEPS:0]     weight_source_3;
    logic                    valid_3;
    logic                    head_3;
    logic [1:0]              quad_3;
    logic                    first_3;
    logic                    last_3;
    logic [3:0]              channel_3;

    always_comb begin
        source_2        = '0;
        weight_source_2 = '0;
        if (valid_2 && !head_2) begin
            source_2[12*int'(window_2) + 3*int'(quad_2) + int'(dx_2)] = 1'b1;
            weight_source_2[0]                                         = 1'b1;
        end
        if (valid_2 && head_2) begin
            source_2[24 + 4*int'(head_step_2) + int'(quad_2)] = 1'b1;
            weight_source_2[1 + int'(head_step_2)]            = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    // One copy of the select for each position to split its fan-out
    for (genvar copy = 0; copy < 4; copy++) begin : g_source_copy
        ldec_lane_fanout_reg #(.WIDTH(SOURCES)) u_source (
            .clk (clk),
            .d   (source_2),
            .q   (source_3[copy])
        );
    end

    always_ff @(posedge clk) begin
        weight_source_3 <= weight_source_2;
        head_3          <= head_2;
        quad_3          <= quad_2;
        first_3         <= first_2;
        last_3          <= last_2;
        channel_3       <= channel_2;
    end

    // Requantization word and channel are taken before the next block's reads land
    assign requant_load    = valid_3 & ~head_3 & last_3 & (quad_3 == 2'd3);
    assign requant_channel = channel_3;

    // ------------------------------------------------------------------------
    // Stage 4: operand registers
    // ------------------------------------------------------------------------

    logic [3:0][LANE_CIN-1:0][7:0] operand_3;
    logic [LANE_CIN-1:0][7:0]      weight_3;
    logic [3:0][LANE_CIN-1:0][7:0] operand_4;
    logic [3:0][LANE_CIN-1:0][7:0] weight_4;
    logic [23:0]                   bias_4;
    logic                          valid_4;
    logic                          first_4;
    logic                          last_4;
    logic                          head_4;
    logic [1:0]                    quad_4;

    // Operand and weight selects, one OR of masked taps per multiplier. Taps
    // are built in generate blocks with constant indexes, because Icarus
    // rejects variable indexes into these packed arrays.
    genvar p;
    genvar k;
    genvar w;
    genvar q;
    genvar dx;
    genvar j;

    for (p = 0; p < 4; p++) begin : g_position
        for (k = 0; k < LANE_CIN; k++) begin : g_column
            logic [SOURCES-1:0]      select;
            logic [SOURCES-1:0][7:0] tap;
            logic [7:0]              operand;

            assign select = source_3[p];

            // Window tap at position 4q+p+dx-1, zero beyond the tile edge
            for (w = 0; w < 2; w++) begin : g_window
                for (q = 0; q < 4; q++) begin : g_quad
                    for (dx = 0; dx < 3; dx++) begin : g_column_offset
                        if (4*q + p + dx >= 1 && 4*q + p + dx <= 16) begin : g_inside
                            assign tap[12*w + 3*q + dx] = window[w][k][4*q + p + dx - 1];
                        end else begin : g_edge
                            assign tap[12*w + 3*q + dx] = 8'd0;
                        end
                    end
                end
            end

            // Hidden tap of head step j
            for (j = 0; j < HEAD_STEPS; j++) begin : g_head_step
                for (q = 0; q < 4; q++) begin : g_quad
                    if (LANE_CIN*j + k < 16) begin : g_used
                        assign tap[24 + 4*j + q] = {1'b0, hidden[LANE_CIN*j + k][4*q + p]};
                    end else begin : g_unused
                        assign tap[24 + 4*j + q] = 8'd0;
                    end
                end
            end

            always_comb begin
                operand = 8'd0;
                for (int source = 0; source < SOURCES; source++) begin
                    operand = operand | ({8{select[source]}} & tap[source]);
                end
            end

            assign operand_3[p][k] = operand;
        end
    end

    // Head step j uses hidden channel LANE_CIN*j+k on multiplier column k
    for (k = 0; k < LANE_CIN; k++) begin : g_weight
        logic [HEAD_STEPS:0][7:0] tap;
        logic [7:0]               weight;

        assign tap[0] = conv_weight[8*k +: 8];

        for (j = 0; j < HEAD_STEPS; j++) begin : g_head_step
            if (LANE_CIN*j + k < 16) begin : g_used
                assign tap[1 + j] = head_word[(LANE_CIN*j + k) / 8][8*((LANE_CIN*j + k) % 8) +: 8];
            end else begin : g_unused
                assign tap[1 + j] = 8'd0;
            end
        end

        always_comb begin
            weight = 8'd0;
            for (int source = 0; source <= HEAD_STEPS; source++) begin
                weight = weight | ({8{weight_source_3[source]}} & tap[source]);
            end
        end

        assign weight_3[k] = weight;
    end

    // Weight bytes beyond LANE_CIN are sent as zero and not read
    if (LANE_CIN < 8) begin : g_spare_bytes
        logic [63:8*LANE_CIN] unused_bytes;

        assign unused_bytes = conv_weight[63:8*LANE_CIN];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_4 <= 1'b0;
        end else begin
            valid_4 <= valid_3;
        end
    end

    // The bias travels with the step, because the next output's bias can
    // become current before quad 3 of this output accumulates.
    // One copy of the weights for each position, so that a weight bit drives
    // the partial products of one multiplier only
    for (genvar copy = 0; copy < 4; copy++) begin : g_weight_copy
        ldec_lane_fanout_reg #(.WIDTH(8 * LANE_CIN)) u_weight (
            .clk (clk),
            .d   (weight_3),
            .q   (weight_4[copy])
        );
    end

    always_ff @(posedge clk) begin
        operand_4 <= operand_3;
        bias_4    <= head_3 ? head_bias : conv_bias;
        first_4   <= first_3;
        last_4    <= last_3;
        head_4    <= head_3;
        quad_4    <= quad_3;
    end

    // ------------------------------------------------------------------------
    // Stage 5: product registers
    // ------------------------------------------------------------------------

    logic [3:0][LANE_CIN-1:0][15:0] product_5;
    logic [23:0]                    bias_5;
    logic                           valid_5;
    logic                           first_5;
    logic                           last_5;
    logic                           head_5;
    logic [1:0]                     quad_5;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_5 <= 1'b0;
        end else begin
            valid_5 <= valid_4;
        end
    end

    logic [3:0][LANE_CIN-1:0][15:0] product_4;

    for (p = 0; p < 4; p++) begin : g_product
        for (k = 0; k < LANE_CIN; k++) begin : g_column
            assign product_4[p][k] = $signed(operand_4[p][k]) * $signed(weight_4[p][k]);
        end
    end

    always_ff @(posedge clk) begin
        product_5 <= product_4;
        bias_5  <= bias_4;
        first_5 <= first_4;
        last_5  <= last_4;
        head_5  <= head_4;
        quad_5  <= quad_4;
    end

    // ------------------------------------------------------------------------
    // Stage 6: adder tree registers, two half sums per position
    // ------------------------------------------------------------------------

    logic [3:0][17:0] low_sum_5;
    logic [3:0][17:0] high_sum_5;
    logic [3:0][17:0] low_sum_6;
    logic [3:0][17:0] high_sum_6;
    logic [23:0]      bias_6;
    logic             valid_6;
    logic             first_6;
    logic             last_6;
    logic             head_6;
    logic [1:0]       quad_6;

    for (p = 0; p < 4; p++) begin : g_tree
        logic [LANE_CIN-1:0][15:0] products;
        logic [17:0]               low_sum;
        logic [17:0]               high_sum;

        assign products = product_5[p];

        always_comb begin
            low_sum  = 18'd0;
            high_sum = 18'd0;
            for (int term = 0; term < LOW_TERMS; term++) begin
                low_sum = low_sum + 18'($signed(products[term]));
            end
            for (int term = LOW_TERMS; term < LANE_CIN; term++) begin
                high_sum = high_sum + 18'($signed(products[term]));
            end
        end

        assign low_sum_5[p]  = low_sum;
        assign high_sum_5[p] = high_sum;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_6 <= 1'b0;
        end else begin
            valid_6 <= valid_5;
        end
    end

    always_ff @(posedge clk) begin
        low_sum_6  <= low_sum_5;
        high_sum_6 <= high_sum_5;
        bias_6     <= bias_5;
        first_6    <= first_5;
        last_6     <= last_5;
        head_6     <= head_5;
        quad_6     <= quad_5;
    end

    // ------------------------------------------------------------------------
    // Accumulators, wrapping modulo 2^24
    // ------------------------------------------------------------------------

    logic [3:0][3:0][23:0] accumulator;
    logic [3:0][23:0]      base_6;
    logic [3:0][23:0]      total_6;

    for (p = 0; p < 4; p++) begin : g_total
        logic [3:0][23:0] quads;

        for (q = 0; q < 4; q++) begin : g_quad
            assign quads[q] = accumulator[q][p];
        end

        assign base_6[p]  = first_6 ? bias_6 : quads[quad_6];
        assign total_6[p] = base_6[p] + 24'($signed(low_sum_6[p])) + 24'($signed(high_sum_6[p]));
    end

    always_ff @(posedge clk) begin
        for (int quad = 0; quad < 4; quad++) begin
            if (valid_6 && quad_6 == 2'(quad)) begin
                accumulator[quad] <= total_6;
            end
        end
    end

    assign sums = accumulator;

    // ------------------------------------------------------------------------
    // Stage 7: partial sums out and requantization start
    // ------------------------------------------------------------------------

    logic       valid_7;
    logic       last_7;
    logic       head_7;
    logic [1:0] quad_7;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_7 <= 1'b0;
        end else begin
            valid_7 <= valid_6;
        end
    end

    always_ff @(posedge clk) begin
        last_7 <= last_6;
        head_7 <= head_6;
        quad_7 <= quad_6;
    end

    assign requant_start = valid_7 & ~head_7 & last_7 & (quad_7 == 2'd3);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            psum_valid <= 1'b0;
        end else begin
            psum_valid <= valid_7 & head_7 & last_7;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_7 && head_7 && last_7) begin
            psum_data <= accumulator[quad_7];
        end
    end

endmodule
