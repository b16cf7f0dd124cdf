// Unit testbench of the crossbar, the node banks and the free lists.
`timescale 1ns / 1ps

module fbe_memory_tb;
  import fbe_pkg::*;

  parameter int LANES = 4;
  parameter int TRAFFIC_CYCLES = 20000;

  localparam int CONTEXTS = LANES + 1;
  localparam int READOUT = LANES;

  typedef logic [PTR_BITS-1:0] ptr_t;
  typedef logic [NODE_BITS-1:0] node_t;

  // CLOCK AND RESET
  // Inputs change on the falling edge, and everything is sampled 1 ns
  // before the rising edge at which a transfer takes place.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_clear = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DRIVEN INPUTS
  logic       walk_valid_in [CONTEXTS];
  ptr_t       walk_head_in [CONTEXTS];
  logic [4:0] walk_nodes_in [CONTEXTS];
  logic       wr_valid_in [LANES];
  ptr_t       wr_ptr_in [LANES];
  node_t      wr_data_in [LANES];
  logic       alloc_valid_in [LANES];
  logic       free_valid_in [LANES];
  ptr_t       free_ptr_in [LANES];

  // DUT PORTS
  logic [CONTEXTS-1:0]           walk_valid;
  logic [CONTEXTS-1:0]           walk_ready;
  logic [CONTEXTS*PTR_BITS-1:0]  walk_head;
  logic [CONTEXTS*5-1:0]         walk_nodes;
  logic [CONTEXTS-1:0]           node_valid;
  logic [CONTEXTS*NODE_BITS-1:0] node_data;
  logic [CONTEXTS*PTR_BITS-1:0]  node_ptr;
  logic [LANES-1:0]              wr_valid;
  logic [LANES-1:0]              wr_ready;
  logic [LANES*PTR_BITS-1:0]     wr_ptr;
  logic [LANES*NODE_BITS-1:0]    wr_data;
  logic [BANKS-1:0]              fl_valid;
  logic [BANKS-1:0]              fl_ready;
  logic [BANKS-1:0]              fl_write;
  logic [BANKS*8-1:0]            fl_index;
  logic [BANKS*PTR_BITS-1:0]     fl_link;
  logic [BANKS-1:0]              fl_rvalid;
  logic [BANKS*PTR_BITS-1:0]     fl_rlink;
  logic                          xbar_idle;
  logic [LANES-1:0]              alloc_valid;
  logic [LANES-1:0]              alloc_ready;
  ptr_t                          alloc_ptr;
  logic                          pool_empty;
  logic [LANES-1:0]              free_valid;
  logic [LANES-1:0]              free_ready;
  logic [LANES*PTR_BITS-1:0]     free_ptr;
  logic                          fl_sweep_busy;
  logic [11:0]                   free_count;
  logic                          fl_idle;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      walk_valid[c] = walk_valid_in[c];
      walk_head[c*PTR_BITS +: PTR_BITS] = walk_head_in[c];
      walk_nodes[c*5 +: 5] = walk_nodes_in[c];
    end
    for (int l = 0; l < LANES; l++) begin
      wr_valid[l] = wr_valid_in[l];
      wr_ptr[l*PTR_BITS +: PTR_BITS] = wr_ptr_in[l];
      wr_data[l*NODE_BITS +: NODE_BITS] = wr_data_in[l];
      alloc_valid[l] = alloc_valid_in[l];
      free_valid[l] = free_valid_in[l];
      free_ptr[l*PTR_BITS +: PTR_BITS] = free_ptr_in[l];
    end
  end

  fbe_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk       (clk),
    .rst_n     (rst_n),
    .dp_clear  (dp_clear),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_head (walk_head),
    .walk_nodes(walk_nodes),
    .node_valid(node_valid),
    .node_data (node_data),
    .node_ptr  (node_ptr),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_ptr    (wr_ptr),
    .wr_data   (wr_data),
    .fl_valid  (fl_valid),
    .fl_ready  (fl_ready),
    .fl_write  (fl_write),
    .fl_index  (fl_index),
    .fl_link   (fl_link),
    .fl_rvalid (fl_rvalid),
    .fl_rlink  (fl_rlink),
    .xbar_idle (xbar_idle)
  );

  fbe_free_list #(
    .LANES(LANES)
  ) u_free_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .dp_clear     (dp_clear),
    .fl_valid     (fl_valid),
    .fl_ready     (fl_ready),
    .fl_write     (fl_write),
    .fl_index     (fl_index),
    .fl_link      (fl_link),
    .fl_rvalid    (fl_rvalid),
    .fl_rlink     (fl_rlink),
    .alloc_valid  (alloc_valid),
    .alloc_ready  (alloc_ready),
    .alloc_ptr    (alloc_ptr),
    .pool_empty   (pool_empty),
    .free_valid   (free_valid),
    .free_ready   (free_ready),
    .free_ptr     (free_ptr),
    .fl_sweep_busy(fl_sweep_busy),
    .free_count   (free_count),
    .fl_idle      (fl_idle)
  );

  // REFERENCE MODEL
  node_t  shadow [NODES];           // node memory as it must stand
  int     owner [NODES];            // holding lane, or -1 when free
  int     allocated = 0;
  int     released_last = 0;          // releases taken in the cycle before
  int     granted_last = 0;           // allocations in the cycle before
  ptr_t   expect_ptr [CONTEXTS][LIST_NODES];
  node_t  expect_data [CONTEXTS][LIST_NODES];
  int     expect_first [CONTEXTS];
  int     expect_count [CONTEXTS];
  ptr_t   fl_expect [BANKS][4];
  int     fl_expect_first [BANKS];
  int     fl_expect_count [BANKS];
  logic   model_hold = 1'b1;        // no checks in reset or clear
  logic   count_valid = 1'b0;       // free_count checked after a sweep
  int     errors = 0;

  // COVERAGE COUNTERS
  int     walks_done = 0;
  int     nodes_checked = 0;
  int     lane_writes = 0;
  int     allocs = 0;
  int     frees = 0;
  int     link_writes = 0;
  int     link_reads = 0;
  int     stalled_hops = 0;
  int     free_waits = 0;
  int     queue_full_cycles = 0;
  int     pending_run [CONTEXTS];
  logic [BANKS-1:0] queue_full;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue_probe
    assign queue_full[b] = (u_free_list.g_bank[b].u_bank.queue_count == 2'd2);
  end

  function automatic node_t sweep_node(ptr_t ptr);
    node_t value;
    value = '0;
    value[NODE_NEXT_LSB +: PTR_BITS] = {ptr[10:8], ptr[7:0] + 8'd1};
    return value;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  task automatic model_reset();
    for (int n = 0; n < NODES; n++) begin
      owner[n] = -1;
    end
    allocated = 0;
    released_last = 0;
    granted_last = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      expect_first[c] = 0;
      expect_count[c] = 0;
      pending_run[c] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      fl_expect_first[b] = 0;
      fl_expect_count[b] = 0;
    end
    count_valid = 1'b0;
  endtask

  // MONITOR
  always begin
    @(negedge clk);
    #4;
    if (!model_hold) begin
      check_cycle();
    end
  end

  task automatic check_cycle();
    int grants;
    int taken;

    // counts before this cycle's transfers
    // Releases and grants are counted one cycle after they are taken.
    if (count_valid && !fl_sweep_busy && (int'(free_count) != NODES - allocated - released_last + granted_last)) begin
      fail($sformatf("free_count %0d, model %0d", free_count, NODES - allocated - released_last + granted_last));
    end
    if (count_valid && !fl_sweep_busy && (pool_empty != (allocated == NODES))) begin
      fail($sformatf("pool_empty %0d with %0d nodes held", pool_empty, allocated));
    end
    if (fl_sweep_busy && ((alloc_ready != '0) || (free_ready != '0))) begin
      fail("allocation or release accepted during the sweep");
    end
    if (!fl_sweep_busy && !count_valid) begin
      count_valid = 1'b1;
      if (free_count != 12'(NODES)) begin
        fail($sformatf("free_count %0d after the sweep", free_count));
      end
    end

    // free-list accesses touch free nodes only
    for (int b = 0; b < BANKS; b++) begin
      ptr_t node;
      node = {3'(b), fl_index[b*8 +: 8]};
      if (fl_valid[b] && fl_ready[b]) begin
        if (!fl_sweep_busy && owner[node] != -1) begin
          fail($sformatf("free-list access to node %03x held by lane %0d", node, owner[node]));
        end
        if (fl_write[b]) begin
          shadow[node] = '0;
          shadow[node][NODE_NEXT_LSB +: PTR_BITS] = fl_link[b*PTR_BITS +: PTR_BITS];
          if (fl_link[b*PTR_BITS+8 +: 3] != 3'(b)) begin
            fail($sformatf("link %03x written into bank %0d", fl_link[b*PTR_BITS +: PTR_BITS], b));
          end
          link_writes++;
        end else begin
          fl_expect[b][(fl_expect_first[b] + fl_expect_count[b]) % 4] = shadow[node][NODE_NEXT_LSB +: PTR_BITS];
          fl_expect_count[b]++;
          link_reads++;
        end
      end
      if (fl_rvalid[b]) begin
        if (fl_expect_count[b] == 0) begin
          fail($sformatf("unexpected link return in bank %0d", b));
        end else begin
          ptr_t want;
          want = fl_expect[b][fl_expect_first[b]];
          fl_expect_first[b] = (fl_expect_first[b] + 1) % 4;
          fl_expect_count[b]--;
          if (fl_rlink[b*PTR_BITS +: PTR_BITS] != want) begin
            fail($sformatf("bank %0d link %03x, expected %03x", b, fl_rlink[b*PTR_BITS +: PTR_BITS], want));
          end
        end
      end
    end

    // lane writes
    for (int l = 0; l < LANES; l++) begin
      if (wr_ready[l] && !wr_valid[l]) begin
        fail($sformatf("wr_ready[%0d] without wr_valid", l));
      end
      if (wr_valid[l] && wr_ready[l]) begin
        ptr_t node;
        node = wr_ptr_in[l];
        if (owner[node] != l) begin
          fail($sformatf("lane %0d writes node %03x held by %0d", l, node, owner[node]));
        end
        shadow[node] = wr_data_in[l];
        lane_writes++;
      end
    end

    // allocation
    grants = 0;
    for (int l = 0; l < LANES; l++) begin
      if (alloc_ready[l] && !alloc_valid[l]) begin
        fail($sformatf("alloc_ready[%0d] without alloc_valid", l));
      end
      if (alloc_valid[l] && alloc_ready[l]) begin
        grants++;
        if (owner[alloc_ptr] != -1) begin
          fail($sformatf("node %03x granted to lane %0d while held by lane %0d", alloc_ptr, l, owner[alloc_ptr]));
        end
        owner[alloc_ptr] = l;
        allocated++;
        allocs++;
      end
    end
    if (grants > 1) begin
      fail("more than one allocation in a cycle");
    end
    granted_last = grants;
    if (grants != 0 && pool_empty) begin
      fail("allocation with pool_empty set");
    end

    // release
    taken = 0;
    for (int l = 0; l < LANES; l++) begin
      if (free_ready[l] && !free_valid[l]) begin
        fail($sformatf("free_ready[%0d] without free_valid", l));
      end
      if (free_valid[l] && !free_ready[l]) begin
        free_waits++;
      end
      if (free_valid[l] && free_ready[l]) begin
        taken++;
        if (owner[free_ptr_in[l]] != l) begin
          fail($sformatf("lane %0d frees node %03x held by %0d", l, free_ptr_in[l], owner[free_ptr_in[l]]));
        end
        owner[free_ptr_in[l]] = -1;
        allocated--;
        frees++;
      end
    end
    if (taken > 1) begin
      fail("more than one release in a cycle");
    end
    released_last = taken;

    if (queue_full != '0) begin
      queue_full_cycles++;
    end

    // walk returns
    // Lane walk reads are served round-robin, so a lane's lost read waits
    // for at most one grant to every other lane.
    for (int c = 0; c < CONTEXTS; c++) begin
      if (u_crossbar.pending_valid[c]) begin
        stalled_hops++;
        pending_run[c]++;
        if (c < LANES && pending_run[c] > LANES - 1) begin
          fail($sformatf("lane %0d walk read waited %0d cycles", c, pending_run[c]));
        end
      end else begin
        pending_run[c] = 0;
      end
      if (node_valid[c]) begin
        if (expect_count[c] == 0) begin
          fail($sformatf("unexpected node %03x for context %0d", node_ptr[c*PTR_BITS +: PTR_BITS], c));
        end else begin
          ptr_t want_ptr;
          node_t want_data;
          want_ptr = expect_ptr[c][expect_first[c]];
          want_data = expect_data[c][expect_first[c]];
          expect_first[c] = (expect_first[c] + 1) % LIST_NODES;
          expect_count[c]--;
          nodes_checked++;
          if (node_ptr[c*PTR_BITS +: PTR_BITS] != want_ptr) begin
            fail($sformatf("context %0d node %03x, expected %03x", c, node_ptr[c*PTR_BITS +: PTR_BITS], want_ptr));
          end
          if (node_data[c*NODE_BITS +: NODE_BITS] != want_data) begin
            fail($sformatf("context %0d node %03x data %016x, expected %016x", c, want_ptr, node_data[c*NODE_BITS +: NODE_BITS], want_data));
          end
        end
      end
    end
  endtask

  // HANDSHAKE TASKS
  // Each task starts and ends at a falling edge.
  task automatic alloc_node(int lane, output ptr_t ptr);
    alloc_valid_in[lane] = 1'b1;
    forever begin
      #4;
      if (alloc_ready[lane]) begin
        break;
      end
      @(negedge clk);
    end
    ptr = alloc_ptr;
    @(negedge clk);
    alloc_valid_in[lane] = 1'b0;
  endtask

  task automatic free_node(int lane, ptr_t ptr);
    free_valid_in[lane] = 1'b1;
    free_ptr_in[lane] = ptr;
    forever begin
      #4;
      if (free_ready[lane]) begin
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    free_valid_in[lane] = 1'b0;
  endtask

  task automatic write_node(int lane, ptr_t ptr, node_t data);
    wr_valid_in[lane] = 1'b1;
    wr_ptr_in[lane] = ptr;
    wr_data_in[lane] = data;
    forever begin
      #4;
      if (wr_ready[lane]) begin
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    wr_valid_in[lane] = 1'b0;
  endtask

  task automatic walk_start(int context_id, ptr_t ptrs[$], node_t datas[$]);
    while (!walk_ready[context_id]) begin
      @(negedge clk);
    end
    for (int i = 0; i < ptrs.size(); i++) begin
      expect_ptr[context_id][(expect_first[context_id] + i) % LIST_NODES] = ptrs[i];
      expect_data[context_id][(expect_first[context_id] + i) % LIST_NODES] = datas[i];
    end
    expect_count[context_id] = ptrs.size();
    walk_valid_in[context_id] = 1'b1;
    walk_head_in[context_id] = ptrs[0];
    walk_nodes_in[context_id] = 5'(ptrs.size());
    @(negedge clk);
    walk_valid_in[context_id] = 1'b0;
  endtask

  task automatic walk_wait(int context_id);
    while (expect_count[context_id] != 0) begin
      @(negedge clk);
    end
    walks_done++;
  endtask

  task automatic walk_list(int context_id, ptr_t ptrs[$], node_t datas[$]);
    walk_start(context_id, ptrs, datas);
    walk_wait(context_id);
  endtask

  task automatic idle_inputs();
    for (int c = 0; c < CONTEXTS; c++) begin
      walk_valid_in[c] = 1'b0;
      walk_head_in[c] = '0;
      walk_nodes_in[c] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      wr_valid_in[l] = 1'b0;
      wr_ptr_in[l] = '0;
      wr_data_in[l] = '0;
      alloc_valid_in[l] = 1'b0;
      free_valid_in[l] = 1'b0;
      free_ptr_in[l] = '0;
    end
  endtask

  // Forked work is counted by hand instead of waited for with wait fork,
  // which the simulator could not compile at more than a few call sites.
  int workers = 0;

  task automatic join_workers();
    while (workers != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(int low, int high);
    repeat ($urandom_range(high, low)) begin
      @(negedge clk);
    end
  endtask

  // LANE AND READOUT TRAFFIC
  // Arrays of queues are avoided, because the simulator mixed their
  // elements up. Lists that several processes use sit in fixed arrays.
  logic  stop = 1'b0;
  logic  published [LANES];
  logic  readout_lock [LANES];
  ptr_t  shown_ptrs [LANES][LIST_NODES];
  node_t shown_data [LANES][LIST_NODES];
  int    shown_length [LANES];

  task automatic shuffle(ref int order[$]);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int keep;
      j = $urandom_range(i, 0);
      keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
  endtask

  task automatic free_list_nodes(int lane, ptr_t ptrs[$]);
    int order[$];
    for (int i = 0; i < ptrs.size(); i++) begin
      order.push_back(i);
    end
    shuffle(order);
    foreach (order[i]) begin
      free_node(lane, ptrs[order[i]]);
      if ($urandom_range(3, 0) == 0) begin
        wait_cycles(1, 3);
      end
    end
  endtask

  task automatic retire(int lane, ptr_t ptrs[$]);
    published[lane] = 1'b0;
    while (readout_lock[lane]) begin
      @(negedge clk);
    end
    free_list_nodes(lane, ptrs);
  endtask

  // The walk of the older list runs while the new list is written. The
  // task uses no fork of its own, because the simulator gave every copy of
  // such a fork the lane number of the last copy started.
  task automatic lane_agent(int lane);
    ptr_t  held[$];
    node_t held_data[$];
    while (!stop) begin
      ptr_t  fresh[$];
      node_t fresh_data[$];
      int    order[$];
      int    length;
      length = $urandom_range(16, 1);
      for (int i = 0; i < length; i++) begin
        ptr_t ptr;
        alloc_node(lane, ptr);
        fresh.push_back(ptr);
      end
      for (int i = 0; i < length; i++) begin
        node_t data;
        data = {$urandom(), $urandom()};
        data[63:60] = '0;
        if (i + 1 < length) begin
          data[NODE_NEXT_LSB +: PTR_BITS] = fresh[i+1];
        end
        fresh_data.push_back(data);
        order.push_back(i);
      end
      shuffle(order);
      if (held.size() != 0) begin
        walk_start(lane, held, held_data);
      end
      foreach (order[i]) begin
        write_node(lane, fresh[order[i]], fresh_data[order[i]]);
        if ($urandom_range(3, 0) == 0) begin
          wait_cycles(1, 4);
        end
      end
      if (held.size() != 0) begin
        walk_wait(lane);
        if ($urandom_range(1, 0) == 0) begin
          walk_list(lane, held, held_data);
        end
      end
      if (held.size() != 0) begin
        retire(lane, held);
      end
      held = fresh;
      held_data = fresh_data;
      for (int i = 0; i < held.size(); i++) begin
        shown_ptrs[lane][i] = held[i];
        shown_data[lane][i] = held_data[i];
      end
      shown_length[lane] = held.size();
      published[lane] = 1'b1;
      walk_list(lane, held, held_data);
      wait_cycles(0, 6);
    end
    if (held.size() != 0) begin
      retire(lane, held);
    end
  endtask

  task automatic readout_agent();
    while (!stop) begin
      int lane;
      lane = $urandom_range(LANES - 1, 0);
      if (published[lane]) begin
        ptr_t  list[$];
        node_t data[$];
        readout_lock[lane] = 1'b1;
        for (int i = 0; i < shown_length[lane]; i++) begin
          list.push_back(shown_ptrs[lane][i]);
          data.push_back(shown_data[lane][i]);
        end
        walk_list(READOUT, list, data);
        readout_lock[lane] = 1'b0;
      end
      wait_cycles(1, 6);
    end
  endtask

  task automatic start_traffic();
    stop = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      published[l] = 1'b0;
      readout_lock[l] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      automatic int lane = l;
      workers++;
      fork
        begin
          lane_agent(lane);
          workers--;
        end
      join_none
    end
    workers++;
    fork
      begin
        readout_agent();
        workers--;
      end
    join_none
  endtask

  // CHECKS AT REST
  task automatic expect_rest(string where);
    repeat (16) begin
      @(negedge clk);
    end
    if (!xbar_idle) begin
      fail({where, ": xbar_idle low at rest"});
    end
    if (!fl_idle) begin
      fail({where, ": fl_idle low at rest"});
    end
    if (allocated != 0) begin
      fail($sformatf("%s: %0d nodes still held", where, allocated));
    end
    if (free_count != 12'(NODES)) begin
      fail($sformatf("%s: free_count %0d at rest", where, free_count));
    end
  endtask

  // SWEEP RESULT
  // Every node is read back by walks of 16 nodes spread over all contexts.
  task automatic check_sweep();
    for (int c = 0; c < CONTEXTS; c++) begin
      automatic int context_id = c;
      workers++;
      fork
        begin
          for (int w = context_id; w < NODES / LIST_NODES; w += CONTEXTS) begin
            ptr_t  list[$];
            node_t data[$];
            for (int i = 0; i < LIST_NODES; i++) begin
              ptr_t ptr;
              ptr = PTR_BITS'(w * LIST_NODES + i);
              list.push_back(ptr);
              data.push_back(sweep_node(ptr));
            end
            walk_list(context_id, list, data);
          end
          workers--;
        end
      join_none
    end
    join_workers();
  endtask

  // RESET AND CLEAR
  // The readout context starts a walk and lane 0 asks for a node in the
  // first cycle after the reset or clear. The walk is served behind the
  // sweep, because the free list wins over the readout in every bank.
  task automatic first_cycle_access(string where);
    ptr_t  list[$];
    node_t data[$];
    ptr_t  node;
    longint asked;
    longint granted;
    longint walked;
    for (int i = 0; i < 10; i++) begin
      ptr_t ptr;
      ptr = {3'd3, 8'(250 + i)};
      list.push_back(ptr);
      data.push_back(sweep_node(ptr));
    end
    asked = cycle;
    fork
      begin
        walk_list(READOUT, list, data);
        walked = cycle;
      end
      begin
        alloc_node(0, node);
        granted = cycle - 1;
      end
    join
    $display("%s: node granted in cycle %0d, readout walk done in cycle %0d", where, granted - asked, walked - asked);
    check_sweep();
    free_node(0, node);
    expect_rest(where);
  endtask

  task automatic pulse_clear();
    idle_inputs();
    model_hold = 1'b1;
    dp_clear = 1'b1;
    @(negedge clk);
    dp_clear = 1'b0;
    model_reset();
    model_hold = 1'b0;
  endtask

  task automatic pulse_reset();
    idle_inputs();
    model_hold = 1'b1;
    #2;
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    #2;
    model_reset();
    rst_n = 1'b1;
    model_hold = 1'b0;
    @(negedge clk);
  endtask

  // DIRECTED WALK TIMING
  // Alone in the banks, a walk returns its first node three cycles after
  // it is taken and one node every two cycles after that.
  task automatic walk_timing();
    ptr_t  list[$];
    node_t data[$];
    longint arrivals[$];
    longint taken;
    for (int i = 0; i < LIST_NODES; i++) begin
      ptr_t ptr;
      alloc_node(1, ptr);
      list.push_back(ptr);
    end
    for (int i = 0; i < LIST_NODES; i++) begin
      node_t value;
      value = {4'd0, 1'b1, (i + 1 < LIST_NODES) ? list[i+1] : 11'h7ff, 48'(i * 48'h0001_0001_0001)};
      data.push_back(value);
      write_node(1, list[i], value);
    end
    repeat (4) begin
      @(negedge clk);
    end
    taken = cycle;
    fork
      walk_list(1, list, data);
      begin
        while (arrivals.size() < LIST_NODES) begin
          @(negedge clk);
          if (node_valid[1]) begin
            arrivals.push_back(cycle);
          end
        end
      end
    join
    if (arrivals[0] - taken != 3) begin
      fail($sformatf("first node %0d cycles after the walk was taken", arrivals[0] - taken));
    end
    for (int i = 1; i < LIST_NODES; i++) begin
      if (arrivals[i] - arrivals[i-1] != 2) begin
        fail($sformatf("node %0d arrived %0d cycles after node %0d", i, arrivals[i] - arrivals[i-1], i - 1));
      end
    end
    $display("walk timing: 16 nodes in %0d cycles from the walk being taken", arrivals[LIST_NODES-1] - taken);
    free_list_nodes(1, list);
    expect_rest("walk timing");
  endtask

  // POOL EXHAUSTION
  // Every lane asks for nodes until the pool is empty, then all nodes go
  // back in random order. The second pass takes nodes from the threaded
  // lists and writes lane data over every one of them.
  task automatic exhaust(string where, logic write_all);
    ptr_t   got [LANES][NODES];
    int     got_count [LANES];
    longint last_grant;
    last_grant = cycle;
    for (int l = 0; l < LANES; l++) begin
      alloc_valid_in[l] = 1'b1;
      got_count[l] = 0;
    end
    while (allocated < NODES) begin
      if (cycle - last_grant > 200) begin
        fail($sformatf("%s: no node granted for 200 cycles with %0d held", where, allocated));
        break;
      end
      #4;
      for (int l = 0; l < LANES; l++) begin
        if (alloc_ready[l]) begin
          got[l][got_count[l]] = alloc_ptr;
          got_count[l]++;
          last_grant = cycle;
        end
      end
      @(negedge clk);
      for (int l = 0; l < LANES; l++) begin
        alloc_valid_in[l] = ($urandom_range(3, 0) != 0);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      alloc_valid_in[l] = 1'b1;
    end
    repeat (32) begin
      @(negedge clk);
      if (!pool_empty || free_count != '0) begin
        fail({where, ": pool not empty after every node was granted"});
      end
    end
    for (int l = 0; l < LANES; l++) begin
      alloc_valid_in[l] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      automatic int lane = l;
      workers++;
      fork
        begin
          ptr_t mine[$];
          for (int i = 0; i < got_count[lane]; i++) begin
            mine.push_back(got[lane][i]);
          end
          if (write_all) begin
            foreach (mine[i]) begin
              write_node(lane, mine[i], {4'd0, 60'($urandom()) << 8});
            end
          end
          free_list_nodes(lane, mine);
          workers--;
        end
      join_none
    end
    join_workers();
    expect_rest(where);
    $display("%s: all %0d nodes granted once and returned", where, NODES);
  endtask

  // BANK CONTENTION
  // One lane holds the whole pool, several contexts walk two lists that
  // lie wholly in bank 0, and the holding lane writes 16 more nodes of
  // bank 0 and returns the rest of them meanwhile. The walks and writes
  // keep the bank busy, so the link writes of the returned nodes back up
  // until releases into the bank must wait.
  task automatic contention();
    ptr_t  in_bank [BANKS][BANK_DEPTH];
    int    in_count [BANKS];
    ptr_t  first_list[$];
    node_t first_data[$];
    ptr_t  second_list[$];
    node_t second_data[$];
    ptr_t  rest[$];
    int    holder;
    int    full_before;
    holder = LANES - 1;
    full_before = queue_full_cycles;
    for (int b = 0; b < BANKS; b++) begin
      in_count[b] = 0;
    end
    while (allocated < NODES) begin
      ptr_t ptr;
      alloc_node(holder, ptr);
      in_bank[ptr[10:8]][in_count[ptr[10:8]]] = ptr;
      in_count[ptr[10:8]]++;
    end
    for (int i = 0; i < 2 * LIST_NODES; i++) begin
      node_t data;
      data = {4'd0, 60'({$urandom(), $urandom()})};
      data[NODE_NEXT_LSB +: PTR_BITS] = in_bank[0][i + 1];
      write_node(holder, in_bank[0][i], data);
      if (i < LIST_NODES) begin
        first_list.push_back(in_bank[0][i]);
        first_data.push_back(data);
      end else begin
        second_list.push_back(in_bank[0][i]);
        second_data.push_back(data);
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      automatic int context_id = c;
      if (context_id != holder) begin
        workers++;
        fork
          begin
            repeat (40) begin
              if (context_id % 2 == 0) begin
                walk_list(context_id, first_list, first_data);
              end else begin
                walk_list(context_id, second_list, second_data);
              end
            end
            workers--;
          end
        join_none
      end
    end
    workers++;
    fork
      begin
        for (int i = 0; i < 600; i++) begin
          write_node(holder, in_bank[0][2 * LIST_NODES + i % LIST_NODES], {4'd0, 60'({$urandom(), $urandom()})});
        end
        workers--;
      end
    join_none
    for (int i = 3 * LIST_NODES; i < BANK_DEPTH; i++) begin
      free_node(holder, in_bank[0][i]);
    end
    join_workers();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < in_count[b]; i++) begin
        if (b != 0 || i < 3 * LIST_NODES) begin
          rest.push_back(in_bank[b][i]);
        end
      end
    end
    free_list_nodes(holder, rest);
    expect_rest("bank contention");
    if (queue_full_cycles == full_before) begin
      fail("bank contention: no link write queue ever filled");
    end
    $display("bank contention: %0d cycles with a full link write queue", queue_full_cycles - full_before);
  endtask

  task automatic run_traffic(string where, int cycles);
    start_traffic();
    repeat (cycles) begin
      @(negedge clk);
    end
    stop = 1'b1;
    join_workers();
    expect_rest(where);
    $display("%s: %0d cycles of traffic done", where, cycles);
  endtask

  task automatic traffic_then(string where, int cycles, logic use_reset);
    fork
      begin
        start_traffic();
        repeat (cycles) begin
          @(negedge clk);
        end
        disable fork;
      end
    join
    workers = 0;
    if (use_reset) begin
      pulse_reset();
    end else begin
      pulse_clear();
    end
    if (!fl_sweep_busy) begin
      fail({where, ": no sweep after the reset or clear"});
    end
    first_cycle_access(where);
  endtask

  // WATCHDOG
  initial begin
    #((TRAFFIC_CYCLES * 6 + 200000) * 10);
    $fatal(1, "time-out");
  end

  // SEQUENCE
  initial begin
    idle_inputs();
    model_reset();
    repeat (3) begin
      @(negedge clk);
    end
    #2;
    rst_n = 1'b1;
    model_hold = 1'b0;
    @(negedge clk);
    first_cycle_access("reset release");
    walk_timing();
    for (int pass = 0; pass < 2; pass++) begin
      exhaust((pass == 0) ? "exhaustion, first pass" : "exhaustion, second pass", pass == 1);
    end
    contention();
    exhaust("exhaustion after contention", 1'b0);

    // Traffic leaves the lists threaded in random order, and the pool is
    // drained after each run so that a lost node shows up.
    for (int round = 0; round < 3; round++) begin
      if (round != 0) begin
        traffic_then((round == 1) ? "clear in mid-traffic" : "reset in mid-traffic", TRAFFIC_CYCLES / 4, round == 2);
      end
      run_traffic((round == 0) ? "traffic" : (round == 1) ? "traffic after clear" : "traffic after reset",
                  (round == 0) ? TRAFFIC_CYCLES : TRAFFIC_CYCLES / 4);
      exhaust((round == 0) ? "exhaustion after traffic" : (round == 1) ? "exhaustion after clear" : "exhaustion after reset", 1'b1);
    end
    $display("walks %0d, nodes checked %0d, lane writes %0d, allocations %0d, releases %0d",
             walks_done, nodes_checked, lane_writes, allocs, frees);
    $display("link writes %0d, link reads %0d, cycles with a stalled walk read %0d, cycles a release waited %0d",
             link_writes, link_reads, stalled_hops, free_waits);
    $display("cycles with a full link write queue %0d", queue_full_cycles);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS lanes %0d", LANES);
    $finish;
  end

endmodule
