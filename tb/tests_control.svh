    real jtag_exit_ns;
    real jtag_update_ns;
    bit  jtag_busy;

    task automatic tap_scan_ir(input logic [3:0] instruction, input string what);
        logic [3:0] captured;
        jtag.scan_ir(instruction, captured);
        if (captured !== 4'b0001) begin
            fail($sformatf("%s: Capture-IR gave %b, expected 0001", what, captured));
        end
    endtask

    // MBIST_CTRL is scanned by hand to mark the Exit1-DR and Update-DR edges
    task automatic request_memory_test(input logic [1:0] groups);
        bit ignored;
        jtag_busy = 1'b1;
        tap_scan_ir(MBIST_CTRL, "memory test request");
        jtag.move(1'b1);
        jtag.move(1'b0);
        jtag.move(1'b0);
        jtag.step(1'b0, 1'b1, ignored);
        jtag.step(1'b0, groups[0], ignored);
        jtag.step(1'b1, groups[1], ignored);
        jtag_exit_ns = $realtime;
        jtag.move(1'b1);
        jtag_update_ns = $realtime;
        jtag.move(1'b0);
        jtag_busy = 1'b0;
    endtask

    task automatic read_result(output logic [127:0] result);
        tap_scan_ir(MBIST_RESULT, "result");
        jtag.scan_dr(RESULT_BITS, '0, result);
    endtask

    // a macro fails when it holds a stuck bit and its group was tested
    task automatic check_result(input logic [127:0] result, input int least_cycles, input int most_cycles,
                                input string what, input logic [1:0] groups = 2'b11);
        int length = int'(result[17:2]);
        bit tested;
        if (!result[0] || result[1]) begin
            fail($sformatf("%s: result done %b busy %b", what, result[0], result[1]));
        end
        if (length < least_cycles || length > most_cycles) begin
            fail($sformatf("%s: memory test took %0d cycles, expected %0d to %0d", what, length, least_cycles,
                           most_cycles));
        end
        for (int macro = 0; macro < MACROS; macro++) begin
            tested = macro < 8 ? groups[0] : groups[1];
            if (tested && memory_faults::stuck[macro]) begin
                if (result[18 + 9 * macro] !== 1'b1
                        || result[19 + 9 * macro +: 8] !== 8'(memory_faults::stuck_address[macro])) begin
                    fail($sformatf("%s: macro %0d reads fail %b at address %h, expected fail at %h", what, macro,
                                   result[18 + 9 * macro], result[19 + 9 * macro +: 8],
                                   8'(memory_faults::stuck_address[macro])));
                end
            end else if (result[18 + 9 * macro +: 9] !== '0) begin
                fail($sformatf("%s: macro %0d reads fail %b at address %h, expected a pass", what, macro,
                               result[18 + 9 * macro], result[19 + 9 * macro +: 8]));
            end
        end
        if (result[127:RESULT_BITS] !== '0) begin
            fail($sformatf("%s: result longer than %0d bits", what, RESULT_BITS));
        end
    endtask

    task automatic expect_bypass(input logic [3:0] instruction);
        logic [127:0] captured;
        logic [127:0] pattern = 128'h1A5;
        tap_scan_ir(instruction, "bypass");
        jtag.scan_dr(9, pattern, captured);
        if (captured[8:0] !== {pattern[7:0], 1'b0}) begin
            fail($sformatf("instruction %b: bypass gave %b for %b", instruction, captured[8:0], pattern[8:0]));
        end
    endtask

    task automatic test_tap_mbist();
        logic [127:0] captured;
        logic [127:0] result;
        logic [31:0] status;
        logic [31:0] data;
        logic [1:0] response;
        bit done;
        real issued;
        real first_active = -1.0;
        real last_active = -1.0;
        int sandwiches = 0;

        // the TAP leaves Test-Logic-Reset on the first edge after trst_n
        tap_reset_and_scan("trst_n release");

        // Test-Logic-Reset selects IDCODE
        jtag.to_idle();
        jtag.scan_dr(32, '0, captured);
        if (captured[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE %h after Test-Logic-Reset", captured[31:0]));
        end
        expect_bypass(BYPASS);
        expect_bypass(4'b0101);
        expect_bypass(4'b1100);

        read_result(result);
        if (result !== '0) begin
            fail($sformatf("result %h before any memory test", result[RESULT_BITS-1:0]));
        end

        // a memory test requested while slot A's first symbol is output
        load_slotpair();
        configure_case();
        eq_sink.expect_packets(case_file("eq_a.hex"), lines("eq_a.hex"), 0, 1);
        expect_eq("eq_b_ident.hex");
        fork
            rx_source.send_packets(0, 8);
            soft_source.send_packets(0, 6);
        join_none
        wait_received(100, 30000, "slot A");
        request_memory_test(2'b11);

        forever begin
            read_register(STATUS, status);
            if (status[3]) begin
                break;
            end
            if ($realtime - jtag_update_ns > 4000.0 * period_ns) begin
                fail("memory test not active 4000 cycles after its request");
                break;
            end
        end
        first_active = $realtime;
        watch_readies = 1'b1;
        ready_high_ns.delete();

        // the symbol in flight finishes, its output included, and no other starts
        wait_received(EQ_BEATS, 6000, "symbol in flight at the memory test");
        wait_symbols(1, "symbol in flight at the memory test");
        axil_cycles(50);

        // statistics reads between two polls that both see the test running
        issued = $realtime;
        read_register(STATUS, status);
        while (status[3]) begin
            last_active = issued;
            if (status[0]) begin
                fail("tracker busy during the memory test");
            end
            axil.read(STATS + 12'h004, data, response, done);
            issued = $realtime;
            read_register(STATUS, status);
            if (status[3]) begin
                sandwiches++;
                if (!done || response !== SLVERR || data !== 32'h0) begin
                    fail($sformatf("statistics read during the memory test: rresp %0d rdata %h", response, data));
                end
            end
            if ($realtime - first_active > 9000.0 * period_ns) begin
                fail("memory test active for 9000 cycles");
                break;
            end
        end
        watch_readies = 1'b0;
        foreach (ready_high_ns[index]) begin
            if (ready_high_ns[index] < last_active) begin
                fail($sformatf("stream ready high at %0.1f ns, during the memory test", ready_high_ns[index]));
                break;
            end
        end
        if (sandwiches == 0) begin
            fail("no statistics read fell inside the memory test");
        end
        note($sformatf("memory test seen active for %0.0f cycles, %0d statistics reads refused",
                       (last_active - first_active) / period_ns, sandwiches));
        if (eq_sink.received != EQ_BEATS) begin
            fail($sformatf("%0d eq beats out by the end of the memory test, expected exactly symbol 0 (%0d)",
                           eq_sink.received, EQ_BEATS));
        end

        tap_scan_ir(MBIST_RESULT, "result");
        for (int poll = 0; poll < 20; poll++) begin
            jtag.scan_dr(RESULT_BITS, '0, result);
            if (result[0]) begin
                break;
            end
        end
        check_result(result, 2 * 10 * 256, 7999, "memory test in mid-slot");
        note($sformatf("memory test length %0d cycles", result[17:2]));

        // traffic resumes at the next slot start, from the identity
        wait_output(40000, "slot B after the memory test");
        wait_symbols(4, "slot B after the memory test");
        check_stats("stats_b_ident.hex", "slot B after the memory test");
        check_counters(0, 0, 0, 0, 4, "slot B after the memory test");

        // group B alone, with both streams offering slot B while the test runs
        expect_eq("eq_b_ident.hex");
        request_memory_test(2'b10);
        forever begin
            read_register(STATUS, status);
            if (status[3] || $realtime - jtag_update_ns > 4000.0 * period_ns) begin
                break;
            end
        end
        if (!status[3]) begin
            fail("group B test not active 4000 cycles after its request");
        end
        first_active = $realtime;
        watch_readies = 1'b1;
        ready_high_ns.delete();
        fork
            rx_source.send_packets(4, 4);
            soft_source.send_packets(3, 3);
        join_none
        while (status[3] && $realtime - first_active < 9000.0 * period_ns) begin
            last_active = issued;
            issued = $realtime;
            read_register(STATUS, status);
        end
        watch_readies = 1'b0;
        foreach (ready_high_ns[index]) begin
            if (ready_high_ns[index] < last_active) begin
                fail($sformatf("stream ready high at %0.1f ns, during the group B test", ready_high_ns[index]));
                break;
            end
        end
        if (last_active - first_active < 2000.0 * period_ns) begin
            fail($sformatf("group B test seen active for only %0.0f cycles", (last_active - first_active) / period_ns));
        end

        // a test of one group must end before a second group could have run
        read_result(result);
        check_result(result, 10 * 256, 2 * 10 * 256 - 1, "group B test");
        wait_output(40000, "slot B after the group B test");
        wait_symbols(7, "slot B after the group B test");
        check_stats("stats_b_ident.hex", "slot B after the group B test");
        check_counters(0, 0, 0, 0, 7, "slot B after the group B test");

        // group A alone, with the streams idle
        request_memory_test(2'b01);
        wait_register(STATUS, 32'h8, 32'h8, 4000, "group A test start");
        wait_register(STATUS, 32'h0, 32'h8, 9000, "group A test end");
        read_result(result);
        check_result(result, 10 * 256, 2 * 10 * 256 - 1, "group A test");
        note($sformatf("group A test length %0d cycles", result[17:2]));
    endtask

    task automatic poll_result(output logic [127:0] result, input string what);
        tap_scan_ir(MBIST_RESULT, what);
        for (int poll = 0; poll < 10; poll++) begin
            jtag.scan_dr(RESULT_BITS, '0, result);
            if (result[0]) begin
                return;
            end
        end
        fail($sformatf("%s: done not seen in 10 reads of MBIST_RESULT", what));
    endtask

    task automatic run_memory_test(input logic [1:0] groups, output logic [127:0] result, input string what);
        logic [127:0] early;
        request_memory_test(groups);
        tap_scan_ir(MBIST_RESULT, what);
        jtag.scan_dr(RESULT_BITS, '0, early);
        if ((early[RESULT_BITS-1:0] & ~RESULT_BITS'(2)) !== '0) begin
            fail($sformatf("%s: MBIST_RESULT reads %h while the test runs, expected 0 but for busy", what,
                           early[RESULT_BITS-1:0]));
        end
        poll_result(result, what);
        note($sformatf("%s: length %0d cycles", what, result[17:2]));
    endtask

    task automatic stick_every_macro();
        for (int macro = 0; macro < MACROS; macro++) begin
            if (macro < 8) begin
                memory_faults::stick(macro, 16 * macro + 5, 11 * macro + 3, 1'(macro));
            end else if (macro < 10) begin
                memory_faults::stick(macro, 16 * macro + 5, 7 * macro - 7, 1'(macro));
            end else begin
                memory_faults::stick(macro, 'h2B, 200, 1'b0);
            end
        end
    endtask

    task automatic test_mbist_fault();
        logic [127:0] result;

        jtag.to_idle();
        read_result(result);
        if (result !== '0) begin
            fail($sformatf("result %h before any memory test", result[RESULT_BITS-1:0]));
        end

        // every macro fails at its own address
        stick_every_macro();
        run_memory_test(2'b11, result, "a fault in every macro");
        check_result(result, 2 * 10 * 256, 7999, "a fault in every macro");

        // group A alone, fault-free, clears group B too
        memory_faults::clear();
        run_memory_test(2'b01, result, "group A without faults");
        check_result(result, 10 * 256, 2 * 10 * 256 - 1, "group A without faults", 2'b01);

        // group B alone, with the faults back in both groups
        stick_every_macro();
        run_memory_test(2'b10, result, "group B with faults");
        check_result(result, 10 * 256, 2 * 10 * 256 - 1, "group B with faults", 2'b10);

        // both groups again, fault-free
        memory_faults::clear();
        run_memory_test(2'b11, result, "both groups without faults");
        check_result(result, 2 * 10 * 256, 7999, "both groups without faults");
    endtask

    // event timing for the IRQ_STATUS race
    int irq_high_samples;

    initial begin
        forever begin
            @(posedge clk_axil);
            #(1.8 * period_ns);
            if (axil_irq) begin
                irq_high_samples++;
            end
        end
    end

    task automatic send_bad_rx_packet();
        rx_source.single = 1'b1;
        rx_source.send(0, 1);
        rx_source.single = 1'b0;
    endtask

    task automatic check_unchanged(string what);
        expect_register(CTRL, 32'h0000_0103, 32'hFFFF_FFFF, what);
        expect_register(SIGMA2, 32'h0000_AB78, 32'hFFFF_FFFF, what);
        expect_register(THRESH, 32'hAABB_CCDD, 32'hFFFF_FFFF, what);
        expect_register(IRQ_ENABLE, 32'h0000_0005, 32'hFFFF_FFFF, what);
    endtask

    task automatic test_registers();
        logic [31:0] data;
        logic [1:0] response;
        bit done;
        real start;
        int outcome [$];
        int drops;
        logic [11:0] read_only [$] = '{ID, STATUS, DROPS, DISCARDS, SYMBOLS, LAST};
        logic [31:0] reset_value [$] = '{id_value, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
        logic [11:0] misaligned [$] = '{12'h001, 12'h002, 12'h003, 12'h00B, 12'h806, 12'hFFF};
        logic [11:0] unmapped [$] = '{12'h02C, 12'h030, 12'h100, 12'h400, 12'h7FC};

        // reset values
        expect_register(ID, id_value, 32'hFFFF_FFFF, "reset");
        expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "reset");
        expect_register(SIGMA2, 32'h1, 32'hFFFF_FFFF, "reset");
        expect_register(THRESH, 32'h100, 32'hFFFF_FFFF, "reset");
        expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "reset");
        expect_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "reset");
        expect_register(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "reset");
        expect_register(DROPS, 32'h0, 32'hFFFF_FFFF, "reset");
        expect_register(DISCARDS, 32'h0, 32'hFFFF_FFFF, "reset");
        expect_register(SYMBOLS, 32'h0, 32'hFFFF_FFFF, "reset");
        expect_register(LAST, 32'h0, 32'hFFFF_FFFF, "reset");
        if (axil_irq !== 1'b0) begin
            fail("axil_irq high after reset");
        end

        // field widths
        write_register(CTRL, 32'hFFFF_FEFF);
        expect_register(CTRL, 32'h0000_0003, 32'hFFFF_FFFF, "CTRL all ones but COEF_RESET");
        write_register(CTRL, 32'h0000_0001);
        expect_register(CTRL, 32'h0000_0001, 32'hFFFF_FFFF, "CTRL");
        write_register(SIGMA2, 32'hFFFF_FFFF);
        expect_register(SIGMA2, 32'h0000_FFFF, 32'hFFFF_FFFF, "SIGMA2 all ones");
        write_register(SIGMA2, 32'h1234_5678);
        expect_register(SIGMA2, 32'h0000_5678, 32'hFFFF_FFFF, "SIGMA2");
        write_register(THRESH, 32'hFFFF_FFFF);
        expect_register(THRESH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "THRESH all ones");
        write_register(THRESH, 32'h0);
        expect_register(THRESH, 32'h0, 32'hFFFF_FFFF, "THRESH");
        write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_register(IRQ_ENABLE, 32'h0000_000F, 32'hFFFF_FFFF, "IRQ_ENABLE all ones");
        write_register(IRQ_ENABLE, 32'h0000_0005);
        expect_register(IRQ_ENABLE, 32'h0000_0005, 32'hFFFF_FFFF, "IRQ_ENABLE");

        // byte strobes
        write_register(THRESH, 32'h1122_3344);
        write_register(THRESH, 32'hAABB_CCDD, 4'h5);
        expect_register(THRESH, 32'h11BB_33DD, 32'hFFFF_FFFF, "THRESH bytes 0 and 2");
        write_register(THRESH, 32'hAABB_CCDD, 4'hA);
        expect_register(THRESH, 32'hAABB_CCDD, 32'hFFFF_FFFF, "THRESH bytes 1 and 3");
        write_register(THRESH, 32'h0, 4'h0);
        expect_register(THRESH, 32'hAABB_CCDD, 32'hFFFF_FFFF, "THRESH without strobes");
        write_register(SIGMA2, 32'h0000_AB00, 4'h2);
        expect_register(SIGMA2, 32'h0000_AB78, 32'hFFFF_FFFF, "SIGMA2 byte 1");
        write_register(CTRL, 32'h0000_0100, 4'h1);
        expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "COEF_RESET without its byte");
        write_register(CTRL, 32'h0000_0102, 4'h2);
        expect_register(CTRL, 32'h0000_0100, 32'hFFFF_FFFF, "COEF_RESET by byte 1");
        write_register(CTRL, 32'h0000_0003, 4'h1);
        expect_register(CTRL, 32'h0000_0103, 32'hFFFF_FFFF, "ITER with COEF_RESET pending");
        write_register(CTRL, 32'h0000_0003);
        expect_register(CTRL, 32'h0000_0103, 32'hFFFF_FFFF, "COEF_RESET after writing 0");

        // read-only registers keep their values
        foreach (read_only[index]) begin
            axil.write(read_only[index], 32'hFFFF_FFFF, 4'hF, response, done);
            if (!done) begin
                fail($sformatf("write of read-only %h not answered", read_only[index]));
            end
            expect_register(read_only[index], reset_value[index], 32'hFFFF_FFFF, "read-only after a write");
        end

        // misaligned and unmapped addresses
        foreach (misaligned[index]) begin
            expect_read_error(misaligned[index], "misaligned");
        end
        expect_write_error(12'h005, 32'hFFFF_FFFF, "misaligned CTRL");
        expect_write_error(12'h00A, 32'hFFFF_FFFF, "misaligned SIGMA2");
        expect_write_error(12'h00F, 32'hFFFF_FFFF, "misaligned THRESH");
        expect_write_error(12'h01A, 32'hFFFF_FFFF, "misaligned IRQ_ENABLE");
        check_unchanged("after misaligned writes");
        foreach (unmapped[index]) begin
            expect_register(unmapped[index], 32'h0, 32'hFFFF_FFFF, "unmapped");
            write_register(unmapped[index], 32'hFFFF_FFFF);
            expect_register(unmapped[index], 32'h0, 32'hFFFF_FFFF, "unmapped after a write");
        end
        check_unchanged("after unmapped writes");
        read_register(STATS + 12'h7FC, data);

        // stream status, and a drop on each stream
        write_register(CTRL, 32'h0);
        write_register(IRQ_ENABLE, 32'h0);
        load_slotpair();
        rx_source.send_packets(0, 1);
        soft_source.send_packets(0, 1);
        cycles(20);
        expect_register(STATUS, 32'h6, 32'hF, "both streams in sync");
        send_bad_rx_packet();
        cycles(20);
        expect_register(STATUS, 32'h4, 32'hF, "rx out of sync after a drop");
        expect_register(DROPS, 32'h0000_0001, 32'hFFFF_FFFF, "one rx drop");
        expect_register(IRQ_STATUS, 32'h4, 32'hF, "drop event");
        if (axil_irq !== 1'b0) begin
            fail("axil_irq high with its enable clear");
        end
        write_register(IRQ_ENABLE, 32'h4);
        axil_cycles(2);
        if (axil_irq !== 1'b1) begin
            fail("axil_irq low with the drop bit set and enabled");
        end
        write_register(IRQ_ENABLE, 32'hB);
        axil_cycles(2);
        if (axil_irq !== 1'b0) begin
            fail("axil_irq high with only other bits enabled");
        end
        write_register(IRQ_ENABLE, 32'h4);
        write_register(IRQ_STATUS, 32'h0);
        write_register(IRQ_STATUS, 32'hB);
        write_register(IRQ_STATUS, 32'h4, 4'h0);
        expect_register(IRQ_STATUS, 32'h4, 32'hF, "IRQ_STATUS after writes that clear nothing");
        write_register(IRQ_STATUS, 32'h4);
        expect_register(IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS cleared");
        axil_cycles(2);
        if (axil_irq !== 1'b0) begin
            fail("axil_irq high after its bit was cleared");
        end

        soft_source.single = 1'b1;
        soft_source.send(0, 1);
        soft_source.single = 1'b0;
        cycles(20);
        expect_register(STATUS, 32'h0, 32'hF, "soft out of sync after a drop");
        expect_register(DROPS, 32'h0001_0001, 32'hFFFF_FFFF, "one drop on each stream");
        expect_register(IRQ_STATUS, 32'h4, 32'hF, "soft drop event");

        // a drop event in each cycle around a write that clears its bit
        drops = 1;
        for (int offset = -16; offset <= 16; offset++) begin
            write_register(IRQ_STATUS, 32'h4);
            axil_cycles(4);
            irq_high_samples = 0;
            start = next_axil_drive(12);
            fork
                begin
                    #(start + (offset - 0.9) * period_ns - $realtime);
                    send_bad_rx_packet();
                end
                begin
                    timed_write(IRQ_STATUS, 32'h4, start, response, done);
                end
            join
            drops++;
            axil_cycles(30);
            read_register(IRQ_STATUS, data);
            outcome.push_back(int'(data[2]));
            if (irq_high_samples == 0) begin
                fail($sformatf("drop %0d cycles from a clearing write never raised axil_irq", offset));
            end
        end
        foreach (outcome[index]) begin
            if (index > 0 && outcome[index] < outcome[index - 1]) begin
                fail($sformatf("IRQ_STATUS outcomes of the race are not ordered: %p", outcome));
                break;
            end
        end
        if (outcome[0] != 0 || outcome[outcome.size() - 1] != 1) begin
            fail($sformatf("the race sweep did not cross the clearing write: %p", outcome));
        end
        note($sformatf("drop bit after the clearing write, by offset from -16 cycles: %p", outcome));
        expect_register(DROPS, {16'h0001, 16'(drops)}, 32'hFFFF_FFFF, "drops of the race sweep");

        // the rx drop counter saturates
        rx_source.single = 1'b1;
        rx_source.send(0, 32'h1_0000 - drops + 4);
        rx_source.single = 1'b0;
        cycles(20);
        expect_register(DROPS, 32'h0001_FFFF, 32'hFFFF_FFFF, "saturated rx drops");
    endtask
