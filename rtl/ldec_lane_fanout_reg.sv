// ============================================================================
// ldec_lane_fanout_reg.sv : pipeline register copy kept through synthesis
// ============================================================================

// Synthesis merges equal registers within a module, so each copy of a
// high fan-out pipeline register is an instance of its own.
module ldec_lane_fanout_reg #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    always_ff @(posedge clk) begin
        q <= d;
    end

endmodule
