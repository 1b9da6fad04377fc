--- a/model/tcc_model.sv
+++ b/model/tcc_model.sv
@@ -24,6 +24,7 @@
   localparam int ENTRY_BITS     = 31;
   localparam int ENTRY_COUNT    = 4;
   localparam int FRAME_LATENCY  = 32;
+  localparam int REVISION       = 1;
   localparam int TIME_MAX       = 1023;
   localparam int SUM_FIELD_MAX  = 65535;
 
@@ -189,6 +190,8 @@
     return run && ((valid_q && marker_q) != (valid_0 && marker_0));
   endfunction
 
+  // COUNT steps for every crossing that reaches the output register, whether
+  // its frame is sent or skipped.
   function automatic logic [3:0] next_count(logic [3:0] count);
     return count + 1'b1;
   endfunction
@@ -226,6 +229,28 @@
   endfunction
 
   // ==========================================================================
+  // North output register
+  // ==========================================================================
+
+  // Entry 0 is filled first, so its VALID bit alone tells an empty frame.
+  function automatic logic frame_sent(frame_t frame, logic skip_empty);
+    return frame[123] || !skip_empty;
+  endfunction
+
+  // One crossing reaching the output register: the frame as sent, or all zero
+  // with valid at 0 when it is skipped
+  function automatic void output_register(inout logic [3:0] count, input frame_t frame, input logic skip_empty,
+                                          output logic valid, output frame_t sent);
+    valid = frame_sent(frame, skip_empty);
+    sent  = '0;
+    if (valid) begin
+      sent          = frame;
+      sent[127:124] = count;
+    end
+    count = next_count(count);
+  endfunction
+
+  // ==========================================================================
   // Crossing framing on quadrant 0
   // ==========================================================================
 
