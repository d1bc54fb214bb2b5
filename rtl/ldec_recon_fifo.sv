// ============================================================================
// ldec_recon_fifo.sv : 16-entry clock-gated flop FIFO
// ============================================================================

module ldec_recon_fifo #(
    parameter int WIDTH = 48
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head_data,
    output logic             empty
);

    // Assertions are checked once a reset has been applied, since every
    // register may hold any value before it
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    logic [4:0]             write_ptr_q;
    logic [4:0]             read_ptr_q;
    logic                   full;
    logic [15:0]            read_select_q;
    logic [15:0][WIDTH-1:0] entries;
    logic [WIDTH-1:0]       head_or;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // Bit 4 of each pointer tells a full FIFO from an empty one.
    assign empty = (write_ptr_q == read_ptr_q);
    assign full  = (write_ptr_q[4] != read_ptr_q[4]) && (write_ptr_q[3:0] == read_ptr_q[3:0]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr_q <= 5'd0;
        end else if (push) begin
            write_ptr_q <= write_ptr_q + 5'd1;
        end
    end

    // Pop may be decided late in the cycle, so it only selects the next value.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_ptr_q <= 5'd0;
        end else if (pop) begin
            read_ptr_q <= read_ptr_q + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < 16; i++) begin : g_entry
        logic             write_here;
        logic             entry_clk;
        logic [WIDTH-1:0] value_q;

        assign write_here = push && (write_ptr_q[3:0] == 4'(i));

        ldec_clock_gate u_gate (
            .clk       (clk),
            .enable    (write_here),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value_q <= push_data;
        end

        assign entries[i] = value_q;
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    // A one-hot copy of the read pointer turns the read into an AND-OR, which
    // takes about half the cells of a binary multiplexer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_select_q <= 16'd1;
        end else if (pop) begin
            read_select_q <= {read_select_q[14:0], read_select_q[15]};
        end
    end

    always_comb begin
        head_or = '0;
        for (int i = 0; i < 16; i++) begin
            head_or = head_or | (entries[i] & {WIDTH{read_select_q[i]}});
        end
    end

    assign head_data = head_or;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(push && full));
            assert (!(pop && empty));
            assert (read_select_q == (16'd1 << read_ptr_q[3:0]));
        end
    end

endmodule
