module pass_engine #(
    parameter int CMUL_UNITS = 6
) (
    input  logic         clk,
    input  logic         clock_enable,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         start,
    input  logic         last,
    input  logic [95:0]  coef,
    input  logic         grid_half,
    input  logic         ce_slot,
    input  logic         soft_half,
    input  logic [15:0]  sigma2,
    input  logic [6:0]   eq_header,
    output logic         done,
    output logic         busy,

    output logic [31:0]  r0,
    output logic [63:0]  r1,
    output logic [63:0]  r2,
    output logic [63:0]  pm,
    output logic [63:0]  p0,
    output logic [63:0]  pp,

    output logic         grid_rd,
    output logic         grid_rd_half,
    output logic [8:0]   grid_rd_beat,
    input  logic [127:0] grid_rdata,
    output logic         ce_rd,
    output logic         ce_rd_slot,
    output logic [8:0]   ce_rd_beat,
    input  logic [127:0] ce_rdata,
    output logic         soft_rd,
    output logic         soft_rd_half,
    output logic [7:0]   soft_rd_beat,
    input  logic [63:0]  soft_rdata,

    output logic [63:0]  eq_tdata,
    output logic [6:0]   eq_tuser,
    output logic         eq_tlast,
    output logic         eq_tvalid,
    input  logic         eq_tready
);

    // cycles per subcarrier in the estimator, and how many subcarriers the
    // reference runs ahead of its correlation products
    localparam int SLOT = (14 + CMUL_UNITS - 1) / CMUL_UNITS;
    localparam int SKEW = SLOT == 2 ? 2 : 1;

    logic begin_pass;
    logic run_enable;
    logic boundary;
    logic estimator_done;
    logic reeq_done;
    logic skid_empty;
    logic skid_filling;

    // engine clock
    // Each unit's gate also takes the engine's enable, in place of a gate
    // behind the engine's gate, so that every register of the engine is one
    // gate from the clock tree, as the core's other registers are.
    logic engine_clk;

    clock_gate engine_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // settings taken at start
    logic        settings_clk;
    logic        last_q;
    logic [95:0] coef_q;
    logic [15:0] sigma2_q;

    clock_gate settings_gate (
        .clk         (clk),
        .enable      ((begin_pass | ~rst_n) & clock_enable),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    pass_settings settings (
        .clk         (settings_clk),
        .rst_n       (rst_n),
        .last        (last),
        .coef        (coef),
        .grid_half   (grid_half),
        .ce_slot     (ce_slot),
        .soft_half   (soft_half),
        .sigma2      (sigma2),
        .eq_header   (eq_header),
        .last_q      (last_q),
        .coef_q      (coef_q),
        .grid_half_q (grid_rd_half),
        .ce_slot_q   (ce_rd_slot),
        .soft_half_q (soft_rd_half),
        .sigma2_q    (sigma2_q),
        .eq_header_q (eq_tuser)
    );

    pass_control control (
        .clk            (engine_clk),
        .rst_n          (rst_n),
        .start          (start),
        .last           (last_q),
        .boundary       (boundary),
        .skid_empty     (skid_empty),
        .skid_filling   (skid_filling),
        .estimator_done (estimator_done),
        .reeq_done      (reeq_done),
        .begin_pass     (begin_pass),
        .run_enable     (run_enable),
        .done           (done),
        .busy           (busy)
    );

    // datapath clock, stopped while the output backs up
    logic run_clk;

    clock_gate run_gate (
        .clk         (clk),
        .enable      ((begin_pass | run_enable | ~rst_n) & clock_enable),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    // memory reads
    logic         grid_request;
    logic         ce_request;
    logic         soft_request;
    logic         grid_load;
    logic         window_ready;
    logic         reference_step;
    logic [63:0]  channel;
    logic [15:0]  soft_symbol;

    pass_reader #(
        .SLOT (SLOT),
        .SKEW (SKEW)
    ) reader (
        .clk            (run_clk),
        .rst_n          (rst_n),
        .begin_pass     (begin_pass),
        .boundary       (boundary),
        .grid_request   (grid_request),
        .grid_beat      (grid_rd_beat),
        .grid_load      (grid_load),
        .window_ready   (window_ready),
        .ce_request     (ce_request),
        .ce_beat        (ce_rd_beat),
        .ce_rdata       (ce_rdata),
        .soft_request   (soft_request),
        .soft_beat      (soft_rd_beat),
        .soft_rdata     (soft_rdata),
        .reference_step (reference_step),
        .channel        (channel),
        .soft_symbol    (soft_symbol)
    );

    // a request reaches the memories only on an edge where the datapath runs
    assign grid_rd = grid_request & run_enable;
    assign ce_rd = ce_request & run_enable;
    assign soft_rd = soft_request & run_enable;

    // compensator
    logic        z_load;
    logic [63:0] z;

    compensator #(
        .SLOT (SLOT)
    ) compensator (
        .clk          (run_clk),
        .rst_n        (rst_n),
        .grid_load    (grid_load),
        .window_ready (window_ready),
        .grid_rdata   (grid_rdata),
        .coef         (coef_q),
        .z_load       (z_load),
        .z            (z)
    );

    // estimator
    logic subcarrier_start;

    estimator_array #(
        .CMUL_UNITS (CMUL_UNITS),
        .SLOT       (SLOT),
        .SKEW       (SKEW)
    ) estimator (
        .clk              (run_clk),
        .rst_n            (rst_n),
        .begin_pass       (begin_pass),
        .z_load           (z_load),
        .z                (z),
        .channel          (channel),
        .soft_symbol      (soft_symbol),
        .reference_step   (reference_step),
        .subcarrier_start (subcarrier_start),
        .done             (estimator_done),
        .r0               (r0),
        .r1               (r1),
        .r2               (r2),
        .pm               (pm),
        .p0               (p0),
        .pp               (pp)
    );

    // re-equalizer, clocked on the last pass only
    logic        reeq_clk;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_last;

    clock_gate reeq_gate (
        .clk         (clk),
        .enable      ((begin_pass | (run_enable & last_q) | ~rst_n) & clock_enable),
        .test_enable (scan_en),
        .gated_clk   (reeq_clk)
    );

    reequalizer #(
        .SKEW (SKEW)
    ) reequalizer (
        .clk              (reeq_clk),
        .rst_n            (rst_n),
        .begin_pass       (begin_pass),
        .reference_step   (reference_step),
        .subcarrier_start (subcarrier_start),
        .channel          (channel),
        .z                (z),
        .sigma2           (sigma2_q),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_last        (beat_last),
        .done             (reeq_done)
    );

    // output
    output_skid skid (
        .clk        (engine_clk),
        .rst_n      (rst_n),
        .write      (beat_valid & run_enable),
        .write_data (beat_data),
        .write_last (beat_last),
        .empty      (skid_empty),
        .filling    (skid_filling),
        .tdata      (eq_tdata),
        .tlast      (eq_tlast),
        .tvalid     (eq_tvalid),
        .tready     (eq_tready)
    );

endmodule
