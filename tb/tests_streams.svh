    function automatic logic [31:0] status_value(bit busy, bit rx_sync, bit soft_sync, bit mbist, int iterations);
        return {26'b0, 2'(iterations), mbist, soft_sync, rx_sync, busy};
    endfunction

    // statistics reads of finished symbols while the tracker writes newer ones
    bit race_reads_done;

    task automatic race_statistics(string file, string what);
        logic [31:0] finished;
        logic [31:0] data;
        int word;
        int lane;
        int reads = 0;
        logic [256:0] expected_words [64];
        $readmemh(case_file(file), expected_words);
        race_reads_done = 1'b0;
        while (!eq_sink.finished()) begin
            read_register(SYMBOLS, finished);
            if (finished < 2) begin
                axil_cycles(64);
                continue;
            end
            repeat (8) begin
                word = random_below(4 * (int'(finished) - 1));
                lane = random_below(8);
                read_register(STATS + 12'(32 * word + 4 * lane), data);
                reads++;
                if (expected_words[word][256] && data !== expected_words[word][32 * lane +: 32]) begin
                    fail($sformatf("%s: statistics word %0d lane %0d reads %h during traffic, expected %h",
                                   what, word, lane, data, expected_words[word][32 * lane +: 32]));
                end
            end
        end
        note($sformatf("%s: %0d statistics reads during traffic", what, reads));
        race_reads_done = 1'b1;
    endtask

    task automatic test_workload();
        int slot_cycles;
        load_plain_case("workload");
        expect_eq("eq.hex");
        configure_case();
        write_register(IRQ_ENABLE, 32'h9);

        fork
            rx_source.send(0, lines("rx.hex"));
            soft_source.send(0, lines("soft.hex"));
            race_statistics("stats.hex", "workload");
        join_none
        wait_output(130000, "workload");
        wait (race_reads_done);

        wait_symbols(14, "workload");
        slot_cycles = int'((eq_sink.last_ns - rx_source.first_ns) / period_ns + 0.5);
        $display("FIGURE slot_cycles %0d", slot_cycles);
        if (slot_cycles > 125000) begin
            fail($sformatf("slot took %0d cycles, over the limit of 125000", slot_cycles));
        end

        check_stats("stats.hex", "workload");
        check_counters(0, 0, 0, 0, 14, "workload");
        check_last("stats.hex", 13, "workload");
        expect_register(STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, case_iterations()), 32'h3F, "workload");

        // symbol done and slot done enabled, no drop
        expect_register(IRQ_STATUS, 32'h9, 32'hD, "workload");
        if (axil_irq !== 1'b1) begin
            fail("axil_irq low with symbol done and slot done enabled");
        end
        write_register(IRQ_STATUS, 32'h9);
        expect_register(IRQ_STATUS, 32'h0, 32'hD, "workload after clearing");
        axil_cycles(2);
        if (axil_irq !== 1'b0) begin
            fail("axil_irq high after its bits were cleared");
        end
    endtask

    task automatic test_levels();
        load_plain_case("levels");
        expect_eq("eq.hex");
        configure_case();
        rx_source.gap_percent = 30;
        soft_source.gap_percent = 50;
        eq_sink.ready_percent = 70;
        eq_sink.stall_percent = 1;
        eq_sink.stall_max = 400;

        fork
            rx_source.send(0, lines("rx.hex"));
            soft_source.send(0, lines("soft.hex"));
        join_none
        wait_output(70000, "levels");

        wait_symbols(4, "levels");
        check_stats("stats.hex", "levels slot B");
        check_counters(0, 0, 0, 0, 4, "levels");
        check_last("stats.hex", 1, "levels");
        expect_register(STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, case_iterations()), 32'h3F, "levels");
    endtask

    task automatic test_zeros();
        load_plain_case("zeros");
        expect_eq("eq.hex");
        configure_case();
        write_register(IRQ_ENABLE, 32'h2);
        rx_source.gap_percent = 10;
        soft_source.gap_percent = 20;
        eq_sink.ready_percent = 50;

        fork
            rx_source.send(0, lines("rx.hex"));
            soft_source.send(0, lines("soft.hex"));
        join_none
        wait_output(75000, "zeros");

        wait_symbols(6, "zeros");
        check_stats("stats.hex", "zeros");
        check_counters(0, 0, 0, 0, 6, "zeros");
        check_last("stats.hex", 5, "zeros");

        // symbols 1 to 3 are flagged
        expect_register(IRQ_STATUS, 32'h3, 32'hF, "zeros");
        if (axil_irq !== 1'b1) begin
            fail("axil_irq low with symbol flagged enabled");
        end
    endtask

    task automatic test_sigma0();
        load_plain_case("sigma0");
        expect_eq("eq.hex");
        configure_case();
        expect_register(SIGMA2, 32'h0, 32'hFFFF_FFFF, "sigma0");
        rx_source.gap_percent = 40;
        soft_source.gap_percent = 40;
        eq_sink.ready_percent = 40;
        eq_sink.stall_percent = 2;
        eq_sink.stall_max = 60;

        fork
            rx_source.send(0, lines("rx.hex"));
            soft_source.send(0, lines("soft.hex"));
        join_none
        wait_output(30000, "sigma0");

        wait_symbols(2, "sigma0");
        check_stats("stats.hex", "sigma0");
        check_counters(0, 0, 0, 0, 2, "sigma0");
        check_last("stats.hex", 1, "sigma0");

        test_tones(2);
    endtask

    // in the sources, rx packets 0 to 3 and soft packets 0 to 2 are slot A of the
    // slotpair case, rx 4 to 7 and soft 3 to 5 slot B
    task automatic test_restart();
        int rx_before;

        // a full slot A with an extra grid packet and a repeated one, after two
        // COEF_RESET requests
        load_slotpair();
        configure_case();
        write_register(CTRL, case_ctrl | 32'h100);
        write_register(CTRL, case_ctrl | 32'h100);
        write_register(CTRL, case_ctrl);
        expect_register(CTRL, case_ctrl | 32'h100, 32'h103, "COEF_RESET pending");
        expect_eq("eq_a.hex");
        fork
            begin
                rx_source.send_packets(0, 4);
                rx_source.user_value = {2'd1, 4'd3, 1'b0, 1'b0};
                rx_source.user_forced = 1'b1;
                rx_source.send_packets(3, 1);
                rx_source.user_forced = 1'b0;
                rx_source.send_packets(3, 1);
            end
            soft_source.send_packets(0, 3);
        join_none

        // settings written in mid-slot must wait for the next slot
        wait_received(100, 30000, "slot A");
        expect_register(CTRL, case_ctrl, 32'h103, "COEF_RESET taken at slot start");
        write_register(SIGMA2, 32'h0000_7777);
        write_register(THRESH, 32'h7FFF_FFFF);
        write_register(CTRL, 32'h0000_0001);
        wait_received(EQ_BEATS + 100, 30000, "slot A");
        configure_case();

        wait_output(40000, "slot A");
        wait_symbols(3, "slot A");
        wait_register(DROPS, 32'h1, 32'hFFFF_FFFF, 2000, "repeated grid packet");
        check_stats("stats_a.hex", "slot A");
        check_counters(1, 0, 0, 0, 3, "slot A");

        // slot B behind a channel estimate one beat short, carrying A's coefficients
        expect_eq("eq_b_cont.hex");
        fork
            begin
                rx_source.send(rx_source.packet_first(4), RX_BEATS - 1, 1'b1);
                rx_source.send_packets(4, 4);
            end
            soft_source.send_packets(3, 3);
        join_none
        wait_received(3 * EQ_BEATS + 100, 30000, "slot B");
        write_register(CTRL, case_ctrl | 32'h100);
        wait_output(40000, "slot B");
        wait_symbols(6, "slot B");
        check_stats("stats_b_cont.hex", "slot B after A");
        check_counters(2, 0, 1, 0, 6, "slot B after A");
        check_last("stats_b_cont.hex", 2, "slot B after A");
        expect_register(STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, case_iterations()), 32'h3F, "slot B after A");

        // a short slot A without its last grid symbol, then B from the identity
        eq_sink.expect_packets(case_file("eq_a.hex"), lines("eq_a.hex"), 0, 2);
        expect_eq("eq_b_ident.hex");
        fork
            begin
                rx_source.send_packets(0, 3);
                rx_source.send_packets(4, 4);
            end
            begin
                soft_source.send_packets(0, 3);
                soft_source.send_packets(3, 3);
            end
        join_none
        wait_received(6 * EQ_BEATS + 100, 30000, "short slot A");
        expect_register(CTRL, case_ctrl, 32'h103, "COEF_RESET taken at the short slot");
        write_register(CTRL, case_ctrl | 32'h100);
        wait_received(8 * EQ_BEATS + 100, 30000, "slot B after a short slot");
        expect_register(CTRL, case_ctrl, 32'h103, "COEF_RESET taken at slot B");
        write_register(CTRL, case_ctrl | 32'h100);
        wait_output(60000, "short slot A and B");
        wait_symbols(11, "short slot A and B");
        check_stats("stats_b_ident.hex", "slot B after a short slot");
        check_counters(2, 0, 1, 1, 11, "slot B after a short slot");

        // rst_n while A's first symbol is output, with rx past A's start and soft not
        expect_eq("eq_a.hex");
        rx_before = rx_source.transfers;
        fork
            rx_source.send_packets(0, 8);
            soft_source.send_packets(0, 3);
        join_none
        wait_received(11 * EQ_BEATS + 300, 30000, "slot A before the reset");
        if (rx_source.transfers - rx_before >= 4 * RX_BEATS) begin
            fail("the rx stream reached slot B before the reset");
        end

        // the output skid buffer is full when the reset comes
        eq_sink.hold_low = 1'b1;
        cycles(40);
        fork
            pulse_core_reset(CORE_RESET_CYCLES);
        join_none
        wait (!rst_n);
        soft_source.stop();
        wait (rst_n);
        eq_sink.hold_low = 1'b0;
        eq_sink.restart();
        expect_eq("eq_b_ident.hex");
        fork
            soft_source.send_packets(0, 6);
        join_none
        wait_output(40000, "slot B after rst_n");
        wait_symbols(3, "slot B after rst_n");
        check_stats("stats_b_ident.hex", "slot B after rst_n");
        check_counters(0, 0, 0, 3, 3, "slot B after rst_n");
        expect_register(STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, case_iterations()), 32'h3F, "slot B after rst_n");
    endtask
