--- a/formal/mbist_result_capture.sv
+++ b/formal/mbist_result_capture.sv
@@ -208,9 +208,9 @@
 
     // capture of the result
     // A tck flop takes at an edge what its input held one step before. The
-    // result that the tap loads with its synchronized done high must have
-    // held for a step on either side of that, and must be the one that done
-    // last stood for, whatever the core reset did since.
+    // result that the tap loads with its held done high must have held for
+    // a step on either side of that, and must be the one that done last
+    // stood for, whatever the core reset did since.
     localparam logic [3:0] CAPTURE_DR = 4'd3;
     localparam logic [3:0] MBIST_RESULT = 4'b1010;
 
@@ -218,7 +218,7 @@
     logic         armed;
 
     assign result = {cycles, fail, fail_addr};
-    assign armed = tap.state == CAPTURE_DR && tap.instruction == MBIST_RESULT && tap.done_synced;
+    assign armed = tap.state == CAPTURE_DR && tap.instruction == MBIST_RESULT && tap.done_held;
 
     logic         tck_previous = 1'b0;
     logic         armed_previous = 1'b0;
