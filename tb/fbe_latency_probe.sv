module fbe_latency_probe;

  localparam int LIMIT = 8;                // cycles, the specification's bound without contention

  typedef struct {
    longint accepted;                      // clk edge at which fail_valid and fail_ready were high
    bit     last;
    bit     contended;
    bit     popped;                        // left the entry register
    int     burst;                         // position in the burst queue, once popped
    int     runs[$];                       // {start, end} of each run
  } beat_t;

  beat_t flight[$];
  bit burst_contended[$];                  // one flag per burst, in the order of the burst queue
  bit burst_dropped[$];
  int burst_nodes[$];                      // stored nodes when the lane started
  int bursts_issued;
  int bursts_assigned;
  int bursts_picked;
  longint edge_count;
  int step_number;
  int measured;
  int excluded;
  int dense;
  int closing;
  int on_stored_list;
  int worst;
  int histogram[LIMIT + 2];
  bit lost;
  string lost_reason;

  initial begin
    bursts_issued = 0;
    bursts_assigned = 0;
    bursts_picked = 0;
    edge_count = 0;
    step_number = 0;
    measured = 0;
    excluded = 0;
    dense = 0;
    closing = 0;
    on_stored_list = 0;
    worst = -1;
    lost = 0;
    foreach (histogram[k])
      histogram[k] = 0;
  end

  function automatic void lose(string reason);
    if (!lost) begin
      lost = 1;
      lost_reason = reason;
      fbe_tb.fail({"latency probe: ", reason});
    end
  endfunction

  function automatic void mark_bursts(int first);
    for (int b = first; b < burst_contended.size(); b++)
      burst_contended[b] = 1;
  endfunction

  function automatic void mark_flight();
    foreach (flight[k])
      flight[k].contended = 1;
  endfunction

  // RUNS OF A BEAT
  function automatic void beat_runs(ref beat_t beat, input int index, input logic [127:0] mask);
    int start = -1;
    beat.runs.delete();
    for (int i = 0; i <= 128; i++) begin
      bit set = (i < 128) ? mask[i] : 1'b0;
      if (set && start < 0)
        start = i;
      if (!set && start >= 0) begin
        beat.runs.push_back(((index * 128 + start) << 12) | (index * 128 + i - 1));
        start = -1;
      end
    end
  endfunction

  // A beat gives no step when it has no runs and does not end its burst, or
  // when its burst is dropped.
  function automatic bit stepless(beat_t beat);
    if (beat.runs.size() == 0 && !beat.last)
      return 1;
    return beat.popped && beat.burst < burst_dropped.size() && burst_dropped[beat.burst];
  endfunction

  // MERGE PORT
  // A step belongs to the oldest beat that gives one.
  function automatic void take_step();
    int count = int'(fbe_tb.dut.step_count);
    int steps;
    while (flight.size() != 0 && stepless(flight[0]))
      void'(flight.pop_front());
    if (flight.size() == 0) begin
      lose("a step with no accepted beat to match");
      return;
    end
    steps = (flight[0].runs.size() == 0) ? 1 : (flight[0].runs.size() + 3) / 4;
    for (int j = 0; j < count; j++) begin
      int expected = 4 * step_number + j;
      int seen = int'(fbe_tb.dut.step_runs[24 * j +: 24]);
      if (expected >= flight[0].runs.size() || flight[0].runs[expected] != seen) begin
        lose($sformatf("step run %0d (%06h) does not match the beat accepted at edge %0d", j, seen, flight[0].accepted));
        return;
      end
    end
    if (step_number == 0) begin
      int cycles = int'(edge_count - flight[0].accepted);
      if (flight[0].runs.size() > 4) begin
        dense++;
      end else if (flight[0].contended) begin
        excluded++;
      end else begin
        measured++;
        if (burst_nodes[flight[0].burst] != 0)
          on_stored_list++;
        histogram[(cycles > LIMIT) ? LIMIT + 1 : cycles]++;
        if (cycles > worst)
          worst = cycles;
        if (cycles > LIMIT)
          fbe_tb.fail($sformatf("beat accepted at edge %0d reached its lane %0d cycles later without contention, above %0d",
                                flight[0].accepted, cycles, LIMIT));
      end
    end
    step_number++;
    if (step_number == steps) begin
      step_number = 0;
      void'(flight.pop_front());
    end
  endfunction

  // TRACKING
  // Signals are sampled at the clock edge, before the design's registers take
  // their new values. A beat is contended when a cause below delays it or a
  // beat ahead of it.
  always @(posedge fbe_tb.clk) begin
    edge_count++;
    if (!fbe_tb.rst_n || fbe_tb.dut.dp_clear) begin
      flight.delete();
      burst_contended.delete();
      burst_dropped.delete();
      burst_nodes.delete();
      bursts_issued = 0;
      bursts_assigned = 0;
      bursts_picked = 0;
      step_number = 0;
    end else begin

      // DIRECTORY
      // A burst waits when its row cannot be looked up at once (an earlier
      // burst, a readout or a writeback goes first, or a lane or the walker
      // holds the row), when no lane is free, or when the extractor's
      // assignment queue is full. Later bursts wait behind it.
      if (fbe_tb.dut.u_directory.burst_valid && !fbe_tb.dut.u_directory.burst_ready)
        mark_bursts(bursts_issued);
      if (fbe_tb.dut.u_directory.s3_valid ||
          (fbe_tb.dut.u_directory.a_valid && !fbe_tb.dut.u_directory.assign_accept))
        mark_bursts(bursts_assigned);

      // EXTRACTOR AND LANE
      // The selection stage waits for the lane of its burst, which is part of
      // the path unless the directory was held up. A dense beat takes one
      // cycle a step, and a lane that does not take its step holds the output.
      if (fbe_tb.dut.u_extract.pick_valid && fbe_tb.dut.u_extract.need_assign && !fbe_tb.dut.u_extract.queue_valid) begin
        if (bursts_picked >= burst_contended.size())
          lose("the extractor waits for a burst that the input did not queue");
        else if (burst_contended[bursts_picked])
          mark_flight();
      end
      if (fbe_tb.dut.u_extract.pick_valid && fbe_tb.dut.u_extract.pick_go && !fbe_tb.dut.u_extract.pick_done)
        mark_flight();
      if (fbe_tb.dut.u_extract.spare_valid ||
          ((fbe_tb.dut.step_valid != '0) && ((fbe_tb.dut.step_valid & fbe_tb.dut.step_ready) == '0)))
        mark_flight();

      // ENTRY REGISTER TO BYPASS
      // A beat that finds older beats in the elastic buffer, or waits behind
      // an inserted closing beat, does not leave the entry register for the
      // bypass register in the cycle after its acceptance. A closing beat
      // that framing inserts joins the flight as a beat of its own.
      if (fbe_tb.dut.u_input.emit_fire) begin
        int k;
        k = 0;
        while (k < flight.size() && flight[k].popped)
          k++;
        if (fbe_tb.dut.u_input.insert_close) begin
          beat_t beat;
          beat.accepted = edge_count;
          beat.last = 1;
          beat.contended = 1;
          beat.popped = 1;
          beat.burst = burst_contended.size() - 1;
          flight.insert(k, beat);
          closing++;
        end else if (k == flight.size()) begin
          lose("a beat left the entry register that the probe did not see accepted");
        end else begin
          flight[k].popped = 1;
          flight[k].burst = burst_contended.size() - (fbe_tb.dut.u_input.start_burst ? 0 : 1);
          if (edge_count != flight[k].accepted + 1 || !fbe_tb.dut.u_input.to_bypass)
            flight[k].contended = 1;
        end
      end

      // BURST ORDER
      if (fbe_tb.dut.u_input.queue_push) begin
        burst_contended.push_back(1'b0);
        burst_dropped.push_back(1'b0);
        burst_nodes.push_back(0);
      end
      if (fbe_tb.dut.u_directory.burst_valid && fbe_tb.dut.u_directory.burst_ready)
        bursts_issued++;
      if (fbe_tb.dut.u_directory.assign_accept) begin
        if (bursts_assigned >= burst_dropped.size()) begin
          lose("a lane assignment for a burst that the input did not queue");
        end else begin
          burst_dropped[bursts_assigned] = fbe_tb.dut.u_directory.assign_drop;
          burst_nodes[bursts_assigned] = int'(fbe_tb.dut.start_nodes);
        end
        bursts_assigned++;
      end
      if (fbe_tb.dut.u_extract.queue_pop)
        bursts_picked++;

      if ((fbe_tb.dut.step_valid & fbe_tb.dut.step_ready) != '0)
        take_step();

      // ACCEPTANCE
      if (fbe_tb.fail_valid && fbe_tb.fail_ready && fbe_tb.reset_acted) begin
        beat_t beat;
        beat.accepted = edge_count;
        beat.last = fbe_tb.fail_last;
        beat.contended = 0;
        beat.popped = 0;
        beat_runs(beat, int'(fbe_tb.fail_beat), fbe_tb.fail_mask);
        flight.push_back(beat);
      end
    end
  end

  // RESULT
  // The bench prints its verdict first, so this check has a verdict line of its own.
  final begin
    while (flight.size() != 0 && stepless(flight[$]))
      void'(flight.pop_back());
    for (int k = 0; k <= LIMIT + 1; k++)
      if (histogram[k] != 0)
        $display("note: latency %0d%s cycles for %0d beats", k, (k > LIMIT) ? " or more" : "", histogram[k]);
    $display("note: latency measured on %0d beats (%0d on a stored list), %0d excluded for contention", measured,
             on_stored_list, excluded);
    $display("note: %0d beats with more than four runs, %0d closing beats inserted", dense, closing);
    if (measured != 0)
      $display("FIGURE latency_cycles %0d", worst);
    if (lost)
      $display("LATENCY FAIL: %s", lost_reason);
    else if (measured == 0)
      $display("LATENCY FAIL: no beat crossed without contention");
    else if (flight.size() != 0)
      $display("LATENCY FAIL: %0d beats never reached a lane", flight.size());
    else if (worst > LIMIT)
      $display("LATENCY FAIL: %0d cycles, above %0d", worst, LIMIT);
    else
      $display("LATENCY PASS");
  end

endmodule

// The sign-off command refuses a testbench that reaches inside the design, so
// the probe is bound in only where the latency target compiles this file.
bind fbe_tb fbe_latency_probe u_latency_probe ();
