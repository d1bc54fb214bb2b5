// ============================================================================
// ldec_latents_out.sv : slice-buffer read-back and latents-out FIFO
// ============================================================================

module ldec_latents_out (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    // Symbol beats entering the merge register
    input  logic             rec_valid,
    input  logic [1:0]       rec_quarter,

    // Slice-buffer writes
    input  logic             wr_valid,
    input  logic [2:0]       wr_sram,
    input  logic             wr_high,

    // Read-back ports, even and odd channel SRAM of a pair
    output logic [1:0]       rd_valid,
    output logic [2*2-1:0]   rd_slice,
    output logic [2*8-1:0]   rd_addr,
    input  logic [8*128-1:0] sbuf_rdata,

    output logic             lat_valid,
    input  logic             lat_ready,
    output logic [255:0]     lat_data,
    output logic             lat_space,
    output logic             tile_done
);

    // Assertions are checked once a reset has been applied, since every
    // register may hold any value before it
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Read-back ports
    // ------------------------------------------------------------------------

    // Channel-rows 2p and 2p+1 of a row sit at the same address in S(2s) and
    // S(2s+1). Each port reads its SRAM in the first cycle without a symbol
    // write to it. Writes alternate between the two SRAMs every two beats,
    // so a channel-row is read at most two cycles after its second half.
    logic [1:0] capture_q;
    logic [1:0] capture_entry_q [2];
    logic [1:0] capture_slice_q [2];

    for (genvar parity = 0; parity < 2; parity++) begin : g_port
        logic [9:0] position_q;
        logic [1:0] rows_q;
        logic       row_written;
        logic       blocked;
        logic       read;

        assign row_written = wr_valid && wr_high && (wr_sram[0] == parity[0]);
        assign blocked     = wr_valid && (wr_sram == {position_q[9:8], parity[0]});
        assign read        = (rows_q != 2'd0) && !blocked;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                position_q             <= 10'd0;
                rows_q                 <= 2'd0;
                capture_q[parity]      <= 1'b0;
                capture_entry_q[parity] <= 2'd0;
            end else begin
                rows_q            <= rows_q + {1'b0, row_written} - {1'b0, read};
                capture_q[parity] <= read;
                if (read) begin
                    position_q <= position_q + 10'd1;
                end
                if (capture_q[parity]) begin
                    capture_entry_q[parity] <= (capture_entry_q[parity] == 2'd2) ? 2'd0 : capture_entry_q[parity] + 2'd1;
                end
            end
        end

        always_ff @(posedge clk) begin
            capture_slice_q[parity] <= position_q[9:8];
        end

        // Position: slice, row, channel pair
        assign rd_valid[parity]           = read;
        assign rd_slice[parity*2 +: 2]    = position_q[9:8];
        assign rd_addr[parity*8 +: 8]     = {position_q[3:0], position_q[7:4]};

        always_ff @(posedge clk) begin
            if (rst_n && checks_armed) begin
                assert (!(row_written && (rows_q == 2'd3)))
                    else $error("read-back port %0d overflow", parity);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assembly entries
    // ------------------------------------------------------------------------

    // Three entries and the output register hold the four FIFO beats. The
    // even half of a pair is always captured before the odd half.
    logic [255:0] entry_q [3];

    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
        for (genvar parity = 0; parity < 2; parity++) begin : g_half
            logic         half_clk;
            logic [127:0] half_q;

            ldec_clock_gate u_half_gate (
                .clk       (clk),
                .enable    (capture_q[parity] && (capture_entry_q[parity] == entry[1:0])),
                .test_mode (test_mode),
                .gated_clk (half_clk)
            );

            always_ff @(posedge half_clk) begin
                half_q <= sbuf_rdata[{capture_slice_q[parity], parity[0]}*128 +: 128];
            end

            assign entry_q[entry][parity*128 +: 128] = half_q;
        end
    end

    // ------------------------------------------------------------------------
    // Output register and space
    // ------------------------------------------------------------------------

    // A pair holds its beat of space from its first symbol beat until it
    // leaves, so pairs still being written or read back are counted
    logic [1:0] held_q;
    logic [1:0] complete_q;
    logic [1:0] read_entry_q;
    logic       out_valid_q;
    logic [9:0] out_count_q;
    logic       space_q;

    logic       pair_done;
    logic       pop;
    logic       move;
    logic [1:0] held_d;
    logic [1:0] complete_d;
    logic       out_valid_d;
    logic [1:0] fill_d;
    logic [4:0] quarters_d;

    assign pair_done = rec_valid && (rec_quarter == 2'd3);
    assign pop       = out_valid_q && lat_ready && rst_n;
    assign move      = (!out_valid_q || pop) && (complete_q != 2'd0);

    // The gate opens whenever a complete beat waits, which covers every move.
    // lat_ready only selects the register's input, because it arrives late
    // and the gate's enable is due early.
    logic out_clk;

    ldec_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (complete_q != 2'd0),
        .test_mode (test_mode),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (move) begin
            lat_data <= entry_q[read_entry_q];
        end
    end

    assign held_d      = held_q + {1'b0, pair_done} - {1'b0, move};
    assign complete_d  = complete_q + {1'b0, capture_q[1]} - {1'b0, move};
    assign out_valid_d = move || (out_valid_q && !pop);
    assign fill_d      = rec_valid ? rec_quarter + 2'd1 : rec_quarter;
    assign quarters_d  = {1'b0, held_d, 2'b00} + {3'd0, fill_d} + {2'b00, out_valid_d, 2'b00};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_q       <= 2'd0;
            complete_q   <= 2'd0;
            read_entry_q <= 2'd0;
            out_valid_q  <= 1'b0;
            out_count_q  <= 10'd0;
            space_q      <= 1'b0;
            tile_done    <= 1'b0;
        end else begin
            held_q      <= held_d;
            complete_q  <= complete_d;
            out_valid_q <= out_valid_d;
            space_q     <= (quarters_d <= 5'd8);
            tile_done   <= pop && (out_count_q == 10'd1023);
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

    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(pair_done && (held_q == 2'd3) && !move))
                else $error("latents-out FIFO overflow");
            assert (!(capture_q[1] && !capture_q[0] && (capture_entry_q[0] == capture_entry_q[1])))
                else $error("odd half of a latents pair read back before the even half");
            assert (!(capture_q[1] && (complete_q == held_q) && !move))
                else $error("latents pair read back before its symbols were counted");
        end
    end

endmodule
