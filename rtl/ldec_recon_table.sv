// ============================================================================
// ldec_recon_table.sv : 64-entry scale table with read-back
// ============================================================================

module ldec_recon_table (
    input  logic              clk,
    input  logic              test_mode,
    input  logic              write,
    input  logic [5:0]        addr,
    input  logic [15:0]       wdata,
    output logic [15:0]       rdata,
    output logic [63:0][15:0] entries
);

    logic        write_q;
    logic [5:0]  addr_q;
    logic [15:0] wdata_q;
    logic [15:0] rdata_q;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // The register block sits at the far edge of the die, so its table port is
    // registered here before any decode or read mux.
    always_ff @(posedge clk) begin
        write_q <= write;
        addr_q  <= addr;
        wdata_q <= wdata;
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // The entries are never reset, so the table survives a core reset.
    for (genvar i = 0; i < 64; i++) begin : g_entry
        logic        write_here;
        logic        entry_clk;
        logic [15:0] value_q;

        assign write_here = write_q && (addr_q == 6'(i));

        ldec_clock_gate u_gate (
            .clk       (clk),
            .enable    (write_here),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value_q <= wdata_q;
        end

        assign entries[i] = value_q;
    end

    // ------------------------------------------------------------------------
    // Read-back
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        rdata_q <= entries[addr_q];
    end

    assign rdata = rdata_q;

endmodule
