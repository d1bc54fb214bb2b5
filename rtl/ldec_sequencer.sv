// ============================================================================
// ldec_sequencer.sv : tile loop and lane command generation
// ============================================================================

module ldec_sequencer #(
    parameter int CMD_BITS = 27
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  ctrl_enable,
    input  logic                  hyp_full,
    output logic                  tile_start,
    input  logic                  tile_done,
    output logic                  status_busy,
    output logic [15:0]           status_tiles_done,

    input  logic [1:0]            bank_full,
    output logic [1:0]            bank_release,
    input  logic [1:0]            win_full,
    output logic [1:0]            win_release,
    input  logic                  credit_return,

    output logic [4*CMD_BITS-1:0] lane_cmd,
    output logic [3:0]            lane_head_bias_en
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
    // Command fields
    // ------------------------------------------------------------------------

    localparam logic [2:0] DEST_NONE      = 3'd0;
    localparam logic [2:0] DEST_CONV_WGT  = 3'd1;
    localparam logic [2:0] DEST_CONV_BIAS = 3'd2;
    localparam logic [2:0] DEST_CONV_RQ   = 3'd3;
    localparam logic [2:0] DEST_HEAD_LO   = 3'd4;
    localparam logic [2:0] DEST_HEAD_HI   = 3'd5;
    localparam logic [2:0] DEST_HEAD_BIAS = 3'd6;

    // The head reads start 30 cycles after the last convolution step, so the
    // first head step comes 33 cycles after it and finds the hidden store written
    localparam logic [5:0] HEAD_GAP = 6'd28;

    typedef enum logic [2:0] {
        IDLE,
        CONV_HDR,
        CONV_RUN,
        HEAD_WAIT,
        HEAD_PRE,
        HEAD_RUN
    } state_t;

    state_t state_q;
    state_t state_d;

    logic [1:0] slice_q;
    logic [3:0] row_q;
    logic [3:0] block_q;
    logic [4:0] group_q;
    logic [1:0] dy_q;
    logic [1:0] quad_q;
    logic [1:0] dx_q;
    logic       hdr_q;
    logic       win_q;
    logic       bank_q;
    logic [7:0] wbase_q;
    logic [6:0] output_q;
    logic [1:0] head_kind_q;
    logic [1:0] head_step_q;
    logic [5:0] gap_q;
    logic [1:0] pre_q;
    logic [4:0] credits_q;

    logic [1:0] slice_d;
    logic [3:0] row_d;
    logic [3:0] block_d;
    logic [4:0] group_d;
    logic [1:0] dy_d;
    logic [1:0] quad_d;
    logic [1:0] dx_d;
    logic       hdr_d;
    logic       win_d;
    logic       bank_d;
    logic [7:0] wbase_d;
    logic [6:0] output_d;
    logic [1:0] head_kind_d;
    logic [1:0] head_step_d;
    logic [5:0] gap_d;
    logic [1:0] pre_d;

    // Next command
    logic       rd_en;
    logic [7:0] rd_addr;
    logic [2:0] rd_dest;
    logic       mac_en;
    logic       mac_head;
    logic       mac_first;
    logic       mac_last;
    logic [3:0] bias_lane;

    logic       last_group;
    logic       window_done;
    logic       block_done;
    logic       row_done;
    logic       step;
    logic       take_credits;
    logic [6:0] next_output;
    logic [4:0] final_group;

    // Groups of six input channels: 11, 16, 22 and 27 a slice
    always_comb begin
        case (slice_q)
            2'd0:    final_group = 5'd10;
            2'd1:    final_group = 5'd15;
            2'd2:    final_group = 5'd21;
            default: final_group = 5'd26;
        endcase
    end

    assign last_group  = (group_q == final_group);
    assign next_output = output_q + 7'd1;

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    always_comb begin
        state_d      = state_q;
        slice_d      = slice_q;
        row_d        = row_q;
        block_d      = block_q;
        group_d      = group_q;
        dy_d         = dy_q;
        quad_d       = quad_q;
        dx_d         = dx_q;
        hdr_d        = hdr_q;
        win_d        = win_q;
        bank_d       = bank_q;
        wbase_d      = wbase_q;
        output_d     = output_q;
        head_kind_d  = head_kind_q;
        head_step_d  = head_step_q;
        gap_d        = gap_q;
        pre_d        = pre_q;

        tile_start   = 1'b0;
        bank_release = 2'b00;
        win_release  = 2'b00;
        take_credits = 1'b0;
        step         = 1'b0;
        window_done  = 1'b0;
        block_done   = 1'b0;
        row_done     = 1'b0;

        rd_en        = 1'b0;
        rd_addr      = wbase_q + {6'd0, dx_q};
        rd_dest      = DEST_NONE;
        mac_en       = 1'b0;
        mac_head     = 1'b0;
        mac_first    = 1'b0;
        mac_last     = 1'b0;
        bias_lane    = 4'b0000;

        case (state_q)

            IDLE: begin
                if (ctrl_enable && hyp_full) begin
                    tile_start = 1'b1;
                    slice_d    = 2'd0;
                    row_d      = 4'd0;
                    block_d    = 4'd0;
                    hdr_d      = 1'b0;
                    state_d    = CONV_HDR;
                end
            end

            // Bias and requantization words of one block
            CONV_HDR: begin
                if (bank_full[bank_q]) begin
                    rd_en   = 1'b1;
                    rd_addr = {7'd0, hdr_q};
                    rd_dest = hdr_q ? DEST_CONV_RQ : DEST_CONV_BIAS;
                    hdr_d   = ~hdr_q;
                    if (hdr_q) begin
                        group_d = 5'd0;
                        dy_d    = 2'd0;
                        quad_d  = 2'd0;
                        dx_d    = 2'd0;
                        wbase_d = 8'd2;
                        state_d = CONV_RUN;
                    end
                end
            end

            // One weight word and one window column a cycle
            CONV_RUN: begin
                step = (quad_q != 2'd0) || (dx_q != 2'd0) || win_full[win_q];
                if (step) begin
                    rd_en     = 1'b1;
                    rd_dest   = DEST_CONV_WGT;
                    mac_en    = 1'b1;
                    mac_first = (group_q == 5'd0) && (dy_q == 2'd0) && (dx_q == 2'd0);
                    mac_last  = last_group && (dy_q == 2'd2) && (dx_q == 2'd2);

                    dx_d = dx_q + 2'd1;
                    if (dx_q == 2'd2) begin
                        dx_d   = 2'd0;
                        quad_d = quad_q + 2'd1;
                        if (quad_q == 2'd3) begin
                            window_done = 1'b1;
                        end
                    end
                end

                if (window_done) begin
                    win_release[win_q] = 1'b1;
                    win_d   = ~win_q;
                    wbase_d = wbase_q + 8'd3;
                    dy_d    = dy_q + 2'd1;
                    if (dy_q == 2'd2) begin
                        dy_d    = 2'd0;
                        group_d = group_q + 5'd1;
                        if (last_group) begin
                            block_done = 1'b1;
                        end
                    end
                end

                if (block_done) begin
                    bank_release[bank_q] = 1'b1;
                    bank_d  = ~bank_q;
                    block_d = block_q + 4'd1;
                    state_d = CONV_HDR;
                    if (block_q == 4'd15) begin
                        gap_d   = 6'd0;
                        state_d = HEAD_WAIT;
                    end
                end
            end

            // Requantization of the last block reaches the hidden store
            HEAD_WAIT: begin
                if (gap_q != HEAD_GAP) begin
                    gap_d = gap_q + 6'd1;
                end
                if ((gap_q == HEAD_GAP) && bank_full[bank_q]) begin
                    pre_d   = 2'd0;
                    state_d = HEAD_PRE;
                end
            end

            // Words and bias of output 0
            HEAD_PRE: begin
                rd_en = 1'b1;
                pre_d = pre_q + 2'd1;
                case (pre_q)
                    2'd0: begin
                        rd_addr = 8'd0;
                        rd_dest = DEST_HEAD_LO;
                    end
                    2'd1: begin
                        rd_addr = 8'd1;
                        rd_dest = DEST_HEAD_HI;
                    end
                    default: begin
                        rd_addr      = 8'd192;
                        rd_dest      = DEST_HEAD_BIAS;
                        bias_lane[0] = 1'b1;
                        output_d     = 7'd0;
                        head_kind_d  = 2'd0;
                        quad_d       = 2'd0;
                        head_step_d  = 2'd0;
                        state_d      = HEAD_RUN;
                    end
                endcase
            end

            // Twelve steps an output, next output's reads in the first four
            HEAD_RUN: begin
                step = (quad_q != 2'd0) || (head_step_q != 2'd0) || (head_kind_q != 2'd0) || (credits_q >= 5'd2);
                if (step) begin
                    take_credits = (quad_q == 2'd0) && (head_step_q == 2'd0) && (head_kind_q == 2'd0);
                    mac_en    = 1'b1;
                    mac_head  = 1'b1;
                    mac_first = (head_step_q == 2'd0);
                    mac_last  = (head_step_q == 2'd2);

                    if ((quad_q == 2'd0) && (head_step_q != 2'd2) && (output_q != 7'd95)) begin
                        rd_en = 1'b1;
                        if (head_step_q == 2'd0) begin
                            rd_addr = {next_output, 1'b0};
                            rd_dest = DEST_HEAD_LO;
                        end else begin
                            rd_addr = {next_output, 1'b1};
                            rd_dest = DEST_HEAD_HI;
                        end
                    end
                    if ((quad_q == 2'd1) && (head_step_q == 2'd0) && (output_q != 7'd95)) begin
                        rd_en   = 1'b1;
                        rd_addr = 8'd192 + {3'd0, next_output[6:2]};
                        rd_dest = DEST_HEAD_BIAS;
                        bias_lane[next_output[1:0]] = 1'b1;
                    end

                    head_step_d = head_step_q + 2'd1;
                    if (head_step_q == 2'd2) begin
                        head_step_d = 2'd0;
                        quad_d      = quad_q + 2'd1;
                        if (quad_q == 2'd3) begin
                            output_d    = next_output;
                            head_kind_d = (head_kind_q == 2'd2) ? 2'd0 : head_kind_q + 2'd1;
                            if (output_q == 7'd95) begin
                                row_done = 1'b1;
                            end
                        end
                    end
                end

                if (row_done) begin
                    bank_release[bank_q] = 1'b1;
                    bank_d  = ~bank_q;
                    block_d = 4'd0;
                    hdr_d   = 1'b0;
                    row_d   = row_q + 4'd1;
                    state_d = CONV_HDR;
                    if (row_q == 4'd15) begin
                        slice_d = slice_q + 2'd1;
                        if (slice_q == 2'd3) begin
                            state_d = IDLE;
                        end
                    end
                end
            end

            default: begin
                state_d = IDLE;
            end

        endcase
    end

    // ------------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q     <= IDLE;
            slice_q     <= 2'd0;
            row_q       <= 4'd0;
            block_q     <= 4'd0;
            group_q     <= 5'd0;
            dy_q        <= 2'd0;
            quad_q      <= 2'd0;
            dx_q        <= 2'd0;
            hdr_q       <= 1'b0;
            win_q       <= 1'b0;
            bank_q      <= 1'b0;
            wbase_q     <= 8'd2;
            output_q    <= 7'd0;
            head_kind_q <= 2'd0;
            head_step_q <= 2'd0;
            gap_q       <= 6'd0;
            pre_q       <= 2'd0;
        end else begin
            state_q     <= state_d;
            slice_q     <= slice_d;
            row_q       <= row_d;
            block_q     <= block_d;
            group_q     <= group_d;
            dy_q        <= dy_d;
            quad_q      <= quad_d;
            dx_q        <= dx_d;
            hdr_q       <= hdr_d;
            win_q       <= win_d;
            bank_q      <= bank_d;
            wbase_q     <= wbase_d;
            output_q    <= output_d;
            head_kind_q <= head_kind_d;
            head_step_q <= head_step_d;
            gap_q       <= gap_d;
            pre_q       <= pre_d;
        end
    end

    // ------------------------------------------------------------------------
    // Pending credits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits_q <= 5'd16;
        end else begin
            credits_q <= credits_q - (take_credits ? 5'd2 : 5'd0) + {4'd0, credit_return};
        end
    end

    // ------------------------------------------------------------------------
    // Tile status
    // ------------------------------------------------------------------------

    logic [1:0]  tiles_open_q;
    logic [15:0] tiles_done_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tiles_open_q <= 2'd0;
            tiles_done_q <= 16'd0;
        end else begin
            tiles_open_q <= tiles_open_q + {1'b0, tile_start} - {1'b0, tile_done};
            if (tile_done) begin
                tiles_done_q <= tiles_done_q + 16'd1;
            end
        end
    end

    assign status_busy       = (tiles_open_q != 2'd0);
    assign status_tiles_done = tiles_done_q;

    // ------------------------------------------------------------------------
    // Command register and one copy beside each lane
    // ------------------------------------------------------------------------

    logic [CMD_BITS-1:0] cmd_q;
    logic [3:0]          bias_lane_q;
    logic [CMD_BITS-1:0] cmd_d;

    // Field order: rd_en, rd_bank, rd_addr, rd_dest, mac_en, mac_head,
    // mac_quad, mac_dx, mac_half, mac_win, mac_first, mac_last, mac_chan.
    // The lanes count their own head steps, so mac_half stays 0.
    assign cmd_d = {rd_en, bank_q, rd_addr, rd_dest, mac_en, mac_head, quad_q, dx_q,
                    1'b0, win_q, mac_first, mac_last, block_q};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_q       <= '0;
            bias_lane_q <= 4'b0000;
        end else begin
            cmd_q       <= cmd_d;
            bias_lane_q <= bias_lane;
        end
    end

    logic [CMD_BITS-1:0] lane_cmd_q [4];
    logic [3:0]          lane_bias_q;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_copy

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                lane_cmd_q[lane]  <= '0;
                lane_bias_q[lane] <= 1'b0;
            end else begin
                lane_cmd_q[lane]  <= cmd_q;
                lane_bias_q[lane] <= bias_lane_q[lane];
            end
        end

        assign lane_cmd[lane*CMD_BITS +: CMD_BITS] = lane_cmd_q[lane];
        assign lane_head_bias_en[lane]             = lane_bias_q[lane];

    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (credits_q <= 5'd16)
                else $error("pending credits above 16");
            assert (!(take_credits && (credits_q < 5'd2)))
                else $error("pending credits taken below zero");
            assert (!((state_q == CONV_RUN) && step && !win_full[win_q]))
                else $error("convolution step on a window that is not complete");
            assert (!(rd_en && !bank_full[bank_q]))
                else $error("weight read from a bank that is not loaded");
        end
    end

endmodule
