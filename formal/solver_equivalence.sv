module solver_equivalence;

    // The top gates the solver clock with busy, start or reset. A cycle
    // without an edge changes no state, so both copies run on clk here,
    // and their equal busy outputs keep their edges in step at the top.
    logic clk;

    (* anyseq *) logic        free_rst_n;
    (* anyseq *) logic        free_start;
    (* anyseq *) logic [31:0] free_r0;
    (* anyseq *) logic [63:0] free_r1;
    (* anyseq *) logic [63:0] free_r2;
    (* anyseq *) logic [63:0] free_pm;
    (* anyseq *) logic [63:0] free_p0;
    (* anyseq *) logic [63:0] free_pp;
    (* anyseq *) logic [95:0] free_coef_in;
    (* anyseq *) logic [31:0] free_thresh;

    logic        rst_n = 1'b0;
    logic        start;
    logic [31:0] r0;
    logic [63:0] r1;
    logic [63:0] r2;
    logic [63:0] pm;
    logic [63:0] p0;
    logic [63:0] pp;
    logic [95:0] coef_in;
    logic [31:0] thresh;

    always @(posedge clk) begin
        rst_n <= free_rst_n;
        start <= free_start;
        r0 <= free_r0;
        r1 <= free_r1;
        r2 <= free_r2;
        pm <= free_pm;
        p0 <= free_p0;
        pp <= free_pp;
        coef_in <= free_coef_in;
        thresh <= free_thresh;
    end

    logic        gold_done;
    logic        gold_busy;
    logic [95:0] gold_coef_out;
    logic        gold_held;
    logic        gate_done;
    logic        gate_busy;
    logic [95:0] gate_coef_out;
    logic        gate_held;

    gold gold_solver (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (start),
        .r0       (r0),
        .r1       (r1),
        .r2       (r2),
        .pm       (pm),
        .p0       (p0),
        .pp       (pp),
        .coef_in  (coef_in),
        .thresh   (thresh),
        .done     (gold_done),
        .busy     (gold_busy),
        .coef_out (gold_coef_out),
        .held     (gold_held)
    );

    gate gate_solver (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (start),
        .r0       (r0),
        .r1       (r1),
        .r2       (r2),
        .pm       (pm),
        .p0       (p0),
        .pp       (pp),
        .coef_in  (coef_in),
        .thresh   (thresh),
        .done     (gate_done),
        .busy     (gate_busy),
        .coef_out (gate_coef_out),
        .held     (gate_held)
    );

    always_comb begin
        assert (gold_done == gate_done);
        assert (gold_busy == gate_busy);
        assert (gold_coef_out == gate_coef_out);
        assert (gold_held == gate_held);
    end

    // a solve starts from taken inputs and reaches its hold decision
    always_comb begin
        cover (rst_n && gold_busy && gold_coef_out != 96'd0);
        cover (rst_n && gold_busy && gold_held);
    end

endmodule
