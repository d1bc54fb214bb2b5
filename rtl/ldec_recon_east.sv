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
    output logic        ent_idx_valid,
    input  logic        ent_idx_ready,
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
    // register may hold any value before it
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    logic        out_valid_q;
    logic [47:0] out_data_q;
    logic        index_sent_q;
    logic        index_load;

    logic [4:0]  outstanding_q;
    logic [4:0]  outstanding;
    logic        symbol_ready_q;

    // ------------------------------------------------------------------------
    // Index output register
    // ------------------------------------------------------------------------

    // ent_idx_ready arrives late in the cycle, so it passes one AND gate into
    // the sent flag and reaches nothing else. The register reloads from the
    // FIFO in the cycle after each transfer, while the flag holds
    // ent_idx_valid low, so beats leave at most every second cycle.
    assign index_load = !out_valid_q || index_sent_q;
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

    // The flag takes no reset, to keep one gate on the ready path, and
    // clears one edge after out_valid_q. A transfer that it records as the
    // reset starts never reached the gated pins, and the unit's own reset
    // clears it at the next edge.
    always_ff @(posedge clk) begin
        index_sent_q <= out_valid_q && !index_sent_q && ent_idx_ready;
    end

    assign ent_idx_valid = out_valid_q && !index_sent_q;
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
    assign outstanding = outstanding_q + {4'd0, index_sent_q} - {4'd0, sym_valid};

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

    logic        index_taken_q;
    logic        index_offered_q;
    logic [47:0] index_offered_data_q;

    always_ff @(posedge clk) begin
        index_taken_q        <= ent_idx_valid && ent_idx_ready;
        index_offered_q      <= ent_idx_valid && !ent_idx_ready;
        index_offered_data_q <= ent_idx_data;
    end

    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            // A beat arrives one edge after its transfer, so the count of
            // that edge held the beat's index.
            assert (!sym_valid || (outstanding_q != 5'd0));
            assert (outstanding <= 5'd16);
            assert (!(index_taken_q && ent_idx_valid));
            assert (!index_offered_q || (ent_idx_valid && (ent_idx_data == index_offered_data_q)));
        end
    end

endmodule
