// ============================================================================
// ldec_tb_monitor.sv : port reset rules and buffer write checks
// ============================================================================

module ldec_tb_monitor (
    input logic clk,
    input logic rst_n,
    input logic hyp_ready,
    input logic wgt_ready,
    input logic ent_idx_valid,
    input logic ent_sym_ready,
    input logic lat_valid
);

    import ldec_tb_pkg::*;

    // Controls, set by the test sequence
    bit      armed;             // judge the ports once the first reset has acted

    realtime period_ns;
    realtime last_edge_ns;
    int      edges_since_release;
    bit      hyp_ready_seen;
    bit      wgt_ready_seen;
    int      writes_checked;
    int      hyp_writes_checked;
    bit      reset_seen;

    function automatic logic [4:0] outputs();
        return {hyp_ready, wgt_ready, ent_idx_valid, ent_sym_ready, lat_valid};
    endfunction

    initial begin
        armed               = 1'b0;
        period_ns           = 0.0;
        last_edge_ns        = 0.0;
        edges_since_release = 1000;
        writes_checked      = 0;
        hyp_writes_checked  = 0;
        reset_seen          = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Valid and ready outputs during and after a core reset
    // ------------------------------------------------------------------------

    always @(negedge rst_n) begin
        #0.001;
        if (armed && outputs() != '0)
            fail($sformatf("valid/ready outputs %b (hyp_ready wgt_ready ent_idx_valid ent_sym_ready lat_valid) did not fall as rst_n was asserted",
                           outputs()));
    end

    always @(posedge clk) begin
        if (last_edge_ns > 0.0)
            period_ns = $realtime - last_edge_ns;
        last_edge_ns = $realtime;

        if (!rst_n) begin
            edges_since_release = 0;
            hyp_ready_seen      = 1'b0;
            wgt_ready_seen      = 1'b0;
        end else if (edges_since_release < 1000) begin
            edges_since_release++;
        end

        if (armed && !rst_n && outputs() != '0)
            fail($sformatf("valid/ready outputs %b (hyp_ready wgt_ready ent_idx_valid ent_sym_ready lat_valid) high at a clk edge while rst_n is asserted",
                           outputs()));
        // The two synchronizer stages and the edge reset register hold every
        // output low up to and including the third edge after the release
        if (armed && rst_n && edges_since_release <= 3 && outputs() != '0)
            fail($sformatf("valid/ready outputs %b (hyp_ready wgt_ready ent_idx_valid ent_sym_ready lat_valid) high at clk edge %0d after rst_n rose",
                           outputs(), edges_since_release));

        // Core ports are ready within 4 cycles of the release
        if (rst_n && edges_since_release <= 5) begin
            hyp_ready_seen |= hyp_ready;
            wgt_ready_seen |= wgt_ready;
            if (armed && edges_since_release == 5 && !(hyp_ready_seen && wgt_ready_seen))
                fail($sformatf("hyp_ready %b and wgt_ready %b not yet up 4 cycles after rst_n rose",
                               hyp_ready_seen, wgt_ready_seen));
        end

        check_writes();
    end

    // ------------------------------------------------------------------------
    // Buffer writes from the SRAM model log
    // ------------------------------------------------------------------------

    function automatic void check_hyp_write(ram_write_t entry);
        int           channel = 4 * (entry.addr / 16) + entry.ram;
        int           row     = entry.addr % 16;
        int           beat    = (hyp_loading_tile % case_tiles) * HYP_BEATS + 16 * (channel / 2) + row;
        logic [127:0] wanted  = hyp[beat][128 * (channel % 2) +: 128];
        if (entry.data !== wanted)
            fail($sformatf("hyperprior buffer H%0d address %0d (channel %0d row %0d of tile %0d): expected %h, got %h",
                           entry.ram, entry.addr, channel, row, hyp_loading_tile, wanted, entry.data));
        hyp_writes_checked++;
    endfunction

    function automatic void check_slice_write(ram_write_t entry);
        symbol_accept_t symbol;
        int             tile;
        int             rest;
        int             slice;
        int             row;
        int             channel;
        int             half;
        int             ram;
        int             addr;
        int             latency;
        logic [127:0]   wanted;

        if (symbols_accepted.size() == 0) begin
            fail($sformatf("slice buffer S%0d address %0d written with no symbol beat outstanding",
                           entry.ram - 4, entry.addr));
            return;
        end
        symbol  = symbols_accepted.pop_front();
        tile    = symbol.beat / ELEM_BEATS;
        rest    = symbol.beat % ELEM_BEATS;
        slice   = rest / 1024;
        row     = (rest / 64) % 16;
        channel = (rest / 2) % 32;
        half    = rest % 2;
        ram     = 4 + 2 * slice + channel % 2;
        addr    = (channel / 2) * 16 + row;
        wanted  = lat[((tile % case_tiles) * LAT_BEATS + 256 * slice + 16 * row + channel / 2) % (case_tiles * LAT_BEATS)]
                     [128 * (channel % 2) +: 128];
        latency = $rtoi((entry.time_ns - symbol.time_ns) / period_ns + 0.5) + 1;

        if (entry.ram != ram || entry.addr != addr)
            fail($sformatf("symbol beat %0d (slice %0d row %0d channel %0d half %0d) written to S%0d address %0d, expected S%0d address %0d",
                           symbol.beat, slice, row, channel, half, entry.ram - 4, entry.addr, ram - 4, addr));
        else if (entry.data[64 * half +: 64] !== wanted[64 * half +: 64])
            fail($sformatf("symbol beat %0d (slice %0d row %0d channel %0d half %0d) written as %h, expected %h",
                           symbol.beat, slice, row, channel, half, entry.data[64 * half +: 64], wanted[64 * half +: 64]));
        else if (half == 1 && entry.data[63:0] !== wanted[63:0])
            fail($sformatf("symbol beat %0d (slice %0d row %0d channel %0d) merged with %h, expected %h",
                           symbol.beat, slice, row, channel, entry.data[63:0], wanted[63:0]));
        if (latency > latency_max)
            latency_max = latency;
        if (latency > LATENCY_MAX)
            fail($sformatf("symbol beat %0d written %0d edges after its acceptance, limit %0d",
                           symbol.beat, latency, LATENCY_MAX));
        writes_checked++;
    endfunction

    // Writes made before the first core reset or during any core reset
    // belong to nothing and are dropped with the symbol beats still in flight
    function automatic void check_writes();
        if (!rst_n)
            reset_seen = 1'b1;
        if (!rst_n || !reset_seen) begin
            write_log.delete();
            symbols_accepted.delete();
            return;
        end
        while (write_log.size() > 0) begin
            ram_write_t entry = write_log.pop_front();
            if (entry.ram < 0)
                fail("an SRAM model could not tell its buffer from its instance name");
            else if (entry.ram < 4)
                check_hyp_write(entry);
            else
                check_slice_write(entry);
        end

        // A symbol beat still unwritten past the limit is reported once
        if (symbols_accepted.size() > 0
            && $realtime - symbols_accepted[0].time_ns > (LATENCY_MAX + 0.5) * period_ns) begin
            fail($sformatf("symbol beat %0d not written to the slice buffer within %0d edges of its acceptance",
                           symbols_accepted[0].beat, LATENCY_MAX));
            void'(symbols_accepted.pop_front());
        end
    endfunction

endmodule
