module buffer_memories (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         grid_wr,
    input  logic         grid_wr_half,
    input  logic         ce_wr,
    input  logic         ce_wr_slot,
    input  logic [8:0]   rx_wr_beat,
    input  logic [127:0] rx_wr_data,
    input  logic         soft_wr,
    input  logic         soft_wr_half,
    input  logic [7:0]   soft_wr_beat,
    input  logic [63:0]  soft_wr_data,

    input  logic         grid_rd,
    input  logic         grid_rd_half,
    input  logic [8:0]   grid_rd_beat,
    output logic [127:0] grid_rdata,
    input  logic         ce_rd,
    input  logic         ce_rd_slot,
    input  logic [8:0]   ce_rd_beat,
    output logic [127:0] ce_rdata,
    input  logic         soft_rd,
    input  logic         soft_rd_half,
    input  logic [7:0]   soft_rd_beat,
    output logic [63:0]  soft_rdata,

    input  logic [9:0]   bist_mode,
    input  logic [9:0]   bist_req,
    input  logic [9:0]   bist_we,
    input  logic [79:0]  bist_addr,
    input  logic [9:0]   bist_pattern,
    input  logic [9:0]   bist_compare,
    input  logic [9:0]   bist_clear,
    output logic [9:0]   bist_fail,
    output logic [79:0]  bist_fail_addr
);

    // macro ports
    logic [9:0]   write;
    logic [9:0]   read;
    logic [7:0]   addr [10];
    logic [127:0] wide_rdata [8];
    logic [63:0]  soft_macro_rdata [2];

    // grid in macros 0-3 and channel estimate in 4-7: even beats in the
    // lower macro of a pair, odd beats in the upper one, word = beat / 2
    for (genvar m = 0; m < 4; m++) begin : grid_port
        localparam logic HALF = m[1];
        localparam logic ODD = m[0];

        assign write[m] = grid_wr && grid_wr_half == HALF && rx_wr_beat[0] == ODD;
        assign read[m] = grid_rd && grid_rd_half == HALF && grid_rd_beat[0] == ODD;
        assign addr[m] = write[m] ? rx_wr_beat[8:1] : grid_rd_beat[8:1];
    end

    for (genvar m = 4; m < 8; m++) begin : ce_port
        localparam logic SLOT = m[1];
        localparam logic ODD = m[0];

        assign write[m] = ce_wr && ce_wr_slot == SLOT && rx_wr_beat[0] == ODD;
        assign read[m] = ce_rd && ce_rd_slot == SLOT && ce_rd_beat[0] == ODD;
        assign addr[m] = write[m] ? rx_wr_beat[8:1] : ce_rd_beat[8:1];
    end

    for (genvar m = 8; m < 10; m++) begin : soft_port
        localparam logic HALF = m[0];

        assign write[m] = soft_wr && soft_wr_half == HALF;
        assign read[m] = soft_rd && soft_rd_half == HALF;
        assign addr[m] = write[m] ? soft_wr_beat : soft_rd_beat;
    end

    for (genvar m = 0; m < 8; m++) begin : wide_macro
        sram_256x128 memory (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .req            (write[m] || read[m]),
            .we             (write[m]),
            .addr           (addr[m]),
            .wdata          (rx_wr_data),
            .rdata          (wide_rdata[m]),
            .bist_mode      (bist_mode[m]),
            .bist_req       (bist_req[m]),
            .bist_we        (bist_we[m]),
            .bist_addr      (bist_addr[8*m +: 8]),
            .bist_pattern   (bist_pattern[m]),
            .bist_compare   (bist_compare[m]),
            .bist_clear     (bist_clear[m]),
            .bist_fail      (bist_fail[m]),
            .bist_fail_addr (bist_fail_addr[8*m +: 8])
        );
    end

    for (genvar h = 0; h < 2; h++) begin : soft_macro
        sram_256x64 memory (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .req            (write[8+h] || read[8+h]),
            .we             (write[8+h]),
            .addr           (addr[8+h]),
            .wdata          (soft_wr_data),
            .rdata          (soft_macro_rdata[h]),
            .bist_mode      (bist_mode[8+h]),
            .bist_req       (bist_req[8+h]),
            .bist_we        (bist_we[8+h]),
            .bist_addr      (bist_addr[8*(8+h) +: 8]),
            .bist_pattern   (bist_pattern[8+h]),
            .bist_compare   (bist_compare[8+h]),
            .bist_clear     (bist_clear[8+h]),
            .bist_fail      (bist_fail[8+h]),
            .bist_fail_addr (bist_fail_addr[8*(8+h) +: 8])
        );
    end

    // read data select, delayed to meet the wrapper read data register
    logic [2:0][1:0] grid_select;
    logic [2:0][1:0] ce_select;
    logic [2:0]      soft_select;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 3; stage++) begin
                grid_select[stage] <= 2'd0;
                ce_select[stage] <= 2'd0;
                soft_select[stage] <= 1'b0;
            end
        end else begin
            grid_select[0] <= {grid_rd_half, grid_rd_beat[0]};
            ce_select[0] <= {ce_rd_slot, ce_rd_beat[0]};
            soft_select[0] <= soft_rd_half;
            for (int stage = 1; stage < 3; stage++) begin
                grid_select[stage] <= grid_select[stage-1];
                ce_select[stage] <= ce_select[stage-1];
                soft_select[stage] <= soft_select[stage-1];
            end
        end
    end

    assign grid_rdata = wide_rdata[{1'b0, grid_select[2]}];
    assign ce_rdata = wide_rdata[{1'b1, ce_select[2]}];
    assign soft_rdata = soft_macro_rdata[soft_select[2]];

endmodule
