--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -27,6 +27,8 @@
     output logic [15:0] cfg_sigma2,
     output logic [31:0] cfg_thresh,
     output logic        cfg_coef_reset,
+    output logic        clear_drops,
+    output logic        clear_discards,
 
     input  logic        core_rst_n,
     input  logic        coef_reset_ack,
@@ -69,7 +71,7 @@
     localparam logic [8:0] OFFSET_SYMBOLS = 9'h009;
     localparam logic [8:0] OFFSET_LAST = 9'h00A;
 
-    localparam logic [31:0] ID_VALUE = {16'h504E, 4'h0, 4'(CMUL_UNITS), 8'h01};
+    localparam logic [31:0] ID_VALUE = {16'h504E, 4'h0, 4'(CMUL_UNITS), 8'h02};
 
     logic [1:0]  ctrl_iter;
     logic        coef_reset;
@@ -249,6 +251,24 @@
     assign read_accept = axil_arvalid && axil_arready;
     assign read_aligned = axil_araddr[1:0] == 2'b00;
 
+    // clear on read
+    // Each pulse lasts one clk_axil cycle, two core cycles, and the core acts
+    // on its first. Reads cannot be accepted in two clk_axil cycles in a row,
+    // so pulses never merge.
+    logic read_counters;
+
+    assign read_counters = read_accept && read_aligned && !axil_araddr[11] && core_rst_n;
+
+    always_ff @(posedge clk_axil) begin
+        if (!rst_axil_n) begin
+            clear_drops <= 1'b0;
+            clear_discards <= 1'b0;
+        end else begin
+            clear_drops <= read_counters && read_offset == OFFSET_DROPS;
+            clear_discards <= read_counters && read_offset == OFFSET_DISCARDS;
+        end
+    end
+
     always_ff @(posedge clk_axil) begin
         if (!rst_axil_n) begin
             read_valid <= 1'b0;
--- a/rtl/gypsum_pnt.sv
+++ b/rtl/gypsum_pnt.sv
@@ -282,6 +282,8 @@
     logic [15:0]  cnt_soft_discard;
     logic [31:0]  cnt_symbols;
     logic [9:0]   last_info;
+    logic         clear_drops;
+    logic         clear_discards;
     logic         stats_wr;
     logic [5:0]   stats_wr_word;
     logic [255:0] stats_wr_data;
@@ -332,6 +334,8 @@
         .cfg_thresh       (cfg_thresh),
         .cfg_coef_reset   (cfg_coef_reset),
         .coef_reset_ack   (coef_reset_ack),
+        .clear_drops      (clear_drops),
+        .clear_discards   (clear_discards),
         .ev_symbol_done   (ev_symbol_done),
         .ev_flagged       (ev_flagged),
         .ev_drop          (ev_drop),
@@ -466,6 +470,8 @@
         .cfg_sigma2       (cfg_sigma2),
         .cfg_thresh       (cfg_thresh),
         .cfg_coef_reset   (cfg_coef_reset),
+        .clear_drops      (clear_drops),
+        .clear_discards   (clear_discards),
         .core_rst_n       (core_rst_n),
         .coef_reset_ack   (coef_reset_ack),
         .ev_symbol_done   (ev_symbol_done),
--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -37,7 +37,7 @@
     localparam logic [3:0]  IDCODE = 4'b0001;
     localparam logic [3:0]  MBIST_CTRL = 4'b1000;
     localparam logic [3:0]  MBIST_RESULT = 4'b1010;
-    localparam logic [31:0] IDCODE_VALUE = 32'h1A570001;
+    localparam logic [31:0] IDCODE_VALUE = 32'h2A570001;
 
     logic [3:0] state;
     logic [3:0] next_state;
--- a/rtl/tracker_seq.sv
+++ b/rtl/tracker_seq.sv
@@ -48,6 +48,8 @@
     input  logic [31:0]  cfg_thresh,
     input  logic         cfg_coef_reset,
     output logic         coef_reset_ack,
+    input  logic         clear_drops,
+    input  logic         clear_discards,
 
     output logic         ev_symbol_done,
     output logic         ev_flagged,
@@ -287,6 +289,30 @@
     end
 
     // drop and discard counters
+    // A read samples the counters at the clk_axil edge that accepts it, and
+    // the clear reaches the core one cycle later. The event counted at the
+    // accepting edge is therefore carried into the cleared count.
+    logic       clear_drops_seen;
+    logic       clear_discards_seen;
+    logic       take_drops;
+    logic       take_discards;
+    logic [3:0] counted;
+
+    assign take_drops = clear_drops && !clear_drops_seen;
+    assign take_discards = clear_discards && !clear_discards_seen;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            clear_drops_seen <= 1'b0;
+            clear_discards_seen <= 1'b0;
+            counted <= 4'd0;
+        end else begin
+            clear_drops_seen <= clear_drops;
+            clear_discards_seen <= clear_discards;
+            counted <= {soft_discard, grid_discard, soft_drop, rx_drop};
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             cnt_rx_drop <= 16'd0;
@@ -294,17 +320,27 @@
             cnt_grid_discard <= 16'd0;
             cnt_soft_discard <= 16'd0;
         end else begin
-            if (rx_drop && cnt_rx_drop != 16'hFFFF) begin
-                cnt_rx_drop <= cnt_rx_drop + 16'd1;
-            end
-            if (soft_drop && cnt_soft_drop != 16'hFFFF) begin
-                cnt_soft_drop <= cnt_soft_drop + 16'd1;
-            end
-            if (grid_discard && cnt_grid_discard != 16'hFFFF) begin
-                cnt_grid_discard <= cnt_grid_discard + 16'd1;
+            if (take_drops) begin
+                cnt_rx_drop <= 16'(counted[0]) + 16'(rx_drop);
+                cnt_soft_drop <= 16'(counted[1]) + 16'(soft_drop);
+            end else begin
+                if (rx_drop && cnt_rx_drop != 16'hFFFF) begin
+                    cnt_rx_drop <= cnt_rx_drop + 16'd1;
+                end
+                if (soft_drop && cnt_soft_drop != 16'hFFFF) begin
+                    cnt_soft_drop <= cnt_soft_drop + 16'd1;
+                end
             end
-            if (soft_discard && cnt_soft_discard != 16'hFFFF) begin
-                cnt_soft_discard <= cnt_soft_discard + 16'd1;
+            if (take_discards) begin
+                cnt_grid_discard <= 16'(counted[2]) + 16'(grid_discard);
+                cnt_soft_discard <= 16'(counted[3]) + 16'(soft_discard);
+            end else begin
+                if (grid_discard && cnt_grid_discard != 16'hFFFF) begin
+                    cnt_grid_discard <= cnt_grid_discard + 16'd1;
+                end
+                if (soft_discard && cnt_soft_discard != 16'hFFFF) begin
+                    cnt_soft_discard <= cnt_soft_discard + 16'd1;
+                end
             end
         end
     end
