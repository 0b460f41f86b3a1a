`timescale 1ns/1ps

module fourstate_tb;

    logic clk = 1'b0;
    logic clk_axil = 1'b0;
    logic tck = 1'b0;
    logic rst_n = 1'b0;
    logic rst_axil_n = 1'b0;
    logic trst_n = 1'b0;

    logic         rx_tready;
    logic         soft_tready;
    logic [63:0]  eq_tdata;
    logic [6:0]   eq_tuser;
    logic         eq_tlast;
    logic         eq_tvalid;
    logic         axil_awready;
    logic         axil_wready;
    logic [1:0]   axil_bresp;
    logic         axil_bvalid;
    logic         axil_arready;
    logic [31:0]  axil_rdata;
    logic [1:0]   axil_rresp;
    logic         axil_rvalid;
    logic         axil_irq;
    logic         tdo;
    logic [15:0]  scan_out;

    gypsum_pnt dut (
        .clk          (clk),
        .clk_axil     (clk_axil),
        .tck          (tck),
        .rst_n        (rst_n),
        .rst_axil_n   (rst_axil_n),
        .trst_n       (trst_n),
        .rx_tdata     (128'h0),
        .rx_tuser     (8'h0),
        .rx_tlast     (1'b0),
        .rx_tvalid    (1'b0),
        .rx_tready    (rx_tready),
        .soft_tdata   (64'h0),
        .soft_tuser   (7'h0),
        .soft_tlast   (1'b0),
        .soft_tvalid  (1'b0),
        .soft_tready  (soft_tready),
        .eq_tdata     (eq_tdata),
        .eq_tuser     (eq_tuser),
        .eq_tlast     (eq_tlast),
        .eq_tvalid    (eq_tvalid),
        .eq_tready    (1'b1),
        .axil_awaddr  (12'h0),
        .axil_awvalid (1'b0),
        .axil_awready (axil_awready),
        .axil_wdata   (32'h0),
        .axil_wstrb   (4'h0),
        .axil_wvalid  (1'b0),
        .axil_wready  (axil_wready),
        .axil_bresp   (axil_bresp),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (1'b1),
        .axil_araddr  (12'h0),
        .axil_arvalid (1'b0),
        .axil_arready (axil_arready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (1'b1),
        .axil_irq     (axil_irq),
        .tms          (1'b1),
        .tdi          (1'b0),
        .tdo          (tdo),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (16'h0),
        .scan_out     (scan_out)
    );

    always begin
        #0.5;
        clk = 1'b1;
        clk_axil = !clk_axil;
        #0.5;
        clk = 1'b0;
    end

    initial begin
        #3.3;
        forever begin
            tck = !tck;
            #10.0;
        end
    end

    // control outputs only, since data buses may stay unknown until written
    function automatic logic [15:0] controls();
        return {rx_tready, soft_tready, eq_tvalid, eq_tlast, axil_awready, axil_wready, axil_bresp,
                axil_bvalid, axil_arready, axil_rresp, axil_rvalid, axil_irq, tdo};
    endfunction

    task automatic show_controls();
        $display("  rx_tready %b soft_tready %b eq_tvalid %b eq_tlast %b", rx_tready, soft_tready, eq_tvalid, eq_tlast);
        $display("  axil_awready %b axil_wready %b axil_bresp %b axil_bvalid %b", axil_awready, axil_wready,
                 axil_bresp, axil_bvalid);
        $display("  axil_arready %b axil_rresp %b axil_rvalid %b axil_irq %b tdo %b", axil_arready, axil_rresp,
                 axil_rvalid, axil_irq, tdo);
    endtask

    int unknown_samples;

    initial begin
        // every reset at its minimum length, together
        #8.0;
        rst_n = 1'b1;
        rst_axil_n = 1'b1;
        #32.0;
        trst_n = 1'b1;

        // after reset, every sample of the controls must be known
        repeat (200) begin
            @(posedge clk);
            #0.8;
            if ($isunknown(controls())) begin
                unknown_samples++;
                if (unknown_samples <= 3) begin
                    $display("unknown control output at %0.1f ns:", $realtime);
                    show_controls();
                end
            end
        end

        if (unknown_samples == 0) begin
            $display("FOURSTATE PASS: 200 cycles after reset, no control output unknown");
        end else begin
            $display("FOURSTATE FAIL: %0d samples with an unknown control output", unknown_samples);
        end
        $finish;
    end

endmodule
