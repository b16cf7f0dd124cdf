--- a/tb/fbe_tb.sv
+++ b/tb/fbe_tb.sv
@@ -17,13 +17,13 @@
   localparam logic [11:0] ADDR_INCOMPLETE_ROWS = 12'h024;
   localparam logic [11:0] ADDR_DROPPED_BURSTS = 12'h028;
   localparam logic [11:0] ADDR_FREE_NODES = 12'h02C;
-  localparam logic [31:0] ID_VALUE = 32'h4642_4501;
 
   localparam int STATUS_SWEEP = 0;
   localparam int STATUS_IDLE = 1;
   localparam int STATUS_READOUT_BUSY = 2;
   localparam int STATUS_BURST_OPEN = 3;
   localparam int STATUS_CLEAR_BUSY = 4;
+  localparam int STATUS_ERROR = 5;
 
   localparam int CONTROL_CLEAR = 1;
   localparam int CONTROL_CLOSE = 2;
@@ -558,8 +558,38 @@
     cfg_ack_seen = cfg_ack;
   end
 
+  // ERROR AT EVERY READ
+  // The model counts an error when the beat is taken, before the block does,
+  // so ERROR may read 1 only once the model has counted. Once ERROR or a
+  // nonzero error counter has been read, ERROR must read 1 until the next
+  // clear or reset.
+  bit error_seen;
+
+  initial error_seen = 0;
+
+  function automatic void check_read(logic [11:0] addr, logic [31:0] value);
+    case (addr & 12'hFFC)
+      ADDR_STATUS: begin
+        if (value[7:6] != 0)
+          fail($sformatf("STATUS 0x%08h has bit 6 or 7 set", value));
+        if (value[STATUS_ERROR] && !model.error_flag && !model.pool_short)
+          fail($sformatf("STATUS 0x%08h has ERROR set with no error counted", value));
+        else if (!value[STATUS_ERROR] && error_seen)
+          fail($sformatf("STATUS 0x%08h has ERROR clear, though an error was seen since the last clear or reset", value));
+        else if (value[STATUS_ERROR])
+          error_seen = 1;
+      end
+      ADDR_ROW_ERRORS, ADDR_INDEX_ERRORS, ADDR_INCOMPLETE_ROWS, ADDR_DROPPED_BURSTS: begin
+        if (value != 0)
+          error_seen = 1;
+      end
+      default: ;
+    endcase
+  endfunction
+
   function automatic void on_clear_ack();
     model.clear();
+    error_seen = 0;
     idle_mark = model.seq;
     no_accept_until = cycle + 200;
     no_accept_reason = "after the CLEAR acknowledge (sweep)";
@@ -655,6 +685,8 @@
         return;
       end
       rdata = cfg_rdata;
+      if (!we)
+        check_read(addr, rdata);
       cfg_ack_cycle = cycle;
       cfg_ack_rise = $realtime - 2.0 * CFG_HALF_NS;
       if (action == ACT_CLEAR)
@@ -723,7 +755,7 @@
     function automatic void check_idle_status(logic [31:0] status);
       if (status[STATUS_SWEEP] || status[STATUS_BURST_OPEN] || status[STATUS_CLEAR_BUSY])
         fail($sformatf("STATUS 0x%08h has IDLE with SWEEP, BURST_OPEN or CLEAR_BUSY set", status));
-      if (status[7:5] != 0 || status[31:11] != 0)
+      if (status[7:6] != 0 || status[31:11] != 0)
         fail($sformatf("STATUS 0x%08h has unused bits set", status));
       if (lanes > 0 && int'(status[10:8]) != lanes)
         fail($sformatf("STATUS.LANES changed from %0d to %0d", lanes, status[10:8]));
@@ -797,6 +829,7 @@
       scan_en = 1'b0;
       scan_in = '0;
       reset_acted = 0;
+      error_seen = 0;
       repeat (4) @(posedge cfg_clk);
       repeat (2) @(posedge clk);
       reset_acted = 1;
@@ -1428,6 +1461,7 @@
       rst_n = 1'b0;
       rst_asserted_at = $realtime;
       model.clear();
+      error_seen = 0;
       idle_mark = model.seq;
       for (int k = readouts.size() - 1; k >= 0; k--)
         if (readouts[k].acked)
@@ -1999,6 +2033,244 @@
       check_rows(rows, "second run, second step");
     endtask
 
+    // ERROR FLAG
+    // ERROR against the model and the error counters, read at IDLE
+    task automatic check_error(string where);
+      logic [31:0] status;
+      logic [31:0] counts[4];
+      reg_read(ADDR_STATUS, status);
+      reg_read(ADDR_ROW_ERRORS, counts[0]);
+      reg_read(ADDR_INDEX_ERRORS, counts[1]);
+      reg_read(ADDR_INCOMPLETE_ROWS, counts[2]);
+      reg_read(ADDR_DROPPED_BURSTS, counts[3]);
+      check_equal({where, ": STATUS.ERROR"}, status[STATUS_ERROR], model.error_flag);
+      check_equal({where, ": STATUS.ERROR against the error counters"}, status[STATUS_ERROR],
+                  (counts[0] | counts[1] | counts[2] | counts[3]) != 0);
+    endtask
+
+    // A STATUS read raised at once, as after a reset or a CLEAR
+    task automatic status_at_once(string where, output logic [31:0] status);
+      bit ok;
+      cfg_access(1'b0, ADDR_STATUS, '0, status, ok, ACT_NONE, 1'b1);
+      if (!ok)
+        fail({where, ": STATUS read cut off"});
+    endtask
+
+    // STATUS and the error's counter read in turn until the counter has
+    // counted. ERROR must not read 1 while the counter still reads 0.
+    task automatic watch_rise(string where, logic [11:0] counter);
+      logic [31:0] status;
+      logic [31:0] count;
+      int polls = 0;
+      forever begin
+        reg_read(ADDR_STATUS, status);
+        reg_read(counter, count);
+        if (count != 0)
+          break;
+        if (status[STATUS_ERROR])
+          fail($sformatf("%s: STATUS 0x%08h has ERROR set before the counter at 0x%03h counted", where, status, counter));
+        polls++;
+        if (polls > 200) begin
+          fail($sformatf("%s: the counter at 0x%03h never counted", where, counter));
+          return;
+        end
+      end
+    endtask
+
+    // The case must give one kind of error and no other (0 row, 1 index, 2 incomplete, 3 dropped).
+    function automatic void check_alone(string where, int kind);
+      int unsigned counts[4];
+      counts = '{model.row_errors, model.index_errors, model.incomplete_rows, model.dropped_bursts};
+      foreach (counts[k])
+        if ((counts[k] != 0) != (k == kind))
+          fail($sformatf("%s: the case gave %0d row, %0d index, %0d incomplete and %0d dropped errors", where,
+                         counts[0], counts[1], counts[2], counts[3]));
+    endfunction
+
+    task automatic error_start(string where);
+      clear_bitmap();
+      settle(where);
+      check_error(where);
+    endtask
+
+    // Clean bursts already queued, readouts and counter reads keep ERROR set.
+    task automatic error_kept(string where, int rows[$]);
+      settle({where, ", clean bursts"});
+      check_error({where, ", clean bursts"});
+      check_rows(rows, {where, ", readouts"});
+      check_counters({where, ", counter reads"});
+      check_error({where, ", after reads"});
+    endtask
+
+    task automatic error_cleared(string where);
+      logic [31:0] status;
+      clear_bitmap();
+      status_at_once({where, ", at once after CLEAR"}, status);
+      check_equal({where, ", at once after CLEAR: STATUS.ERROR"}, status[STATUS_ERROR], 0);
+      settle({where, ", after CLEAR"});
+      check_error({where, ", after CLEAR"});
+    endtask
+
+    function automatic void push_clean_bursts(int rows[$]);
+      int windows[$] = '{1, 8, 30};
+      foreach (rows[k])
+        push_slot_burst(rows[k], windows, k);
+    endfunction
+
+    task automatic error_row_alone();
+      int rows[$] = '{510, 511, 512, 513};
+      error_start("row error alone, start");
+      push_beat(500, 3, bits(1, 5), 0);
+      push_beat(501, 4, bits(7, 9), 1);
+      watch_rise("row error alone", ADDR_ROW_ERRORS);
+      settle("row error alone");
+      check_alone("row error alone", 0);
+      check_error("row error alone");
+      push_clean_bursts(rows);
+      error_kept("row error alone", rows);
+      error_cleared("row error alone");
+    endtask
+
+    task automatic error_index_alone();
+      int rows[$] = '{521, 522, 523, 524};
+      error_start("index error alone, start");
+      push_beat(520, 6, bits(1, 5), 0);
+      push_beat(520, 2, bits(7, 9), 1);
+      watch_rise("index error alone", ADDR_INDEX_ERRORS);
+      settle("index error alone");
+      check_alone("index error alone", 1);
+      check_error("index error alone");
+      push_clean_bursts(rows);
+      error_kept("index error alone", rows);
+      error_cleared("index error alone");
+    endtask
+
+    // 128 lists of 32 runs take every node, and the next list makes its row
+    // incomplete. The last lists go one at a time, so that the row is known.
+    task automatic error_incomplete_alone();
+      int rows[$] = '{0, 1, 2, 127};
+      model.unlimited_pool = 0;
+      error_start("incomplete row alone, start");
+      for (int row = 0; row < 128; row++) begin
+        push_beat(row, 0, alternating(0, 32), 1);
+        if (row >= 120)
+          wait_idle("one list at a time");
+      end
+      push_beat(128, 0, alternating(0, 32), 1);
+      watch_rise("incomplete row alone", ADDR_INCOMPLETE_ROWS);
+      settle("incomplete row alone");
+      check_alone("incomplete row alone", 2);
+      check_error("incomplete row alone");
+
+      // with the pool empty, clean bursts repeat stored runs or carry none
+      foreach (rows[k])
+        push_beat(rows[k], 0, alternating(0, 32), 1);
+      push_beat(200, 7, '0, 1);
+      rows.push_back(128);
+      rows.push_back(200);
+      error_kept("incomplete row alone", rows);
+      error_cleared("incomplete row alone");
+    endtask
+
+    // A full-row fail alone leaves ERROR clear, and the burst that it drops sets it.
+    task automatic error_dropped_alone();
+      int rows[$] = '{531, 532, 533, 534};
+      error_start("dropped burst alone, start");
+      push_beat(530, 2, alternating(0, 64), 1);
+      settle("full row before the dropped burst");
+      check_equal("FULL_ROWS before the dropped burst", model.full_rows, 1);
+      check_error("full row before the dropped burst");
+      push_beat(530, 5, bits(3, 9), 1);
+      watch_rise("dropped burst alone", ADDR_DROPPED_BURSTS);
+      settle("dropped burst alone");
+      check_alone("dropped burst alone", 3);
+      check_error("dropped burst alone");
+      push_clean_bursts(rows);
+      error_kept("dropped burst alone", rows);
+      error_cleared("dropped burst alone");
+    endtask
+
+    // rst_n in mid-traffic clears ERROR. A STATUS read in the first cycle
+    // after the release finds the sweep running and every other bit clear.
+    task automatic error_across_rst();
+      logic [31:0] status;
+      push_beat(700, 3, bits(1, 2), 0);
+      push_beat(700, 3, bits(5, 6), 1);
+      settle("index error before rst_n");
+      check_error("index error before rst_n");
+      push_random_slot_bursts(200, 0, 64, 10, 1);
+      wait_cycles(600);
+      if (beat_queue.size() == 0)
+        fail("the traffic had ended before rst_n");
+      reset_core(20);
+      status_at_once("STATUS in the first cycle after rst_n", status);
+      check_equal("STATUS in the first cycle after rst_n", status, (lanes << 8) | (1 << STATUS_SWEEP));
+      settle("after rst_n with ERROR set");
+      check_error("after rst_n with ERROR set");
+    endtask
+
+    // cfg_rst_n in mid-traffic leaves ERROR set, seen by a STATUS read in the first cycle after the release.
+    task automatic error_across_cfg_rst();
+      logic [31:0] status;
+      push_beat(800, 2, bits(1, 3), 0);
+      push_beat(801, 2, bits(1, 3), 1);
+      settle("row error before cfg_rst_n");
+      check_error("row error before cfg_rst_n");
+      push_random_slot_bursts(100, 0, 64, 8, 1);
+      wait_cycles(300);
+      if (beat_queue.size() == 0)
+        fail("the traffic had ended before cfg_rst_n");
+      reset_cfg_port(5);
+      status_at_once("STATUS in the first cycle after cfg_rst_n", status);
+      check_equal("STATUS in the first cycle after cfg_rst_n: ERROR", status[STATUS_ERROR], 1);
+      check_equal("STATUS in the first cycle after cfg_rst_n: LANES", status[10:8], lanes);
+      settle("after cfg_rst_n with ERROR set");
+      check_error("after cfg_rst_n with ERROR set");
+    endtask
+
+    // ERROR AGAINST A CLEAR
+    // Every beat of the stream breaks the burst before it, by its row or by
+    // its index, so that an error counts every few cycles while a CLEAR takes
+    // effect. At each step the stream starts one clk cycle later against
+    // cfg_clk, which moves the clear across the error counts until one meets
+    // it. The beats left at the acknowledge are withdrawn, so that none is
+    // taken after the sweep. ERROR must then read 0, as every counter does.
+    task automatic error_clear_meet();
+      logic [31:0] status;
+      longint start;
+      error_start("error against a CLEAR, start");
+      for (int offset = 0; offset < 9; offset++) begin
+        string where = $sformatf("error against a CLEAR, offset %0d", offset);
+        @(negedge cfg_clk);
+        wait_cycles(offset);
+        start = accepted_total;
+        for (int k = 0; k < 12; k++) begin
+          push_beat(900 + k % 2, 4, bits(k, k + 2), 0);
+          push_beat(900 + k % 2, 2, bits(k + 8, k + 9), 0);
+        end
+        clear_bitmap();
+        flush_input();
+        // the first beat opens a burst and every later one gives an error
+        if (accepted_total - start < 3)
+          fail($sformatf("%s: only %0d beats were taken before the CLEAR", where, accepted_total - start));
+        if (model.error_flag)
+          fail({where, ": the model kept an error across the CLEAR"});
+        status_at_once({where, ", at once after CLEAR"}, status);
+        check_equal({where, ", at once after CLEAR: STATUS.ERROR"}, status[STATUS_ERROR], 0);
+        settle(where);
+        check_error(where);
+      end
+    endtask
+
+    task automatic test_error_kinds();
+      init();
+      error_row_alone();
+      error_index_alone();
+      error_incomplete_alone();
+      error_dropped_alone();
+      error_clear_meet();
+    endtask
+
   endclass
 
   // MAIN
@@ -2038,21 +2310,48 @@
     $display("note: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
     runner = new();
     case (test_name)
-      "workload": runner.test_workload();
+      "workload": begin
+        runner.test_workload();
+        runner.check_error("workload end");
+      end
       "short_burst": runner.test_short_burst();
-      "overflow": runner.test_overflow();
+      "overflow": begin
+        runner.test_overflow();
+        runner.error_dropped_alone();
+      end
       "readout": begin
         runner.test_readout();
         runner.second_run_rows();
       end
-      "clear": runner.test_clear();
-      "framing": runner.test_framing();
-      "rst": runner.test_rst();
-      "cfg_rst": runner.test_cfg_rst();
-      "pool": runner.test_pool();
+      "clear": begin
+        runner.test_clear();
+        runner.error_clear_meet();
+      end
+      "framing": begin
+        runner.test_framing();
+        runner.error_row_alone();
+        runner.error_index_alone();
+      end
+      "rst": begin
+        runner.test_rst();
+        runner.error_across_rst();
+      end
+      "cfg_rst": begin
+        runner.test_cfg_rst();
+        runner.error_across_cfg_rst();
+      end
+      "pool": begin
+        runner.test_pool();
+        runner.error_incomplete_alone();
+      end
       "elastic": runner.test_elastic();
       "random": runner.test_random();
       "second_run": runner.test_second_run();
+      "error_kinds": runner.test_error_kinds();
+      "error_clear_meet": begin
+        runner.init();
+        runner.error_clear_meet();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("note: %0d beats accepted, %0d readouts checked, %0d cycles", accepted_total, readouts_done, cycle);
