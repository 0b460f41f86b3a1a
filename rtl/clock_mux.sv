module clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk_out
);

    logic select_n;

    // The kit has no 2:1 mux cell. An and-or cell passes the selected clock,
    // and the select is inverted by a separate gate on the static select net,
    // off the clock path.
    assign select_n = ~select;

    AO22x2_ASAP7_75t_R and_or (
        .A1 (clk1),
        .A2 (select),
        .B1 (clk0),
        .B2 (select_n),
        .Y  (clk_out)
    );

endmodule
