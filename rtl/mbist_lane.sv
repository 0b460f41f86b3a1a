module mbist_lane #(
    parameter int ADDR_WIDTH = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  enable,

    input  logic                  mode,
    input  logic                  req,
    input  logic                  we,
    input  logic [ADDR_WIDTH-1:0] addr,
    input  logic                  pattern,
    input  logic                  compare,
    input  logic                  clear,

    output logic                  bist_mode,
    output logic                  bist_req,
    output logic                  bist_we,
    output logic [ADDR_WIDTH-1:0] bist_addr,
    output logic                  bist_pattern,
    output logic                  bist_compare,
    output logic                  bist_clear
);

    logic lane_clk;

    clock_gate lane_gate (
        .clk         (clk),
        .enable      (enable | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
            bist_mode <= 1'b0;
            bist_req <= 1'b0;
            bist_we <= 1'b0;
            bist_addr <= '0;
            bist_pattern <= 1'b0;
            bist_compare <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_mode <= mode;
            bist_req <= req;
            bist_we <= we;
            bist_addr <= addr;
            bist_pattern <= pattern;
            bist_compare <= compare;
            bist_clear <= clear;
        end
    end

endmodule
