`timescale 1ns / 1ps
// Unit testbench of the directory, readout walker, register file and register port.
module fbe_control_tb;
  import fbe_pkg::*;

  parameter int LANES = 4;
  localparam int TEST_ROWS = 16;
  localparam int TIMEOUT = 200000;

  // CLOCKS AND RESETS
  // The port clock runs slightly off 50 MHz, so its phase against the core
  // clock drifts through every value during the run.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic cfg_rst_n_pin = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  always #3.333 clk = ~clk;
  always #10.037 cfg_clk = ~cfg_clk;

  fbe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  fbe_reset_sync u_port_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (cfg_rst_n)
  );

  // UNIT SIGNALS
  logic                        cfg_req = 1'b0;
  logic                        cfg_we = 1'b0;
  logic [11:0]                 cfg_addr = '0;
  logic [31:0]                 cfg_wdata = '0;
  logic                        cfg_ack;
  logic [31:0]                 cfg_rdata;

  logic                        acc_valid;
  logic                        acc_we;
  logic [9:0]                  acc_addr;
  logic [31:0]                 acc_wdata;
  logic                        acc_done;
  logic [31:0]                 acc_rdata;

  logic                        cmd_valid;
  logic                        cmd_ready;
  logic [ROW_BITS-1:0]         cmd_row;
  logic                        copy_busy;
  logic                        readout_busy;
  logic                        dp_clear;
  logic                        close_cmd;
  logic                        accept_enable;

  logic                        burst_valid;
  logic                        burst_ready;
  logic [ROW_BITS-1:0]         burst_row;
  logic                        assign_valid;
  logic                        assign_ready;
  logic [2:0]                  assign_lane;
  logic                        assign_drop;
  logic [LANES-1:0]            start_valid;
  logic [LANES-1:0]            start_ready;
  logic [ROW_BITS-1:0]         start_row;
  logic [PTR_BITS-1:0]         start_head;
  logic [4:0]                  start_nodes;
  logic [LANES-1:0]            wb_valid;
  logic [LANES-1:0]            wb_ready;
  logic [LANES*ROW_BITS-1:0]   wb_row;
  logic [LANES*ENTRY_BITS-1:0] wb_entry;
  logic                        ro_valid;
  logic                        ro_ready;
  logic [ROW_BITS-1:0]         ro_row;
  logic [ENTRY_BITS-1:0]       ro_entry;
  logic                        ro_release;
  logic                        dir_idle;
  logic                        dir_sweep_busy;
  logic                        ev_dropped;

  logic                        walk_valid;
  logic                        walk_ready;
  logic [PTR_BITS-1:0]         walk_head;
  logic [4:0]                  walk_nodes;
  logic                        node_valid;
  logic [NODE_BITS-1:0]        node_data;
  logic [PTR_BITS-1:0]         node_ptr;
  logic                        rd_valid;
  logic                        rd_ready;
  logic [63:0]                 rd_data;

  logic                        ev_beat;
  logic                        ev_burst;
  logic [LANES-1:0]            ev_full_row;
  logic                        lanes_idle;

  // UNITS UNDER TEST
  fbe_cfg_port u_cfg_port (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .hold_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .clk       (clk),
    .rst_n     (rst_n),
    .acc_valid (acc_valid),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  fbe_regs #(.LANES(LANES)) u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_row        (cmd_row),
    .copy_busy      (copy_busy),
    .readout_busy   (readout_busy),
    .readout_request (ro_valid),
    .readout_row    (ro_row),
    .dp_clear       (dp_clear),
    .close_cmd      (close_cmd),
    .accept_enable  (accept_enable),
    .sweep_busy     (dir_sweep_busy),
    .unit_idle      (dir_idle && lanes_idle && !burst_valid),
    .burst_open     (1'b0),
    .burst_open_row ('0),
    .input_idle     (!burst_valid),
    .offer_idle     (1'b0),
    .free_count     (12'd1234),
    .ev_beat        (ev_beat),
    .ev_burst       (ev_burst),
    .ev_row_error   (1'b0),
    .ev_index_error (1'b0),
    .ev_full_row    (ev_full_row),
    .ev_incomplete  ('0),
    .ev_dropped     (ev_dropped)
  );

  fbe_directory #(.LANES(LANES)) u_directory (
    .clk            (clk),
    .rst_n          (rst_n),
    .dp_clear       (dp_clear),
    .burst_valid    (burst_valid),
    .burst_ready    (burst_ready),
    .burst_row      (burst_row),
    .assign_valid   (assign_valid),
    .assign_ready   (assign_ready),
    .assign_lane    (assign_lane),
    .assign_drop    (assign_drop),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_row      (start_row),
    .start_head     (start_head),
    .start_nodes    (start_nodes),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_row         (wb_row),
    .wb_entry       (wb_entry),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready),
    .ro_row         (ro_row),
    .ro_entry       (ro_entry),
    .ro_release     (ro_release),
    .dir_idle       (dir_idle),
    .dir_sweep_busy (dir_sweep_busy),
    .ev_dropped     (ev_dropped)
  );

  fbe_readout u_readout (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_row      (cmd_row),
    .copy_busy    (copy_busy),
    .readout_busy (readout_busy),
    .ro_valid     (ro_valid),
    .ro_ready     (ro_ready),
    .ro_row       (ro_row),
    .ro_entry     (ro_entry),
    .ro_release   (ro_release),
    .walk_valid   (walk_valid),
    .walk_ready   (walk_ready),
    .walk_head    (walk_head),
    .walk_nodes   (walk_nodes),
    .node_valid   (node_valid),
    .node_data    (node_data),
    .node_ptr     (node_ptr),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data)
  );

  // CHECK BOOKKEEPING
  string group_name = "startup";
  int    group_failures = 0;
  int    groups_passed = 0;
  int    groups_failed = 0;
  int    total_checks = 0;

  function automatic void check(input bit condition, input string message);
    total_checks++;
    if (!condition) begin
      group_failures++;
      if (group_failures <= 10) begin
        $display("%t ERROR [%s] %s", $realtime, group_name, message);
      end
    end
  endfunction

  task automatic begin_group(input string name);
    group_name = name;
    group_failures = 0;
  endtask

  task automatic end_group();
    if (group_failures == 0) begin
      groups_passed++;
      $display("PASS %s", group_name);
    end else begin
      groups_failed++;
      $display("FAIL %s (%0d failed checks)", group_name, group_failures);
    end
  endtask

  // REFERENCE STATE
  logic [ENTRY_BITS-1:0] ref_entry   [ROWS];
  logic [RUN_BITS-1:0]   ref_runs    [ROWS][LIST_RUNS];
  int                    ref_count   [ROWS];
  int                    forced_runs [ROWS];
  logic [NODE_BITS-1:0]  node_memory [NODES];

  task automatic reset_reference();
    for (int row = 0; row < ROWS; row++) begin
      ref_entry[row] = '0;
      ref_count[row] = 0;
      forced_runs[row] = -1;
    end
  endtask

  function automatic logic [4:0] entry_nodes(input logic [ENTRY_BITS-1:0] entry);
    if (entry[ENTRY_LISTED]) begin
      return {1'b0, entry[14:11]} + 5'd1;
    end
    return 5'd0;
  endfunction

  longint cycle = 0;
  longint sweep_end_cycle = 0;
  logic   sweep_before = 1'b0;

  // The cycle count moves with a nonblocking update, so every block reads
  // the same value at one edge.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sweep_before && !dir_sweep_busy) begin
      sweep_end_cycle = cycle;
    end
    sweep_before <= dir_sweep_busy;
  end

  // BURST SOURCE
  int pending_bursts[$];
  int taken_rows[$];
  int bursts_taken = 0;
  int bursts_since_clear = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      burst_row <= '0;
      pending_bursts.delete();
      taken_rows.delete();
      bursts_since_clear = 0;
    end else if (dp_clear) begin
      burst_valid <= 1'b0;
      pending_bursts.delete();
      taken_rows.delete();
      bursts_since_clear = 0;
    end else begin
      if (burst_valid && burst_ready) begin
        taken_rows.push_back(int'(burst_row));
        bursts_taken++;
        bursts_since_clear++;
      end
      if (!burst_valid || burst_ready) begin
        burst_valid <= 1'b0;
        if (pending_bursts.size() > 0 && accept_enable) begin
          burst_valid <= 1'b1;
          burst_row <= ROW_BITS'(pending_bursts.pop_front());
        end
      end
    end
  end

  assign ev_burst = burst_valid && burst_ready;
  assign ev_beat = 1'b0;

  // EXTRACTOR MODEL
  int assign_ready_percent = 80;
  int assignments = 0;
  int drops_seen = 0;

  always @(posedge clk) begin
    assign_ready <= ($urandom_range(99) < assign_ready_percent);
  end

  // CROSSBAR MODEL FOR THE WALKER
  int                  node_gap = 1;
  bit                  walk_busy;
  int                  walk_left;
  int                  walk_wait;
  logic [PTR_BITS-1:0] walk_pointer;

  assign walk_ready = !walk_busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || dp_clear) begin
      walk_busy <= 1'b0;
      node_valid <= 1'b0;
    end else begin
      node_valid <= 1'b0;
      if (walk_valid && walk_ready) begin
        walk_busy <= 1'b1;
        walk_pointer <= walk_head;
        walk_left <= int'(walk_nodes);
        walk_wait <= node_gap;
      end else if (walk_busy) begin
        if (walk_wait == 0) begin
          node_valid <= 1'b1;
          node_data <= node_memory[walk_pointer];
          node_ptr <= walk_pointer;
          walk_pointer <= node_memory[walk_pointer][NODE_NEXT_LSB +: PTR_BITS];
          walk_left <= walk_left - 1;
          walk_wait <= node_gap;
          if (walk_left == 1) begin
            walk_busy <= 1'b0;
          end
        end else begin
          walk_wait <= walk_wait - 1;
        end
      end
    end
  end

  // EXPECTED READOUTS
  typedef struct {
    int         row;
    logic [1:0] state;
    int         count;
  } expected_t;

  expected_t           expected_readouts[$];
  logic [RUN_BITS-1:0] expected_runs[$][$];
  int                  walker_row = -1;
  longint              grant_cycle = 0;
  longint              release_cycle = 0;

  // LANE MODEL
  // Each lane holds at most two rows and writes them back in order after a
  // random merge time. The new entry and its list are chosen at writeback.
  int                    lane_count     [LANES];
  int                    lane_row       [LANES][2];
  int                    lane_wait      [LANES][2];
  logic [RUN_BITS-1:0]   lane_runs      [LANES][LIST_RUNS];
  int                    lane_run_count [LANES];
  logic [LANES-1:0]      lane_wb_valid;
  logic [ROW_BITS-1:0]   lane_wb_row    [LANES];
  logic [ENTRY_BITS-1:0] lane_wb_entry  [LANES];
  bit                    hold_writebacks = 1'b0;
  int                    merge_time_max = 40;
  int                    full_permille = 3;
  int                    incomplete_permille = 2;
  int                    writebacks = 0;

  assign wb_valid = lane_wb_valid;

  always_comb begin
    lanes_idle = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_count[lane] != 0) begin
        lanes_idle = 1'b0;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_bus
    assign wb_row[lane*ROW_BITS +: ROW_BITS] = lane_wb_row[lane];
    assign wb_entry[lane*ENTRY_BITS +: ENTRY_BITS] = lane_wb_entry[lane];
  end

  function automatic bit lane_holds(input int row);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < lane_count[lane]; slot++) begin
        if (lane_row[lane][slot] == row) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic choose_list(input int lane, input int row);
    int choice;
    int runs;
    int position;
    choice = $urandom_range(999);
    runs = $urandom_range(32);
    if (forced_runs[row] >= 0) begin
      runs = forced_runs[row];
      choice = 1000;
      forced_runs[row] = -1;
    end
    lane_run_count[lane] = 0;
    if (choice < full_permille) begin
      lane_wb_entry[lane] <= {14'd0, STATE_FULL};
    end else if (choice < full_permille + incomplete_permille) begin
      lane_wb_entry[lane] <= {14'd0, STATE_INCOMPLETE};
    end else if (runs == 0) begin
      lane_wb_entry[lane] <= '0;
    end else begin
      position = $urandom_range(20);
      for (int run = 0; run < runs; run++) begin
        int start_column;
        int end_column;
        start_column = run * 120 + position + $urandom_range(40);
        end_column = start_column + $urandom_range(60);
        lane_runs[lane][run] = {COL_BITS'(start_column), COL_BITS'(end_column)};
      end
      lane_run_count[lane] = runs;
      lane_wb_entry[lane] <= {1'b1, 4'((runs + 1) / 2 - 1), PTR_BITS'(row * 16)};
    end
  endtask

  task automatic apply_writeback(input int lane, input int row);
    int nodes;
    ref_entry[row] = lane_wb_entry[lane];
    ref_count[row] = lane_run_count[lane];
    for (int run = 0; run < lane_run_count[lane]; run++) begin
      ref_runs[row][run] = lane_runs[lane][run];
    end
    nodes = (lane_run_count[lane] + 1) / 2;
    for (int node = 0; node < nodes; node++) begin
      logic [NODE_BITS-1:0] word;
      word = '0;
      word[NODE_RUN0_LSB +: RUN_BITS] = lane_runs[lane][2*node];
      if (2 * node + 1 < lane_run_count[lane]) begin
        word[NODE_RUN1_LSB +: RUN_BITS] = lane_runs[lane][2*node+1];
        word[NODE_RUN1_VALID] = 1'b1;
      end
      word[NODE_NEXT_LSB +: PTR_BITS] = PTR_BITS'(row * 16 + node + 1);
      node_memory[row * 16 + node] = word;
    end
  endtask

  // The lane model, the assignment checks and the walker grant checks share
  // one block, so that every check sees the hold state from before the edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || dp_clear) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_count[lane] = 0;
        lane_wb_valid[lane] <= 1'b0;
        start_ready[lane] <= 1'b0;
      end
      if (rst_n) begin
        check(!copy_busy && walker_row < 0, "clear pulse while the walker holds its row");
        check(!(ro_valid && ro_ready), "walker granted in the cycle of a clear");
      end else begin
        walker_row = -1;
      end
      reset_reference();
    end else begin
      // assignments
      if (assign_valid && assign_ready) begin
        int row;
        assignments++;
        check(taken_rows.size() > 0, "assignment without a burst");
        row = (taken_rows.size() > 0) ? taken_rows.pop_front() : 0;
        if (assign_drop) begin
          drops_seen++;
          check(start_valid == '0, "start with a dropped burst");
          check(!ref_entry[row][ENTRY_LISTED] && ref_entry[row][1:0] != STATE_EMPTY,
                $sformatf("row %0d dropped with entry %h", row, ref_entry[row]));
        end else begin
          check(start_valid == (LANES'(1) << assign_lane), "start_valid does not match assign_lane");
          check(int'(start_row) == row, $sformatf("burst order: start row %0d, expected %0d", start_row, row));
          check(!lane_holds(row), $sformatf("row %0d started while a lane holds it", row));
          check(walker_row != row, $sformatf("row %0d started while the walker holds it", row));
          check(start_nodes == entry_nodes(ref_entry[row]),
                $sformatf("row %0d start_nodes %0d, entry %h", row, start_nodes, ref_entry[row]));
          if (ref_entry[row][ENTRY_LISTED]) begin
            check(start_head == ref_entry[row][PTR_BITS-1:0], "start_head mismatch");
          end
        end
      end else begin
        check(start_valid == '0, "start_valid without an accepted assignment");
      end

      // walker grant and release
      if (ro_valid && ro_ready) begin
        expected_t           item;
        logic [RUN_BITS-1:0] runs[$];
        check(!lane_holds(int'(ro_row)), $sformatf("row %0d granted while a lane holds it", ro_row));
        check(ro_entry == ref_entry[ro_row],
              $sformatf("row %0d granted entry %h, expected %h", ro_row, ro_entry, ref_entry[ro_row]));
        runs.delete();
        item.row = int'(ro_row);
        item.state = ref_entry[ro_row][ENTRY_LISTED] ? STATE_EMPTY : ref_entry[ro_row][1:0];
        item.count = ref_entry[ro_row][ENTRY_LISTED] ? ref_count[ro_row] : 0;
        for (int run = 0; run < item.count; run++) begin
          runs.push_back(ref_runs[ro_row][run]);
        end
        expected_readouts.push_back(item);
        expected_runs.push_back(runs);
        walker_row = int'(ro_row);
        grant_cycle = cycle;
      end
      if (ro_release) begin
        check(walker_row >= 0, "release without a grant");
        walker_row = -1;
        release_cycle = cycle;
      end

      // lanes
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_wb_valid[lane] && wb_ready[lane]) begin
          check(lane_wb_row[lane] == ROW_BITS'(lane_row[lane][0]), "writeback row mismatch");
          check(walker_row != lane_row[lane][0], "writeback to a row the walker holds");
          apply_writeback(lane, lane_row[lane][0]);
          writebacks++;
          lane_row[lane][0] = lane_row[lane][1];
          lane_wait[lane][0] = lane_wait[lane][1];
          lane_count[lane]--;
          lane_wb_valid[lane] <= 1'b0;
        end else if (wb_ready[lane]) begin
          check(1'b0, "writeback ready without valid");
        end else if (lane_count[lane] > 0 && !lane_wb_valid[lane]) begin
          if (lane_wait[lane][0] > 0) begin
            lane_wait[lane][0]--;
          end else if (!hold_writebacks) begin
            choose_list(lane, lane_row[lane][0]);
            lane_wb_row[lane] <= ROW_BITS'(lane_row[lane][0]);
            lane_wb_valid[lane] <= 1'b1;
          end
        end
        if (start_valid[lane]) begin
          check(start_ready[lane], "start without start_ready");
          check(lane_count[lane] < 2, "start into a full lane");
          lane_row[lane][lane_count[lane]] = int'(start_row);
          lane_wait[lane][lane_count[lane]] = $urandom_range(merge_time_max, 3);
          lane_count[lane]++;
        end
        start_ready[lane] <= (lane_count[lane] < 2);
      end
    end
  end

  // READOUT STREAM CHECKS
  int                  rd_ready_percent = 60;
  int                  readouts_done = 0;
  int                  words_left = 0;
  int                  word_run = 0;
  int                  seen_empty = 0;
  int                  seen_full = 0;
  int                  seen_incomplete = 0;
  int                  seen_odd = 0;
  int                  seen_whole = 0;
  int                  stall_cycles = 0;
  logic [RUN_BITS-1:0] current_runs[$];
  expected_t           current;

  always @(posedge clk) begin
    rd_ready <= ($urandom_range(99) < rd_ready_percent);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_readouts.delete();
      expected_runs.delete();
      words_left = 0;
    end else begin
      if (walk_valid && walk_ready) begin
        check(walk_nodes == entry_nodes(ro_entry), "walk node count does not match the entry");
        check(walk_head == ro_entry[PTR_BITS-1:0], "walk head does not match the entry");
      end
      if (rd_valid && !rd_ready) begin
        stall_cycles++;
      end
      if (rd_valid && rd_ready) begin
        if (words_left == 0) begin
          check(expected_readouts.size() > 0, "readout word without a grant");
          if (expected_readouts.size() > 0) begin
            current = expected_readouts.pop_front();
            current_runs = expected_runs.pop_front();
          end
          check(rd_data[63:62] == WORD_HEADER, $sformatf("header tag %b", rd_data[63:62]));
          check(rd_data[41:32] == ROW_BITS'(current.row), "header row");
          check(rd_data[49:48] == current.state,
                $sformatf("row %0d header state %0d, expected %0d", current.row, rd_data[49:48], current.state));
          check(int'(rd_data[5:0]) == current.count,
                $sformatf("row %0d header count %0d, expected %0d", current.row, rd_data[5:0], current.count));
          check(rd_data[61] == (current.count == 0), "header last flag");
          check({rd_data[60:50], rd_data[47:42], rd_data[31:6]} == '0, "header unused bits");
          words_left = (current.count + 1) / 2;
          word_run = 0;
          if (current.state == STATE_FULL) begin
            seen_full++;
          end
          if (current.state == STATE_INCOMPLETE) begin
            seen_incomplete++;
          end
          if (current.state == STATE_EMPTY && current.count == 0) begin
            seen_empty++;
          end
          if (current.count % 2 == 1) begin
            seen_odd++;
          end
          if (current.count == LIST_RUNS) begin
            seen_whole++;
          end
          if (words_left == 0) begin
            readouts_done++;
          end
        end else begin
          bit second;
          second = (word_run + 1 < current.count);
          check(rd_data[63:62] == WORD_RUNS, "run word tag");
          check(rd_data[61] == (words_left == 1), "run word last flag");
          check(rd_data[23:0] == current_runs[word_run], $sformatf("row %0d run %0d reads %h, expected %h", current.row, word_run, rd_data[23:0], current_runs[word_run]));
          check(rd_data[48] == second, "second run valid flag");
          if (second) begin
            check(rd_data[47:24] == current_runs[word_run+1], $sformatf("row %0d run %0d", current.row, word_run + 1));
          end else begin
            check(rd_data[47:24] == '0, "unused second run not zero");
          end
          check(rd_data[60:49] == '0, "run word unused bits");
          word_run += 2;
          words_left--;
          if (words_left == 0) begin
            readouts_done++;
          end
        end
      end
    end
  end

  // CLEAR CHECKS
  // From the cycle after a clear write arrives until its sweep ends, no
  // beat may be accepted, and the clear pulse comes with the acknowledge.
  bit     clear_seen = 1'b0;
  bit     clear_sweeping = 1'b0;
  int     clear_pulses = 0;
  int     clear_without_done = 0;
  longint clear_cycle = 0;
  longint clear_arrival_cycle = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen = 1'b0;
      clear_sweeping = 1'b0;
    end else begin
      if (clear_seen) begin
        check(!accept_enable, "accept_enable high during a clear");
      end
      if (dp_clear) begin
        clear_pulses++;
        clear_cycle = cycle;
        if (!acc_done) begin
          clear_without_done++;
        end
        clear_sweeping = 1'b1;
      end else if (clear_sweeping && !dir_sweep_busy && cycle > clear_cycle + 2) begin
        clear_seen = 1'b0;
        clear_sweeping = 1'b0;
      end
      if (acc_valid && acc_we && acc_addr == REG_CONTROL && acc_wdata[0]) begin
        if (!clear_seen) begin
          clear_arrival_cycle = cycle;
        end
        clear_seen = 1'b1;
      end
      if (dir_sweep_busy) begin
        check(!burst_ready && wb_ready == '0 && !ro_ready, "directory serves during the sweep");
      end
      if (acc_done && acc_we && acc_addr == REG_READOUT) begin
        check(!readout_busy, "READOUT write acknowledged before the previous readout ended");
      end
    end
  end

  // EVENT SOURCE
  int full_events = 0;
  bit events_on = 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_full_row <= '0;
      full_events = 0;
    end else if (dp_clear) begin
      ev_full_row <= '0;
      full_events = 0;
    end else begin
      full_events += $countones(ev_full_row);
      ev_full_row <= '0;
      if (events_on && $urandom_range(99) < 5) begin
        ev_full_row <= LANES'($urandom_range(15));
      end
    end
  end

  // REGISTER PORT TASKS
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < TIMEOUT);
    check(cfg_ack, $sformatf("no acknowledge for address %h", address));
    read_data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack && waited < TIMEOUT);
    check(!cfg_ack, "acknowledge stays high");
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] read_data);
    cfg_access(1'b0, address, 32'd0, read_data);
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  function automatic logic [11:0] byte_address(input logic [9:0] word);
    return {word, 2'b00};
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sweep();
    int waited;
    waited = 0;
    while ((dir_sweep_busy || !rst_n) && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    check(!dir_sweep_busy, "sweep does not end");
  endtask

  task automatic wait_readouts(input int count);
    int waited;
    waited = 0;
    while (readouts_done < count && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    check(readouts_done >= count, $sformatf("readouts done %0d of %0d", readouts_done, count));
  endtask

  task automatic wait_walker(input int row);
    int waited;
    waited = 0;
    while (walker_row != row && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    check(walker_row == row, $sformatf("walker never holds row %0d", row));
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while ((pending_bursts.size() > 0 || burst_valid || !dir_idle || !lanes_idle || readout_busy || cmd_valid)
           && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    check(waited < TIMEOUT, "traffic does not drain");
  endtask

  task automatic make_list(input int row, input int runs);
    forced_runs[row] = runs;
    pending_bursts.push_back(row);
    wait_quiet();
  endtask

  task automatic random_bursts(input int count, input int spacing);
    for (int burst = 0; burst < count; burst++) begin
      pending_bursts.push_back($urandom_range(TEST_ROWS - 1));
      if (spacing > 0) begin
        wait_cycles($urandom_range(spacing));
      end
      while (pending_bursts.size() > 8) begin
        wait_cycles(1);
      end
    end
  endtask

  // TEST SEQUENCE
  logic [31:0] value;
  int          readouts_before;
  int          assignments_before;
  bit          ack_in_reset;
  int          coincidences;
  logic [31:0] idle_status;

  assign idle_status = {21'd0, 3'(LANES), 8'h02};

  initial begin
    reset_reference();
    for (int node = 0; node < NODES; node++) begin
      node_memory[node] = '0;
    end

    begin_group("reset_and_sweep");
    #50;
    rst_n_pin = 1'b1;
    cfg_rst_n_pin = 1'b1;
    @(posedge rst_n);
    check(dir_sweep_busy, "sweep not running after reset");
    check(!accept_enable, "accept_enable high during the sweep");
    cfg_read(byte_address(REG_STATUS), value);
    check(value[0] == 1'b1, "STATUS.SWEEP clear during the sweep");
    wait_sweep();
    wait_cycles(2);
    check(accept_enable, "accept_enable low after the sweep");
    end_group();

    begin_group("register_access");
    cfg_read(byte_address(REG_ID), value);
    check(value == ID_VALUE, $sformatf("ID reads %h", value));
    cfg_read(12'h003, value);
    check(value == ID_VALUE, "address bits 1:0 are not ignored");
    cfg_read(byte_address(REG_STATUS), value);
    check(value == idle_status, $sformatf("STATUS reads %h", value));
    cfg_read(byte_address(REG_FREE_NODES), value);
    check(value == 32'd1234, $sformatf("FREE_NODES reads %h", value));
    cfg_read(byte_address(REG_CONTROL), value);
    check(value == 32'd0, "CONTROL does not read 0");
    cfg_read(byte_address(REG_READOUT), value);
    check(value == 32'd0, "READOUT does not read 0");
    cfg_write(12'h100, 32'hdead_beef);
    cfg_read(12'h100, value);
    check(value == 32'd0, "unused address does not read 0");
    end_group();

    begin_group("directory_ordering_and_readout");
    readouts_before = readouts_done;
    fork
      random_bursts(3000, 6);
      begin
        for (int readout = 0; readout < 40; readout++) begin
          cfg_write(byte_address(REG_READOUT), 32'($urandom_range(TEST_ROWS - 1)));
        end
      end
    join
    wait_quiet();
    wait_readouts(readouts_before + 40);
    events_on = 1'b0;
    wait_cycles(4);
    check(assignments == bursts_taken, $sformatf("assignments %0d, bursts %0d", assignments, bursts_taken));
    check(taken_rows.size() == 0, "bursts left without assignment");
    cfg_read(byte_address(REG_BURSTS), value);
    check(value == 32'(bursts_since_clear), $sformatf("BURSTS reads %0d, expected %0d", value, bursts_since_clear));
    cfg_read(byte_address(REG_DROPPED_BURSTS), value);
    check(value == 32'(drops_seen), $sformatf("DROPPED_BURSTS reads %0d, expected %0d", value, drops_seen));
    check(drops_seen > 0, "no burst was dropped");
    cfg_read(byte_address(REG_FULL_ROWS), value);
    check(value == 32'(full_events), $sformatf("FULL_ROWS reads %0d, expected %0d", value, full_events));
    events_on = 1'b1;
    cfg_read(byte_address(REG_STATUS), value);
    check(value[1] == 1'b1, "STATUS.IDLE clear after the traffic");
    $display("  bursts %0d, writebacks %0d, drops %0d, readouts %0d, stalled words %0d",
             bursts_taken, writebacks, drops_seen, readouts_done, stall_cycles);
    end_group();

    begin_group("readout_ahead_of_waiting_burst");
    hold_writebacks = 1'b1;
    pending_bursts.push_back(40);
    wait_cycles(20);
    check(lane_holds(40), "row 40 not held");
    pending_bursts.push_back(40);
    wait_cycles(20);
    check(burst_valid && burst_row == 10'd40 && !burst_ready, "second burst to row 40 does not wait");
    cfg_read(byte_address(REG_STATUS), value);
    check(value[1] == 1'b0, "STATUS.IDLE set while a lane holds a row");
    readouts_before = readouts_done;
    cfg_write(byte_address(REG_READOUT), 32'd41);
    wait_readouts(readouts_before + 1);
    check(burst_valid && burst_row == 10'd40, "waiting burst moved before the readout");
    hold_writebacks = 1'b0;
    wait_quiet();
    end_group();

    begin_group("burst_waits_for_walker");
    make_list(30, 32);
    check(ref_entry[30] == {1'b1, 4'd15, PTR_BITS'(30 * 16)}, "row 30 not listed with 16 nodes");
    node_gap = 8;
    readouts_before = readouts_done;
    cfg_write(byte_address(REG_READOUT), 32'd30);
    wait_walker(30);
    forced_runs[30] = 5;
    pending_bursts.push_back(30);
    wait_cycles(40);
    check(walker_row == 30 && !lane_holds(30), "burst to row 30 started during the walker hold");
    wait_readouts(readouts_before + 1);
    wait_quiet();
    check(ref_count[30] == 5, "burst to row 30 not performed after the release");
    node_gap = 1;
    end_group();

    begin_group("readout_formats");
    make_list(20, 0);
    make_list(21, 1);
    make_list(22, 31);
    make_list(23, 32);
    full_permille = 1000;
    pending_bursts.push_back(24);
    wait_quiet();
    full_permille = 0;
    incomplete_permille = 1000;
    pending_bursts.push_back(25);
    wait_quiet();
    full_permille = 3;
    incomplete_permille = 2;
    rd_ready_percent = 30;
    seen_empty = 0;
    seen_full = 0;
    seen_incomplete = 0;
    seen_odd = 0;
    seen_whole = 0;
    stall_cycles = 0;
    readouts_before = readouts_done;
    for (int row = 20; row <= 26; row++) begin
      cfg_write(byte_address(REG_READOUT), 32'(row));
    end
    wait_readouts(readouts_before + 7);
    check(seen_empty == 2 && seen_full == 1 && seen_incomplete == 1, "header states not seen as written");
    check(seen_odd == 2 && seen_whole == 1, "odd or 32-run lists not seen as written");
    check(stall_cycles > 0, "rd_ready never stalled");
    rd_ready_percent = 60;
    end_group();

    begin_group("clear_during_copy");
    make_list(50, 32);
    node_gap = 12;
    readouts_before = readouts_done;
    clear_pulses = 0;
    clear_without_done = 0;
    cfg_write(byte_address(REG_READOUT), 32'd50);
    fork
      random_bursts(200, 2);
    join_none
    cfg_write(byte_address(REG_CONTROL), 32'd1);
    check(clear_pulses == 1, $sformatf("%0d clear pulses", clear_pulses));
    check(clear_without_done == 0, "clear pulse without acc_done");
    check(release_cycle > grant_cycle && clear_cycle > release_cycle, "clear did not wait for the copy");
    cfg_read(byte_address(REG_STATUS), value);
    check(value[4] == 1'b1 && value[0] == 1'b1, "STATUS does not show the clear and its sweep");
    wait fork;
    wait_readouts(readouts_before + 1);
    check(current.row == 50 && current.count == 32, "readout begun before the clear lost its list");
    wait_quiet();
    node_gap = 1;
    cfg_read(byte_address(REG_BURSTS), value);
    check(value == 32'(bursts_since_clear), $sformatf("BURSTS after the clear reads %0d, expected %0d", value, bursts_since_clear));
    readouts_before = readouts_done;
    cfg_write(byte_address(REG_READOUT), 32'd50);
    wait_readouts(readouts_before + 1);
    check(current.row == 50 && current.count == 0 && current.state == STATE_EMPTY, "row 50 not empty after the clear");
    end_group();

    // The clear must not slip in when the walker is granted in the first
    // cycle in which the clear waits, nor may the grant come with the clear
    // pulse, so the release of the held row is swept across those cycles.
    // The port clock phase drifts between attempts.
    begin_group("clear_meets_grant");
    coincidences = 0;
    for (int attempt = 0; attempt < 24; attempt++) begin
      make_list(60, 32);
      node_gap = 4;
      hold_writebacks = 1'b1;
      pending_bursts.push_back(60);
      wait_cycles(20);
      cfg_write(byte_address(REG_READOUT), 32'd60);
      readouts_before = readouts_done;
      fork
        cfg_write(byte_address(REG_CONTROL), 32'd1);
        begin
          while (!cfg_req) begin
            wait_cycles(1);
          end
          wait_cycles(attempt % 6);
          hold_writebacks = 1'b0;
        end
      join
      wait_readouts(readouts_before + 1);
      wait_sweep();
      wait_quiet();
      if (grant_cycle == clear_arrival_cycle + 1) begin
        coincidences++;
      end
    end
    node_gap = 1;
    check(coincidences > 0, "no grant met the first waiting cycle of a clear");
    end_group();

    begin_group("clear_waits_for_sweep");
    clear_pulses = 0;
    rst_n_pin = 1'b0;
    wait_cycles(4);
    rst_n_pin = 1'b1;
    cfg_write(byte_address(REG_CONTROL), 32'd1);
    check(clear_pulses == 1, "clear written during the sweep not performed");
    check(clear_cycle >= sweep_end_cycle, "clear performed before the sweep ended");
    wait_sweep();
    wait_cycles(4);
    check(accept_enable, "accept_enable low after the clear's sweep");
    end_group();

    begin_group("core_reset_with_access_in_flight");
    fork
      random_bursts(300, 2);
    join_none
    wait_cycles(100);
    rst_n_pin = 1'b0;
    ack_in_reset = 1'b0;
    fork
      cfg_read(byte_address(REG_ID), value);
      begin
        repeat (60) begin
          @(posedge cfg_clk);
          if (cfg_ack) begin
            ack_in_reset = 1'b1;
          end
        end
        rst_n_pin = 1'b1;
      end
    join
    check(!ack_in_reset, "cfg_ack rose while the core was in reset");
    check(value == ID_VALUE, $sformatf("access after the reset read %h", value));
    wait fork;
    wait_sweep();
    wait_quiet();
    end_group();

    begin_group("readout_first_after_reset_from_all_ones");
    rst_n_pin = 1'b0;
    wait_cycles(2);
    for (int word = 0; word < 256; word++) begin
      u_directory.g_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '1;
      u_directory.g_macro[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '1;
    end
    readouts_before = readouts_done;
    fork
      cfg_write(byte_address(REG_READOUT), 32'd1000);
      begin
        wait_cycles(8);
        rst_n_pin = 1'b1;
      end
    join
    wait_readouts(readouts_before + 1);
    check(current.row == 1000 && current.count == 0 && current.state == STATE_EMPTY, "row 1000 not empty after the sweep");
    check(grant_cycle > sweep_end_cycle && sweep_end_cycle > 0, "readout served before the sweep ended");
    end_group();

    begin_group("port_reset_in_traffic");
    assignments_before = assignments;
    fork
      random_bursts(400, 1);
    join_none
    wait_cycles(30);
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = byte_address(REG_ID);
    cfg_req = 1'b1;
    repeat (3) @(posedge cfg_clk);
    cfg_rst_n_pin = 1'b0;
    cfg_req = 1'b0;
    repeat (6) begin
      @(posedge cfg_clk);
      check(!cfg_ack, "cfg_ack high during the port reset");
    end
    check(assignments > assignments_before, "capture stopped during the port reset");
    cfg_rst_n_pin = 1'b1;
    cfg_read(byte_address(REG_ID), value);
    check(value == ID_VALUE, $sformatf("ID after the port reset reads %h", value));
    wait fork;
    wait_quiet();
    cfg_read(byte_address(REG_STATUS), value);
    check(value == idle_status, $sformatf("STATUS after the port reset reads %h", value));
    end_group();

    $display("control: %0d passed, %0d failed", groups_passed, groups_failed);
    $finish;
  end

endmodule
