module gypsum_pnt #(
    parameter int CMUL_UNITS = 5
) (
    input  logic         clk,
    input  logic         clk_axil,
    input  logic         tck,
    input  logic         rst_n,
    input  logic         rst_axil_n,
    input  logic         trst_n,

    input  logic [127:0] rx_tdata,
    input  logic [7:0]   rx_tuser,
    input  logic         rx_tlast,
    input  logic         rx_tvalid,
    output logic         rx_tready,

    input  logic [63:0]  soft_tdata,
    input  logic [6:0]   soft_tuser,
    input  logic         soft_tlast,
    input  logic         soft_tvalid,
    output logic         soft_tready,

    output logic [63:0]  eq_tdata,
    output logic [6:0]   eq_tuser,
    output logic         eq_tlast,
    output logic         eq_tvalid,
    input  logic         eq_tready,

    input  logic [11:0]  axil_awaddr,
    input  logic         axil_awvalid,
    output logic         axil_awready,
    input  logic [31:0]  axil_wdata,
    input  logic [3:0]   axil_wstrb,
    input  logic         axil_wvalid,
    output logic         axil_wready,
    output logic [1:0]   axil_bresp,
    output logic         axil_bvalid,
    input  logic         axil_bready,
    input  logic [11:0]  axil_araddr,
    input  logic         axil_arvalid,
    output logic         axil_arready,
    output logic [31:0]  axil_rdata,
    output logic [1:0]   axil_rresp,
    output logic         axil_rvalid,
    input  logic         axil_rready,
    output logic         axil_irq,

    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,

    input  logic         test_mode,
    input  logic         scan_en,
    // scan_in is read only by the chains that the flow stitches
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // clocks and resets
    logic core_rst_n;
    logic core_held_n;
    logic axil_rst_n;
    logic axil_held_n;
    logic clk_axil_tree;
    logic tck_tree;

    reset_sync core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n  (core_rst_n),
        .rst_held_n (core_held_n)
    );

    clock_mux axil_clock_mux (
        .clk0    (clk_axil),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (clk_axil_tree)
    );

    reset_sync axil_reset (
        .clk       (clk_axil_tree),
        .rst_in_n  (rst_axil_n),
        .test_mode (test_mode),
        .rst_out_n  (axil_rst_n),
        .rst_held_n (axil_held_n)
    );

    clock_mux tck_clock_mux (
        .clk0    (tck),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (tck_tree)
    );

    // ingress
    logic         rx_ready;
    logic         soft_ready;
    logic         mbist_hold;
    logic         mbist_restart;
    logic         grid_wr;
    logic         grid_wr_half;
    logic         ce_wr;
    logic         ce_wr_slot;
    logic [8:0]   rx_wr_beat;
    logic [127:0] rx_wr_data;
    logic         soft_wr;
    logic         soft_wr_half;
    logic [7:0]   soft_wr_beat;
    logic [63:0]  soft_wr_data;
    logic         pair_valid;
    logic         pair_grid_half;
    logic         pair_soft_half;
    logic         pair_ce_slot;
    logic [1:0]   pair_slot;
    logic [3:0]   pair_sym;
    logic         pair_take;
    logic         pair_done;
    logic         rx_sync;
    logic         soft_sync;
    logic         rx_drop;
    logic         soft_drop;
    logic         grid_discard;
    logic         soft_discard;

    // no beat is accepted while the core is in reset or held by the memory test
    assign rx_tready = rx_ready && core_rst_n && !mbist_hold;
    assign soft_tready = soft_ready && core_rst_n && !mbist_hold;

    // Every valid is masked by the domain's reset and by its synchronizer's
    // last stage, which clears at once on the pin. The registers behind a
    // valid hold random values from power up until an edge in reset.
    logic eq_valid;
    assign eq_tvalid = eq_valid && core_rst_n && core_held_n;

    ingress ingress (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .mbist_hold    (mbist_hold),
        .mbist_restart (mbist_restart),
        .rx_tdata      (rx_tdata),
        .rx_tuser      (rx_tuser),
        .rx_tlast      (rx_tlast),
        .rx_tvalid     (rx_tvalid),
        .rx_tready     (rx_tready),
        .rx_ready      (rx_ready),
        .soft_tdata    (soft_tdata),
        .soft_tuser    (soft_tuser),
        .soft_tlast    (soft_tlast),
        .soft_tvalid   (soft_tvalid),
        .soft_tready   (soft_tready),
        .soft_ready    (soft_ready),
        .grid_wr       (grid_wr),
        .grid_wr_half  (grid_wr_half),
        .ce_wr         (ce_wr),
        .ce_wr_slot    (ce_wr_slot),
        .rx_wr_beat    (rx_wr_beat),
        .rx_wr_data    (rx_wr_data),
        .soft_wr       (soft_wr),
        .soft_wr_half  (soft_wr_half),
        .soft_wr_beat  (soft_wr_beat),
        .soft_wr_data  (soft_wr_data),
        .pair_valid    (pair_valid),
        .pair_grid_half (pair_grid_half),
        .pair_soft_half (pair_soft_half),
        .pair_ce_slot  (pair_ce_slot),
        .pair_slot     (pair_slot),
        .pair_sym      (pair_sym),
        .pair_take     (pair_take),
        .pair_done     (pair_done),
        .rx_sync       (rx_sync),
        .soft_sync     (soft_sync),
        .rx_drop       (rx_drop),
        .soft_drop     (soft_drop),
        .grid_discard  (grid_discard),
        .soft_discard  (soft_discard)
    );

    // buffer memories
    logic         grid_rd;
    logic         grid_rd_half;
    logic [8:0]   grid_rd_beat;
    logic [127:0] grid_rdata;
    logic         ce_rd;
    logic         ce_rd_slot;
    logic [8:0]   ce_rd_beat;
    logic [127:0] ce_rdata;
    logic         soft_rd;
    logic         soft_rd_half;
    logic [7:0]   soft_rd_beat;
    logic [63:0]  soft_rdata;
    logic [9:0]   bist_mode;
    logic [9:0]   bist_req;
    logic [9:0]   bist_we;
    logic [79:0]  bist_addr;
    logic [9:0]   bist_pattern;
    logic [9:0]   bist_compare;
    logic [9:0]   bist_clear;
    logic [9:0]   bist_fail;
    logic [79:0]  bist_fail_addr;

    buffer_memories buffer_memories (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .grid_wr        (grid_wr),
        .grid_wr_half   (grid_wr_half),
        .ce_wr          (ce_wr),
        .ce_wr_slot     (ce_wr_slot),
        .rx_wr_beat     (rx_wr_beat),
        .rx_wr_data     (rx_wr_data),
        .soft_wr        (soft_wr),
        .soft_wr_half   (soft_wr_half),
        .soft_wr_beat   (soft_wr_beat),
        .soft_wr_data   (soft_wr_data),
        .grid_rd        (grid_rd),
        .grid_rd_half   (grid_rd_half),
        .grid_rd_beat   (grid_rd_beat),
        .grid_rdata     (grid_rdata),
        .ce_rd          (ce_rd),
        .ce_rd_slot     (ce_rd_slot),
        .ce_rd_beat     (ce_rd_beat),
        .ce_rdata       (ce_rdata),
        .soft_rd        (soft_rd),
        .soft_rd_half   (soft_rd_half),
        .soft_rd_beat   (soft_rd_beat),
        .soft_rdata     (soft_rdata),
        .bist_mode      (bist_mode),
        .bist_req       (bist_req),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_pattern   (bist_pattern),
        .bist_compare   (bist_compare),
        .bist_clear     (bist_clear),
        .bist_fail      (bist_fail),
        .bist_fail_addr (bist_fail_addr)
    );

    // sequencer
    logic [1:0]   cfg_iter;
    logic [15:0]  cfg_sigma2;
    logic [31:0]  cfg_thresh;
    logic         cfg_coef_reset;
    logic         coef_reset_ack;
    logic [95:0]  coef;
    logic         pass_start;
    logic         pass_last;
    logic         pass_grid_half;
    logic         pass_ce_slot;
    logic         pass_soft_half;
    logic [15:0]  pass_sigma2;
    logic [6:0]   pass_eq_header;
    logic         pass_done;
    logic         pass_busy;
    logic [31:0]  r0;
    logic [63:0]  r1;
    logic [63:0]  r2;
    logic [63:0]  pm;
    logic [63:0]  p0;
    logic [63:0]  pp;
    logic         solve_start;
    logic [31:0]  solve_thresh;
    logic         solve_done;
    logic         solve_busy;
    logic [95:0]  solve_coef;
    logic         solve_held;
    logic         ev_symbol_done;
    logic         ev_flagged;
    logic         ev_drop;
    logic         ev_slot_done;
    logic         st_busy;
    logic         st_rx_sync;
    logic         st_soft_sync;
    logic [1:0]   st_iter;
    logic         st_mbist;
    logic [15:0]  cnt_rx_drop;
    logic [15:0]  cnt_soft_drop;
    logic [15:0]  cnt_grid_discard;
    logic [15:0]  cnt_soft_discard;
    logic [31:0]  cnt_symbols;
    logic [9:0]   last_info;
    logic         stats_wr;
    logic [5:0]   stats_wr_word;
    logic [255:0] stats_wr_data;
    logic         core_idle;

    tracker_seq #(
        .CMUL_UNITS (CMUL_UNITS)
    ) tracker_seq (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .pair_valid       (pair_valid),
        .pair_grid_half   (pair_grid_half),
        .pair_soft_half   (pair_soft_half),
        .pair_ce_slot     (pair_ce_slot),
        .pair_slot        (pair_slot),
        .pair_sym         (pair_sym),
        .pair_take        (pair_take),
        .pair_done        (pair_done),
        .rx_sync          (rx_sync),
        .soft_sync        (soft_sync),
        .rx_drop          (rx_drop),
        .soft_drop        (soft_drop),
        .grid_discard     (grid_discard),
        .soft_discard     (soft_discard),
        .coef             (coef),
        .pass_start       (pass_start),
        .pass_last        (pass_last),
        .pass_grid_half   (pass_grid_half),
        .pass_ce_slot     (pass_ce_slot),
        .pass_soft_half   (pass_soft_half),
        .pass_sigma2      (pass_sigma2),
        .pass_eq_header   (pass_eq_header),
        .pass_done        (pass_done),
        .pass_busy        (pass_busy),
        .r0               (r0),
        .r1               (r1),
        .r2               (r2),
        .pm               (pm),
        .p0               (p0),
        .pp               (pp),
        .solve_start      (solve_start),
        .solve_thresh     (solve_thresh),
        .solve_done       (solve_done),
        .solve_coef       (solve_coef),
        .solve_held       (solve_held),
        .cfg_iter         (cfg_iter),
        .cfg_sigma2       (cfg_sigma2),
        .cfg_thresh       (cfg_thresh),
        .cfg_coef_reset   (cfg_coef_reset),
        .coef_reset_ack   (coef_reset_ack),
        .ev_symbol_done   (ev_symbol_done),
        .ev_flagged       (ev_flagged),
        .ev_drop          (ev_drop),
        .ev_slot_done     (ev_slot_done),
        .st_busy          (st_busy),
        .st_rx_sync       (st_rx_sync),
        .st_soft_sync     (st_soft_sync),
        .st_iter          (st_iter),
        .cnt_rx_drop      (cnt_rx_drop),
        .cnt_soft_drop    (cnt_soft_drop),
        .cnt_grid_discard (cnt_grid_discard),
        .cnt_soft_discard (cnt_soft_discard),
        .cnt_symbols      (cnt_symbols),
        .last_info        (last_info),
        .stats_wr         (stats_wr),
        .stats_wr_word    (stats_wr_word),
        .stats_wr_data    (stats_wr_data),
        .mbist_hold       (mbist_hold),
        .mbist_restart    (mbist_restart),
        .core_idle        (core_idle)
    );

    // pass engine
    pass_engine #(
        .CMUL_UNITS (CMUL_UNITS)
    ) pass_engine (
        .clk          (clk),
        .clock_enable (pass_busy || pass_start || !core_rst_n),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (pass_start),
        .last         (pass_last),
        .coef         (coef),
        .grid_half    (pass_grid_half),
        .ce_slot      (pass_ce_slot),
        .soft_half    (pass_soft_half),
        .sigma2       (pass_sigma2),
        .eq_header    (pass_eq_header),
        .done         (pass_done),
        .busy         (pass_busy),
        .r0           (r0),
        .r1           (r1),
        .r2           (r2),
        .pm           (pm),
        .p0           (p0),
        .pp           (pp),
        .grid_rd      (grid_rd),
        .grid_rd_half (grid_rd_half),
        .grid_rd_beat (grid_rd_beat),
        .grid_rdata   (grid_rdata),
        .ce_rd        (ce_rd),
        .ce_rd_slot   (ce_rd_slot),
        .ce_rd_beat   (ce_rd_beat),
        .ce_rdata     (ce_rdata),
        .soft_rd      (soft_rd),
        .soft_rd_half (soft_rd_half),
        .soft_rd_beat (soft_rd_beat),
        .soft_rdata   (soft_rdata),
        .eq_tdata     (eq_tdata),
        .eq_tuser     (eq_tuser),
        .eq_tlast     (eq_tlast),
        .eq_tvalid    (eq_valid),
        .eq_tready    (eq_tready)
    );

    // solver
    logic solver_clk;

    clock_gate solver_gate (
        .clk         (clk),
        .enable      (solve_busy || solve_start || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (solver_clk)
    );

    solver solver (
        .clk      (solver_clk),
        .rst_n    (core_rst_n),
        .start    (solve_start),
        .r0       (r0),
        .r1       (r1),
        .r2       (r2),
        .pm       (pm),
        .p0       (p0),
        .pp       (pp),
        .coef_in  (coef),
        .thresh   (solve_thresh),
        .done     (solve_done),
        .busy     (solve_busy),
        .coef_out (solve_coef),
        .held     (solve_held)
    );

    // registers and statistics
    logic        stats_rd_req;
    logic [5:0]  stats_rd_word;
    logic [2:0]  stats_rd_lane;
    logic        stats_rd_ack;
    logic        stats_rd_error;
    logic [31:0] stats_rd_data;

    logic axil_bvalid_regs;
    logic axil_rvalid_regs;

    assign axil_bvalid = axil_bvalid_regs && axil_held_n;
    assign axil_rvalid = axil_rvalid_regs && axil_held_n;

    axil_regs #(
        .CMUL_UNITS (CMUL_UNITS)
    ) axil_regs (
        .clk_axil         (clk_axil_tree),
        .rst_axil_n       (axil_rst_n),
        .axil_awaddr      (axil_awaddr),
        .axil_awvalid     (axil_awvalid),
        .axil_awready     (axil_awready),
        .axil_wdata       (axil_wdata),
        .axil_wstrb       (axil_wstrb),
        .axil_wvalid      (axil_wvalid),
        .axil_wready      (axil_wready),
        .axil_bresp       (axil_bresp),
        .axil_bvalid      (axil_bvalid_regs),
        .axil_bready      (axil_bready),
        .axil_araddr      (axil_araddr),
        .axil_arvalid     (axil_arvalid),
        .axil_arready     (axil_arready),
        .axil_rdata       (axil_rdata),
        .axil_rresp       (axil_rresp),
        .axil_rvalid      (axil_rvalid_regs),
        .axil_rready      (axil_rready),
        .axil_irq         (axil_irq),
        .cfg_iter         (cfg_iter),
        .cfg_sigma2       (cfg_sigma2),
        .cfg_thresh       (cfg_thresh),
        .cfg_coef_reset   (cfg_coef_reset),
        .core_rst_n       (core_rst_n),
        .coef_reset_ack   (coef_reset_ack),
        .ev_symbol_done   (ev_symbol_done),
        .ev_flagged       (ev_flagged),
        .ev_drop          (ev_drop),
        .ev_slot_done     (ev_slot_done),
        .st_busy          (st_busy),
        .st_rx_sync       (st_rx_sync),
        .st_soft_sync     (st_soft_sync),
        .st_iter          (st_iter),
        .st_mbist         (st_mbist),
        .cnt_rx_drop      (cnt_rx_drop),
        .cnt_soft_drop    (cnt_soft_drop),
        .cnt_grid_discard (cnt_grid_discard),
        .cnt_soft_discard (cnt_soft_discard),
        .cnt_symbols      (cnt_symbols),
        .last_info        (last_info),
        .stats_rd_req     (stats_rd_req),
        .stats_rd_word    (stats_rd_word),
        .stats_rd_lane    (stats_rd_lane),
        .stats_rd_ack     (stats_rd_ack),
        .stats_rd_error   (stats_rd_error),
        .stats_rd_data    (stats_rd_data)
    );

    logic       stats_bist_mode;
    logic       stats_bist_req;
    logic       stats_bist_we;
    logic [5:0] stats_bist_addr;
    logic       stats_bist_pattern;
    logic       stats_bist_compare;
    logic       stats_bist_clear;
    logic       stats_bist_fail;
    logic [5:0] stats_bist_fail_addr;

    stats_memory stats_memory (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .stats_wr       (stats_wr),
        .stats_wr_word  (stats_wr_word),
        .stats_wr_data  (stats_wr_data),
        .stats_rd_req   (stats_rd_req),
        .stats_rd_word  (stats_rd_word),
        .stats_rd_lane  (stats_rd_lane),
        .stats_rd_ack   (stats_rd_ack),
        .stats_rd_error (stats_rd_error),
        .stats_rd_data  (stats_rd_data),
        .mbist_active   (st_mbist),
        .bist_mode      (stats_bist_mode),
        .bist_req       (stats_bist_req),
        .bist_we        (stats_bist_we),
        .bist_addr      (stats_bist_addr),
        .bist_pattern   (stats_bist_pattern),
        .bist_compare   (stats_bist_compare),
        .bist_clear     (stats_bist_clear),
        .bist_fail      (stats_bist_fail),
        .bist_fail_addr (stats_bist_fail_addr)
    );

    // memory test and tap
    logic        mbist_start_toggle;
    logic [1:0]  mbist_start_groups;
    logic        mbist_done;
    logic        mbist_busy;
    logic [15:0] mbist_cycles;
    logic [10:0] mbist_fail;
    logic [87:0] mbist_fail_addr;

    mbist mbist (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .start_toggle         (mbist_start_toggle),
        .start_groups         (mbist_start_groups),
        .done                 (mbist_done),
        .busy                 (mbist_busy),
        .cycles               (mbist_cycles),
        .fail                 (mbist_fail),
        .fail_addr            (mbist_fail_addr),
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

    tap tap (
        .tck                (tck_tree),
        .trst_n             (trst_n),
        .tms                (tms),
        .tdi                (tdi),
        .tdo                (tdo),
        .mbist_start_toggle (mbist_start_toggle),
        .mbist_start_groups (mbist_start_groups),
        .mbist_done         (mbist_done),
        .mbist_busy         (mbist_busy),
        .mbist_cycles       (mbist_cycles),
        .mbist_fail         (mbist_fail),
        .mbist_fail_addr    (mbist_fail_addr)
    );

    // the flow stitches the scan chains
    assign scan_out = 16'd0;

endmodule
