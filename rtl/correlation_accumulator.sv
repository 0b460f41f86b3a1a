module correlation_accumulator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        enable,
    input  logic [22:0] addend,
    output logic [31:0] total
);

    logic [32:0] sum;

    assign sum = {total[31], total} + {{10{addend[22]}}, addend};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            total <= '0;
        end else if (clear) begin
            total <= '0;
        end else if (enable) begin
            if (sum[32] != sum[31]) begin
                total <= sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
            end else begin
                total <= sum[31:0];
            end
        end
    end

endmodule
