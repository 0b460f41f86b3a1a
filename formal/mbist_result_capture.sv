// The free inputs are ports, because read_slang gives a free net that is
// declared inside a separate value at each of its readers.
module mbist_result_capture (
    input logic        tck_move,
    input logic        free_rst_n,
    input logic        free_core_idle,
    input logic        trst_n,
    input logic        tms,
    input logic        tdi,
    input logic [21:0] rdata
);

    // the global clock, given to its flops by the script
    logic step;

    // clocks
    // clk moves at every step. tck moves at free steps but holds each level
    // for at least two steps, so its period is two clk periods or more (the
    // specification's is twenty), and its edges may fall on those of clk.
    localparam int TCK_LEVEL_STEPS = 2;

    logic       clk = 1'b0;
    logic       tck = 1'b0;
    logic [1:0] tck_held = 2'(TCK_LEVEL_STEPS);

    always @(posedge step) begin
        clk <= !clk;
        if (tck_move && tck_held >= 2'(TCK_LEVEL_STEPS)) begin
            tck <= !tck;
            tck_held <= 2'd1;
        end else if (tck_held < 2'(TCK_LEVEL_STEPS)) begin
            tck_held <= tck_held + 2'd1;
        end
    end

    // pins and core-domain inputs
    // The core reset is the synchronizer's output, so it moves after a clk
    // edge, in any pattern. trst_n and the JTAG pins move at any step, and
    // trst_n is low at the first step. Every macro may fail.
    logic rst_n = 1'b0;
    logic core_idle;
    logic power_up = 1'b1;

    always @(posedge clk) begin
        rst_n <= free_rst_n;
        core_idle <= free_core_idle;
    end

    always @(posedge step) begin
        power_up <= 1'b0;
    end

    always_comb begin
        if (power_up) begin
            assume (!trst_n);
        end
    end

    // memory test signals
    logic        done;
    logic        busy;
    logic [15:0] cycles;
    logic [10:0] fail;
    logic [87:0] fail_addr;
    logic        mbist_hold;
    logic        mbist_restart;
    logic        st_mbist;
    logic [9:0]  bist_mode;
    logic [9:0]  bist_req;
    logic [9:0]  bist_we;
    logic [79:0] bist_addr;
    logic [9:0]  bist_pattern;
    logic [9:0]  bist_compare;
    logic [9:0]  bist_clear;
    logic [9:0]  bist_fail;
    logic [79:0] bist_fail_addr;
    logic        stats_bist_mode;
    logic        stats_bist_req;
    logic        stats_bist_we;
    logic [5:0]  stats_bist_addr;
    logic        stats_bist_pattern;
    logic        stats_bist_compare;
    logic        stats_bist_clear;
    logic        stats_bist_fail;
    logic [5:0]  stats_bist_fail_addr;

    // tap
    logic       tdo;
    logic       start_toggle;
    logic [1:0] start_groups;

    tap tap (
        .tck                (tck),
        .trst_n             (trst_n),
        .tms                (tms),
        .tdi                (tdi),
        .tdo                (tdo),
        .mbist_start_toggle (start_toggle),
        .mbist_start_groups (start_groups),
        .mbist_done         (done),
        .mbist_busy         (busy),
        .mbist_cycles       (cycles),
        .mbist_fail         (fail),
        .mbist_fail_addr    (fail_addr)
    );

    // memory test with its collars
    mbist mbist (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .start_toggle         (start_toggle),
        .start_groups         (start_groups),
        .done                 (done),
        .busy                 (busy),
        .cycles               (cycles),
        .fail                 (fail),
        .fail_addr            (fail_addr),
        .mbist_hold           (mbist_hold),
        .core_idle            (core_idle),
        .mbist_restart        (mbist_restart),
        .st_mbist             (st_mbist),
        .bist_mode            (bist_mode),
        .bist_req             (bist_req),
        .bist_we              (bist_we),
        .bist_addr            (bist_addr),
        .bist_pattern         (bist_pattern),
        .bist_compare         (bist_compare),
        .bist_clear           (bist_clear),
        .bist_fail            (bist_fail),
        .bist_fail_addr       (bist_fail_addr),
        .stats_bist_mode      (stats_bist_mode),
        .stats_bist_req       (stats_bist_req),
        .stats_bist_we        (stats_bist_we),
        .stats_bist_addr      (stats_bist_addr),
        .stats_bist_pattern   (stats_bist_pattern),
        .stats_bist_compare   (stats_bist_compare),
        .stats_bist_clear     (stats_bist_clear),
        .stats_bist_fail      (stats_bist_fail),
        .stats_bist_fail_addr (stats_bist_fail_addr)
    );

    for (genvar m = 0; m < 10; m++) begin : buffer_collar
        logic       access;
        logic       access_we;
        logic [7:0] access_addr;
        logic [1:0] access_wdata;

        mbist_collar #(
            .ADDR_WIDTH (8),
            .DATA_WIDTH (2)
        ) collar (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (1'b0),
            .req            (1'b0),
            .we             (1'b0),
            .addr           (8'd0),
            .wdata          (2'd0),
            .bist_mode      (bist_mode[m]),
            .bist_req       (bist_req[m]),
            .bist_we        (bist_we[m]),
            .bist_addr      (bist_addr[8*m +: 8]),
            .bist_pattern   (bist_pattern[m]),
            .bist_compare   (bist_compare[m]),
            .bist_clear     (bist_clear[m]),
            .bist_fail      (bist_fail[m]),
            .bist_fail_addr (bist_fail_addr[8*m +: 8]),
            .access         (access),
            .access_we      (access_we),
            .access_addr    (access_addr),
            .access_wdata   (access_wdata),
            .rdata          (rdata[2*m +: 2])
        );
    end

    logic       stats_access;
    logic       stats_access_we;
    logic [5:0] stats_access_addr;
    logic [1:0] stats_access_wdata;

    mbist_collar #(
        .ADDR_WIDTH (6),
        .DATA_WIDTH (2)
    ) stats_collar (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .req            (1'b0),
        .we             (1'b0),
        .addr           (6'd0),
        .wdata          (2'd0),
        .bist_mode      (stats_bist_mode),
        .bist_req       (stats_bist_req),
        .bist_we        (stats_bist_we),
        .bist_addr      (stats_bist_addr),
        .bist_pattern   (stats_bist_pattern),
        .bist_compare   (stats_bist_compare),
        .bist_clear     (stats_bist_clear),
        .bist_fail      (stats_bist_fail),
        .bist_fail_addr (stats_bist_fail_addr),
        .access         (stats_access),
        .access_we      (stats_access_we),
        .access_addr    (stats_access_addr),
        .access_wdata   (stats_access_wdata),
        .rdata          (rdata[21:20])
    );

    // capture of the result
    // A tck flop takes at an edge what its input held one step before. The
    // result that the tap loads with its synchronized done high must have
    // held for a step on either side of that, and must be the one that done
    // last stood for, whatever the core reset did since.
    localparam logic [3:0] CAPTURE_DR = 4'd3;
    localparam logic [3:0] MBIST_RESULT = 4'b1010;

    logic [114:0] result;
    logic         armed;

    assign result = {cycles, fail, fail_addr};
    assign armed = tap.state == CAPTURE_DR && tap.instruction == MBIST_RESULT && tap.done_synced;

    logic         tck_previous = 1'b0;
    logic         armed_previous = 1'b0;
    logic [114:0] result_previous;
    logic [114:0] result_before;
    logic [114:0] result_at_done;

    always @(posedge step) begin
        tck_previous <= tck;
        armed_previous <= armed;
        result_previous <= result;
        result_before <= result_previous;
        if (done) begin
            result_at_done <= result;
        end
    end

    always_comb begin
        if (!power_up && tck && !tck_previous && armed_previous) begin
            assert (result_before == result_previous);
            assert (result == result_previous);
            assert (result_previous == result_at_done);
        end
    end

endmodule
