    task automatic start_case_streams();
        fork
            rx_source.send(0, lines("rx.hex"));
            soft_source.send(0, lines("soft.hex"));
        join_none
        #(0.0);
    endtask

    // back-to-back reads of ID until stopped, tolerating the cut one
    bit id_reads_stop;
    bit id_reads_busy;

    task automatic read_id_repeatedly(string what);
        logic [31:0] data;
        logic [1:0] response;
        bit done;
        id_reads_busy = 1'b1;
        while (!id_reads_stop) begin
            axil.read(ID, data, response, done);
            if (done && (response !== OKAY || data[31:16] !== 16'h504E)) begin
                fail($sformatf("%s: ID read gave rresp %0d rdata %h", what, response, data));
            end
        end
        id_reads_busy = 1'b0;
    endtask

    task automatic stop_id_reads();
        id_reads_stop = 1'b1;
        wait (!id_reads_busy);
        id_reads_stop = 1'b0;
    endtask

    task automatic expect_axil_reset_values(string what);
        expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, what);
        expect_register(SIGMA2, 32'h1, 32'hFFFF_FFFF, what);
        expect_register(THRESH, 32'h100, 32'hFFFF_FFFF, what);
        expect_register(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, what);
    endtask

    // trst_n for its minimum length, released 3 ns before a rising edge of tck
    // with tms low, then a scan that starts on that very edge
    task automatic tap_reset_and_scan(string what);
        logic [127:0] captured;
        jtag.stop_request = 1'b1;
        @(negedge tck);
        #7.0;
        trst_n = 1'b0;
        jtag.set_pins(1'b0, 1'b0);
        #(TAP_RESET_CYCLES * TCK_PERIOD_NS);
        trst_n = 1'b1;
        jtag.stop_request = 1'b0;
        tap_scan_ir(IDCODE, what);
        jtag.scan_dr(32, '0, captured);
        if (captured[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("%s: IDCODE %h after trst_n, expected %h", what, captured[31:0], IDCODE_VALUE));
        end
    endtask

    task automatic test_reset_length();
        real asserted;
        real released;
        int beats_before;
        logic [31:0] data;
        logic [127:0] captured;
        load_plain_case("sigma0");
        configure_case();

        // rst_n alone, between edges, while both input streams hand over beats.
        // The sources offer the slot again during the reset.
        start_case_streams();
        wait_handshake(1'b1, 1'b1, 4000, "rst_n");
        rst_n = 1'b0;
        asserted = $realtime;
        stop_streams();
        beats_before = rx_source.transfers;
        start_case_streams();
        #(asserted + CORE_RESET_CYCLES * period_ns - $realtime);
        rst_n = 1'b1;
        released = $realtime;
        expect_eq("eq.hex");
        wait (rx_source.transfers > beats_before);
        note($sformatf("first rx beat %0.1f cycles after rst_n rose", (rx_source.last_ns - released) / period_ns));

        // rst_axil_n alone during a read handshake, with the slot in flight
        wait_received(300, 20000, "rst_axil_n");
        fork
            read_id_repeatedly("rst_axil_n");
        join_none
        for (int count = 0; count < 200; count++) begin
            @(posedge clk_axil);
            #(0.5 * period_ns);
            if (axil_arvalid && axil_arready) begin
                break;
            end
        end
        if (!(axil_arvalid && axil_arready)) begin
            fail("rst_axil_n: no live read handshake to reset into");
        end
        rst_axil_n = 1'b0;
        axil.stop();
        id_reads_stop = 1'b1;
        #(AXIL_RESET_CYCLES * 2.0 * period_ns);
        rst_axil_n = 1'b1;
        axil.resume();
        wait (!id_reads_busy);
        id_reads_stop = 1'b0;
        expect_register(ID, id_value, 32'hFFFF_FFFF, "first read after rst_axil_n");
        expect_axil_reset_values("after rst_axil_n");
        configure_case();

        // trst_n alone in the middle of a data register scan
        fork
            begin
                jtag.to_idle();
                tap_scan_ir(IDCODE, "before trst_n");
                jtag.scan_dr(32, '0, captured);
            end
        join_none
        #(20 * TCK_PERIOD_NS);
        tap_reset_and_scan("trst_n alone");

        wait_output(20000, "slot through rst_axil_n and trst_n");
        wait_symbols(2, "slot through rst_axil_n and trst_n");
        check_stats("stats.hex", "slot through rst_axil_n and trst_n");

        // all three together at their minimum lengths, during stream and read handshakes
        start_case_streams();
        fork
            read_id_repeatedly("all resets");
        join_none
        wait_handshake(1'b1, 1'b1, 4000, "all resets");
        rst_n = 1'b0;
        rst_axil_n = 1'b0;
        trst_n = 1'b0;
        asserted = $realtime;
        axil.stop();
        id_reads_stop = 1'b1;
        jtag.set_pins(1'b1, 1'b0);
        stop_streams();
        #(asserted + CORE_RESET_CYCLES * period_ns - $realtime);
        rst_n = 1'b1;
        rst_axil_n = 1'b1;
        axil.resume();
        #(asserted + TAP_RESET_CYCLES * TCK_PERIOD_NS - $realtime);
        trst_n = 1'b1;
        wait (!id_reads_busy);
        id_reads_stop = 1'b0;
        expect_axil_reset_values("after all resets");
        check_counters(0, 0, 0, 0, 0, "after all resets");
        jtag.to_idle();
        jtag.scan_dr(32, '0, captured);
        if (captured[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE %h after all resets", captured[31:0]));
        end
        configure_case();
        eq_sink.restart();
        expect_eq("eq.hex");
        start_case_streams();
        wait_output(20000, "slot after all resets");
        wait_symbols(2, "slot after all resets");
        check_stats("stats.hex", "slot after all resets");

        // a memory test request crossing from tck, cut by rst_n and by trst_n
        memory_test_under_reset();
        result_capture_under_reset();

        eq_sink.restart();
        expect_eq("eq.hex");
        configure_case();
        start_case_streams();
        wait_output(20000, "slot after the memory test sweeps");
        wait_symbols(2, "slot after the memory test sweeps");
        check_stats("stats.hex", "slot after the memory test sweeps");
        read_register(STATUS, data);
        if (data[3]) begin
            fail("memory test still active at the end");
        end
    endtask

    // a request that a reset may have cut ends in no test or in a whole one
    string settled;

    task automatic settle_memory_test(int group_cycles, string what);
        logic [31:0] data;
        logic [127:0] result;
        real start = $realtime;
        axil_cycles(20);
        forever begin
            read_register(STATUS, data);
            if (!data[3]) begin
                break;
            end
            if ($realtime - start > 10000.0 * period_ns) begin
                fail($sformatf("%s: memory test active for 10000 cycles", what));
                break;
            end
            axil_cycles(100);
        end
        read_result(result);
        settled = result[0] ? $sformatf("test of %0d cycles", result[17:2]) : "no test";
        if (result[0]) begin
            check_result(result, group_cycles, 2 * group_cycles - 1, what);
        end else if (result[RESULT_BITS-1:1] !== '0) begin
            fail($sformatf("%s: result %h without done", what, result[RESULT_BITS-1:0]));
        end
    endtask

    task automatic memory_test_under_reset();
        for (int offset = 0; offset <= 16; offset++) begin
            jtag_update_ns = 0.0;
            fork
                request_memory_test(2'b10);
            join_none
            wait (jtag_update_ns > 0.0);
            #((offset + 0.3) * period_ns);
            rst_n = 1'b0;
            #(CORE_RESET_CYCLES * period_ns);
            rst_n = 1'b1;
            wait (!jtag_busy);
            settle_memory_test(10 * 256, $sformatf("rst_n %0d cycles after Update-DR", offset));
            note($sformatf("memory test request with rst_n %0d cycles after Update-DR: %s", offset, settled));
        end

        // trst_n from before the Update-DR edge to after the move to Run-Test/Idle
        for (int offset = -5; offset <= 35; offset += 10) begin
            jtag_exit_ns = 0.0;
            fork
                request_memory_test(2'b10);
            join_none
            wait (jtag_exit_ns > 0.0);
            #(TCK_PERIOD_NS + offset);
            jtag.stop_request = 1'b1;
            trst_n = 1'b0;
            #(TAP_RESET_CYCLES * TCK_PERIOD_NS);
            trst_n = 1'b1;
            wait (!jtag_busy);
            jtag.stop_request = 1'b0;
            jtag.to_idle();
            settle_memory_test(10 * 256, $sformatf("trst_n %0d ns from Update-DR", offset));
            note($sformatf("memory test request with trst_n %0d ns from Update-DR: %s", offset, settled));
        end
    endtask

    // rst_n asserted a set time before the Capture-DR edge of MBIST_RESULT,
    // after a finished test. The TAP must return that test's result with
    // done, or no result at all, never done with cleared fields. Only done,
    // busy and the length are shifted out, because every macro passes here.
    task automatic result_capture_under_reset();
        real          leads_ns [5] = '{44.0, 36.0, 22.0, 8.0, 1.0};
        logic [127:0] reference;
        logic [127:0] captured;
        real          capture_ns;
        bit           tdo_bit;

        foreach (leads_ns[index]) begin
            request_memory_test(2'b10);
            wait_register(STATUS, 32'h8, 32'h8, 4000, "memory test before rst_n at Capture-DR");
            wait_register(STATUS, 32'h0, 32'h8, 9000, "memory test before rst_n at Capture-DR");
            tap_scan_ir(MBIST_RESULT, "result before rst_n");
            if (index == 0) begin
                jtag.scan_dr(RESULT_BITS, '0, reference);
                check_result(reference, 10 * 256, 2 * 10 * 256 - 1, "result before rst_n at Capture-DR");
            end

            // the third edge from this one, through Select-DR-Scan and Capture-DR, captures
            jtag.move(1'b0);
            capture_ns = $realtime + 3.0 * TCK_PERIOD_NS;
            fork
                begin
                    #(capture_ns - leads_ns[index] - $realtime);
                    rst_n = 1'b0;
                    #(CORE_RESET_CYCLES * period_ns);
                    rst_n = 1'b1;
                end
            join_none
            jtag.move(1'b1);
            jtag.move(1'b0);
            jtag.move(1'b0);
            captured = '0;
            for (int position = 0; position < 18; position++) begin
                jtag.step(position == 17, 1'b0, tdo_bit);
                captured[position] = tdo_bit;
            end
            jtag.move(1'b1);
            jtag.move(1'b0);
            cycles(CORE_RESET_CYCLES);

            if (captured[0] ? captured[17:0] !== reference[17:0] : captured[17:0] !== '0) begin
                fail($sformatf("rst_n %0.0f ns before Capture-DR: result bits 17:0 %h, expected %h or 0",
                               leads_ns[index], captured[17:0], reference[17:0]));
            end
            note($sformatf("rst_n %0.0f ns before Capture-DR of MBIST_RESULT: done %b, length %0d",
                           leads_ns[index], captured[0], captured[17:2]));
        end
    endtask

    // statistics reads and register writes with a reset in each cycle around them
    task automatic timed_read(input logic [11:0] address, input real start, output logic [31:0] data,
                              output logic [1:0] response, output bit done);
        #(start - 1.9 * period_ns - $realtime);
        axil.read(address, data, response, done);
    endtask

    task automatic timed_write(input logic [11:0] address, input logic [31:0] value, input real start,
                               output logic [1:0] response, output bit done);
        #(start - 1.9 * period_ns - $realtime);
        axil.write(address, value, 4'hF, response, done);
    endtask

    function automatic real next_axil_drive(int ahead);
        // clk_axil rises at (2 n + 0.5) clk periods
        real edge_index = $floor(($realtime / period_ns - 0.5) / 2.0) + 1.0 + ahead;
        return (edge_index * 2.0 + 0.5 + 0.2) * period_ns;
    endfunction

    bit pulse_done;

    task automatic test_reset_axil();
        logic [31:0] word0;
        logic [31:0] word1;
        logic [31:0] data;
        logic [1:0] response;
        bit done;
        real start;
        real answered;
        int latency;
        int slverr_outstanding = 0;
        real reset_ns;
        bit must_fail;
        logic [1:0] older_slot;

        load_plain_case("sigma0");
        configure_case();
        expect_eq("eq.hex");
        start_case_streams();
        wait_output(20000, "sigma0 slot");
        wait_symbols(2, "sigma0 slot");
        check_stats("stats.hex", "sigma0 slot");
        $readmemh(case_file("stats.hex"), stats_expected);
        word0 = stats_expected[0][31:0];
        word1 = stats_expected[1][31:0];

        // latency of a statistics read with nothing in the way
        start = next_axil_drive(5);
        timed_read(STATS, start, data, response, done);
        answered = $realtime;
        if (!done || response !== OKAY || data !== word0) begin
            fail($sformatf("reference statistics read: rresp %0d rdata %h", response, data));
        end
        latency = int'((answered - start) / period_ns);
        note($sformatf("statistics read answered %0d cycles after arvalid", latency));

        // core registers while the core is in reset
        fork
            pulse_core_reset(200);
        join_none
        wait (!rst_n);
        cycles(4);
        expect_read_error(STATS + 12'h004, "statistics read in core reset");
        expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "in core reset");
        expect_register(LAST, 32'h0, 32'hFFFF_FFFF, "in core reset");
        expect_register(SYMBOLS, 32'h0, 32'hFFFF_FFFF, "in core reset");
        expect_register(DROPS, 32'h0, 32'hFFFF_FFFF, "in core reset");
        expect_register(DISCARDS, 32'h0, 32'hFFFF_FFFF, "in core reset");
        expect_register(SIGMA2, case_sigma2, 32'hFFFF_FFFF, "in core reset");
        wait (rst_n);

        // rst_n in each cycle from before the read until after its answer. A read
        // accepted three cycles into the reset, or answered seven cycles after it
        // began, must get SLVERR. Closer to the edge either answer is right.
        for (int offset = -6; offset <= latency + 4; offset++) begin
            start = next_axil_drive(5);
            pulse_done = 1'b0;
            fork
                begin
                    #(start + (offset + 0.3) * period_ns - $realtime);
                    rst_n = 1'b0;
                    reset_ns = $realtime;
                    #(CORE_RESET_CYCLES * period_ns);
                    rst_n = 1'b1;
                    pulse_done = 1'b1;
                end
            join_none
            timed_read(STATS, start, data, response, done);
            wait (pulse_done);
            must_fail = axil.read_accepted_ns >= reset_ns + 3.0 * period_ns
                        || axil.read_answered_ns > reset_ns + 7.0 * period_ns;
            if (!done) begin
                fail($sformatf("statistics read with rst_n at %0d cycles got no answer", offset));
            end else if (response === SLVERR && data === 32'h0) begin
                if (axil.read_answered_ns < reset_ns) begin
                    fail($sformatf("statistics read answered before rst_n at %0d cycles gave SLVERR", offset));
                end
                if (axil.read_accepted_ns < reset_ns) begin
                    slverr_outstanding++;
                end
            end else if (response !== OKAY || data !== word0) begin
                fail($sformatf("statistics read with rst_n at %0d cycles: rresp %0d rdata %h", offset, response, data));
            end else if (must_fail) begin
                fail($sformatf("statistics read with rst_n at %0d cycles gave OKAY %0.0f cycles into the reset",
                               offset, (axil.read_answered_ns - reset_ns) / period_ns));
            end

            // first cycle after the reset ends, then once the core is out of reset
            axil.read(STATS, data, response, done);
            if (!done || !((response === OKAY && data === word0) || (response === SLVERR && data === 32'h0))) begin
                fail($sformatf("statistics read as rst_n ends: done %b rresp %0d rdata %h", done, response, data));
            end
            cycles(8);
            expect_register(STATS, word0, 32'hFFFF_FFFF, "statistics read after rst_n");
        end
        note($sformatf("%0d reads outstanding at rst_n answered SLVERR", slverr_outstanding));

        // rst_axil_n in each cycle around a statistics read, then a read of another word
        for (int offset = -2; offset <= latency + 4; offset++) begin
            start = next_axil_drive(5);
            pulse_done = 1'b0;
            fork
                begin
                    #(start + (offset + 0.5) * period_ns - $realtime);
                    rst_axil_n = 1'b0;
                    axil.stop();
                    #(AXIL_RESET_CYCLES * 2.0 * period_ns);
                    rst_axil_n = 1'b1;
                    axil.resume();
                    pulse_done = 1'b1;
                end
            join_none
            timed_read(STATS, start, data, response, done);
            if (done && (response !== OKAY || data !== word0)) begin
                fail($sformatf("statistics read with rst_axil_n at %0d cycles: rresp %0d rdata %h", offset, response, data));
            end
            wait (pulse_done);
            expect_register(STATS + 12'h020, word1, 32'hFFFF_FFFF, "statistics read as rst_axil_n ends");
            expect_register(SIGMA2, 32'h1, 32'hFFFF_FFFF, "after rst_axil_n");
        end

        // rst_n in each cycle of a configuration write, which the core reset must not touch
        for (int offset = -2; offset <= 12; offset++) begin
            start = next_axil_drive(5);
            pulse_done = 1'b0;
            fork
                begin
                    #(start + (offset + 0.3) * period_ns - $realtime);
                    rst_n = 1'b0;
                    #(CORE_RESET_CYCLES * period_ns);
                    rst_n = 1'b1;
                    pulse_done = 1'b1;
                end
            join_none
            timed_write(THRESH, 32'h0001_0000 + offset, start, response, done);
            if (!done || response !== OKAY) begin
                fail($sformatf("THRESH write with rst_n at %0d cycles: done %b bresp %0d", offset, done, response));
            end
            wait (pulse_done);
            expect_register(THRESH, 32'h0001_0000 + offset, 32'hFFFF_FFFF, "THRESH written across rst_n");
        end

        // rst_axil_n in each cycle of a configuration write
        for (int offset = -2; offset <= 12; offset++) begin
            start = next_axil_drive(5);
            pulse_done = 1'b0;
            fork
                begin
                    #(start + (offset + 0.5) * period_ns - $realtime);
                    rst_axil_n = 1'b0;
                    axil.stop();
                    #(AXIL_RESET_CYCLES * 2.0 * period_ns);
                    rst_axil_n = 1'b1;
                    axil.resume();
                    pulse_done = 1'b1;
                end
            join_none
            timed_write(SIGMA2, 32'h0000_0100 + offset, start, response, done);
            if (done && response !== OKAY) begin
                fail($sformatf("SIGMA2 write with rst_axil_n at %0d cycles: bresp %0d", offset, response));
            end
            wait (pulse_done);
            write_register(THRESH, 32'h0002_0000 + offset);
            expect_register(SIGMA2, 32'h1, 32'hFFFF_FFFF, "SIGMA2 after rst_axil_n");
            expect_register(THRESH, 32'h0002_0000 + offset, 32'hFFFF_FFFF, "first write after rst_axil_n");
        end

        // The core still runs a slot correctly. Eight grid packets of the slot
        // before come first and meet the case's first soft packet, so each is
        // the older of a pair and is discarded.
        configure_case();
        eq_sink.restart();
        expect_eq("eq.hex");
        older_slot = rx_source.user_of(0)[7:6] - 2'd1;
        fork
            begin
                rx_source.user_forced = 1'b1;
                rx_source.user_value = {older_slot, 4'd0, 1'b1, 1'b1};
                rx_source.send_packets(0, 1);
                for (int symbol = 0; symbol < 8; symbol++) begin
                    rx_source.user_value = {older_slot, 4'(symbol), 1'b0, 1'b0};
                    rx_source.send_packets(1 + symbol % 2, 1);
                end
                rx_source.user_forced = 1'b0;
                rx_source.send(0, lines("rx.hex"));
            end
            soft_source.send(0, lines("soft.hex"));
        join_none
        wait_output(30000, "slot after the sweeps");
        wait_symbols(2, "slot after the sweeps");
        check_stats("stats.hex", "slot after the sweeps");
        check_counters(0, 0, 8, 0, 2, "slot after eight grid discards");
    endtask
