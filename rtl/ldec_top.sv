// ============================================================================
// ldec_top.sv : Galloon-LDEC latent decoder top level
// ============================================================================

module ldec_top (
    input  logic         hyp_valid,
    output logic         hyp_ready,
    input  logic [255:0] hyp_data,
    input  logic         wgt_valid,
    output logic         wgt_ready,
    input  logic [127:0] wgt_data,
    output logic         ent_idx_valid,
    input  logic         ent_idx_ready,
    output logic [47:0]  ent_idx_data,
    input  logic         ent_sym_valid,
    output logic         ent_sym_ready,
    input  logic [63:0]  ent_sym_data,
    output logic         lat_valid,
    input  logic         lat_ready,
    output logic [255:0] lat_data,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [6:0]   scan_in,
    output logic [6:0]   scan_out
);

    localparam int LANE_CIN = 6;
    localparam int CMD_BITS = 27;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic cfg_sync_rst_n;

    ldec_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_rst_n)
    );

    ldec_reset_sync u_cfg_reset_sync (
        .clk         (cfg_clk),
        .async_rst_n (cfg_rst_n),
        .sync_rst_n  (cfg_sync_rst_n)
    );

    // The synchronized reset is registered again beside each port group, at
    // the reconstruction unit and at the symbol writer. The pin clears these
    // registers at once, so every valid and ready output falls with the
    // reset, and their release does not cross the die from the synchronizer
    // in the output budget.
    logic north_rst_n;
    logic south_rst_n;
    logic east_rst_n;
    logic recon_rst_n;
    logic writer_rst_n;

    ldec_reset_retime u_north_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_rst_n),
        .edge_rst_n  (north_rst_n)
    );

    ldec_reset_retime u_south_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_rst_n),
        .edge_rst_n  (south_rst_n)
    );

    // The entropy outputs are gated here, from a register of their own beside
    // the east pins. Gated inside the unit from u_recon_reset, they had a
    // path through the unit that missed the output budget.
    ldec_reset_retime u_east_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_rst_n),
        .edge_rst_n  (east_rst_n)
    );

    ldec_reset_retime u_recon_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_rst_n),
        .edge_rst_n  (recon_rst_n)
    );

    // The symbol writer leaves reset at the same edge as the unit's rst_n
    // pin, one edge after the sequencer and the latents-out stage. Until the
    // unit has returned a symbol, they read only the writer's reset values.
    ldec_reset_retime u_writer_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_rst_n),
        .edge_rst_n  (writer_rst_n)
    );

    // One reset register beside each lane
    logic [3:0] lane_rst_n;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
        always_ff @(posedge clk) begin
            lane_rst_n[lane] <= core_rst_n;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic             acc_valid;
    logic             acc_write;
    logic [15:2]      acc_addr;
    logic [31:0]      acc_wdata;
    logic             acc_done;
    logic [31:0]      acc_rdata;
    logic             ctrl_enable;
    logic [12*21-1:0] head_rq;
    logic             status_busy;
    logic             status_hyp_full;
    logic [15:0]      status_tiles_done;
    logic             tbl_we;
    logic [5:0]       tbl_addr;
    logic [15:0]      tbl_wdata;
    logic [15:0]      tbl_rdata;

    ldec_bridge #(
        .LANE_CIN (LANE_CIN)
    ) u_bridge (
        .cfg_clk        (cfg_clk),
        .cfg_rst_n      (cfg_sync_rst_n),
        .core_rst_n_raw (rst_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .acc_valid      (acc_valid),
        .acc_write      (acc_write),
        .acc_addr       (acc_addr),
        .acc_wdata      (acc_wdata),
        .acc_done       (acc_done),
        .acc_rdata      (acc_rdata)
    );

    ldec_regs u_regs (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .acc_valid         (acc_valid),
        .acc_write         (acc_write),
        .acc_addr          (acc_addr),
        .acc_wdata         (acc_wdata),
        .acc_done          (acc_done),
        .acc_rdata         (acc_rdata),
        .ctrl_enable       (ctrl_enable),
        .head_rq           (head_rq),
        .status_busy       (status_busy),
        .status_hyp_full   (status_hyp_full),
        .status_tiles_done (status_tiles_done),
        .tbl_we            (tbl_we),
        .tbl_addr          (tbl_addr),
        .tbl_wdata         (tbl_wdata),
        .tbl_rdata         (tbl_rdata)
    );

    // ------------------------------------------------------------------------
    // Hyperprior loader
    // ------------------------------------------------------------------------

    logic         hyp_ready_q;
    logic         hyp_full;
    logic         hyp_release;
    logic         hyp_wr_valid;
    logic         hyp_wr_pair;
    logic [7:0]   hyp_wr_addr;
    logic [255:0] hyp_wr_data;
    logic         tile_start;

    ldec_hyp_loader u_hyp_loader (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .hyp_valid   (hyp_valid),
        .hyp_ready   (hyp_ready_q),
        .hyp_data    (hyp_data),
        .tile_start  (tile_start),
        .hyp_release (hyp_release),
        .hyp_full    (hyp_full),
        .wr_valid    (hyp_wr_valid),
        .wr_pair     (hyp_wr_pair),
        .wr_addr     (hyp_wr_addr),
        .wr_data     (hyp_wr_data)
    );

    assign hyp_ready       = hyp_ready_q & north_rst_n;
    assign status_hyp_full = hyp_full;

    // ------------------------------------------------------------------------
    // Weight dealer
    // ------------------------------------------------------------------------

    logic             wgt_ready_q;
    logic [1:0]       bank_release;
    logic [1:0]       bank_full;
    logic [3:0]       wgt_wr_valid;
    logic [3:0]       wgt_wr_bank;
    logic [4*7-1:0]   wgt_wr_addr;
    logic [4*128-1:0] wgt_wr_data;

    ldec_weight_dealer u_weight_dealer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .wgt_valid    (wgt_valid),
        .wgt_ready    (wgt_ready_q),
        .wgt_data     (wgt_data),
        .bank_release (bank_release),
        .bank_full    (bank_full),
        .wr_valid     (wgt_wr_valid),
        .wr_bank      (wgt_wr_bank),
        .wr_addr      (wgt_wr_addr),
        .wr_data      (wgt_wr_data)
    );

    assign wgt_ready = wgt_ready_q & north_rst_n;

    // ------------------------------------------------------------------------
    // Sequencer and window fetch
    // ------------------------------------------------------------------------

    logic                  tile_done;
    logic [1:0]            win_full;
    logic [1:0]            win_release;
    logic                  rc_credit;
    logic [4*CMD_BITS-1:0] lane_cmd;
    logic [3:0]            lane_head_bias_en;
    logic [5:0]            rows_written;
    logic                  fetch_valid;
    logic                  fetch_accept;
    logic                  fetch_zero;
    logic                  fetch_slice;
    logic [1:0]            fetch_source;
    logic [7:0]            fetch_addr;
    logic                  fetch_win;
    logic [1:0]            fetch_slot;

    ldec_sequencer #(
        .CMD_BITS (CMD_BITS)
    ) u_sequencer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .ctrl_enable       (ctrl_enable),
        .hyp_full          (hyp_full),
        .tile_start        (tile_start),
        .tile_done         (tile_done),
        .status_busy       (status_busy),
        .status_tiles_done (status_tiles_done),
        .bank_full         (bank_full),
        .bank_release      (bank_release),
        .win_full          (win_full),
        .win_release       (win_release),
        .credit_return     (rc_credit),
        .lane_cmd          (lane_cmd),
        .lane_head_bias_en (lane_head_bias_en)
    );

    ldec_window_fetch u_window_fetch (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .tile_start   (tile_start),
        .win_release  (win_release),
        .win_full     (win_full),
        .hyp_release  (hyp_release),
        .rows_written (rows_written),
        .fetch_valid  (fetch_valid),
        .fetch_accept (fetch_accept),
        .fetch_zero   (fetch_zero),
        .fetch_slice  (fetch_slice),
        .fetch_source (fetch_source),
        .fetch_addr   (fetch_addr),
        .fetch_win    (fetch_win),
        .fetch_slot   (fetch_slot)
    );

    // ------------------------------------------------------------------------
    // Buffers and broadcast
    // ------------------------------------------------------------------------

    logic         sym_wr_valid;
    logic [2:0]   sym_wr_sram;
    logic [7:0]   sym_wr_addr;
    logic         sym_wr_high;
    logic [127:0] sym_wr_data;
    logic [1:0]   lat_rd_valid;
    logic [2*2-1:0] lat_rd_slice;
    logic [2*8-1:0] lat_rd_addr;

    logic [3:0]     hbuf_enable;
    logic [3:0]     hbuf_write;
    logic [4*8-1:0] hbuf_addr;
    logic [255:0]   hbuf_wdata_pair;
    logic [4*128-1:0] hbuf_rdata;
    logic [7:0]     sbuf_enable;
    logic [7:0]     sbuf_write;
    logic [8*8-1:0] sbuf_addr;
    logic [8*128-1:0] sbuf_rdata;

    logic [3:0]       act_valid;
    logic [3:0]       act_win;
    logic [4*2-1:0]   act_slot;
    logic [4*256-1:0] act_data;

    ldec_broadcast u_broadcast (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .fetch_valid     (fetch_valid),
        .fetch_accept    (fetch_accept),
        .fetch_zero      (fetch_zero),
        .fetch_slice     (fetch_slice),
        .fetch_source    (fetch_source),
        .fetch_addr      (fetch_addr),
        .fetch_win       (fetch_win),
        .fetch_slot      (fetch_slot),
        .hyp_wr_valid    (hyp_wr_valid),
        .hyp_wr_pair     (hyp_wr_pair),
        .hyp_wr_addr     (hyp_wr_addr),
        .hyp_wr_data     (hyp_wr_data),
        .sym_wr_valid    (sym_wr_valid),
        .sym_wr_sram     (sym_wr_sram),
        .sym_wr_addr     (sym_wr_addr),
        .lat_rd_valid    (lat_rd_valid),
        .lat_rd_slice    (lat_rd_slice),
        .lat_rd_addr     (lat_rd_addr),
        .hbuf_enable     (hbuf_enable),
        .hbuf_write      (hbuf_write),
        .hbuf_addr       (hbuf_addr),
        .hbuf_wdata_pair (hbuf_wdata_pair),
        .hbuf_rdata      (hbuf_rdata),
        .sbuf_enable     (sbuf_enable),
        .sbuf_write      (sbuf_write),
        .sbuf_addr       (sbuf_addr),
        .sbuf_rdata      (sbuf_rdata[6*128-1:0]),
        .act_valid       (act_valid),
        .act_win         (act_win),
        .act_slot        (act_slot),
        .act_data        (act_data)
    );

    // Hyperprior buffer H0 to H3, even SRAMs take the lower channel-row
    ldec_sram_256x128 u_hbuf0 (
        .clk    (clk),
        .enable (hbuf_enable[0]),
        .write  (hbuf_write[0]),
        .addr   (hbuf_addr[7:0]),
        .wdata  (hbuf_wdata_pair[127:0]),
        .rdata  (hbuf_rdata[127:0])
    );
    ldec_sram_256x128 u_hbuf1 (
        .clk    (clk),
        .enable (hbuf_enable[1]),
        .write  (hbuf_write[1]),
        .addr   (hbuf_addr[15:8]),
        .wdata  (hbuf_wdata_pair[255:128]),
        .rdata  (hbuf_rdata[255:128])
    );
    ldec_sram_256x128 u_hbuf2 (
        .clk    (clk),
        .enable (hbuf_enable[2]),
        .write  (hbuf_write[2]),
        .addr   (hbuf_addr[23:16]),
        .wdata  (hbuf_wdata_pair[127:0]),
        .rdata  (hbuf_rdata[383:256])
    );
    ldec_sram_256x128 u_hbuf3 (
        .clk    (clk),
        .enable (hbuf_enable[3]),
        .write  (hbuf_write[3]),
        .addr   (hbuf_addr[31:24]),
        .wdata  (hbuf_wdata_pair[255:128]),
        .rdata  (hbuf_rdata[511:384])
    );
    // Slice buffer S0 to S7
    ldec_sram_256x128 u_sbuf0 (
        .clk    (clk),
        .enable (sbuf_enable[0]),
        .write  (sbuf_write[0]),
        .addr   (sbuf_addr[7:0]),
        .wdata  (sym_wr_data),
        .rdata  (sbuf_rdata[127:0])
    );
    ldec_sram_256x128 u_sbuf1 (
        .clk    (clk),
        .enable (sbuf_enable[1]),
        .write  (sbuf_write[1]),
        .addr   (sbuf_addr[15:8]),
        .wdata  (sym_wr_data),
        .rdata  (sbuf_rdata[255:128])
    );
    ldec_sram_256x128 u_sbuf2 (
        .clk    (clk),
        .enable (sbuf_enable[2]),
        .write  (sbuf_write[2]),
        .addr   (sbuf_addr[23:16]),
        .wdata  (sym_wr_data),
        .rdata  (sbuf_rdata[383:256])
    );
    ldec_sram_256x128 u_sbuf3 (
        .clk    (clk),
        .enable (sbuf_enable[3]),
        .write  (sbuf_write[3]),
        .addr   (sbuf_addr[31:24]),
        .wdata  (sym_wr_data),
        .rdata  (sbuf_rdata[511:384])
    );
    ldec_sram_256x128 u_sbuf4 (
        .clk    (clk),
        .enable (sbuf_enable[4]),
        .write  (sbuf_write[4]),
        .addr   (sbuf_addr[39:32]),
        .wdata  (sym_wr_data),
        .rdata  (sbuf_rdata[639:512])
    );
    ldec_sram_256x128 u_sbuf5 (
        .clk    (clk),
        .enable (sbuf_enable[5]),
        .write  (sbuf_write[5]),
        .addr   (sbuf_addr[47:40]),
        .wdata  (sym_wr_data),
        .rdata  (sbuf_rdata[767:640])
    );
    ldec_sram_256x128 u_sbuf6 (
        .clk    (clk),
        .enable (sbuf_enable[6]),
        .write  (sbuf_write[6]),
        .addr   (sbuf_addr[55:48]),
        .wdata  (sym_wr_data),
        .rdata  (sbuf_rdata[895:768])
    );
    ldec_sram_256x128 u_sbuf7 (
        .clk    (clk),
        .enable (sbuf_enable[7]),
        .write  (sbuf_write[7]),
        .addr   (sbuf_addr[63:56]),
        .wdata  (sym_wr_data),
        .rdata  (sbuf_rdata[1023:896])
    );
    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [3:0]      psum_valid;
    logic [4*96-1:0] psum_data;

    ldec_lane u_lane0 (
        .clk          (clk),
        .rst_n        (lane_rst_n[0]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[3]),
        .scan_out     (scan_out[3]),
        .wgt_wr_valid (wgt_wr_valid[0]),
        .wgt_wr_bank  (wgt_wr_bank[0]),
        .wgt_wr_addr  (wgt_wr_addr[6:0]),
        .wgt_wr_data  (wgt_wr_data[127:0]),
        .rd_en        (lane_cmd[26]),
        .rd_bank      (lane_cmd[25]),
        .rd_addr      (lane_cmd[24:17]),
        .rd_dest      (lane_cmd[16:14]),
        .mac_en       (lane_cmd[13]),
        .mac_head     (lane_cmd[12]),
        .mac_quad     (lane_cmd[11:10]),
        .mac_dx       (lane_cmd[9:8]),
        .mac_half     (lane_cmd[7]),
        .mac_win      (lane_cmd[6]),
        .mac_first    (lane_cmd[5]),
        .mac_last     (lane_cmd[4]),
        .mac_chan     (lane_cmd[3:0]),
        .head_bias_en (lane_head_bias_en[0]),
        .act_valid    (act_valid[0]),
        .act_win      (act_win[0]),
        .act_slot     (act_slot[1:0]),
        .act_data     (act_data[255:0]),
        .psum_valid   (psum_valid[0]),
        .psum_data    (psum_data[95:0])
    );

    ldec_lane u_lane1 (
        .clk          (clk),
        .rst_n        (lane_rst_n[1]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[4]),
        .scan_out     (scan_out[4]),
        .wgt_wr_valid (wgt_wr_valid[1]),
        .wgt_wr_bank  (wgt_wr_bank[1]),
        .wgt_wr_addr  (wgt_wr_addr[13:7]),
        .wgt_wr_data  (wgt_wr_data[255:128]),
        .rd_en        (lane_cmd[53]),
        .rd_bank      (lane_cmd[52]),
        .rd_addr      (lane_cmd[51:44]),
        .rd_dest      (lane_cmd[43:41]),
        .mac_en       (lane_cmd[40]),
        .mac_head     (lane_cmd[39]),
        .mac_quad     (lane_cmd[38:37]),
        .mac_dx       (lane_cmd[36:35]),
        .mac_half     (lane_cmd[34]),
        .mac_win      (lane_cmd[33]),
        .mac_first    (lane_cmd[32]),
        .mac_last     (lane_cmd[31]),
        .mac_chan     (lane_cmd[30:27]),
        .head_bias_en (lane_head_bias_en[1]),
        .act_valid    (act_valid[1]),
        .act_win      (act_win[1]),
        .act_slot     (act_slot[3:2]),
        .act_data     (act_data[511:256]),
        .psum_valid   (psum_valid[1]),
        .psum_data    (psum_data[191:96])
    );

    ldec_lane u_lane2 (
        .clk          (clk),
        .rst_n        (lane_rst_n[2]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[5]),
        .scan_out     (scan_out[5]),
        .wgt_wr_valid (wgt_wr_valid[2]),
        .wgt_wr_bank  (wgt_wr_bank[2]),
        .wgt_wr_addr  (wgt_wr_addr[20:14]),
        .wgt_wr_data  (wgt_wr_data[383:256]),
        .rd_en        (lane_cmd[80]),
        .rd_bank      (lane_cmd[79]),
        .rd_addr      (lane_cmd[78:71]),
        .rd_dest      (lane_cmd[70:68]),
        .mac_en       (lane_cmd[67]),
        .mac_head     (lane_cmd[66]),
        .mac_quad     (lane_cmd[65:64]),
        .mac_dx       (lane_cmd[63:62]),
        .mac_half     (lane_cmd[61]),
        .mac_win      (lane_cmd[60]),
        .mac_first    (lane_cmd[59]),
        .mac_last     (lane_cmd[58]),
        .mac_chan     (lane_cmd[57:54]),
        .head_bias_en (lane_head_bias_en[2]),
        .act_valid    (act_valid[2]),
        .act_win      (act_win[2]),
        .act_slot     (act_slot[5:4]),
        .act_data     (act_data[767:512]),
        .psum_valid   (psum_valid[2]),
        .psum_data    (psum_data[287:192])
    );

    ldec_lane u_lane3 (
        .clk          (clk),
        .rst_n        (lane_rst_n[3]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[6]),
        .scan_out     (scan_out[6]),
        .wgt_wr_valid (wgt_wr_valid[3]),
        .wgt_wr_bank  (wgt_wr_bank[3]),
        .wgt_wr_addr  (wgt_wr_addr[27:21]),
        .wgt_wr_data  (wgt_wr_data[511:384]),
        .rd_en        (lane_cmd[107]),
        .rd_bank      (lane_cmd[106]),
        .rd_addr      (lane_cmd[105:98]),
        .rd_dest      (lane_cmd[97:95]),
        .mac_en       (lane_cmd[94]),
        .mac_head     (lane_cmd[93]),
        .mac_quad     (lane_cmd[92:91]),
        .mac_dx       (lane_cmd[90:89]),
        .mac_half     (lane_cmd[88]),
        .mac_win      (lane_cmd[87]),
        .mac_first    (lane_cmd[86]),
        .mac_last     (lane_cmd[85]),
        .mac_chan     (lane_cmd[84:81]),
        .head_bias_en (lane_head_bias_en[3]),
        .act_valid    (act_valid[3]),
        .act_win      (act_win[3]),
        .act_slot     (act_slot[7:6]),
        .act_data     (act_data[1023:768]),
        .psum_valid   (psum_valid[3]),
        .psum_data    (psum_data[383:288])
    );

    // ------------------------------------------------------------------------
    // Gather
    // ------------------------------------------------------------------------

    logic         rc_valid;
    logic [127:0] rc_mean;
    logic [127:0] rc_scale;
    logic [127:0] rc_lrp;

    ldec_gather u_gather (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .psum_valid (psum_valid),
        .psum_data  (psum_data),
        .head_rq    (head_rq),
        .rc_valid   (rc_valid),
        .rc_mean    (rc_mean),
        .rc_scale   (rc_scale),
        .rc_lrp     (rc_lrp)
    );

    // ------------------------------------------------------------------------
    // Reconstruction unit
    // ------------------------------------------------------------------------

    logic        lat_space;
    logic        rec_valid;
    logic [63:0] rec_data;
    logic        idx_valid_q;
    logic        idx_sent_q;
    logic        ent_sym_ready_q;
    logic        sym_reset_q;
    logic        sym_valid_q;
    logic [63:0] sym_data_q;

    // East symbol register, beside the east pins. The entropy inputs have
    // 35% of the period from the pins, too little to reach into the unit
    // once the clock's variation over the whole tree is counted, so they
    // end on flops here and the unit takes the registered beat. A beat is
    // taken when ent_sym_valid meets the gated ent_sym_ready; sym_reset_q
    // follows the unit's own reset register (east_rst_n and recon_rst_n are
    // equal registers), so the unit sees what its own input register gave.
    always_ff @(posedge clk) begin
        sym_reset_q <= east_rst_n;
    end

    // East index register, beside the east pins: the sent flag of the
    // unit's index output, set by a transfer at the pins. ent_idx_ready ends
    // here through one gate, for the same reason as the symbol inputs. The
    // flag takes no reset and clears one edge after the unit's index valid;
    // a transfer that it records as the reset starts never reached the
    // gated pins, and the unit's reset clears the valid at the next edge.
    always_ff @(posedge clk) begin
        idx_sent_q <= idx_valid_q && !idx_sent_q && ent_idx_ready;
    end

    always_ff @(posedge clk) begin
        if (!sym_reset_q) begin
            sym_valid_q <= 1'b0;
        end else begin
            sym_valid_q <= ent_sym_valid && ent_sym_ready;
        end
    end

    always_ff @(posedge clk) begin
        sym_data_q <= ent_sym_data;
    end

    ldec_recon u_recon (
        .clk           (clk),
        .rst_n         (recon_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[2]),
        .scan_out      (scan_out[2]),
        .rc_valid      (rc_valid),
        .rc_mean       (rc_mean),
        .rc_scale      (rc_scale),
        .rc_lrp        (rc_lrp),
        .rc_credit     (rc_credit),
        .lat_space     (lat_space),
        .rec_valid     (rec_valid),
        .rec_data      (rec_data),
        .tbl_we        (tbl_we),
        .tbl_addr      (tbl_addr),
        .tbl_wdata     (tbl_wdata),
        .tbl_rdata     (tbl_rdata),
        .idx_valid     (idx_valid_q),
        .idx_sent      (idx_sent_q),
        .ent_idx_data  (ent_idx_data),
        .ent_sym_ready (ent_sym_ready_q),
        .sym_valid     (sym_valid_q),
        .sym_data      (sym_data_q)
    );

    assign ent_idx_valid = idx_valid_q & !idx_sent_q & east_rst_n;
    assign ent_sym_ready = ent_sym_ready_q & east_rst_n;

    // ------------------------------------------------------------------------
    // Symbol writer and latents out
    // ------------------------------------------------------------------------

    logic [1:0] rec_quarter;
    logic       lat_valid_q;

    ldec_symbol_writer u_symbol_writer (
        .clk          (clk),
        .rst_n        (writer_rst_n),
        .test_mode    (test_mode),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_quarter  (rec_quarter),
        .wr_valid     (sym_wr_valid),
        .wr_sram      (sym_wr_sram),
        .wr_addr      (sym_wr_addr),
        .wr_high      (sym_wr_high),
        .wr_data      (sym_wr_data),
        .rows_written (rows_written)
    );

    ldec_latents_out u_latents_out (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .rec_valid   (rec_valid),
        .rec_quarter (rec_quarter),
        .wr_valid    (sym_wr_valid),
        .wr_sram     (sym_wr_sram),
        .wr_high     (sym_wr_high),
        .rd_valid    (lat_rd_valid),
        .rd_slice    (lat_rd_slice),
        .rd_addr     (lat_rd_addr),
        .sbuf_rdata  (sbuf_rdata),
        .lat_valid   (lat_valid_q),
        .lat_ready   (lat_ready),
        .lat_data    (lat_data),
        .lat_space   (lat_space),
        .tile_done   (tile_done)
    );

    assign lat_valid = lat_valid_q & south_rst_n;

    // Port registers leave reset with their edge reset
    always_ff @(posedge clk) begin
        if (core_rst_n) begin
            assert (!(hyp_ready_q && !north_rst_n))
                else $error("hyperprior ready while the north reset is held");
            assert (!(wgt_ready_q && !north_rst_n))
                else $error("weight ready while the north reset is held");
            assert (!(lat_valid_q && !south_rst_n))
                else $error("latents valid while the south reset is held");
            assert (!(rc_valid && !recon_rst_n))
                else $error("gather beat sent while the reconstruction unit is in reset");
        end
    end

    // ------------------------------------------------------------------------
    // Scan chains
    // ------------------------------------------------------------------------

    // Chains 0 and 1 of the top are stitched at synthesis and start tied low
    logic [1:0] unused_scan_in;

    assign unused_scan_in = scan_in[1:0];
    assign scan_out[1:0]  = 2'b00;

endmodule
