module sram_256x128 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         req,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata,

    input  logic         bist_mode,
    input  logic         bist_req,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic         bist_pattern,
    input  logic         bist_compare,
    input  logic         bist_clear,
    output logic         bist_fail,
    output logic [7:0]   bist_fail_addr
);

    logic         access;
    logic         access_we;
    logic [7:0]   access_addr;
    logic [127:0] access_wdata;
    logic         macro_clk;
    logic [127:0] macro_rdata;
    logic         read_pending;
    logic         read_clk;

    mbist_collar #(
        .ADDR_WIDTH (8),
        .DATA_WIDTH (128)
    ) collar (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .req            (req),
        .we             (we),
        .addr           (addr),
        .wdata          (wdata),
        .bist_mode      (bist_mode),
        .bist_req       (bist_req),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_pattern   (bist_pattern),
        .bist_compare   (bist_compare),
        .bist_clear     (bist_clear),
        .bist_fail      (bist_fail),
        .bist_fail_addr (bist_fail_addr),
        .access         (access),
        .access_we      (access_we),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .rdata          (rdata)
    );

    // The macro gate is enabled by the registered request alone, without
    // ~rst_n, because the macro has no reset to see. access is cleared in
    // reset, so the macro clock stays off while the domain is in reset.
    clock_gate macro_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 macro (
        .clk     (macro_clk),
        .ce_in   (access),
        .we_in   (access_we),
        .addr_in (access_addr),
        .wd_in   (access_wdata),
        .rd_out  (macro_rdata)
    );

    // read data register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= access & ~access_we;
        end
    end

    clock_gate read_gate (
        .clk         (clk),
        .enable      (read_pending | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            rdata <= '0;
        end else begin
            rdata <= macro_rdata;
        end
    end

endmodule
