--- a/tb/fbe_ref_model.sv
+++ b/tb/fbe_ref_model.sv
@@ -8,6 +8,8 @@
   localparam int GROUP_RUNS = 4;
   localparam int POOL_NODES = 2048;
 
+  localparam logic [31:0] ID_VALUE = 32'h4642_4502;
+
   localparam int STATE_LISTED = 0;         // also an empty row
   localparam int STATE_FULL = 1;
   localparam int STATE_INCOMPLETE = 2;
@@ -129,6 +131,8 @@
     int unsigned full_rows;
     int unsigned incomplete_rows;
     int unsigned dropped_bursts;
+    bit error_flag;                        // STATUS.ERROR, held through counter wraps
+    bit pool_short;                        // the pool ran short while unlimited_pool was set
     int free_nodes;
     int min_free_nodes;
     bit unlimited_pool;                    // lists only, for cases where the pool outcome is free
@@ -163,6 +167,8 @@
       full_rows = 0;
       incomplete_rows = 0;
       dropped_bursts = 0;
+      error_flag = 0;
+      pool_short = 0;
       free_nodes = POOL_NODES;
       min_free_nodes = POOL_NODES;
     endfunction
@@ -197,6 +203,7 @@
       open_dropped = (state[row] != STATE_LISTED);
       if (open_dropped) begin
         dropped_bursts++;
+        error_flag = 1;
         work.delete();
       end else begin
         work = rows[row];
@@ -219,9 +226,12 @@
         free_nodes += old_nodes;
       end else begin
         new_nodes = nodes_of(work.size());
+        if (new_nodes > free_nodes + old_nodes && unlimited_pool)
+          pool_short = 1;
         if (new_nodes > free_nodes + old_nodes && !unlimited_pool) begin
           state[open_row] = STATE_INCOMPLETE;
           incomplete_rows++;
+          error_flag = 1;
           rows[open_row].delete();
           free_nodes += old_nodes;
         end else begin
@@ -245,9 +255,11 @@
       beats++;
       if (open && row != open_row) begin
         row_errors++;
+        error_flag = 1;
         end_burst();
       end else if (open && index <= open_index) begin
         index_errors++;
+        error_flag = 1;
         end_burst();
       end
       if (!open)
