// ============================================================================
// ldec_recon.sv : reconstruction unit
// ============================================================================

module ldec_recon (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic         scan_in,
    output logic         scan_out,
    input  logic         rc_valid,
    input  logic [127:0] rc_mean,
    input  logic [127:0] rc_scale,
    input  logic [127:0] rc_lrp,
    output logic         rc_credit,
    input  logic         lat_space,
    output logic         rec_valid,
    output logic [63:0]  rec_data,
    input  logic         tbl_we,
    input  logic [5:0]   tbl_addr,
    input  logic [15:0]  tbl_wdata,
    output logic [15:0]  tbl_rdata,
    output logic         idx_valid,
    input  logic         idx_sent,
    output logic [47:0]  ent_idx_data,
    output logic         ent_sym_ready,
    input  logic         sym_valid,
    input  logic [63:0]  sym_data
);

    logic [63:0][15:0]  table_entries;

    logic               reset_q;

    logic               gather_valid_q;
    logic [127:0]       gather_mean_q;
    logic [127:0]       gather_scale_q;
    logic [127:0]       gather_lrp_q;
    logic [3:0]         stage_valid_q;

    logic [7:0][5:0]    beat_index;
    logic [7:0][8:0]    beat_pending;

    logic               index_pop;
    logic [47:0]        index_head;
    logic               index_empty;

    logic               symbol_valid;
    logic [63:0]        symbol_data;
    logic [7:0][8:0]    pending_head;

    logic [7:0][7:0]    latent;
    logic               sum_valid_q;
    logic [63:0]        sum_data_q;
    logic               rec_valid_q;
    logic [63:0]        rec_data_q;
    logic               credit_q;

    // Scan chains are stitched after synthesis.
    assign scan_out = 1'b0;

    // ------------------------------------------------------------------------
    // Scale table
    // ------------------------------------------------------------------------

    ldec_recon_table u_table (
        .clk       (clk),
        .test_mode (test_mode),
        .write     (tbl_we),
        .addr      (tbl_addr),
        .wdata     (tbl_wdata),
        .rdata     (tbl_rdata),
        .entries   (table_entries)
    );

    // ------------------------------------------------------------------------
    // Reset register
    // ------------------------------------------------------------------------

    // The unit's flops take this registered copy of the pin, so the pin net
    // drives one flop.
    always_ff @(posedge clk) begin
        reset_q <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Gather input register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_q) begin
            gather_valid_q <= 1'b0;
        end else begin
            gather_valid_q <= rc_valid;
        end
    end

    always_ff @(posedge clk) begin
        gather_mean_q  <= rc_mean;
        gather_scale_q <= rc_scale;
        gather_lrp_q   <= rc_lrp;
    end

    // ------------------------------------------------------------------------
    // Index and pending value, four stages
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_q) begin
            stage_valid_q <= 4'd0;
        end else begin
            stage_valid_q <= {stage_valid_q[2:0], gather_valid_q};
        end
    end

    for (genvar e = 0; e < 8; e++) begin : g_element
        ldec_recon_index u_index (
            .clk        (clk),
            .scale      (gather_scale_q[16*e +: 16]),
            .thresholds (table_entries[62:0]),
            .index      (beat_index[e])
        );

        ldec_recon_pending u_pending (
            .clk     (clk),
            .mean    (gather_mean_q[16*e +: 16]),
            .lrp     (gather_lrp_q[16*e +: 16]),
            .pending (beat_pending[e])
        );
    end

    // ------------------------------------------------------------------------
    // Index and pending FIFOs
    // ------------------------------------------------------------------------

    // Both are pushed together. Credits bound the pending FIFO to 16 beats,
    // and an index beat always has its pending entry, so neither overflows.
    ldec_recon_fifo #(
        .WIDTH (48)
    ) u_index_fifo (
        .clk       (clk),
        .rst_n     (reset_q),
        .test_mode (test_mode),
        .push      (stage_valid_q[3]),
        .push_data (beat_index),
        .pop       (index_pop),
        .head_data (index_head),
        .empty     (index_empty)
    );

    ldec_recon_fifo #(
        .WIDTH (72)
    ) u_pending_fifo (
        .clk       (clk),
        .rst_n     (reset_q),
        .test_mode (test_mode),
        .push      (stage_valid_q[3]),
        .push_data (beat_pending),
        .pop       (symbol_valid),
        .head_data (pending_head),
        .empty     ()
    );

    // ------------------------------------------------------------------------
    // Entropy interface
    // ------------------------------------------------------------------------

    ldec_recon_east u_east (
        .clk           (clk),
        .rst_n         (reset_q),
        .lat_space     (lat_space),
        .index_empty   (index_empty),
        .index_head    (index_head),
        .index_pop     (index_pop),
        .idx_valid     (idx_valid),
        .idx_sent      (idx_sent),
        .ent_idx_data  (ent_idx_data),
        .ent_sym_ready (ent_sym_ready),
        .sym_valid     (sym_valid),
        .sym_data      (sym_data),
        .symbol_valid  (symbol_valid),
        .symbol_data   (symbol_data)
    );

    // ------------------------------------------------------------------------
    // Sum and clamp
    // ------------------------------------------------------------------------

    // The pending value is already rounded, so the sum is q + value.
    for (genvar e = 0; e < 8; e++) begin : g_latent
        logic [9:0] total;

        assign total = {{2{symbol_data[8*e + 7]}}, symbol_data[8*e +: 8]} + {pending_head[e][8], pending_head[e]};

        always_comb begin
            if (!total[9] && (total[8:7] != 2'b00)) begin
                latent[e] = 8'h7f;
            end else if (total[9] && (total[8:7] != 2'b11)) begin
                latent[e] = 8'h80;
            end else begin
                latent[e] = total[7:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_q) begin
            sum_valid_q <= 1'b0;
        end else begin
            sum_valid_q <= symbol_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_data_q <= latent;
    end

    // ------------------------------------------------------------------------
    // Output register and credits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_q) begin
            rec_valid_q <= 1'b0;
            credit_q    <= 1'b0;
        end else begin
            rec_valid_q <= sum_valid_q;
            credit_q    <= symbol_valid;
        end
    end

    always_ff @(posedge clk) begin
        rec_data_q <= sum_data_q;
    end

    // rec_valid is not gated by rst_n. The path from the pin through the
    // unit reached the symbol writer's clock-gate enables across the die
    // (run R3), and every reader of rec_valid is held by its own reset.
    assign rec_valid = rec_valid_q;
    assign rec_data  = rec_data_q;
    assign rc_credit = credit_q;

endmodule
