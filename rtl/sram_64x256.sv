module sram_64x256 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         req,
    input  logic         we,
    input  logic [5:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata,

    input  logic         bist_mode,
    input  logic         bist_req,
    input  logic         bist_we,
    input  logic [5:0]   bist_addr,
    input  logic         bist_pattern,
    input  logic         bist_compare,
    input  logic         bist_clear,
    output logic         bist_fail,
    output logic [5:0]   bist_fail_addr
);

    // The statistics word leaves bits 255 to 233 at zero. The collar holds
    // one register for all of them, which carries the test pattern in a
    // memory test, and its compare sees them through one folded bit: bit 233
    // when they all agree, else the inverse of bit 232, which then differs
    // from the pattern unless bit 232 already does.
    localparam int LIVE_BITS = 233;

    logic                 access;
    logic                 access_we;
    logic [5:0]           access_addr;
    logic [LIVE_BITS:0]   access_wdata;
    logic                 macro_clk;
    logic [255:0]         macro_wdata;
    logic [255:0]         macro_rdata;
    logic                 read_pending;
    logic                 read_clk;
    logic                 zero_bits_agree;
    logic [LIVE_BITS:0]   compare_rdata;

    assign macro_wdata = {{(255 - LIVE_BITS){access_wdata[LIVE_BITS]}}, access_wdata};
    assign zero_bits_agree = &rdata[255:LIVE_BITS] || !(|rdata[255:LIVE_BITS]);
    assign compare_rdata = {zero_bits_agree ? rdata[LIVE_BITS] : !rdata[LIVE_BITS-1], rdata[LIVE_BITS-1:0]};

    mbist_collar #(
        .ADDR_WIDTH (6),
        .DATA_WIDTH (LIVE_BITS + 1)
    ) collar (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .req            (req),
        .we             (we),
        .addr           (addr),
        .wdata          (wdata[LIVE_BITS:0]),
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
        .rdata          (compare_rdata)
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

    fakeram7_64x256 macro (
        .clk     (macro_clk),
        .ce_in   (access),
        .we_in   (access_we),
        .addr_in (access_addr),
        .wd_in   (macro_wdata),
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
