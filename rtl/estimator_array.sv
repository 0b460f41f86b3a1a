module estimator_array #(
    parameter int CMUL_UNITS = 6,
    parameter int SLOT = 3,
    parameter int SKEW = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        begin_pass,

    input  logic        z_load,
    input  logic [63:0] z,
    input  logic [63:0] channel,
    input  logic [15:0] soft_symbol,
    output logic        reference_step,
    output logic        subcarrier_start,
    output logic        done,

    output logic [31:0] r0,
    output logic [63:0] r1,
    output logic [63:0] r2,
    output logic [63:0] pm,
    output logic [63:0] p0,
    output logic [63:0] pp
);

    // Z[j] arrives for j = -1 to 792 so that every subcarrier has both
    // neighbours; its slot holds the products centred on j - 1 and the
    // references of subcarrier j + SKEW - 1
    logic [63:0] z_centre;
    logic [63:0] z_previous;
    logic        slot_active;
    logic [1:0]  phase;
    logic [9:0]  z_count;

    always_ff @(posedge clk) begin
        if (z_load) begin
            z_centre <= z;
            z_previous <= z_centre;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
            phase <= '0;
            z_count <= '0;
        end else begin
            if (begin_pass) begin
                slot_active <= 1'b0;
                z_count <= '0;
            end else if (z_load) begin
                slot_active <= 1'b1;
                phase <= '0;
                z_count <= z_count + 10'd1;
            end else if (slot_active) begin
                if (phase == 2'(SLOT - 1)) begin
                    slot_active <= 1'b0;
                end
                phase <= phase + 2'd1;
            end
        end
    end

    // z_count is j + 2 during the slot of Z[j]
    logic centre_valid;
    logic reference_valid;
    logic final_capture;

    assign centre_valid = z_count >= 10'd3 && z_count <= 10'd794;
    assign reference_valid = z_count >= 10'(3 - SKEW) && z_count <= 10'(794 - SKEW);
    assign final_capture = slot_active && phase == 2'(SLOT - 1) && z_count == 10'd794;
    assign reference_step = slot_active && phase == 2'd0 && reference_valid;
    assign subcarrier_start = slot_active && phase == 2'd0 && z_count >= 10'd2 && z_count <= 10'd793;

    // references, saturated on their way to the operands
    logic [1:0][35:0] reference_sum;
    logic [63:0] reference;

    for (genvar p = 0; p < 2; p++) begin : saturate_reference
        assign reference[32*p +: 16] = saturate(reference_sum[p][17:0]);
        assign reference[32*p+16 +: 16] = saturate(reference_sum[p][35:18]);
    end

    // product stages
    // All units issue in the same phase of a slot and each unit's product in
    // a phase is fixed, so valid bits per phase stand for the kinds of all
    // units. Stage 0 is the operand register, stage 2 the multiplier sums,
    // stage 3 the products and stage 4 the adder trees. The references are
    // the phase 0 products of units 0 and 1.
    logic                 reference_issue;
    logic [SLOT-1:0]      centre_issue;
    logic [2:0]           reference_stage;
    logic [4:0][SLOT-1:0] centre_stage;

    assign reference_issue = slot_active && phase == 2'd0 && reference_valid;

    for (genvar p = 0; p < SLOT; p++) begin : issue
        assign centre_issue[p] = slot_active && phase == 2'(p) && centre_valid;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reference_stage <= '0;
            centre_stage <= '0;
        end else begin
            reference_stage <= {reference_stage[1:0], reference_issue};
            centre_stage <= {centre_stage[3:0], centre_issue};
        end
    end

    // units
    logic [21:0] product_re [CMUL_UNITS];
    logic [21:0] product_im [CMUL_UNITS];
    logic [33:0] sum_re [CMUL_UNITS];
    logic [33:0] sum_im [CMUL_UNITS];

    for (genvar u = 0; u < CMUL_UNITS; u++) begin : unit
        logic [31:0] a;
        logic [31:0] b;
        logic        reference_product;

        estimator_schedule #(
            .CMUL_UNITS (CMUL_UNITS),
            .SLOT       (SLOT),
            .UNIT       (u)
        ) schedule (
            .clk         (clk),
            .phase       (phase),
            .z_next      (z),
            .z_centre    (z_centre),
            .z_previous  (z_previous),
            .reference   (reference),
            .channel     (channel),
            .soft_symbol (soft_symbol),
            .a           (a),
            .b           (b)
        );

        // only units 0 and 1 form references: a H x16 rounded by 15, every
        // other product is a * conj(b) rounded by 11
        if (u < 2) begin : reference_unit
            assign reference_product = reference_stage[2];
        end else begin : correlation_unit
            assign reference_product = 1'b0;
        end

        complex_multiplier #(
            .HIGH (32),
            .LOW  (11)
        ) multiplier (
            .clk        (clk),
            .a          (a),
            .b          (b),
            .conjugate  (~reference_product),
            .accumulate (1'b0),
            .rounding   (reference_product ? 34'h4000 : 34'h400),
            .sum_re     (sum_re[u]),
            .sum_im     (sum_im[u]),
            .product_re (product_re[u]),
            .product_im (product_im[u])
        );
    end

    // a reference is kept at the edge its product is formed, so the next
    // subcarrier's cross-correlations can use it one cycle earlier
    for (genvar p = 0; p < 2; p++) begin : reference_register
        always_ff @(posedge clk) begin
            if (reference_stage[2]) begin
                reference_sum[p] <= {sum_im[p][32:15], sum_re[p][32:15]};
            end
        end
    end

    // accumulator a takes kinds 3 + 2a and 4 + 2a (streams 0 and 1), which
    // the schedule places on units 2 + 2a and 3 + 2a mod CMUL_UNITS, in the
    // phases given by the quotients
    logic [31:0] total_re [6];
    logic [31:0] total_im [1:5];

    for (genvar acc = 0; acc < 6; acc++) begin : accumulator
        localparam int UNIT_0 = (2 + 2 * acc) % CMUL_UNITS;
        localparam int UNIT_1 = (3 + 2 * acc) % CMUL_UNITS;
        localparam int PHASE_0 = (2 + 2 * acc) / CMUL_UNITS;
        localparam int PHASE_1 = (3 + 2 * acc) / CMUL_UNITS;

        logic        take_0;
        logic        take_1;
        logic [22:0] tree_re;
        logic        tree_valid;

        assign take_0 = centre_stage[3][PHASE_0];
        assign take_1 = centre_stage[3][PHASE_1];
        assign tree_valid = centre_stage[4][PHASE_0] | centre_stage[4][PHASE_1];

        always_ff @(posedge clk) begin
            tree_re <= (take_0 ? 23'($signed(product_re[UNIT_0])) : 23'd0)
                     + (take_1 ? 23'($signed(product_re[UNIT_1])) : 23'd0);
        end

        correlation_accumulator real_part (
            .clk    (clk),
            .rst_n  (rst_n),
            .clear  (begin_pass),
            .enable (tree_valid),
            .addend (tree_re),
            .total  (total_re[acc])
        );

        // the lag-0 product is real, so R0 has no imaginary accumulator
        if (acc > 0) begin : imaginary
            logic [22:0] tree_im;

            always_ff @(posedge clk) begin
                tree_im <= (take_0 ? 23'($signed(product_im[UNIT_0])) : 23'd0)
                         + (take_1 ? 23'($signed(product_im[UNIT_1])) : 23'd0);
            end

            correlation_accumulator imaginary_part (
                .clk    (clk),
                .rst_n  (rst_n),
                .clear  (begin_pass),
                .enable (tree_valid),
                .addend (tree_im),
                .total  (total_im[acc])
            );
        end
    end

    assign r0 = total_re[0];
    assign r1 = {total_im[1], total_re[1]};
    assign r2 = {total_im[2], total_re[2]};
    assign pm = {total_im[3], total_re[3]};
    assign p0 = {total_im[4], total_re[4]};
    assign pp = {total_im[5], total_re[5]};

    // the last products reach their accumulators five edges after capture
    logic [4:0] finish;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finish <= '0;
            done <= 1'b0;
        end else begin
            finish <= {finish[3:0], final_capture};
            if (begin_pass) begin
                done <= 1'b0;
            end else if (finish[4]) begin
                done <= 1'b1;
            end
        end
    end

    function automatic logic [15:0] saturate(input logic [17:0] value);
        if (value[17] && !(&value[16:15])) begin
            return 16'h8000;
        end
        if (!value[17] && (|value[16:15])) begin
            return 16'h7fff;
        end
        return value[15:0];
    endfunction

endmodule
