--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_READOUT = 12'h00C;
   localparam logic [11:0] ADDR_BEATS = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h4642_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4642_4502;
   localparam int STATUS_IDLE = 1;
   localparam int STATUS_READOUT_BUSY = 2;
 
@@ -251,6 +251,9 @@
     cfg_access(1'b0, ADDR_ID, '0, data);
     if (data !== ID_VALUE)
       fail($sformatf("ID reads %h", data));
+    cfg_access(1'b0, ADDR_STATUS, '0, data);
+    if (data[5] !== 1'b0)
+      fail($sformatf("STATUS reads %h, ERROR not 0 after the power-up reset", data));
     wait_sweep();
 
     // Traffic with a readout streaming, then rst_n alone. A beat is offered in every cycle, so one waits in the
