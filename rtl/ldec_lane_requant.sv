// ============================================================================
// ldec_lane_requant.sv : accumulator requantization and ReLU
// ============================================================================

module ldec_lane_requant (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              param_load,
    input  logic [20:0]       param_word,
    input  logic [3:0]        param_channel,
    input  logic              start,
    input  logic [15:0][23:0] sums,
    output logic              hidden_valid,
    output logic [3:0]        hidden_channel,
    output logic [6:0]        hidden_value
);

    // ------------------------------------------------------------------------
    // Block parameters
    // ------------------------------------------------------------------------

    logic [15:0] multiplier;
    logic [4:0]  shift;

    always_ff @(posedge clk) begin
        if (param_load) begin
            multiplier     <= param_word[15:0];
            shift          <= param_word[20:16];
            hidden_channel <= param_channel;
        end
    end

    // ------------------------------------------------------------------------
    // Hold register
    // ------------------------------------------------------------------------

    logic              active;
    logic [3:0]        count;
    logic              hold_clk;
    logic [15:0][23:0] hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            count  <= 4'd0;
        end else if (start) begin
            active <= 1'b1;
            count  <= 4'd0;
        end else if (active) begin
            active <= count != 4'd15;
            count  <= count + 4'd1;
        end
    end

    ldec_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (start | active),
        .test_mode (test_mode),
        .gated_clk (hold_clk)
    );

    // Loaded with all 16 sums, then shifted down one position a cycle
    always_ff @(posedge hold_clk) begin
        if (start) begin
            hold <= sums;
        end else begin
            for (int i = 0; i < 15; i++) begin
                hold[i] <= hold[i+1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: four 24x4 partial products
    // ------------------------------------------------------------------------

    logic              product_valid;
    logic [3:0][27:0]  partial;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= active;
        end
    end

    always_ff @(posedge clk) begin
        for (int d = 0; d < 4; d++) begin
            partial[d] <= 28'($signed(hold[0]) * $signed({1'b0, multiplier[4*d +: 4]}));
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: exact 40-bit product
    // ------------------------------------------------------------------------

    logic        scaled_valid;
    logic [39:0] scaled;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        scaled <= 40'($signed(partial[0])) + 40'($signed({partial[1], 4'd0})) + 40'($signed({partial[2], 8'd0})) + 40'($signed({partial[3], 12'd0}));
    end

    // ------------------------------------------------------------------------
    // Stage 3: rounding shift and clamp to 0..127
    // ------------------------------------------------------------------------

    // The shift is applied to twice the product, so that bit 0 of the result
    // is the rounding bit and (x*M + 2^(S-1)) >>> S needs no wide addition.
    logic [40:0] halves;
    logic [39:0] floor_value;
    logic        round_up;
    logic        above_range;
    logic [6:0]  clamped;

    assign halves      = 41'($signed({scaled, 1'b0}) >>> shift);
    assign floor_value = halves[40:1];
    assign round_up    = halves[0];
    assign above_range = (|floor_value[38:7]) | (&floor_value[6:0] & round_up);

    always_comb begin
        if (floor_value[39]) begin
            clamped = 7'd0;
        end else if (above_range) begin
            clamped = 7'd127;
        end else begin
            clamped = floor_value[6:0] + {6'd0, round_up};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hidden_valid <= 1'b0;
        end else begin
            hidden_valid <= scaled_valid;
        end
    end

    always_ff @(posedge clk) begin
        hidden_value <= clamped;
    end

endmodule
