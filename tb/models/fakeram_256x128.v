// ============================================================================
// fakeram_256x128.v : behavioural 256x128 buffer SRAM model with access log
// ============================================================================

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg [127:0] mem [0:255];
    integer     ram;

    // Buffer number from the instance path (u_hbufN or u_sbufN)
    initial ram = ldec_tb_pkg::ram_number($sformatf("%m"));

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                ldec_tb_pkg::record_write(ram, addr_in, wd_in);
            end else begin
                ldec_tb_pkg::record_read(ram);
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 128'bx;
        end
    end

endmodule
