module gypsum_pnt_tb;
    import bench_pkg::*;

    logic clk = 1'b0;
    logic clk_axil = 1'b0;
    logic tck = 1'b0;
    logic rst_n = 1'b0;
    logic rst_axil_n = 1'b0;
    logic trst_n = 1'b0;

    logic [127:0] rx_tdata;
    logic [7:0]   rx_tuser;
    logic         rx_tlast;
    logic         rx_tvalid;
    logic         rx_tready;
    logic [63:0]  soft_tdata;
    logic [6:0]   soft_tuser;
    logic         soft_tlast;
    logic         soft_tvalid;
    logic         soft_tready;
    logic [63:0]  eq_tdata;
    logic [6:0]   eq_tuser;
    logic         eq_tlast;
    logic         eq_tvalid;
    logic         eq_tready;

    logic [11:0]  axil_awaddr;
    logic         axil_awvalid;
    logic         axil_awready;
    logic [31:0]  axil_wdata;
    logic [3:0]   axil_wstrb;
    logic         axil_wvalid;
    logic         axil_wready;
    logic [1:0]   axil_bresp;
    logic         axil_bvalid;
    logic         axil_bready;
    logic [11:0]  axil_araddr;
    logic         axil_arvalid;
    logic         axil_arready;
    logic [31:0]  axil_rdata;
    logic [1:0]   axil_rresp;
    logic         axil_rvalid;
    logic         axil_rready;
    logic         axil_irq;

    logic         tms;
    logic         tdi;
    logic         tdo;
    logic [15:0]  scan_in = 16'h0001;
    logic [15:0]  scan_out;

    gypsum_pnt dut (
        .clk          (clk),
        .clk_axil     (clk_axil),
        .tck          (tck),
        .rst_n        (rst_n),
        .rst_axil_n   (rst_axil_n),
        .trst_n       (trst_n),
        .rx_tdata     (rx_tdata),
        .rx_tuser     (rx_tuser),
        .rx_tlast     (rx_tlast),
        .rx_tvalid    (rx_tvalid),
        .rx_tready    (rx_tready),
        .soft_tdata   (soft_tdata),
        .soft_tuser   (soft_tuser),
        .soft_tlast   (soft_tlast),
        .soft_tvalid  (soft_tvalid),
        .soft_tready  (soft_tready),
        .eq_tdata     (eq_tdata),
        .eq_tuser     (eq_tuser),
        .eq_tlast     (eq_tlast),
        .eq_tvalid    (eq_tvalid),
        .eq_tready    (eq_tready),
        .axil_awaddr  (axil_awaddr),
        .axil_awvalid (axil_awvalid),
        .axil_awready (axil_awready),
        .axil_wdata   (axil_wdata),
        .axil_wstrb   (axil_wstrb),
        .axil_wvalid  (axil_wvalid),
        .axil_wready  (axil_wready),
        .axil_bresp   (axil_bresp),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (axil_bready),
        .axil_araddr  (axil_araddr),
        .axil_arvalid (axil_arvalid),
        .axil_arready (axil_arready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (axil_rready),
        .axil_irq     (axil_irq),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    stream_source #(.DATA_WIDTH(128), .USER_WIDTH(8), .DEPTH(8192)) rx_source (
        .clk    (clk),
        .tdata  (rx_tdata),
        .tuser  (rx_tuser),
        .tlast  (rx_tlast),
        .tvalid (rx_tvalid),
        .tready (rx_tready)
    );

    stream_source #(.DATA_WIDTH(64), .USER_WIDTH(7), .DEPTH(4096)) soft_source (
        .clk    (clk),
        .tdata  (soft_tdata),
        .tuser  (soft_tuser),
        .tlast  (soft_tlast),
        .tvalid (soft_tvalid),
        .tready (soft_tready)
    );

    stream_sink #(.DATA_WIDTH(64), .USER_WIDTH(7), .DEPTH(16384)) eq_sink (
        .clk              (clk),
        .core_reset_pin_n (rst_n),
        .tdata            (eq_tdata),
        .tuser            (eq_tuser),
        .tlast            (eq_tlast),
        .tvalid           (eq_tvalid),
        .tready           (eq_tready)
    );

    axil_master axil (
        .clk_axil (clk_axil),
        .awaddr   (axil_awaddr),
        .awvalid  (axil_awvalid),
        .awready  (axil_awready),
        .wdata    (axil_wdata),
        .wstrb    (axil_wstrb),
        .wvalid   (axil_wvalid),
        .wready   (axil_wready),
        .bresp    (axil_bresp),
        .bvalid   (axil_bvalid),
        .bready   (axil_bready),
        .araddr   (axil_araddr),
        .arvalid  (axil_arvalid),
        .arready  (axil_arready),
        .rdata    (axil_rdata),
        .rresp    (axil_rresp),
        .rvalid   (axil_rvalid),
        .rready   (axil_rready)
    );

    jtag_master jtag (
        .tck (tck),
        .tms (tms),
        .tdi (tdi),
        .tdo (tdo)
    );

    // clk_axil rises on every other rising edge of clk
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            clk_axil = !clk_axil;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // The scan inputs change after every clk edge in every run. With scan_en
    // low no register may take them, so every functional check must still
    // pass. A register of their own keeps the seeded random numbers untouched.
    always @(posedge clk) begin
        #(drive_ns());
        scan_in <= {scan_in[14:0], scan_in[15] ^ scan_in[14] ^ scan_in[12] ^ scan_in[3]};
    end

    // tck is free running, with its edges away from those of clk
    initial begin
        #3.3;
        forever begin
            tck = !tck;
            #(TCK_PERIOD_NS / 2.0);
        end
    end

    // reset monitors
    int core_low_edges;
    int axil_low_edges;

    always @(posedge clk) begin
        if (rst_n) begin
            core_low_edges = 0;
        end else begin
            core_low_edges++;
        end
    end

    always @(posedge clk_axil) begin
        if (rst_axil_n) begin
            axil_low_edges = 0;
        end else begin
            axil_low_edges++;
        end
    end

    bit  watch_readies;
    real ready_high_ns [$];

    initial begin
        forever begin
            @(posedge clk);
            #(0.8 * period_ns);
            if (!rst_n && core_low_edges >= RESET_EDGES) begin
                if (rx_tready || soft_tready) begin
                    fail($sformatf("stream ready high with the core in reset (rx %b, soft %b)", rx_tready, soft_tready));
                end
                if (eq_tvalid) begin
                    fail("eq_tvalid high with the core in reset");
                end
            end
            if (watch_readies && (rx_tready || soft_tready)) begin
                ready_high_ns.push_back($realtime);
            end
        end
    end

    initial begin
        forever begin
            @(posedge clk_axil);
            #(1.8 * period_ns);
            if (!rst_axil_n && axil_low_edges >= RESET_EDGES) begin
                if (axil_awready || axil_wready || axil_arready) begin
                    fail("AXI4-Lite ready high with the AXI4-Lite side in reset");
                end
                if (axil_bvalid || axil_rvalid) begin
                    fail("AXI4-Lite response valid with the AXI4-Lite side in reset");
                end
                if (axil_irq) begin
                    fail("axil_irq high with the AXI4-Lite side in reset");
                end
            end
        end
    end

    // cycle waits, ending at a drive point
    task automatic cycles(int count);
        repeat (count) begin
            @(posedge clk);
        end
        #(drive_ns());
    endtask

    task automatic axil_cycles(int count);
        repeat (count) begin
            @(posedge clk_axil);
        end
        #(drive_ns());
    endtask

    // resets, asserted and released half a clk period after an edge
    task automatic pulse_core_reset(int length);
        @(posedge clk);
        #(0.5 * period_ns);
        rst_n = 1'b0;
        #(length * period_ns);
        rst_n = 1'b1;
    endtask

    task automatic pulse_axil_reset(int length);
        @(posedge clk_axil);
        #(0.5 * period_ns);
        rst_axil_n = 1'b0;
        axil.stop();
        #(length * 2.0 * period_ns);
        rst_axil_n = 1'b1;
        axil.resume();
    endtask

    task automatic pulse_tap_reset(int length);
        @(negedge tck);
        #3.0;
        trst_n = 1'b0;
        #(length * TCK_PERIOD_NS);
        trst_n = 1'b1;
    endtask

    // every reset at its minimum length, from power-up
    task automatic initial_reset();
        rst_n = 1'b0;
        rst_axil_n = 1'b0;
        trst_n = 1'b0;
        #(CORE_RESET_CYCLES * period_ns);
        rst_n = 1'b1;
        rst_axil_n = 1'b1;
        #(TAP_RESET_CYCLES * TCK_PERIOD_NS - CORE_RESET_CYCLES * period_ns);
        trst_n = 1'b1;
        cycles(4);
    endtask

    // register access
    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        bit done;
        axil.read(address, data, response, done);
        if (!done) begin
            fail($sformatf("read of %h not answered", address));
        end else if (response !== OKAY) begin
            fail($sformatf("read of %h: rresp %0d, expected OKAY", address, response));
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe = 4'hF);
        logic [1:0] response;
        bit done;
        axil.write(address, data, strobe, response, done);
        if (!done) begin
            fail($sformatf("write of %h not answered", address));
        end else if (response !== OKAY) begin
            fail($sformatf("write of %h: bresp %0d, expected OKAY", address, response));
        end
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                   input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) !== (value & mask)) begin
            fail($sformatf("%s register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
        end
    endtask

    task automatic expect_read_error(input logic [11:0] address, input string what);
        logic [31:0] data;
        logic [1:0] response;
        bit done;
        axil.read(address, data, response, done);
        if (!done || response !== SLVERR || data !== 32'h0) begin
            fail($sformatf("%s: read of %h gave done %b rresp %0d rdata %h, expected SLVERR and 0",
                           what, address, done, response, data));
        end
    endtask

    task automatic expect_write_error(input logic [11:0] address, input logic [31:0] data, input string what);
        logic [1:0] response;
        bit done;
        axil.write(address, data, 4'hF, response, done);
        if (!done || response !== SLVERR) begin
            fail($sformatf("%s: write of %h gave done %b bresp %0d, expected SLVERR", what, address, done, response));
        end
    endtask

    // cases
    string       case_folder;
    logic [31:0] case_config [16];
    int          line_count [string];
    logic [31:0] case_sigma2;
    logic [31:0] case_thresh;
    logic [31:0] case_ctrl;

    task automatic open_case(string name, string files [$]);
        case_folder = {"tests/cases/", name, "/"};
        $readmemh({case_folder, "config.hex"}, case_config);
        case_sigma2 = case_config[0];
        case_thresh = case_config[1];
        case_ctrl = case_config[2];
        line_count.delete();
        foreach (files[index]) begin
            line_count[files[index]] = int'(case_config[3 + index]);
        end
    endtask

    function automatic string case_file(string file);
        return {case_folder, file};
    endfunction

    function automatic int lines(string file);
        if (!line_count.exists(file)) begin
            fail($sformatf("no line count for %s", file));
            return 0;
        end
        return line_count[file];
    endfunction

    task automatic configure_case();
        write_register(SIGMA2, case_sigma2);
        write_register(THRESH, case_thresh);
        write_register(CTRL, case_ctrl);
    endtask

    // the ID register gives CMUL_UNITS, which sets the default iteration count
    logic [31:0] id_value;

    task automatic read_id();
        read_register(ID, id_value);
        if (id_value[31:16] !== 16'h504E || id_value[7:0] !== 8'h01 || id_value[15:12] !== 4'h0
                || id_value[11:8] < 4'd4 || id_value[11:8] > 4'd8) begin
            fail($sformatf("ID reads %h, expected 504E0n01 with n from 4 to 8", id_value));
        end
    endtask

    function automatic int case_iterations();
        int default_iterations = id_value[11:8] == 4'd4 ? 2 : 3;
        if (case_ctrl[1:0] == 2'd0 || int'(case_ctrl[1:0]) > default_iterations) begin
            return default_iterations;
        end
        return int'(case_ctrl[1:0]);
    endfunction

    // single-slot cases
    task automatic load_plain_case(string name);
        string files [$] = '{"eq.hex", "rx.hex", "soft.hex", "stats.hex"};
        open_case(name, files);
        rx_source.load(case_file("rx.hex"), lines("rx.hex"));
        soft_source.load(case_file("soft.hex"), lines("soft.hex"));
    endtask

    task automatic load_slotpair();
        string files [$] = '{"eq_a.hex", "eq_b_cont.hex", "eq_b_ident.hex", "rx_a.hex", "rx_b.hex",
                             "soft_a.hex", "soft_b.hex", "stats_a.hex", "stats_b_cont.hex", "stats_b_ident.hex"};
        open_case("slotpair", files);
        rx_source.load(case_file("rx_a.hex"), lines("rx_a.hex"));
        rx_source.load(case_file("rx_b.hex"), lines("rx_b.hex"), lines("rx_a.hex"));
        soft_source.load(case_file("soft_a.hex"), lines("soft_a.hex"));
        soft_source.load(case_file("soft_b.hex"), lines("soft_b.hex"), lines("soft_a.hex"));
    endtask

    task automatic expect_eq(string file, bit check_data = 1'b1);
        eq_sink.expect_file(case_file(file), lines(file), check_data);
    endtask

    task automatic wait_output(int limit_cycles, string what);
        int waited = 0;
        while (!eq_sink.finished() && waited < limit_cycles) begin
            cycles(16);
            waited += 16;
        end
        if (!eq_sink.finished()) begin
            fail($sformatf("%s: %0d of %0d eq beats after %0d cycles", what, eq_sink.received,
                           eq_sink.expected_count, waited));
        end
    endtask

    task automatic wait_register(input logic [11:0] address, input logic [31:0] value,
                                 input logic [31:0] mask, input int limit_cycles, input string what);
        logic [31:0] data;
        real start = $realtime;
        forever begin
            read_register(address, data);
            if ((data & mask) === (value & mask)) begin
                break;
            end
            if ($realtime - start > limit_cycles * period_ns) begin
                fail($sformatf("%s: register %h reads %h, waited for %h (mask %h)", what, address, data, value, mask));
                break;
            end
            axil_cycles(8);
        end
    endtask

    task automatic wait_symbols(int count, string what);
        wait_register(SYMBOLS, count, 32'hFFFF_FFFF, 4000, what);
    endtask

    // statistics words are compared lane by lane, in the order given
    logic [256:0] stats_expected [64];

    task automatic check_stats_words(string file, int first, int last, string what);
        logic [31:0] data;
        $readmemh(case_file(file), stats_expected);
        for (int word = first; word <= last; word++) begin
            if (stats_expected[word][256]) begin
                for (int lane = 0; lane < 8; lane++) begin
                    read_register(STATS + 12'(32 * word + 4 * lane), data);
                    if (data !== stats_expected[word][32 * lane +: 32]) begin
                        fail($sformatf("%s: statistics word %0d lane %0d reads %h, expected %h", what, word, lane,
                                       data, stats_expected[word][32 * lane +: 32]));
                    end
                end
            end
        end
    endtask

    task automatic check_stats(string file, string what);
        check_stats_words(file, 0, 63, what);
    endtask

    // LAST of the final solve of the last symbol in a statistics file
    task automatic check_last(string file, int symbol, string what);
        logic [31:0] info;
        logic [31:0] first_info;
        logic [31:0] value;
        logic [31:0] mask;
        $readmemh(case_file(file), stats_expected);
        info = stats_expected[4 * symbol][224 +: 32];
        first_info = stats_expected[4 * symbol + 2][224 +: 32];
        value = {22'b0, info[2:1], 1'b0, info[8:7], info[6:3], info[0] | first_info[0]};
        // a held middle solve also flags the symbol, and no file shows it
        mask = (info[0] | first_info[0]) ? 32'h0000_037F : 32'h0000_037E;
        expect_register(LAST, value, mask, what);
    endtask

    task automatic check_counters(int rx_drops, int soft_drops, int grid_discards, int soft_discards,
                                  int symbols, string what);
        expect_register(DROPS, {16'(soft_drops), 16'(rx_drops)}, 32'hFFFF_FFFF, {what, " DROPS"});
        expect_register(DISCARDS, {16'(soft_discards), 16'(grid_discards)}, 32'hFFFF_FFFF, {what, " DISCARDS"});
        expect_register(SYMBOLS, symbols, 32'hFFFF_FFFF, {what, " SYMBOLS"});
    endtask

    task automatic start_streams(int rx_first, int rx_packets, int soft_first, int soft_packets);
        fork
            rx_source.send_packets(rx_first, rx_packets);
            soft_source.send_packets(soft_first, soft_packets);
        join_none
        #(0.0);
    endtask

    task automatic stop_streams();
        fork
            rx_source.stop();
            soft_source.stop();
        join
    endtask

    task automatic wait_received(int count, int limit_cycles, string what);
        int waited = 0;
        while (eq_sink.received < count && waited < limit_cycles) begin
            cycles(4);
            waited += 4;
        end
        if (eq_sink.received < count) begin
            fail($sformatf("%s: only %0d eq beats, waited for %0d", what, eq_sink.received, count));
        end
    endtask

    // wait until a stream handshake is live, then return half a period after the edge
    task automatic wait_handshake(bit need_rx, bit need_soft, int limit_cycles, string what);
        for (int count = 0; count < limit_cycles; count++) begin
            @(posedge clk);
            #(0.5 * period_ns);
            if ((!need_rx || (rx_tvalid && rx_tready)) && (!need_soft || (soft_tvalid && soft_tready))) begin
                return;
            end
        end
        fail($sformatf("%s: no live handshake to reset into", what));
    endtask

    `include "tests_tones.svh"
    `include "tests_streams.svh"
    `include "tests_resets.svh"
    `include "tests_control.svh"

    // run selection
    string test_name;
    int    seed;
    int    watchdog_cycles;

    task automatic finish_run();
        if (eq_sink.received != eq_sink.expected_count) begin
            fail($sformatf("%0d eq beats received, %0d expected", eq_sink.received, eq_sink.expected_count));
        end
        note($sformatf("%s: %0d eq beats compared, %0d mismatches", test_name, eq_sink.received, eq_sink.mismatches));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            seed_random(seed);
        end
        case (test_name)
            "workload":     watchdog_cycles = 160000;
            "restart":      watchdog_cycles = 160000;
            "reset_length": watchdog_cycles = 160000;
            "registers":    watchdog_cycles = 100000;
            "tap_mbist":    watchdog_cycles = 100000;
            default:        watchdog_cycles = 80000;
        endcase
        fork
            begin
                #(watchdog_cycles * period_ns);
                fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
                finish_run();
            end
        join_none

        initial_reset();
        read_id();
        case (test_name)
            "workload":     test_workload();
            "levels":       test_levels();
            "zeros":        test_zeros();
            "sigma0":       test_sigma0();
            "restart":      test_restart();
            "reset_length": test_reset_length();
            "reset_axil":   test_reset_axil();
            "tap_mbist":    test_tap_mbist();
            "mbist_fault":  test_mbist_fault();
            "registers":    test_registers();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
