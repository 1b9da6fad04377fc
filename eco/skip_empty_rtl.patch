--- a/rtl/hoheria_tcc.sv
+++ b/rtl/hoheria_tcc.sv
@@ -115,6 +115,7 @@
   logic [QUADRANTS-1:1]       repeat_differ;
   logic [TIME_W-1:0]          window_low;
   logic [TIME_W-1:0]          window_high;
+  logic                       skip_empty;
 
   tcc_axil_slave u_axil_slave (
     .axi_clk       (axi_clk),
@@ -173,7 +174,8 @@
     .cfg_busy      (cfg_busy),
     .marker_differ (repeat_differ),
     .window_low    (window_low),
-    .window_high   (window_high)
+    .window_high   (window_high),
+    .skip_empty    (skip_empty)
   );
 
   // ==========================================================================
@@ -479,6 +481,7 @@
   tcc_formatter u_formatter (
     .core_clk    (core_clk),
     .rst_n       (core_rst_sync_n),
+    .skip_empty  (skip_empty),
     .frame_valid (frame_valid),
     .entry_valid (entry_valid),
     .entry_cell  (entry_cell),
--- a/rtl/tcc_formatter.sv
+++ b/rtl/tcc_formatter.sv
@@ -10,6 +10,8 @@
 ) (
   input  logic                            core_clk,
   input  logic                            rst_n,
+  // frame control
+  input  logic                            skip_empty,
   // ranked entries
   input  logic                            frame_valid,
   input  logic [ENTRIES-1:0]              entry_valid,
@@ -32,7 +34,6 @@
   // Entry 0 sits in the most significant field, so it is packed last.
   logic [COUNT_W-1:0]              count;
   logic [ENTRIES-1:0][ENTRY_W-1:0] field;
-  logic [FRAME_W-1:0]              frame;
 
   for (genvar k = 0; k < ENTRIES; k++) begin : gen_entry
     logic [FIELD_E_W-1:0] field_sum_e;
@@ -47,24 +48,36 @@
     assign field[ENTRIES-1-k] = entry_valid[k] ? {1'b1, entry_cell[k], field_sum_e, entry_time[k]} : '0;
   end
 
-  assign frame = {count, field};
-
   // ==========================================================================
   // Output register
   // ==========================================================================
 
+  // A skipped frame still steps COUNT. Only the COUNT bits take the send
+  // gate, because the ranking fills entry 0 first and the entries of a
+  // skipped frame are therefore already 0.
+  logic send;
+
+  assign send = frame_valid & (entry_valid[0] | ~skip_empty);
+
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       count     <= '0;
       ser_frame <= '0;
       ser_valid <= 1'b0;
     end else begin
-      ser_valid <= frame_valid;
+      ser_valid <= send;
+      if (frame_valid) begin
+        count <= count + 1'b1;
+      end
+      if (send) begin
+        ser_frame[FRAME_W-1:FRAME_W-COUNT_W] <= count;
+      end else begin
+        ser_frame[FRAME_W-1:FRAME_W-COUNT_W] <= '0;
+      end
       if (frame_valid) begin
-        count     <= count + 1'b1;
-        ser_frame <= frame;
+        ser_frame[FRAME_W-COUNT_W-1:0] <= field;
       end else begin
-        ser_frame <= '0;
+        ser_frame[FRAME_W-COUNT_W-1:0] <= '0;
       end
     end
   end
--- a/rtl/tcc_regfile.sv
+++ b/rtl/tcc_regfile.sv
@@ -33,7 +33,9 @@
   // status and window
   input  logic [QUADRANTS-1:1]       marker_differ,
   output logic [TIME_W-1:0]          window_low,
-  output logic [TIME_W-1:0]          window_high
+  output logic [TIME_W-1:0]          window_high,
+  // frame control
+  output logic                       skip_empty
 );
 
   localparam logic [1:0] CTRL   = 2'd0;
@@ -41,6 +43,8 @@
   localparam logic [1:0] WINDOW = 2'd2;
   localparam logic [1:0] INFO   = 2'd3;
 
+  localparam logic [3:0] REVISION = 4'd1;
+
   typedef enum logic [1:0] {
     IDLE,
     PARTITION,
@@ -103,11 +107,13 @@
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       run          <= 1'b0;
+      skip_empty   <= 1'b0;
       busy         <= '0;
       marker_error <= '0;
     end else begin
       if (ctrl_write) begin
-        run <= access_wdata[0];
+        run        <= access_wdata[0];
+        skip_empty <= access_wdata[1];
       end
       busy         <= cfg_busy;
       marker_error <= (marker_error & ~marker_clear) | marker_differ;
@@ -164,6 +170,7 @@
     case (local_index)
       CTRL: begin
         local_rdata[0] = run;
+        local_rdata[1] = skip_empty;
       end
       STATUS: begin
         local_rdata[0]                 = busy != '0;
@@ -174,9 +181,10 @@
         local_rdata[25:16] = window_high;
       end
       INFO: begin
-        local_rdata[3:0]  = 4'(LANES);
-        local_rdata[7:4]  = 4'(QUADRANTS);
-        local_rdata[15:8] = 8'(LATENCY);
+        local_rdata[3:0]   = 4'(LANES);
+        local_rdata[7:4]   = 4'(QUADRANTS);
+        local_rdata[15:8]  = 8'(LATENCY);
+        local_rdata[19:16] = REVISION;
       end
     endcase
   end
