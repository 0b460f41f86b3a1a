module stats_memory (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         stats_wr,
    input  logic [5:0]   stats_wr_word,
    input  logic [255:0] stats_wr_data,

    input  logic         stats_rd_req,
    input  logic [5:0]   stats_rd_word,
    input  logic [2:0]   stats_rd_lane,
    output logic         stats_rd_ack,
    output logic         stats_rd_error,
    output logic [31:0]  stats_rd_data,

    input  logic         mbist_active,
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

    logic         waiting;
    logic         reading;
    logic [1:0]   read_delay;
    logic         answer;
    logic         answer_error;
    logic [31:0]  answer_data;
    logic [5:0]   read_word;
    logic [2:0]   read_lane;

    logic         memory_test;
    logic         read_issue;
    logic [255:0] macro_rdata;

    // bist_mode is checked as well, so that the rule holds whichever of the two mbist raises first
    assign memory_test = mbist_active || bist_mode;
    assign read_issue = waiting && !stats_wr && !memory_test;

    // a dropped request abandons the read at once, and a macro read still in flight is never
    // captured, because the next read restarts read_delay from its own issue edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            reading <= 1'b0;
            read_delay <= 2'd0;
            answer <= 1'b0;
            answer_error <= 1'b0;
            answer_data <= 32'd0;
            read_word <= 6'd0;
            read_lane <= 3'd0;
        end else if (!stats_rd_req) begin
            waiting <= 1'b0;
            reading <= 1'b0;
            answer <= 1'b0;
        end else if (!answer) begin
            if (memory_test) begin
                waiting <= 1'b0;
                reading <= 1'b0;
                answer <= 1'b1;
                answer_error <= 1'b1;
                answer_data <= 32'd0;
            end else if (!waiting && !reading) begin
                waiting <= 1'b1;
                read_word <= stats_rd_word;
                read_lane <= stats_rd_lane;
            end else if (read_issue) begin
                waiting <= 1'b0;
                reading <= 1'b1;
                read_delay <= 2'd0;
            end else if (reading) begin
                read_delay <= read_delay + 2'd1;
                if (read_delay == 2'd2) begin
                    reading <= 1'b0;
                    answer <= 1'b1;
                    answer_error <= 1'b0;
                    answer_data <= macro_rdata[32*read_lane +: 32];
                end
            end
        end
    end

    // macro
    sram_64x256 macro (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .req(stats_wr || read_issue),
        .we(stats_wr),
        .addr(stats_wr ? stats_wr_word : read_word),
        .wdata(stats_wr_data),
        .rdata(macro_rdata),
        .bist_mode(bist_mode),
        .bist_req(bist_req),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_pattern(bist_pattern),
        .bist_compare(bist_compare),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail),
        .bist_fail_addr(bist_fail_addr)
    );

    assign stats_rd_ack = answer;
    assign stats_rd_error = answer_error;
    assign stats_rd_data = answer_data;

endmodule
