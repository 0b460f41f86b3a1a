--- a/rtl/gypsum_pnt.sv
+++ b/rtl/gypsum_pnt.sv
@@ -60,9 +60,7 @@
 
     // clocks and resets
     logic core_rst_n;
-    logic core_held_n;
     logic axil_rst_n;
-    logic axil_held_n;
     logic clk_axil_tree;
     logic tck_tree;
 
@@ -70,8 +68,7 @@
         .clk       (clk),
         .rst_in_n  (rst_n),
         .test_mode (test_mode),
-        .rst_out_n  (core_rst_n),
-        .rst_held_n (core_held_n)
+        .rst_out_n (core_rst_n)
     );
 
     clock_mux axil_clock_mux (
@@ -85,8 +82,7 @@
         .clk       (clk_axil_tree),
         .rst_in_n  (rst_axil_n),
         .test_mode (test_mode),
-        .rst_out_n  (axil_rst_n),
-        .rst_held_n (axil_held_n)
+        .rst_out_n (axil_rst_n)
     );
 
     clock_mux tck_clock_mux (
@@ -130,11 +126,11 @@
     assign rx_tready = rx_ready && core_rst_n && !mbist_hold;
     assign soft_tready = soft_ready && core_rst_n && !mbist_hold;
 
-    // Every valid is masked by the domain's reset and by its synchronizer's
-    // last stage, which clears at once on the pin. The registers behind a
-    // valid hold random values from power up until an edge in reset.
+    // Every valid is masked by the domain's registered reset, so that it
+    // falls at a clock edge. From power up until that reset has acted the
+    // registers behind a valid hold random values.
     logic eq_valid;
-    assign eq_tvalid = eq_valid && core_rst_n && core_held_n;
+    assign eq_tvalid = eq_valid && core_rst_n;
 
     ingress ingress (
         .clk           (clk),
@@ -440,8 +436,8 @@
     logic axil_bvalid_regs;
     logic axil_rvalid_regs;
 
-    assign axil_bvalid = axil_bvalid_regs && axil_held_n;
-    assign axil_rvalid = axil_rvalid_regs && axil_held_n;
+    assign axil_bvalid = axil_bvalid_regs && axil_rst_n;
+    assign axil_rvalid = axil_rvalid_regs && axil_rst_n;
 
     axil_regs #(
         .CMUL_UNITS (CMUL_UNITS)
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -109,8 +109,9 @@
 
     // sequencer
     // A core reset clears done but leaves cycles alone, and the collars keep
-    // their results too. The tap sees done fall up to two tck edges late, and
-    // a result cleared at the same clk edge could be captured as it changes.
+    // their results too. The tap sees done fall four or five tck edges late,
+    // and a result cleared at the same clk edge could be captured as it
+    // changes.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             state <= IDLE;
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -2,8 +2,7 @@
     input  logic clk,
     input  logic rst_in_n,
     input  logic test_mode,
-    output logic rst_out_n,
-    output logic rst_held_n
+    output logic rst_out_n
 );
 
     logic stage1;
@@ -19,10 +18,6 @@
         end
     end
 
-    // The last stage clears at once on the pin, so it can hold outputs off
-    // from power up, before the first edge reaches rst_out_n.
-    assign rst_held_n = stage2;
-
     // Test mode samples the pin in the clock domain so that scan controls
     // the reset, which makes rst_in_n both an async clear and a data input.
     /* verilator lint_off SYNCASYNCNET */
--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -112,14 +112,32 @@
         .q   (busy_synced)
     );
 
+    // done and busy change at one clk edge at the end of a test and at a
+    // start after one, and the two synchronizers can take that change one
+    // tck edge apart. The pair is taken only when two samples in a row
+    // agree, so that a capture never mixes the states before and after.
+    logic done_sampled;
+    logic busy_sampled;
+    logic done_held;
+    logic busy_held;
+
+    always_ff @(posedge tck) begin
+        done_sampled <= done_synced;
+        busy_sampled <= busy_synced;
+        if (done_synced == done_sampled && busy_synced == busy_sampled) begin
+            done_held <= done_synced;
+            busy_held <= busy_synced;
+        end
+    end
+
     // mbist_cycles, mbist_fail and mbist_fail_addr are held while done is
     // high, so they are sampled without a synchronizer
     logic [116:0] result;
 
     always_comb begin
         result = '0;
-        result[1] = busy_synced;
-        if (done_synced) begin
+        result[1] = busy_held;
+        if (done_held) begin
             result[0] = 1'b1;
             result[17:2] = mbist_cycles;
             for (int m = 0; m < 11; m++) begin
