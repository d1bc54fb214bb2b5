// ============================================================================
// ldec_broadcast.sv : buffer SRAM ports and activation broadcast
// ============================================================================

module ldec_broadcast (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           test_mode,

    // Window reads
    input  logic           fetch_valid,
    output logic           fetch_accept,
    input  logic           fetch_zero,
    input  logic           fetch_slice,
    input  logic [1:0]     fetch_source,
    input  logic [7:0]     fetch_addr,
    input  logic           fetch_win,
    input  logic [1:0]     fetch_slot,

    // Hyperprior writes
    input  logic           hyp_wr_valid,
    input  logic           hyp_wr_pair,
    input  logic [7:0]     hyp_wr_addr,
    input  logic [255:0]   hyp_wr_data,

    // Slice-buffer writes
    input  logic           sym_wr_valid,
    input  logic [2:0]     sym_wr_sram,
    input  logic [7:0]     sym_wr_addr,

    // Latents read-back, even and odd channel SRAM
    input  logic [1:0]     lat_rd_valid,
    input  logic [2*2-1:0] lat_rd_slice,
    input  logic [2*8-1:0] lat_rd_addr,

    // Buffer SRAMs, H0 to H3 and S0 to S7
    output logic [3:0]     hbuf_enable,
    output logic [3:0]     hbuf_write,
    output logic [4*8-1:0] hbuf_addr,
    output logic [255:0]   hbuf_wdata_pair,
    input  logic [4*128-1:0] hbuf_rdata,
    output logic [7:0]     sbuf_enable,
    output logic [7:0]     sbuf_write,
    output logic [8*8-1:0] sbuf_addr,
    input  logic [6*128-1:0] sbuf_rdata,

    // One activation register bank per lane
    output logic [3:0]     act_valid,
    output logic [3:0]     act_win,
    output logic [4*2-1:0] act_slot,
    output logic [4*256-1:0] act_data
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
    // Write, then latents read, then window read
    // ------------------------------------------------------------------------

    logic hyp_conflict;
    logic sym_conflict;
    logic lat_conflict;
    logic read;

    assign hyp_conflict = hyp_wr_valid && !fetch_slice && (hyp_wr_pair == fetch_source[0]);
    assign sym_conflict = sym_wr_valid && fetch_slice && (sym_wr_sram[2:1] == fetch_source);
    assign lat_conflict = fetch_slice && ((lat_rd_valid[0] && (lat_rd_slice[1:0] == fetch_source))
                                          || (lat_rd_valid[1] && (lat_rd_slice[3:2] == fetch_source)));
    assign fetch_accept = fetch_zero || !(hyp_conflict || sym_conflict || lat_conflict);
    assign read         = fetch_valid && fetch_accept && !fetch_zero;

    // ------------------------------------------------------------------------
    // SRAM ports
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 4; bank++) begin : g_hbuf
        logic hbuf_wr;
        logic hbuf_rd;

        assign hbuf_wr = hyp_wr_valid && (hyp_wr_pair == bank[1]);
        assign hbuf_rd = read && !fetch_slice && (fetch_source[0] == bank[1]);

        assign hbuf_enable[bank]          = hbuf_wr || hbuf_rd;
        assign hbuf_write[bank]           = hbuf_wr;
        assign hbuf_addr[bank*8 +: 8]     = hbuf_wr ? hyp_wr_addr : fetch_addr;
    end

    assign hbuf_wdata_pair = hyp_wr_data;

    for (genvar bank = 0; bank < 8; bank++) begin : g_sbuf
        logic sbuf_wr;
        logic sbuf_lat;
        logic sbuf_rd;

        assign sbuf_wr  = sym_wr_valid && (sym_wr_sram == bank[2:0]);
        assign sbuf_lat = lat_rd_valid[bank[0]] && (lat_rd_slice[bank[0]*2 +: 2] == bank[2:1]);
        assign sbuf_rd  = read && fetch_slice && (fetch_source == bank[2:1]);

        assign sbuf_enable[bank]          = sbuf_wr || sbuf_lat || sbuf_rd;
        assign sbuf_write[bank]           = sbuf_wr;
        assign sbuf_addr[bank*8 +: 8]     = sbuf_wr ? sym_wr_addr : (sbuf_lat ? lat_rd_addr[bank[0]*8 +: 8] : fetch_addr);

        always_ff @(posedge clk) begin
            if (rst_n && checks_armed) begin
                assert (!(sbuf_wr && sbuf_lat))
                    else $error("latents read of S%0d in a cycle in which it is written", bank);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------------

    logic       read_valid_q;
    logic       read_zero_q;
    logic       read_slice_q;
    logic [1:0] read_source_q;
    logic       read_win_q;
    logic [1:0] read_slot_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
        end else begin
            read_valid_q <= fetch_valid && fetch_accept;
        end
    end

    always_ff @(posedge clk) begin
        read_zero_q   <= fetch_zero;
        read_slice_q  <= fetch_slice;
        read_source_q <= fetch_source;
        read_win_q    <= fetch_win;
        read_slot_q   <= fetch_slot;
    end

    // ------------------------------------------------------------------------
    // Select register
    // ------------------------------------------------------------------------

    logic [255:0] select_data;
    logic [255:0] select_data_q;
    logic         select_valid_q;
    logic         select_win_q;
    logic [1:0]   select_slot_q;
    logic         select_clk;

    always_comb begin
        select_data = '0;
        if (!read_zero_q) begin
            if (read_slice_q) begin
                case (read_source_q)
                    2'd0:    select_data = sbuf_rdata[0*256 +: 256];
                    2'd1:    select_data = sbuf_rdata[1*256 +: 256];
                    default: select_data = sbuf_rdata[2*256 +: 256];
                endcase
            end else begin
                select_data = read_source_q[0] ? hbuf_rdata[256 +: 256] : hbuf_rdata[0 +: 256];
            end
        end
    end

    ldec_clock_gate u_select_gate (
        .clk       (clk),
        .enable    (read_valid_q),
        .test_mode (test_mode),
        .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
        select_data_q <= select_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid_q <= 1'b0;
        end else begin
            select_valid_q <= read_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        select_win_q  <= read_win_q;
        select_slot_q <= read_slot_q;
    end

    // ------------------------------------------------------------------------
    // Lane banks
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_bank
        logic         lane_clk;
        logic [255:0] lane_data_q;

        ldec_clock_gate u_lane_gate (
            .clk       (clk),
            .enable    (select_valid_q),
            .test_mode (test_mode),
            .gated_clk (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            lane_data_q <= select_data_q;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                act_valid[lane] <= 1'b0;
            end else begin
                act_valid[lane] <= select_valid_q;
            end
        end

        always_ff @(posedge clk) begin
            act_win[lane]            <= select_win_q;
            act_slot[lane*2 +: 2]    <= select_slot_q;
        end

        assign act_data[lane*256 +: 256] = lane_data_q;
    end

    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(hyp_wr_valid && read && !fetch_slice))
                else $error("hyperprior buffer read while it is loaded");
        end
    end

endmodule
