module complex_multiplier #(
    parameter int HIGH = 33,
    parameter int LOW = 0
) (
    input  logic                clk,

    input  logic [31:0]         a,
    input  logic [31:0]         b,

    // third stage controls, two cycles after a and b
    input  logic                conjugate,
    input  logic                accumulate,
    input  logic [33:0]         rounding,

    output logic [33:0]         sum_re,
    output logic [33:0]         sum_im,
    output logic [HIGH-LOW:0]   product_re,
    output logic [HIGH-LOW:0]   product_im
);

    logic [15:0] a_re;
    logic [15:0] a_im;
    logic [7:0]  b_re_low;
    logic [7:0]  b_im_low;
    logic [7:0]  b_re_high;
    logic [7:0]  b_im_high;

    assign a_re = a[15:0];
    assign a_im = a[31:16];
    assign b_re_low = b[7:0];
    assign b_im_low = b[23:16];
    assign b_re_high = b[15:8];
    assign b_im_high = b[31:24];

    // 16x8 partial products, the low byte unsigned and the high byte signed
    logic [23:0] rr_low;
    logic [23:0] rr_high;
    logic [23:0] ii_low;
    logic [23:0] ii_high;
    logic [23:0] ri_low;
    logic [23:0] ri_high;
    logic [23:0] ir_low;
    logic [23:0] ir_high;

    always_ff @(posedge clk) begin
        rr_low <= booth(a_re, b_re_low, 1'b0);
        rr_high <= booth(a_re, b_re_high, 1'b1);
        ii_low <= booth(a_im, b_im_low, 1'b0);
        ii_high <= booth(a_im, b_im_high, 1'b1);
        ri_low <= booth(a_re, b_im_low, 1'b0);
        ri_high <= booth(a_re, b_im_high, 1'b1);
        ir_low <= booth(a_im, b_re_low, 1'b0);
        ir_high <= booth(a_im, b_re_high, 1'b1);
    end

    // halves of each real product, widened before they are added. a 16x16
    // product fits in 32 bits, so the widened halves give the same sums as
    // the 32-bit products would
    logic [32:0] rr_upper;
    logic [32:0] rr_lower;
    logic [32:0] ii_upper;
    logic [32:0] ii_lower;
    logic [32:0] ri_upper;
    logic [32:0] ri_lower;
    logic [32:0] ir_upper;
    logic [32:0] ir_lower;

    assign rr_upper = 33'($signed({rr_high, 8'd0}));
    assign rr_lower = 33'($signed(rr_low));
    assign ii_upper = 33'($signed({ii_high, 8'd0}));
    assign ii_lower = 33'($signed(ii_low));
    assign ri_upper = 33'($signed({ri_high, 8'd0}));
    assign ri_lower = 33'($signed(ri_low));
    assign ir_upper = 33'($signed({ir_high, 8'd0}));
    assign ir_lower = 33'($signed(ir_low));

    // complex sums
    // conjugate arrives with the third stage, so both a * b and a * conj(b)
    // are summed here. a caller that ties conjugate leaves one pair without
    // a load, and synthesis removes it
    logic [32:0] direct_re;
    logic [32:0] direct_im;
    logic [32:0] conjugate_re;
    logic [32:0] conjugate_im;

    always_ff @(posedge clk) begin
        direct_re <= rr_lower - ii_lower + rr_upper - ii_upper;
        direct_im <= ir_lower + ri_lower + ir_upper + ri_upper;
        conjugate_re <= rr_lower + ii_lower + rr_upper + ii_upper;
        conjugate_im <= ir_lower - ri_lower + ir_upper - ri_upper;
    end

    // bias
    logic [33:0] complex_re;
    logic [33:0] complex_im;
    logic [33:0] accumulated_re;
    logic [33:0] accumulated_im;
    logic [33:0] rounded_re;
    logic [33:0] rounded_im;

    assign complex_re = 34'($signed(conjugate ? conjugate_re : direct_re));
    assign complex_im = 34'($signed(conjugate ? conjugate_im : direct_im));

    // accumulate needs the whole product, so it is only used with LOW = 0
    assign accumulated_re = complex_re + 34'($signed(product_re));
    assign accumulated_im = complex_im + 34'($signed(product_im));
    assign rounded_re = complex_re + rounding;
    assign rounded_im = complex_im + rounding;

    // accumulate selects between two finished sums rather than between the
    // addends, which keeps the control fanout out of the carry chain
    assign sum_re = accumulate ? accumulated_re : rounded_re;
    assign sum_im = accumulate ? accumulated_im : rounded_im;

    always_ff @(posedge clk) begin
        product_re <= sum_re[HIGH:LOW];
        product_im <= sum_im[HIGH:LOW];
    end

    // radix-4 booth product of a signed x and a byte y, modulo 2^24. an
    // unsigned y takes a fifth row for its top bit. each row is added with
    // its sign bit inverted, which avoids sign extension, and the removed
    // weights return as the start value (-85 x 2^16 for rows 0 to 3) and
    // 2^23 for the fifth row
    function automatic logic [23:0] booth(input logic [15:0] x, input logic [7:0] y, input logic y_signed);
        logic [8:0]  digits;
        logic [16:0] row;
        logic [15:0] top;
        logic [23:0] total;
        logic        one;
        logic        two;
        logic        negative;

        digits = {y, 1'b0};
        total = 24'hab0000;
        for (int i = 0; i < 4; i++) begin
            one = digits[2*i+1] ^ digits[2*i];
            two = (digits[2*i+2] & ~digits[2*i+1] & ~digits[2*i]) | (~digits[2*i+2] & digits[2*i+1] & digits[2*i]);
            negative = digits[2*i+2];
            row = ({17{one}} & {x[15], x}) | ({17{two}} & {x, 1'b0});
            row = row ^ {17{negative}};
            total = total + (24'(row ^ 17'h10000) << (2 * i)) + (24'(negative) << (2 * i));
        end
        top = x & {16{y[7] & ~y_signed}};
        total = total + (24'(top ^ 16'h8000) << 8) + 24'h800000;
        return total;
    endfunction

endmodule
