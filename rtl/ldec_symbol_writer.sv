// ============================================================================
// ldec_symbol_writer.sv : slice-buffer writes and latents-out FIFO
// ============================================================================

module ldec_symbol_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         rec_valid,
    input  logic [63:0]  rec_data,

    output logic         wr_valid,
    output logic [2:0]   wr_sram,
    output logic [7:0]   wr_addr,
    output logic [127:0] wr_data,
    output logic [5:0]   rows_written,

    output logic         lat_valid,
    input  logic         lat_ready,
    output logic [255:0] lat_data,
    output logic         lat_space,
    output logic         tile_done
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
    end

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

    // ------------------------------------------------------------------------
    // Latents-out FIFO
    // ------------------------------------------------------------------------

    // Three assembly entries and the output register hold four beats
    logic [255:0] entry_q [3];
    logic [1:0]   write_entry_q;
    logic [1:0]   read_entry_q;
    logic [1:0]   complete_q;
    logic         out_valid_q;
    logic [9:0]   out_count_q;
    logic         space_q;

    logic         entry_done;
    logic         pop;
    logic         move;
    logic [1:0]   complete_d;
    logic         out_valid_d;
    logic [1:0]   fill_d;
    logic [4:0]   quarters_d;

    assign entry_done = rec_valid && (beat_q[1:0] == 2'd3);
    assign pop        = out_valid_q && lat_ready && rst_n;
    assign move       = (!out_valid_q || pop) && (complete_q != 2'd0);

    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
        for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
            logic        quarter_clk;
            logic [63:0] quarter_q;

            ldec_clock_gate u_quarter_gate (
                .clk       (clk),
                .enable    (rec_valid && (write_entry_q == entry[1:0]) && (beat_q[1:0] == quarter[1:0])),
                .test_mode (test_mode),
                .gated_clk (quarter_clk)
            );

            always_ff @(posedge quarter_clk) begin
                quarter_q <= rec_data;
            end

            assign entry_q[entry][quarter*64 +: 64] = quarter_q;
        end
    end

    logic out_clk;

    ldec_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (move),
        .test_mode (test_mode),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
        lat_data <= entry_q[read_entry_q];
    end

    assign complete_d  = complete_q + {1'b0, entry_done} - {1'b0, move};
    assign out_valid_d = move || (out_valid_q && !pop);
    assign fill_d      = rec_valid ? beat_q[1:0] + 2'd1 : beat_q[1:0];
    assign quarters_d  = {1'b0, complete_d, 2'b00} + {3'd0, fill_d} + {2'b00, out_valid_d, 2'b00};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_entry_q <= 2'd0;
            read_entry_q  <= 2'd0;
            complete_q    <= 2'd0;
            out_valid_q   <= 1'b0;
            out_count_q   <= 10'd0;
            space_q       <= 1'b0;
            tile_done     <= 1'b0;
        end else begin
            complete_q  <= complete_d;
            out_valid_q <= out_valid_d;
            space_q     <= (quarters_d <= 5'd8);
            tile_done   <= pop && (out_count_q == 10'd1023);
            if (entry_done) begin
                write_entry_q <= (write_entry_q == 2'd2) ? 2'd0 : write_entry_q + 2'd1;
            end
            if (move) begin
                read_entry_q <= (read_entry_q == 2'd2) ? 2'd0 : read_entry_q + 2'd1;
            end
            if (pop) begin
                out_count_q <= out_count_q + 10'd1;
            end
        end
    end

    assign lat_valid = out_valid_q;
    assign lat_space = space_q;

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(rec_valid && (complete_q == 2'd3)))
                else $error("latents-out FIFO overflow");
        end
    end
`endif

endmodule
