// ============================================================================
// ldec_lane_hidden.sv : hidden activation store
// ============================================================================

module ldec_lane_hidden (
    input  logic                   clk,
    input  logic                   test_mode,
    input  logic                   write_valid,
    input  logic [3:0]             write_channel,
    input  logic [6:0]             write_value,
    output logic [15:0][15:0][6:0] hidden
);

    // Each channel shifts in its 16 positions in order, so position 0 ends at
    // index 0 after the last value and no write address is needed.
    genvar c;

    for (c = 0; c < 16; c++) begin : g_channel
        logic              channel_clk;
        logic [15:0][6:0]  positions_q;

        ldec_clock_gate u_channel_gate (
            .clk       (clk),
            .enable    (write_valid && write_channel == c),
            .test_mode (test_mode),
            .gated_clk (channel_clk)
        );

        always_ff @(posedge channel_clk) begin
            positions_q <= {write_value, positions_q[15:1]};
        end

        assign hidden[c] = positions_q;
    end

endmodule
