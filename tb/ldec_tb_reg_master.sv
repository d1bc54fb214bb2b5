// ============================================================================
// ldec_tb_reg_master.sv : register port master and handshake checker
// ============================================================================

module ldec_tb_reg_master (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        rst_n,
    output logic        reg_req,
    output logic        reg_write,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata
);

    import ldec_tb_pkg::*;

    localparam int CFG_ANSWER  = 3;
    localparam int CORE_ANSWER = 20;
    localparam int ACK_FALL    = 20;
    localparam int RESET_VIEW  = 5;
    localparam int GIVE_UP     = 4000;

    bit          armed;
    bit          busy;
    bit          reset_seen;
    int          core_reset_edges;
    int          quiet_edges;
    int          cfg_quiet_edges;
    int          release_edges;
    int          core_answer_max;
    int          accesses;
    logic        last_req;
    logic        last_ack;
    logic [31:0] last_rdata;

    function automatic bit cfg_domain(logic [15:0] addr);
        return addr[15:2] <= 14'd1;
    endfunction

    function automatic bit core_register(logic [15:0] addr);
        return addr[15:2] == 14'h40 || addr[15:2] == 14'h41
            || addr[15:8] == 8'h02 || (addr[15:8] == 8'h03 && addr[7:2] < 6'd12);
    endfunction

    initial begin
        reg_req          = 1'b0;
        reg_write        = 1'b0;
        reg_addr         = '0;
        reg_wdata        = '0;
        armed            = 1'b0;
        busy             = 1'b0;
        reset_seen       = 1'b0;
        core_reset_edges = 0;
        quiet_edges      = 0;
        cfg_quiet_edges  = 0;
        release_edges    = 0;
        core_answer_max  = 0;
        accesses         = 0;
        last_req         = 1'b0;
        last_ack         = 1'b0;
        last_rdata       = '0;
    end

    // ------------------------------------------------------------------------
    // One four-phase access; done is 0 when a configuration reset ends it
    // ------------------------------------------------------------------------

    task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit done);
        int  edges;
        bit  settled;
        bit  held_off;
        while (busy)
            @(posedge cfg_clk);
        busy  = 1'b1;
        done  = 1'b0;
        rdata = '0;
        while (!cfg_rst_n || reg_ack)
            @(posedge cfg_clk);
        settled  = quiet_edges >= 10;
        held_off = cfg_quiet_edges < 8;
        reg_req   <= 1'b1;
        reg_write <= write;
        reg_addr  <= addr;
        reg_wdata <= wdata;
        edges = 0;
        forever begin
            @(posedge cfg_clk or negedge cfg_rst_n);
            if (!cfg_rst_n)
                break;
            edges++;
            if (reg_ack) begin
                rdata = reg_rdata;
                done  = 1'b1;
                break;
            end
            if (edges == GIVE_UP) begin
                fail($sformatf("no reg_ack after %0d cfg_clk cycles for %s of 0x%h", edges,
                               write ? "a write" : "a read", addr));
                break;
            end
        end
        if (done) begin
            accesses++;
            // A request just after a configuration reset waits for the
            // synchronizer and for the handshake that the reset cut short
            if (cfg_domain(addr) && edges > (held_off ? CORE_ANSWER : CFG_ANSWER))
                fail($sformatf("access to 0x%h took %0d cfg_clk cycles, limit %0d", addr, edges,
                               held_off ? CORE_ANSWER : CFG_ANSWER));
            if (!cfg_domain(addr) && settled && quiet_edges >= edges + 10) begin
                if (edges > core_answer_max)
                    core_answer_max = edges;
                if (edges > CORE_ANSWER)
                    fail($sformatf("core-domain access to 0x%h took %0d cfg_clk cycles, limit %0d", addr,
                                   edges, CORE_ANSWER));
            end
            reg_req <= 1'b0;
            edges = 0;
            do begin
                @(posedge cfg_clk or negedge cfg_rst_n);
                edges++;
            end while (cfg_rst_n && reg_ack && edges < GIVE_UP);
        end else begin
            reg_req = 1'b0;
        end
        busy = 1'b0;
    endtask

    task automatic write_register(input logic [15:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        bit          done;
        access(1'b1, addr, wdata, unused, done);
        if (!done)
            fail($sformatf("write of 0x%h did not complete", addr));
    endtask

    task automatic read_register(input logic [15:0] addr, output logic [31:0] rdata);
        bit done;
        access(1'b0, addr, '0, rdata, done);
        if (!done)
            fail($sformatf("read of 0x%h did not complete", addr));
    endtask

    task automatic expect_register(input logic [15:0] addr, input logic [31:0] wanted, input string what);
        logic [31:0] rdata;
        read_register(addr, rdata);
        if (rdata !== wanted)
            fail($sformatf("%s: register 0x%h read 0x%h, expected 0x%h", what, addr, rdata, wanted));
    endtask

    // ------------------------------------------------------------------------
    // Handshake rules
    // ------------------------------------------------------------------------

    // The master is reset with the configuration domain
    always @(negedge cfg_rst_n) begin
        reg_req = 1'b0;
        #0.001;
        if (armed && reg_ack)
            fail("reg_ack did not fall as cfg_rst_n was asserted");
    end

    // reg_ack is undefined until the first configuration reset
    always @(posedge cfg_clk) begin
        core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
        quiet_edges      = rst_n ? quiet_edges + 1 : 0;
        cfg_quiet_edges  = cfg_rst_n ? cfg_quiet_edges + 1 : 0;
        reset_seen      |= !cfg_rst_n;

        if (armed && reset_seen) begin
            if (!cfg_rst_n && reg_ack)
                fail("reg_ack high while cfg_rst_n is asserted");
            if (cfg_rst_n && reg_ack && !last_ack && !last_req)
                fail($sformatf("reg_ack rose with no request (address 0x%h)", reg_addr));
            if (cfg_rst_n && reg_ack && !last_ack && core_register(reg_addr) && core_reset_edges > RESET_VIEW)
                fail($sformatf("reg_ack rose for core register 0x%h %0d cfg_clk cycles into a core reset",
                               reg_addr, core_reset_edges));
            if (cfg_rst_n && last_ack && last_req && !reg_ack)
                fail($sformatf("reg_ack fell while reg_req was still high (address 0x%h)", reg_addr));
            if (cfg_rst_n && last_ack && reg_ack && reg_rdata !== last_rdata)
                fail($sformatf("reg_rdata changed while reg_ack was high (address 0x%h)", reg_addr));
            release_edges = (reg_ack && !reg_req) ? release_edges + 1 : 0;
            if (release_edges > ACK_FALL)
                fail($sformatf("reg_ack still high %0d cycles after reg_req fell", release_edges));
        end
        last_req   = reg_req;
        last_ack   = reg_ack;
        last_rdata = reg_rdata;
    end

endmodule
