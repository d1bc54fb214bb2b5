// ============================================================================
// ldec_lane_window.sv : two activation windows
// ============================================================================

module ldec_lane_window #(
    parameter int LANE_CIN = 6
) (
    input  logic                                clk,
    input  logic                                test_mode,
    input  logic                                beat_valid,
    input  logic                                beat_window,
    input  logic [1:0]                          beat_slot,
    input  logic [255:0]                        beat_data,
    output logic [1:0][LANE_CIN-1:0][15:0][7:0] window
);

    localparam int SLOTS = (LANE_CIN + 1) / 2;

    // One gate per window and slot, each slot taking two channel-rows
    genvar w;
    genvar s;

    for (w = 0; w < 2; w++) begin : g_window
        for (s = 0; s < SLOTS; s++) begin : g_slot
            logic         slot_clk;
            logic [127:0] even_row_q;

            ldec_clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (beat_valid && beat_window == w && beat_slot == s),
                .test_mode (test_mode),
                .gated_clk (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                even_row_q <= beat_data[127:0];
            end

            assign window[w][2*s] = even_row_q;

            if (2 * s + 1 < LANE_CIN) begin : g_odd
                logic [127:0] odd_row_q;

                always_ff @(posedge slot_clk) begin
                    odd_row_q <= beat_data[255:128];
                end

                assign window[w][2*s+1] = odd_row_q;
            end
        end
    end

endmodule
