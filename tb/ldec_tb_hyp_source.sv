// ============================================================================
// ldec_tb_hyp_source.sv : hyperprior stream source
// ============================================================================

module ldec_tb_hyp_source (
    input  logic         clk,
    input  logic         rst_n,
    output logic         hyp_valid,
    input  logic         hyp_ready,
    output logic [255:0] hyp_data
);

    import ldec_tb_pkg::*;

    // Controls, set by the test sequence
    bit active;
    int tiles;
    int stall_pct;

    // Beat number in the stream, tiles concatenated
    int      beat;
    int      accepted;
    realtime first_beat_ns [MAX_TILES * 2];

    // Tiles past the end of the case repeat its data
    function automatic logic [255:0] beat_data(int number);
        return hyp[number % (case_tiles * HYP_BEATS)];
    endfunction

    initial begin
        hyp_valid    = 1'b0;
        hyp_data     = '0;
        active       = 1'b0;
        tiles        = 0;
        stall_pct    = 0;
        beat         = 0;
        accepted     = 0;
    end

    // A core reset also resets the hyperprior source
    always @(posedge clk) begin
        if (!rst_n) begin
            hyp_valid <= 1'b0;
            beat      = 0;
        end else begin
            if (hyp_valid && hyp_ready) begin
                hyp_loading_tile = beat / HYP_BEATS;
                if (beat % HYP_BEATS == 0)
                    first_beat_ns[hyp_loading_tile] = $realtime;
                accepted++;
                beat++;
            end
            if (hyp_valid && !hyp_ready) begin
                hyp_valid <= 1'b1;
            end else if (active && beat < tiles * HYP_BEATS && $urandom_range(99) >= stall_pct) begin
                hyp_valid <= 1'b1;
                hyp_data  <= beat_data(beat);
            end else begin
                hyp_valid <= 1'b0;
            end
        end
    end

endmodule
