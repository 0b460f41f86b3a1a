`timescale 1ps / 1ps

module netlist_mbist_tb;

    localparam int CLK_PS = 1000;
    localparam int TCK_PS = 20010;
    localparam int TCK_FIRST_RISE_PS = 3300;
    localparam int MACROS = 11;
    localparam int RESULT_BITS = 117;
    localparam int MARCH_CYCLES = 5120;
    localparam int LIMIT_CYCLES = 8000;

    logic         clk = 1'b0;
    logic         clk_axil = 1'b0;
    logic         tck = 1'b0;
    logic         rst_n = 1'b0;
    logic         rst_axil_n = 1'b0;
    logic         trst_n = 1'b0;
    logic         tms = 1'b1;
    logic         tdi = 1'b0;
    logic         tdo;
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
    logic [15:0]  scan_out;

    gypsum_pnt dut (
        .clk          (clk),
        .clk_axil     (clk_axil),
        .tck          (tck),
        .rst_n        (rst_n),
        .rst_axil_n   (rst_axil_n),
        .trst_n       (trst_n),
        .rx_tdata     (128'd0),
        .rx_tuser     (8'd0),
        .rx_tlast     (1'b0),
        .rx_tvalid    (1'b0),
        .rx_tready    (rx_tready),
        .soft_tdata   (64'd0),
        .soft_tuser   (7'd0),
        .soft_tlast   (1'b0),
        .soft_tvalid  (1'b0),
        .soft_tready  (soft_tready),
        .eq_tdata     (eq_tdata),
        .eq_tuser     (eq_tuser),
        .eq_tlast     (eq_tlast),
        .eq_tvalid    (eq_tvalid),
        .eq_tready    (1'b1),
        .axil_awaddr  (12'd0),
        .axil_awvalid (1'b0),
        .axil_awready (axil_awready),
        .axil_wdata   (32'd0),
        .axil_wstrb   (4'd0),
        .axil_wvalid  (1'b0),
        .axil_wready  (axil_wready),
        .axil_bresp   (axil_bresp),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (1'b1),
        .axil_araddr  (12'd0),
        .axil_arvalid (1'b0),
        .axil_arready (axil_arready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (1'b1),
        .axil_irq     (axil_irq),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    // inject_fault(), written from the netlist's macro instances
    `include "macro_faults.svh"

    // clocks
    // clk_axil is the divided core clock, so its rising edges fall on every
    // other rising edge of clk. tck runs 0.05% slow, so that its edges drift
    // across the core period and the synchronizers see every phase.
    always #(CLK_PS / 2) begin
        clk = ~clk;
        if (clk) begin
            clk_axil = ~clk_axil;
        end
    end

    initial begin
        #(TCK_FIRST_RISE_PS) tck = 1'b1;
        forever begin
            #(TCK_PS / 2) tck = ~tck;
        end
    end

    // stream hold
    // The readies of both streams must stay low for the whole test, so the
    // longest time with both low is measured in core cycles.
    bit core_ready = 1'b0;
    int hold_cycles = 0;
    int longest_hold = 0;

    always @(posedge clk) begin
        if (core_ready && !rx_tready && !soft_tready) begin
            hold_cycles <= hold_cycles + 1;
            if (hold_cycles + 1 > longest_hold) begin
                longest_hold <= hold_cycles + 1;
            end
        end else begin
            hold_cycles <= 0;
        end
    end

    // expected result of each macro
    int inject_macro = -1;
    int inject_address = 0;
    int inject_bit = 0;
    int inject_value = 0;
    int expect_macro = -1;
    int expect_address = 0;

    function automatic string macro_name(input int macro);
        if (macro < 4) begin
            return $sformatf("grid %0d", macro);
        end else if (macro < 8) begin
            return $sformatf("channel estimate %0d", macro - 4);
        end else if (macro < 10) begin
            return $sformatf("soft symbols %0d", macro - 8);
        end
        return "statistics";
    endfunction

    // the sequence expects every macro to pass, so the faulty macro's bits are
    // replaced here
    function automatic logic expected_result_bit(input int index, input logic passing);
        int first;

        first = 18 + 9 * expect_macro;
        if (expect_macro < 0 || index < first || index > first + 8) begin
            return passing;
        end
        if (index == first) begin
            return 1'b1;
        end
        return 1'(expect_address >> (index - first - 1));
    endfunction

    // replay
    string        sequence_file;
    int           file;
    string        line;
    int           fields;
    int           line_number = 0;
    int           cycles_run = 0;
    int           mismatches = 0;
    int           result_seen = 0;
    int           tms_value;
    int           tdi_value;
    string        tdo_text;
    int           result_index;
    logic         expected;
    logic [RESULT_BITS-1:0] result = '0;
    bit           failed = 1'b0;
    logic         fail_flag;
    logic [7:0]   fail_address;
    logic         expected_flag;
    logic [7:0]   expected_address;

    task automatic fail(input string text);
        $display("mismatch: %s", text);
        failed = 1'b1;
    endtask

    initial begin
        if (!$value$plusargs("sequence=%s", sequence_file)) begin
            $fatal(1, "no +sequence= given");
        end
        void'($value$plusargs("inject_macro=%d", inject_macro));
        void'($value$plusargs("inject_address=%d", inject_address));
        void'($value$plusargs("inject_bit=%d", inject_bit));
        void'($value$plusargs("inject_value=%d", inject_value));
        void'($value$plusargs("expect_macro=%d", expect_macro));
        void'($value$plusargs("expect_address=%d", expect_address));

        file = $fopen(sequence_file, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", sequence_file);
        end

        #1;
        if (inject_macro >= 0) begin
            inject_fault(inject_macro, inject_address, inject_bit, inject_value);
            $display("fault: %s (macro %0d) bit %0d stuck at %0d at address 0x%h",
                     macro_name(inject_macro), inject_macro, inject_bit, inject_value, 8'(inject_address));
        end

        // all three resets together, each well over its minimum length
        #(100 * CLK_PS);
        @(negedge clk);
        rst_n = 1'b1;
        rst_axil_n = 1'b1;
        @(negedge tck);
        trst_n = 1'b1;
        repeat (4) @(negedge tck);
        core_ready = 1'b1;

        while ($fgets(line, file) != 0) begin
            line_number++;
            if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
                continue;
            end
            // a line without the last field makes $sscanf return -1 in Verilator
            fields = $sscanf(line, "%d %d %s %d", tms_value, tdi_value, tdo_text, result_index);
            if (fields != 4) begin
                fields = $sscanf(line, "%d %d %s", tms_value, tdi_value, tdo_text);
            end
            if (fields < 3 || tms_value < 0 || tms_value > 1 || tdi_value < 0 || tdi_value > 1
                    || (tdo_text != "0" && tdo_text != "1" && tdo_text != "X")) begin
                $fatal(1, "%s line %0d unreadable: %s", sequence_file, line_number, line);
            end

            @(negedge tck);
            tms = 1'(tms_value);
            tdi = 1'(tdi_value);
            @(posedge tck);
            cycles_run++;

            expected = tdo_text == "1" ? 1'b1 : 1'b0;
            if (fields == 4) begin
                if (result_index < 0 || result_index >= RESULT_BITS) begin
                    $fatal(1, "%s line %0d: no result bit %0d", sequence_file, line_number, result_index);
                end
                result[result_index] = tdo;
                result_seen++;
                expected = expected_result_bit(result_index, expected);
            end
            if (tdo_text != "X" && tdo !== expected) begin
                mismatches++;
                if (mismatches <= 10) begin
                    $display("tdo %b, expected %b, at sequence line %0d", tdo, expected, line_number);
                end
            end
        end
        $fclose(file);

        $display("replayed %0d tck cycles of %s, %0d tdo mismatches", cycles_run, sequence_file, mismatches);
        if (mismatches != 0) begin
            fail($sformatf("%0d tdo bits differ from the sequence", mismatches));
        end
        if (result_seen != RESULT_BITS) begin
            fail($sformatf("the sequence reads %0d result bits, not %0d", result_seen, RESULT_BITS));
        end

        // decoded result
        if (result[0] !== 1'b1) begin
            fail("done is not set in the final read");
        end
        if (result[1] !== 1'b0) begin
            fail("busy is set in the final read");
        end
        for (int macro = 0; macro < MACROS; macro++) begin
            fail_flag = result[18 + 9 * macro];
            fail_address = result[19 + 9 * macro +: 8];
            expected_flag = macro == expect_macro;
            expected_address = expected_flag ? 8'(expect_address) : 8'd0;
            $display("macro %2d %-18s %s first failing address 0x%s", macro, macro_name(macro),
                     fail_flag ? "FAIL" : "pass", $sformatf("%h", fail_address));
            if (fail_flag !== expected_flag || fail_address !== expected_address) begin
                fail($sformatf("macro %0d reads %s at 0x%h, expected %s at 0x%h", macro,
                               fail_flag ? "fail" : "pass", fail_address,
                               expected_flag ? "fail" : "pass", expected_address));
            end
        end

        $display("FIGURE mbist_cycles %0d", result[17:2]);
        $display("stream readies held low for %0d core cycles", longest_hold);
        if (result[17:2] < MARCH_CYCLES || result[17:2] >= LIMIT_CYCLES) begin
            fail($sformatf("test length %0d cycles, outside %0d to %0d", result[17:2], MARCH_CYCLES,
                           LIMIT_CYCLES - 1));
        end
        if (longest_hold < result[17:2]) begin
            fail($sformatf("stream readies held low for %0d cycles, less than the test", longest_hold));
        end

        if (failed) begin
            $display("MBIST FAIL");
            $fatal(1, "memory test readout differs from the expected one");
        end
        $display("MBIST PASS");
        $finish;
    end

endmodule
