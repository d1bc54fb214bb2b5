// ============================================================================
// ldec_bridge.sv : register port bridge from cfg_clk to clk
// ============================================================================

module ldec_bridge #(
    parameter int LANE_CIN = 6
) (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        core_rst_n_raw,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        clk,
    input  logic        rst_n,
    output logic        acc_valid,
    output logic        acc_write,
    output logic [15:2] acc_addr,
    output logic [31:0] acc_wdata,
    input  logic        acc_done,
    input  logic [31:0] acc_rdata
);

    typedef enum logic [1:0] {
        BRIDGE_IDLE    = 2'd0,
        BRIDGE_WAIT    = 2'd1,
        BRIDGE_RESPOND = 2'd2
    } bridge_state_t;

    localparam logic [7:0]  LANE_CIN_FIELD = 8'(LANE_CIN);
    localparam logic [7:0]  LANE_MAC_FIELD = 8'(4 * LANE_CIN);
    localparam logic [31:0] ID_VALUE       = {16'h1dec, LANE_CIN_FIELD, LANE_MAC_FIELD};

    // cfg_clk side
    logic               core_rst_n_sync;
    logic               core_rst_n_stage1_q;
    logic               core_rst_n_stage2_q;
    logic               core_in_reset;
    logic               req_q;
    bridge_state_t      state_q;
    logic               cfg_access;
    logic [31:0]        cfg_value;
    logic               cross_req_q;
    logic               cross_ack;
    logic               ack_q;
    logic [31:0]        rdata_q;
    logic               hold_write_q;
    logic [15:2]        hold_addr_q;
    logic [31:0]        hold_wdata_q;

    // clk side
    logic               cross_req;
    logic               start;
    logic               busy_q;
    logic               core_ack_q;
    logic               acc_valid_q;
    logic               acc_write_q;
    logic [15:2]        acc_addr_q;
    logic [31:0]        acc_wdata_q;
    logic [31:0]        core_rdata_q;

    // ========================================================================
    // cfg_clk domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // View of the core reset
    // ------------------------------------------------------------------------

    ldec_reset_sync u_core_reset_sync (
        .clk         (cfg_clk),
        .async_rst_n (core_rst_n_raw),
        .sync_rst_n  (core_rst_n_sync)
    );

    // Two plain flops after the synchronizer, so that every bridge flop sees
    // the core reset from one flop output and in the same cycle.
    always_ff @(posedge cfg_clk) begin
        core_rst_n_stage1_q <= core_rst_n_sync;
        core_rst_n_stage2_q <= core_rst_n_stage1_q;
    end

    assign core_in_reset = !core_rst_n_stage2_q;

    // ------------------------------------------------------------------------
    // Request register and decode
    // ------------------------------------------------------------------------

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= reg_req;
        end
    end

    // ID and BRIDGE are the only cfg_clk registers. Every other address,
    // mapped or not, is answered by the core.
    assign cfg_access = (reg_addr[15:3] == 13'd0);
    assign cfg_value  = reg_addr[2] ? {31'd0, core_in_reset} : ID_VALUE;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    ldec_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk      (cfg_clk),
        .async_in (core_ack_q),
        .sync_out (cross_ack)
    );

    // A core access starts only when the acknowledge of the previous one has
    // fallen, also after a cfg_clk reset, and never while the core is in reset.
    // A request in flight when the core reset is seen is withdrawn and sent
    // again after the reset, so the core may perform it twice.
    //
    // core_in_reset rises two cfg_clk edges after the synchronizer output
    // falls, and a reset in those edges can undo an access that the core has
    // already acknowledged. The acknowledge flop alone therefore also takes
    // the synchronizer output, which falls as soon as rst_n is asserted: a
    // core acknowledge is withheld at every edge at which the core is in
    // reset, the state moves on regardless, and a withheld access returns to
    // idle once core_in_reset is seen and is sent again after the reset. Only
    // ack_q decides on the asynchronously asserted signal, so the request and
    // the acknowledge cannot disagree.
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            state_q     <= BRIDGE_IDLE;
            cross_req_q <= 1'b0;
            ack_q       <= 1'b0;
        end else begin
            case (state_q)
                BRIDGE_IDLE: begin
                    if (req_q && cfg_access) begin
                        ack_q   <= 1'b1;
                        state_q <= BRIDGE_RESPOND;
                    end else if (req_q && !core_in_reset && !cross_ack) begin
                        cross_req_q <= 1'b1;
                        state_q     <= BRIDGE_WAIT;
                    end
                end
                BRIDGE_WAIT: begin
                    if (core_in_reset) begin
                        cross_req_q <= 1'b0;
                        state_q     <= BRIDGE_IDLE;
                    end else if (cross_ack) begin
                        cross_req_q <= 1'b0;
                        ack_q       <= core_rst_n_sync;
                        state_q     <= BRIDGE_RESPOND;
                    end
                end
                default: begin
                    if (!req_q || (!ack_q && core_in_reset)) begin
                        ack_q   <= 1'b0;
                        state_q <= BRIDGE_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Holding registers, not reset
    // ------------------------------------------------------------------------

    always_ff @(posedge cfg_clk) begin
        if ((state_q == BRIDGE_IDLE) && req_q && !cfg_access) begin
            hold_write_q <= reg_write;
            hold_addr_q  <= reg_addr[15:2];
            hold_wdata_q <= reg_wdata;
        end
    end

    // The core read data is stable while its acknowledge is high.
    always_ff @(posedge cfg_clk) begin
        if ((state_q == BRIDGE_IDLE) && req_q && cfg_access) begin
            rdata_q <= cfg_value;
        end else if ((state_q == BRIDGE_WAIT) && cross_ack && !core_in_reset) begin
            rdata_q <= core_rdata_q;
        end
    end

    assign reg_ack   = ack_q && cfg_rst_n;
    assign reg_rdata = rdata_q;

    // ========================================================================
    // clk domain
    // ========================================================================

    ldec_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk      (clk),
        .async_in (cross_req_q),
        .sync_out (cross_req)
    );

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    // An access that has started always runs to acc_done, and the
    // acknowledge then stays high until the request is seen low.
    assign start = cross_req && !busy_q && !core_ack_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_q      <= 1'b0;
            core_ack_q  <= 1'b0;
            acc_valid_q <= 1'b0;
        end else begin
            acc_valid_q <= start;
            if (start) begin
                busy_q <= 1'b1;
            end else if (busy_q && acc_done) begin
                busy_q     <= 1'b0;
                core_ack_q <= 1'b1;
            end else if (core_ack_q && !cross_req) begin
                core_ack_q <= 1'b0;
            end
        end
    end

    // The holding registers are stable while the request is high.
    always_ff @(posedge clk) begin
        if (start) begin
            acc_write_q <= hold_write_q;
            acc_addr_q  <= hold_addr_q;
            acc_wdata_q <= hold_wdata_q;
        end
    end

    always_ff @(posedge clk) begin
        if (busy_q && acc_done) begin
            core_rdata_q <= acc_rdata;
        end
    end

    assign acc_valid = acc_valid_q;
    assign acc_write = acc_write_q;
    assign acc_addr  = acc_addr_q;
    assign acc_wdata = acc_wdata_q;

endmodule
