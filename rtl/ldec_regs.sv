// ============================================================================
// ldec_regs.sv : core-domain register block
// ============================================================================

module ldec_regs (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              acc_valid,
    input  logic              acc_write,
    input  logic [15:2]       acc_addr,
    input  logic [31:0]       acc_wdata,
    output logic              acc_done,
    output logic [31:0]       acc_rdata,
    output logic              ctrl_enable,
    output logic [12*21-1:0]  head_rq,
    input  logic              status_busy,
    input  logic              status_hyp_full,
    input  logic [15:0]       status_tiles_done,
    output logic              tbl_we,
    output logic [5:0]        tbl_addr,
    output logic [15:0]       tbl_wdata,
    input  logic [15:0]       tbl_rdata
);

    typedef enum logic [2:0] {
        READ_NONE    = 3'd0,
        READ_CONTROL = 3'd1,
        READ_STATUS  = 3'd2,
        READ_SCALE   = 3'd3,
        READ_HEAD    = 3'd4
    } read_source_t;

    logic               hit_control;
    logic               hit_status;
    logic               hit_scale;
    logic               hit_head;
    read_source_t       source;

    logic [3:0]         pipe_valid_q;
    read_source_t       source_q;
    logic [3:0]         head_select_q;
    logic               enable_q;
    logic               tbl_we_q;
    logic [5:0]         tbl_addr_q;
    logic [15:0]        tbl_wdata_q;
    logic [11:0][20:0]  head_q;
    logic [31:0]        read_value;
    logic               done_q;
    logic [31:0]        rdata_q;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    assign hit_control = (acc_addr == 14'h0040);
    assign hit_status  = (acc_addr == 14'h0041);
    assign hit_scale   = (acc_addr[15:8] == 8'h02);
    assign hit_head    = (acc_addr[15:8] == 8'h03) && (acc_addr[7:2] < 6'd12);

    always_comb begin
        if (hit_control) begin
            source = READ_CONTROL;
        end else if (hit_status) begin
            source = READ_STATUS;
        end else if (hit_scale) begin
            source = READ_SCALE;
        end else if (hit_head) begin
            source = READ_HEAD;
        end else begin
            source = READ_NONE;
        end
    end

    // ------------------------------------------------------------------------
    // Access pipeline
    // ------------------------------------------------------------------------

    // Every access takes the same four stages, because a table read crosses
    // the die twice: the address is registered here and again in the
    // reconstruction unit, and its registered read data gets a whole cycle to
    // come back.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pipe_valid_q <= 4'd0;
            done_q       <= 1'b0;
        end else begin
            pipe_valid_q <= {pipe_valid_q[2:0], acc_valid};
            done_q       <= pipe_valid_q[3];
        end
    end

    always_ff @(posedge clk) begin
        if (acc_valid) begin
            source_q      <= source;
            head_select_q <= acc_addr[5:2];
        end
    end

    // ------------------------------------------------------------------------
    // CONTROL
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
        end else if (acc_valid && acc_write && hit_control) begin
            enable_q <= acc_wdata[0];
        end
    end

    assign ctrl_enable = enable_q;

    // ------------------------------------------------------------------------
    // SCALE, through the table port of the reconstruction unit
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tbl_we_q <= 1'b0;
        end else begin
            tbl_we_q <= acc_valid && acc_write && hit_scale;
        end
    end

    always_ff @(posedge clk) begin
        if (acc_valid && hit_scale) begin
            tbl_addr_q  <= acc_addr[7:2];
            tbl_wdata_q <= acc_wdata[15:0];
        end
    end

    assign tbl_we    = tbl_we_q;
    assign tbl_addr  = tbl_addr_q;
    assign tbl_wdata = tbl_wdata_q;

    // ------------------------------------------------------------------------
    // HEADRQ, kept over a core reset
    // ------------------------------------------------------------------------

    for (genvar n = 0; n < 12; n++) begin : g_head
        always_ff @(posedge clk) begin
            if (acc_valid && acc_write && hit_head && (acc_addr[5:2] == 4'(n))) begin
                head_q[n] <= acc_wdata[20:0];
            end
        end
    end

    assign head_rq = head_q;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always_comb begin
        case (source_q)
            READ_CONTROL: read_value = {31'd0, enable_q};
            READ_STATUS:  read_value = {status_tiles_done, 14'd0, status_hyp_full, status_busy};
            READ_SCALE:   read_value = {16'd0, tbl_rdata};
            READ_HEAD:    read_value = {11'd0, head_q[head_select_q]};
            default:      read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (pipe_valid_q[3]) begin
            rdata_q <= read_value;
        end
    end

    assign acc_done  = done_q;
    assign acc_rdata = rdata_q;

endmodule
