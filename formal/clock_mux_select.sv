module clock_mux_select (
    input logic clk0,
    input logic clk1,
    input logic select
);

    logic clk_out;

    clock_mux mux (
        .clk0    (clk0),
        .clk1    (clk1),
        .select  (select),
        .clk_out (clk_out)
    );

    // test_mode low: clk1 never reaches the output
    always_comb begin
        if (!select) begin
            assert (clk_out == clk0);
        end
    end

    // test_mode high: the functional clock pin never reaches the output
    always_comb begin
        if (select) begin
            assert (clk_out == clk1);
        end
    end

endmodule
