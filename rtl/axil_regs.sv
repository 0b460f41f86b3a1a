module axil_regs #(
    parameter int CMUL_UNITS = 6
) (
    input  logic        clk_axil,
    input  logic        rst_axil_n,

    input  logic [11:0] axil_awaddr,
    input  logic        axil_awvalid,
    output logic        axil_awready,
    input  logic [31:0] axil_wdata,
    input  logic [3:0]  axil_wstrb,
    input  logic        axil_wvalid,
    output logic        axil_wready,
    output logic [1:0]  axil_bresp,
    output logic        axil_bvalid,
    input  logic        axil_bready,
    input  logic [11:0] axil_araddr,
    input  logic        axil_arvalid,
    output logic        axil_arready,
    output logic [31:0] axil_rdata,
    output logic [1:0]  axil_rresp,
    output logic        axil_rvalid,
    input  logic        axil_rready,
    output logic        axil_irq,

    output logic [1:0]  cfg_iter,
    output logic [15:0] cfg_sigma2,
    output logic [31:0] cfg_thresh,
    output logic        cfg_coef_reset,

    input  logic        core_rst_n,
    input  logic        coef_reset_ack,
    input  logic        ev_symbol_done,
    input  logic        ev_flagged,
    input  logic        ev_drop,
    input  logic        ev_slot_done,
    input  logic        st_busy,
    input  logic        st_rx_sync,
    input  logic        st_soft_sync,
    input  logic [1:0]  st_iter,
    input  logic        st_mbist,
    input  logic [15:0] cnt_rx_drop,
    input  logic [15:0] cnt_soft_drop,
    input  logic [15:0] cnt_grid_discard,
    input  logic [15:0] cnt_soft_discard,
    input  logic [31:0] cnt_symbols,
    input  logic [9:0]  last_info,

    output logic        stats_rd_req,
    output logic [5:0]  stats_rd_word,
    output logic [2:0]  stats_rd_lane,
    input  logic        stats_rd_ack,
    input  logic        stats_rd_error,
    input  logic [31:0] stats_rd_data
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam logic [8:0] OFFSET_ID = 9'h000;
    localparam logic [8:0] OFFSET_CTRL = 9'h001;
    localparam logic [8:0] OFFSET_SIGMA2 = 9'h002;
    localparam logic [8:0] OFFSET_THRESH = 9'h003;
    localparam logic [8:0] OFFSET_STATUS = 9'h004;
    localparam logic [8:0] OFFSET_IRQ_STATUS = 9'h005;
    localparam logic [8:0] OFFSET_IRQ_ENABLE = 9'h006;
    localparam logic [8:0] OFFSET_DROPS = 9'h007;
    localparam logic [8:0] OFFSET_DISCARDS = 9'h008;
    localparam logic [8:0] OFFSET_SYMBOLS = 9'h009;
    localparam logic [8:0] OFFSET_LAST = 9'h00A;

    localparam logic [31:0] ID_VALUE = {16'h504E, 4'h0, 4'(CMUL_UNITS), 8'h01};

    logic [1:0]  ctrl_iter;
    logic        coef_reset;
    logic [15:0] sigma2;
    logic [31:0] thresh;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic        irq;

    logic        write_ready;
    logic        write_response;
    logic        write_error;

    logic        read_valid;
    logic        read_error;
    logic [31:0] read_data;
    logic        stats_request;
    logic [5:0]  stats_word;
    logic [2:0]  stats_lane;

    // write channel
    logic       write_fire;
    logic       write_aligned;
    logic       write_register;
    logic [8:0] write_offset;
    logic       write_ctrl;
    logic       write_sigma2;
    logic       write_thresh;
    logic       write_irq_status;
    logic       write_irq_enable;

    assign write_fire = write_ready && axil_awvalid && axil_wvalid;
    assign write_aligned = axil_awaddr[1:0] == 2'b00;
    assign write_register = write_fire && write_aligned && !axil_awaddr[11];
    assign write_offset = axil_awaddr[10:2];
    assign write_ctrl = write_register && write_offset == OFFSET_CTRL;
    assign write_sigma2 = write_register && write_offset == OFFSET_SIGMA2;
    assign write_thresh = write_register && write_offset == OFFSET_THRESH;
    assign write_irq_status = write_register && write_offset == OFFSET_IRQ_STATUS;
    assign write_irq_enable = write_register && write_offset == OFFSET_IRQ_ENABLE;

    always_ff @(posedge clk_axil) begin
        if (!rst_axil_n) begin
            write_ready <= 1'b0;
            write_response <= 1'b0;
            write_error <= 1'b0;
        end else begin
            write_ready <= !write_ready && axil_awvalid && axil_wvalid && !write_response;
            if (write_fire) begin
                write_response <= 1'b1;
                write_error <= !write_aligned;
            end else if (axil_bready) begin
                write_response <= 1'b0;
            end
        end
    end

    // configuration registers
    always_ff @(posedge clk_axil) begin
        if (!rst_axil_n) begin
            ctrl_iter <= 2'd0;
            sigma2 <= 16'd1;
            thresh <= 32'h100;
        end else begin
            if (write_ctrl && axil_wstrb[0]) begin
                ctrl_iter <= axil_wdata[1:0];
            end
            for (int b = 0; b < 2; b++) begin
                if (write_sigma2 && axil_wstrb[b]) begin
                    sigma2[8*b +: 8] <= axil_wdata[8*b +: 8];
                end
            end
            for (int b = 0; b < 4; b++) begin
                if (write_thresh && axil_wstrb[b]) begin
                    thresh[8*b +: 8] <= axil_wdata[8*b +: 8];
                end
            end
        end
    end

    // the acknowledge wins over a write of 1 in the same cycle, because that write met a pending request
    always_ff @(posedge clk_axil) begin
        if (!rst_axil_n) begin
            coef_reset <= 1'b0;
        end else if (coef_reset_ack) begin
            coef_reset <= 1'b0;
        end else if (write_ctrl && axil_wstrb[1] && axil_wdata[8]) begin
            coef_reset <= 1'b1;
        end
    end

    // interrupt
    logic [3:0] irq_events;
    logic [3:0] irq_clear;
    logic [3:0] irq_status_next;
    logic [3:0] irq_enable_next;

    assign irq_events = {ev_slot_done, ev_drop, ev_flagged, ev_symbol_done};
    assign irq_clear = (write_irq_status && axil_wstrb[0]) ? axil_wdata[3:0] : 4'd0;
    assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
    assign irq_enable_next = (write_irq_enable && axil_wstrb[0]) ? axil_wdata[3:0] : irq_enable;

    always_ff @(posedge clk_axil) begin
        if (!rst_axil_n) begin
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq <= |(irq_status_next & irq_enable_next);
        end
    end

    // register read mux
    logic [8:0]  read_offset;
    logic        read_core;
    logic [31:0] register_value;

    assign read_offset = axil_araddr[10:2];

    always_comb begin
        read_core = 1'b0;
        register_value = 32'd0;
        case (read_offset)
            OFFSET_ID: begin
                register_value = ID_VALUE;
            end
            OFFSET_CTRL: begin
                register_value = {23'd0, coef_reset, 6'd0, ctrl_iter};
            end
            OFFSET_SIGMA2: begin
                register_value = {16'd0, sigma2};
            end
            OFFSET_THRESH: begin
                register_value = thresh;
            end
            OFFSET_STATUS: begin
                read_core = 1'b1;
                register_value = {26'd0, st_iter, st_mbist, st_soft_sync, st_rx_sync, st_busy};
            end
            OFFSET_IRQ_STATUS: begin
                register_value = {28'd0, irq_status};
            end
            OFFSET_IRQ_ENABLE: begin
                register_value = {28'd0, irq_enable};
            end
            OFFSET_DROPS: begin
                read_core = 1'b1;
                register_value = {cnt_soft_drop, cnt_rx_drop};
            end
            OFFSET_DISCARDS: begin
                read_core = 1'b1;
                register_value = {cnt_soft_discard, cnt_grid_discard};
            end
            OFFSET_SYMBOLS: begin
                read_core = 1'b1;
                register_value = cnt_symbols;
            end
            OFFSET_LAST: begin
                read_core = 1'b1;
                register_value = {22'd0, last_info};
            end
            default: begin
                register_value = 32'd0;
            end
        endcase
        if (read_core && !core_rst_n) begin
            register_value = 32'd0;
        end
    end

    // read channel
    logic read_accept;
    logic read_aligned;

    assign read_accept = axil_arvalid && axil_arready;
    assign read_aligned = axil_araddr[1:0] == 2'b00;

    always_ff @(posedge clk_axil) begin
        if (!rst_axil_n) begin
            read_valid <= 1'b0;
            read_error <= 1'b0;
            read_data <= 32'd0;
            stats_request <= 1'b0;
            stats_word <= 6'd0;
            stats_lane <= 3'd0;
        end else begin
            if (read_accept) begin
                if (!read_aligned || (axil_araddr[11] && !core_rst_n)) begin
                    read_valid <= 1'b1;
                    read_error <= 1'b1;
                    read_data <= 32'd0;
                end else if (axil_araddr[11]) begin
                    stats_request <= 1'b1;
                    stats_word <= axil_araddr[10:5];
                    stats_lane <= axil_araddr[4:2];
                end else begin
                    read_valid <= 1'b1;
                    read_error <= 1'b0;
                    read_data <= register_value;
                end
            end

            if (stats_request && !core_rst_n) begin
                stats_request <= 1'b0;
                read_valid <= 1'b1;
                read_error <= 1'b1;
                read_data <= 32'd0;
            end else if (stats_request && stats_rd_ack) begin
                stats_request <= 1'b0;
                read_valid <= 1'b1;
                read_error <= stats_rd_error;
                read_data <= stats_rd_data;
            end

            if (read_valid && axil_rready) begin
                read_valid <= 1'b0;
            end
        end
    end

    // readies and valids are gated by the reset, because the registers clear one edge after it asserts
    assign axil_awready = write_ready && rst_axil_n;
    assign axil_wready = write_ready && rst_axil_n;
    assign axil_bvalid = write_response && rst_axil_n;
    assign axil_bresp = write_error ? SLVERR : OKAY;
    assign axil_arready = !read_valid && !stats_request && rst_axil_n;
    assign axil_rvalid = read_valid && rst_axil_n;
    assign axil_rresp = read_error ? SLVERR : OKAY;
    assign axil_rdata = read_data;
    assign axil_irq = irq;

    assign cfg_iter = ctrl_iter;
    assign cfg_sigma2 = sigma2;
    assign cfg_thresh = thresh;
    assign cfg_coef_reset = coef_reset;

    assign stats_rd_req = stats_request;
    assign stats_rd_word = stats_word;
    assign stats_rd_lane = stats_lane;

endmodule
