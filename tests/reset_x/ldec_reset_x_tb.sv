// ============================================================================
// ldec_reset_x_tb.sv : four-state reset simulation of ldec_top
// ============================================================================

`timescale 1ns/1ps

module ldec_reset_x_tb;

    // Clocks
    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    always #0.463 clk = ~clk;
    always #2.5 cfg_clk = ~cfg_clk;

    // Stimulus: controls known, data unknown
    logic         rst_n = 1'b0;
    logic         cfg_rst_n = 1'b0;
    logic [255:0] hyp_data = 'x;
    logic [127:0] wgt_data = 'x;
    logic [63:0]  ent_sym_data = 'x;
    logic [15:0]  reg_addr = 'x;
    logic [31:0]  reg_wdata = 'x;
    logic         reg_write = 1'bx;

    logic         hyp_ready;
    logic         wgt_ready;
    logic         ent_idx_valid;
    logic [47:0]  ent_idx_data;
    logic         ent_sym_ready;
    logic         lat_valid;
    logic [255:0] lat_data;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [6:0]   scan_out;

    ldec_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (7'b0),
        .scan_out      (scan_out),
        .hyp_valid     (1'b0),
        .hyp_ready     (hyp_ready),
        .hyp_data      (hyp_data),
        .wgt_valid     (1'b0),
        .wgt_ready     (wgt_ready),
        .wgt_data      (wgt_data),
        .ent_idx_valid (ent_idx_valid),
        .ent_idx_ready (1'b1),
        .ent_idx_data  (ent_idx_data),
        .ent_sym_valid (1'b0),
        .ent_sym_ready (ent_sym_ready),
        .ent_sym_data  (ent_sym_data),
        .lat_valid     (lat_valid),
        .lat_ready     (1'b1),
        .lat_data      (lat_data),
        .reg_req       (1'b0),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata)
    );

    wire [5:0] controls = {hyp_ready, wgt_ready, ent_idx_valid, ent_sym_ready, lat_valid, reg_ack};

    integer errors = 0;
    integer cycle;

    // Reset at the minimum length of 40 ns, then 200 core cycles of idle
    initial begin
        #40;
        if (controls !== 6'b0) begin
            $display("XCHECK FAIL during reset: controls %b", controls);
            errors = errors + 1;
        end
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(posedge clk);
            #0.2;
            if (cycle >= 8 && ^controls === 1'bx) begin
                $display("XCHECK FAIL cycle %0d after reset: controls %b (hyp_ready wgt_ready ent_idx_valid ent_sym_ready lat_valid reg_ack)", cycle, controls);
                errors = errors + 1;
            end
        end
        if (hyp_ready !== 1'b1 || wgt_ready !== 1'b1) begin
            $display("XCHECK FAIL ready not raised after reset: hyp_ready %b wgt_ready %b", hyp_ready, wgt_ready);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("XCHECK PASS controls %b after reset", controls);
        end
        $finish;
    end

endmodule
