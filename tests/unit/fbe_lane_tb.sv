// Unit testbench of one merge lane against a behavioural union model, with stub crossbar, free list and directory.
`timescale 1ns / 1ps

module fbe_lane_tb;
  import fbe_pkg::*;

  localparam int TB_ROWS = 8;
  localparam int POOL = 44;
  localparam int LANE_OWNER = 1000;

  // RUN LIST MODEL
  class run_list;
    int first[$];
    int last[$];

    function void add(int s, int e);
      int keep_first[$];
      int keep_last[$];
      int ns;
      int ne;
      bit placed;
      ns = s;
      ne = e;
      placed = 0;
      for (int i = 0; i < first.size(); i++) begin
        if (last[i] + 1 < ns) begin
          keep_first.push_back(first[i]);
          keep_last.push_back(last[i]);
        end
        else if (first[i] > ne + 1) begin
          if (!placed) begin
            keep_first.push_back(ns);
            keep_last.push_back(ne);
            placed = 1;
          end
          keep_first.push_back(first[i]);
          keep_last.push_back(last[i]);
        end
        else begin
          if (first[i] < ns) ns = first[i];
          if (last[i] > ne) ne = last[i];
        end
      end
      if (!placed) begin
        keep_first.push_back(ns);
        keep_last.push_back(ne);
      end
      first = keep_first;
      last = keep_last;
    endfunction

    function void copy_from(run_list other);
      first = other.first;
      last = other.last;
    endfunction

    function int size();
      return first.size();
    endfunction
  endclass

  // A burst as the directory and extractor present it, with its expected outcome.
  class burst;
    int seq;
    int row;
    int head;
    int nodes;
    bit walked;
    bit refused_empty;
    int outcome_state;       // -1 listed or empty, else STATE_FULL
    run_list outcome;
  endclass

  typedef struct {
    int seq;
    int count;
    logic [95:0] runs;
    bit last;
  } step_t;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_clear = 1'b0;

  always #5 clk = ~clk;

  logic                  start_valid = 1'b0;
  logic                  start_ready;
  logic [ROW_BITS-1:0]   start_row = '0;
  logic [PTR_BITS-1:0]   start_head = '0;
  logic [4:0]            start_nodes = '0;
  logic                  step_valid = 1'b0;
  logic                  step_ready;
  logic [2:0]            step_count = '0;
  logic [95:0]           step_runs = '0;
  logic                  step_last = 1'b0;
  logic                  walk_valid;
  logic                  walk_ready = 1'b1;
  logic [PTR_BITS-1:0]   walk_head;
  logic [4:0]            walk_nodes;
  logic                  node_valid = 1'b0;
  logic [NODE_BITS-1:0]  node_data = '0;
  logic [PTR_BITS-1:0]   node_ptr = '0;
  logic                  wr_valid;
  logic                  wr_ready = 1'b0;
  logic [PTR_BITS-1:0]   wr_ptr;
  logic [NODE_BITS-1:0]  wr_data;
  logic                  alloc_valid;
  logic                  alloc_ready = 1'b0;
  logic [PTR_BITS-1:0]   alloc_ptr = '0;
  logic                  pool_empty = 1'b0;
  logic                  free_valid;
  logic                  free_ready = 1'b0;
  logic [PTR_BITS-1:0]   free_ptr;
  logic                  wb_valid;
  logic                  wb_ready = 1'b0;
  logic [ROW_BITS-1:0]   wb_row;
  logic [ENTRY_BITS-1:0] wb_entry;
  logic                  lane_idle;
  logic                  ev_full_row;
  logic                  ev_incomplete;

  fbe_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .dp_clear     (dp_clear),
    .scan_en      (1'b0),
    .start_valid  (start_valid),
    .start_ready  (start_ready),
    .start_row    (start_row),
    .start_head   (start_head),
    .start_nodes  (start_nodes),
    .step_valid   (step_valid),
    .step_ready   (step_ready),
    .step_count   (step_count),
    .step_runs    (step_runs),
    .step_last    (step_last),
    .walk_valid   (walk_valid),
    .walk_ready   (walk_ready),
    .walk_head    (walk_head),
    .walk_nodes   (walk_nodes),
    .node_valid   (node_valid),
    .node_data    (node_data),
    .node_ptr     (node_ptr),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_ptr       (wr_ptr),
    .wr_data      (wr_data),
    .alloc_valid  (alloc_valid),
    .alloc_ready  (alloc_ready),
    .alloc_ptr    (alloc_ptr),
    .pool_empty   (pool_empty),
    .free_valid   (free_valid),
    .free_ready   (free_ready),
    .free_ptr     (free_ptr),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_row       (wb_row),
    .wb_entry     (wb_entry),
    .lane_idle    (lane_idle),
    .ev_full_row  (ev_full_row),
    .ev_incomplete(ev_incomplete)
  );

  // STUB STATE
  logic [NODE_BITS-1:0] mem [NODES];
  int      owner [NODES];        // -2 unused, -1 free, row, or LANE_OWNER + burst sequence
  int      pool [$];
  logic [ENTRY_BITS-1:0] dir_entry [TB_ROWS];
  run_list model [TB_ROWS];
  int      row_state [TB_ROWS];  // -1 listed or empty, else the entry state
  bit      row_held [TB_ROWS];
  burst    flight [$];
  step_t   steps [$];
  int      last_started = -1;
  burst    directed [$];
  int      seq_next = 0;
  int      deliver_ptr [$];
  int      deliver_due [$];
  int      walk_busy_until = 0;
  int      cycle = 0;

  // TALLIES
  int errors = 0;
  int bursts_done = 0;
  int full_rows = 0;
  int lost_rows = 0;
  int listed_rows = 0;
  int empty_rows = 0;
  int shrunk_rows = 0;
  int full_events = 0;
  int lost_events = 0;

  // TRAFFIC SETTINGS
  localparam int STYLE_MIX = 0;
  localparam int STYLE_DENSE = 1;  // many short runs, for the 32-run rule
  localparam int STYLE_LONG = 2;   // whole-row bursts, one run a beat

  int step_gap = 30;               // percent of cycles without a new step
  int ready_rate = 75;             // percent of cycles with a stub ready
  bit fast_walk = 1'b0;            // first node two cycles after the walk, then one every two
  bit traffic_on = 1'b0;           // the directory starts new bursts
  int burst_style = STYLE_MIX;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  // POOL AND DIRECTORY RESET
  // Stands in for the sweep that follows a reset or a clear of the data path.
  function automatic void sweep();
    int picked;
    pool.delete();
    for (int p = 0; p < NODES; p++) begin
      owner[p] = -2;
      mem[p] = {$urandom, $urandom};
    end
    while (pool.size() < POOL) begin
      picked = $urandom_range(NODES - 1);
      if (owner[picked] == -2) begin
        owner[picked] = -1;
        pool.push_back(picked);
      end
    end
    for (int r = 0; r < TB_ROWS; r++) begin
      dir_entry[r] = '0;
      model[r] = new();
      row_state[r] = -1;
      row_held[r] = 1'b0;
    end
    flight.delete();
    steps.delete();
    deliver_ptr.delete();
    deliver_due.delete();
    walk_busy_until = 0;
  endfunction

  // BEAT GENERATION
  function automatic logic [127:0] beat_mask(int row, int window);
    logic [127:0] mask;
    int inside_window[$];
    int kind;
    int at;
    int width;
    mask = '0;
    kind = $urandom_range(99);
    if (burst_style == STYLE_DENSE) begin
      kind = 80;
    end
    if (burst_style == STYLE_LONG) begin
      // one run a beat, so that whole-row bursts build long lists without overflow
      at = $urandom_range(120);
      width = $urandom_range(1, 8);
      for (int b = at; b < at + width; b++) mask[b] = 1'b1;
    end
    else if (kind < 35) begin
      for (int n = $urandom_range(1, 4); n > 0; n--) begin
        at = $urandom_range(127);
        width = $urandom_range(1, 12);
        for (int b = at; b < at + width && b < 128; b++) mask[b] = 1'b1;
      end
    end
    else if (kind < 55) begin
      // bridge stored runs of this window, so that the list gets shorter
      inside_window.delete();
      for (int i = 0; i < model[row].size(); i++) begin
        if (model[row].first[i] >= window * 128 && model[row].last[i] < window * 128 + 128) inside_window.push_back(i);
      end
      if (inside_window.size() > 1) begin
        at = $urandom_range(inside_window.size() - 2);
        width = at + $urandom_range(1, 4);
        if (width >= inside_window.size()) width = inside_window.size() - 1;
        for (int c = model[row].first[inside_window[at]]; c <= model[row].last[inside_window[width]]; c++) begin
          mask[c - window * 128] = 1'b1;
        end
      end
    end
    else if (kind < 75) begin
      // reuse stored runs, shifted a little, so that joins and absorption happen
      for (int i = 0; i < model[row].size(); i++) begin
        if ($urandom_range(2) == 0) begin
          at = model[row].first[i] + $urandom_range(4) - 2;
          width = model[row].last[i] - model[row].first[i] + $urandom_range(4) - 1;
          for (int c = at; c <= at + width; c++) begin
            if (c >= window * 128 && c < window * 128 + 128) mask[c - window * 128] = 1'b1;
          end
        end
      end
    end
    else if (kind < 85) begin
      for (int b = 0; b < 128; b++) mask[b] = ($urandom_range(3) == 0);
    end
    else if (kind < 92) begin
      mask = '1;
    end
    else begin
      for (int b = 0; b < 128; b += 2) mask[b] = 1'b1;
    end
    return mask;
  endfunction

  function automatic void add_steps(int seq, int window, logic [127:0] mask, bit final_beat, run_list after, ref bit overflow);
    int rs[$];
    int re[$];
    int b;
    step_t st;
    b = 0;
    while (b < 128) begin
      if (mask[b]) begin
        rs.push_back(window * 128 + b);
        while (b < 128 && mask[b]) b++;
        re.push_back(window * 128 + b - 1);
      end
      else begin
        b++;
      end
    end
    if (rs.size() == 0 && final_beat) begin
      st.seq = seq;
      st.count = 0;
      st.runs = '0;
      st.last = 1'b1;
      steps.push_back(st);
    end
    for (int i = 0; i < rs.size(); i += 4) begin
      st.seq = seq;
      st.count = 0;
      st.runs = '0;
      for (int j = 0; j < 4 && i + j < rs.size(); j++) begin
        st.runs[24*j +: 24] = {12'(rs[i+j]), 12'(re[i+j])};
        st.count++;
        after.add(rs[i+j], re[i+j]);
      end
      st.last = final_beat && (i + 4 >= rs.size());
      steps.push_back(st);
      if (after.size() > 32) overflow = 1'b1;
    end
  endfunction

  function automatic burst new_burst(int row, int windows[$], logic [127:0] masks[$]);
    burst bu;
    bit overflow;
    bu = new();
    bu.seq = seq_next++;
    bu.row = row;
    bu.walked = 1'b0;
    bu.refused_empty = 1'b0;
    bu.outcome = new();
    bu.outcome.copy_from(model[row]);
    if (dir_entry[row][ENTRY_LISTED]) begin
      bu.head = dir_entry[row][10:0];
      bu.nodes = dir_entry[row][14:11] + 1;
    end
    else begin
      bu.head = 0;
      bu.nodes = 0;
    end
    overflow = 1'b0;
    for (int w = 0; w < windows.size(); w++) begin
      add_steps(bu.seq, windows[w], masks[w], w == windows.size() - 1, bu.outcome, overflow);
    end
    bu.outcome_state = overflow ? int'(STATE_FULL) : -1;
    return bu;
  endfunction

  function automatic burst random_burst(int row);
    int windows[$];
    logic [127:0] masks[$];
    int beats;
    int w;
    if (burst_style == STYLE_LONG) begin
      beats = 32;
    end
    else begin
      beats = $urandom_range(1, 4);
    end
    while (windows.size() < beats) begin
      w = $urandom_range(31);
      if (!(w inside {windows})) windows.push_back(w);
    end
    windows.sort();
    for (int i = 0; i < beats; i++) begin
      masks.push_back(beat_mask(row, windows[i]));
    end
    return new_burst(row, windows, masks);
  endfunction

  // HANDSHAKES, SAMPLED AT THE RISING EDGE
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && dp_clear) begin
      sweep();
    end
    else if (rst_n) begin
      sample();
    end
  end

  task automatic sample();
    burst bu;
    int p;
    int k;

    // lane start
    if (start_valid && start_ready) begin
      bu = flight[flight.size() - 1];
      last_started = bu.seq;
      if (bu.nodes > 0) begin
        p = bu.head;
        for (int n = 0; n < bu.nodes; n++) begin
          if (owner[p] != bu.row) fail($sformatf("row %0d node %0d not owned at start", bu.row, p));
          owner[p] = LANE_OWNER + bu.seq;
          p = mem[p][58:48];
        end
      end
    end

    // steps
    if (step_valid && step_ready) begin
      void'(steps.pop_front());
    end

    // list walk
    if (walk_valid && walk_ready) begin
      bu = null;
      foreach (flight[i]) begin
        if (bu == null && !flight[i].walked && flight[i].nodes > 0) bu = flight[i];
      end
      if (bu == null) begin
        fail("walk without a burst that needs one");
      end
      else begin
        bu.walked = 1'b1;
        if (walk_head != 11'(bu.head) || walk_nodes != 5'(bu.nodes)) fail("walk head or length differs from the directory entry");
        p = bu.head;
        k = fast_walk ? cycle + 2 : cycle + 2 + $urandom_range(3);
        for (int n = 0; n < bu.nodes; n++) begin
          deliver_ptr.push_back(p);
          deliver_due.push_back(k);
          k = fast_walk ? k + 2 : k + 2 + $urandom_range(2);
          p = mem[p][58:48];
        end
        walk_busy_until = k;
      end
    end

    // node writes, allocation and release belong to the oldest burst in the lane
    if (flight.size() > 0) begin
      bu = flight[0];
      if (wr_valid && wr_ready) begin
        if (owner[wr_ptr] != LANE_OWNER + bu.seq) fail($sformatf("write to node %0d not held by the lane", wr_ptr));
        mem[wr_ptr] = wr_data;
      end
      if (alloc_valid && alloc_ready) begin
        p = pool.pop_front();
        owner[p] = LANE_OWNER + bu.seq;
      end
      if (alloc_valid && !alloc_ready && pool_empty) begin
        bu.refused_empty = 1'b1;
      end
      if (free_valid && free_ready) begin
        if (owner[free_ptr] != LANE_OWNER + bu.seq) fail($sformatf("release of node %0d not held by the lane", free_ptr));
        owner[free_ptr] = -1;
        pool.push_back(free_ptr);
      end
      if (wb_valid && wb_ready) begin
        check_writeback(bu);
        void'(flight.pop_front());
      end
    end
    else if (wr_valid || alloc_valid || free_valid || wb_valid) begin
      fail("writeback activity with no burst in the lane");
    end

    if (ev_full_row) full_events++;
    if (ev_incomplete) lost_events++;
  endtask

  // WRITEBACK CHECK
  task automatic check_writeback(burst bu);
    int owned;
    int p;
    int k;
    int expect_nodes;
    logic [NODE_BITS-1:0] node;
    run_list got;
    bursts_done++;
    if (wb_row != ROW_BITS'(bu.row)) fail($sformatf("writeback row %0d, expected %0d", wb_row, bu.row));
    owned = 0;
    for (int n = 0; n < NODES; n++) begin
      if (owner[n] == LANE_OWNER + bu.seq) owned++;
    end
    expect_nodes = (bu.outcome.size() + 1) / 2;
    if (bu.outcome_state == int'(STATE_FULL)) begin
      full_rows++;
      if (wb_entry != {14'd0, STATE_FULL}) fail($sformatf("row %0d: entry %h, expected a full-row fail", bu.row, wb_entry));
      if (owned != 0) fail($sformatf("row %0d: %0d nodes kept after a full-row fail", bu.row, owned));
      row_state[bu.row] = int'(STATE_FULL);
      model[bu.row] = new();
    end
    else if (wb_entry == {14'd0, STATE_INCOMPLETE}) begin
      lost_rows++;
      if (!bu.refused_empty) fail($sformatf("row %0d: incomplete without a refused allocation", bu.row));
      if (expect_nodes <= bu.nodes) fail($sformatf("row %0d: incomplete although no node was needed", bu.row));
      if (owned != 0) fail($sformatf("row %0d: %0d nodes kept after an incomplete row", bu.row, owned));
      row_state[bu.row] = int'(STATE_INCOMPLETE);
      model[bu.row] = new();
    end
    else if (bu.outcome.size() == 0) begin
      empty_rows++;
      if (wb_entry != '0) fail($sformatf("row %0d: entry %h, expected empty", bu.row, wb_entry));
      if (owned != 0) fail($sformatf("row %0d: %0d nodes kept by an empty row", bu.row, owned));
      model[bu.row] = new();
    end
    else begin
      listed_rows++;
      if (expect_nodes < bu.nodes) shrunk_rows++;
      if (!wb_entry[ENTRY_LISTED] || int'(wb_entry[14:11]) + 1 != expect_nodes) begin
        fail($sformatf("row %0d: entry %h, expected %0d nodes", bu.row, wb_entry, expect_nodes));
      end
      if (owned != expect_nodes) fail($sformatf("row %0d: lane holds %0d nodes, list needs %0d", bu.row, owned, expect_nodes));
      got = new();
      p = wb_entry[10:0];
      for (k = 0; k < expect_nodes; k++) begin
        node = mem[p];
        if (owner[p] != LANE_OWNER + bu.seq) fail($sformatf("row %0d: list node %0d not written by the lane", bu.row, p));
        owner[p] = bu.row;
        if (node[63:60] != '0) fail("node spare bits set");
        got.first.push_back(int'(node[23:12]));
        got.last.push_back(int'(node[11:0]));
        if (node[NODE_RUN1_VALID]) begin
          got.first.push_back(int'(node[47:36]));
          got.last.push_back(int'(node[35:24]));
        end
        else if (node[47:24] != '0) begin
          fail("second run field set without its valid bit");
        end
        if (k == expect_nodes - 1 && node[58:48] != '0) fail("last node has a next pointer");
        p = node[58:48];
      end
      if (got.first != bu.outcome.first || got.last != bu.outcome.last) begin
        fail($sformatf("row %0d: stored list differs from the model (%0d runs, expected %0d)", bu.row, got.size(), bu.outcome.size()));
      end
      model[bu.row].copy_from(bu.outcome);
    end
    dir_entry[bu.row] = wb_entry;
    row_held[bu.row] = 1'b0;
  endtask

  // STUB OUTPUTS, DRIVEN AT THE FALLING EDGE
  always @(negedge clk) begin
    if (!rst_n || dp_clear) begin
      start_valid <= 1'b0;
      step_valid <= 1'b0;
      node_valid <= 1'b0;
      walk_ready <= 1'b1;
      alloc_ready <= 1'b0;
      free_ready <= 1'b0;
      wr_ready <= 1'b0;
      wb_ready <= 1'b0;
    end
    else begin
      drive();
    end
  end

  task automatic drive();
    burst bu;
    int row;
    int tries;

    // directory: start a burst on a row that no set holds
    start_valid <= 1'b0;
    bu = null;
    if (start_ready && !start_valid && directed.size() > 0) begin
      bu = directed.pop_front();
    end
    else if (traffic_on && start_ready && !start_valid) begin
      row = -1;
      tries = 0;
      while (row < 0 && tries < 20) begin
        row = $urandom_range(TB_ROWS - 1);
        if (!row_held[row] && row_state[row] != -1 && $urandom_range(3) == 0) begin
          // a full or incomplete row holds no nodes, so it can be emptied for more traffic
          row_state[row] = -1;
          dir_entry[row] = '0;
          model[row] = new();
        end
        if (row_held[row] || row_state[row] != -1) row = -1;
        tries++;
      end
      if (row >= 0) begin
        bu = random_burst(row);
      end
    end
    if (bu != null) begin
      flight.push_back(bu);
      row_held[bu.row] = 1'b1;
      start_valid <= 1'b1;
      start_row <= ROW_BITS'(bu.row);
      start_head <= PTR_BITS'(bu.head);
      start_nodes <= 5'(bu.nodes);
    end

    // extractor: steps in order, only for bursts already started
    if (steps.size() > 0 && steps[0].seq <= last_started && (step_valid || $urandom_range(99) >= step_gap)) begin
      step_valid <= 1'b1;
      step_count <= 3'(steps[0].count);
      step_runs <= steps[0].runs;
      step_last <= steps[0].last;
    end
    else begin
      step_valid <= 1'b0;
    end

    // crossbar: node data, one every two cycles or slower
    node_valid <= 1'b0;
    if (deliver_ptr.size() > 0 && deliver_due[0] <= cycle) begin
      node_valid <= 1'b1;
      node_ptr <= PTR_BITS'(deliver_ptr[0]);
      node_data <= mem[deliver_ptr[0]];
      void'(deliver_ptr.pop_front());
      void'(deliver_due.pop_front());
    end
    walk_ready <= (cycle >= walk_busy_until) && (deliver_ptr.size() == 0) && !(walk_valid && walk_ready);
    wr_ready <= ($urandom_range(99) < ready_rate);
    free_ready <= ($urandom_range(99) < ready_rate);
    wb_ready <= ($urandom_range(99) < ready_rate);
    alloc_ready <= (pool.size() > 0) && ($urandom_range(99) < ready_rate);
    alloc_ptr <= (pool.size() > 0) ? PTR_BITS'(pool[0]) : '0;
    pool_empty <= (pool.size() == 0);
  endtask

  // CASES
  int case_pass = 0;
  int case_fail = 0;
  int case_errors = 0;

  task automatic close_case(string name, bit ok);
    if (ok && errors == case_errors) begin
      case_pass++;
      $display("CASE %s: pass", name);
    end
    else begin
      case_fail++;
      $display("CASE %s: FAIL (%0d errors)", name, errors - case_errors);
    end
    case_errors = errors;
  endtask

  task automatic drain(int limit);
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while ((flight.size() > 0 || directed.size() > 0 || !lane_idle || start_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("lane did not drain");
    // the event pulses follow the last writeback by a cycle
    repeat (2) @(posedge clk);
  endtask

  task automatic run_random(int count, int limit);
    int target;
    int waited;
    target = bursts_done + count;
    traffic_on = 1'b1;
    waited = 0;
    while (bursts_done < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("random traffic stalled");
    drain(4000);
  endtask

  // DR-2: 32 single-column runs in window 8, then a burst with [0,0] and [1024,1087].
  task automatic directed_overflow();
    int windows[$];
    logic [127:0] masks[$];
    logic [127:0] spaced;
    burst bu;
    int row;
    row = 0;
    while (row_held[row] || row_state[row] != -1) row++;
    spaced = '0;
    for (int b = 0; b < 64; b += 2) spaced[b] = 1'b1;
    model[row] = new();
    windows.push_back(8);
    masks.push_back(spaced);
    start_directed(new_burst(row, windows, masks));
    drain(2000);
    if (row_state[row] != -1 || model[row].size() != 32) fail("setup of the 32-run row failed");
    windows.delete();
    masks.delete();
    windows.push_back(0);
    masks.push_back(128'd1);
    windows.push_back(8);
    masks.push_back({64'd0, 64'hffff_ffff_ffff_ffff});
    bu = new_burst(row, windows, masks);
    if (bu.outcome_state != int'(STATE_FULL)) fail("model does not apply the 32-run rule");
    start_directed(bu);
    drain(2000);
    if (row_state[row] != int'(STATE_FULL)) fail("row with 33 runs after its first step was not made a full-row fail");

    // The same rule while the list is still loading: the second step is taken before the upper half
    // of the list has arrived and brings the count back to 18.
    row = 1;
    windows.delete();
    masks.delete();
    windows.push_back(8);
    masks.push_back({96'd0, 32'h5555_5555});
    windows.push_back(20);
    masks.push_back({96'd0, 32'h5555_5555});
    start_directed(new_burst(row, windows, masks));
    drain(2000);
    if (row_state[row] != -1 || model[row].size() != 32) fail("setup of the split 32-run row failed");
    windows.delete();
    masks.delete();
    windows.push_back(0);
    masks.push_back(128'd1);
    windows.push_back(8);
    masks.push_back({96'd0, 32'hffff_ffff});
    bu = new_burst(row, windows, masks);
    if (bu.outcome_state != int'(STATE_FULL)) fail("model does not apply the 32-run rule to the split row");
    start_directed(bu);
    drain(2000);
    if (row_state[row] != int'(STATE_FULL)) fail("split row with 33 runs after its first step was not made a full-row fail");
  endtask

  // Whole-row bursts whose runs cross every beat boundary, so that each step joins the last output run.
  task automatic whole_row_joins();
    int windows[$];
    logic [127:0] masks[$];
    logic [127:0] edges;
    for (int w = 0; w < 32; w++) begin
      windows.push_back(w);
      masks.push_back('1);
    end
    start_directed(new_burst(2, windows, masks));
    edges = '0;
    edges[127:120] = '1;
    edges[7:0] = '1;
    windows.delete();
    masks.delete();
    for (int w = 0; w < 16; w++) begin
      windows.push_back(w);
      masks.push_back(edges);
    end
    start_directed(new_burst(3, windows, masks));
    drain(3000);
    if (model[2].size() != 1 || model[2].first[0] != 0 || model[2].last[0] != 4095) fail("all-ones row did not become one run");
    if (row_state[3] != -1 || model[3].size() != 17) fail("edge runs did not join across the beats");
  endtask

  // A run that bridges a stored list of eight runs leaves one node of four, and three are released.
  task automatic list_shrinks();
    int windows[$];
    logic [127:0] masks[$];
    logic [127:0] spaced;
    int shrunk_before;
    spaced = '0;
    for (int b = 10; b < 90; b += 10) spaced[b] = 1'b1;
    windows.push_back(5);
    masks.push_back(spaced);
    start_directed(new_burst(6, windows, masks));
    drain(2000);
    if (dir_entry[6][14:11] != 4'd3) fail("shrink row does not hold four nodes");
    shrunk_before = shrunk_rows;
    masks.delete();
    masks.push_back({38'd0, 80'hff_ffff_ffff_ffff_ffff, 10'd0});
    start_directed(new_burst(6, windows, masks));
    drain(2000);
    if (dir_entry[6][14:11] != 4'd0 || shrunk_rows != shrunk_before + 1) fail("bridged row did not shrink to one node");
  endtask

  // Lane turn on four-beat bursts over rows of eight stored nodes that repeat stored runs, with
  // every stub ready at once. Four lanes must take four beats every seven cycles, so one lane must
  // turn a burst in 28 cycles or less.
  task automatic short_burst_turn(output int turn);
    int windows[$];
    logic [127:0] masks[$];
    logic [127:0] spaced;
    int first_cycle;
    int target;
    spaced = '0;
    for (int b = 0; b < 32; b += 8) spaced[b+3 -: 4] = '1;
    for (int w = 0; w < 4; w++) begin
      windows.push_back(8 * w);
      masks.push_back(spaced);
    end
    for (int r = 0; r < 4; r++) begin
      start_directed(new_burst(r, windows, masks));
    end
    drain(4000);
    for (int r = 0; r < 4; r++) begin
      if (dir_entry[r][14:11] != 4'd7) fail("turn rows do not hold eight nodes");
    end
    ready_rate = 100;
    step_gap = 0;
    fast_walk = 1'b1;
    target = bursts_done + 32;
    first_cycle = cycle;
    for (int n = 0; n < 32; n++) begin
      while (row_held[n % 4]) @(negedge clk);
      start_directed(new_burst(n % 4, windows, masks));
    end
    while (bursts_done < target) @(posedge clk);
    turn = (cycle - first_cycle) / 32;
    $display("lane turn: %0d cycles for 32 bursts, %0d a burst", cycle - first_cycle, turn);
    ready_rate = 75;
    step_gap = 30;
    fast_walk = 1'b0;
    drain(2000);
  endtask

  task automatic start_directed(burst bu);
    directed.push_back(bu);
    row_held[bu.row] = 1'b1;
  endtask

  // STEP RATE: bursts to empty rows, steps offered every cycle, must be taken every cycle.
  task automatic step_rate();
    int windows[$];
    logic [127:0] masks[$];
    logic [127:0] spaced;
    int taken;
    int offered;
    int row;
    for (int b = 0; b < 128; b += 8) spaced[b] = 1'b1;
    for (int r = 0; r < 2; r++) begin
      row = 4 + r;
      windows.delete();
      masks.delete();
      windows.push_back(2 * r);
      masks.push_back(spaced);
      windows.push_back(2 * r + 1);
      masks.push_back(spaced);
      if (dir_entry[row] != '0 || row_held[row]) fail("step-rate row not empty");
      start_directed(new_burst(row, windows, masks));
    end
    step_gap = 0;
    taken = 0;
    offered = 0;
    @(posedge clk);
    while (steps.size() > 0) begin
      @(posedge clk);
      if (step_valid) offered++;
      if (step_valid && step_ready) taken++;
    end
    step_gap = 30;
    drain(2000);
    $display("step rate: %0d of %0d offered cycles taken", taken, offered);
    if (taken != offered) fail("steps to loaded sets were not taken one per cycle");
  endtask

  task automatic clear_mid_traffic();
    int waited;
    traffic_on = 1'b1;
    for (int c = 0; c < 300 + $urandom_range(200); c++) @(posedge clk);
    @(negedge clk);
    dp_clear <= 1'b1;
    @(negedge clk);
    dp_clear <= 1'b0;
    traffic_on = 1'b0;
    @(negedge clk);
    if (walk_valid || wr_valid || alloc_valid || free_valid || wb_valid) fail("outputs active after the clear");
    @(negedge clk);
    if (!start_ready || !lane_idle) fail("lane not idle and ready after the clear");
  endtask

  initial begin
    int turn;
    sweep();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    run_random(300, 60000);
    close_case("random_mix", bursts_done >= 300 && listed_rows > 100);

    burst_style = STYLE_DENSE;
    run_random(120, 40000);
    burst_style = STYLE_MIX;
    $display("full rows %0d, full-row events %0d", full_rows, full_events);
    close_case("full_row_rule", full_rows > 0 && full_events == full_rows);

    sweep_quiet();
    directed_overflow();
    close_case("dr2_overflow_after_first_step", row_state[0] == int'(STATE_FULL) && row_state[1] == int'(STATE_FULL));

    sweep_quiet();
    step_rate();
    close_case("step_rate", 1'b1);

    sweep_quiet();
    list_shrinks();
    close_case("list_shrinks", 1'b1);

    sweep_quiet();
    short_burst_turn(turn);
    close_case("short_burst_turn", turn <= 28);

    sweep_quiet();
    whole_row_joins();
    close_case("whole_row_joins", 1'b1);

    sweep_quiet();
    burst_style = STYLE_LONG;
    run_random(60, 60000);
    burst_style = STYLE_MIX;
    run_random(200, 60000);
    close_case("pool_exhaustion", lost_rows > 0 && lost_events == lost_rows);

    clear_mid_traffic();
    sweep_quiet();
    run_random(100, 30000);
    close_case("clear_mid_traffic", 1'b1);

    $display("bursts %0d: listed %0d (%0d with fewer nodes), empty %0d, full %0d, incomplete %0d", bursts_done, listed_rows, shrunk_rows, empty_rows, full_rows, lost_rows);
    $display("lane: %0d passed, %0d failed", case_pass, case_fail);
    if (case_fail != 0) begin
      $fatal(1, "fbe_lane_tb failed");
    end
    $finish;
  end

  // Idle rows are swept between cases so that each case starts from an empty directory.
  task automatic sweep_quiet();
    @(negedge clk);
    if (flight.size() != 0) fail("sweep with bursts in flight");
    sweep();
  endtask

  initial begin
    #20ms;
    $fatal(1, "fbe_lane_tb timed out");
  end

endmodule
