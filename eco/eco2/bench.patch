--- a/tb/axil_master.sv
+++ b/tb/axil_master.sv
@@ -1,5 +1,6 @@
 module axil_master (
     input  logic        clk_axil,
+    input  logic        axil_reset_pin_n,
     output logic [11:0] awaddr,
     output logic        awvalid,
     input  logic        awready,
@@ -45,9 +46,24 @@
         wdata = '0;
         wstrb = '0;
         wvalid = 1'b0;
-        bready = 1'b1;
+        bready = 1'b0;
         araddr = '0;
         arvalid = 1'b0;
+        rready = 1'b0;
+    end
+
+    // From power up the slave's outputs mean nothing until its reset has
+    // acted, at the third clk_axil edge with the pin low, so no response is
+    // taken before that edge.
+    int reset_edges;
+
+    initial begin
+        while (reset_edges < RESET_EDGES) begin
+            @(posedge clk_axil);
+            reset_edges = axil_reset_pin_n ? 0 : reset_edges + 1;
+        end
+        #(drive_ns());
+        bready = 1'b1;
         rready = 1'b1;
     end
 
--- a/tb/gypsum_pnt_tb.sv
+++ b/tb/gypsum_pnt_tb.sv
@@ -127,24 +127,25 @@
     );
 
     axil_master axil (
-        .clk_axil (clk_axil),
-        .awaddr   (axil_awaddr),
-        .awvalid  (axil_awvalid),
-        .awready  (axil_awready),
-        .wdata    (axil_wdata),
-        .wstrb    (axil_wstrb),
-        .wvalid   (axil_wvalid),
-        .wready   (axil_wready),
-        .bresp    (axil_bresp),
-        .bvalid   (axil_bvalid),
-        .bready   (axil_bready),
-        .araddr   (axil_araddr),
-        .arvalid  (axil_arvalid),
-        .arready  (axil_arready),
-        .rdata    (axil_rdata),
-        .rresp    (axil_rresp),
-        .rvalid   (axil_rvalid),
-        .rready   (axil_rready)
+        .clk_axil         (clk_axil),
+        .axil_reset_pin_n (rst_axil_n),
+        .awaddr           (axil_awaddr),
+        .awvalid          (axil_awvalid),
+        .awready          (axil_awready),
+        .wdata            (axil_wdata),
+        .wstrb            (axil_wstrb),
+        .wvalid           (axil_wvalid),
+        .wready           (axil_wready),
+        .bresp            (axil_bresp),
+        .bvalid           (axil_bvalid),
+        .bready           (axil_bready),
+        .araddr           (axil_araddr),
+        .arvalid          (axil_arvalid),
+        .arready          (axil_arready),
+        .rdata            (axil_rdata),
+        .rresp            (axil_rresp),
+        .rvalid           (axil_rvalid),
+        .rready           (axil_rready)
     );
 
     jtag_master jtag (
@@ -581,7 +582,7 @@
         case (test_name)
             "workload":      watchdog_cycles = 160000;
             "restart":       watchdog_cycles = 160000;
-            "reset_length":  watchdog_cycles = 160000;
+            "reset_length":  watchdog_cycles = 200000;
             "registers":     watchdog_cycles = 100000;
             "tap_mbist":     watchdog_cycles = 100000;
             "clear_on_read": watchdog_cycles = 300000;
@@ -603,7 +604,11 @@
             "zeros":         test_zeros();
             "sigma0":        test_sigma0();
             "restart":       test_restart();
-            "reset_length":  test_reset_length();
+            "reset_length":  begin
+                test_reset_length();
+                test_reset_edges();
+            end
+            "reset_edges":   test_reset_edges();
             "reset_axil":    test_reset_axil();
             "tap_mbist":     test_tap_mbist();
             "mbist_fault":   test_mbist_fault();
--- a/tb/stream_sink.sv
+++ b/tb/stream_sink.sv
@@ -35,6 +35,12 @@
     bit waiting;
     bit reset_seen;
 
+    // From power up the block's outputs mean nothing until its reset has
+    // acted, at the third clk edge with the pin low, so tready stays low and
+    // nothing is checked before that edge.
+    int reset_edges;
+    bit started;
+
     initial begin
         tready = 1'b0;
     end
@@ -106,6 +112,13 @@
         logic [BEAT_WIDTH-1:0] beat;
         forever begin
             @(posedge clk);
+            if (!started) begin
+                reset_edges = core_reset_pin_n ? 0 : reset_edges + 1;
+                started = reset_edges >= RESET_EDGES;
+                if (!started) begin
+                    continue;
+                end
+            end
             #(drive_ns());
 
             if (hold_low) begin
--- a/tb/tests_resets.svh
+++ b/tb/tests_resets.svh
@@ -507,3 +507,189 @@
         check_stats("stats.hex", "slot after the sweeps");
         check_counters(0, 0, 8, 0, 2, "slot after eight grid discards");
     endtask
+
+    // Output changes of each domain, recorded while a reset pin falls between
+    // edges. scan_out is left out because in a netlist it shows the last flop
+    // of a chain, and that flop may be clocked by tck.
+    bit  watch_outputs;
+    real core_changes_ns [$];
+    real axil_changes_ns [$];
+
+    always @(rx_tready or soft_tready or eq_tdata or eq_tuser or eq_tlast or eq_tvalid) begin
+        if (watch_outputs) begin
+            core_changes_ns.push_back($realtime);
+        end
+    end
+
+    always @(axil_awready or axil_wready or axil_bresp or axil_bvalid or axil_arready or axil_rdata or axil_rresp
+             or axil_rvalid or axil_irq) begin
+        if (watch_outputs) begin
+            axil_changes_ns.push_back($realtime);
+        end
+    end
+
+    real valid_fell_ns;
+
+    always @(negedge eq_tvalid or negedge axil_bvalid or negedge axil_rvalid) begin
+        if (watch_outputs) begin
+            valid_fell_ns = $realtime;
+        end
+    end
+
+    // no output change before the first edge after the fall, and later ones only at edges
+    function automatic void check_changes(string what, real fall_ns, real edges_ns [RESET_EDGES], real changes_ns [$]);
+        bit at_edge;
+        note($sformatf("%s: the valid fell %0.3f ns after the pin, the next edge came at %0.3f ns", what,
+                       valid_fell_ns - fall_ns, edges_ns[0] - fall_ns));
+        foreach (changes_ns[index]) begin
+            at_edge = 1'b0;
+            foreach (edges_ns[edge_index]) begin
+                at_edge |= changes_ns[index] > edges_ns[edge_index] - 0.001
+                           && changes_ns[index] < edges_ns[edge_index] + 0.001;
+            end
+            if (changes_ns[index] < edges_ns[0] - 0.001) begin
+                fail($sformatf("%s: an output changed %0.3f ns after the pin fell, %0.3f ns before the next edge",
+                               what, changes_ns[index] - fall_ns, edges_ns[0] - changes_ns[index]));
+            end else if (!at_edge) begin
+                fail($sformatf("%s: an output changed between edges, %0.3f ns after the pin fell",
+                               what, changes_ns[index] - fall_ns));
+            end
+        end
+    endfunction
+
+    // rst_n between clk edges while eq_tvalid waits on eq_tready
+    task automatic core_reset_between_edges(real offset_ns);
+        string what = $sformatf("rst_n %0.0f ps after a clk edge", offset_ns * 1000.0);
+        real   fall_ns;
+        real   edges_ns [RESET_EDGES];
+
+        eq_sink.restart();
+        eq_sink.hold_low = 1'b1;
+        start_case_streams();
+        for (int count = 0; count < 20000 && !eq_tvalid; count++) begin
+            cycles(1);
+        end
+        if (!eq_tvalid) begin
+            fail($sformatf("%s: no eq beat offered", what));
+        end
+
+        @(posedge clk);
+        #(offset_ns);
+        if (!eq_tvalid || eq_tready) begin
+            fail($sformatf("%s: eq_tvalid %b eq_tready %b at the fall, expected a stalled beat", what, eq_tvalid,
+                           eq_tready));
+        end
+        core_changes_ns.delete();
+        valid_fell_ns = 0.0;
+        watch_outputs = 1'b1;
+        rst_n = 1'b0;
+        fall_ns = $realtime;
+        fork
+            stop_streams();
+        join_none
+        foreach (edges_ns[index]) begin
+            @(posedge clk);
+            edges_ns[index] = $realtime;
+        end
+        #(0.5 * period_ns);
+        watch_outputs = 1'b0;
+        check_changes(what, fall_ns, edges_ns, core_changes_ns);
+        if (eq_tvalid || rx_tready || soft_tready) begin
+            fail($sformatf("%s: eq_tvalid %b rx_tready %b soft_tready %b after the third edge", what, eq_tvalid,
+                           rx_tready, soft_tready));
+        end
+
+        #(fall_ns + CORE_RESET_CYCLES * period_ns - $realtime);
+        rst_n = 1'b1;
+        eq_sink.hold_low = 1'b0;
+        cycles(4);
+    endtask
+
+    // an AXI4-Lite request whose response is held by its ready, ended by rst_axil_n
+    bit held_request_busy;
+
+    task automatic held_request(bit on_write, string what);
+        logic [31:0] data;
+        logic [1:0] response;
+        bit done;
+        held_request_busy = 1'b1;
+        if (on_write) begin
+            axil.write(IRQ_ENABLE, 32'h5, 4'hF, response, done);
+        end else begin
+            axil.read(ID, data, response, done);
+        end
+        if (done) begin
+            fail($sformatf("%s: the held response was taken", what));
+        end
+        held_request_busy = 1'b0;
+    endtask
+
+    // rst_axil_n between clk_axil edges while axil_bvalid or axil_rvalid waits on its ready
+    task automatic axil_reset_between_edges(bit on_write, real offset_ns);
+        string what = $sformatf("rst_axil_n %0.0f ps after a clk_axil edge with %s held", offset_ns * 1000.0,
+                                on_write ? "axil_bvalid" : "axil_rvalid");
+        real   fall_ns;
+        real   edges_ns [RESET_EDGES];
+
+        axil.bready = !on_write;
+        axil.rready = on_write;
+        fork
+            held_request(on_write, what);
+        join_none
+        for (int count = 0; count < 20 && !(on_write ? axil_bvalid : axil_rvalid); count++) begin
+            axil_cycles(1);
+        end
+
+        @(posedge clk_axil);
+        #(offset_ns);
+        if (on_write ? !axil_bvalid || axil_bready : !axil_rvalid || axil_rready) begin
+            fail($sformatf("%s: bvalid %b bready %b rvalid %b rready %b at the fall, expected a held response", what,
+                           axil_bvalid, axil_bready, axil_rvalid, axil_rready));
+        end
+        axil_changes_ns.delete();
+        valid_fell_ns = 0.0;
+        watch_outputs = 1'b1;
+        rst_axil_n = 1'b0;
+        fall_ns = $realtime;
+        axil.stop();
+        foreach (edges_ns[index]) begin
+            @(posedge clk_axil);
+            edges_ns[index] = $realtime;
+        end
+        #(period_ns);
+        watch_outputs = 1'b0;
+        check_changes(what, fall_ns, edges_ns, axil_changes_ns);
+        if (axil_bvalid || axil_rvalid || axil_awready || axil_wready || axil_arready) begin
+            fail($sformatf("%s: bvalid %b rvalid %b awready %b wready %b arready %b after the third edge", what,
+                           axil_bvalid, axil_rvalid, axil_awready, axil_wready, axil_arready));
+        end
+
+        #(fall_ns + AXIL_RESET_CYCLES * 2.0 * period_ns - $realtime);
+        rst_axil_n = 1'b1;
+        axil.resume();
+        wait (!held_request_busy);
+        axil.bready = 1'b1;
+        axil.rready = 1'b1;
+        axil_cycles(2);
+    endtask
+
+    task automatic test_reset_edges();
+        for (int offset = 1; offset <= 19; offset += 2) begin
+            axil_reset_between_edges(1'b0, 0.1 * offset * period_ns);
+            axil_reset_between_edges(1'b1, 0.1 * offset * period_ns);
+        end
+        expect_axil_reset_values("after the rst_axil_n sweep");
+
+        load_plain_case("sigma0");
+        configure_case();
+        for (int offset = 1; offset <= 9; offset++) begin
+            core_reset_between_edges(0.1 * offset * period_ns);
+        end
+
+        eq_sink.restart();
+        expect_eq("eq.hex");
+        start_case_streams();
+        wait_output(20000, "slot after the rst_n sweep");
+        wait_symbols(2, "slot after the rst_n sweep");
+        check_stats("stats.hex", "slot after the rst_n sweep");
+    endtask
