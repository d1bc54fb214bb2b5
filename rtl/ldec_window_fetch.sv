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
    logic [6:0] pair_q;
    logic       win_q;
    logic [1:0] win_full_q;

    // ------------------------------------------------------------------------
    // Channel pair of the next beat
    // ------------------------------------------------------------------------

    // Pair m holds channels 2m and 2m+1. Pairs 0 to 31 are the hyperprior,
    // then come 16 pairs for each earlier slice. Pairs from 32 + 16*s on are
    // padding (32 in slice 0, 64 and 65 in slice 2, 80 in slice 3), which
    // read nothing and send zeros.
    logic [5:0] latent_pair;
    logic [1:0] latent_slice;
    logic [4:0] source_row;
    logic       outside;
    logic       hyper;
    logic       padding;
    logic       row_written;
    logic [4:0] final_group;
    logic       last_group;

    assign latent_pair  = pair_q[5:0] - 6'd32;
    assign latent_slice = latent_pair[5:4];
    assign hyper        = (pair_q[6:5] == 2'b00);
    assign padding      = (pair_q[6:4] >= {1'b0, slice_q} + 3'd2);
    assign source_row   = {1'b0, row_q} + {3'd0, dy_q} - 5'd1;
    assign outside      = source_row[4];

    always_comb begin
        case (slice_q)
            2'd0:    final_group = 5'd10;
            2'd1:    final_group = 5'd15;
            2'd2:    final_group = 5'd21;
            default: final_group = 5'd26;
        endcase
    end

    assign last_group = (group_q == final_group);

    // Row r of slice s is complete once 64*(16*s + r + 1) symbol beats are written.
    // The count wraps every tile without a tile tag. This is safe because slice 0
    // of a tile cannot finish its head phases until the previous tile's symbols
    // have returned the credits, long before slice 1 reads the slice buffer.
    assign row_written = rows_written > {latent_slice, source_row[3:0]};

    assign fetch_valid  = active_q && !win_full_q[win_q] && (outside || hyper || padding || row_written);
    assign fetch_zero   = outside || padding;
    assign fetch_slice  = !hyper;
    assign fetch_win    = win_q;
    assign fetch_slot   = slot_q;

    // Even hyperprior pairs sit in H0/H1 and odd pairs in H2/H3
    always_comb begin
        if (hyper) begin
            fetch_source = {1'b0, pair_q[0]};
            fetch_addr   = {pair_q[4:1], source_row[3:0]};
        end else begin
            fetch_source = latent_slice;
            fetch_addr   = {latent_pair[3:0], source_row[3:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Window loop
    // ------------------------------------------------------------------------

    // A window is pairs 3g to 3g+2, read again for each kernel row
    logic beat_done;
    logic window_done;

    assign beat_done   = fetch_valid && fetch_accept;
    assign window_done = beat_done && (slot_q == 2'd2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            slice_q  <= 2'd0;
            row_q    <= 4'd0;
            block_q  <= 4'd0;
            group_q  <= 5'd0;
            dy_q     <= 2'd0;
            slot_q   <= 2'd0;
            pair_q   <= 7'd0;
            win_q    <= 1'b0;
        end else if (tile_start) begin
            active_q <= 1'b1;
            slice_q  <= 2'd0;
            row_q    <= 4'd0;
            block_q  <= 4'd0;
            group_q  <= 5'd0;
            dy_q     <= 2'd0;
            slot_q   <= 2'd0;
            pair_q   <= 7'd0;
        end else if (beat_done) begin
            slot_q <= slot_q + 2'd1;
            pair_q <= pair_q + 7'd1;
            if (window_done) begin
                slot_q <= 2'd0;
                pair_q <= pair_q - 7'd2;
                win_q  <= ~win_q;
                dy_q   <= dy_q + 2'd1;
                if (dy_q == 2'd2) begin
                    dy_q    <= 2'd0;
                    pair_q  <= pair_q + 7'd1;
                    group_q <= group_q + 5'd1;
                    if (last_group) begin
                        pair_q  <= 7'd0;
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

    // Last hyperprior window of the tile's last block, group 10 with pairs 30 and 31
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hyp_release <= 1'b0;
        end else begin
            hyp_release <= window_done && (slice_q == 2'd3) && (row_q == 4'd15) && (block_q == 4'd15)
                           && (group_q == 5'd10) && (dy_q == 2'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(tile_start && active_q))
                else $error("tile started while the window fetch is still active");
            assert (!(beat_done && !outside && !hyper && !padding && !row_written))
                else $error("slice-buffer read ahead of the scoreboard");
        end
    end

endmodule
