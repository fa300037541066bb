--- a/rtl/lpm_control.sv
+++ b/rtl/lpm_control.sv
@@ -115,6 +115,11 @@
   logic [2:0] capture_pipe;
   logic [TAG_W-1:0] capture_tag;
   logic [PTR_W-1:0] capture_ptr;
+  logic capture_dropped;
+  logic [STAGES-1:0] severe_valid;
+  logic any_severe;
+  logic several_events;
+  logic take_event;
   logic [1:0] first_kind;
   logic [2:0] first_pipe;
   logic [TAG_W-1:0] first_tag;
@@ -221,7 +226,7 @@
       ADDR_ERR_NODE_PARITY: read_value = error_count[1];
       ADDR_ERR_ECC_CORRECTED: read_value = error_count[2];
       ADDR_ERR_ECC_UNCORRECTABLE: read_value = error_count[3];
-      ADDR_ERR_CAPTURE: read_value = {capture_valid, 1'b0, capture_kind, 1'b0, capture_pipe, 8'd0,
+      ADDR_ERR_CAPTURE: read_value = {capture_valid, capture_dropped, capture_kind, 1'b0, capture_pipe, 8'd0,
                                       capture_tag};
       ADDR_ERR_CAPTURE_PTR: read_value = {18'd0, capture_ptr};
       ADDR_UPDATE_REJECTED: read_value = rejected_count;
@@ -311,14 +316,19 @@
     .count (fence_count)
   );
 
-  // Capture the first error, lowest pipe first
+  // Pick the error to capture: root parity, node parity and uncorrectable errors before
+  // corrected ones, and the lowest pipe first among those
   always_comb begin
+    for (int pipe = 0; pipe < STAGES; pipe++) begin
+      severe_valid[pipe] = event_valid[pipe] && (event_kind[2*pipe +: 2] != 2'd2);
+    end
+    any_severe = severe_valid != '0;
     first_kind = '0;
     first_pipe = '0;
     first_tag = '0;
     first_ptr = '0;
     for (int pipe = STAGES - 1; pipe >= 0; pipe--) begin
-      if (event_valid[pipe]) begin
+      if (any_severe ? severe_valid[pipe] : event_valid[pipe]) begin
         first_kind = event_kind[2*pipe +: 2];
         first_pipe = 3'(pipe);
         first_tag = ret_data[pipe*RESULT_LINK_W +: TAG_W];
@@ -327,6 +337,11 @@
     end
   end
 
+  // An empty capture takes any error, and a held corrected error gives way to a more severe one
+  assign take_event = (event_valid != '0) && (!capture_valid || ((capture_kind == 2'd2) && any_severe));
+  assign several_events = (event_valid & (event_valid - 1'b1)) != '0;
+
+  // Capture the chosen error, and flag every error that the capture does not hold
   always_ff @(posedge clk) begin
     if (clear) begin
       capture_valid <= 1'b0;
@@ -334,12 +349,18 @@
       capture_pipe <= '0;
       capture_tag <= '0;
       capture_ptr <= '0;
-    end else if (!capture_valid && (event_valid != '0)) begin
-      capture_valid <= 1'b1;
-      capture_kind <= first_kind;
-      capture_pipe <= first_pipe;
-      capture_tag <= first_tag;
-      capture_ptr <= first_ptr;
+      capture_dropped <= 1'b0;
+    end else begin
+      if (take_event) begin
+        capture_valid <= 1'b1;
+        capture_kind <= first_kind;
+        capture_pipe <= first_pipe;
+        capture_tag <= first_tag;
+        capture_ptr <= first_ptr;
+      end
+      if (several_events || (capture_valid && (event_valid != '0))) begin
+        capture_dropped <= 1'b1;
+      end
     end
   end
 
