module compensator #(
    parameter int SLOT = 3
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         grid_load,
    input  logic         window_ready,
    input  logic [127:0] grid_rdata,
    input  logic [95:0]  coef,

    output logic         z_load,
    output logic [63:0]  z
);

    // one multiplier a stream takes the three products of a subcarrier in
    // three cycles, which fits a slot of 3 or 4 cycles; a slot of 2 needs a
    // second multiplier a stream
    localparam bit PAIRED = SLOT < 3;
    localparam int STEPS = PAIRED ? 2 : 3;

    // four subcarriers of both streams, shifted by one beat per load
    logic [3:0][63:0] window;

    always_ff @(posedge clk) begin
        if (grid_load) begin
            window[0] <= window[2];
            window[1] <= window[3];
            window[2] <= grid_rdata[63:0];
            window[3] <= grid_rdata[127:64];
        end
    end

    // two subcarriers per load, one slot apart, from entries 0 to 2 and 1 to 3
    logic       stepping;
    logic [2:0] step;
    logic       slice;
    logic [1:0] offset;
    logic       first;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stepping <= 1'b0;
            step <= '0;
        end else if (window_ready) begin
            stepping <= 1'b1;
            step <= '0;
        end else if (stepping) begin
            step <= step + 3'd1;
            if (step == 3'(SLOT + STEPS - 1)) begin
                stepping <= 1'b0;
            end
        end
    end

    assign slice = step >= 3'(SLOT);
    assign offset = 2'(slice ? step - 3'(SLOT) : step);
    assign first = stepping && offset == 2'd0;

    logic [63:0] next_sample;
    logic [63:0] centre_sample;
    logic [63:0] previous_sample;

    assign next_sample = slice ? window[3] : window[2];
    assign centre_sample = slice ? window[2] : window[1];
    assign previous_sample = slice ? window[1] : window[0];

    // flow[k] is high k cycles after a first capture
    logic [5:0] flow;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flow <= '0;
        end else begin
            flow <= {flow[4:0], first};
        end
    end

    // the first product carries the rounding and the later ones accumulate
    // onto it; only the bits above the rounding bit are kept
    logic [33:0] rounding;
    logic [19:0] total_re [2];
    logic [19:0] total_im [2];

    assign rounding = flow[2] ? 34'h2000 : 34'd0;

    logic [31:0] coef_a;
    logic [63:0] sample_a;

    if (PAIRED) begin : paired
        // first cycle C[-1] Y[k+1] on a and C[+1] Y[k-1] on b, second cycle
        // C[0] Y[k] on a; b keeps its operands through the second cycle, so
        // its product is still there when the two are summed
        logic [63:0] sample_b;

        always_ff @(posedge clk) begin
            if (first) begin
                coef_a <= coef[31:0];
                sample_a <= next_sample;
                sample_b <= previous_sample;
            end else begin
                coef_a <= coef[63:32];
                sample_a <= centre_sample;
            end
        end

        for (genvar p = 0; p < 2; p++) begin : stream
            logic [33:0] a_re;
            logic [33:0] a_im;
            logic [33:0] b_re;
            logic [33:0] b_im;

            // the unregistered sums serve only the estimator's reference units
            /* verilator lint_off PINCONNECTEMPTY */
            complex_multiplier multiplier_a (
                .clk        (clk),
                .a          (coef_a),
                .b          (sample_a[32*p +: 32]),
                .conjugate  (1'b0),
                .accumulate (flow[3]),
                .rounding   (rounding),
                .sum_re     (),
                .sum_im     (),
                .product_re (a_re),
                .product_im (a_im)
            );

            complex_multiplier multiplier_b (
                .clk        (clk),
                .a          (coef[95:64]),
                .b          (sample_b[32*p +: 32]),
                .conjugate  (1'b0),
                .accumulate (1'b0),
                .rounding   (34'd0),
                .sum_re     (),
                .sum_im     (),
                .product_re (b_re),
                .product_im (b_im)
            );
            /* verilator lint_on PINCONNECTEMPTY */

            always_ff @(posedge clk) begin
                total_re[p] <= 20'((a_re + b_re) >> 14);
                total_im[p] <= 20'((a_im + b_im) >> 14);
            end
        end
    end else begin : single
        // C[-1] Y[k+1], C[0] Y[k] and C[+1] Y[k-1] in three cycles
        always_ff @(posedge clk) begin
            case (offset)
                2'd0: begin
                    coef_a <= coef[31:0];
                    sample_a <= next_sample;
                end
                2'd1: begin
                    coef_a <= coef[63:32];
                    sample_a <= centre_sample;
                end
                default: begin
                    coef_a <= coef[95:64];
                    sample_a <= previous_sample;
                end
            endcase
        end

        for (genvar p = 0; p < 2; p++) begin : stream
            /* verilator lint_off UNUSEDSIGNAL */
            logic [33:0] a_re;
            logic [33:0] a_im;
            /* verilator lint_on UNUSEDSIGNAL */

            /* verilator lint_off PINCONNECTEMPTY */
            complex_multiplier multiplier_a (
                .clk        (clk),
                .a          (coef_a),
                .b          (sample_a[32*p +: 32]),
                .conjugate  (1'b0),
                .accumulate (flow[3] | flow[4]),
                .rounding   (rounding),
                .sum_re     (),
                .sum_im     (),
                .product_re (a_re),
                .product_im (a_im)
            );
            /* verilator lint_on PINCONNECTEMPTY */

            assign total_re[p] = a_re[33:14];
            assign total_im[p] = a_im[33:14];
        end
    end

    logic [1:0][31:0] z_stream;

    for (genvar p = 0; p < 2; p++) begin : output_stage
        always_ff @(posedge clk) begin
            if (flow[5]) begin
                z_stream[p] <= {saturate(total_im[p]), saturate(total_re[p])};
            end
        end
    end

    assign z = {z_stream[1], z_stream[0]};
    assign z_load = flow[5];

    function automatic logic [15:0] saturate(input logic [19:0] value);
        if (value[19] && !(&value[18:15])) begin
            return 16'h8000;
        end
        if (!value[19] && (|value[18:15])) begin
            return 16'h7fff;
        end
        return value[15:0];
    endfunction

endmodule
