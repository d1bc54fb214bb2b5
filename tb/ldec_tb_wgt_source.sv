// ============================================================================
// ldec_tb_wgt_source.sv : weight stream source in specification order
// ============================================================================

module ldec_tb_wgt_source (
    input  logic         clk,
    input  logic         rst_n,
    output logic         wgt_valid,
    input  logic         wgt_ready,
    output logic [127:0] wgt_data
);

    import ldec_tb_pkg::*;

    // Controls, set by the test sequence
    bit active;
    int tiles;
    int stall_pct;

    // Position in the stream
    int tile;
    int slice;
    int row;
    int block;
    int beat;
    int accepted;

    // ------------------------------------------------------------------------
    // Beat contents (design specification, section 4.4)
    // ------------------------------------------------------------------------

    function automatic logic [63:0] conv_word(int s, int lane, int j, int word);
        int           n   = 16 * lane + j;
        int           cin = input_channels(s);
        logic [63:0]  value = '0;

        // Padding channels and the padding word stay 0
        if (word == 0) begin
            value[23:0] = conv_b[64 * s + n];
        end else if (word == 1) begin
            value[20:0] = conv_rq[64 * s + n][20:0];
        end else if (word < 9 * channel_groups(s) + 2) begin
            int g  = (word - 2) / 9;
            int dy = ((word - 2) % 9) / 3;
            int dx = (word - 2) % 3;
            for (int k = 0; k < LANE_CIN; k++) begin
                int ci = LANE_CIN * g + k;
                if (ci < cin)
                    value[8 * k +: 8] = conv_w[conv_w_base(s) + ((n * cin + ci) * 3 + dy) * 3 + dx];
            end
        end
        return value;
    endfunction

    function automatic logic [63:0] head_word(int s, int lane, int word);
        logic [63:0] value = '0;
        if (word < 192) begin
            int o = word / 2;
            int h = word % 2;
            for (int k = 0; k < 8; k++)
                value[8 * k +: 8] = head_w[6144 * s + 64 * o + 16 * lane + 8 * h + k];
        end else begin
            value[23:0] = head_b[96 * s + 4 * (word - 192) + lane];
        end
        return value;
    endfunction

    function automatic int block_beats(int s, int j);
        return (j == 16) ? 432 : 2 * conv_block_words(s);
    endfunction

    function automatic logic [127:0] beat_data(int s, int j, int i);
        int lane = i % 4;
        int word = 2 * (i / 4);
        if (j == 16)
            return {head_word(s, lane, word + 1), head_word(s, lane, word)};
        return {conv_word(s, lane, j, word + 1), conv_word(s, lane, j, word)};
    endfunction

    function automatic bit finished();
        return tile >= tiles;
    endfunction

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    function automatic void advance();
        beat++;
        if (beat == block_beats(slice, block)) begin
            beat = 0;
            block++;
            if (block == 17) begin
                block = 0;
                row++;
                if (row == 16) begin
                    row = 0;
                    slice++;
                    if (slice == 4) begin
                        slice = 0;
                        tile++;
                    end
                end
            end
        end
    endfunction

    function automatic void restart();
        tile  = 0;
        slice = 0;
        row   = 0;
        block = 0;
        beat  = 0;
    endfunction

    initial begin
        wgt_valid = 1'b0;
        wgt_data  = '0;
        active    = 1'b0;
        tiles     = 0;
        stall_pct = 0;
        accepted  = 0;
        restart();
    end

    // A core reset also resets the weight DMA, so the stream starts again
    always @(posedge clk) begin
        if (!rst_n) begin
            wgt_valid <= 1'b0;
            restart();
        end else begin
            if (wgt_valid && wgt_ready) begin
                accepted++;
                advance();
            end
            if (wgt_valid && !wgt_ready) begin
                wgt_valid <= 1'b1;
            end else if (active && !finished() && $urandom_range(99) >= stall_pct) begin
                wgt_valid <= 1'b1;
                wgt_data  <= beat_data(slice, block, beat);
            end else begin
                wgt_valid <= 1'b0;
            end
        end
    end

endmodule
