module solver_start_idle;

    // The top gates the solver clock with busy, start or reset. The solver
    // changes busy, done and step only in cycles where that gate is open,
    // so it runs on clk here. Ingress, the pass engine, the registers and
    // the tap's request are left free, and the collar lanes of the memory
    // test are empty boxes, because nothing here reads them.
    logic clk;

    (* anyseq *) logic         free_rst_n;
    (* anyseq *) logic         free_pair_valid;
    (* anyseq *) logic         free_pair_grid_half;
    (* anyseq *) logic         free_pair_soft_half;
    (* anyseq *) logic         free_pair_ce_slot;
    (* anyseq *) logic [1:0]   free_pair_slot;
    (* anyseq *) logic [3:0]   free_pair_sym;
    (* anyseq *) logic         free_pass_done;
    (* anyseq *) logic         free_pass_busy;
    (* anyseq *) logic [1:0]   free_cfg_iter;
    (* anyseq *) logic         free_cfg_coef_reset;
    (* anyseq *) logic [9:0]   free_bist_fail;
    (* anyseq *) logic         free_stats_bist_fail;
    (* anyseq *) logic         start_toggle;
    (* anyseq *) logic [1:0]   start_groups;

    logic       rst_n = 1'b0;
    logic       pair_valid;
    logic       pair_grid_half;
    logic       pair_soft_half;
    logic       pair_ce_slot;
    logic [1:0] pair_slot;
    logic [3:0] pair_sym;
    logic       pass_done;
    logic       pass_busy;
    logic [1:0] cfg_iter;
    logic       cfg_coef_reset;
    logic [9:0] bist_fail;
    logic       stats_bist_fail;

    always @(posedge clk) begin
        rst_n <= free_rst_n;
        pair_valid <= free_pair_valid;
        pair_grid_half <= free_pair_grid_half;
        pair_soft_half <= free_pair_soft_half;
        pair_ce_slot <= free_pair_ce_slot;
        pair_slot <= free_pair_slot;
        pair_sym <= free_pair_sym;
        pass_done <= free_pass_done;
        pass_busy <= free_pass_busy;
        cfg_iter <= free_cfg_iter;
        cfg_coef_reset <= free_cfg_coef_reset;
        bist_fail <= free_bist_fail;
        stats_bist_fail <= free_stats_bist_fail;
    end

    // tracker, solver and memory test sequencer, connected as at the top
    logic [95:0] coef;
    logic        solve_start;
    logic [31:0] solve_thresh;
    logic        solve_done;
    logic        solve_busy;
    logic [95:0] solve_coef;
    logic        solve_held;
    logic        mbist_hold;
    logic        mbist_restart;
    logic        core_idle;

    tracker_seq tracker (
        .clk            (clk),
        .rst_n          (rst_n),
        .pair_valid     (pair_valid),
        .pair_grid_half (pair_grid_half),
        .pair_soft_half (pair_soft_half),
        .pair_ce_slot   (pair_ce_slot),
        .pair_slot      (pair_slot),
        .pair_sym       (pair_sym),
        .rx_sync        (1'b0),
        .soft_sync      (1'b0),
        .rx_drop        (1'b0),
        .soft_drop      (1'b0),
        .grid_discard   (1'b0),
        .soft_discard   (1'b0),
        .coef           (coef),
        .pass_done      (pass_done),
        .pass_busy      (pass_busy),
        .r0             (32'd0),
        .r1             (64'd0),
        .r2             (64'd0),
        .pm             (64'd0),
        .p0             (64'd0),
        .pp             (64'd0),
        .solve_start    (solve_start),
        .solve_thresh   (solve_thresh),
        .solve_done     (solve_done),
        .solve_coef     (solve_coef),
        .solve_held     (solve_held),
        .cfg_iter       (cfg_iter),
        .cfg_sigma2     (16'd1),
        .cfg_thresh     (32'd0),
        .cfg_coef_reset (cfg_coef_reset),
        .mbist_hold     (mbist_hold),
        .mbist_restart  (mbist_restart),
        .core_idle      (core_idle)
    );

    solver solver (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (solve_start),
        .r0       (32'd0),
        .r1       (64'd0),
        .r2       (64'd0),
        .pm       (64'd0),
        .p0       (64'd0),
        .pp       (64'd0),
        .coef_in  (coef),
        .thresh   (solve_thresh),
        .done     (solve_done),
        .busy     (solve_busy),
        .coef_out (solve_coef),
        .held     (solve_held)
    );

    mbist mbist (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .start_toggle         (start_toggle),
        .start_groups         (start_groups),
        .mbist_hold           (mbist_hold),
        .core_idle            (core_idle),
        .mbist_restart        (mbist_restart),
        .bist_fail            (bist_fail),
        .bist_fail_addr       (80'd0),
        .stats_bist_fail      (stats_bist_fail),
        .stats_bist_fail_addr (6'd0)
    );

    // The solver ignores a start while busy, unless done. No start comes
    // then, so take equals start in every reachable state.
    logic past_reset = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            past_reset <= 1'b1;
        end
    end

    always_comb begin
        if (past_reset) begin
            assert (!(solve_start && solve_busy && !solve_done));
        end
    end

    always_comb begin
        if (past_reset) begin
            cover (solve_start);
        end
    end

endmodule
