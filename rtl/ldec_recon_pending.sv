// ============================================================================
// ldec_recon_pending.sv : tanh correction and rounded pending value
// ============================================================================

module ldec_recon_pending (
    input  logic        clk,
    input  logic [15:0] mean,
    input  logic [15:0] lrp,
    output logic [8:0]  pending
);

    logic [15:0] magnitude;
    logic        negative_q;
    logic        saturated_q;
    logic [2:0]  knot_q;
    logic [6:0]  fraction_q;
    logic [15:0] mean_stage2_q;

    logic [5:0]  knot_slope;
    logic        negative_stage3_q;
    logic        saturated_stage3_q;
    logic [2:0]  knot_stage3_q;
    logic [12:0] slope_product_q;
    logic [15:0] mean_stage3_q;

    logic [7:0]  knot_value;
    logic [7:0]  correction_abs;
    logic [8:0]  correction_q;
    logic [15:0] mean_stage4_q;

    logic [20:0] rounded_sum;
    logic [12:0] rounded;
    logic        above_range;
    logic        below_range;
    logic [8:0]  pending_q;

    // ------------------------------------------------------------------------
    // Stage 1: magnitude of lrp
    // ------------------------------------------------------------------------

    // The magnitude of -32768 is 32768, which still fits 16 unsigned bits.
    assign magnitude = lrp[15] ? (~lrp + 16'd1) : lrp;

    always_ff @(posedge clk) begin
        negative_q    <= lrp[15];
        saturated_q   <= |magnitude[15:10];
        knot_q        <= magnitude[9:7];
        fraction_q    <= magnitude[6:0];
        mean_stage2_q <= mean;
    end

    // ------------------------------------------------------------------------
    // Stage 2: slope times fraction
    // ------------------------------------------------------------------------

    // Knot k is 128*tanh(k/2) rounded, and its slope is the step to knot k+1.
    always_comb begin
        case (knot_q)
            3'd0:    knot_slope = 6'd59;
            3'd1:    knot_slope = 6'd38;
            3'd2:    knot_slope = 6'd19;
            3'd3:    knot_slope = 6'd7;
            3'd4:    knot_slope = 6'd3;
            3'd5:    knot_slope = 6'd1;
            3'd6:    knot_slope = 6'd1;
            default: knot_slope = 6'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        negative_stage3_q  <= negative_q;
        saturated_stage3_q <= saturated_q;
        knot_stage3_q      <= knot_q;
        slope_product_q    <= knot_slope * fraction_q;
        mean_stage3_q      <= mean_stage2_q;
    end

    // ------------------------------------------------------------------------
    // Stage 3: correction
    // ------------------------------------------------------------------------

    always_comb begin
        case (knot_stage3_q)
            3'd0:    knot_value = 8'd0;
            3'd1:    knot_value = 8'd59;
            3'd2:    knot_value = 8'd97;
            3'd3:    knot_value = 8'd116;
            3'd4:    knot_value = 8'd123;
            3'd5:    knot_value = 8'd126;
            3'd6:    knot_value = 8'd127;
            default: knot_value = 8'd128;
        endcase
    end

    assign correction_abs = saturated_stage3_q ? 8'd128 : knot_value + 8'((slope_product_q + 13'd64) >> 7);

    always_ff @(posedge clk) begin
        correction_q  <= negative_stage3_q ? -{1'b0, correction_abs} : {1'b0, correction_abs};
        mean_stage4_q <= mean_stage3_q;
    end

    // ------------------------------------------------------------------------
    // Stage 4: pending value in whole latent units
    // ------------------------------------------------------------------------

    // The FIFO keeps (m + 128) >>> 8 instead of m, saturated to -256..255.
    // Every value beyond that range already drives q + value to a clamp limit
    // for any symbol q, so the latent is the same and half the storage goes.
    // The 18-bit saturation of m is covered by the same argument.
    assign rounded_sum = {mean_stage4_q[15], mean_stage4_q, 4'd0} + {{12{correction_q[8]}}, correction_q} + 21'd128;
    assign rounded     = rounded_sum[20:8];
    assign above_range = !rounded[12] && (rounded[11:8] != 4'h0);
    assign below_range = rounded[12] && (rounded[11:8] != 4'hf);

    always_ff @(posedge clk) begin
        if (above_range) begin
            pending_q <= 9'h0ff;
        end else if (below_range) begin
            pending_q <= 9'h100;
        end else begin
            pending_q <= rounded[8:0];
        end
    end

    assign pending = pending_q;

endmodule
