`timescale 1ns/1ps

module fbe_tb;

  import fbe_ref_model::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_READOUT = 12'h00C;
  localparam logic [11:0] ADDR_BEATS = 12'h010;
  localparam logic [11:0] ADDR_BURSTS = 12'h014;
  localparam logic [11:0] ADDR_ROW_ERRORS = 12'h018;
  localparam logic [11:0] ADDR_INDEX_ERRORS = 12'h01C;
  localparam logic [11:0] ADDR_FULL_ROWS = 12'h020;
  localparam logic [11:0] ADDR_INCOMPLETE_ROWS = 12'h024;
  localparam logic [11:0] ADDR_DROPPED_BURSTS = 12'h028;
  localparam logic [11:0] ADDR_FREE_NODES = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4642_4501;

  localparam int STATUS_SWEEP = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_READOUT_BUSY = 2;
  localparam int STATUS_BURST_OPEN = 3;
  localparam int STATUS_CLEAR_BUSY = 4;

  localparam int CONTROL_CLEAR = 1;
  localparam int CONTROL_CLOSE = 2;

  // side effects of a register write, applied by the access itself
  localparam int ACT_NONE = 0;
  localparam int ACT_CLOSE = 1;
  localparam int ACT_CLEAR = 2;
  localparam int ACT_READOUT = 3;

  localparam real CFG_HALF_NS = 10.0;
  localparam real CFG_PHASE_NS = 7.3;      // cfg_clk is asynchronous to clk

  localparam int ACK_LIMIT = 6000;         // cfg_clk cycles
  localparam int POLL_LIMIT = 1500;

  // PORTS
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [30:0] scan_in;
  logic [30:0] scan_out;
  logic fail_valid;
  logic fail_ready;
  logic [127:0] fail_mask;
  logic [9:0] fail_row;
  logic [4:0] fail_beat;
  logic fail_last;
  logic rd_valid;
  logic rd_ready;
  logic [63:0] rd_data;
  logic cfg_req;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  fbe dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fail_valid(fail_valid),
    .fail_ready(fail_ready),
    .fail_mask(fail_mask),
    .fail_row(fail_row),
    .fail_beat(fail_beat),
    .fail_last(fail_last),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // CLOCKS
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.666;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  // RUN STATE
  fbe_model model;
  string test_name;
  int unsigned rng_state;
  int unsigned rd_rng_state;
  int errors;
  int max_errors;
  longint cycle;
  bit reset_acted;                         // outputs are judged only after reset has acted
  int unsigned idle_mark;                  // model version in force when IDLE was last seen
  int lanes;

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ERRORS
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void check_equal(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s: expected %0d (0x%0h), seen %0d (0x%0h)", what, expected, expected, seen, seen));
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned rnd();
    return next_random(rng_state);
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic int unsigned hash3(int a, int b, int c);
    int unsigned h;
    h = 32'h9E37_79B9 ^ (a * 32'h85EB_CA6B) ^ (b * 32'hC2B2_AE35) ^ (c * 32'h27D4_EB2F);
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    h *= 32'h297A_2D39;
    h ^= h >> 15;
    return h;
  endfunction

  // MASKS
  function automatic logic [127:0] bits(int low, int high);
    logic [127:0] ones;
    if (low < 0)
      low = 0;
    if (high > 127)
      high = 127;
    if (high < low)
      return '0;
    ones = '1;
    ones = ones >> (127 - (high - low));
    return ones << low;
  endfunction

  function automatic logic [127:0] random_mask();
    return {rnd(), rnd(), rnd(), rnd()};
  endfunction

  // FAIL INPUT DRIVER
  typedef struct {
    int row;
    int index;
    logic [127:0] mask;
    bit last;
    int gap;                               // idle cycles before the beat is offered
  } beat_t;

  beat_t beat_queue[$];
  beat_t current_beat;
  bit current_valid;
  bit hold_input;
  longint accepted_total;
  longint first_accept_cycle;
  longint last_accept_cycle;
  longint stall_cycles;
  longint first_stall_accepted;
  longint no_accept_until;                 // sweep window in which no beat may be taken
  string no_accept_reason;
  bit measuring;
  longint measure_first_cycle;
  longint measure_beats;
  longint accepted_in_rd_stall;
  longint accepted_in_cfg_reset;

  initial begin
    current_valid = 0;
    hold_input = 0;
    accepted_total = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    stall_cycles = 0;
    first_stall_accepted = -1;
    no_accept_until = -1;
    measuring = 0;
    measure_beats = 0;
    accepted_in_rd_stall = 0;
    accepted_in_cfg_reset = 0;
  end

  function automatic void on_accept(beat_t beat);
    if (cycle < no_accept_until)
      fail($sformatf("beat accepted %0d cycles before the end of the window %s", no_accept_until - cycle, no_accept_reason));
    model.beat(beat.row, beat.index, beat.mask, beat.last);
    accepted_total++;
    if (first_accept_cycle < 0)
      first_accept_cycle = cycle;
    last_accept_cycle = cycle;
    if (measuring) begin
      if (measure_beats == 0)
        measure_first_cycle = cycle;
      measure_beats++;
    end
    if (rd_valid && !rd_ready)
      accepted_in_rd_stall++;
    if (!cfg_rst_n)
      accepted_in_cfg_reset++;
  endfunction

  always @(posedge clk) begin
    if (fail_valid && fail_ready && reset_acted) begin
      if (!rst_n)
        fail("fail_ready high while rst_n is asserted");
      on_accept(current_beat);
      current_valid = 0;
    end else if (fail_valid && reset_acted && rst_n) begin
      stall_cycles++;
      if (first_stall_accepted < 0)
        first_stall_accepted = accepted_total;
    end
    if (!current_valid && !hold_input && beat_queue.size() != 0) begin
      if (beat_queue[0].gap > 0) begin
        beat_queue[0].gap--;
      end else begin
        current_beat = beat_queue.pop_front();
        current_valid = 1;
      end
    end
    fail_valid <= current_valid;
    fail_row <= current_beat.row[9:0];
    fail_beat <= current_beat.index[4:0];
    fail_mask <= current_beat.mask;
    fail_last <= current_beat.last;
  end

  function automatic void push_beat(int row, int index, logic [127:0] mask, bit last, int gap = 0);
    beat_t beat;
    beat.row = row;
    beat.index = index;
    beat.mask = mask;
    beat.last = last;
    beat.gap = gap;
    beat_queue.push_back(beat);
  endfunction

  // Beats of the windows that the runs touch, or of all 32 windows for a whole-row burst.
  function automatic void push_runs(int row, run_queue_t runs, bit whole_row, bit last = 1, int gap = 0);
    logic [127:0] masks[32];
    bit touched[32];
    int top = 0;
    bit first = 1;
    for (int w = 0; w < 32; w++) begin
      masks[w] = '0;
      touched[w] = 0;
    end
    foreach (runs[k]) begin
      for (int w = runs[k].first / 128; w <= runs[k].last / 128; w++) begin
        int low = (runs[k].first > w * 128) ? runs[k].first - w * 128 : 0;
        int high = (runs[k].last < w * 128 + 127) ? runs[k].last - w * 128 : 127;
        masks[w] |= bits(low, high);
        touched[w] = 1;
        if (w > top)
          top = w;
      end
    end
    if (whole_row)
      top = 31;
    for (int w = 0; w <= top; w++) begin
      if (whole_row || touched[w] || w == top) begin
        push_beat(row, w, masks[w], last && w == top, first ? gap : 0);
        first = 0;
      end
    end
  endfunction

  function automatic void flush_input();
    beat_queue.delete();
    current_valid = 0;
  endfunction

  // READOUT MONITOR AND SCOREBOARD
  typedef struct {
    int id;
    int row;
    int unsigned low_seq;
    bit acked;
    bit optional;                          // in flight at a register port reset
    bit may_be_absent;                     // repeat of an optional readout that was performed
  } readout_t;

  readout_t readouts[$];
  int readout_ids;
  int readouts_done;
  int optional_seen;
  logic [63:0] stream_words[$];
  bit in_stream;
  int unsigned stream_high;
  bit rd_was_stalled;
  logic [63:0] rd_held;
  longint last_word_cycle;
  bit relaxed_pool;                        // an incomplete row is accepted in place of its list
  int relaxed_incomplete;
  int relaxed_nodes;

  initial begin
    readout_ids = 0;
    readouts_done = 0;
    optional_seen = 0;
    relaxed_pool = 0;
    in_stream = 0;
    rd_was_stalled = 0;
  end

  function automatic string words_text(word_queue_t words);
    string text = "";
    foreach (words[k])
      if (k < 6)
        text = {text, $sformatf(" %016h", words[k])};
    if (words.size() > 6)
      text = {text, $sformatf(" ... (%0d words)", words.size())};
    return text;
  endfunction

  function automatic bit words_match(word_queue_t expected, word_queue_t seen);
    if (expected.size() != seen.size())
      return 0;
    foreach (expected[k])
      if (expected[k] !== seen[k])
        return 0;
    return 1;
  endfunction

  function automatic void finish_stream();
    row_version found[$];
    word_queue_t seen;
    word_queue_t expected;
    readout_t head;
    bit matched = 0;
    seen = stream_words;
    stream_words.delete();
    in_stream = 0;
    if (seen[0][63:62] != 2'b10)
      fail($sformatf("readout does not start with a header word:%s", words_text(seen)));
    while (readouts.size() != 0 && readouts[0].may_be_absent && int'(seen[0][41:32]) != readouts[0].row)
      void'(readouts.pop_front());
    if (readouts.size() == 0) begin
      fail($sformatf("readout words with no READOUT command:%s", words_text(seen)));
      return;
    end
    head = readouts.pop_front();
    model.candidates(head.row, head.low_seq, stream_high, found);
    foreach (found[k]) begin
      expected = readout_words(head.row, found[k].state, found[k].runs);
      if (words_match(expected, seen))
        matched = 1;
    end
    if (relaxed_pool) begin
      run_t none[$];
      if (matched)
        relaxed_nodes += nodes_of(int'(seen[0][5:0]));
      else if (words_match(readout_words(head.row, STATE_INCOMPLETE, none), seen)) begin
        matched = 1;
        relaxed_incomplete++;
      end
    end
    if (!matched) begin
      expected = readout_words(head.row, found[$].state, found[$].runs);
      fail($sformatf("readout of row %0d (%0d versions allowed): expected%s; seen%s", head.row, found.size(),
                     words_text(expected), words_text(seen)));
      foreach (seen[k])
        if (k >= expected.size() || seen[k] !== expected[k]) begin
          $display("  first difference at word %0d: expected %016h, seen %016h", k,
                   (k < expected.size()) ? expected[k] : 64'h0, seen[k]);
          break;
        end
    end
    if (head.optional) begin
      optional_seen++;
      if (readouts.size() != 0 && readouts[0].row == head.row)
        readouts[0].may_be_absent = 1;
    end
    readouts_done++;
  endfunction

  always @(posedge clk) begin
    if (rst_n && reset_acted) begin
      if (rd_was_stalled && !rd_valid)
        fail("rd_valid fell before the word was taken");
      else if (rd_was_stalled && rd_data !== rd_held)
        fail($sformatf("rd_data changed from %016h to %016h before the word was taken", rd_held, rd_data));
      if (rd_valid && !in_stream) begin
        in_stream = 1;
        stream_high = model.seq;
      end
      if (rd_valid && rd_ready) begin
        stream_words.push_back(rd_data);
        last_word_cycle = cycle;
        if (rd_data[61] || stream_words.size() > 17)
          finish_stream();
      end
      rd_was_stalled = rd_valid && !rd_ready;
      rd_held = rd_data;
    end else begin
      rd_was_stalled = 0;
      if (reset_acted && rd_valid)
        fail("rd_valid high while rst_n is asserted");
      if (reset_acted && fail_ready)
        fail("fail_ready high while rst_n is asserted");
    end
  end

  // READOUT HOST
  localparam int RD_READY = 0;
  localparam int RD_RANDOM = 1;
  localparam int RD_LONG_STALLS = 2;
  localparam int RD_STOPPED = 3;

  int rd_mode;
  int rd_stall_left;

  initial begin
    rd_mode = RD_READY;
    rd_stall_left = 0;
  end

  // Tests change rd_ready only through rd_mode. A nonblocking write from a test
  // thread is not ordered against the design's logic in the simulator, so the
  // design and the monitor can see rd_ready change on different edges.
  always @(posedge clk) begin
    case (rd_mode)
      RD_READY: rd_ready <= 1'b1;
      RD_RANDOM: rd_ready <= next_random(rd_rng_state) % 4 != 0;
      RD_LONG_STALLS: begin
        if (rd_stall_left > 0) begin
          rd_stall_left--;
          rd_ready <= 1'b0;
        end else begin
          rd_ready <= 1'b1;
          if (rd_valid && next_random(rd_rng_state) % 8 == 0)
            rd_stall_left = 50 + int'(next_random(rd_rng_state) % 750);
        end
      end
      RD_STOPPED: rd_ready <= 1'b0;
      default: ;
    endcase
  end

  // REGISTER PORT HOST
  bit cfg_lock;
  int unsigned cfg_req_seq;
  longint cfg_req_cycle;
  longint cfg_ack_cycle;
  realtime cfg_ack_rise;                   // the cfg_clk edge at which the last acknowledge rose
  realtime cfg_req_time;
  realtime rst_asserted_at;
  realtime rst_released_at;
  bit cfg_req_seen;
  bit cfg_ack_seen;

  initial begin
    cfg_lock = 0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_req_seen = 0;
    cfg_ack_seen = 0;
  end

  // An access already acknowledged when rst_n asserts, with cfg_req still
  // high, may lose its acknowledge early and is performed again after the
  // release. Its second acknowledge is let through once.
  bit ack_replay;

  initial ack_replay = 0;

  always @(negedge rst_n)
    if (reset_acted && cfg_ack && cfg_req)
      ack_replay = 1;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && reset_acted) begin
      if (cfg_ack && !cfg_ack_seen && !cfg_req_seen) begin
        if (ack_replay)
          $display("note: cfg_ack rose at %0.1f ns with no request, replaying an access acknowledged before rst_n",
                   $realtime - 2.0 * CFG_HALF_NS);
        else
          fail("cfg_ack rose with no request");
        ack_replay = 0;
      end
      if (!cfg_ack && cfg_ack_seen && cfg_req_seen && rst_n && !ack_replay)
        fail("cfg_ack fell while cfg_req was still high");
    end else if (reset_acted && cfg_ack) begin
      fail("cfg_ack high while cfg_rst_n is asserted");
    end
    cfg_req_seen = cfg_req;
    cfg_ack_seen = cfg_ack;
  end

  function automatic void on_clear_ack();
    model.clear();
    idle_mark = model.seq;
    no_accept_until = cycle + 200;
    no_accept_reason = "after the CLEAR acknowledge (sweep)";
  endfunction

  // TEST SEQUENCES
  // Timed routines live in a class so that each is compiled once rather than at every call.
  class bench_runner;

    task automatic wait_sent();
      while (beat_queue.size() != 0 || current_valid)
        @(posedge clk);
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_readouts(string where, int limit = 30000);
      int waited = 0;
      while (readouts.size() != 0 || in_stream) begin
        if (readouts.size() != 0 && !in_stream && readouts[0].may_be_absent && readouts.size() == 1 && waited > 3000) begin
          void'(readouts.pop_front());
          break;
        end
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d readouts never arrived, the first for row %0d", where, readouts.size(),
                         (readouts.size() != 0) ? readouts[0].row : -1));
          readouts.delete();
          break;
        end
      end
    endtask

    // One four-phase access. Commands change the model where the interface says they take effect.
    task automatic cfg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit ok, input int action = ACT_NONE, input bit at_once = 0, input int hold_after_ack = 0);
      int waited;
      int id;
      ok = 0;
      rdata = '0;
      while (cfg_lock)
        @(negedge cfg_clk);
      cfg_lock = 1;
      if (!at_once)
        @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_lock = 0;
        return;
      end
      cfg_we = we;
      cfg_addr = addr;
      cfg_wdata = wdata;
      cfg_req = 1'b1;
      cfg_req_seq = model.seq;
      cfg_req_cycle = cycle;
      cfg_req_time = $realtime;
      ack_replay = 0;
      if (action == ACT_CLOSE)
        model.close();
      if (action == ACT_READOUT) begin
        readout_t entry;
        entry.id = readout_ids++;
        entry.row = int'(wdata[9:0]);
        entry.low_seq = idle_mark;
        entry.acked = 0;
        entry.optional = 0;
        entry.may_be_absent = 0;
        id = entry.id;
        readouts.push_back(entry);
      end
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n)
          break;
        if (cfg_ack)
          break;
        waited++;
        if (waited > ACK_LIMIT) begin
          fail($sformatf("no cfg_ack for the %s of 0x%03h", we ? "write" : "read", addr));
          break;
        end
      end
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        foreach (readouts[k])
          if (action == ACT_READOUT && readouts[k].id == id)
            readouts[k].optional = 1;
        cfg_lock = 0;
        return;
      end
      rdata = cfg_rdata;
      cfg_ack_cycle = cycle;
      cfg_ack_rise = $realtime - 2.0 * CFG_HALF_NS;
      if (action == ACT_CLEAR)
        on_clear_ack();
      if (action == ACT_READOUT)
        foreach (readouts[k])
          if (readouts[k].id == id)
            readouts[k].acked = 1;
      repeat (hold_after_ack) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_ack || !cfg_rst_n)
          break;
        waited++;
        if (waited > ACK_LIMIT) begin
          fail("cfg_ack never fell after cfg_req fell");
          break;
        end
      end
      ok = cfg_rst_n;
      cfg_lock = 0;
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
      bit ok;
      cfg_access(1'b0, addr, '0, value, ok);
      if (!ok)
        fail($sformatf("read of 0x%03h cut off by a register port reset", addr));
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] value, input int action = ACT_NONE);
      bit ok;
      logic [31:0] ignored;
      cfg_access(1'b1, addr, value, ignored, ok, action);
      if (!ok)
        fail($sformatf("write of 0x%03h cut off by a register port reset", addr));
    endtask

    task automatic readout(int row);
      reg_write(ADDR_READOUT, 32'(row), ACT_READOUT);
    endtask

    // CLOSE once every queued beat has been taken, with no beat offered meanwhile
    task automatic close_burst();
      wait_sent();
      hold_input = 1;
      @(posedge clk);
      reg_write(ADDR_CONTROL, CONTROL_CLOSE, ACT_CLOSE);
      hold_input = 0;
    endtask

    task automatic clear_bitmap();
      reg_write(ADDR_CONTROL, CONTROL_CLEAR, ACT_CLEAR);
    endtask

    task automatic check_reg(logic [11:0] addr, longint expected, string name);
      logic [31:0] value;
      reg_read(addr, value);
      check_equal(name, value, expected);
    endtask

    // IDLE AND COUNTERS
    function automatic void check_idle_status(logic [31:0] status);
      if (status[STATUS_SWEEP] || status[STATUS_BURST_OPEN] || status[STATUS_CLEAR_BUSY])
        fail($sformatf("STATUS 0x%08h has IDLE with SWEEP, BURST_OPEN or CLEAR_BUSY set", status));
      if (status[7:5] != 0 || status[31:11] != 0)
        fail($sformatf("STATUS 0x%08h has unused bits set", status));
      if (lanes > 0 && int'(status[10:8]) != lanes)
        fail($sformatf("STATUS.LANES changed from %0d to %0d", lanes, status[10:8]));
    endfunction

    // Poll STATUS until IDLE, after every queued beat has gone and no burst is left open.
    task automatic wait_idle(string where);
      logic [31:0] status;
      int polls = 0;
      wait_sent();
      if (model.open)
        fail($sformatf("%s: waiting for IDLE with a burst open", where));
      forever begin
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_IDLE] && cfg_req_cycle > last_accept_cycle)
          break;
        polls++;
        if (polls > POLL_LIMIT) begin
          fail($sformatf("%s: STATUS.IDLE not seen after %0d polls (STATUS 0x%08h)", where, polls, status));
          return;
        end
      end
      check_idle_status(status);
      idle_mark = cfg_req_seq;
    endtask

    task automatic check_counters(string where);
      if (model.free_nodes != POOL_NODES - model.used_nodes())
        fail("model pool count is inconsistent");
      check_reg(ADDR_BEATS, model.beats, {where, ": BEATS"});
      check_reg(ADDR_BURSTS, model.bursts, {where, ": BURSTS"});
      check_reg(ADDR_ROW_ERRORS, model.row_errors, {where, ": ROW_ERRORS"});
      check_reg(ADDR_INDEX_ERRORS, model.index_errors, {where, ": INDEX_ERRORS"});
      check_reg(ADDR_FULL_ROWS, model.full_rows, {where, ": FULL_ROWS"});
      check_reg(ADDR_INCOMPLETE_ROWS, model.incomplete_rows, {where, ": INCOMPLETE_ROWS"});
      check_reg(ADDR_DROPPED_BURSTS, model.dropped_bursts, {where, ": DROPPED_BURSTS"});
      check_reg(ADDR_FREE_NODES, model.free_nodes, {where, ": FREE_NODES"});
    endtask

    task automatic settle(string where);
      wait_idle(where);
      check_counters(where);
    endtask

    // The lists of the given rows, read back after IDLE
    task automatic check_rows(int rows[$], string where);
      foreach (rows[k])
        readout(rows[k]);
      wait_readouts(where);
    endtask

    task automatic check_row_range(int first, int last, string where, int step = 1);
      int rows[$];
      for (int row = first; row <= last; row += step)
        rows.push_back(row);
      check_rows(rows, where);
    endtask

    // The pool is exact only with a margin for the lanes in flight.
    function automatic void check_pool_margin(string where);
      if (model.min_free_nodes < 96)
        fail($sformatf("%s: the case left only %0d free nodes, below the margin for lanes in flight", where,
                       model.min_free_nodes));
    endfunction

    // RESET AND START
    task automatic start_resets();
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      reset_acted = 0;
      repeat (4) @(posedge cfg_clk);
      repeat (2) @(posedge clk);
      reset_acted = 1;
    endtask

    task automatic release_resets();
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      no_accept_until = cycle + 200;
      no_accept_reason = "after the rst_n release (sweep)";
    endtask

    task automatic read_lanes();
      logic [31:0] status;
      reg_read(ADDR_STATUS, status);
      lanes = int'(status[10:8]);
      if (lanes < 2 || lanes > 6)
        fail($sformatf("STATUS.LANES is %0d, outside 2 to 6", lanes));
    endtask

    task automatic check_register_map();
      logic [31:0] value;
      check_reg(ADDR_ID, ID_VALUE, "ID");
      check_reg(ADDR_CONTROL, 0, "CONTROL read");
      check_reg(ADDR_READOUT, 0, "READOUT read");
      check_reg(12'h030, 0, "unused address 0x030");
      check_reg(12'hFFC, 0, "unused address 0xFFC");
      check_reg(ADDR_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");
    endtask

    task automatic init();
      start_resets();
      release_resets();
      lanes = 0;
      wait_idle("start");
      read_lanes();
      check_register_map();
      check_counters("start");
    endtask

    // FIGURES
    task automatic measure_start();
      measuring = 1;
      measure_beats = 0;
    endtask

    // Beats per 1,000 cycles from the first beat of the window to the cycle at
    // which STATUS.IDLE is seen. Polling starts before the queue drains.
    task automatic measure_end(string figure, longint expected_beats);
      logic [31:0] status;
      int polls = 0;
      longint cycles;
      while (beat_queue.size() > 48)
        @(posedge clk);
      forever begin
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_IDLE] && beat_queue.size() == 0 && !current_valid && cfg_req_cycle > last_accept_cycle)
          break;
        polls++;
        if (polls > POLL_LIMIT) begin
          fail($sformatf("%s: STATUS.IDLE not seen", figure));
          return;
        end
      end
      idle_mark = cfg_req_seq;
      check_idle_status(status);
      measuring = 0;
      check_equal({figure, " beats"}, measure_beats, expected_beats);
      cycles = cfg_ack_cycle - measure_first_cycle;
      $display("FIGURE %s %0d", figure, (measure_beats * 1000) / cycles);
      $display("note: %s over %0d beats in %0d cycles", figure, measure_beats, cycles);
    endtask

    // SLOT RUNS
    // Each row has one slot per window, 16 columns wide at a position of its own.
    // Runs always cover the slot's centre, so repeated bursts join within a slot
    // and a row never holds more than 32 runs.
    function automatic run_t slot_run(int row, int window, int variant);
      run_t run;
      int unsigned h = hash3(row, window, 17);
      int centre = window * 128 + 16 * int'(h % 8) + 8;
      int unsigned v = hash3(row, window, variant + 100);
      run.first = centre - int'(v % 7);
      run.last = centre + int'((v >> 4) % 7);
      return run;
    endfunction

    function automatic void push_slot_burst(int row, int windows[$], int variant, int gap = 0, bit last = 1);
      run_queue_t runs;
      windows.sort();
      foreach (windows[k])
        runs.push_back(slot_run(row, windows[k], variant));
      push_runs(row, runs, 0, last, gap);
    endfunction

    function automatic void push_slot_row(int row, int slots, int variant);
      run_queue_t runs;
      for (int w = 0; w < 32; w++)
        if (int'(hash3(row, w, 5) % 32) < slots)
          runs.push_back(slot_run(row, w, variant));
      push_runs(row, runs, 1);
    endfunction

    function automatic void random_windows(ref int windows[$], input int count);
      int chosen[32];
      windows.delete();
      for (int w = 0; w < 32; w++)
        chosen[w] = 0;
      for (int k = 0; k < count; k++)
        chosen[rnd_range(0, 31)] = 1;
      for (int w = 0; w < 32; w++)
        if (chosen[w])
          windows.push_back(w);
    endfunction

    // Random slot bursts over rows [first_row, first_row + row_count)
    function automatic void push_random_slot_bursts(int bursts, int first_row, int row_count, int max_beats, int max_gap);
      int windows[$];
      for (int k = 0; k < bursts; k++) begin
        random_windows(windows, rnd_range(1, max_beats));
        push_slot_burst(first_row + rnd_range(0, row_count - 1), windows, rnd_range(0, 7), rnd_range(0, max_gap));
      end
    endfunction

    // WORKLOAD
    // Every eighth row gets one isolated run per window (32 runs, 16 nodes), the
    // others four runs of eight windows each (2 nodes): 1,920 nodes in all.
    function automatic logic [127:0] workload_mask(int pass, int row, int index);
      int unsigned h;
      int s;
      int e;
      if (row % 8 == 0) begin
        h = hash3(row, index, 0);
        s = 1 + int'(h % 60);
        e = s + int'((h >> 8) % 60);
        if (pass == 0)
          return bits(s, e);
        h = hash3(row, index, 1);
        begin
          int s2 = 1 + int'(h % e);
          int low = (s2 > s) ? s2 : s;
          int e2 = low + int'((h >> 8) % (127 - low));
          return bits(s2, e2);
        end
      end
      h = hash3(row, index / 8, pass + 2);
      s = 1 + int'(h % 100);
      e = 10 + int'((h >> 8) % 117);
      case (index % 8)
        0: return bits(s, 127);
        7: return bits(0, e);
        default: return '1;
      endcase
    endfunction

    task automatic test_workload();
      init();
      measure_start();
      for (int pass = 0; pass < 2; pass++)
        for (int row = 0; row < 512; row++)
          for (int index = 0; index < 32; index++)
            push_beat(row, index, workload_mask(pass, row, index), index == 31);
      measure_end("full_row_rate", 32768);
      check_counters("workload");
      check_pool_margin("workload");
      check_row_range(0, 511, "workload rows");
      check_row_range(512, 1023, "workload unused rows", 17);
    endtask

    // SHORT BURSTS
    // Sixteen runs of two windows each, so a four-beat burst repeats two stored runs.
    function automatic logic [127:0] short_mask(int row, int index);
      int unsigned h = hash3(row, index / 2, 7);
      if (index % 2 == 0)
        return bits(1 + int'(h % 120), 127);
      return bits(0, int'((h >> 8) % 127));
    endfunction

    task automatic test_short_burst();
      logic [31:0] status;
      int rows[$];
      init();
      for (int k = 0; k < 128; k++)
        rows.push_back(8 * k + 3);
      foreach (rows[k])
        for (int index = 0; index < 32; index++)
          push_beat(rows[k], index, short_mask(rows[k], index), index == 31);
      settle("short-burst prefill");
      measure_start();
      for (int n = 0; n < 4096; n++) begin
        int row = rows[n % 128];
        int group = (n / 128) % 8;
        for (int q = 0; q < 4; q++)
          push_beat(row, 4 * group + q, short_mask(row, 4 * group + q), q == 3);
      end
      measure_end("short_burst_rate", 16384);
      reg_read(ADDR_STATUS, status);
      $display("FIGURE lanes %0d", status[10:8]);
      check_counters("short bursts");
      check_rows(rows, "short-burst rows");
    endtask

    // 33-RUN RULE AND DENSE BEATS
    function automatic logic [127:0] alternating(int first_bit, int count);
      logic [127:0] mask = '0;
      for (int k = 0; k < count; k++)
        mask[first_bit + 2 * k] = 1'b1;
      return mask;
    endfunction

    task automatic test_overflow();
      int rows[$];
      init();

      // 32 single-column runs in window 8, then [0,0] and [1024,1087]
      push_beat(5, 8, alternating(0, 32), 1);
      wait_idle("32 runs");
      check_row_range(5, 5, "32 runs");
      push_beat(5, 0, bits(0, 0), 0);
      push_beat(5, 8, bits(0, 63), 1);
      settle("33-run rule");
      check_equal("FULL_ROWS after the 33-run case", model.full_rows, 1);
      check_row_range(5, 5, "33-run rule");
      push_beat(5, 2, bits(3, 9), 1);
      settle("burst to a full row");
      check_row_range(5, 5, "burst to a full row");

      // dense beats
      push_beat(10, 3, alternating(0, 64), 1);
      push_beat(11, 0, alternating(0, 20), 0);
      push_beat(11, 1, alternating(1, 20), 1);
      push_beat(12, 0, alternating(0, 32), 1);
      push_beat(12, 0, alternating(0, 32), 1);
      push_beat(13, 0, alternating(1, 31), 0);
      push_beat(13, 31, bits(127, 127), 1);
      push_beat(14, 0, alternating(0, 32), 1);
      push_beat(14, 0, bits(0, 63), 1);
      push_beat(15, 2, alternating(1, 64), 1);
      push_beat(16, 0, alternating(0, 16), 0);
      push_beat(16, 1, alternating(0, 17), 1);
      for (int index = 0; index < 32; index++)
        push_beat(18, index, '1, index == 31);
      push_beat(19, 0, bits(0, 0), 0);
      push_beat(19, 31, bits(127, 127), 1);
      push_beat(20, 4, alternating(0, 31), 0);
      push_beat(20, 5, bits(0, 3) | bits(5, 5) | bits(7, 7), 1);
      push_beat(21, 6, alternating(0, 30) | bits(120, 127), 0);
      push_beat(21, 7, bits(0, 0) | bits(2, 2) | bits(4, 4), 1);

      // adjacent runs join from below, from above, across a window edge and within one group
      push_beat(22, 0, bits(100, 110), 1);
      push_beat(22, 0, bits(90, 99), 1);
      push_beat(22, 0, bits(111, 120), 1);
      push_beat(22, 0, bits(50, 60) | bits(62, 70), 1);
      push_beat(22, 0, bits(61, 61) | bits(72, 80), 1);
      push_beat(22, 0, bits(71, 71) | bits(81, 89), 1);
      push_beat(23, 1, bits(0, 2), 1);
      push_beat(23, 0, bits(127, 127), 1);
      push_beat(23, 1, bits(3, 3) | bits(5, 5) | bits(7, 7) | bits(9, 9) | bits(11, 11), 1);
      push_beat(23, 1, bits(4, 4) | bits(6, 6) | bits(8, 8) | bits(10, 10), 1);
      push_beat(24, 3, bits(10, 10), 0);
      push_beat(24, 4, bits(0, 0), 1);
      push_beat(24, 3, bits(11, 127), 1);
      settle("dense beats");
      for (int row = 5; row <= 24; row++)
        rows.push_back(row);
      check_rows(rows, "dense beats");

      // long lists made full-row fails back to back, so nodes return in bursts
      for (int row = 400; row < 440; row++)
        push_slot_row(row, 32, 0);
      settle("long lists");
      for (int row = 400; row < 440; row++) begin
        push_beat(row, 2 * (row % 16), alternating(0, 64), 1);
        if (row % 3 == 0)
          push_slot_row(row + 40, 32, 1);
      end
      settle("long lists made full");
      rows.delete();
      for (int row = 400; row < 480; row++)
        rows.push_back(row);
      check_rows(rows, "long lists made full");

      // random dense beats, back to back
      for (int row = 100; row < 200; row++) begin
        int bursts = rnd_range(1, 2);
        for (int b = 0; b < bursts; b++) begin
          int beats = rnd_range(1, 3);
          int index = rnd_range(0, 31 - beats);
          for (int k = 0; k < beats; k++) begin
            logic [127:0] mask;
            case (rnd_range(0, 3))
              0: mask = random_mask();
              1: mask = random_mask() & random_mask();
              2: mask = alternating(rnd_range(0, 1), rnd_range(1, 63));
              default: mask = random_mask() | random_mask();
            endcase
            push_beat(row, index, mask, k == beats - 1);
            index += rnd_range(1, 2);
            if (index > 31)
              break;
          end
          if (model.open || beat_queue.size() != 0)
            if (!beat_queue[$].last)
              beat_queue[$].last = 1;
        end
      end
      settle("random dense beats");
      check_pool_margin("random dense beats");
      rows.delete();
      for (int row = 100; row < 200; row++)
        rows.push_back(row);
      check_rows(rows, "random dense rows");

      // runs inside stored runs and against their ends, over every lane
      clear_bitmap();
      settle("clear before touching merges");
      for (int batch = 0; batch < 3; batch++)
        touching_merges(600 + 40 * batch, 40, 8);
    endtask

    // TOUCHING MERGES
    // A list of 29 to 32 runs is spread over a column span of its own, so that
    // starts and ends take every column bit. Each run is at least three columns
    // long with at least two free columns on either side.
    function automatic void spread_list(int row, ref run_queue_t runs);
      int count = 29 + row % 4;
      int span = rnd_range(6 * count, 4095);
      int base = rnd_range(0, 4095 - span);
      int width = span / count;
      runs.delete();
      for (int k = 0; k < count; k++) begin
        run_t run;
        int offset = rnd_range(0, width - 5);
        run.first = base + k * width + offset;
        run.last = run.first + rnd_range(2, width - 3 - offset);
        runs.push_back(run);
      end
    endfunction

    // One burst with runs inside a random subset of the stored runs or against
    // their ends, so that each run's place in its step of four shifts against
    // the stored entry that it touches. Runs that grow stay clear of their
    // neighbours.
    function automatic run_queue_t push_touching_burst(int row, run_queue_t stored);
      run_queue_t added;
      foreach (stored[k]) begin
        run_t run;
        int low_gap = (k == 0) ? stored[k].first : stored[k].first - stored[k - 1].last - 1;
        int high_gap = (k == stored.size() - 1) ? 4095 - stored[k].last : stored[k + 1].first - stored[k].last - 1;
        if (rnd_range(0, 9) < 4)
          continue;
        run = stored[k];
        case (rnd_range(0, 9))
          0: run.last--;
          1: run.first++;
          2: begin
            run.first = run.first + rnd_range(0, run.last - run.first);
            run.last = run.first;
          end
          3: begin
            if (high_gap >= 3) begin
              run.first = run.last + 1;
              run.last = run.first;
              stored[k].last++;
            end
          end
          4: begin
            if (low_gap >= 3) begin
              run.last = run.first - 1;
              run.first = run.last;
              stored[k].first--;
            end
          end
          default: begin
            run.first++;
            run.last--;
          end
        endcase
        added.push_back(run);
      end
      push_runs(row, added, 0);
      return stored;
    endfunction

    task automatic touching_merges(int first_row, int row_count, int passes);
      run_queue_t lists[int];
      int rows[$];
      for (int row = first_row; row < first_row + row_count; row++) begin
        run_queue_t runs;
        spread_list(row, runs);
        lists[row] = runs;
        push_runs(row, runs, 0);
        rows.push_back(row);
      end
      for (int pass = 0; pass < passes; pass++)
        foreach (rows[k])
          lists[rows[k]] = push_touching_burst(rows[k], lists[rows[k]]);
      settle("touching merges");
      check_pool_margin("touching merges");
      check_rows(rows, "touching merges");
    endtask

    // READOUT UNDER CAPTURE
    task automatic test_readout();
      logic [31:0] status;
      int done_before;
      longint accepted_before;
      init();
      for (int row = 0; row < 32; row++)
        push_slot_row(row, rnd_range(8, 32), 0);
      settle("readout prefill");

      // readouts with long rd_ready stalls while bursts to the same rows merge
      rd_mode = RD_LONG_STALLS;
      fork
        begin
          push_random_slot_bursts(400, 0, 8, 6, 3);
          wait_sent();
        end
        begin
          for (int k = 0; k < 24; k++) begin
            readout(rnd_range(0, 7));
            wait_cycles(rnd_range(0, 200));
          end
        end
      join
      wait_readouts("readouts under capture");
      rd_mode = RD_READY;
      settle("readouts under capture");

      // a stalled stream, a second READOUT behind it, capture going on
      rd_mode = RD_STOPPED;
      @(posedge clk);
      push_random_slot_bursts(60, 8, 24, 6, 0);
      readout(9);
      while (!rd_valid)
        @(posedge clk);
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_READOUT_BUSY])
        fail($sformatf("STATUS.READOUT_BUSY clear during a stalled readout (STATUS 0x%08h)", status));
      done_before = readouts_done;
      accepted_before = accepted_in_rd_stall;
      fork
        begin
          readout(10);
          if (readouts_done == done_before)
            fail("a second READOUT was acknowledged before the first had finished streaming");
        end
        begin
          wait_cycles(600);
          if (accepted_in_rd_stall == accepted_before)
            fail("no beat accepted while the readout stream was stalled");
          rd_mode = RD_READY;
        end
      join
      wait_readouts("stalled readout");
      settle("stalled readout");
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_READOUT_BUSY])
        fail($sformatf("STATUS.READOUT_BUSY set after every readout ended (STATUS 0x%08h)", status));

      rd_mode = RD_RANDOM;
      check_row_range(0, 31, "readout rows");
      rd_mode = RD_READY;
    endtask

    // CLEAR
    task automatic test_clear();
      logic [31:0] status;
      longint start;
      longint first_ack;
      init();
      for (int row = 0; row < 48; row++)
        push_slot_row(row, rnd_range(8, 32), 0);
      settle("clear prefill");

      // clear in mid-burst, then heavy use of the pool
      push_random_slot_bursts(300, 0, 48, 20, 0);
      for (int row = 200; row < 270; row++)
        push_slot_row(row, 32, 1);
      start = accepted_total;
      while (accepted_total < start + 1500)
        @(posedge clk);
      if (!model.open)
        while (!model.open)
          @(posedge clk);
      clear_bitmap();
      settle("clear in mid-burst");
      check_pool_margin("clear in mid-burst");
      check_row_range(0, 1023, "every row after a clear in mid-burst");

      // clear while a readout streams
      rd_mode = RD_STOPPED;
      @(posedge clk);
      readout(200);
      while (!rd_valid)
        @(posedge clk);
      clear_bitmap();
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_SWEEP])
        fail($sformatf("STATUS.SWEEP clear just after a CLEAR (STATUS 0x%08h)", status));
      if (status[STATUS_IDLE])
        fail($sformatf("STATUS.IDLE set during the sweep (STATUS 0x%08h)", status));
      $display("note: STATUS 0x%08h read during the sweep after a CLEAR", status);
      rd_mode = RD_RANDOM;
      wait_readouts("clear while streaming");
      settle("clear while streaming");
      check_row_range(200, 201, "rows after the clear");

      // clear during the copy or the wait of a readout
      for (int attempt = 0; attempt < 4; attempt++) begin
        push_slot_row(300 + attempt, 32, attempt);
        for (int k = 0; k < 3 * attempt; k++)
          push_slot_row(300 + attempt, 32, k);
        if (attempt < 2)
          wait_idle("before clear in copy");
        fork
          readout(300 + attempt);
          begin
            repeat (attempt % 2) @(posedge cfg_clk);
            clear_bitmap();
          end
        join
        wait_readouts("clear during a readout copy");
        settle("clear during a readout copy");
        check_row_range(300 + attempt, 300 + attempt, "row after clear during copy");
      end

      // a second clear during the sweep waits for it; a readout during the sweep waits too
      push_slot_row(42, 32, 0);
      settle("row 42 before two clears");
      clear_bitmap();
      first_ack = cfg_ack_cycle;
      clear_bitmap();
      if (cfg_ack_cycle - first_ack < 200)
        fail($sformatf("a CLEAR written during the sweep was acknowledged %0d cycles after the first", cfg_ack_cycle - first_ack));
      readout(42);
      wait_readouts("readout during the sweep");
      settle("two clears");

      // capture after the clears
      push_random_slot_bursts(200, 0, 64, 8, 2);
      settle("after the clears");
      check_row_range(0, 63, "rows after the clears");
    endtask

    // BURST FRAMING
    task automatic test_framing();
      logic [31:0] status;
      int windows[$];
      init();

      // lost fail_last, row change and falling index
      for (int index = 0; index < 6; index++)
        push_beat(40, index, bits(index, index + 3), 0);
      for (int index = 0; index < 32; index++)
        push_beat(41, index, bits(10, 20 + index), index == 31);
      push_beat(42, 0, bits(0, 1), 0);
      push_beat(42, 1, bits(5, 6), 0);
      push_beat(42, 3, bits(9, 9), 0);
      push_beat(42, 2, bits(11, 12), 0);
      push_beat(42, 4, bits(1, 2), 1);
      push_beat(43, 5, bits(7, 8), 0);
      push_beat(43, 5, bits(9, 10), 1);
      push_beat(44, 7, bits(100, 127), 0);
      push_beat(44, 3, bits(0, 5), 1);
      push_beat(45, 0, bits(1, 1), 0);
      push_beat(45, 0, bits(3, 3), 1);
      push_beat(46, 0, alternating(0, 64), 1);
      push_beat(47, 2, bits(4, 4), 0);
      push_beat(46, 3, bits(4, 4), 0);
      push_beat(47, 4, bits(4, 4), 0);
      push_beat(47, 9, bits(4, 4), 1);
      settle("framing cases");
      check_row_range(40, 47, "framing rows");

      // random lost flags and reordered beats
      for (int k = 0; k < 200; k++) begin
        int row = rnd_range(50, 99);
        random_windows(windows, rnd_range(1, 10));
        if (rnd_range(0, 9) == 0 && windows.size() > 1)
          windows.reverse();
        foreach (windows[j])
          push_beat(row, windows[j], bits(16 * (k % 8), 16 * (k % 8) + rnd_range(0, 9)),
                    j == windows.size() - 1 && rnd_range(0, 4) != 0, rnd_range(0, 1));
      end
      push_beat(99, 0, '0, 1);
      settle("random framing");
      check_row_range(50, 99, "random framing rows");

      // final burst without fail_last, a readout that waits for it, then CLOSE
      for (int index = 0; index < 4; index++)
        push_beat(60, index, bits(32, 40 + index), 0);
      wait_sent();
      wait_cycles(300);
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_BURST_OPEN] || status[STATUS_IDLE])
        fail($sformatf("STATUS 0x%08h with a burst open: BURST_OPEN must be set and IDLE clear", status));
      readout(60);
      wait_cycles(300);
      if (in_stream)
        fail("a readout streamed a row whose burst was still open");
      close_burst();
      wait_readouts("readout behind an open burst");
      settle("CLOSE after a lost fail_last");
      check_row_range(60, 60, "row closed by CLOSE");

      // CLOSE with no burst open does nothing, and a closed burst ends without an error
      close_burst();
      push_beat(61, 5, bits(1, 2), 0);
      close_burst();
      push_beat(61, 5, bits(8, 9), 0);
      close_burst();
      push_beat(61, 0, bits(20, 29), 0);
      push_beat(61, 7, bits(20, 29), 0);
      close_burst();
      close_burst();
      settle("CLOSE cases");
      check_row_range(61, 61, "CLOSE rows");
    endtask

    // CORE RESET
    task automatic reset_core(int hold_cycles);
      flush_input();
      #(period_ns * 0.37);
      rst_n = 1'b0;
      rst_asserted_at = $realtime;
      model.clear();
      idle_mark = model.seq;
      for (int k = readouts.size() - 1; k >= 0; k--)
        if (readouts[k].acked)
          readouts.delete(k);
        else
          readouts[k].low_seq = model.seq;
      stream_words.delete();
      in_stream = 0;
      #0.5;
      if (rd_valid)
        fail("rd_valid high just after rst_n was asserted");
      if (fail_ready)
        fail("fail_ready high just after rst_n was asserted");
      repeat (hold_cycles) @(posedge clk);
      #(period_ns * 0.61);
      rst_n = 1'b1;
      rst_released_at = $realtime;
      no_accept_until = cycle + 200;
      no_accept_reason = "after the rst_n release (sweep)";
    endtask

    task automatic test_rst();
      int reads_across;
      logic [31:0] value;
      longint release_cycle;
      longint sweep_cycles;
      bit ok;

      // a readout in flight while rst_n is asserted, and a beat waiting at the port
      start_resets();
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      lanes = 0;
      push_beat(7, 3, bits(17, 30), 1);
      fork
        readout(1000);
        begin
          repeat (30) @(posedge cfg_clk);
          if (cfg_ack)
            fail("cfg_ack high while rst_n is asserted");
          @(negedge clk);
          rst_n = 1'b1;
          release_cycle = cycle;
          no_accept_until = cycle + 200;
          no_accept_reason = "after the rst_n release (sweep)";
        end
      join
      readout(1001);
      wait_readouts("readout after the rst_n release");
      sweep_cycles = first_accept_cycle - release_cycle;
      $display("FIGURE sweep_cycles %0d", sweep_cycles);
      if (sweep_cycles > 1000)
        fail($sformatf("the first beat after rst_n was taken %0d cycles after the release", sweep_cycles));
      settle("first beat after rst_n");
      read_lanes();
      check_register_map();
      check_row_range(7, 7, "first beat after rst_n");

      // rst_n alone in mid-traffic, with a stalled stream and a read in flight
      for (int row = 0; row < 64; row++)
        push_slot_row(row, rnd_range(8, 32), 0);
      settle("rst_n prefill");
      push_random_slot_bursts(300, 0, 128, 12, 1);
      wait_cycles(900);
      rd_mode = RD_STOPPED;
      @(posedge clk);
      readout(3);
      while (!rd_valid)
        @(posedge clk);
      fork
        begin
          cfg_access(1'b0, ADDR_BEATS, '0, value, ok);
          if (!ok)
            fail("read in flight across rst_n was cut off");
          check_equal("BEATS read in flight across rst_n", value, 0);
        end
        begin
          repeat (2) @(posedge cfg_clk);
          reset_core(40);
        end
      join
      rd_mode = RD_READY;
      settle("after rst_n in mid-traffic");

      // a read at every phase of its handshake when rst_n is asserted
      reads_across = 0;
      for (int phase = 0; phase < 24; phase++) begin
        longint beats_before;
        push_beat(900 + phase, 1, bits(phase, phase + 2), 1);
        wait_idle("before a read across rst_n");
        beats_before = model.beats;
        fork
          cfg_access(1'b0, ADDR_BEATS, '0, value, ok);
          begin
            @(negedge cfg_clk);
            #(8.1 * phase);
            reset_core(6);
          end
        join
        if (cfg_ack_rise >= rst_asserted_at && cfg_ack_rise <= rst_released_at) begin
          fail($sformatf("cfg_ack rose at %0.1f ns while rst_n was asserted from %0.1f to %0.1f ns (read raised at %0.1f ns)",
                         cfg_ack_rise, rst_asserted_at, rst_released_at, cfg_req_time));
        end else if (cfg_ack_rise > rst_released_at) begin
          check_equal($sformatf("BEATS read in flight across rst_n, phase %0d", phase), value, 0);
          reads_across++;
        end else begin
          check_equal($sformatf("BEATS read before rst_n, phase %0d", phase), value, beats_before);
        end
      end
      // rst_n while an acknowledged read still holds cfg_req high, then a read at once
      for (int phase = 0; phase < 4; phase++) begin
        longint beats_before;
        push_beat(950 + phase, 1, bits(phase, phase + 2), 1);
        wait_idle("before an acknowledged read across rst_n");
        beats_before = model.beats;
        fork
          begin
            cfg_access(1'b0, ADDR_BEATS, '0, value, ok, ACT_NONE, 1'b0, 4);
            check_equal("BEATS read acknowledged before rst_n", value, beats_before);
          end
          begin
            while (!cfg_ack)
              @(posedge cfg_clk);
            #(3.0 + 11.0 * phase);
            reset_core(6);
          end
        join
        cfg_access(1'b0, ADDR_ID, '0, value, ok, ACT_NONE, 1'b1);
        check_equal($sformatf("ID read at once after rst_n, phase %0d", phase), value, ID_VALUE);
        check_reg(ADDR_BEATS, model.beats, $sformatf("BEATS after rst_n, phase %0d", phase));
      end
      settle("after reads across rst_n");
      $display("note: %0d of 24 reads were in flight across rst_n", reads_across);
      check_row_range(0, 1023, "every row after rst_n");

      // capture after the reset
      push_random_slot_bursts(200, 0, 64, 10, 2);
      settle("after rst_n");
      check_row_range(0, 63, "rows after rst_n");
    endtask

    // REGISTER PORT RESET
    task automatic reset_cfg_port(int hold_cycles);
      #3.1;
      cfg_rst_n = 1'b0;
      #0.5;
      if (cfg_ack)
        fail("cfg_ack high just after cfg_rst_n was asserted");
      repeat (hold_cycles) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
    endtask

    task automatic test_cfg_rst();
      logic [31:0] value;
      longint accepted_before;
      int done_before;
      bit ok;
      init();
      for (int row = 0; row < 64; row++)
        push_slot_row(row, rnd_range(16, 32), 0);
      settle("cfg_rst_n prefill");

      // cfg_rst_n in mid-traffic, with a read in flight and a readout streaming
      push_random_slot_bursts(400, 0, 128, 12, 2);
      wait_cycles(500);
      rd_mode = RD_STOPPED;
      @(posedge clk);
      readout(5);
      while (!rd_valid)
        @(posedge clk);
      accepted_before = accepted_in_cfg_reset;
      done_before = readouts_done;
      fork
        begin
          cfg_access(1'b0, ADDR_BEATS, '0, value, ok);
          if (ok)
            fail("a read in flight was acknowledged across cfg_rst_n");
        end
        begin
          repeat (3) @(posedge cfg_clk);
          fork
            reset_cfg_port(60);
            begin
              wait_cycles(40);
              rd_mode = RD_RANDOM;
            end
          join
        end
      join
      if (readouts_done == done_before)
        fail("the readout stream did not go on during cfg_rst_n");
      if (accepted_in_cfg_reset == accepted_before)
        fail("no beat accepted during cfg_rst_n");

      // an access in the first cycle after the release, then the repeat
      cfg_access(1'b0, ADDR_ID, '0, value, ok, ACT_NONE, 1'b1);
      check_equal("ID in the first cycle after cfg_rst_n", value, ID_VALUE);
      reg_read(ADDR_BEATS, value);
      if (value > model.beats)
        fail($sformatf("BEATS read after cfg_rst_n is %0d, above the %0d beats sent", value, model.beats));

      // a READOUT in flight at a second cfg_rst_n, repeated after the release
      push_random_slot_bursts(100, 0, 128, 12, 2);
      rd_mode = RD_READY;
      fork
        cfg_access(1'b1, ADDR_READOUT, 20, value, ok, ACT_READOUT);
        begin
          repeat (2) @(posedge cfg_clk);
          reset_cfg_port(10);
        end
      join
      readout(20);
      readout(21);
      wait_readouts("READOUT repeated after cfg_rst_n");
      settle("after cfg_rst_n");
      check_row_range(0, 127, "rows after cfg_rst_n");

      // a READOUT waiting behind a stalled stream when the register port is reset
      rd_mode = RD_STOPPED;
      @(posedge clk);
      readout(30);
      while (!rd_valid)
        @(posedge clk);
      fork
        cfg_access(1'b1, ADDR_READOUT, 31, value, ok, ACT_READOUT);
        begin
          repeat (20) @(posedge cfg_clk);
          reset_cfg_port(4);
        end
      join
      if (ok)
        fail("a READOUT behind a stalled stream was acknowledged before the stream ended");
      rd_mode = RD_READY;
      readout(31);
      readout(32);
      wait_readouts("READOUT repeated after a reset while it waited");

      // a CLEAR waiting for the sweep of the one before when the register port is reset
      clear_bitmap();
      fork
        cfg_access(1'b1, ADDR_CONTROL, CONTROL_CLEAR, value, ok, ACT_CLEAR);
        begin
          repeat (30) @(posedge cfg_clk);
          reset_cfg_port(3);
        end
      join
      if (ok)
        fail("a CLEAR written during the sweep was acknowledged within 30 cfg_clk cycles");
      clear_bitmap();
      settle("CLEAR repeated after a reset while it waited");
      push_random_slot_bursts(40, 0, 16, 8, 1);
      settle("capture after the repeated CLEAR");
      check_row_range(0, 15, "rows after the repeated CLEAR");

      // short register port resets at every phase of a read, each followed at
      // once by a read of another register
      for (int phase = 0; phase < 24; phase++) begin
        fork
          cfg_access(1'b0, ADDR_BEATS, '0, value, ok);
          begin
            @(negedge cfg_clk);
            #(8.1 * phase);
            reset_cfg_port(phase % 3);
          end
        join
        if (ok)
          check_equal($sformatf("BEATS read before a short cfg_rst_n, phase %0d", phase), value, model.beats);
        cfg_access(1'b0, ADDR_ID, '0, value, ok, ACT_NONE, 1'b1);
        check_equal($sformatf("ID read at once after a short cfg_rst_n, phase %0d", phase), value, ID_VALUE);
        check_reg(ADDR_FREE_NODES, model.free_nodes, $sformatf("FREE_NODES after a short cfg_rst_n, phase %0d", phase));
      end
    endtask

    // POOL EXHAUSTION
    // Five failing columns on every row need three nodes a row, so the pool runs
    // out at row 682. Near that point bursts go one at a time.
    function automatic void push_column_fails(int row, int extra_columns[$]);
      run_queue_t runs;
      int columns[$] = '{100, 700, 1500, 2222, 4000};
      foreach (extra_columns[k])
        columns.push_back(extra_columns[k]);
      columns.sort();
      foreach (columns[k]) begin
        run_t run;
        run.first = columns[k];
        run.last = columns[k];
        runs.push_back(run);
      end
      push_runs(row, runs, 0);
    endfunction

    task automatic test_pool();
      int none[$];
      int extra[$];
      init();
      for (int row = 0; row < 1024; row++) begin
        push_column_fails(row, none);
        if (row >= 640 && row < 700)
          wait_idle("one burst at a time");
      end
      settle("pool exhaustion");
      check_equal("INCOMPLETE_ROWS after exhaustion", model.incomplete_rows, 342);
      check_equal("free nodes after exhaustion", model.free_nodes, 2);

      // bursts to incomplete rows are dropped; listed rows change one at a time
      push_column_fails(700, none);
      push_column_fails(1023, none);
      push_column_fails(682, none);
      settle("bursts to incomplete rows");
      push_column_fails(0, none);
      settle("repeat on a listed row");
      extra = '{2000};
      push_column_fails(1, extra);
      settle("sixth run");
      extra = '{2000, 3000};
      push_column_fails(1, extra);
      settle("seventh run");
      extra = '{300, 301, 2600, 3100, 3102};
      push_column_fails(2, extra);
      settle("row 2 short of nodes");
      push_beat(3, 9, alternating(0, 40), 1);
      settle("full row frees nodes");
      push_column_fails(683, none);
      extra = '{10};
      push_column_fails(4, extra);
      settle("after the frees");
      check_row_range(0, 1023, "every row after pool exhaustion");

      // a clear gives every row back
      clear_bitmap();
      settle("clear after exhaustion");
      push_column_fails(700, none);
      settle("row 700 after the clear");
      check_row_range(698, 702, "rows after the clear");

      // Exhaustion at full speed. Which rows near the end of the pool become
      // incomplete is free, so a row may read back incomplete in place of its
      // list, and the counters must agree with what was read.
      clear_bitmap();
      settle("clear before exhaustion at full speed");
      model.unlimited_pool = 1;
      for (int row = 0; row < 1024; row++)
        push_column_fails(row, none);
      wait_idle("exhaustion at full speed");
      check_reg(ADDR_BEATS, model.beats, "exhaustion at full speed: BEATS");
      check_reg(ADDR_BURSTS, model.bursts, "exhaustion at full speed: BURSTS");
      relaxed_pool = 1;
      relaxed_incomplete = 0;
      relaxed_nodes = 0;
      check_row_range(0, 1023, "every row after exhaustion at full speed");
      relaxed_pool = 0;
      check_reg(ADDR_INCOMPLETE_ROWS, relaxed_incomplete, "INCOMPLETE_ROWS against the rows read back incomplete");
      check_reg(ADDR_FREE_NODES, POOL_NODES - relaxed_nodes, "FREE_NODES against the rows read back");
      if (relaxed_incomplete < 342)
        fail($sformatf("only %0d rows incomplete, but the pool holds 682 rows of three nodes", relaxed_incomplete));
      if (POOL_NODES - relaxed_nodes >= 3 * (lanes + 1))
        fail($sformatf("%0d nodes left free although %0d rows of three nodes were made incomplete",
                       POOL_NODES - relaxed_nodes, relaxed_incomplete));
      $display("note: exhaustion at full speed left %0d rows incomplete and %0d nodes free", relaxed_incomplete,
               POOL_NODES - relaxed_nodes);
    endtask

    // ELASTIC BUFFER
    // Whole-row bursts to one row in turn wait for each other's writeback, so
    // the buffer fills. Burst k sets bits 8k to 8k+7 of every window, so the
    // eight bursts of a row join into one run a window and any lost beat
    // leaves a gap.
    task automatic test_elastic();
      longint stalls;
      init();
      for (int row = 300; row < 310; row++)
        for (int k = 0; k < 8; k++)
          for (int index = 0; index < 32; index++)
            push_beat(row, index, bits((row % 2) ? 56 - 8 * k : 8 * k, ((row % 2) ? 56 - 8 * k : 8 * k) + 7), index == 31,
                      (row == 305 && k == 0 && index == 0) ? 300 : 0);
      wait_sent();
      $display("FIGURE elastic_stall_cycles %0d", stall_cycles);
      $display("FIGURE elastic_beats_before_stall %0d", first_stall_accepted);
      if (first_stall_accepted < 0)
        fail("fail_ready never fell under whole-row bursts to one row at a time");
      else if (first_stall_accepted < 256)
        fail($sformatf("fail_ready fell after %0d beats, before the 256-beat buffer could be full", first_stall_accepted));
      settle("elastic buffer with whole-row bursts");
      check_row_range(300, 309, "elastic rows");

      // four-beat bursts to one row in turn, which fill the burst queue instead
      stalls = stall_cycles;
      for (int row = 320; row < 345; row++)
        for (int k = 0; k < 8; k++)
          for (int j = 0; j < 4; j++) begin
            int bit_index = 1 + int'(hash3(row, k, j) % 126);
            push_beat(row, k + 8 * j, bits(bit_index, bit_index), j == 3);
          end
      wait_sent();
      if (stall_cycles == stalls)
        fail("fail_ready never fell under four-beat bursts to one row at a time");
      settle("elastic buffer with four-beat bursts");
      check_row_range(320, 344, "four-beat rows");
    endtask

    // RANDOM MIX
    task automatic test_random();
      logic [31:0] value;
      int rows[$];
      int windows[$];
      int op;
      init();
      for (int k = 0; k < 64; k++)
        rows.push_back(rnd_range(0, 1023));
      for (int step = 0; step < 500; step++) begin
        op = rnd_range(0, 99);
        if (op < 70) begin
          int row = rows[rnd_range(0, 63)];
          int kind = rnd_range(0, 19);
          random_windows(windows, (kind == 0) ? 32 : rnd_range(1, 8));
          if (rnd_range(0, 19) == 0 && windows.size() > 1)
            windows.shuffle();
          foreach (windows[j]) begin
            logic [127:0] mask;
            case (kind)
              1: mask = '0;
              2: mask = '1;
              3: mask = random_mask() & random_mask() & random_mask();
              5, 6: begin
                run_t run = slot_run(row, windows[j], rnd_range(0, 7));
                int width = rnd_range(1, 2);
                mask = (kind == 5) ? bits(run.first % 128 - width, run.first % 128 - 1) : bits(run.last % 128 + 1, run.last % 128 + width);
              end
              4: mask = alternating(rnd_range(0, 1), rnd_range(1, 60));
              default: begin
                run_t run = slot_run(row, windows[j], rnd_range(0, 7));
                mask = bits(run.first % 128, run.last % 128);
              end
            endcase
            push_beat(row, windows[j], mask, j == windows.size() - 1 && rnd_range(0, 14) != 0,
                      (rnd_range(0, 3) == 0) ? rnd_range(1, 4) : 0);
          end
        end else if (op < 80) begin
          // bits above the row and address bits 1:0 are ignored
          reg_write(ADDR_READOUT | 12'(rnd_range(0, 3)), {rnd(), 10'd0} | 32'(rows[rnd_range(0, 63)]), ACT_READOUT);
        end else if (op < 84) begin
          close_burst();
        end else if (op < 87) begin
          rd_mode = rnd_range(RD_READY, RD_LONG_STALLS);
        end else if (op < 90) begin
          if (model.open || beat_queue.size() != 0)
            close_burst();
          wait_sent();
          close_burst();
          settle("random mix");
        end else if (op < 91) begin
          clear_bitmap();
        end else if (op < 94) begin
          reg_write(ADDR_BEATS, rnd());
          reg_write(12'h040 + 12'(4 * rnd_range(0, 16)), rnd());
          reg_write(ADDR_ID, rnd());
          reg_write(ADDR_CONTROL, 0);
          reg_write(ADDR_STATUS, rnd());
          check_reg(ADDR_ID, ID_VALUE, "ID after writes");
          reg_read(12'h030 + 12'(4 * rnd_range(0, 1000)), value);
          check_equal("unused address", value, 0);
        end else begin
          wait_cycles(rnd_range(1, 300));
        end
      end
      wait_sent();
      close_burst();
      rd_mode = RD_READY;
      wait_readouts("random mix");
      settle("random mix end");
      check_pool_margin("random mix");
      check_rows(rows, "random rows");
    endtask

  endclass

  // MAIN
  bench_runner runner;

  initial begin
    int unsigned seed;
    real watchdog_us;
    model = new();
    errors = 0;
    idle_mark = 0;
    lanes = 0;
    reset_acted = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 3;
    rng_state = hash3(int'(seed), 3, 11) | 1;
    rd_rng_state = hash3(int'(seed), 5, 13) | 1;
    case (test_name)
      "workload", "clear", "rst": watchdog_us = 1000;
      "short_burst": watchdog_us = 800;
      "pool": watchdog_us = 1500;
      default: watchdog_us = 400;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL: watchdog at %0.0f us in test %s", watchdog_us, test_name);
        $finish;
      end
    join_none
    $display("note: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    runner = new();
    case (test_name)
      "workload": runner.test_workload();
      "short_burst": runner.test_short_burst();
      "overflow": runner.test_overflow();
      "readout": runner.test_readout();
      "clear": runner.test_clear();
      "framing": runner.test_framing();
      "rst": runner.test_rst();
      "cfg_rst": runner.test_cfg_rst();
      "pool": runner.test_pool();
      "elastic": runner.test_elastic();
      "random": runner.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("note: %0d beats accepted, %0d readouts checked, %0d cycles", accepted_total, readouts_done, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
