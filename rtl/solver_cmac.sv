module solver_cmac #(
    parameter int TAG_WIDTH = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 issue,
    input  logic [1:0]           mode,
    input  logic                 conj_x,
    input  logic                 conj_y,
    input  logic                 negate,
    input  logic                 first,
    input  logic                 last,
    input  logic [TAG_WIDTH-1:0] tag,
    input  logic [47:0]          x,
    input  logic [47:0]          y,
    output logic                 result_valid,
    output logic [TAG_WIDTH-1:0] result_tag,
    output logic [47:0]          result
);

    // modes: x times a real y, the real part of x * y, its imaginary part
    localparam logic [1:0] MODE_REAL_Y = 2'd0;
    localparam logic [1:0] MODE_RE = 2'd1;
    localparam logic [1:0] MODE_IM = 2'd2;

    // three full products and the rounding bias stay below 2^49
    localparam int ACC_WIDTH = 50;
    localparam logic [ACC_WIDTH-1:0] ROUND_BIAS = ACC_WIDTH'(32768);

    // operand stage
    // Multiplier one always takes x.re and multiplier two x.im. Only y is
    // steered, which gives the two products that the mode needs. The
    // negation of the whole issue is folded into each product's sign.
    logic                 operand_valid;
    logic                 operand_first;
    logic                 operand_last;
    logic [TAG_WIDTH-1:0] operand_tag;
    logic                 one_to_re;
    logic                 one_to_im;
    logic                 one_minus;
    logic                 two_to_re;
    logic                 two_to_im;
    logic                 two_minus;
    logic [23:0]          one_a;
    logic [23:0]          one_b;
    logic [23:0]          two_a;
    logic [23:0]          two_b;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            operand_tag <= '0;
            one_to_re <= 1'b0;
            one_to_im <= 1'b0;
            one_minus <= 1'b0;
            two_to_re <= 1'b0;
            two_to_im <= 1'b0;
            two_minus <= 1'b0;
            one_a <= '0;
            one_b <= '0;
            two_a <= '0;
            two_b <= '0;
        end else begin
            operand_valid <= issue;
            operand_first <= first;
            operand_last <= last;
            operand_tag <= tag;
            one_to_re <= mode == MODE_REAL_Y || mode == MODE_RE;
            one_to_im <= mode == MODE_IM;
            one_minus <= (mode == MODE_IM && conj_y) ^ negate;
            two_to_re <= mode == MODE_RE;
            two_to_im <= mode == MODE_REAL_Y || mode == MODE_IM;
            two_minus <= ((mode == MODE_RE && !(conj_x ^ conj_y)) || (mode == MODE_IM && conj_x)) ^ negate;
            if (issue) begin
                one_a <= x[23:0];
                one_b <= (mode == MODE_IM) ? y[47:24] : y[23:0];
                two_a <= x[47:24];
                two_b <= (mode == MODE_RE) ? y[47:24] : y[23:0];
            end
        end
    end

    // product stage, each product as a carry-save pair
    logic [ACC_WIDTH-1:0] one_sum_next;
    logic [ACC_WIDTH-1:0] one_carry_next;
    logic [ACC_WIDTH-1:0] two_sum_next;
    logic [ACC_WIDTH-1:0] two_carry_next;

    solver_multiply multiply_one (
        .a     (one_a),
        .b     (one_b),
        .sum   (one_sum_next),
        .carry (one_carry_next)
    );

    solver_multiply multiply_two (
        .a     (two_a),
        .b     (two_b),
        .sum   (two_sum_next),
        .carry (two_carry_next)
    );

    logic                 product_valid;
    logic                 product_first;
    logic                 product_last;
    logic [TAG_WIDTH-1:0] product_tag;
    logic                 product_one_to_re;
    logic                 product_one_to_im;
    logic                 product_one_minus;
    logic                 product_two_to_re;
    logic                 product_two_to_im;
    logic                 product_two_minus;
    logic [ACC_WIDTH-1:0] one_sum;
    logic [ACC_WIDTH-1:0] one_carry;
    logic [ACC_WIDTH-1:0] two_sum;
    logic [ACC_WIDTH-1:0] two_carry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            product_tag <= '0;
            product_one_to_re <= 1'b0;
            product_one_to_im <= 1'b0;
            product_one_minus <= 1'b0;
            product_two_to_re <= 1'b0;
            product_two_to_im <= 1'b0;
            product_two_minus <= 1'b0;
            one_sum <= '0;
            one_carry <= '0;
            two_sum <= '0;
            two_carry <= '0;
        end else begin
            product_valid <= operand_valid;
            product_first <= operand_first;
            product_last <= operand_last;
            product_tag <= operand_tag;
            product_one_to_re <= one_to_re;
            product_one_to_im <= one_to_im;
            product_one_minus <= one_minus;
            product_two_to_re <= two_to_re;
            product_two_to_im <= two_to_im;
            product_two_minus <= two_minus;
            one_sum <= one_sum_next;
            one_carry <= one_carry_next;
            two_sum <= two_sum_next;
            two_carry <= two_carry_next;
        end
    end

    // accumulate stage
    // The accumulator is kept as a carry-save pair, so the loop holds no
    // carry chain. A product routed to a part adds its pair, or its
    // negation ~sum + ~carry + 2, all modulo 2^50. The first issue of a
    // mac() replaces the pair with the rounding bias, and cycles without
    // an issue hold it, so the issues of one mac() need not be adjacent.
    function automatic logic [ACC_WIDTH-1:0] steer(
        input logic [ACC_WIDTH-1:0] value,
        input logic                 enable,
        input logic                 minus
    );
        return (value & {ACC_WIDTH{enable}}) ^ {ACC_WIDTH{enable && minus}};
    endfunction

    logic [ACC_WIDTH-1:0]      acc_sum_re;
    logic [ACC_WIDTH-1:0]      acc_carry_re;
    logic [ACC_WIDTH-1:0]      acc_sum_im;
    logic [ACC_WIDTH-1:0]      acc_carry_im;
    logic [6:0][ACC_WIDTH-1:0] rows_re;
    logic [6:0][ACC_WIDTH-1:0] rows_im;
    logic [ACC_WIDTH-1:0]      next_sum_re;
    logic [ACC_WIDTH-1:0]      next_carry_re;
    logic [ACC_WIDTH-1:0]      next_sum_im;
    logic [ACC_WIDTH-1:0]      next_carry_im;
    logic                      one_negative_re;
    logic                      two_negative_re;
    logic                      one_negative_im;
    logic                      two_negative_im;

    assign one_negative_re = product_one_to_re && product_one_minus;
    assign two_negative_re = product_two_to_re && product_two_minus;
    assign one_negative_im = product_one_to_im && product_one_minus;
    assign two_negative_im = product_two_to_im && product_two_minus;

    always_comb begin
        rows_re[0] = steer(one_sum, product_one_to_re, product_one_minus);
        rows_re[1] = steer(one_carry, product_one_to_re, product_one_minus);
        rows_re[2] = steer(two_sum, product_two_to_re, product_two_minus);
        rows_re[3] = steer(two_carry, product_two_to_re, product_two_minus);
        rows_re[4] = product_first ? ROUND_BIAS : acc_sum_re;
        rows_re[5] = product_first ? '0 : acc_carry_re;
        rows_re[6] = ACC_WIDTH'({one_negative_re && two_negative_re, one_negative_re ^ two_negative_re, 1'b0});

        rows_im[0] = steer(one_sum, product_one_to_im, product_one_minus);
        rows_im[1] = steer(one_carry, product_one_to_im, product_one_minus);
        rows_im[2] = steer(two_sum, product_two_to_im, product_two_minus);
        rows_im[3] = steer(two_carry, product_two_to_im, product_two_minus);
        rows_im[4] = product_first ? ROUND_BIAS : acc_sum_im;
        rows_im[5] = product_first ? '0 : acc_carry_im;
        rows_im[6] = ACC_WIDTH'({one_negative_im && two_negative_im, one_negative_im ^ two_negative_im, 1'b0});
    end

    solver_csa_tree #(
        .ROWS  (7),
        .WIDTH (ACC_WIDTH)
    ) reduce_re (
        .rows  (rows_re),
        .sum   (next_sum_re),
        .carry (next_carry_re)
    );

    solver_csa_tree #(
        .ROWS  (7),
        .WIDTH (ACC_WIDTH)
    ) reduce_im (
        .rows  (rows_im),
        .sum   (next_sum_im),
        .carry (next_carry_im)
    );

    logic                 acc_last;
    logic [TAG_WIDTH-1:0] acc_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acc_last <= 1'b0;
            acc_tag <= '0;
            acc_sum_re <= '0;
            acc_carry_re <= '0;
            acc_sum_im <= '0;
            acc_carry_im <= '0;
        end else begin
            acc_last <= product_valid && product_last;
            acc_tag <= product_tag;
            if (product_valid) begin
                acc_sum_re <= next_sum_re;
                acc_carry_re <= next_carry_re;
                acc_sum_im <= next_sum_im;
                acc_carry_im <= next_carry_im;
            end
        end
    end

    // resolve stage
    logic                 value_last;
    logic [TAG_WIDTH-1:0] value_tag;
    logic [ACC_WIDTH-1:0] value_re;
    logic [ACC_WIDTH-1:0] value_im;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            value_last <= 1'b0;
            value_tag <= '0;
            value_re <= '0;
            value_im <= '0;
        end else begin
            value_last <= acc_last;
            value_tag <= acc_tag;
            value_re <= acc_sum_re + acc_carry_re;
            value_im <= acc_sum_im + acc_carry_im;
        end
    end

    // round and saturate
    function automatic logic [23:0] saturate_word(input logic [ACC_WIDTH-1:0] value);
        logic [ACC_WIDTH-40:0] excess;
        excess = value[ACC_WIDTH-1:39];
        if (&excess || !(|excess)) begin
            return value[39:16];
        end
        return value[ACC_WIDTH-1] ? 24'h800000 : 24'h7fffff;
    endfunction

    assign result_valid = value_last;
    assign result_tag = value_tag;
    assign result = {saturate_word(value_im), saturate_word(value_re)};

endmodule
