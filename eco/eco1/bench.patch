--- a/design.json
+++ b/design.json
@@ -104,7 +104,9 @@
       "+test=reset_axil",
       "+test=tap_mbist",
       "+test=mbist_fault",
-      "+test=registers"
+      "+test=registers",
+      "+test=clear_on_read",
+      "+test=clear_resets"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -26,7 +26,7 @@
     localparam logic [3:0] MBIST_CTRL   = 4'b1000;
     localparam logic [3:0] MBIST_RESULT = 4'b1010;
     localparam logic [3:0] BYPASS       = 4'b1111;
-    localparam logic [31:0] IDCODE_VALUE = 32'h1A57_0001;
+    localparam logic [31:0] IDCODE_VALUE = 32'h2A57_0001;
 
     localparam int RESULT_BITS = 117;
     localparam int MACROS = 11;
--- a/tb/gypsum_pnt_tb.sv
+++ b/tb/gypsum_pnt_tb.sv
@@ -395,9 +395,9 @@
 
     task automatic read_id();
         read_register(ID, id_value);
-        if (id_value[31:16] !== 16'h504E || id_value[7:0] !== 8'h01 || id_value[15:12] !== 4'h0
+        if (id_value[31:16] !== 16'h504E || id_value[7:0] !== 8'h02 || id_value[15:12] !== 4'h0
                 || id_value[11:8] < 4'd4 || id_value[11:8] > 4'd8) begin
-            fail($sformatf("ID reads %h, expected 504E0n01 with n from 4 to 8", id_value));
+            fail($sformatf("ID reads %h, expected 504E0n02 with n from 4 to 8", id_value));
         end
     endtask
 
@@ -551,6 +551,7 @@
     `include "tests_streams.svh"
     `include "tests_resets.svh"
     `include "tests_control.svh"
+    `include "tests_counters.svh"
 
     // run selection
     string test_name;
@@ -578,12 +579,13 @@
             seed_random(seed);
         end
         case (test_name)
-            "workload":     watchdog_cycles = 160000;
-            "restart":      watchdog_cycles = 160000;
-            "reset_length": watchdog_cycles = 160000;
-            "registers":    watchdog_cycles = 100000;
-            "tap_mbist":    watchdog_cycles = 100000;
-            default:        watchdog_cycles = 80000;
+            "workload":      watchdog_cycles = 160000;
+            "restart":       watchdog_cycles = 160000;
+            "reset_length":  watchdog_cycles = 160000;
+            "registers":     watchdog_cycles = 100000;
+            "tap_mbist":     watchdog_cycles = 100000;
+            "clear_on_read": watchdog_cycles = 300000;
+            default:         watchdog_cycles = 80000;
         endcase
         fork
             begin
@@ -596,17 +598,19 @@
         initial_reset();
         read_id();
         case (test_name)
-            "workload":     test_workload();
-            "levels":       test_levels();
-            "zeros":        test_zeros();
-            "sigma0":       test_sigma0();
-            "restart":      test_restart();
-            "reset_length": test_reset_length();
-            "reset_axil":   test_reset_axil();
-            "tap_mbist":    test_tap_mbist();
-            "mbist_fault":  test_mbist_fault();
-            "registers":    test_registers();
-            default:        fail($sformatf("unknown test %s", test_name));
+            "workload":      test_workload();
+            "levels":        test_levels();
+            "zeros":         test_zeros();
+            "sigma0":        test_sigma0();
+            "restart":       test_restart();
+            "reset_length":  test_reset_length();
+            "reset_axil":    test_reset_axil();
+            "tap_mbist":     test_tap_mbist();
+            "mbist_fault":   test_mbist_fault();
+            "registers":     test_registers();
+            "clear_on_read": test_clear_on_read();
+            "clear_resets":  test_clear_resets();
+            default:         fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
     end
--- a/tb/tests_control.svh
+++ b/tb/tests_control.svh
@@ -468,11 +468,11 @@
         soft_source.single = 1'b0;
         cycles(20);
         expect_register(STATUS, 32'h0, 32'hF, "soft out of sync after a drop");
-        expect_register(DROPS, 32'h0001_0001, 32'hFFFF_FFFF, "one drop on each stream");
+        expect_register(DROPS, 32'h0001_0000, 32'hFFFF_FFFF, "one drop on each stream");
         expect_register(IRQ_STATUS, 32'h4, 32'hF, "soft drop event");
 
         // a drop event in each cycle around a write that clears its bit
-        drops = 1;
+        drops = 0;
         for (int offset = -16; offset <= 16; offset++) begin
             write_register(IRQ_STATUS, 32'h4);
             axil_cycles(4);
@@ -505,12 +505,13 @@
             fail($sformatf("the race sweep did not cross the clearing write: %p", outcome));
         end
         note($sformatf("drop bit after the clearing write, by offset from -16 cycles: %p", outcome));
-        expect_register(DROPS, {16'h0001, 16'(drops)}, 32'hFFFF_FFFF, "drops of the race sweep");
+        expect_register(DROPS, {16'h0000, 16'(drops)}, 32'hFFFF_FFFF, "drops of the race sweep");
 
-        // the rx drop counter saturates
+        // the rx drop counter saturates, and the read clears it
         rx_source.single = 1'b1;
-        rx_source.send(0, 32'h1_0000 - drops + 4);
+        rx_source.send(0, 32'h1_0000 + 3);
         rx_source.single = 1'b0;
         cycles(20);
-        expect_register(DROPS, 32'h0001_FFFF, 32'hFFFF_FFFF, "saturated rx drops");
+        expect_register(DROPS, 32'h0000_FFFF, 32'hFFFF_FFFF, "saturated rx drops");
+        expect_register(DROPS, 32'h0, 32'hFFFF_FFFF, "rx drops after the saturated read");
     endtask
--- /dev/null
+++ b/tb/tests_counters.svh
@@ -0,0 +1,662 @@
+    // packet ends at the ports, by the clk edge that takes them
+    real rx_ends_ns [$];
+    real soft_ends_ns [$];
+
+    initial begin
+        forever begin
+            @(posedge clk);
+            #(0.8 * period_ns);
+            if (rx_tvalid && rx_tready && rx_tlast) begin
+                rx_ends_ns.push_back($realtime + 0.2 * period_ns);
+            end
+            if (soft_tvalid && soft_tready && soft_tlast) begin
+                soft_ends_ns.push_back($realtime + 0.2 * period_ns);
+            end
+        end
+    end
+
+    function automatic bit same_time(real first, real second);
+        return first - second < 0.01 && second - first < 0.01;
+    endfunction
+
+    function automatic void forget_ends();
+        rx_ends_ns.delete();
+        soft_ends_ns.delete();
+    endfunction
+
+    // An event reaches its counter a fixed number of core cycles after the
+    // packet end that causes it. The sweeps measure that delay for each
+    // counter, and the expected values of the later cases follow from it.
+    int rx_drop_delay;
+    int soft_drop_delay;
+    int grid_discard_delay;
+    int soft_discard_delay;
+
+    localparam real NEVER_NS = 1.0e12;
+
+    function automatic int counted_between(ref real ends_ns [$], input int delay, input real from_ns,
+                                           input real to_ns);
+        int count = 0;
+        foreach (ends_ns[index]) begin
+            if (ends_ns[index] + delay * period_ns > from_ns - 0.01
+                    && ends_ns[index] + delay * period_ns < to_ns - 0.01) begin
+                count++;
+            end
+        end
+        return count;
+    endfunction
+
+    function automatic logic [31:0] drops_between(real from_ns, real to_ns);
+        int rx_count = counted_between(rx_ends_ns, rx_drop_delay, from_ns, to_ns);
+        int soft_count = counted_between(soft_ends_ns, soft_drop_delay, from_ns, to_ns);
+        return {16'(soft_count > 32'hFFFF ? 32'hFFFF : soft_count), 16'(rx_count > 32'hFFFF ? 32'hFFFF : rx_count)};
+    endfunction
+
+    // a read accepted at a planned clk_axil edge
+    function automatic real accept_edge(int ahead);
+        return next_axil_drive(ahead) + 1.8 * period_ns;
+    endfunction
+
+    task automatic read_at(input logic [11:0] address, input real accept_ns, output logic [31:0] data,
+                           output logic [1:0] response, input string what);
+        bit done;
+        timed_read(address, accept_ns - 1.8 * period_ns, data, response, done);
+        if (!done) begin
+            fail($sformatf("%s: read of %h not answered", what, address));
+        end else if (!same_time(axil.read_accepted_ns, accept_ns)) begin
+            fail($sformatf("%s: read of %h accepted at %0.1f ns, planned for %0.1f ns", what, address,
+                           axil.read_accepted_ns, accept_ns));
+        end else if (response !== OKAY) begin
+            fail($sformatf("%s: read of %h gave rresp %0d", what, address, response));
+        end
+    endtask
+
+    // single-beat slot-start packets, one a cycle, each dropped and counted
+    task automatic rx_drops_at(input real end_ns, input int count);
+        #(end_ns - 1.5 * period_ns - $realtime);
+        rx_source.single = 1'b1;
+        rx_source.send(0, count);
+        rx_source.single = 1'b0;
+    endtask
+
+    task automatic soft_drops_at(input real end_ns, input int count);
+        #(end_ns - 1.5 * period_ns - $realtime);
+        soft_source.single = 1'b1;
+        soft_source.send(0, count);
+        soft_source.single = 1'b0;
+    endtask
+
+    // outcome holds 1 where the event was in the value read, from first_offset on
+    task automatic check_split(input int outcome [$], input int first_offset, input string what, output int delay);
+        int first_kept = 0;
+        delay = 0;
+        foreach (outcome[index]) begin
+            if (index > 0 && outcome[index] > outcome[index - 1]) begin
+                fail($sformatf("%s: outcomes of the sweep are not ordered: %p", what, outcome));
+                return;
+            end
+        end
+        while (first_kept < outcome.size() && outcome[first_kept] == 1) begin
+            first_kept++;
+        end
+        if (first_kept < 4 || outcome.size() - first_kept < 4) begin
+            fail($sformatf("%s: the sweep does not reach 4 cycles on each side of the accepting edge: %p", what,
+                           outcome));
+            return;
+        end
+        delay = -(first_offset + first_kept);
+        note($sformatf("%s: counted %0d cycles after the packet end, read while it ends %0d or more cycles before the accepting edge: %p",
+                       what, delay, delay + 1, outcome));
+    endtask
+
+    task automatic drop_sweep();
+        logic [31:0] data;
+        logic [31:0] rest;
+        logic [1:0] response;
+        real accept_ns;
+        real end_ns;
+        int rx_outcome [$];
+        int soft_outcome [$];
+        int first_offset = -14;
+
+        for (int offset = first_offset; offset <= 4; offset++) begin
+            forget_ends();
+            accept_ns = accept_edge(12);
+            end_ns = accept_ns + offset * period_ns;
+            fork
+                rx_drops_at(end_ns, 1);
+                soft_drops_at(end_ns, 1);
+                read_at(DROPS, accept_ns, data, response, "drop sweep");
+            join
+            cycles(20);
+            read_register(DROPS, rest);
+            if (rx_ends_ns.size() != 1 || soft_ends_ns.size() != 1 || !same_time(rx_ends_ns[0], end_ns)
+                    || !same_time(soft_ends_ns[0], end_ns)) begin
+                fail($sformatf("drop sweep: packets did not end at %0.1f ns", end_ns));
+            end
+            if (data[15:0] + rest[15:0] != 1 || data[31:16] + rest[31:16] != 1) begin
+                fail($sformatf("drops %0d cycles from the accepting edge: read %h, then %h, expected one on each stream",
+                               offset, data, rest));
+            end
+            rx_outcome.push_back(int'(data[15:0]));
+            soft_outcome.push_back(int'(data[31:16]));
+        end
+        check_split(rx_outcome, first_offset, "rx drops", rx_drop_delay);
+        check_split(soft_outcome, first_offset, "soft drops", soft_drop_delay);
+    endtask
+
+    // three rx drops and two soft drops in consecutive cycles, the first
+    // counted from four cycles before the accepting edge to one after it
+    task automatic burst_sweep();
+        logic [31:0] data;
+        logic [31:0] rest;
+        logic [31:0] expected;
+        logic [1:0] response;
+        real accept_ns;
+        real end_ns;
+
+        for (int offset = -4; offset <= 1; offset++) begin
+            forget_ends();
+            accept_ns = accept_edge(12);
+            end_ns = accept_ns + (offset - rx_drop_delay) * period_ns;
+            fork
+                rx_drops_at(end_ns, 3);
+                soft_drops_at(end_ns + (rx_drop_delay - soft_drop_delay) * period_ns, 2);
+                read_at(DROPS, accept_ns, data, response, "burst sweep");
+            join
+            cycles(20);
+            read_register(DROPS, rest);
+            if (rx_ends_ns.size() != 3 || soft_ends_ns.size() != 2 || !same_time(rx_ends_ns[2] - rx_ends_ns[0], 2.0 * period_ns)) begin
+                fail($sformatf("burst sweep: %0d rx and %0d soft packets ended, not in consecutive cycles",
+                               rx_ends_ns.size(), soft_ends_ns.size()));
+            end
+            expected = drops_between(0.0, accept_ns);
+            if (data !== expected || rest !== 32'h0002_0003 - expected) begin
+                fail($sformatf("burst counted from %0d cycles around the accepting edge: read %h, then %h, expected %h, then %h",
+                               offset, data, rest, expected, 32'h0002_0003 - expected));
+            end
+        end
+    endtask
+
+    // reads as close as the master makes them, under a drop in every cycle
+    task automatic reads_in_flow();
+        logic [31:0] data;
+        logic [31:0] rest;
+        logic [31:0] expected;
+        logic [31:0] values [$];
+        real accepted [$];
+        real previous = 0.0;
+        int rx_total = 0;
+        int soft_total = 0;
+
+        forget_ends();
+        fork
+            rx_drops_at(next_axil_drive(4), 60);
+            soft_drops_at(next_axil_drive(4) + period_ns, 50);
+            begin
+                axil_cycles(2);
+                repeat (16) begin
+                    read_register(DROPS, data);
+                    values.push_back(data);
+                    accepted.push_back(axil.read_accepted_ns);
+                end
+            end
+        join
+        cycles(20);
+        read_register(DROPS, rest);
+        foreach (values[index]) begin
+            expected = drops_between(previous, accepted[index]);
+            if (values[index] !== expected) begin
+                fail($sformatf("read %0d in a flow of drops gave %h, expected %h", index, values[index], expected));
+            end
+            rx_total += int'(values[index][15:0]);
+            soft_total += int'(values[index][31:16]);
+            previous = accepted[index];
+        end
+        rx_total += int'(rest[15:0]);
+        soft_total += int'(rest[31:16]);
+        if (rx_total != 60 || soft_total != 50 || rest !== drops_between(previous, NEVER_NS)) begin
+            fail($sformatf("reads in a flow of drops add up to %0d rx and %0d soft drops, expected 60 and 50",
+                           rx_total, soft_total));
+        end
+        note($sformatf("reads in a flow of drops: %p, then %h", values, rest));
+    endtask
+
+    task automatic saturation();
+        logic [31:0] data;
+        logic [31:0] rest;
+        logic [1:0] response;
+        real start;
+        real accept_ns;
+        int full = 32'hFFFF + 5;
+
+        // both halves past saturation, then a few more drops
+        start = next_axil_drive(2);
+        fork
+            rx_drops_at(start, full);
+            soft_drops_at(start, full);
+        join
+        cycles(20);
+        expect_register(DROPS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "saturated drops");
+        fork
+            rx_drops_at(next_axil_drive(2), 3);
+            soft_drops_at(next_axil_drive(2), 2);
+        join
+        cycles(20);
+        expect_register(DROPS, 32'h0002_0003, 32'hFFFF_FFFF, "drops after a saturated read");
+        expect_register(DROPS, 32'h0, 32'hFFFF_FFFF, "drops read twice after saturation");
+
+        // the flow runs on across the read, which restarts the count from its accepting edge
+        forget_ends();
+        start = next_axil_drive(2);
+        fork
+            rx_drops_at(start, full + 60);
+            soft_drops_at(start, full + 60);
+            begin
+                while (rx_ends_ns.size() < full + 10) begin
+                    cycles(4);
+                end
+                accept_ns = accept_edge(6);
+                read_at(DROPS, accept_ns, data, response, "saturated flow");
+            end
+        join
+        cycles(20);
+        read_register(DROPS, rest);
+        if (data !== 32'hFFFF_FFFF || rest !== drops_between(accept_ns, NEVER_NS) || rest[15:0] < 16'd20) begin
+            fail($sformatf("read in a saturated flow gave %h, then %h, expected FFFFFFFF, then %h", data, rest,
+                           drops_between(accept_ns, NEVER_NS)));
+        end
+        note($sformatf("read in a saturated flow: FFFFFFFF, then %h counted from the accepting edge", rest));
+    endtask
+
+    // Discards are made at pairing. A soft packet of the slot after A stays
+    // at the head of its queue, so that every grid packet of slot A is the
+    // older one and is discarded. The other way round, a grid packet two
+    // slots after A waits while soft packets of A + 1 are discarded.
+    logic [1:0] slot_a;
+    int         grid_symbol;
+
+    task automatic channel_estimate(input logic [1:0] slot);
+        rx_source.user_forced = 1'b1;
+        rx_source.user_value = {slot, 4'd0, 1'b1, 1'b1};
+        rx_source.send_packets(0, 1);
+        rx_source.user_forced = 1'b0;
+        grid_symbol = 0;
+    endtask
+
+    // a grid or soft packet whose last beat transfers at end_ns, or at once when end_ns is 0
+    task automatic grid_packet(input logic [1:0] slot, input real end_ns = 0.0);
+        int first = rx_source.packet_first(1);
+        real start = $realtime;
+        if (grid_symbol == 14) begin
+            channel_estimate(slot);
+        end
+        rx_source.user_forced = 1'b1;
+        rx_source.user_value = {slot, 4'(grid_symbol), 1'b0, 1'b0};
+        rx_source.send(first, RX_BEATS - 1);
+        if (end_ns > 0.0) begin
+            if ($realtime > end_ns - 1.5 * period_ns) begin
+                fail($sformatf("grid packet late for its end at %0.1f ns, %0.1f cycles after its start", end_ns,
+                               ($realtime - start) / period_ns));
+            end else begin
+                #(end_ns - 1.5 * period_ns - $realtime);
+            end
+        end
+        rx_source.send(first + RX_BEATS - 1, 1);
+        rx_source.user_forced = 1'b0;
+        grid_symbol++;
+    endtask
+
+    task automatic soft_start_packet(input logic [1:0] slot, input real end_ns = 0.0);
+        soft_source.user_forced = 1'b1;
+        soft_source.user_value = {slot, 4'd0, 1'b1};
+        soft_source.send(0, SOFT_BEATS - 1);
+        if (end_ns > 0.0) begin
+            if ($realtime > end_ns - 1.5 * period_ns) begin
+                fail($sformatf("soft packet late for its end at %0.1f ns", end_ns));
+            end else begin
+                #(end_ns - 1.5 * period_ns - $realtime);
+            end
+        end
+        soft_source.send(SOFT_BEATS - 1, 1);
+        soft_source.user_forced = 1'b0;
+    endtask
+
+    task automatic discard_sweep(input bit on_soft, input int first_offset, input int last_offset,
+                                 output int delay);
+        logic [31:0] data;
+        logic [31:0] rest;
+        logic [1:0] response;
+        real accept_ns;
+        real end_ns;
+        int outcome [$];
+        string what = on_soft ? "soft discard sweep" : "grid discard sweep";
+
+        for (int offset = first_offset; offset <= last_offset; offset++) begin
+            if (!on_soft && grid_symbol == 14) begin
+                channel_estimate(slot_a);
+            end
+            forget_ends();
+            accept_ns = accept_edge(on_soft ? SOFT_BEATS / 2 + 20 : RX_BEATS / 2 + 20);
+            end_ns = accept_ns + offset * period_ns;
+            fork
+                if (on_soft) begin
+                    soft_start_packet(slot_a + 2'd1, end_ns);
+                end else begin
+                    grid_packet(slot_a, end_ns);
+                end
+                read_at(DISCARDS, accept_ns, data, response, what);
+            join
+            cycles(40);
+            read_register(DISCARDS, rest);
+            if (on_soft ? (soft_ends_ns.size() != 1 || !same_time(soft_ends_ns[0], end_ns))
+                     : (rx_ends_ns.size() != 1 || !same_time(rx_ends_ns[0], end_ns))) begin
+                fail($sformatf("%s: packet did not end at %0.1f ns", what, end_ns));
+            end
+            if (on_soft ? (data[15:0] !== 16'd0 || rest[15:0] !== 16'd0 || data[31:16] + rest[31:16] != 1)
+                     : (data[31:16] !== 16'd0 || rest[31:16] !== 16'd0 || data[15:0] + rest[15:0] != 1)) begin
+                fail($sformatf("%s: discard %0d cycles from the accepting edge: read %h, then %h", what, offset, data,
+                               rest));
+            end
+            outcome.push_back(int'(on_soft ? data[31:16] : data[15:0]));
+        end
+        check_split(outcome, first_offset, on_soft ? "soft discards" : "grid discards", delay);
+    endtask
+
+    task automatic soft_drops_now(int count);
+        soft_drops_at(next_axil_drive(1), count);
+    endtask
+
+    task automatic discards();
+        logic [31:0] data;
+        logic [11:0] other [$] = '{ID, CTRL, SIGMA2, THRESH, STATUS, IRQ_STATUS, IRQ_ENABLE, SYMBOLS, LAST,
+                                   12'h02C, 12'h03C, 12'h05C, 12'h09C, 12'h11C, 12'h21C,
+                                   12'h41C, 12'h420, 12'h7FC, 12'h81C, 12'h820};
+        logic [11:0] misaligned [$] = '{12'h01D, 12'h01E, 12'h01F, 12'h021, 12'h022, 12'h023};
+
+        pulse_core_reset(CORE_RESET_CYCLES);
+        cycles(8);
+        slot_a = rx_source.user_of(0)[7:6];
+
+        // grid packets of slot A against a soft packet of slot A + 1
+        channel_estimate(slot_a);
+        soft_start_packet(slot_a + 2'd1);
+        grid_packet(slot_a);
+        cycles(40);
+        expect_register(DISCARDS, 32'h0000_0001, 32'hFFFF_FFFF, "first grid discard");
+        discard_sweep(1'b0, -16, 4, grid_discard_delay);
+
+        // each register clears its own counters alone
+        fork
+            grid_packet(slot_a);
+            soft_drops_now(2);
+        join
+        cycles(40);
+        expect_register(DROPS, 32'h0002_0000, 32'hFFFF_FFFF, "DROPS read before DISCARDS");
+        expect_register(DISCARDS, 32'h0000_0001, 32'hFFFF_FFFF, "DISCARDS read after DROPS");
+        fork
+            grid_packet(slot_a);
+            soft_drops_now(1);
+        join
+        cycles(40);
+        expect_register(DISCARDS, 32'h0000_0001, 32'hFFFF_FFFF, "DISCARDS read before DROPS");
+        expect_register(DROPS, 32'h0001_0000, 32'hFFFF_FFFF, "DROPS read after DISCARDS");
+
+        // reads of other addresses and misaligned reads clear nothing
+        fork
+            begin
+                grid_packet(slot_a);
+                grid_packet(slot_a);
+            end
+            soft_drops_now(3);
+        join
+        cycles(40);
+        foreach (other[index]) begin
+            read_register(other[index], data);
+        end
+        foreach (misaligned[index]) begin
+            expect_read_error(misaligned[index], "misaligned counter read");
+        end
+        expect_register(DROPS, 32'h0003_0000, 32'hFFFF_FFFF, "DROPS after other reads");
+        expect_register(DISCARDS, 32'h0000_0002, 32'hFFFF_FFFF, "DISCARDS after other reads");
+
+        // soft packets of slot A + 1 against a grid packet of slot A + 2
+        channel_estimate(slot_a + 2'd2);
+        grid_packet(slot_a + 2'd2);
+        cycles(40);
+        expect_register(DISCARDS, 32'h0001_0000, 32'hFFFF_FFFF, "first soft discard");
+        discard_sweep(1'b1, -16, 4, soft_discard_delay);
+
+        pulse_core_reset(CORE_RESET_CYCLES);
+        cycles(8);
+        check_counters(0, 0, 0, 0, 0, "after the discard sweeps");
+    endtask
+
+    task automatic check_revision();
+        logic [127:0] captured;
+        if (id_value[7:0] !== 8'h02) begin
+            fail($sformatf("ID revision %h, expected 02", id_value[7:0]));
+        end
+        tap_reset_and_scan("IDCODE instruction");
+        jtag.to_idle();
+        jtag.scan_dr(32, '0, captured);
+        if (captured[31:0] !== 32'h2A57_0001 || captured[31:28] !== 4'd2) begin
+            fail($sformatf("IDCODE %h from Test-Logic-Reset, expected 2A570001", captured[31:0]));
+        end
+    endtask
+
+    task automatic test_clear_on_read();
+        load_slotpair();
+        check_revision();
+        drop_sweep();
+        burst_sweep();
+        reads_in_flow();
+        saturation();
+        discards();
+    endtask
+
+    // rst_n from before a counter read's acceptance to while its response waits for rready
+    task automatic core_reset_around_read();
+        logic [31:0] data;
+        logic [1:0] response;
+        bit done;
+        real accept_ns;
+        real fall_ns;
+        bit in_reset;
+        int outcome [$];
+
+        for (int offset = -8; offset <= 16; offset++) begin
+            fork
+                rx_drops_at(next_axil_drive(1), 3);
+                soft_drops_at(next_axil_drive(1), 2);
+            join
+            cycles(10);
+            accept_ns = accept_edge(8);
+            fall_ns = accept_ns + (offset + 0.3) * period_ns;
+            pulse_done = 1'b0;
+            fork
+                begin
+                    #(fall_ns - $realtime);
+                    rst_n = 1'b0;
+                    #(CORE_RESET_CYCLES * period_ns);
+                    rst_n = 1'b1;
+                    pulse_done = 1'b1;
+                end
+                begin
+                    #(accept_ns - 0.8 * period_ns - $realtime);
+                    axil.rready = 1'b0;
+                    #(20.0 * period_ns);
+                    axil.rready = 1'b1;
+                end
+                timed_read(DROPS, accept_ns - 1.8 * period_ns, data, response, done);
+            join
+            wait (pulse_done);
+
+            // accepted three cycles into the reset, the read finds the core in reset
+            in_reset = accept_ns >= fall_ns + 3.0 * period_ns;
+            if (!done || response !== OKAY || !same_time(axil.read_accepted_ns, accept_ns)) begin
+                fail($sformatf("DROPS read with rst_n at %0d cycles: done %b rresp %0d", offset, done, response));
+            end else if ((in_reset && data !== 32'h0) || (fall_ns > accept_ns && data !== 32'h0002_0003)
+                         || (data !== 32'h0 && data !== 32'h0002_0003)) begin
+                fail($sformatf("DROPS read with rst_n at %0d cycles gave %h", offset, data));
+            end
+            outcome.push_back(data == 32'h0 ? 0 : 1);
+            cycles(8);
+            check_counters(0, 0, 0, 0, 0, $sformatf("after rst_n at %0d cycles from a counter read", offset));
+        end
+        note($sformatf("DROPS read with rst_n from -8 cycles, 1 where it gave the counts: %p", outcome));
+    endtask
+
+    // rst_n rising in each cycle around a read, with drops offered all through
+    task automatic core_reset_release();
+        logic [31:0] data;
+        logic [31:0] rest;
+        logic [31:0] expected;
+        logic [1:0] response;
+        real accept_ns;
+        real rise_ns;
+
+        for (int offset = -10; offset <= 2; offset++) begin
+            forget_ends();
+            accept_ns = accept_edge(12);
+            rise_ns = accept_ns + (offset + 0.5) * period_ns;
+            fork
+                begin
+                    #(rise_ns - CORE_RESET_CYCLES * period_ns - $realtime);
+                    rst_n = 1'b0;
+                    #(CORE_RESET_CYCLES * period_ns);
+                    rst_n = 1'b1;
+                end
+                rx_drops_at(rise_ns - 2.0 * period_ns, 24);
+                soft_drops_at(rise_ns - 2.0 * period_ns, 16);
+                read_at(DROPS, accept_ns, data, response, "rst_n release");
+            join
+            cycles(20);
+            read_register(DROPS, rest);
+            expected = drops_between(0.0, accept_ns);
+            if (rx_ends_ns.size() != 24 || soft_ends_ns.size() != 16 || rx_ends_ns[0] < rise_ns
+                    || soft_ends_ns[0] < rise_ns) begin
+                fail($sformatf("rst_n release: %0d rx and %0d soft drops, expected 24 and 16 after the release",
+                               rx_ends_ns.size(), soft_ends_ns.size()));
+            end else if (data !== expected || rest !== 32'h0010_0018 - expected) begin
+                fail($sformatf("DROPS read with rst_n rising %0d cycles from it gave %h, then %h, expected %h, then %h",
+                               offset, data, rest, expected, 32'h0010_0018 - expected));
+            end
+        end
+    endtask
+
+    real axil_reset_rise_ns;
+
+    // a counter read in the first cycle that the slave takes after rst_axil_n,
+    // with drops before, during and after the reset
+    task automatic axil_reset_release();
+        logic [31:0] data;
+        logic [31:0] rest;
+        logic [31:0] expected;
+        real accept_ns;
+
+        for (int delay = 0; delay <= 3; delay++) begin
+            forget_ends();
+            fork
+                rx_drops_at(next_axil_drive(1), 2);
+                soft_drops_at(next_axil_drive(1), 1);
+            join
+            fork
+                rx_drops_at(next_axil_drive(2), 20);
+                soft_drops_at(next_axil_drive(3), 12);
+            join_none
+            pulse_axil_reset(AXIL_RESET_CYCLES);
+            axil_reset_rise_ns = $realtime;
+            if (delay > 0) begin
+                axil_cycles(delay);
+            end
+            read_register(DROPS, data);
+            accept_ns = axil.read_accepted_ns;
+            cycles(40);
+            read_register(DROPS, rest);
+            expected = drops_between(0.0, accept_ns);
+            if (rx_ends_ns.size() != 22 || soft_ends_ns.size() != 13) begin
+                fail($sformatf("rst_axil_n release: %0d rx and %0d soft drops, expected 22 and 13", rx_ends_ns.size(),
+                               soft_ends_ns.size()));
+            end else if (data !== expected || rest !== 32'h000D_0016 - expected) begin
+                fail($sformatf("DROPS read %0d cycles after rst_axil_n gave %h, then %h, expected %h, then %h", delay,
+                               data, rest, expected, 32'h000D_0016 - expected));
+            end
+            note($sformatf("DROPS read %0d cycles after rst_axil_n, accepted %0.1f ns after its rise: %h", delay,
+                           accept_ns - axil_reset_rise_ns, data));
+        end
+    endtask
+
+    // rst_axil_n around a counter read. An answered read carries the counts, a
+    // cancelled one loses them with its clear, and one never taken leaves them.
+    task automatic axil_reset_around_read();
+        logic [31:0] data;
+        logic [31:0] rest;
+        logic [1:0] response;
+        bit done;
+        real accept_ns;
+        real fall_ns;
+        bit accepted;
+        string outcome [$];
+
+        for (int offset = -3; offset <= 16; offset++) begin
+            fork
+                rx_drops_at(next_axil_drive(1), 3);
+                soft_drops_at(next_axil_drive(1), 2);
+            join
+            cycles(10);
+            accept_ns = accept_edge(8);
+            fall_ns = accept_ns + (offset + 0.5) * period_ns;
+            axil.read_accepted_ns = -1.0;
+            pulse_done = 1'b0;
+            fork
+                begin
+                    #(fall_ns - $realtime);
+                    rst_axil_n = 1'b0;
+                    axil.stop();
+                    #(AXIL_RESET_CYCLES * 2.0 * period_ns);
+                    rst_axil_n = 1'b1;
+                    axil.resume();
+                    pulse_done = 1'b1;
+                end
+                begin
+                    #(accept_ns - 0.8 * period_ns - $realtime);
+                    axil.rready = 1'b0;
+                    #(12.0 * period_ns);
+                    axil.rready = 1'b1;
+                end
+                timed_read(DROPS, accept_ns - 1.8 * period_ns, data, response, done);
+            join
+            wait (pulse_done);
+            accepted = same_time(axil.read_accepted_ns, accept_ns);
+            read_register(DROPS, rest);
+            if (done) begin
+                outcome.push_back("answered");
+                if (response !== OKAY || data !== 32'h0002_0003 || rest !== 32'h0) begin
+                    fail($sformatf("DROPS read with rst_axil_n at %0d cycles: rresp %0d rdata %h, then %h", offset,
+                                   response, data, rest));
+                end
+            end else if (accepted) begin
+                outcome.push_back("cancelled");
+                if (rest !== 32'h0) begin
+                    fail($sformatf("DROPS read cancelled by rst_axil_n at %0d cycles left %h", offset, rest));
+                end
+            end else begin
+                outcome.push_back("not taken");
+                if (rest !== 32'h0002_0003) begin
+                    fail($sformatf("DROPS read not taken before rst_axil_n at %0d cycles, then %h, expected 00020003",
+                                   offset, rest));
+                end
+            end
+        end
+        note($sformatf("DROPS read with rst_axil_n from -3 cycles: %p", outcome));
+    endtask
+
+    task automatic test_clear_resets();
+        load_slotpair();
+        drop_sweep();
+        core_reset_around_read();
+        core_reset_release();
+        axil_reset_release();
+        axil_reset_around_read();
+    endtask
--- a/tb/tests_streams.svh
+++ b/tb/tests_streams.svh
@@ -189,7 +189,7 @@
         wait_symbols(3, "slot A");
         wait_register(DROPS, 32'h1, 32'hFFFF_FFFF, 2000, "repeated grid packet");
         check_stats("stats_a.hex", "slot A");
-        check_counters(1, 0, 0, 0, 3, "slot A");
+        check_counters(0, 0, 0, 0, 3, "slot A");
 
         // slot B behind a channel estimate one beat short, carrying A's coefficients
         expect_eq("eq_b_cont.hex");
@@ -205,7 +205,7 @@
         wait_output(40000, "slot B");
         wait_symbols(6, "slot B");
         check_stats("stats_b_cont.hex", "slot B after A");
-        check_counters(2, 0, 1, 0, 6, "slot B after A");
+        check_counters(1, 0, 1, 0, 6, "slot B after A");
         check_last("stats_b_cont.hex", 2, "slot B after A");
         expect_register(STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, case_iterations()), 32'h3F, "slot B after A");
 
@@ -231,7 +231,7 @@
         wait_output(60000, "short slot A and B");
         wait_symbols(11, "short slot A and B");
         check_stats("stats_b_ident.hex", "slot B after a short slot");
-        check_counters(2, 0, 1, 1, 11, "slot B after a short slot");
+        check_counters(0, 0, 0, 1, 11, "slot B after a short slot");
 
         // rst_n while A's first symbol is output, with rx past A's start and soft not
         expect_eq("eq_a.hex");
