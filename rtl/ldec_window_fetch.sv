// ============================================================================
// ldec_window_fetch.sv : activation window schedule and scoreboard
// ============================================================================

module ldec_window_fetch (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        tile_start,
    input  logic [1:0]  win_release,
    output logic [1:0]  win_full,
    output logic        hyp_release,
    input  logic [5:0]  rows_written,

    output logic        fetch_valid,
    input  logic        fetch_accept,
    output logic        fetch_zero,
    output logic        fetch_slice,
    output logic [1:0]  fetch_source,
    output logic [7:0]  fetch_addr,
    output logic        fetch_win,
    output logic [1:0]  fetch_slot
);

    logic       active_q;
    logic [1:0] slice_q;
    logic [3:0] row_q;
    logic [3:0] block_q;
    logic [4:0] group_q;
    logic [1:0] dy_q;
    logic [1:0] slot_q;
    logic       win_q;
    logic [1:0] win_full_q;

    // ------------------------------------------------------------------------
    // Window source
    // ------------------------------------------------------------------------

    logic [3:0] latent_group;
    logic [4:0] source_row;
    logic       outside;
    logic       latent;
    logic       row_written;
    logic       last_group;

    assign latent_group = group_q[3:0] - 4'd8;
    assign latent       = group_q[4] || group_q[3];
    assign source_row   = {1'b0, row_q} + {3'd0, dy_q} - 5'd1;
    assign outside      = source_row[4];
    assign last_group   = (group_q == {1'b0, slice_q, 2'b11} + 5'd4);

    // Row r of slice s is complete once 64*(16*s + r + 1) symbol beats are written.
    // The count wraps every tile without a tile tag. This is safe because slice 0
    // of a tile cannot finish its head phases until the previous tile's symbols
    // have returned the credits, long before slice 1 reads the slice buffer.
    assign row_written = rows_written > {latent_group[3:2], source_row[3:0]};

    assign fetch_valid  = active_q && !win_full_q[win_q] && (outside || !latent || row_written);
    assign fetch_zero   = outside;
    assign fetch_slice  = latent;
    assign fetch_win    = win_q;
    assign fetch_slot   = slot_q;

    // Hyperprior pairs sit in H0/H1 for even slots and H2/H3 for odd slots
    always_comb begin
        if (latent) begin
            fetch_source = latent_group[3:2];
            fetch_addr   = {latent_group[1:0], slot_q, source_row[3:0]};
        end else begin
            fetch_source = {1'b0, slot_q[0]};
            fetch_addr   = {group_q[2:0], slot_q[1], source_row[3:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Window loop
    // ------------------------------------------------------------------------

    logic beat_done;
    logic window_done;

    assign beat_done   = fetch_valid && fetch_accept;
    assign window_done = beat_done && (slot_q == 2'd3);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            slice_q  <= 2'd0;
            row_q    <= 4'd0;
            block_q  <= 4'd0;
            group_q  <= 5'd0;
            dy_q     <= 2'd0;
            slot_q   <= 2'd0;
            win_q    <= 1'b0;
        end else if (tile_start) begin
            active_q <= 1'b1;
            slice_q  <= 2'd0;
            row_q    <= 4'd0;
            block_q  <= 4'd0;
            group_q  <= 5'd0;
            dy_q     <= 2'd0;
            slot_q   <= 2'd0;
        end else if (beat_done) begin
            slot_q <= slot_q + 2'd1;
            if (window_done) begin
                win_q <= ~win_q;
                dy_q  <= dy_q + 2'd1;
                if (dy_q == 2'd2) begin
                    dy_q    <= 2'd0;
                    group_q <= group_q + 5'd1;
                    if (last_group) begin
                        group_q <= 5'd0;
                        block_q <= block_q + 4'd1;
                        if (block_q == 4'd15) begin
                            row_q <= row_q + 4'd1;
                            if (row_q == 4'd15) begin
                                slice_q <= slice_q + 2'd1;
                                if (slice_q == 2'd3) begin
                                    active_q <= 1'b0;
                                end
                            end
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window state shared with the sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            win_full_q <= 2'b00;
        end else begin
            for (int w = 0; w < 2; w++) begin
                if (win_release[w]) begin
                    win_full_q[w] <= 1'b0;
                end else if (window_done && (win_q == w[0])) begin
                    win_full_q[w] <= 1'b1;
                end
            end
        end
    end

    assign win_full = win_full_q;

    // Last hyperprior window of the tile's last block
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hyp_release <= 1'b0;
        end else begin
            hyp_release <= window_done && (slice_q == 2'd3) && (row_q == 4'd15) && (block_q == 4'd15)
                           && (group_q == 5'd7) && (dy_q == 2'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(tile_start && active_q))
                else $error("tile started while the window fetch is still active");
            assert (!(beat_done && !outside && latent && !row_written))
                else $error("slice-buffer read ahead of the scoreboard");
        end
    end

endmodule
