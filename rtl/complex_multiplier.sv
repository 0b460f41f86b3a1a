module complex_multiplier #(
    parameter int HIGH = 33,
    parameter int LOW = 0
) (
    input  logic                clk,
    input  logic                rst_n,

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

    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [8:0]  b_re_low;
    logic signed [8:0]  b_im_low;
    logic signed [7:0]  b_re_high;
    logic signed [7:0]  b_im_high;

    assign a_re = a[15:0];
    assign a_im = a[31:16];
    assign b_re_low = {1'b0, b[7:0]};
    assign b_im_low = {1'b0, b[23:16]};
    assign b_re_high = b[15:8];
    assign b_im_high = b[31:24];

    // 16x8 partial products
    logic signed [23:0] rr_low;
    logic signed [23:0] rr_high;
    logic signed [23:0] ii_low;
    logic signed [23:0] ii_high;
    logic signed [23:0] ri_low;
    logic signed [23:0] ri_high;
    logic signed [23:0] ir_low;
    logic signed [23:0] ir_high;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rr_low <= '0;
            rr_high <= '0;
            ii_low <= '0;
            ii_high <= '0;
            ri_low <= '0;
            ri_high <= '0;
            ir_low <= '0;
            ir_high <= '0;
        end else begin
            rr_low <= 24'(a_re * b_re_low);
            rr_high <= 24'(a_re * b_re_high);
            ii_low <= 24'(a_im * b_im_low);
            ii_high <= 24'(a_im * b_im_high);
            ri_low <= 24'(a_re * b_im_low);
            ri_high <= 24'(a_re * b_im_high);
            ir_low <= 24'(a_im * b_re_low);
            ir_high <= 24'(a_im * b_re_high);
        end
    end

    // real products
    logic signed [31:0] rr;
    logic signed [31:0] ii;
    logic signed [31:0] ri;
    logic signed [31:0] ir;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rr <= '0;
            ii <= '0;
            ri <= '0;
            ir <= '0;
        end else begin
            rr <= {rr_high, 8'd0} + 32'(rr_low);
            ii <= {ii_high, 8'd0} + 32'(ii_low);
            ri <= {ri_high, 8'd0} + 32'(ri_low);
            ir <= {ir_high, 8'd0} + 32'(ir_low);
        end
    end

    // complex add
    // a * b subtracts ii and adds ri, a * conj(b) does the opposite; the
    // subtracted product is inverted and its carry enters as a constant 1
    logic [33:0] ii_term;
    logic [33:0] ri_term;
    logic [33:0] bias_re;
    logic [33:0] bias_im;

    assign ii_term = 34'(ii) ^ {34{~conjugate}};
    assign ri_term = 34'(ri) ^ {34{conjugate}};

    // accumulate needs the whole product, so it is only used with LOW = 0
    assign bias_re = accumulate ? 34'($signed(product_re)) : rounding;
    assign bias_im = accumulate ? 34'($signed(product_im)) : rounding;

    assign sum_re = 34'(rr) + ii_term + bias_re + {33'd0, ~conjugate};
    assign sum_im = 34'(ir) + ri_term + bias_im + {33'd0, conjugate};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_re <= '0;
            product_im <= '0;
        end else begin
            product_re <= sum_re[HIGH:LOW];
            product_im <= sum_im[HIGH:LOW];
        end
    end

endmodule
