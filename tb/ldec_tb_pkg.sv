// ============================================================================
// ldec_tb_pkg.sv : shared testbench data, checks and SRAM logs
// ============================================================================

package ldec_tb_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int HYP_BEATS    = 512;
    localparam int ELEM_BEATS   = 4096;
    localparam int LAT_BEATS    = 1024;
    localparam int MAX_TILES    = 2;
    localparam int MAX_PENDING  = 16;
    localparam int LATENCY_MAX  = 9;
    localparam int LANE_CIN     = 6;
    localparam int LANE_MACS    = 4 * LANE_CIN;

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------

    // Convolution weights of all slices, each slice from its own offset
    localparam int CONV_W_BYTES = 64 * 9 * (64 + 96 + 128 + 160);

    logic [7:0]   conv_w   [CONV_W_BYTES];
    logic [23:0]  conv_b   [4 * 64];
    logic [31:0]  conv_rq  [4 * 64];
    logic [7:0]   head_w   [4 * 96 * 64];
    logic [23:0]  head_b   [4 * 96];
    logic [31:0]  headrq   [12];
    logic [15:0]  scale_table [64];
    logic [255:0] hyp      [MAX_TILES * HYP_BEATS];
    logic [63:0]  sym      [MAX_TILES * ELEM_BEATS];
    logic [47:0]  idx      [MAX_TILES * ELEM_BEATS];
    logic [255:0] lat      [MAX_TILES * LAT_BEATS];
    int           case_tiles = 0;
    int           model_cycles = 0;

    function automatic int input_channels(int slice);
        return 64 + 32 * slice;
    endfunction

    function automatic int channel_groups(int slice);
        return (input_channels(slice) + LANE_CIN - 1) / LANE_CIN;
    endfunction

    // Words of one lane's convolution block, with the padding word of an odd block
    function automatic int conv_block_words(int slice);
        int words = 9 * channel_groups(slice) + 2;
        return words + words % 2;
    endfunction

    function automatic int conv_w_base(int slice);
        int base = 0;
        for (int s = 0; s < slice; s++)
            base += 64 * 9 * input_channels(s);
        return base;
    endfunction

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    int errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 30)
            $display("ERROR %0t ps: %s", $time, text);
        else if (errors == 31)
            $display("ERROR further errors not printed");
    endfunction

    function automatic void check(bit condition, string text);
        if (!condition)
            fail(text);
    endfunction

    // ------------------------------------------------------------------------
    // SRAM write and read logs
    // ------------------------------------------------------------------------

    // RAM numbers: 0 to 3 are H0 to H3, 4 to 11 are S0 to S7, -1 is unknown
    typedef struct {
        realtime      time_ns;
        int           ram;
        int           addr;
        logic [127:0] data;
    } ram_write_t;

    ram_write_t write_log [$];
    realtime    last_read_ns [12] = '{default: 0.0};
    int         unknown_rams = 0;

    function automatic int ram_number(string name);
        for (int i = 0; i + 4 < name.len(); i++) begin
            if (name.substr(i + 1, i + 3) == "buf" && name[i + 4] >= "0" && name[i + 4] <= "9") begin
                if (name[i] == "h" && name[i + 4] <= "3")
                    return name[i + 4] - "0";
                if (name[i] == "s" && name[i + 4] <= "7")
                    return 4 + name[i + 4] - "0";
            end
        end
        unknown_rams++;
        return -1;
    endfunction

    function automatic void record_write(int ram, int addr, logic [127:0] data);
        ram_write_t entry;
        entry.time_ns = $realtime;
        entry.ram     = ram;
        entry.addr    = addr;
        entry.data    = data;
        write_log.push_back(entry);
    endfunction

    function automatic void record_read(int ram);
        if (ram >= 0)
            last_read_ns[ram] = $realtime;
    endfunction

    // ------------------------------------------------------------------------
    // Accepted symbol beats, for the symbol-to-write latency
    // ------------------------------------------------------------------------

    typedef struct {
        realtime time_ns;
        int      beat;
    } symbol_accept_t;

    symbol_accept_t symbols_accepted [$];
    int             latency_max = 0;

    // Request from the entropy decoder model to hold lat_ready low
    int lat_hold_request = 0;

    // Tile of the hyperprior beats last accepted
    int hyp_loading_tile = 0;

endpackage
