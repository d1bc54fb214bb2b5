// ============================================================================
// ldec_reset_retime.sv : edge reset register with asynchronous clear
// ============================================================================

module ldec_reset_retime (
    input  logic clk,
    input  logic async_rst_n,
    input  logic sync_rst_n,
    output logic edge_rst_n
);

    // Cleared at once by the pin, released one edge after the synchronizer
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            edge_rst_n <= 1'b0;
        end else begin
            edge_rst_n <= sync_rst_n;
        end
    end

endmodule
