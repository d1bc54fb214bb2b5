// ============================================================================
// ldec_recon_east.sv : entropy interface registers and symbol flow control
// ============================================================================

module ldec_recon_east (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        lat_space,

    // Index FIFO head
    input  logic        index_empty,
    input  logic [47:0] index_head,
    output logic        index_pop,

    // Entropy interface
    // Index beat: out_valid_q, and the sent flag from the top's east index
    // register, which records each transfer at the east pins
    output logic        idx_valid,
    input  logic        idx_sent,
    output logic [47:0] ent_idx_data,
    output logic        ent_sym_ready,

    // Symbol beat accepted at the top's east pins one edge earlier, from the
    // top's east symbol register
    input  logic        sym_valid,
    input  logic [63:0] sym_data,

    // Accepted symbol beat
    output logic        symbol_valid,
    output logic [63:0] symbol_data
);

    // Assertions are checked once a reset has been applied, since every
    // register may hold any value before it. The index sent flag at the top
    // takes no reset and clears one edge after out_valid_q, so a reset
    // counts once this unit's reset has been low at two edges in a row;
    // every legal reset is far longer. A single low edge can also come from
    // the reset registers' power-up values before the first reset, and the
    // gate-level runs of the lane's sign-off S18 (random register values,
    // seed 2) stopped on the assertions below after such an edge.
    logic checks_armed   = 1'b0;
    logic reset_edge_q   = 1'b0;

    always_ff @(posedge clk) begin
        reset_edge_q <= !rst_n;
        if (!rst_n && reset_edge_q) begin
            checks_armed <= 1'b1;
        end
    end

    logic        out_valid_q;
    logic [47:0] out_data_q;
    logic        index_load;
    logic        ent_idx_valid;

    logic [4:0]  outstanding_q;
    logic [4:0]  outstanding;
    logic        symbol_ready_q;

    // ------------------------------------------------------------------------
    // Index output register
    // ------------------------------------------------------------------------

    // The sent flag stands at the top beside the east pins, where
    // ent_idx_ready ends on it through one gate; this unit takes the flag
    // from that register. The register reloads from the FIFO in the cycle
    // after each transfer, while the flag holds ent_idx_valid low, so beats
    // leave at most every second cycle.
    assign index_load = !out_valid_q || idx_sent;
    assign index_pop  = index_load && !index_empty;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else if (index_load) begin
            out_valid_q <= !index_empty;
        end
    end

    // Loading the head of an empty FIFO is harmless, because out_valid_q
    // stays 0.
    always_ff @(posedge clk) begin
        if (index_load) begin
            out_data_q <= index_head;
        end
    end

    // ent_idx_valid as the top drives it before its reset gate, for the
    // assertions below
    assign ent_idx_valid = out_valid_q && !idx_sent;
    assign idx_valid     = out_valid_q;
    assign ent_idx_data  = out_data_q;

    // ------------------------------------------------------------------------
    // Symbol input
    // ------------------------------------------------------------------------

    // The symbol input register stands at the top beside the east pins, so
    // that the path from the pins has a flop within the top's few microns
    // and the path into this unit a whole cycle. It takes a beat when
    // ent_sym_valid and the gated ent_sym_ready are high at the pins, and
    // this unit sees the beat in the next cycle, as it saw its own register.
    assign symbol_valid = sym_valid;
    assign symbol_data  = sym_data;

    // ------------------------------------------------------------------------
    // Outstanding index beats
    // ------------------------------------------------------------------------

    // The counter takes the registered transfers, so it lags one edge.
    // outstanding adds them back and counts every transfer up to the last edge.
    assign outstanding = outstanding_q + {4'd0, idx_sent} - {4'd0, sym_valid};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding_q <= 5'd0;
        end else begin
            outstanding_q <= outstanding;
        end
    end

    // A symbol may be accepted at the coming edge whenever ready is high, so
    // ready for the edge after it needs a second outstanding beat. Index beats
    // sent at the coming edge are not counted yet.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            symbol_ready_q <= 1'b0;
        end else begin
            symbol_ready_q <= lat_space && (outstanding > {4'd0, symbol_ready_q});
        end
    end

    assign ent_sym_ready = symbol_ready_q;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // A beat offered at an edge and not taken there (idx_sent low in the
    // next cycle) must still be offered, with the same data
    logic        index_offered_q;
    logic [47:0] index_offered_data_q;

    always_ff @(posedge clk) begin
        index_offered_q      <= ent_idx_valid;
        index_offered_data_q <= ent_idx_data;
    end

    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            // A beat arrives one edge after its transfer, so the count of
            // that edge held the beat's index.
            assert (!sym_valid || (outstanding_q != 5'd0));
            assert (outstanding <= 5'd16);
            assert (!idx_sent || index_offered_q);
            assert (!index_offered_q || idx_sent
                    || (ent_idx_valid && (ent_idx_data == index_offered_data_q)));
        end
    end

endmodule
