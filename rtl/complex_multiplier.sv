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

    // real products
    logic [31:0] rr;
    logic [31:0] ii;
    logic [31:0] ri;
    logic [31:0] ir;

    always_ff @(posedge clk) begin
        rr <= {rr_high, 8'd0} + 32'($signed(rr_low));
        ii <= {ii_high, 8'd0} + 32'($signed(ii_low));
        ri <= {ri_high, 8'd0} + 32'($signed(ri_low));
        ir <= {ir_high, 8'd0} + 32'($signed(ir_low));
    end

    // complex add
    // a * b subtracts ii and adds ri, a * conj(b) does the opposite; the
    // subtracted product is inverted and its carry enters as a constant 1
    logic [33:0] ii_term;
    logic [33:0] ri_term;
    logic [33:0] bias_re;
    logic [33:0] bias_im;

    assign ii_term = 34'($signed(ii)) ^ {34{~conjugate}};
    assign ri_term = 34'($signed(ri)) ^ {34{conjugate}};

    // accumulate needs the whole product, so it is only used with LOW = 0
    assign bias_re = accumulate ? 34'($signed(product_re)) : rounding;
    assign bias_im = accumulate ? 34'($signed(product_im)) : rounding;

    assign sum_re = 34'($signed(rr)) + ii_term + bias_re + {33'd0, ~conjugate};
    assign sum_im = 34'($signed(ir)) + ri_term + bias_im + {33'd0, conjugate};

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
