// ============================================================================
// ldec_east_miter.sv : the east symbol and index registers moved from the
// unit to the top change nothing that leaves the unit's east logic
// ============================================================================

// Old: the unit's own input register, as at commit 500fc61. rst_pin is the
// unit's rst_n pin (the top's recon_rst_n), which the top's east_rst_n
// equals, since both are the same edge register of the core reset.
module ldec_east_old (
    input  logic        clk,
    input  logic        rst_pin,
    input  logic        lat_space,
    input  logic        index_empty,
    input  logic [47:0] index_head,
    input  logic        ent_idx_ready,
    input  logic        ent_sym_valid,
    input  logic [63:0] ent_sym_data,
    output logic        index_pop,
    output logic        ent_idx_valid,
    output logic [47:0] ent_idx_data,
    output logic        ent_sym_ready,
    output logic        symbol_valid,
    output logic [63:0] symbol_data
);
    logic reset_q;
    logic idx_valid;
    logic sym_ready;

    always_ff @(posedge clk) reset_q <= rst_pin;

    ldec_recon_east_a u_east (
        .clk (clk), .rst_n (reset_q), .port_rst_n (rst_pin), .lat_space (lat_space),
        .index_empty (index_empty), .index_head (index_head), .index_pop (index_pop),
        .ent_idx_valid (idx_valid), .ent_idx_ready (ent_idx_ready), .ent_idx_data (ent_idx_data),
        .ent_sym_valid (ent_sym_valid), .ent_sym_ready (sym_ready), .ent_sym_data (ent_sym_data),
        .symbol_valid (symbol_valid), .symbol_data (symbol_data)
    );

    assign ent_idx_valid = idx_valid & rst_pin;
    assign ent_sym_ready = sym_ready & rst_pin;
endmodule

// New: the top's east symbol and index registers (rtl/ldec_top.sv) around
// the unit
module ldec_east_new (
    input  logic        clk,
    input  logic        rst_pin,
    input  logic        lat_space,
    input  logic        index_empty,
    input  logic [47:0] index_head,
    input  logic        ent_idx_ready,
    input  logic        ent_sym_valid,
    input  logic [63:0] ent_sym_data,
    output logic        index_pop,
    output logic        ent_idx_valid,
    output logic [47:0] ent_idx_data,
    output logic        ent_sym_ready,
    output logic        symbol_valid,
    output logic [63:0] symbol_data
);
    logic        reset_q;
    logic        idx_valid;
    logic        idx_sent_q;
    logic        sym_ready;
    logic        sym_reset_q;
    logic        sym_valid_q;
    logic [63:0] sym_data_q;

    always_ff @(posedge clk) reset_q <= rst_pin;

`ifdef BAD_RESET
    // Bad input for the proof: the register without its reset
    always_ff @(posedge clk) sym_valid_q <= ent_sym_valid && ent_sym_ready;
`elsif BAD_READY
    // Bad input for the proof: the ungated ready
    always_ff @(posedge clk) begin
        sym_reset_q <= rst_pin;
        if (!sym_reset_q) sym_valid_q <= 1'b0;
        else              sym_valid_q <= ent_sym_valid && sym_ready;
    end
`else
    always_ff @(posedge clk) begin
        sym_reset_q <= rst_pin;
        if (!sym_reset_q) sym_valid_q <= 1'b0;
        else              sym_valid_q <= ent_sym_valid && ent_sym_ready;
    end
`endif
    always_ff @(posedge clk) sym_data_q <= ent_sym_data;

`ifdef BAD_SENT
    // Bad input for the proof: the flag set again while it is set
    always_ff @(posedge clk) idx_sent_q <= idx_valid && ent_idx_ready;
`else
    always_ff @(posedge clk) idx_sent_q <= idx_valid && !idx_sent_q && ent_idx_ready;
`endif

    ldec_recon_east u_east (
        .clk (clk), .rst_n (reset_q), .lat_space (lat_space),
        .index_empty (index_empty), .index_head (index_head), .index_pop (index_pop),
        .idx_valid (idx_valid), .idx_sent (idx_sent_q), .ent_idx_data (ent_idx_data),
        .ent_sym_ready (sym_ready), .sym_valid (sym_valid_q), .sym_data (sym_data_q),
        .symbol_valid (symbol_valid), .symbol_data (symbol_data)
    );

    assign ent_idx_valid = idx_valid & !idx_sent_q & rst_pin;
    assign ent_sym_ready = sym_ready & rst_pin;
endmodule

// Both from one reset, every input free afterwards
module ldec_east_miter (
    input  logic        clk,
    input  logic        rst_pin,
    input  logic        lat_space,
    input  logic        index_empty,
    input  logic [47:0] index_head,
    input  logic        ent_idx_ready,
    input  logic        ent_sym_valid,
    input  logic [63:0] ent_sym_data
);
    logic        pop_a, pop_b, iv_a, iv_b, sr_a, sr_b, sv_a, sv_b;
    logic [47:0] id_a, id_b;
    logic [63:0] sd_a, sd_b;

    ldec_east_old u_a (.clk, .rst_pin, .lat_space, .index_empty, .index_head, .ent_idx_ready,
        .ent_sym_valid, .ent_sym_data, .index_pop (pop_a), .ent_idx_valid (iv_a),
        .ent_idx_data (id_a), .ent_sym_ready (sr_a), .symbol_valid (sv_a), .symbol_data (sd_a));
    ldec_east_new u_b (.clk, .rst_pin, .lat_space, .index_empty, .index_head, .ent_idx_ready,
        .ent_sym_valid, .ent_sym_data, .index_pop (pop_b), .ent_idx_valid (iv_b),
        .ent_idx_data (id_b), .ent_sym_ready (sr_b), .symbol_valid (sv_b), .symbol_data (sd_b));

    // Two cycles of reset at the start: the pin, then the registered copy
    logic [1:0] age = 2'd0;
    always_ff @(posedge clk) if (age != 2'd3) age <= age + 2'd1;
    always_comb if (age < 2'd2) assume (!rst_pin);

    always_comb begin
        if (age >= 2'd2) begin
            assert (pop_a == pop_b);
            assert (iv_a == iv_b);
            assert (sr_a == sr_b);
            assert (sv_a == sv_b);
            assert (!iv_a || (id_a == id_b));
            assert (!sv_a || (sd_a == sd_b));
        end
    end
endmodule
