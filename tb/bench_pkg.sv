package bench_pkg;

    // register map
    localparam logic [11:0] ID          = 12'h000;
    localparam logic [11:0] CTRL        = 12'h004;
    localparam logic [11:0] SIGMA2      = 12'h008;
    localparam logic [11:0] THRESH      = 12'h00C;
    localparam logic [11:0] STATUS      = 12'h010;
    localparam logic [11:0] IRQ_STATUS  = 12'h014;
    localparam logic [11:0] IRQ_ENABLE  = 12'h018;
    localparam logic [11:0] DROPS       = 12'h01C;
    localparam logic [11:0] DISCARDS    = 12'h020;
    localparam logic [11:0] SYMBOLS     = 12'h024;
    localparam logic [11:0] LAST        = 12'h028;
    localparam logic [11:0] STATS       = 12'h800;

    localparam logic [1:0] OKAY   = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;

    localparam int RX_BEATS   = 396;
    localparam int SOFT_BEATS = 198;
    localparam int EQ_BEATS   = 792;

    // jtag instructions
    localparam logic [3:0] IDCODE       = 4'b0001;
    localparam logic [3:0] MBIST_CTRL   = 4'b1000;
    localparam logic [3:0] MBIST_RESULT = 4'b1010;
    localparam logic [3:0] BYPASS       = 4'b1111;
    localparam logic [31:0] IDCODE_VALUE = 32'h1A57_0001;

    localparam int RESULT_BITS = 117;
    localparam int MACROS = 11;

    // minimum reset lengths in cycles of each domain
    localparam int CORE_RESET_CYCLES = 8;
    localparam int AXIL_RESET_CYCLES = 4;
    localparam int TAP_RESET_CYCLES  = 2;

    // edges after a reset pin falls by which the domain must be in reset
    localparam int RESET_EDGES = 3;

    localparam real TCK_PERIOD_NS = 20.0;

    real period_ns = 1.0;
    int  errors = 0;
    int  printed = 0;

    function automatic real drive_ns();
        return 0.2 * period_ns;
    endfunction

    function automatic void fail(string message);
        errors++;
        if (printed < 40) begin
            $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
            printed++;
        end
    endfunction

    function automatic void note(string message);
        $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    // xorshift32, so that a seed gives the same pattern in every simulator
    int unsigned random_state = 32'h1234_5678;

    function automatic void seed_random(int unsigned seed);
        random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
        if (random_state == 0) begin
            random_state = 1;
        end
    endfunction

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % limit);
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

endpackage
