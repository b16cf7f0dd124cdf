--- a/rtl/fbe_pkg.sv
+++ b/rtl/fbe_pkg.sv
@@ -48,6 +48,6 @@
   localparam logic [9:0] REG_INCOMPLETE_ROWS = 10'h009;
   localparam logic [9:0] REG_DROPPED_BURSTS = 10'h00a;
   localparam logic [9:0] REG_FREE_NODES = 10'h00b;
-  localparam logic [31:0] ID_VALUE = 32'h4642_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4642_4502;
 
 endpackage
--- a/rtl/fbe_regs.sv
+++ b/rtl/fbe_regs.sv
@@ -71,6 +71,7 @@
   // STATUS
   logic        clear_busy;
   logic        status_idle;
+  logic        error_flag;                 // an error counter has counted
   logic [31:0] status_word;
 
   assign clear_busy = (clear_phase != CLEAR_IDLE);
@@ -83,6 +84,7 @@
     status_word[2] = slot_full || readout_busy;
     status_word[3] = burst_open;
     status_word[4] = clear_busy;
+    status_word[5] = error_flag;
     status_word[10:8] = 3'(LANES);
   end
 
@@ -158,6 +160,15 @@
     end
   end
 
+  // ERROR FLAG
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_flag <= 1'b0;
+    end else begin
+      error_flag <= !dp_clear && (error_flag || row_error_event || index_error_event || |incomplete_events || dropped_event);
+    end
+  end
+
   // READ DATA
   logic [31:0] read_value;
 
