// ============================================================================
// ldec_hyp_loader.sv : hyperprior stream into the tile buffer
// ============================================================================

module ldec_hyp_loader (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         hyp_valid,
    output logic         hyp_ready,
    input  logic [255:0] hyp_data,

    input  logic         tile_start,
    input  logic         hyp_release,
    output logic         hyp_full,

    output logic         wr_valid,
    output logic         wr_pair,
    output logic [7:0]   wr_addr,
    output logic [255:0] wr_data
);

    // Assertions are checked once a reset has been applied, since every
    // register may hold any value before it
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    typedef enum logic [1:0] {
        LOADING,
        FULL,
        IN_USE
    } state_t;

    state_t     state_q;
    state_t     state_d;
    logic [8:0] beat_q;
    logic       ready_q;
    logic       accept;

    assign accept = hyp_valid && ready_q && rst_n;

    // ------------------------------------------------------------------------
    // Buffer state
    // ------------------------------------------------------------------------

    always_comb begin
        state_d = state_q;
        case (state_q)
            LOADING: begin
                if (accept && (beat_q == 9'd511)) begin
                    state_d = FULL;
                end
            end
            FULL: begin
                if (tile_start) begin
                    state_d = IN_USE;
                end
            end
            IN_USE: begin
                if (hyp_release) begin
                    state_d = LOADING;
                end
            end
            default: begin
                state_d = LOADING;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q <= LOADING;
            beat_q  <= 9'd0;
            ready_q <= 1'b0;
        end else begin
            state_q <= state_d;
            ready_q <= (state_d == LOADING);
            if (accept) begin
                beat_q <= beat_q + 9'd1;
            end
        end
    end

    assign hyp_ready = ready_q;
    assign hyp_full  = (state_q == FULL);

    // ------------------------------------------------------------------------
    // Beat register and buffer write
    // ------------------------------------------------------------------------

    // The beat is registered at the pins first. The clock gate's enable then
    // comes from a register, since the gate is clocked well ahead of the
    // registers and leaves an input path no time.
    logic         beat_valid;
    logic [8:0]   beat_index;
    logic [255:0] beat_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        beat_index <= beat_q;
        beat_data  <= hyp_data;
    end

    // Beat 16*p + r holds channels 2p and 2p+1 of row r, which share one
    // address in H(2p mod 4) and H(2p+1 mod 4)
    logic hyp_clk;

    ldec_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (beat_valid),
        .test_mode (test_mode),
        .gated_clk (hyp_clk)
    );

    always_ff @(posedge hyp_clk) begin
        wr_data <= beat_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        wr_pair <= beat_index[4];
        wr_addr <= {beat_index[8:5], beat_index[3:0]};
    end

    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(tile_start && (state_q != FULL)))
                else $error("tile started without a complete hyperprior");
            assert (!(hyp_release && (state_q != IN_USE)))
                else $error("hyperprior released while not in use");
        end
    end

endmodule
