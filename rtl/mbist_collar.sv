module mbist_collar #(
    parameter int ADDR_WIDTH = 8,
    parameter int DATA_WIDTH = 128
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  req,
    input  logic                  we,
    input  logic [ADDR_WIDTH-1:0] addr,
    input  logic [DATA_WIDTH-1:0] wdata,

    input  logic                  bist_mode,
    input  logic                  bist_req,
    input  logic                  bist_we,
    input  logic [ADDR_WIDTH-1:0] bist_addr,
    input  logic                  bist_pattern,
    input  logic                  bist_compare,
    input  logic                  bist_clear,
    output logic                  bist_fail,
    output logic [ADDR_WIDTH-1:0] bist_fail_addr,

    output logic                  access,
    output logic                  access_we,
    output logic [ADDR_WIDTH-1:0] access_addr,
    output logic [DATA_WIDTH-1:0] access_wdata,
    input  logic [DATA_WIDTH-1:0] rdata
);

    logic                  next_req;
    logic                  next_we;
    logic [ADDR_WIDTH-1:0] next_addr;
    logic [DATA_WIDTH-1:0] next_wdata;

    // port select
    assign next_req = bist_mode ? bist_req : req;
    assign next_we = bist_mode ? bist_we : we;
    assign next_addr = bist_mode ? bist_addr : addr;
    assign next_wdata = bist_mode ? {DATA_WIDTH{bist_pattern}} : wdata;

    // request registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access <= 1'b0;
        end else begin
            access <= next_req;
        end
    end

    logic address_clk;
    logic data_clk;

    clock_gate address_gate (
        .clk         (clk),
        .enable      (next_req | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    clock_gate data_gate (
        .clk         (clk),
        .enable      ((next_req & next_we) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge address_clk) begin
        if (!rst_n) begin
            access_we <= 1'b0;
            access_addr <= '0;
        end else begin
            access_we <= next_we;
            access_addr <= next_addr;
        end
    end

    always_ff @(posedge data_clk) begin
        if (!rst_n) begin
            access_wdata <= '0;
        end else begin
            access_wdata <= next_wdata;
        end
    end

    // compare pipeline, aligned with the read data register
    logic                  check_clk;
    logic                  compare_1;
    logic                  compare_2;
    logic                  compare_3;
    logic                  pattern_1;
    logic                  pattern_2;
    logic                  pattern_3;
    logic [ADDR_WIDTH-1:0] compare_addr_2;
    logic [ADDR_WIDTH-1:0] compare_addr_3;
    logic                  mismatch;

    clock_gate check_gate (
        .clk         (clk),
        .enable      (bist_mode | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    always_ff @(posedge check_clk) begin
        if (!rst_n) begin
            compare_1 <= 1'b0;
            compare_2 <= 1'b0;
            compare_3 <= 1'b0;
            pattern_1 <= 1'b0;
            pattern_2 <= 1'b0;
            pattern_3 <= 1'b0;
            compare_addr_2 <= '0;
            compare_addr_3 <= '0;
        end else begin
            compare_1 <= bist_mode & bist_req & ~bist_we & bist_compare;
            compare_2 <= compare_1;
            compare_3 <= compare_2;
            pattern_1 <= bist_pattern;
            pattern_2 <= pattern_1;
            pattern_3 <= pattern_2;
            compare_addr_2 <= access_addr;
            compare_addr_3 <= compare_addr_2;
        end
    end

    assign mismatch = compare_3 & (rdata != {DATA_WIDTH{pattern_3}});

    // sticky result, cleared only by the next start so that a core reset
    // never changes a result that the tap may be capturing
    always_ff @(posedge check_clk) begin
        if (bist_clear) begin
            bist_fail <= 1'b0;
            bist_fail_addr <= '0;
        end else begin
            bist_fail <= bist_fail | mismatch;
            if (mismatch & ~bist_fail) begin
                bist_fail_addr <= compare_addr_3;
            end
        end
    end

endmodule
