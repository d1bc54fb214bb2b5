// ============================================================================
// ldec_scan_tb.sv : scan shift testbench for one level's netlist
// ============================================================================

`timescale 1ns / 1ps

module ldec_scan_tb;

    localparam int CHAINS     = `LDEC_CHAINS;
    localparam int MAX_CYCLES = 32768;
    localparam int EXTRA      = 2048;
    localparam int WINDOW     = 256;

    logic              clk;
    logic              cfg_clk;
    logic              rst_n;
    logic              cfg_rst_n;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    // ------------------------------------------------------------------------
    // Level under test
    // ------------------------------------------------------------------------

    `LDEC_DUT dut (
        .clk       (clk),
        .rst_n     (rst_n),
`ifdef LDEC_CFG_CLOCK
        .cfg_clk   (cfg_clk),
        .cfg_rst_n (cfg_rst_n),
`endif
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift clocks
    // ------------------------------------------------------------------------

    // Both clocks run at the 100 MHz shift rate. cfg_clk rises a quarter
    // period after clk, so that a chain mixing the two can move a bit twice
    // in one cycle and show up short.
    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    initial begin
        cfg_clk = 1'b0;
        #7.5;
        forever #5 cfg_clk = ~cfg_clk;
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    int              length [CHAINS];
    bit [CHAINS-1:0] sent   [MAX_CYCLES];
    bit [CHAINS-1:0] seen   [MAX_CYCLES];
    bit [31:0]       state  [CHAINS];
    int              cycles;
    int              seed;
    int              failures;

    // xorshift32, one generator per chain
    function automatic bit [31:0] next_state(bit [31:0] value);
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // Plusarg formats must be constant for the simulator
    function automatic int chain_length(int chain);
        int value = 0;
        case (chain)
            0: void'($value$plusargs("length0=%d", value));
            1: void'($value$plusargs("length1=%d", value));
            2: void'($value$plusargs("length2=%d", value));
            3: void'($value$plusargs("length3=%d", value));
            4: void'($value$plusargs("length4=%d", value));
            5: void'($value$plusargs("length5=%d", value));
            6: void'($value$plusargs("length6=%d", value));
            7: void'($value$plusargs("length7=%d", value));
            default: value = 0;
        endcase
        return value;
    endfunction

    function automatic int mismatches(int chain, int delay, int first);
        int count = 0;
        for (int t = first; t < cycles; t++) begin
            if (seen[t][chain] != (sent[t - delay][chain] ^ delay[0])) begin
                count++;
            end
        end
        return count;
    endfunction

    initial begin
        cycles   = 0;
        failures = 0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = chain_length(chain);
            if (length[chain] < 1) begin
                $display("SCAN FAIL no length for chain %0d", chain);
                $finish;
            end
            cycles = (length[chain] + EXTRA > cycles) ? length[chain] + EXTRA : cycles;
            state[chain] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (chain * 32'h0001_0003);
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL %0d shift cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
            $finish;
        end

        // Reset pulse, then shift with every reset released
        rst_n     = 1'b0;
        cfg_rst_n = 1'b0;
        scan_in   = '0;
        repeat (4) @(negedge clk);
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;

        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            seen[t] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] = next_state(state[chain]);
                sent[t][chain] = state[chain][0];
            end
            scan_in = sent[t];
        end

        // Every scan flop inverts, so a chain of odd length returns the
        // complement of what it was given.
        for (int chain = 0; chain < CHAINS; chain++) begin
            int errors;
            int measured;
            errors = mismatches(chain, length[chain], length[chain]);
            $display("SCAN chain %0d length %0d: %0d bits compared, %0d mismatches",
                     chain, length[chain], cycles - length[chain], errors);
            if (errors > 0) begin
                failures++;
                measured = -1;
                for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
                    if (measured < 0 && mismatches(chain, delay, cycles - WINDOW) == 0) begin
                        measured = delay;
                    end
                end
                if (measured > 0) begin
                    $display("SCAN chain %0d shifts as a chain of %0d flops", chain, measured);
                end else begin
                    $display("SCAN chain %0d matches no chain length", chain);
                end
            end
        end

        if (failures > 0) begin
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
        end else begin
            $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
        end
        $finish;
    end

endmodule
