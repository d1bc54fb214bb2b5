// ============================================================================
// ldec_symbol_writer.sv : symbol merge, slice-buffer writes and scoreboard
// ============================================================================

module ldec_symbol_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         rec_valid,
    input  logic [63:0]  rec_data,
    output logic [1:0]   rec_quarter,

    output logic         wr_valid,
    output logic [2:0]   wr_sram,
    output logic [7:0]   wr_addr,
    output logic         wr_high,
    output logic [127:0] wr_data,
    output logic [5:0]   rows_written
);

    // ------------------------------------------------------------------------
    // Beat position
    // ------------------------------------------------------------------------

    // Beat k of a tile: slice k[11:10], row k[9:6], channel k[5:1], half k[0]
    logic [11:0] beat_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_q <= 12'd0;
        end else if (rec_valid) begin
            beat_q <= beat_q + 12'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Merge register
    // ------------------------------------------------------------------------

    // Every beat writes the whole word, the low half's write carries a stale
    // upper half that the high half's write replaces
    logic merge_low_clk;
    logic merge_high_clk;

    ldec_clock_gate u_merge_low_gate (
        .clk       (clk),
        .enable    (rec_valid && !beat_q[0]),
        .test_mode (test_mode),
        .gated_clk (merge_low_clk)
    );

    ldec_clock_gate u_merge_high_gate (
        .clk       (clk),
        .enable    (rec_valid && beat_q[0]),
        .test_mode (test_mode),
        .gated_clk (merge_high_clk)
    );

    logic [63:0] merge_low_q;
    logic [63:0] merge_high_q;

    always_ff @(posedge merge_low_clk) begin
        merge_low_q <= rec_data;
    end

    always_ff @(posedge merge_high_clk) begin
        merge_high_q <= rec_data;
    end

    assign wr_data = {merge_high_q, merge_low_q};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= rec_valid;
        end
    end

    always_ff @(posedge clk) begin
        wr_sram <= {beat_q[11:10], beat_q[1]};
        wr_addr <= {beat_q[5:2], beat_q[9:6]};
        wr_high <= beat_q[0];
    end

    assign rec_quarter = beat_q[1:0];

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    logic [11:0] written_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written_q <= 12'd0;
        end else if (wr_valid) begin
            written_q <= written_q + 12'd1;
        end
    end

    assign rows_written = written_q[11:6];

endmodule
