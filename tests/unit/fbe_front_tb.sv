// Unit testbench of the input unit and the run extractor against a reference model.
`timescale 1ns / 1ps

module fbe_front_tb;
  import fbe_pkg::*;

  localparam int LANES = 4;

  // DUT SIGNALS
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 dp_clear = 1'b0;
  logic                 fail_valid = 1'b0;
  logic                 fail_ready;
  logic [MASK_BITS-1:0] fail_mask = '0;
  logic [ROW_BITS-1:0]  fail_row = '0;
  logic [BEAT_BITS-1:0] fail_beat = '0;
  logic                 fail_last = 1'b0;
  logic                 accept_enable = 1'b0;
  logic                 close_cmd = 1'b0;
  logic                 beat_valid;
  logic                 beat_ready;
  logic [MASK_BITS-1:0] beat_mask;
  logic [BEAT_BITS-1:0] beat_index;
  logic                 beat_last;
  logic                 burst_valid;
  logic                 burst_ready;
  logic [ROW_BITS-1:0]  burst_row;
  logic                 burst_open;
  logic                 input_idle;
  logic                 ev_beat;
  logic                 ev_burst;
  logic                 ev_row_error;
  logic                 ev_index_error;
  logic                 assign_valid;
  logic                 assign_ready;
  logic [2:0]           assign_lane;
  logic                 assign_drop;
  logic [LANES-1:0]     step_valid;
  logic [LANES-1:0]     step_ready;
  logic [2:0]           step_count;
  logic [STEP_RUNS*RUN_BITS-1:0] step_runs;
  logic                 step_last;
  logic                 extract_idle;

  always #5 clk = ~clk;

  fbe_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .dp_clear       (dp_clear),
    .fail_valid     (fail_valid),
    .fail_ready     (fail_ready),
    .fail_mask      (fail_mask),
    .fail_row       (fail_row),
    .fail_beat      (fail_beat),
    .fail_last      (fail_last),
    .accept_enable  (accept_enable),
    .close_cmd      (close_cmd),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_mask      (beat_mask),
    .beat_index     (beat_index),
    .beat_last      (beat_last),
    .burst_valid    (burst_valid),
    .burst_ready    (burst_ready),
    .burst_row      (burst_row),
    .burst_open     (burst_open),
    .burst_open_row (),
    .offer_idle     (),
    .input_idle     (input_idle),
    .ev_beat        (ev_beat),
    .ev_burst       (ev_burst),
    .ev_row_error   (ev_row_error),
    .ev_index_error (ev_index_error)
  );

  fbe_extract #(.LANES(LANES)) u_extract (
    .clk          (clk),
    .rst_n        (rst_n),
    .dp_clear     (dp_clear),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_mask    (beat_mask),
    .beat_index   (beat_index),
    .beat_last    (beat_last),
    .assign_valid (assign_valid),
    .assign_ready (assign_ready),
    .assign_lane  (assign_lane),
    .assign_drop  (assign_drop),
    .step_valid   (step_valid),
    .step_ready   (step_ready),
    .step_count   (step_count),
    .step_runs    (step_runs),
    .step_last    (step_last),
    .extract_idle (extract_idle)
  );

  // BENCH CONTROLS
  int  errors = 0;
  int  cycle = 0;
  int  lane_ready_percent = 100;   // chance that a lane takes a step
  int  directory_percent = 100;    // chance that the directory takes a burst
  int  drop_modulus = 0;           // rows with row % modulus == 1 are dropped
  logic lanes_stopped = 1'b0;
  int  ready_pulses = 0;           // cycles in which every lane takes a step

  // DIRECTORY MODEL
  int  assigned_lane [$];
  bit  assigned_drop [$];
  int  assigned_count = 0;
  logic directory_take = 1'b1;

  always @(negedge clk) begin
    directory_take <= ($urandom_range(99) < directory_percent);
  end

  assign burst_ready = assign_ready & directory_take;
  assign assign_valid = burst_valid & directory_take;
  assign assign_lane = 3'(assigned_count % LANES);
  assign assign_drop = (drop_modulus != 0) && ((int'(burst_row) % drop_modulus) == 1);

  // LANE MODEL
  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      step_ready[l] <= (ready_pulses > 0) || (!lanes_stopped && ($urandom_range(99) < lane_ready_percent));
    end
    if (ready_pulses > 0) ready_pulses <= ready_pulses - 1;
  end

  // REFERENCE MODEL
  typedef struct {
    logic [MASK_BITS-1:0] mask;
    logic [BEAT_BITS-1:0] index;
    logic                 last;
    int                   burst;
  } beat_t;

  typedef struct {
    int                            lane;
    logic [2:0]                    count;
    logic [STEP_RUNS*RUN_BITS-1:0] runs;
    logic                          last;
  } step_t;

  beat_t expect_beats [$];
  beat_t step_source [$];
  step_t expect_steps [$];
  int    expect_rows [$];
  bit    model_open = 0;
  int    model_row = 0;
  int    model_index = 0;
  int    model_bursts = 0;
  int    model_row_errors = 0;
  int    model_index_errors = 0;
  int    model_beats = 0;
  int    seen_beats = 0;
  int    seen_bursts = 0;
  int    seen_row_errors = 0;
  int    seen_index_errors = 0;
  int    seen_steps = 0;
  int    seen_stream = 0;

  function automatic void model_close();
    beat_t b;
    b.mask = '0;
    b.index = 5'(model_index);
    b.last = 1'b1;
    b.burst = model_bursts - 1;
    expect_beats.push_back(b);
    step_source.push_back(b);
    model_open = 0;
  endfunction

  function automatic void model_beat(logic [MASK_BITS-1:0] mask, int row, int index, bit last);
    beat_t b;
    if (model_open && row != model_row) begin
      model_row_errors++;
      model_close();
    end else if (model_open && index <= model_index) begin
      model_index_errors++;
      model_close();
    end
    if (!model_open) begin
      expect_rows.push_back(row);
      model_bursts++;
    end
    b.mask = mask;
    b.index = 5'(index);
    b.last = last;
    b.burst = model_bursts - 1;
    expect_beats.push_back(b);
    step_source.push_back(b);
    model_open = !last;
    model_row = row;
    model_index = index;
  endfunction

  // Expand the next beat of the stream into its expected steps.
  function automatic void model_expand();
    beat_t b;
    int starts [$];
    int ends [$];
    int runs;
    int lane;
    bit drop;
    b = step_source.pop_front();
    if (b.burst >= assigned_lane.size()) begin
      $display("ERROR: steps: burst %0d left the extractor before its assignment", b.burst);
      errors++;
      return;
    end
    lane = assigned_lane[b.burst];
    drop = assigned_drop[b.burst];
    for (int i = 0; i < MASK_BITS; i++) begin
      if (b.mask[i] && (i == 0 || !b.mask[i - 1])) starts.push_back(i);
      if (b.mask[i] && (i == MASK_BITS - 1 || !b.mask[i + 1])) ends.push_back(i);
    end
    runs = starts.size();
    if (drop) return;
    if (runs == 0 && b.last) begin
      step_t s;
      s.lane = lane;
      s.count = 3'd0;
      s.runs = '0;
      s.last = 1'b1;
      expect_steps.push_back(s);
    end
    for (int k = 0; k < runs; k += 4) begin
      step_t s;
      s.lane = lane;
      s.count = 3'((runs - k) >= 4 ? 4 : runs - k);
      s.runs = '0;
      for (int j = 0; j < int'(s.count); j++) begin
        s.runs[RUN_BITS * j +: RUN_BITS] = {b.index, 7'(starts[k + j]), b.index, 7'(ends[k + j])};
      end
      s.last = b.last && (k + 4 >= runs);
      expect_steps.push_back(s);
    end
  endfunction

  function automatic void model_reset();
    while (assigned_lane.size() < model_bursts) begin
      assigned_lane.push_back(0);
      assigned_drop.push_back(1'b1);
    end
    expect_beats.delete();
    step_source.delete();
    expect_steps.delete();
    expect_rows.delete();
    model_open = 0;
  endfunction

  // MONITOR
  int  ready_low_cycles = 0;
  int  accept_cycle = -1;
  int  take_cycle = -1;
  bit  accepted;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    accepted = fail_valid && fail_ready;
    if (rst_n && !dp_clear) begin
      if (close_cmd && model_open) model_close();
      if (accepted) begin
        model_beats++;
        model_beat(fail_mask, int'(fail_row), int'(fail_beat), fail_last);
        if (accept_cycle < 0) accept_cycle = cycle;
      end
      if (accept_enable && !fail_ready) ready_low_cycles++;
      if (ev_beat) seen_beats++;
      if (ev_burst) seen_bursts++;
      if (ev_row_error) seen_row_errors++;
      if (ev_index_error) seen_index_errors++;

      // Beat stream
      if (beat_valid && beat_ready) begin
        beat_t e;
        seen_stream++;
        if (expect_beats.size() == 0) begin
          $display("ERROR: beat stream: unexpected beat index %0d", beat_index);
          errors++;
        end else begin
          e = expect_beats.pop_front();
          if (e.mask !== beat_mask || e.index !== beat_index || e.last !== beat_last) begin
            $display("ERROR: beat stream: got index %0d last %0d mask %h, expected index %0d last %0d mask %h",
                   beat_index, beat_last, beat_mask, e.index, e.last, e.mask);
            errors++;
          end
        end
      end

      // Burst queue
      if (burst_valid && burst_ready) begin
        int r;
        if (expect_rows.size() == 0) begin
          $display("ERROR: burst queue: unexpected row %0d", burst_row);
          errors++;
        end else begin
          r = expect_rows.pop_front();
          if (r != int'(burst_row)) begin
            $display("ERROR: burst queue: got row %0d, expected %0d", burst_row, r);
            errors++;
          end
        end
        assigned_lane.push_back(int'(assign_lane));
        assigned_drop.push_back(assign_drop);
        assigned_count <= assigned_count + 1;
      end

      // Steps
      if ($countones(step_valid) > 1) begin
        $display("ERROR: step_valid is not one-hot: %b", step_valid);
        errors++;
      end
      if ((step_valid & step_ready) != '0) begin
        step_t e;
        int lane;
        seen_steps++;
        if (take_cycle < 0) take_cycle = cycle;
        lane = 0;
        for (int l = 0; l < LANES; l++) if (step_valid[l]) lane = l;
        while (expect_steps.size() == 0 && step_source.size() != 0) model_expand();
        if (expect_steps.size() == 0) begin
          $display("ERROR: steps: unexpected step for lane %0d", lane);
          errors++;
        end else begin
          e = expect_steps.pop_front();
          if (e.lane != lane || e.count !== step_count || e.runs !== step_runs || e.last !== step_last) begin
            $display("ERROR: steps: got lane %0d count %0d last %0d runs %h, expected lane %0d count %0d last %0d runs %h",
                   lane, step_count, step_last, step_runs, e.lane, e.count, e.last, e.runs);
            errors++;
          end
        end
      end
    end
  end

  // STIMULUS
  typedef struct {
    logic [MASK_BITS-1:0] mask;
    int                   row;
    int                   index;
    bit                   last;
  } item_t;

  item_t send_queue [$];
  int    valid_percent = 100;

  always @(negedge clk) begin
    if (accepted) begin
      void'(send_queue.pop_front());
    end
    if (send_queue.size() != 0 && ($urandom_range(99) < valid_percent || fail_valid)) begin
      fail_valid <= 1'b1;
      fail_mask <= send_queue[0].mask;
      fail_row <= 10'(send_queue[0].row);
      fail_beat <= 5'(send_queue[0].index);
      fail_last <= send_queue[0].last;
    end else begin
      fail_valid <= 1'b0;
    end
  end

  task automatic send(logic [MASK_BITS-1:0] mask, int row, int index, bit last);
    item_t it;
    it.mask = mask;
    it.row = row;
    it.index = index;
    it.last = last;
    send_queue.push_back(it);
  endtask

  function automatic logic [MASK_BITS-1:0] random_mask(int style);
    logic [MASK_BITS-1:0] m;
    m = '0;
    case (style)
      0: m = '0;
      1: m = '1;
      2: for (int i = 0; i < 4; i++) m[i * 32 +: 32] = $urandom();
      3: begin
        for (int i = 0; i < MASK_BITS; i++) m[i] = ($urandom_range(7) == 0);
      end
      4: for (int i = 0; i < MASK_BITS; i += 2) m[i] = 1'b1;
      default: begin
        int a;
        int b;
        a = $urandom_range(MASK_BITS - 1);
        b = $urandom_range(MASK_BITS - 1);
        if (a > b) begin int t; t = a; a = b; b = t; end
        for (int i = a; i <= b; i++) m[i] = 1'b1;
      end
    endcase
    return m;
  endfunction

  task automatic wait_drained(int limit);
    int n;
    n = 0;
    while ((send_queue.size() != 0 || !input_idle || !extract_idle) && n < limit) begin
      @(posedge clk);
      n++;
    end
    @(posedge clk);
    if (n >= limit) begin
      $display("ERROR: time-out waiting for the pipeline to drain");
      errors++;
    end
  endtask

  task automatic check_empty(string name);
    while (step_source.size() != 0) model_expand();
    if (expect_beats.size() != 0 || expect_steps.size() != 0 || expect_rows.size() != 0) begin
      $display("ERROR: %s: %0d beats, %0d steps and %0d rows still expected", name,
             expect_beats.size(), expect_steps.size(), expect_rows.size());
      errors++;
    end
    if (seen_beats != model_beats || seen_bursts != model_bursts ||
        seen_row_errors != model_row_errors || seen_index_errors != model_index_errors) begin
      $display("ERROR: %s: events beats %0d/%0d bursts %0d/%0d row errors %0d/%0d index errors %0d/%0d", name,
             seen_beats, model_beats, seen_bursts, model_bursts, seen_row_errors, model_row_errors,
             seen_index_errors, model_index_errors);
      errors++;
    end
    $display("CASE %s: errors so far %0d, bursts %0d, steps %0d", name, errors, model_bursts, seen_steps);
  endtask

  task automatic pulse_close();
    @(negedge clk);
    close_cmd = 1'b1;
    @(negedge clk);
    close_cmd = 1'b0;
  endtask

  // TESTS
  int max_fill;
  int stop_cycles;
  int start_steps;
  logic [MASK_BITS-1:0] m;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (fail_ready !== 1'b0) begin
      $display("ERROR: fail_ready high while accept_enable is low");
      errors++;
    end
    accept_enable = 1'b1;
    @(negedge clk);

    // Latency of one beat through an idle block
    m = '0;
    m[3:1] = 3'b111;
    m[40] = 1'b1;
    m[127:100] = '1;
    send(m, 5, 0, 1);
    wait_drained(100);
    $display("FIGURE front_latency %0d", take_cycle - accept_cycle);
    if (take_cycle - accept_cycle > 8) begin
      $display("ERROR: latency %0d cycles is above 8", take_cycle - accept_cycle);
      errors++;
    end
    check_empty("latency");

    // Framing: a plain burst, a row change, a falling index, a repeated index
    send(random_mask(5), 10, 0, 0);
    send(random_mask(5), 10, 1, 0);
    send(random_mask(5), 10, 2, 1);
    send(random_mask(5), 11, 0, 0);
    send(random_mask(5), 11, 1, 0);
    send(random_mask(5), 12, 0, 0);
    send(random_mask(5), 12, 3, 0);
    send(random_mask(5), 12, 2, 0);
    send(random_mask(5), 12, 2, 1);
    send(random_mask(5), 13, 4, 1);
    ready_low_cycles = 0;
    wait_drained(200);
    if (model_row_errors != 1 || model_index_errors != 2) begin
      $display("ERROR: framing: model counted %0d row and %0d index errors", model_row_errors, model_index_errors);
      errors++;
    end
    if (ready_low_cycles != 3) begin
      $display("ERROR: framing: fail_ready low for %0d cycles, expected 3", ready_low_cycles);
      errors++;
    end
    check_empty("framing");

    // Close command with a burst open, then with none open
    send(random_mask(5), 20, 0, 0);
    send(random_mask(5), 20, 1, 0);
    wait_drained(100);
    if (burst_open !== 1'b1) begin
      $display("ERROR: burst_open low with a burst open");
      errors++;
    end
    ready_low_cycles = 0;
    pulse_close();
    wait_drained(100);
    if (ready_low_cycles != 1) begin
      $display("ERROR: close: fail_ready low for %0d cycles, expected 1", ready_low_cycles);
      errors++;
    end
    if (burst_open !== 1'b0) begin
      $display("ERROR: burst_open high after close");
      errors++;
    end
    ready_low_cycles = 0;
    pulse_close();
    wait_drained(100);
    if (ready_low_cycles != 0) begin
      $display("ERROR: close with no burst open: fail_ready low for %0d cycles", ready_low_cycles);
      errors++;
    end
    send(random_mask(5), 20, 2, 1);
    wait_drained(100);
    check_empty("close");

    // Close command in the cycle in which a beat is accepted
    send(random_mask(5), 21, 0, 0);
    send(random_mask(5), 21, 1, 0);
    @(negedge clk);
    #1;
    while (!(fail_valid && fail_ready && fail_beat == 5'd1)) begin
      @(negedge clk);
      #1;
    end
    close_cmd = 1'b1;
    @(negedge clk);
    close_cmd = 1'b0;
    send(random_mask(5), 21, 2, 1);
    wait_drained(100);
    check_empty("close_with_beat");

    // Close command while earlier beats wait behind a stalled lane
    lanes_stopped = 1'b1;
    for (int i = 0; i < 20; i++) send(random_mask(3), 22, i, 0);
    repeat (30) @(negedge clk);
    close_cmd = 1'b1;
    @(negedge clk);
    close_cmd = 1'b0;
    send(random_mask(3), 22, 20, 1);
    repeat (10) @(negedge clk);
    lanes_stopped = 1'b0;
    wait_drained(300);
    check_empty("close_behind_stall");

    // Bypass with a beat still in the read register: with the lanes stopped,
    // eight beats fill the extractor, the output and bypass registers and one
    // buffer slot. One step taken moves the last of them into the read
    // register, and the ninth beat must queue behind it.
    lanes_stopped = 1'b1;
    for (int i = 0; i < 8; i++) send(random_mask(5), 23, i, 0);
    repeat (40) @(negedge clk);
    ready_pulses = 1;
    repeat (10) @(negedge clk);
    if (!(u_input.read_valid && u_input.buffer_count == 0)) begin
      $display("ERROR: bypass_order: the read register does not hold the last beat");
      errors++;
    end
    send(random_mask(5), 23, 8, 1);
    repeat (20) @(negedge clk);
    lanes_stopped = 1'b0;
    wait_drained(300);
    check_empty("bypass_order");

    // First beat held until its assignment arrives
    directory_percent = 0;
    start_steps = seen_steps;
    send(random_mask(3), 24, 0, 0);
    send(random_mask(3), 24, 1, 1);
    send(random_mask(3), 25, 0, 1);
    repeat (50) @(negedge clk);
    if (seen_steps != start_steps) begin
      $display("ERROR: steps sent before any assignment");
      errors++;
    end
    directory_percent = 100;
    wait_drained(300);
    check_empty("assignment_wait");

    // Full buffer under back-pressure
    lanes_stopped = 1'b1;
    for (int b = 0; b < 13; b++) begin
      for (int i = 0; i < 32; i++) send(random_mask(2), 100 + b, i, i == 31);
    end
    max_fill = 0;
    stop_cycles = 0;
    for (int c = 0; c < 600; c++) begin
      @(negedge clk);
      if (int'(u_input.buffer_count) > max_fill) max_fill = int'(u_input.buffer_count);
    end
    if (max_fill != 256) begin
      $display("ERROR: buffer filled to %0d, expected 256", max_fill);
      errors++;
    end
    if (fail_ready !== 1'b0) begin
      $display("ERROR: fail_ready high with the buffer full");
      errors++;
    end
    lane_ready_percent = 60;
    lanes_stopped = 1'b0;
    wait_drained(20000);
    lane_ready_percent = 100;
    check_empty("full_buffer");
    $display("FIGURE buffer_max_fill %0d", max_fill);

    // Dense beats and random traffic against the model
    valid_percent = 70;
    lane_ready_percent = 50;
    directory_percent = 60;
    drop_modulus = 5;
    for (int b = 0; b < 400; b++) begin
      int row;
      int beats;
      int index;
      row = $urandom_range(1023);
      beats = $urandom_range(1, 6);
      index = $urandom_range(3);
      for (int i = 0; i < beats; i++) begin
        int style;
        style = $urandom_range(5);
        if ($urandom_range(19) == 0) row = $urandom_range(1023);
        if ($urandom_range(19) == 0) index = index - 1;
        if (index < 0) index = 0;
        send(random_mask(style), row, index, (i == beats - 1) && ($urandom_range(9) != 0));
        index = index + $urandom_range(1, 3);
        if (index > 31) begin
          index = 0;
        end
      end
      if ($urandom_range(15) == 0) begin
        while (send_queue.size() > 2) @(negedge clk);
        close_cmd = 1'b1;
        @(negedge clk);
        close_cmd = 1'b0;
      end
    end
    wait_drained(100000);
    pulse_close();
    wait_drained(100);
    check_empty("random");

    // Sustained rate with free lanes
    valid_percent = 100;
    lane_ready_percent = 100;
    directory_percent = 100;
    drop_modulus = 0;
    for (int b = 0; b < 64; b++) begin
      for (int i = 0; i < 32; i++) send(random_mask(5), b, i, i == 31);
    end
    begin
      int first;
      int beats_before;
      first = cycle;
      beats_before = seen_stream;
      wait_drained(10000);
      $display("FIGURE stream_rate_per_1000 %0d", ((seen_stream - beats_before) * 1000) / (cycle - first));
    end
    check_empty("rate");

    // Clear in mid-traffic
    lanes_stopped = 1'b1;
    for (int i = 0; i < 40; i++) send(random_mask(3), 300, i % 32, 0);
    repeat (60) @(negedge clk);
    accept_enable = 1'b0;
    @(negedge clk);
    dp_clear = 1'b1;
    send_queue.delete();
    @(negedge clk);
    dp_clear = 1'b0;
    model_reset();
    if (!input_idle || !extract_idle || burst_open) begin
      $display("ERROR: clear: input_idle %0d extract_idle %0d burst_open %0d", input_idle, extract_idle, burst_open);
      errors++;
    end
    lanes_stopped = 1'b0;
    accept_enable = 1'b1;
    repeat (2) @(negedge clk);
    send(random_mask(5), 300, 5, 1);
    wait_drained(100);
    check_empty("clear");

    if (errors == 0) $display("PASS fbe_front_tb");
    else $fatal(1, "FAIL fbe_front_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL fbe_front_tb: time-out");
  end

endmodule
