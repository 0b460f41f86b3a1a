module scale_multiplier (
    input  logic        clk,

    input  logic [23:0] a_re,
    input  logic [23:0] a_im,
    input  logic [17:0] b,

    output logic [41:0] product_re,
    output logic [41:0] product_im
);

    logic signed [23:0] value_re;
    logic signed [23:0] value_im;
    logic signed [9:0]  b_low;
    logic signed [9:0]  b_high;

    assign value_re = a_re;
    assign value_im = a_im;
    assign b_low = {1'b0, b[8:0]};
    assign b_high = {1'b0, b[17:9]};

    // 24x9 partial products
    logic signed [32:0] re_low;
    logic signed [32:0] re_high;
    logic signed [32:0] im_low;
    logic signed [32:0] im_high;

    always_ff @(posedge clk) begin
        re_low <= 33'(value_re * b_low);
        re_high <= 33'(value_re * b_high);
        im_low <= 33'(value_im * b_low);
        im_high <= 33'(value_im * b_high);
    end

    always_ff @(posedge clk) begin
        product_re <= {re_high, 9'd0} + 42'(re_low);
        product_im <= {im_high, 9'd0} + 42'(im_low);
    end

endmodule
