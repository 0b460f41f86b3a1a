module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n,
    output logic rst_held_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The last stage clears at once on the pin, so it can hold outputs off
    // from power up, before the first edge reaches rst_out_n.
    assign rst_held_n = stage2;

    // Test mode samples the pin in the clock domain so that scan controls
    // the reset, which makes rst_in_n both an async clear and a data input.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk) begin
        rst_out_n <= test_mode ? rst_in_n : stage2;
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule
