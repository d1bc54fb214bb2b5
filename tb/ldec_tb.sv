// ============================================================================
// ldec_tb.sv : self-checking top-level testbench of ldec_top
// ============================================================================

module ldec_tb;

    import ldec_tb_pkg::*;

    localparam realtime CFG_PERIOD_NS = 5.0;
    localparam realtime RESET_MIN_NS  = 40.0;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic    clk;
    logic    cfg_clk;
    logic    rst_n;
    logic    cfg_rst_n;
    realtime period_ns;
    int      half_period_ps;
    realtime cfg_phase_ns;

    // Half periods are whole picoseconds, so that edge times are exact
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.926;
        half_period_ps = $rtoi(period_ns * 500.0 + 0.5);
        period_ns      = 0.002 * half_period_ps;
        clk = 1'b0;
        forever #(0.001 * half_period_ps) clk = ~clk;
    end

    // cfg_clk starts at a random phase to clk
    initial begin
        cfg_clk      = 1'b0;
        cfg_phase_ns = 0.001 * $urandom_range(2499, 1);
        #(cfg_phase_ns);
        forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic         hyp_valid;
    logic         hyp_ready;
    logic [255:0] hyp_data;
    logic         wgt_valid;
    logic         wgt_ready;
    logic [127:0] wgt_data;
    logic         ent_idx_valid;
    logic         ent_idx_ready;
    logic [47:0]  ent_idx_data;
    logic         ent_sym_valid;
    logic         ent_sym_ready;
    logic [63:0]  ent_sym_data;
    logic         lat_valid;
    logic         lat_ready;
    logic [255:0] lat_data;
    logic         reg_req;
    logic         reg_write;
    logic [15:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [6:0]   scan_out;

    ldec_top dut (
        .hyp_valid     (hyp_valid),
        .hyp_ready     (hyp_ready),
        .hyp_data      (hyp_data),
        .wgt_valid     (wgt_valid),
        .wgt_ready     (wgt_ready),
        .wgt_data      (wgt_data),
        .ent_idx_valid (ent_idx_valid),
        .ent_idx_ready (ent_idx_ready),
        .ent_idx_data  (ent_idx_data),
        .ent_sym_valid (ent_sym_valid),
        .ent_sym_ready (ent_sym_ready),
        .ent_sym_data  (ent_sym_data),
        .lat_valid     (lat_valid),
        .lat_ready     (lat_ready),
        .lat_data      (lat_data),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (7'b0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Neighbours and checkers
    // ------------------------------------------------------------------------

    ldec_tb_hyp_source u_hyp (
        .clk       (clk),
        .rst_n     (rst_n),
        .hyp_valid (hyp_valid),
        .hyp_ready (hyp_ready),
        .hyp_data  (hyp_data)
    );

    ldec_tb_wgt_source u_wgt (
        .clk       (clk),
        .rst_n     (rst_n),
        .wgt_valid (wgt_valid),
        .wgt_ready (wgt_ready),
        .wgt_data  (wgt_data)
    );

    ldec_tb_entropy u_ent (
        .clk           (clk),
        .rst_n         (rst_n),
        .ent_idx_valid (ent_idx_valid),
        .ent_idx_ready (ent_idx_ready),
        .ent_idx_data  (ent_idx_data),
        .ent_sym_valid (ent_sym_valid),
        .ent_sym_ready (ent_sym_ready),
        .ent_sym_data  (ent_sym_data)
    );

    ldec_tb_lat_sink u_lat (
        .clk       (clk),
        .rst_n     (rst_n),
        .lat_valid (lat_valid),
        .lat_ready (lat_ready),
        .lat_data  (lat_data)
    );

    ldec_tb_reg_master u_reg (
        .cfg_clk   (cfg_clk),
        .cfg_rst_n (cfg_rst_n),
        .rst_n     (rst_n),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata)
    );

    ldec_tb_monitor u_mon (
        .clk           (clk),
        .rst_n         (rst_n),
        .hyp_ready     (hyp_ready),
        .wgt_ready     (wgt_ready),
        .ent_idx_valid (ent_idx_valid),
        .ent_sym_ready (ent_sym_ready),
        .lat_valid     (lat_valid)
    );

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [15:0] ID_ADDR      = 16'h0000;
    localparam logic [15:0] BRIDGE_ADDR  = 16'h0004;
    localparam logic [15:0] CONTROL_ADDR = 16'h0100;
    localparam logic [15:0] STATUS_ADDR  = 16'h0104;

    localparam logic [31:0] ID_VALUE     = {16'h1DEC, 8'(LANE_CIN), 8'(LANE_MACS)};

    function automatic logic [15:0] scale_addr(int entry);
        return 16'h0200 + 16'(4 * entry);
    endfunction

    function automatic logic [15:0] headrq_addr(int entry);
        return 16'h0300 + 16'(4 * entry);
    endfunction

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    string test;
    string cases_folder;
    string folder;

    function automatic int data_lines(string path);
        int    file;
        int    lines = 0;
        string text;
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot read %s", path));
            return -1;
        end
        while ($fgets(text, file) > 0) begin
            if (text.len() >= 2 && text.substr(0, 1) == "//")
                continue;
            if (text.len() > 1)
                lines++;
        end
        $fclose(file);
        return lines;
    endfunction

    function automatic bit expect_lines(string name, int wanted);
        int found = data_lines({folder, "/", name});
        if (found != wanted) begin
            if (found >= 0)
                fail($sformatf("%s/%s holds %0d values, expected %0d", folder, name, found, wanted));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic load_case(string name);
        int    file;
        string text;
        string word;
        int    value;

        folder = {cases_folder, "/", name};
        case_tiles = 0;
        file = $fopen({folder, "/case.txt"}, "r");
        if (file == 0) begin
            fail($sformatf("cannot read %s/case.txt", folder));
        end else begin
            while ($fgets(text, file) > 0) begin
                if ($sscanf(text, "%s %d", word, value) == 2) begin
                    if (word == "tiles")
                        case_tiles = value;
                    else if (word == "model_cycles")
                        model_cycles = value;
                end
            end
            $fclose(file);
        end
        if (case_tiles < 1 || case_tiles > MAX_TILES) begin
            fail($sformatf("%s/case.txt gives %0d tiles, 1 to %0d are supported", folder, case_tiles, MAX_TILES));
            case_tiles = 1;
            return;
        end

        for (int s = 0; s < 4; s++) begin
            if (expect_lines($sformatf("conv_w_s%0d.hex", s), 64 * 9 * input_channels(s)))
                $readmemh($sformatf("%s/conv_w_s%0d.hex", folder, s), conv_w, conv_w_base(s),
                          conv_w_base(s) + 64 * 9 * input_channels(s) - 1);
            if (expect_lines($sformatf("conv_b_s%0d.hex", s), 64))
                $readmemh($sformatf("%s/conv_b_s%0d.hex", folder, s), conv_b, 64 * s, 64 * s + 63);
            if (expect_lines($sformatf("conv_rq_s%0d.hex", s), 64))
                $readmemh($sformatf("%s/conv_rq_s%0d.hex", folder, s), conv_rq, 64 * s, 64 * s + 63);
            if (expect_lines($sformatf("head_w_s%0d.hex", s), 6144))
                $readmemh($sformatf("%s/head_w_s%0d.hex", folder, s), head_w, 6144 * s, 6144 * s + 6143);
            if (expect_lines($sformatf("head_b_s%0d.hex", s), 96))
                $readmemh($sformatf("%s/head_b_s%0d.hex", folder, s), head_b, 96 * s, 96 * s + 95);
        end
        if (expect_lines("headrq.hex", 12))
            $readmemh({folder, "/headrq.hex"}, headrq);
        if (expect_lines("scale_table.hex", 64))
            $readmemh({folder, "/scale_table.hex"}, scale_table);
        if (expect_lines("hyp.hex", HYP_BEATS * case_tiles))
            $readmemh({folder, "/hyp.hex"}, hyp, 0, HYP_BEATS * case_tiles - 1);
        if (expect_lines("sym.hex", ELEM_BEATS * case_tiles))
            $readmemh({folder, "/sym.hex"}, sym, 0, ELEM_BEATS * case_tiles - 1);
        if (expect_lines("idx.hex", ELEM_BEATS * case_tiles))
            $readmemh({folder, "/idx.hex"}, idx, 0, ELEM_BEATS * case_tiles - 1);
        if (expect_lines("lat.hex", LAT_BEATS * case_tiles))
            $readmemh({folder, "/lat.hex"}, lat, 0, LAT_BEATS * case_tiles - 1);
        $display("case %s: %0d tile(s), model estimate %0d cycles a tile", name, case_tiles, model_cycles);
    endtask

    // ------------------------------------------------------------------------
    // Timing tasks
    // ------------------------------------------------------------------------

    int cycle = 0;

    always @(posedge clk)
        cycle++;

    task automatic clocks(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic cfg_clocks(int count);
        repeat (count) @(posedge cfg_clk);
    endtask

    // Reset edges never coincide with a clock edge, so that the order of
    // the two is never left to the simulator. The time passes through a real
    // variable because Verilator 5 casts $realtime in an expression to whole
    // nanoseconds first, which had let a reset land on a clock edge.
    function automatic bit near_edge();
        realtime now_ns = $realtime;
        realtime phase_ns = cfg_phase_ns;
        longint  now    = longint'(now_ns * 1000.0);
        longint  half   = half_period_ps;
        longint  phase  = longint'(phase_ns * 1000.0);
        return now % half <= 1 || now % half >= half - 1
            || (now - phase) % 2500 <= 1 || (now - phase) % 2500 >= 2499;
    endfunction

    task automatic off_edge();
        while (near_edge())
            #0.003;
    endtask

    task automatic random_delay(realtime most_ns);
        #(0.001 * $urandom_range(int'(most_ns * 1000.0)));
        off_edge();
    endtask

    task automatic wait_until(ref int counter, input int target, input int limit, input string what);
        int start = cycle;
        while (counter < target) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: %0d of %0d after %0d cycles", what, counter, target, limit));
                finish_run();
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic pulse_resets(bit core, bit config_domain, realtime length_ns);
        off_edge();
        if (core)
            rst_n = 1'b0;
        if (config_domain)
            cfg_rst_n = 1'b0;
        #(length_ns);
        off_edge();
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
    endtask

    initial begin
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
    end

    // No core-domain acknowledge rises at a cfg_clk edge with rst_n low.
    // reg_ack is looked at 10 ps after each edge, once the edge's register
    // updates are in, so that a rise is charged to the edge that made it. An
    // acknowledge that rose before the reset may stay high through it.
    bit      ack_rise_check = 1'b0;
    logic    ack_after_edge = 1'b0;
    logic    rst_n_at_edge;
    logic    cfg_rst_n_at_edge;
    realtime ack_edge_ns;

    always @(posedge cfg_clk) begin
        rst_n_at_edge     = rst_n;
        cfg_rst_n_at_edge = cfg_rst_n;
        ack_edge_ns       = $realtime;
        #0.01;
        if (ack_rise_check && !rst_n_at_edge && cfg_rst_n_at_edge && !ack_after_edge && reg_ack
                && !u_reg.cfg_domain(reg_addr))
            fail($sformatf("reg_ack rose for core register 0x%h at the cfg_clk edge at %.3f ns, with rst_n low",
                           reg_addr, ack_edge_ns));
        ack_after_edge = reg_ack;
    end

    realtime core_reset_ns;

    always @(negedge rst_n)
        core_reset_ns = $realtime;

    // ------------------------------------------------------------------------
    // Register programming
    // ------------------------------------------------------------------------

    logic [31:0] scale_value  [64];
    logic [31:0] headrq_value [12];

    task automatic check_id();
        logic [31:0] id;
        u_reg.read_register(ID_ADDR, id);
        check(id[31:16] == 16'h1DEC, $sformatf("ID reads 0x%h, expected 0x1DEC in bits 31:16", id));
        check(id[15:8] == 8'(LANE_CIN), $sformatf("ID gives LANE_CIN %0d; the weight stream is built for %0d", id[15:8], LANE_CIN));
        check(id[7:0] == 8'(LANE_MACS), $sformatf("ID gives %0d multipliers per lane, expected %0d", id[7:0], LANE_MACS));
        $display("FIGURE lane_macs %0d", id[7:0]);
    endtask

    // Upper bits are sent set, since they must read back as 0
    task automatic program_registers(bit junk, bit read_back);
        for (int i = 0; i < 64; i++) begin
            scale_value[i] = {16'h0, scale_table[i]};
            u_reg.write_register(scale_addr(i), junk ? {16'hA5C3 ^ 16'(i), scale_table[i]} : scale_value[i]);
        end
        for (int i = 0; i < 12; i++) begin
            headrq_value[i] = {11'h0, headrq[i][20:0]};
            u_reg.write_register(headrq_addr(i), junk ? {11'h5A6 ^ 11'(i), headrq[i][20:0]} : headrq_value[i]);
        end
        if (read_back)
            check_registers("read back");
    endtask

    task automatic check_registers(string what);
        for (int i = 0; i < 64; i++)
            u_reg.expect_register(scale_addr(i), scale_value[i], $sformatf("SCALE %0d %s", i, what));
        for (int i = 0; i < 12; i++)
            u_reg.expect_register(headrq_addr(i), headrq_value[i], $sformatf("HEADRQ %0d %s", i, what));
    endtask

    task automatic set_enable(bit enable);
        u_reg.write_register(CONTROL_ADDR, {31'h0, enable});
    endtask

    task automatic expect_status(bit busy, bit full, int tiles_done, string what);
        logic [31:0] status;
        u_reg.read_register(STATUS_ADDR, status);
        check(status === {16'(tiles_done), 14'h0, full, busy},
              $sformatf("STATUS %s reads 0x%h, expected busy %0d, hyperprior full %0d, %0d tiles done",
                        what, status, busy, full, tiles_done));
    endtask

    // ------------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------------

    task automatic start_streams(int tiles);
        u_hyp.tiles  = tiles;
        u_wgt.tiles  = tiles;
        u_hyp.active = 1'b1;
        u_wgt.active = 1'b1;
    endtask

    task automatic set_stalls(int hyp_pct, int wgt_pct, int idx_pct, int lat_pct);
        u_hyp.stall_pct     = hyp_pct;
        u_wgt.stall_pct     = wgt_pct;
        u_ent.idx_stall_pct = idx_pct;
        u_lat.stall_pct     = lat_pct;
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    int most_cycles = 3_000_000;

    function automatic int progress();
        return u_hyp.accepted + u_wgt.accepted + u_ent.next_index + u_ent.returned + u_lat.beat + u_reg.accesses;
    endfunction

    initial begin
        int last;
        int still;
        last        = -1;
        still       = 0;
        forever begin
            clocks(1000);
            still = (progress() == last) ? still + 1000 : 0;
            last  = progress();
            if (still >= 60_000) begin
                fail($sformatf("no beat on any port for %0d cycles", still));
                finish_run();
            end
            if (cycle > most_cycles) begin
                fail($sformatf("watchdog: %0d cycles", cycle));
                finish_run();
            end
        end
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    int  wanted_lat;
    int  wanted_idx;
    bit  workload_figures;
    bit  register_run;
    bit  finishing;

    task automatic finish_run();
        if (finishing)
            return;
        finishing = 1'b1;

        // Stop the entropy decoder and let accepted symbols reach the buffer
        u_ent.mode      = u_ent.HOLD;
        u_ent.idx_limit = 0;
        clocks(2 * LATENCY_MAX + 10);
        foreach (symbols_accepted[i])
            if ($realtime - symbols_accepted[i].time_ns > LATENCY_MAX * period_ns) begin
                fail($sformatf("symbol beat %0d was accepted and never written to the slice buffer",
                               symbols_accepted[i].beat));
                break;
            end
        if (u_lat.beat < wanted_lat)
            fail($sformatf("%0d latents beats seen, expected %0d", u_lat.beat, wanted_lat));
        if (u_ent.next_index < wanted_idx)
            fail($sformatf("%0d index beats seen, expected %0d", u_ent.next_index, wanted_idx));
        if (unknown_rams != 0)
            fail($sformatf("%0d SRAM model instances not named u_hbufN or u_sbufN", unknown_rams));

        $display("run %s: %0d cycles, %0d index beats, %0d latents beats, %0d symbol writes, %0d hyperprior writes, %0d register accesses",
                 test, cycle, u_ent.next_index, u_lat.beat, u_mon.writes_checked, u_mon.hyp_writes_checked, u_reg.accesses);
        $display("run %s: at most %0d index beats outstanding, core register accesses answered in at most %0d cfg_clk cycles",
                 test, u_ent.outstanding_max, u_reg.core_answer_max);
        if (u_ent.slice_hold)
            $display("run %s: slice ends released at the next slice's first read %0d times, after the time limit %0d times",
                     test, u_ent.holds_by_read, u_ent.holds_by_time);
        if (workload_figures && errors == 0) begin
            $display("FIGURE tile_cycles %0d",
                     $rtoi((u_lat.last_beat_ns[0] - u_hyp.first_beat_ns[0]) / u_mon.period_ns + 0.5));
            $display("FIGURE workload_start_ns %0d", $rtoi(u_hyp.first_beat_ns[0]));
            $display("FIGURE workload_end_ns %0d", $rtoi(u_lat.last_beat_ns[0]) + 1);
        end
        if (u_mon.writes_checked > 0)
            $display("FIGURE symbol_write_latency %0d", latency_max);
        if (errors == 0 && (register_run ? u_reg.accesses > 0 : u_mon.writes_checked > 0))
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d error(s)", errors);
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------------

    // Both resets together, at their minimum length, from the start state
    task automatic first_reset();
        #0.1;
        u_mon.armed = 1'b1;
        u_reg.armed = 1'b1;
        random_delay(1.0);
        pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
        cfg_clocks(2);
        ack_rise_check = 1'b1;
    endtask

    // Run ends after rows 0 to rows-1 of slice 0 of the given tile
    task automatic expect_rows(int tile, int rows);
        wanted_idx = tile * ELEM_BEATS + 64 * rows;
        wanted_lat = tile * LAT_BEATS + 16 * rows;
    endtask

    task automatic wait_expected(int most, string what);
        wait_until(u_lat.beat, wanted_lat, most, what);
        wait_until(u_ent.next_index, wanted_idx, most, what);
    endtask

    // A core reset with index beats outstanding; afterwards a symbol beat is
    // offered before any index beat, and a register access starts in the
    // first cfg_clk cycle
    task automatic core_reset_outstanding(int outstanding);
        logic [31:0] rdata;
        int          mode = u_ent.mode;
        u_ent.mode      = u_ent.HOLD;
        u_ent.idx_limit = outstanding;
        set_enable(1'b1);
        wait_until(u_ent.next_index, outstanding, 40_000, "index beats before the core reset");
        clocks($urandom_range(3));
        check(u_ent.pending.size() == outstanding,
              $sformatf("%0d index beats outstanding before the core reset, expected %0d", u_ent.pending.size(), outstanding));
        random_delay(period_ns);
        pulse_resets(1'b1, 1'b0, RESET_MIN_NS + 0.001 * $urandom_range(20000));
        u_ent.stray     = 1'b1;
        u_ent.idx_limit = 1 << 30;
        u_ent.mode      = mode;
        u_reg.read_register(scale_addr(outstanding), rdata);
        check(rdata === scale_value[outstanding],
              $sformatf("SCALE %0d reads 0x%h in the first cycle after a core reset", outstanding, rdata));
        set_enable(1'b1);
    endtask

    // A core reset after an odd number of symbol beats has been written, so
    // that the symbol writer stops inside a channel-row. The writes of the
    // next tile show whether its position was reset.
    task automatic core_reset_written(int beats);
        int written = u_mon.writes_checked;
        u_ent.idx_limit = beats;
        wait_until(u_ent.returned, beats, 40_000, "symbol beats before the core reset");
        clocks(LATENCY_MAX + 1);
        check(u_mon.writes_checked - written == beats,
              $sformatf("%0d slice-buffer writes checked before the core reset, expected %0d",
                        u_mon.writes_checked - written, beats));
        random_delay(period_ns);
        pulse_resets(1'b1, 1'b0, RESET_MIN_NS + 0.001 * $urandom_range(20000));
        u_ent.idx_limit = 1 << 30;
        set_enable(1'b1);
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        if (!$value$plusargs("cases=%s", cases_folder))
            cases_folder = "tests/cases";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        finishing        = 1'b0;
        workload_figures = 1'b0;
        register_run     = 1'b0;

        case (test)
            "workload":     test_workload();
            "overflow":     test_overflow();
            "table":        test_table();
            "reset":        test_reset();
            "review":       test_review();
            "bridge_reset": test_bridge_reset();
            default:        fail($sformatf("unknown test %s", test));
        endcase
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Workload: a full tile with prompt neighbours, then the next tile
    // ------------------------------------------------------------------------

    // The tile follows a core reset with 16 index beats outstanding. The
    // figures count from the first hyperprior beat after that reset.
    task automatic test_workload();
        load_case("base");
        most_cycles = 1_100_000;
        first_reset();
        check_id();
        program_registers(1'b0, 1'b0);
        start_streams(2);
        core_reset_outstanding(16);

        u_ent.mode       = u_ent.FAST;
        workload_figures = 1'b1;
        expect_rows(1, 3);
        wait_until(u_lat.beat, LAT_BEATS, 950_000, "latents beats of the first tile");
        wait_expected(55_000, "index and latents beats of the second tile's first rows");
        expect_status(1'b1, 1'b0, 1, "during the second tile");
    endtask

    // ------------------------------------------------------------------------
    // Overflow: slices 0 and 1 wrap; slice ends held into the next slice
    // ------------------------------------------------------------------------

    task automatic test_overflow();
        load_case("overflow");
        most_cycles = 550_000;
        first_reset();
        check_id();
        program_registers(1'b0, 1'b0);
        set_enable(1'b1);
        u_ent.mode       = u_ent.FAST;
        u_ent.slice_hold = 1'b1;
        set_stalls(0, 0, 20, 30);
        start_streams(1);
        wanted_idx = 2 * 1024 + 128;
        wanted_lat = 2 * 256 + 32;
        wait_expected(490_000, "index and latents beats of slices 0 and 1 and rows 0 and 1 of slice 2");
    endtask

    // ------------------------------------------------------------------------
    // Table: every index, slowest symbol returns, stalls on every port
    // ------------------------------------------------------------------------

    localparam int TABLE_ROWS    = 6;
    localparam int ROUND_ENTRIES = 16;

    logic [15:0] table_entries [64];
    int          carry_checks;
    logic [31:0] beat_mean_word [64 * TABLE_ROWS];

    // A requantization word whose results are 2^change times larger, set
    // through the shift field first and the multiplier where that runs out
    function automatic logic [31:0] rescaled(logic [31:0] word, int change);
        int multiplier = int'(word[15:0]);
        int shift      = int'(word[20:16]) - change;
        while (shift < 0) begin
            multiplier = (multiplier >= 32768) ? 65535 : 2 * multiplier;
            shift++;
        end
        while (shift > 31) begin
            multiplier = multiplier / 2;
            shift--;
        end
        return {11'h0, 5'(shift), 16'(multiplier)};
    endfunction

    // Entries at, just around and bit-wise near the scales to come, and some
    // anywhere in the 16-bit range
    function automatic logic [15:0] table_value(int upcoming [128]);
        int near       = upcoming[$urandom_range(127)];
        int bit_number = int'($urandom_range(15));
        int offset     = int'($urandom_range(5)) - 3;
        int sign       = ($urandom_range(1) == 1) ? 1 : -1;
        case ($urandom_range(7))
            0, 1, 2, 3: return 16'(ldec_tb_reference::saturate(near + offset, 0, 65535));
            4:          return 16'(near) ^ (16'd1 << bit_number);
            5:          return 16'(ldec_tb_reference::saturate(near + sign * (1 << bit_number), 0, 65535));
            6:          return 16'($urandom);
            default:    return (16'd1 << bit_number) - 16'($urandom_range(1));
        endcase
    endfunction

    // The entropy decoder holds its symbols until all 16 credits are taken,
    // so no element is between the gather unit and the index FIFO. The scale
    // table and the slice-0 mean and scale registers are rewritten there, and
    // every later beat is checked against the reference with the new values.
    task automatic table_round(int round);
        int          first;
        int          returned;
        int          start = cycle;
        int          upcoming [128];
        logic [31:0] mean_word;
        logic [31:0] scale_word;

        u_ent.mode = u_ent.HOLD;
        while (u_ent.pending.size() < MAX_PENDING) begin
            @(posedge clk);
            if (cycle - start > 20_000) begin
                fail($sformatf("table round %0d: %0d of %0d index beats outstanding", round,
                               u_ent.pending.size(), MAX_PENDING));
                finish_run();
            end
        end
        first    = u_ent.next_index;
        returned = u_ent.returned;

        // Means raised 256 times in odd rounds, scales lowered 32 or 1024 times
        mean_word  = rescaled(headrq[0], (round % 2 == 1) ? 8 : 0);
        scale_word = rescaled(headrq[1], -5 * (round % 3));
        u_reg.write_register(headrq_addr(0), mean_word);
        u_reg.write_register(headrq_addr(1), scale_word);
        headrq_value[0] = mean_word;
        headrq_value[1] = scale_word;

        for (int i = 0; i < 128; i++)
            upcoming[i] = ldec_tb_reference::saturate(
                ldec_tb_reference::head_value(first + i / 8, i % 8, 1, scale_word), 0, 32767);

        // Every other entry is a power of two 2^j. Each scale from 2^(8*(j/8))
        // to 2^j - 1 carries into bit j of that entry's compare, so the entry
        // checks that the carry stops there.
        for (int k = 0; k < ROUND_ENTRIES; k++) begin
            int entry = (ROUND_ENTRIES * round + k) % 64;
            if ((k + round) % 2 == 0) begin
                int power = (entry + 3 * (round / 4)) % 16;
                table_entries[entry] = 16'd1 << power;
                foreach (upcoming[i])
                    if (upcoming[i] < (1 << power) && upcoming[i] >= (1 << (8 * (power / 8))) && power % 8 != 0)
                        carry_checks++;
            end else begin
                table_entries[entry] = table_value(upcoming);
            end
            scale_value[entry]   = {16'h0, table_entries[entry]};
            u_reg.write_register(scale_addr(entry), scale_value[entry]);
        end
        ldec_tb_reference::expect_from(first, table_entries, mean_word, scale_word, headrq[2]);
        for (int n = first; n < 64 * TABLE_ROWS; n++)
            beat_mean_word[n] = mean_word;

        u_ent.mode = u_ent.FAST;
        wait_until(u_ent.returned, returned + MAX_PENDING, 20_000, "symbol beats after a table round");
    endtask

    // The weight stream starts only once the tile has, so the first block
    // waits for its words. From row 2 on, table rounds follow each other.
    task automatic test_table();
        int mismatches;
        int rounds    = 0;
        int saturated = 0;

        load_case("table");
        most_cycles = 340_000;
        ldec_tb_reference::compute_heads();
        mismatches = ldec_tb_reference::case_mismatches();
        check(mismatches == 0, $sformatf("the reference disagrees with %s in %0d words", folder, mismatches));
        table_entries  = scale_table;
        carry_checks   = 0;
        beat_mean_word = '{default: headrq[0]};

        first_reset();
        check_id();
        program_registers(1'b0, 1'b1);
        set_enable(1'b1);
        u_ent.mode = u_ent.SLOW;
        set_stalls(20, 100, 20, 30);
        start_streams(1);
        wait_until(u_hyp.accepted, HYP_BEATS, 20_000, "hyperprior beats of the tile");
        clocks(200);
        u_wgt.stall_pct = 10;

        expect_rows(0, TABLE_ROWS);
        wait_until(u_ent.next_index, 128, 82_000, "index beats of rows 0 and 1");
        while (u_ent.next_index < 64 * TABLE_ROWS - 2 * MAX_PENDING) begin
            table_round(rounds);
            rounds++;
        end
        u_ent.mode = u_ent.SLOW;
        wait_expected(55_000, $sformatf("index and latents beats of rows 0 to %0d", TABLE_ROWS - 1));
        check_registers("after the table rounds");
        for (int n = 0; n < 64 * TABLE_ROWS; n++)
            saturated += ldec_tb_reference::saturated_pendings(n, beat_mean_word[n], headrq[2]);
        $display("run %s: %0d table rounds, %0d elements with a saturated pending value", test, rounds, saturated);
        $display("run %s: %0d scales of the held beats carry into the top bit of a power-of-two entry", test, carry_checks);
        check(carry_checks >= 64 * rounds, $sformatf("%0d carries into a power-of-two entry's top bit, expected at least %0d",
                                                     carry_checks, 64 * rounds));
    endtask

    // ------------------------------------------------------------------------
    // Review cases
    // ------------------------------------------------------------------------

    // lat_ready low for 1,000 cycles at the start of two symbol bursts,
    // ent_idx_ready low for 300 cycles at two head phase starts, and
    // CONTROL.enable cleared during the tile
    task automatic test_review();
        load_case("base");
        most_cycles = 205_000;
        first_reset();
        check_id();
        program_registers(1'b0, 1'b0);
        u_ent.mode          = u_ent.BURST;
        u_ent.lat_holds     = 2;
        u_ent.idx_hold_rows = (64'b1 << 1) | (64'b1 << 2);
        start_streams(1);

        // A full hyperprior buffer does not start a tile while enable is 0
        wait_until(u_hyp.accepted, HYP_BEATS, 20_000, "hyperprior beats of the tile");
        cfg_clocks(40);
        expect_status(1'b0, 1'b1, 0, "with a tile loaded and enable 0");
        check(u_ent.next_index == 0, "an index beat was sent while CONTROL.enable was 0");
        set_enable(1'b1);
        wait_until(u_ent.next_index, 96, 55_000, "index beats of rows 0 and 1");
        expect_status(1'b1, 1'b0, 0, "during the tile");

        // The tile goes on with enable cleared
        set_enable(1'b0);
        expect_rows(0, 4);
        wait_expected(140_000, "index and latents beats of rows 0 to 3 after enable was cleared");
        check(u_ent.bursts >= 2, $sformatf("%0d symbol bursts, expected at least 2", u_ent.bursts));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // A core-domain write swept against each reset, from each cfg_clk cycle
    // of the transfer and at successive clk cycles within it
    task automatic reset_sweep(bit core, bit config_domain);
        for (int offset = 0; offset < 16; offset++) begin
            int          entry = (offset * 7 + (core ? 3 : 0) + (config_domain ? 5 : 0)) % 64;
            logic [31:0] previous;
            logic [31:0] after;
            logic [31:0] value = {16'h0, 16'($urandom)};
            logic [31:0] unused;
            bit          done;
            bit          read_done;

            u_reg.read_register(scale_addr(entry), previous);
            fork
                u_reg.access(1'b1, scale_addr(entry), value, unused, done);
                begin
                    cfg_clocks(offset + 1);
                    #(((offset * 3 + core + 2 * config_domain) % 5) * period_ns);
                    random_delay(period_ns);
                    pulse_resets(core, config_domain, RESET_MIN_NS);
                end
            join
            u_reg.access(1'b0, scale_addr(entry), '0, after, read_done);
            check(read_done, $sformatf("read of SCALE %0d in the first cycle after a reset did not complete", entry));
            if (config_domain)
                check(after === previous || after === value,
                      $sformatf("SCALE %0d reads 0x%h after a configuration reset during its write of 0x%h (was 0x%h)",
                                entry, after, value, previous));
            else
                check(done && after === value,
                      $sformatf("SCALE %0d reads 0x%h after a core reset during its write of 0x%h (write %0s)",
                                entry, after, value, done ? "acknowledged" : "not acknowledged"));
            cfg_clocks($urandom_range(3));
        end
    endtask

    // Register reads and writes while the core decodes, with configuration
    // resets at random points of them
    bit traffic;

    task automatic register_traffic();
        int count = 0;
        while (traffic) begin
            int          entry = $urandom_range(63);
            logic [31:0] rdata;
            bit          done;
            count++;
            if (count % 8 == 0) begin
                fork
                    u_reg.access(1'b0, headrq_addr(entry % 12), '0, rdata, done);
                    begin
                        cfg_clocks($urandom_range(10));
                        random_delay(CFG_PERIOD_NS);
                        pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
                    end
                join
                if (done)
                    check(rdata === headrq_value[entry % 12], $sformatf("HEADRQ %0d read 0x%h", entry % 12, rdata));
                u_reg.expect_register(ID_ADDR, ID_VALUE, "ID in the first cycle after a configuration reset");
            end else if (count % 4 == 1) begin
                u_reg.write_register(scale_addr(entry), scale_value[entry]);
            end else if (count % 4 == 2) begin
                u_reg.read_register(STATUS_ADDR, rdata);
                check(rdata === 32'h1, $sformatf("STATUS reads 0x%h during the tile", rdata));
            end else begin
                u_reg.expect_register(scale_addr(entry), scale_value[entry], $sformatf("SCALE %0d during the tile", entry));
            end
            cfg_clocks($urandom_range(60));
        end
    endtask

    task automatic test_reset();
        load_case("base");
        most_cycles = 240_000;
        first_reset();
        check_id();
        u_reg.expect_register(BRIDGE_ADDR, 32'h0, "BRIDGE after reset");
        expect_status(1'b0, 1'b0, 0, "after reset");
        u_reg.expect_register(CONTROL_ADDR, 32'h0, "CONTROL after reset");

        // Unmapped addresses and unused bits
        u_reg.write_register(16'h0108, 32'hFFFF_FFFF);
        u_reg.write_register(16'h0330, 32'hFFFF_FFFF);
        u_reg.write_register(16'h0400, 32'hFFFF_FFFF);
        u_reg.write_register(CONTROL_ADDR, 32'hFFFF_FFFE);
        u_reg.expect_register(CONTROL_ADDR, 32'h0, "CONTROL after writing only unused bits");
        u_reg.expect_register(16'h0108, 32'h0, "unmapped 0x0108");
        u_reg.expect_register(16'h0330, 32'h0, "unmapped 0x0330");
        u_reg.expect_register(16'h0400, 32'h0, "unmapped 0x0400");
        u_reg.expect_register(16'h0008, 32'h0, "unmapped 0x0008");
        u_reg.expect_register(16'hFFFC, 32'h0, "unmapped 0xFFFC");

        // Each reset alone and both together, across one core-domain write
        reset_sweep(1'b1, 1'b0);
        reset_sweep(1'b0, 1'b1);
        reset_sweep(1'b1, 1'b1);

        // Identification and bridge status answer during a long core reset
        fork
            pulse_resets(1'b1, 1'b0, 300.0);
            begin
                cfg_clocks(8);
                u_reg.expect_register(BRIDGE_ADDR, 32'h1, "BRIDGE during a core reset");
                u_reg.expect_register(ID_ADDR, ID_VALUE, "ID during a core reset");
                u_reg.expect_register(16'h0006, 32'h1, "BRIDGE, with address bits 1:0 set, during a core reset");
            end
        join
        cfg_clocks(8);
        u_reg.expect_register(BRIDGE_ADDR, 32'h0, "BRIDGE after a core reset");

        program_registers(1'b1, 1'b1);
        u_reg.expect_register(16'h0203, scale_value[0], "SCALE 0 with address bits 1:0 set");

        // Core resets with index beats outstanding, with stalls on every port
        u_ent.mode          = u_ent.RANDOM;
        u_ent.sym_stall_pct = 60;
        set_stalls(20, 10, 20, 30);
        start_streams(1);
        core_reset_outstanding(1);
        core_reset_outstanding(10);
        core_reset_written(2 * $urandom_range(31) + 1);
        check_registers("after core resets");

        // The tile's first rows with register traffic and configuration resets
        wait_until(u_ent.next_index, 1, 40_000, "first index beat of the tile");
        expect_rows(0, 4);
        traffic = 1'b1;
        fork
            register_traffic();
            begin
                wait_until(u_lat.beat, wanted_lat - 8, 200_000, "latents beats of rows 0 to 3");
                traffic = 1'b0;
            end
        join
        wait_expected(20_000, "index and latents beats of rows 0 to 3");
    endtask

    // ------------------------------------------------------------------------
    // Core reset across a bridge access
    // ------------------------------------------------------------------------

    localparam int BRIDGE_STEPS = 20;

    // One CONTROL access, started at a cfg_clk edge. The request rises 1 ns
    // later, so that E0, the first edge that samples it, never depends on
    // event order. Returns the edge at which reg_ack rises, counted from E0,
    // and the times of that edge and of E0.
    task automatic timed_access(input bit write, input logic [31:0] wdata, output logic [31:0] rdata,
                                output bit done, output int rise_edge, output realtime rise_ns,
                                output realtime first_ns);
        int edges = -1;
        #1.0;
        fork
            u_reg.access(write, CONTROL_ADDR, wdata, rdata, done);
            begin
                do begin
                    @(posedge cfg_clk);
                    edges++;
                    rise_ns = $realtime;
                    if (edges == 0)
                        first_ns = rise_ns;
                    #0.01;
                end while (reg_ack !== 1'b1 && edges < 200);
            end
        join
        rise_edge = edges;
    endtask

    // Whole number of cfg_clk cycles that is nearest a whole number of clk
    // cycles, at least long enough for one access and its release
    function automatic int phase_matched_cycles();
        longint clk_ps = 2 * half_period_ps;
        longint cfg_ps = longint'(CFG_PERIOD_NS * 1000.0);
        longint best_error = clk_ps;
        int     best = 30;
        for (int count = 30; count < 60; count++) begin
            longint rest  = (count * cfg_ps) % clk_ps;
            longint error = (rest < clk_ps - rest) ? rest : clk_ps - rest;
            if (error < best_error) begin
                best_error = error;
                best       = count;
            end
        end
        return best;
    endfunction

    // Each step first measures an undisturbed CONTROL access of the same
    // kind, whose reg_ack rises at edge Er. The swept access starts a
    // phase-matched number of cfg_clk cycles later, so it crosses with the
    // same clk phase and would rise at the same Er. rst_n then falls at step
    // n of 0.5 ns over the two cycles before Er, at Er-2 + 0.25 ns + n * 0.5 ns,
    // and is held for its minimum length. The extra 0.25 ns keeps every reset
    // edge off the cfg_clk edges, and pulse_resets moves it off the clk
    // edges, so event order never decides.
    task automatic bridge_step(bit write, int step, ref int interrupted, ref int rise_edge);
        int          gap = phase_matched_cycles();
        logic [31:0] rdata;
        logic [31:0] wanted;
        bit          done;
        bit          after_reset;
        int          edge_seen;
        realtime     rise_ns;
        realtime     first_ns;

        if (!write)
            set_enable(1'b1);
        cfg_clocks(1);
        fork
            timed_access(write, 32'h0, rdata, done, rise_edge, rise_ns, first_ns);
            cfg_clocks(gap);
        join
        check(done && rise_edge >= 2,
              $sformatf("undisturbed CONTROL %s: reg_ack rose at E%0d", write ? "write" : "read", rise_edge));
        if (!write)
            check(rdata === 32'h1, $sformatf("undisturbed CONTROL read returned 0x%h, expected 0x1", rdata));

        fork
            timed_access(write, {31'h0, write}, rdata, done, edge_seen, rise_ns, first_ns);
            begin
                #(CFG_PERIOD_NS * (rise_edge - 1) + 0.25 + 0.5 * step);
                pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
            end
        join

        // An access acknowledged before rst_n fell is undone by the reset
        after_reset = rise_ns > core_reset_ns;
        if (after_reset)
            interrupted++;
        wanted = after_reset ? {31'h0, write} : {31'h0, !write};
        if (write)
            u_reg.read_register(CONTROL_ADDR, rdata);
        check(done && rdata === wanted,
              $sformatf("CONTROL %s step %0d: rst_n fell %.3f ns after E0, reg_ack rose at E%0d (undisturbed E%0d); %s 0x%h, expected 0x%h",
                        write ? "write" : "read", step, core_reset_ns - first_ns, edge_seen, rise_edge,
                        write ? "read back" : "returned", rdata, wanted));
    endtask

    task automatic test_bridge_reset();
        int writes_interrupted = 0;
        int reads_interrupted  = 0;
        int write_edge;
        int read_edge;

        most_cycles  = 100_000;
        register_run = 1'b1;
        first_reset();
        u_reg.expect_register(CONTROL_ADDR, 32'h0, "CONTROL after reset");

        for (int step = 0; step < BRIDGE_STEPS; step++)
            bridge_step(1'b1, step, writes_interrupted, write_edge);
        for (int step = 0; step < BRIDGE_STEPS; step++)
            bridge_step(1'b0, step, reads_interrupted, read_edge);

        $display("run %s: rst_n fell before reg_ack rose in %0d of %0d CONTROL writes (undisturbed rise E%0d) and %0d of %0d reads (E%0d)",
                 test, writes_interrupted, BRIDGE_STEPS, write_edge, reads_interrupted, BRIDGE_STEPS, read_edge);
        check(writes_interrupted == BRIDGE_STEPS && reads_interrupted == BRIDGE_STEPS,
              $sformatf("rst_n fell before reg_ack rose in %0d write and %0d read steps of %0d, expected all",
                        writes_interrupted, reads_interrupted, BRIDGE_STEPS));
        expect_status(1'b0, 1'b0, 0, "after the bridge reset steps");
    endtask

endmodule
