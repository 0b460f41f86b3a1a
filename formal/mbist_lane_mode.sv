module mbist_lane_mode;

    // clk toggles on every step of the solver's global clock
    (* gclk *) logic step;
    logic clk = 1'b0;

    always @(posedge step) begin
        clk <= !clk;
    end

    // core-domain inputs change after a clk edge, tap-domain inputs at any step
    (* anyseq *) logic free_rst_n;
    (* anyseq *) logic free_core_idle;
    (* anyseq *) logic [9:0] free_bist_fail;
    (* anyseq *) logic free_stats_bist_fail;
    (* anyseq *) logic start_toggle;
    (* anyseq *) logic [1:0] start_groups;

    logic rst_n = 1'b0;
    logic core_idle;
    logic [9:0] bist_fail;
    logic stats_bist_fail;

    always @(posedge clk) begin
        rst_n <= free_rst_n;
        core_idle <= free_core_idle;
        bist_fail <= free_bist_fail;
        stats_bist_fail <= free_stats_bist_fail;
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
    logic        stats_bist_mode;
    logic        stats_bist_req;
    logic        stats_bist_we;
    logic [5:0]  stats_bist_addr;
    logic        stats_bist_pattern;
    logic        stats_bist_compare;
    logic        stats_bist_clear;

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
        .bist_fail_addr       (80'd0),
        .stats_bist_mode      (stats_bist_mode),
        .stats_bist_req       (stats_bist_req),
        .stats_bist_we        (stats_bist_we),
        .stats_bist_addr      (stats_bist_addr),
        .stats_bist_pattern   (stats_bist_pattern),
        .stats_bist_compare   (stats_bist_compare),
        .stats_bist_clear     (stats_bist_clear),
        .stats_bist_fail      (stats_bist_fail),
        .stats_bist_fail_addr (6'd0)
    );

    // Requests of the last three cycles, one bit per lane. A collar registers
    // the compare of a request at the fourth check clock edge after it, and
    // its check clock runs only while bist_mode is high.
    logic [10:0] requests;
    logic [10:0] requests_1;
    logic [10:0] requests_2;
    logic [10:0] requests_3;
    logic [10:0] modes;

    assign requests = {stats_bist_req, bist_req};
    assign modes = {stats_bist_mode, bist_mode};

    always @(posedge clk) begin
        if (!rst_n) begin
            requests_1 <= '0;
            requests_2 <= '0;
            requests_3 <= '0;
        end else begin
            requests_1 <= requests;
            requests_2 <= requests_1;
            requests_3 <= requests_2;
        end
    end

    logic past_reset = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            past_reset <= 1'b1;
        end
    end

    always_comb begin
        if (past_reset) begin
            assert (((requests | requests_1 | requests_2 | requests_3) & ~modes) == '0);
        end
    end

    // requests reach both kinds of lane while the history is filled
    always_comb begin
        if (past_reset) begin
            cover (stats_bist_req && requests_3[10] && bist_req[9]);
        end
    end

endmodule
