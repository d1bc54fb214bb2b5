// ============================================================================
// ldec_lane_words.sv : weight, bias and requantization word registers
// ============================================================================

module ldec_lane_words (
    input  logic             clk,
    input  logic             test_mode,
    input  logic [2:0]       word_dest,
    input  logic             bias_enable,
    input  logic [63:0]      word,
    input  logic             head_start,
    output logic [63:0]      conv_weight,
    output logic [23:0]      conv_bias,
    output logic [20:0]      conv_requant,
    output logic [1:0][63:0] head_word,
    output logic [23:0]      head_bias
);

    localparam logic [2:0] DEST_CONV_WEIGHT  = 3'd1;
    localparam logic [2:0] DEST_CONV_BIAS    = 3'd2;
    localparam logic [2:0] DEST_CONV_REQUANT = 3'd3;
    localparam logic [2:0] DEST_HEAD_WORD0   = 3'd4;
    localparam logic [2:0] DEST_HEAD_WORD1   = 3'd5;
    localparam logic [2:0] DEST_HEAD_BIAS    = 3'd6;

    // ------------------------------------------------------------------------
    // Convolution words
    // ------------------------------------------------------------------------

    // Loaded on every cycle, because a convolution step always reads its own word
    always_ff @(posedge clk) begin
        conv_weight <= word;
    end

    always_ff @(posedge clk) begin
        if (word_dest == DEST_CONV_BIAS) begin
            conv_bias <= word[23:0];
        end
        if (word_dest == DEST_CONV_REQUANT) begin
            conv_requant <= word[20:0];
        end
    end

    // ------------------------------------------------------------------------
    // Head words being loaded
    // ------------------------------------------------------------------------

    logic             load_bias;
    logic [1:0]       load_word_clk;
    logic             load_bias_clk;
    logic [1:0][63:0] next_word;
    logic [23:0]      next_bias;

    assign load_bias = word_dest == DEST_HEAD_BIAS;

    ldec_clock_gate u_load_word0_gate (
        .clk       (clk),
        .enable    (word_dest == DEST_HEAD_WORD0),
        .test_mode (test_mode),
        .gated_clk (load_word_clk[0])
    );

    ldec_clock_gate u_load_word1_gate (
        .clk       (clk),
        .enable    (word_dest == DEST_HEAD_WORD1),
        .test_mode (test_mode),
        .gated_clk (load_word_clk[1])
    );

    always_ff @(posedge load_word_clk[0]) begin
        next_word[0] <= word;
    end

    always_ff @(posedge load_word_clk[1]) begin
        next_word[1] <= word;
    end

    ldec_clock_gate u_load_bias_gate (
        .clk       (clk),
        .enable    (load_bias | head_start),
        .test_mode (test_mode),
        .gated_clk (load_bias_clk)
    );

    // Cleared when an output starts, so that an output without a bias read
    // starts from zero. A bias read in the start cycle belongs to the next output.
    always_ff @(posedge load_bias_clk) begin
        next_bias <= (load_bias && bias_enable) ? word[23:0] : 24'd0;
    end

    // ------------------------------------------------------------------------
    // Head words in use
    // ------------------------------------------------------------------------

    logic current_clk;

    ldec_clock_gate u_current_gate (
        .clk       (clk),
        .enable    (head_start),
        .test_mode (test_mode),
        .gated_clk (current_clk)
    );

    always_ff @(posedge current_clk) begin
        head_word <= next_word;
        head_bias <= next_bias;
    end

endmodule
