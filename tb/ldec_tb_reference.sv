// ============================================================================
// ldec_tb_reference.sv : slice-0 heads, indices and latents from the case
// ============================================================================

package ldec_tb_reference;

    import ldec_tb_pkg::*;

    localparam int ROWS = 8;

    // Head sums of slice 0 of the case's first tile, before requantization
    int head_sum [ROWS][96][16];

    localparam int KNOT [9] = '{0, 59, 97, 116, 123, 126, 127, 128, 128};

    // Loop bounds are variables, because Verilator unrolls loops of
    // constant bounds and would multiply the nested ones out
    int channels  = 64;
    int outputs   = 96;
    int positions = 16;
    int rows      = ROWS;

    // ------------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------------

    function automatic longint wrap24(longint value);
        longint low = value & 64'hFF_FFFF;
        return (low >= 64'sh80_0000) ? low - 64'sh100_0000 : low;
    endfunction

    function automatic longint rq(longint value, logic [31:0] word);
        longint multiplier = longint'(word[15:0]);
        int     shift      = int'(word[20:16]);
        longint round      = (shift > 0) ? (64'sd1 <<< (shift - 1)) : 64'sd0;
        return (value * multiplier + round) >>> shift;
    endfunction

    function automatic int saturate(longint value, int low, int high);
        if (value < low)
            return low;
        if (value > high)
            return high;
        return int'(value);
    endfunction

    function automatic int byte_value(logic [7:0] value);
        return int'(signed'(value));
    endfunction

    // ------------------------------------------------------------------------
    // Convolution and heads
    // ------------------------------------------------------------------------

    // Rows -1 and ROWS are the zero padding and the row below the last one
    function automatic void compute_heads();
        int          activation [64][ROWS + 2][16];
        int          hidden     [64][ROWS][16];
        int          weight     [64][3][3];
        longint      sum;
        logic [31:0] word;

        for (int c = 0; c < channels; c++)
            for (int r = -1; r <= rows; r++)
                for (int x = 0; x < positions; x++)
                    activation[c][r + 1][x] = (r < 0 || r > 15) ? 0
                        : byte_value(hyp[16 * (c / 2) + r][128 * (c % 2) + 8 * x +: 8]);

        for (int n = 0; n < channels; n++) begin
            word = conv_rq[n];
            for (int c = 0; c < channels; c++)
                for (int dy = 0; dy < 3; dy++)
                    for (int dx = 0; dx < 3; dx++)
                        weight[c][dy][dx] = byte_value(conv_w[((n * 64 + c) * 3 + dy) * 3 + dx]);
            for (int y = 0; y < rows; y++)
                for (int x = 0; x < positions; x++) begin
                    sum = longint'(signed'(conv_b[n]));
                    for (int c = 0; c < channels; c++)
                        for (int dy = 0; dy < 3; dy++)
                            for (int dx = 0; dx < 3; dx++)
                                if (x + dx >= 1 && x + dx <= 16)
                                    sum += weight[c][dy][dx] * activation[c][y + dy][x + dx - 1];
                    hidden[n][y][x] = saturate(rq(wrap24(sum), word), 0, 127);
                end
        end

        for (int o = 0; o < outputs; o++)
            for (int y = 0; y < rows; y++)
                for (int x = 0; x < positions; x++) begin
                    sum = longint'(signed'(head_b[o]));
                    for (int n = 0; n < channels; n++)
                        sum += byte_value(head_w[64 * o + n]) * hidden[n][y][x];
                    head_sum[y][o][x] = int'(wrap24(sum));
                end
    endfunction

    // ------------------------------------------------------------------------
    // Elements of index beat n
    // ------------------------------------------------------------------------

    // Head output t of the channel of index beat n, element e
    function automatic int head_value(int n, int e, int t, logic [31:0] word);
        int row      = n / 64;
        int channel  = (n / 2) % 32;
        int position = 8 * (n % 2) + e;
        return saturate(rq(head_sum[row][3 * channel + t][position], word), -32768, 32767);
    endfunction

    function automatic int scale_index(int scale, logic [15:0] entries [64]);
        int above = 0;
        for (int i = 0; i < 63; i++)
            if (scale > int'(entries[i]))
                above++;
        return above;
    endfunction

    function automatic int correction(int lrp);
        int size = (lrp < 0) ? -lrp : lrp;
        int k    = size >> 7;
        int c    = (size >= 1024) ? 128 : KNOT[k] + (((KNOT[k + 1] - KNOT[k]) * (size & 127) + 64) >> 7);
        return (lrp < 0) ? -c : c;
    endfunction

    function automatic int pending_value(int mean, int lrp);
        return saturate(16 * longint'(mean) + correction(lrp), -131072, 131071);
    endfunction

    function automatic int latent(int symbol, int mean, int lrp);
        return saturate((256 * symbol + pending_value(mean, lrp) + 128) >>> 8, -128, 127);
    endfunction

    function automatic logic [47:0] index_beat(int n, logic [15:0] entries [64], logic [31:0] scale_word);
        logic [47:0] beat;
        for (int e = 0; e < 8; e++)
            beat[6 * e +: 6] = 6'(scale_index(head_value(n, e, 1, scale_word), entries));
        return beat;
    endfunction

    function automatic logic [63:0] latent_beat(int n, logic [31:0] mean_word, logic [31:0] lrp_word);
        logic [63:0] beat;
        for (int e = 0; e < 8; e++)
            beat[8 * e +: 8] = 8'(latent(byte_value(sym[n][8 * e +: 8]), head_value(n, e, 0, mean_word),
                                         head_value(n, e, 2, lrp_word)));
        return beat;
    endfunction

    // Elements of index beat n whose pending value (m + 128) >>> 8 leaves
    // -256..255, which the reconstruction unit saturates
    function automatic int saturated_pendings(int n, logic [31:0] mean_word, logic [31:0] lrp_word);
        int count = 0;
        for (int e = 0; e < 8; e++) begin
            int rounded = (pending_value(head_value(n, e, 0, mean_word), head_value(n, e, 2, lrp_word)) + 128) >>> 8;
            if (rounded > 255 || rounded < -256)
                count++;
        end
        return count;
    endfunction

    // Bits of index beat n within its latents beat
    function automatic int latent_word(int n);
        return 16 * (n / 64) + ((n / 2) % 32) / 2;
    endfunction

    function automatic int latent_bit(int n);
        return 128 * (((n / 2) % 32) % 2) + 64 * (n % 2);
    endfunction

    // ------------------------------------------------------------------------
    // Expected data
    // ------------------------------------------------------------------------

    // Index and latents words of rows 0 to ROWS-1 where the reference
    // disagrees with the case, for the registers as the case sets them
    function automatic int case_mismatches();
        int mismatches = 0;
        for (int n = 0; n < 64 * ROWS; n++) begin
            if (index_beat(n, scale_table, headrq[1]) !== idx[n])
                mismatches++;
            if (latent_beat(n, headrq[0], headrq[2]) !== lat[latent_word(n)][latent_bit(n) +: 64])
                mismatches++;
        end
        return mismatches;
    endfunction

    // Index and latents of beats first to the last computed one, for the
    // given scale table and slice-0 head registers
    function automatic void expect_from(int first, logic [15:0] entries [64], logic [31:0] mean_word,
                                        logic [31:0] scale_word, logic [31:0] lrp_word);
        for (int n = first; n < 64 * ROWS; n++) begin
            idx[n]                                   = index_beat(n, entries, scale_word);
            lat[latent_word(n)][latent_bit(n) +: 64] = latent_beat(n, mean_word, lrp_word);
        end
    endfunction

endpackage
