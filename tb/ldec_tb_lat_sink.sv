// ============================================================================
// ldec_tb_lat_sink.sv : latents consumer and checker
// ============================================================================

module ldec_tb_lat_sink (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         lat_valid,
    output logic         lat_ready,
    input  logic [255:0] lat_data
);

    import ldec_tb_pkg::*;

    // Controls, set by the test sequence
    int stall_pct;

    int           beat;
    int           cycle;
    int           hold_until;
    realtime      last_beat_ns [MAX_TILES * 2];
    logic         offered;
    logic [255:0] offered_data;
    bit           reset_seen;

    // Tiles past the end of the case repeat its data
    function automatic logic [255:0] expected(int number);
        return lat[number % (case_tiles * LAT_BEATS)];
    endfunction

    function automatic string describe(int number);
        int tile = number / LAT_BEATS;
        int rest = number % LAT_BEATS;
        return $sformatf("latents beat %0d (tile %0d slice %0d row %0d pair %0d)",
                         number, tile, rest / 256, (rest / 16) % 16, rest % 16);
    endfunction

    initial begin
        lat_ready    = 1'b0;
        stall_pct    = 0;
        beat         = 0;
        cycle        = 0;
        hold_until   = 0;
        offered      = 1'b0;
        reset_seen   = 1'b0;
    end

    // A core reset also resets the latents consumer, which stays idle until
    // the first one because the port is undefined before it
    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            reset_seen = 1'b1;
            lat_ready <= 1'b0;
            offered   <= 1'b0;
            beat      = 0;
        end else if (reset_seen) begin
            if (offered && !(lat_valid && lat_data == offered_data))
                fail($sformatf("lat_valid or lat_data changed before the transfer of %s", describe(beat)));
            if (lat_valid && lat_ready) begin
                if (lat_data !== expected(beat))
                    fail($sformatf("%s: expected %h, got %h", describe(beat), expected(beat), lat_data));
                if (beat % LAT_BEATS == LAT_BEATS - 1)
                    last_beat_ns[beat / LAT_BEATS] = $realtime;
                beat++;
            end
            offered      <= lat_valid && !lat_ready;
            offered_data <= lat_data;
            if (lat_hold_request > 0) begin
                hold_until       = cycle + lat_hold_request;
                lat_hold_request = 0;
            end
            lat_ready <= cycle >= hold_until && $urandom_range(99) >= stall_pct;
        end
    end

endmodule
