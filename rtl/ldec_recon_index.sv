// ============================================================================
// ldec_recon_index.sv : scale quantizer for one element
// ============================================================================

module ldec_recon_index (
    input  logic              clk,
    input  logic [15:0]       scale,
    input  logic [62:0][15:0] thresholds,
    output logic [5:0]        index
);

    logic [62:0]      above;
    logic [62:0]      above_q;
    logic [63:0]      counted;
    logic [1:0][4:0]  low_half;
    logic [1:0][4:0]  high_half;
    logic [5:0]       low_count;
    logic [4:0]       high_count;
    logic [5:0]       low_count_q;
    logic [4:0]       high_count_q;
    logic [5:0]       index_q;
    logic [5:0]       index_delay_q;

    // ------------------------------------------------------------------------
    // Stage 1: compare against entries 0 to 62
    // ------------------------------------------------------------------------

    // Each half of scale > T is the carry out of scale + ~T, written as a
    // ripple carry because the lookahead that synthesis builds for a compare
    // costs about three times the cells. Splitting at bit 8 halves the depth.
    // A negative scale reads as 0, which is above no entry.
    for (genvar i = 0; i < 63; i++) begin : g_compare
        logic [15:0] operand;
        logic [15:0] inverse;
        logic [8:0]  low_carry;
        logic [8:0]  high_carry;
        logic        high_equal;

        assign operand       = {1'b0, scale[14:0]};
        assign inverse       = ~thresholds[i];
        assign low_carry[0]  = 1'b0;
        assign high_carry[0] = 1'b0;

        for (genvar b = 0; b < 8; b++) begin : g_bit
            assign low_carry[b + 1]  = (operand[b] & inverse[b]) | (operand[b] & low_carry[b]) | (inverse[b] & low_carry[b]);
            assign high_carry[b + 1] = (operand[b + 8] & inverse[b + 8]) | (operand[b + 8] & high_carry[b]) | (inverse[b + 8] & high_carry[b]);
        end

        assign high_equal = (operand[15:8] == thresholds[i][15:8]);
        assign above[i]   = !scale[15] && (high_carry[8] || (high_equal && low_carry[8]));
    end

    always_ff @(posedge clk) begin
        above_q <= above;
    end

    // ------------------------------------------------------------------------
    // Stage 2: count each half
    // ------------------------------------------------------------------------

    assign counted = {1'b0, above_q};

    for (genvar h = 0; h < 2; h++) begin : g_half
        logic [15:0][1:0] sum2;
        logic [7:0][2:0]  sum4;
        logic [3:0][3:0]  sum8;
        logic [1:0][4:0]  sum16;

        for (genvar j = 0; j < 16; j++) begin : g_sum2
            assign sum2[j] = {1'b0, counted[32*h + 2*j]} + {1'b0, counted[32*h + 2*j + 1]};
        end

        for (genvar j = 0; j < 8; j++) begin : g_sum4
            assign sum4[j] = {1'b0, sum2[2*j]} + {1'b0, sum2[2*j + 1]};
        end

        for (genvar j = 0; j < 4; j++) begin : g_sum8
            assign sum8[j] = {1'b0, sum4[2*j]} + {1'b0, sum4[2*j + 1]};
        end

        for (genvar j = 0; j < 2; j++) begin : g_sum16
            assign sum16[j] = {1'b0, sum8[2*j]} + {1'b0, sum8[2*j + 1]};
        end

        if (h == 0) begin : g_low
            assign low_half = sum16;
        end else begin : g_high
            assign high_half = sum16;
        end
    end

    // The upper half has only 31 compare bits, so it counts at most 31.
    assign low_count  = {1'b0, low_half[0]} + {1'b0, low_half[1]};
    assign high_count = high_half[0] + high_half[1];

    always_ff @(posedge clk) begin
        low_count_q  <= low_count;
        high_count_q <= high_count;
    end

    // ------------------------------------------------------------------------
    // Stage 3: index
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        index_q <= low_count_q + {1'b0, high_count_q};
    end

    // ------------------------------------------------------------------------
    // Stage 4: align with the pending value
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        index_delay_q <= index_q;
    end

    assign index = index_delay_q;

endmodule
