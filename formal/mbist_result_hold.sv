module mbist_result_hold;

    (* gclk *) logic step;
    logic clk = 1'b0;

    always @(posedge step) begin
        clk <= !clk;
    end

    // Core-domain inputs change after a clk edge, the tap's request at any
    // step. The read data of every macro is free, so any macro may fail.
    (* anyseq *) logic free_rst_n;
    (* anyseq *) logic free_core_idle;
    (* anyseq *) logic start_toggle;
    (* anyseq *) logic [1:0] start_groups;
    (* anyseq *) logic [21:0] rdata;

    logic rst_n = 1'b0;
    logic core_idle;

    always @(posedge clk) begin
        rst_n <= free_rst_n;
        core_idle <= free_core_idle;
    end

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

    mbist dut (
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

    // collars with two data bits, idle on the functional side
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

    // The tap samples these without a synchronizer while its synchronized
    // copy of done is high, so none of them may change while done stays high.
    logic [114:0] result;
    logic [114:0] result_previous;
    logic         done_previous = 1'b0;

    assign result = {cycles, fail, fail_addr};

    always @(posedge clk) begin
        result_previous <= result;
        done_previous <= done;
    end

    always_comb begin
        if (done_previous && done) begin
            assert (result == result_previous);
        end
    end

endmodule
