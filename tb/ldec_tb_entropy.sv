// ============================================================================
// ldec_tb_entropy.sv : entropy decoder model and index checker
// ============================================================================

module ldec_tb_entropy (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ent_idx_valid,
    output logic        ent_idx_ready,
    input  logic [47:0] ent_idx_data,
    output logic        ent_sym_valid,
    input  logic        ent_sym_ready,
    output logic [63:0] ent_sym_data
);

    import ldec_tb_pkg::*;

    // Symbol return modes
    localparam int FAST   = 0;  // in the cycle after the index beat
    localparam int RANDOM = 1;  // after a random wait
    localparam int SLOW   = 2;  // held until 16 are outstanding or indices stop
    localparam int BURST  = 3;  // as SLOW, then all outstanding back to back
    localparam int HOLD   = 4;  // never returned
    localparam int IDLE_STOP = 80;   // over two channels of index beats

    // Controls, set by the test sequence
    int mode;
    int idx_stall_pct;
    int sym_stall_pct;
    bit slice_hold;
    bit [63:0] idx_hold_rows;   // bit 16*s+r holds ent_idx_ready low at that row's first index beat
    int idx_hold_cycles;
    int lat_holds;              // bursts that also hold lat_ready low
    int lat_hold_cycles;
    bit stray;                  // offer a symbol beat with no index outstanding
    int idx_limit;              // index beats to accept before a planned reset

    // State
    int          next_index;
    int          returned;
    int          pending [$];
    int          cycle;
    int          idle;
    bit          burst;
    int          bursts;
    int          hold_left;
    int          held_row;
    int          hold_slice;
    int          hold_armed_cycle;
    realtime     hold_armed_ns;
    bit          hold_released;
    int          outstanding_max;
    int          holds_by_read;
    int          holds_by_time;
    bit          stray_offered;
    logic        offered;
    logic [47:0] offered_data;
    bit          reset_seen;

    function automatic string describe(int number);
        int tile = number / ELEM_BEATS;
        int rest = number % ELEM_BEATS;
        return $sformatf("beat %0d (tile %0d slice %0d row %0d channel %0d positions %0d-%0d)",
                         number, tile, rest / 1024, (rest / 64) % 16, (rest / 2) % 32,
                         8 * (rest % 2), 8 * (rest % 2) + 7);
    endfunction

    // Tiles past the end of the case repeat its data
    function automatic logic [47:0] expected_index(int number);
        return idx[number % (case_tiles * ELEM_BEATS)];
    endfunction

    function automatic logic [63:0] symbol(int number);
        return sym[number % (case_tiles * ELEM_BEATS)];
    endfunction

    // The last 16 symbol beats of a slice wait for the next slice's first read
    function automatic bit held_at_slice_end(int number);
        int rest = number % 1024;
        if (!slice_hold || rest < 1008)
            return 1'b0;
        if (hold_slice != (number % ELEM_BEATS) / 1024 || hold_armed_cycle < 0)
            return 1'b1;
        return !hold_released;
    endfunction

    function automatic bit may_return();
        case (mode)
            FAST:    return 1'b1;
            RANDOM:  return $urandom_range(99) >= sym_stall_pct;
            SLOW:    return pending.size() >= MAX_PENDING || idle >= IDLE_STOP;
            BURST:   return burst || pending.size() >= MAX_PENDING || idle >= IDLE_STOP;
            default: return 1'b0;
        endcase
    endfunction

    function automatic void restart();
        pending.delete();
        next_index       = 0;
        returned         = 0;
        idle             = 0;
        burst            = 1'b0;
        hold_left        = 0;
        held_row         = -1;
        hold_slice       = -1;
        hold_armed_cycle = -1;
        hold_released    = 1'b0;
    endfunction

    initial begin
        ent_idx_ready   = 1'b0;
        ent_sym_valid   = 1'b0;
        ent_sym_data    = '0;
        mode            = FAST;
        idx_stall_pct   = 0;
        sym_stall_pct   = 0;
        slice_hold      = 1'b0;
        idx_hold_rows   = 0;
        idx_hold_cycles = 300;
        lat_holds       = 0;
        lat_hold_cycles = 1000;
        stray           = 1'b0;
        idx_limit       = 1 << 30;
        stray_offered   = 1'b0;
        cycle           = 0;
        bursts          = 0;
        outstanding_max = 0;
        holds_by_read   = 0;
        holds_by_time   = 0;
        offered         = 1'b0;
        reset_seen      = 1'b0;
        restart();
    end

    // A core reset also resets the entropy decoder, which stays idle until
    // the first one because the port is undefined before it
    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            reset_seen = 1'b1;
            ent_idx_ready <= 1'b0;
            ent_sym_valid <= 1'b0;
            offered       <= 1'b0;
            stray_offered = 1'b0;
            restart();
        end else if (reset_seen) begin
            bit             sym_taken;
            bit             idx_taken;
            symbol_accept_t accepted;

            // Index beats
            if (offered && !(ent_idx_valid && ent_idx_data == offered_data))
                fail($sformatf("ent_idx_valid or ent_idx_data changed before the transfer of index %s",
                               describe(next_index)));
            idx_taken = ent_idx_valid && ent_idx_ready;
            if (idx_taken) begin
                if (ent_idx_data !== expected_index(next_index))
                    fail($sformatf("index %s: expected %h, got %h", describe(next_index),
                                   expected_index(next_index), ent_idx_data));
                pending.push_back(next_index);
                if (pending.size() > MAX_PENDING)
                    fail($sformatf("%0d index beats outstanding after index %s", pending.size(),
                                   describe(next_index)));
                if (pending.size() > outstanding_max)
                    outstanding_max = pending.size();
                if (slice_hold && next_index % 1024 == 1023) begin
                    hold_slice       = (next_index % ELEM_BEATS) / 1024;
                    hold_armed_cycle = cycle;
                    hold_armed_ns    = $realtime;
                    hold_released    = 1'b0;
                end
                next_index++;
            end
            offered      <= ent_idx_valid && !ent_idx_ready;
            offered_data <= ent_idx_data;
            idle = ent_idx_valid ? 0 : idle + 1;

            // Symbol beats
            sym_taken = ent_sym_valid && ent_sym_ready;
            if (sym_taken && stray_offered) begin
                fail("a symbol beat offered with no index beat outstanding was accepted");
                stray_offered = 1'b0;
            end else if (sym_taken) begin
                accepted.time_ns = $realtime;
                accepted.beat    = pending[0];
                symbols_accepted.push_back(accepted);
                void'(pending.pop_front());
                returned++;
            end
            if (pending.size() == 0)
                burst = 1'b0;

            // Release of the held slice end: the next slice's first read of
            // this slice's SRAMs, or after 2,000 cycles where none comes
            if (hold_armed_cycle >= 0 && !hold_released) begin
                if (hold_slice < 3 && (last_read_ns[4 + 2 * hold_slice] > hold_armed_ns
                                       || last_read_ns[5 + 2 * hold_slice] > hold_armed_ns)) begin
                    hold_released = 1'b1;
                    holds_by_read++;
                end else if (cycle - hold_armed_cycle >= (hold_slice < 3 ? 2000 : 300)) begin
                    hold_released = 1'b1;
                    holds_by_time++;
                end
            end

            if (stray_offered && idx_taken) begin
                ent_sym_valid <= 1'b0;
                stray_offered = 1'b0;
            end else if (stray_offered || (ent_sym_valid && !ent_sym_ready)) begin
                ent_sym_valid <= 1'b1;
            end else if (stray && pending.size() == 0) begin
                ent_sym_valid <= 1'b1;
                ent_sym_data  <= 64'h8181_8181_8181_8181;
                stray_offered = 1'b1;
                stray         = 1'b0;
            end else if (pending.size() > 0 && !held_at_slice_end(pending[0]) && may_return()) begin
                if (mode == BURST && !burst) begin
                    burst = 1'b1;
                    bursts++;
                    if (lat_holds > 0) begin
                        lat_holds--;
                        lat_hold_request = lat_hold_cycles;
                    end
                end
                ent_sym_valid <= 1'b1;
                ent_sym_data  <= symbol(pending[0]);
            end else begin
                ent_sym_valid <= 1'b0;
            end

            // Index ready, held low from the first index beat of chosen rows.
            // The hold counts from that beat's offer, not from the transfer
            // of the beat before it.
            if (hold_left > 0) begin
                hold_left--;
                ent_idx_ready <= 1'b0;
            end else if (next_index % 64 == 0 && held_row != next_index / 64
                         && idx_hold_rows[(next_index % ELEM_BEATS) / 64]) begin
                if (ent_idx_valid && !idx_taken) begin
                    held_row  = next_index / 64;
                    hold_left = idx_hold_cycles - 1;
                end
                ent_idx_ready <= 1'b0;
            end else begin
                ent_idx_ready <= $urandom_range(99) >= idx_stall_pct && next_index < idx_limit;
            end
        end
    end

endmodule
