// ============================================================================
// ldec_lane.sv : convolution and head parameter lane
// ============================================================================

module ldec_lane #(
    parameter int LANE_CIN = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic         scan_in,
    output logic         scan_out,
    input  logic         wgt_wr_valid,
    input  logic         wgt_wr_bank,
    input  logic [6:0]   wgt_wr_addr,
    input  logic [127:0] wgt_wr_data,
    input  logic         rd_en,
    input  logic         rd_bank,
    input  logic [7:0]   rd_addr,
    input  logic [2:0]   rd_dest,
    input  logic         mac_en,
    input  logic         mac_head,
    input  logic [1:0]   mac_quad,
    input  logic [1:0]   mac_dx,
    input  logic         mac_half,
    input  logic         mac_win,
    input  logic         mac_first,
    input  logic         mac_last,
    input  logic [3:0]   mac_chan,
    input  logic         head_bias_en,
    input  logic         act_valid,
    input  logic         act_win,
    input  logic [1:0]   act_slot,
    input  logic [255:0] act_data,
    output logic         psum_valid,
    output logic [95:0]  psum_data
);

    // Assertions are checked once a reset has been applied, since every
    // register may hold any value before it
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // Chains are stitched after synthesis
    assign scan_out = 1'b0;

    // ------------------------------------------------------------------------
    // Weight beat input registers
    // ------------------------------------------------------------------------

    logic         write_first;
    logic         write_second;
    logic         write_clk;
    logic         write_bank;
    logic [6:0]   write_beat;
    logic [127:0] write_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_first  <= 1'b0;
            write_second <= 1'b0;
        end else begin
            write_first  <= wgt_wr_valid;
            write_second <= write_first;
        end
    end

    ldec_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (wgt_wr_valid),
        .test_mode (test_mode),
        .gated_clk (write_clk)
    );

    // The beat stays here for its second word, because beats are two cycles apart
    always_ff @(posedge write_clk) begin
        write_bank <= wgt_wr_bank;
        write_beat <= wgt_wr_addr;
        write_data <= wgt_wr_data;
    end

    // ------------------------------------------------------------------------
    // Read command input registers
    // ------------------------------------------------------------------------

    logic       read_valid;
    logic       read_bank;
    logic [7:0] read_addr;
    logic [2:0] read_dest;
    logic       read_bias_enable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= rd_en;
        end
    end

    always_ff @(posedge clk) begin
        read_bank        <= rd_bank;
        read_addr        <= rd_addr;
        read_dest        <= rd_dest;
        read_bias_enable <= head_bias_en;
    end

    // ------------------------------------------------------------------------
    // Multiply command input registers
    // ------------------------------------------------------------------------

    logic       step_valid;
    logic       step_head;
    logic [1:0] step_quad;
    logic [1:0] step_dx;
    logic       step_half;
    logic       step_window;
    logic       step_first;
    logic       step_last;
    logic [3:0] step_channel;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= mac_en;
        end
    end

    always_ff @(posedge clk) begin
        step_head    <= mac_head;
        step_quad    <= mac_quad;
        step_dx      <= mac_dx;
        step_half    <= mac_half;
        step_window  <= mac_win;
        step_first   <= mac_first;
        step_last    <= mac_last;
        step_channel <= mac_chan;
    end

    // ------------------------------------------------------------------------
    // Activation beat input registers
    // ------------------------------------------------------------------------

    logic         beat_valid;
    logic         beat_window;
    logic [1:0]   beat_slot;
    logic         beat_clk;
    logic [255:0] beat_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= act_valid;
        end
    end

    always_ff @(posedge clk) begin
        beat_window <= act_win;
        beat_slot   <= act_slot;
    end

    ldec_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (act_valid),
        .test_mode (test_mode),
        .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= act_data;
    end

    // ------------------------------------------------------------------------
    // Weight banks
    // ------------------------------------------------------------------------

    logic [1:0]       bank_read;
    logic [1:0]       bank_write;
    logic [7:0]       write_addr;
    logic [63:0]      write_word;
    logic [1:0][63:0] bank_data;

    assign write_addr = {write_beat, write_second};
    assign write_word = write_second ? write_data[127:64] : write_data[63:0];

    assign bank_read[0]  = read_valid & ~read_bank;
    assign bank_read[1]  = read_valid & read_bank;
    assign bank_write[0] = (write_first | write_second) & ~write_bank;
    assign bank_write[1] = (write_first | write_second) & write_bank;

    ldec_sram_256x64 u_wbank0 (
        .clk    (clk),
        .enable (bank_read[0] | bank_write[0]),
        .write  (bank_write[0]),
        .addr   (bank_write[0] ? write_addr : read_addr),
        .wdata  (write_word),
        .rdata  (bank_data[0])
    );

    ldec_sram_256x64 u_wbank1 (
        .clk    (clk),
        .enable (bank_read[1] | bank_write[1]),
        .write  (bank_write[1]),
        .addr   (bank_write[1] ? write_addr : read_addr),
        .wdata  (write_word),
        .rdata  (bank_data[1])
    );

    // Bank port rules kept by the sequencer
    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(bank_read[0] && bank_write[0]));
            assert (!(bank_read[1] && bank_write[1]));
            assert (!(wgt_wr_valid && write_first));
        end
    end

    // ------------------------------------------------------------------------
    // Read data steering
    // ------------------------------------------------------------------------

    logic [2:0]  word_dest;
    logic        word_bank;
    logic        word_bias_enable;
    logic [63:0] word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_dest <= 3'd0;
        end else begin
            word_dest <= read_valid ? read_dest : 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        word_bank        <= read_bank;
        word_bias_enable <= read_bias_enable;
    end

    assign word = word_bank ? bank_data[1] : bank_data[0];

    logic [63:0]      conv_weight;
    logic [23:0]      conv_bias;
    logic [20:0]      conv_requant;
    logic [1:0][63:0] head_word;
    logic [23:0]      head_bias;
    logic             head_start;

    ldec_lane_words u_words (
        .clk          (clk),
        .test_mode    (test_mode),
        .word_dest    (word_dest),
        .bias_enable  (word_bias_enable),
        .word         (word),
        .head_start   (head_start),
        .conv_weight  (conv_weight),
        .conv_bias    (conv_bias),
        .conv_requant (conv_requant),
        .head_word    (head_word),
        .head_bias    (head_bias)
    );

    // ------------------------------------------------------------------------
    // Activation windows and hidden store
    // ------------------------------------------------------------------------

    logic [1:0][LANE_CIN-1:0][15:0][7:0] window;
    logic [15:0][15:0][6:0]              hidden;
    logic                                hidden_valid;
    logic [3:0]                          hidden_channel;
    logic [6:0]                          hidden_value;

    ldec_lane_window #(
        .LANE_CIN (LANE_CIN)
    ) u_window (
        .clk         (clk),
        .test_mode   (test_mode),
        .beat_valid  (beat_valid),
        .beat_window (beat_window),
        .beat_slot   (beat_slot),
        .beat_data   (beat_data),
        .window      (window)
    );

    ldec_lane_hidden u_hidden (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_valid   (hidden_valid),
        .write_channel (hidden_channel),
        .write_value   (hidden_value),
        .hidden        (hidden)
    );

    // ------------------------------------------------------------------------
    // Multiply-accumulate array and requantization
    // ------------------------------------------------------------------------

    logic              requant_load;
    logic [3:0]        requant_channel;
    logic              requant_start;
    logic [15:0][23:0] sums;

    ldec_lane_mac #(
        .LANE_CIN (LANE_CIN)
    ) u_mac (
        .clk             (clk),
        .rst_n           (rst_n),
        .step_valid      (step_valid),
        .step_head       (step_head),
        .step_quad       (step_quad),
        .step_dx         (step_dx),
        .step_half       (step_half),
        .step_window     (step_window),
        .step_first      (step_first),
        .step_last       (step_last),
        .step_channel    (step_channel),
        .window          (window),
        .hidden          (hidden),
        .conv_weight     (conv_weight),
        .conv_bias       (conv_bias),
        .head_word       (head_word),
        .head_bias       (head_bias),
        .head_start      (head_start),
        .requant_load    (requant_load),
        .requant_channel (requant_channel),
        .requant_start   (requant_start),
        .sums            (sums),
        .psum_valid      (psum_valid),
        .psum_data       (psum_data)
    );

    ldec_lane_requant u_requant (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .param_load     (requant_load),
        .param_word     (conv_requant),
        .param_channel  (requant_channel),
        .start          (requant_start),
        .sums           (sums),
        .hidden_valid   (hidden_valid),
        .hidden_channel (hidden_channel),
        .hidden_value   (hidden_value)
    );

endmodule
