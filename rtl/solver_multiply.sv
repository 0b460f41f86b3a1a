module solver_multiply (
    input  logic [23:0] a,
    input  logic [23:0] b,
    output logic [49:0] sum,
    output logic [49:0] carry
);

    // Signed 24x24 product as a carry-save pair, sum + carry = a * b
    // modulo 2^50. The operands are sign-extended to 25 bits and the
    // partial products follow Baugh-Wooley: the products of one sign bit
    // with a value bit are inverted and the constant 2^25 + 2^49 corrects
    // them, so no row needs sign extension.
    logic [24:0] a_wide;
    logic [24:0] b_wide;
    logic [25:0][49:0] rows;

    assign a_wide = {a[23], a};
    assign b_wide = {b[23], b};

    for (genvar j = 0; j < 25; j++) begin : row
        for (genvar k = 0; k < 50; k++) begin : column
            if (k >= j && k < j + 25) begin : product
                assign rows[j][k] = (a_wide[k-j] & b_wide[j]) ^ ((k - j == 24) != (j == 24));
            end else begin : empty
                assign rows[j][k] = 1'b0;
            end
        end
    end

    assign rows[25] = {1'b1, 23'd0, 1'b1, 25'd0};

    solver_csa_tree #(
        .ROWS  (26),
        .WIDTH (50)
    ) reduce (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
