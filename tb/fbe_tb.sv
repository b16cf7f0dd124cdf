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

  localparam int STATUS_SWEEP = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_READOUT_BUSY = 2;
  localparam int STATUS_BURST_OPEN = 3;
  localparam int STATUS_CLEAR_BUSY = 4;
  localparam int STATUS_ERROR = 5;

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
  localparam int READY_EDGE = 259;         // edge after the rst_n release at which fail_ready rises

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

  // The block is built with its default lane count unless FBE_LANES is defined.
`ifdef FBE_LANES
  defparam dut.LANES = `FBE_LANES;
`endif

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
  longint release_cycle;                   // cycle at the last rst_n release, so edge n sets release_cycle + n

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

  // READY AFTER THE RST_N RELEASE
  // Edge 1 is the first rising edge of clk that sees rst_n high. A monitor at
  // edge n sees the value that edge n - 1 gave fail_ready.
  int release_edges;

  initial release_edges = -1;

  always @(negedge rst_n)
    release_edges = -1;

  always @(posedge rst_n)
    release_edges = 0;

  always @(posedge clk) begin
    if (release_edges >= 0 && rst_n) begin
      release_edges++;
      if (fail_ready) begin
        check_equal("clk edge after the rst_n release at which fail_ready rose", release_edges - 1, READY_EDGE);
        release_edges = -1;
      end
    end
  end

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

  // ACKNOWLEDGE RISES
  int cfg_ack_rises;
  realtime cfg_ack_rose_at;

  initial cfg_ack_rises = 0;

  always @(posedge cfg_ack) begin
    cfg_ack_rises++;
    cfg_ack_rose_at = $realtime;
  end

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

  // ERROR AT EVERY READ
  // The model counts an error when the beat is taken, before the block does,
  // so ERROR may read 1 only once the model has counted. Once ERROR or a
  // nonzero error counter has been read, ERROR must read 1 until the next
  // clear or reset.
  bit error_seen;

  initial error_seen = 0;

  function automatic void check_read(logic [11:0] addr, logic [31:0] value);
    case (addr & 12'hFFC)
      ADDR_STATUS: begin
        if (value[7:6] != 0)
          fail($sformatf("STATUS 0x%08h has bit 6 or 7 set", value));
        if (value[STATUS_ERROR] && !model.error_flag && !model.pool_short)
          fail($sformatf("STATUS 0x%08h has ERROR set with no error counted", value));
        else if (!value[STATUS_ERROR] && error_seen)
          fail($sformatf("STATUS 0x%08h has ERROR clear, though an error was seen since the last clear or reset", value));
        else if (value[STATUS_ERROR])
          error_seen = 1;
      end
      ADDR_ROW_ERRORS, ADDR_INDEX_ERRORS, ADDR_INCOMPLETE_ROWS, ADDR_DROPPED_BURSTS: begin
        if (value != 0)
          error_seen = 1;
      end
      default: ;
    endcase
  endfunction

  function automatic void on_clear_ack();
    model.clear();
    error_seen = 0;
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

      // An access raised at once starts 1 ns later, never on the cfg_clk edge
      // that the last access ended on. The simulators order a change on that
      // edge differently against the port's flops, so a short drop of cfg_req
      // before it could go unseen in one and be seen in another.
      if (at_once)
        #1;
      else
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
      if (!we)
        check_read(addr, rdata);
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
      if (status[7:6] != 0 || status[31:11] != 0)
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
      error_seen = 0;
      repeat (4) @(posedge cfg_clk);
      repeat (2) @(posedge clk);
      reset_acted = 1;
    endtask

    task automatic release_resets();
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      release_cycle = cycle;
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

    // READOUT BEHIND AN OPEN BURST
    // A beat of row 32 without fail_last leaves its burst open, and a READOUT
    // of the row waits for it. A second READOUT held behind the first makes
    // the block close the burst as CLOSE would, so the first streams the
    // merged list and the second is acknowledged once that stream has ended.
    // Edges count from the rst_n release, as the sweep fixes them.
    task automatic wait_release_edge(int count);
      while (cycle < release_cycle + count - 1)
        @(negedge clk);
      @(posedge clk);
    endtask

    task automatic test_readout_open_burst();
      // An access takes about 8 cfg_clk cycles. The close, the writeback of a
      // one-node list, the copy and two readout words fit in one lane turn of
      // 2N + 34 = 36 clk cycles (12 cfg_clk cycles). The bound doubles the sum.
      localparam int SECOND_ACK_BOUND = 40;   // cfg_clk cycles
      logic [31:0] status;
      logic [31:0] ignored;
      bit ok;
      int waited;
      int done_before;

      // both resets, with the model emptied, so that the case can follow others in a run
      model.clear();
      error_seen = 0;
      idle_mark = model.seq;
      start_resets();
      release_resets();

      // one beat of row 32, taken at edge 277, then an idle fail input
      wait_release_edge(275);
      @(negedge clk);
      push_beat(32, 0, bits(7, 7), 0);
      wait_sent();
      $display("note: beat of row 32 taken at edge %0d", last_accept_cycle - release_cycle + 1);

      // READOUT of row 32 at edge 379, which waits for the open burst
      wait_release_edge(379);
      done_before = readouts_done;
      cfg_access(1'b1, ADDR_READOUT, 32, ignored, ok, ACT_READOUT, 1'b1);
      $display("note: READOUT of row 32 acknowledged near edge %0d", cfg_ack_cycle - release_cycle);

      // second READOUT at edge 416, held behind the first
      wait_release_edge(416);
      $display("note: READOUT of row 33 raised at edge %0d", cycle - release_cycle + 1);
      if (in_stream || readouts_done != done_before)
        fail("the readout of row 32 streamed while its burst was open");

      // No beat is in flight, so the close that the held READOUT causes falls here in the model.
      model.close();
      foreach (readouts[k])
        if (readouts[k].row == 32)
          readouts[k].low_seq = model.seq;
      rd_mode = RD_READY;
      fork
        cfg_access(1'b1, ADDR_READOUT, 33, ignored, ok, ACT_READOUT, 1'b1);
      join_none
      #1;
      waited = 0;
      while (!cfg_ack) begin
        @(posedge cfg_clk);
        waited++;
        if (waited > SECOND_ACK_BOUND) begin
          fail($sformatf("READOUT of row 33 behind a readout of an open burst: no cfg_ack within %0d cfg_clk cycles",
                         SECOND_ACK_BOUND));
          return;
        end
      end
      $display("note: READOUT of row 33 acknowledged after %0d cfg_clk cycles", waited);
      if (readouts_done == done_before)
        fail("READOUT of row 33 acknowledged before the readout of row 32 had streamed");
      while (cfg_lock)
        @(negedge cfg_clk);
      wait_readouts("readouts behind an open burst", 3000);

      // the burst is closed without an error
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_BURST_OPEN])
        fail($sformatf("STATUS 0x%08h has BURST_OPEN set after the burst was closed", status));
      read_lanes();
      $display("note: %0d lanes", lanes);
      settle("burst closed behind two READOUT writes");
      check_equal("BURSTS after the close", model.bursts, 1);

      // a later beat of row 32 with a rising index starts a new burst
      push_beat(32, 1, bits(20, 29), 1);
      settle("beat of row 32 after the close");
      check_equal("BURSTS after the next beat of row 32", model.bursts, 2);
      check_row_range(32, 33, "rows after the close");

      // A burst whose beats keep coming, with gaps well below the idle time
      // that a close waits for, is not cut while a second READOUT is held.
      // The readout of its row waits for the last beat and the burst counts once.
      for (int index = 0; index < 32; index++)
        push_beat(40, index, bits(4 * (index % 8), 4 * (index % 8) + 1 + index % 3), index == 31, 6 + (7 * index) % 15);
      while (!model.open)
        @(posedge clk);
      readout(40);
      if (!model.open || beat_queue.size() < 16)
        fail($sformatf("only %0d beats of the burst were left when the second READOUT was written", beat_queue.size()));
      readout(41);
      wait_readouts("readouts behind a burst still being sent");
      settle("burst still being sent behind two READOUT writes");
      check_equal("BURSTS after a burst still being sent", model.bursts, 3);
      check_row_range(40, 41, "rows after a burst still being sent");
    endtask

    // CORE RESET
    task automatic reset_core(int hold_cycles);
      flush_input();
      #(period_ns * 0.37);
      rst_n = 1'b0;
      rst_asserted_at = $realtime;
      model.clear();
      error_seen = 0;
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
      release_cycle = cycle;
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

    // ACCESS REPEATED AFTER RST_N
    // An access is acknowledged, cfg_req stays high and the port shows
    // another access once cfg_ack is high. Two cfg_clk cycles later rst_n is
    // asserted for about 30 ns. The access performed again after the release
    // must be the one acknowledged, and cfg_ack must stay low from the
    // assertion until then. A READOUT performed again is entered for its own
    // row once the model has been reset.
    task automatic access_across_rst(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                                     input bit next_we, input logic [11:0] next_addr, input logic [31:0] next_wdata,
                                     input string where, output logic [31:0] first_rdata,
                                     output logic [31:0] repeat_rdata);
      int waited;
      int rises_before;
      int id = -1;
      first_rdata = '0;
      repeat_rdata = '0;
      while (cfg_lock)
        @(negedge cfg_clk);
      cfg_lock = 1;
      @(negedge cfg_clk);
      cfg_we = we;
      cfg_addr = addr;
      cfg_wdata = wdata;
      cfg_req = 1'b1;
      ack_replay = 0;
      waited = 0;
      while (!cfg_ack) begin
        @(posedge cfg_clk);
        waited++;
        if (waited > ACK_LIMIT) begin
          fail({where, ": no cfg_ack before rst_n"});
          cfg_req = 1'b0;
          cfg_lock = 0;
          return;
        end
      end
      first_rdata = cfg_rdata;
      if (!we)
        check_read(addr, first_rdata);

      // the port changed while cfg_ack is high
      @(negedge cfg_clk);
      cfg_we = next_we;
      cfg_addr = next_addr;
      cfg_wdata = next_wdata;
      repeat (2) @(posedge cfg_clk);
      rises_before = cfg_ack_rises;
      fork
        reset_core(4);
        begin
          @(negedge rst_n);
          #0.5;
          if (cfg_ack)
            fail({where, ": cfg_ack high just after rst_n was asserted"});
        end
      join
      if (we && (addr & 12'hFFC) == ADDR_READOUT) begin
        readout_t entry;
        entry.id = readout_ids++;
        entry.row = int'(wdata[9:0]);
        entry.low_seq = model.seq;
        entry.acked = 0;
        entry.optional = 0;
        entry.may_be_absent = 0;
        readouts.push_back(entry);
        id = entry.id;
      end

      // the access performed again
      waited = 0;
      while (!cfg_ack) begin
        @(posedge cfg_clk);
        waited++;
        if (waited > ACK_LIMIT) begin
          fail({where, ": the access was not performed again after the rst_n release"});
          cfg_req = 1'b0;
          cfg_lock = 0;
          return;
        end
      end
      if (cfg_ack_rises != rises_before + 1 || cfg_ack_rose_at < rst_released_at)
        fail($sformatf("%s: cfg_ack rose %0d times from the assertion of rst_n at %0.1f ns to the repeat at %0.1f ns",
                       where, cfg_ack_rises - rises_before, rst_asserted_at, cfg_ack_rose_at));
      repeat_rdata = cfg_rdata;
      if (!we)
        check_read(addr, repeat_rdata);
      foreach (readouts[k])
        if (readouts[k].id == id)
          readouts[k].acked = 1;
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      waited = 0;
      while (cfg_ack) begin
        @(posedge cfg_clk);
        waited++;
        if (waited > ACK_LIMIT) begin
          fail({where, ": cfg_ack never fell after cfg_req fell"});
          break;
        end
      end
      ack_replay = 0;
      cfg_lock = 0;
    endtask

    // fail_ready rises at the end of the sweep and stays high with no beat offered, so no clear follows it
    task automatic ready_kept(string where, int cycles);
      while (!fail_ready) begin
        @(posedge clk);
        if (cycle - release_cycle > READY_EDGE + 4) begin
          fail($sformatf("%s: fail_ready still low %0d cycles after the rst_n release", where, cycle - release_cycle));
          return;
        end
      end
      repeat (cycles) begin
        @(posedge clk);
        if (!fail_ready) begin
          fail({where, ": fail_ready fell after the sweep with no beat offered"});
          return;
        end
      end
    endtask

    // A READOUT whose stream is held off by rd_ready until rst_n, so that
    // exactly one readout of the row, the repeat, streams after the release.
    task automatic readout_across_rst(int row, bit next_we, logic [11:0] next_addr, logic [31:0] next_wdata,
                                      string where);
      logic [31:0] first;
      logic [31:0] again;
      int done_before;
      rd_mode = RD_STOPPED;
      @(posedge clk);
      access_across_rst(1'b1, ADDR_READOUT, 32'(row), next_we, next_addr, next_wdata, where, first, again);
      done_before = readouts_done;
      rd_mode = RD_READY;
      ready_kept(where, 300);
      wait_readouts(where, 3000);
      wait_cycles(300);
      check_equal({where, ": readouts streamed after the release"}, readouts_done - done_before, 1);
      settle(where);
    endtask

    task automatic test_rst_repeat_access();
      init();
      repeat_access_cases();
    endtask

    task automatic repeat_access_cases();
      logic [31:0] first;
      logic [31:0] again;
      int done_before;
      for (int row = 70; row < 78; row++)
        push_slot_row(row, 12, 0);
      settle("rows before the repeated accesses");

      // read of STATUS, port changed to a read of ID
      access_across_rst(1'b0, ADDR_STATUS, '0, 1'b0, ADDR_ID, '0, "STATUS read across rst_n", first, again);
      check_equal("STATUS read before rst_n", first,
                  (lanes << 8) | (1 << STATUS_IDLE) | (int'(model.error_flag) << STATUS_ERROR));
      check_equal("STATUS read performed again after rst_n", again, (lanes << 8) | (1 << STATUS_SWEEP));
      settle("STATUS read across rst_n");

      // READOUT, port changed to a READOUT of another row
      readout_across_rst(70, 1'b1, ADDR_READOUT, 71, "READOUT across rst_n, then a READOUT on the port");

      // READOUT, port changed to a CONTROL write of CLEAR and CLOSE
      readout_across_rst(72, 1'b1, ADDR_CONTROL, CONTROL_CLEAR | CONTROL_CLOSE,
                         "READOUT across rst_n, then CONTROL on the port");

      // CONTROL write of CLOSE, port changed to a CLEAR
      access_across_rst(1'b1, ADDR_CONTROL, CONTROL_CLOSE, 1'b1, ADDR_CONTROL, CONTROL_CLEAR,
                        "CLOSE across rst_n", first, again);
      ready_kept("CLOSE across rst_n", 300);
      settle("CLOSE across rst_n");

      // read of STATUS, port changed to a READOUT write
      done_before = readouts_done;
      access_across_rst(1'b0, ADDR_STATUS, '0, 1'b1, ADDR_READOUT, 73, "STATUS read across rst_n, then READOUT",
                        first, again);
      check_equal("STATUS read performed again after rst_n, READOUT on the port", again,
                  (lanes << 8) | (1 << STATUS_SWEEP));
      ready_kept("STATUS read across rst_n, then READOUT", 300);
      if (in_stream || readouts_done != done_before)
        fail("a readout streamed after a STATUS read was performed again");
      settle("STATUS read across rst_n, then READOUT");

      // capture after the resets
      push_random_slot_bursts(60, 70, 8, 8, 1);
      settle("capture after the repeated accesses");
      check_row_range(70, 77, "rows after the repeated accesses");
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

    // SECOND RUN OF A NODE AT RUN 29
    // A list of 27 runs ends in a node of one run, and a join in a full list
    // of 30 runs empties half a node. A writer that kept such a node in place
    // would store run 29 as the second run of the next node once the list
    // reaches 29 runs. The contrast rows keep every node before run 29 full.
    // Run k lies in window k at a place set by the row, so rows read back in
    // turn differ at every run.
    function automatic run_t window_run(int row, int k);
      run_t run;
      run.first = 128 * k + 16 + 3 * (row % 16);
      run.last = run.first + 4 + (row + k) % 7;
      return run;
    endfunction

    function automatic void push_window_runs(int row, int first, int last);
      run_queue_t runs;
      for (int k = first; k <= last; k++)
        runs.push_back(window_run(row, k));
      push_runs(row, runs, 0);
    endfunction

    // a run that fills the gap between runs k and k + 1, across the window edge
    function automatic void push_bridge(int row, int k);
      run_queue_t runs;
      run_t run;
      run.first = window_run(row, k).last + 1;
      run.last = window_run(row, k + 1).first - 1;
      runs.push_back(run);
      push_runs(row, runs, 0);
    endfunction

    task automatic test_second_run();
      init();
      second_run_rows();
    endtask

    // Rows 600 to 623, which no other case of a run writes, so that the case can follow the readout case
    task automatic second_run_rows();
      int rows[$];

      // first lists: 27 runs on rows 600 to 607, 30 on 610 to 614, 31 on 615,
      // 28 without run 0 on 616, then the contrast rows
      for (int row = 600; row < 608; row++)
        push_window_runs(row, 0, 26);
      for (int row = 610; row < 615; row++)
        push_window_runs(row, 0, 29);
      push_window_runs(615, 0, 30);
      push_window_runs(616, 1, 28);
      push_window_runs(620, 0, 27);
      push_window_runs(621, 0, 27);
      push_window_runs(622, 0, 25);
      push_window_runs(623, 0, 28);
      settle("second run, first lists");
      for (int row = 600; row < 624; row++)
        rows.push_back(row);
      check_rows(rows, "second run, first lists");

      // runs added above a node of one run
      push_window_runs(600, 27, 28);
      push_window_runs(601, 27, 29);
      push_window_runs(602, 27, 27);
      push_window_runs(603, 27, 31);
      push_window_runs(604, 28, 28);
      push_window_runs(605, 30, 31);
      push_window_runs(606, 27, 27);
      push_window_runs(607, 29, 30);

      // joins below run 29 of a full list
      push_bridge(610, 0);
      push_bridge(611, 12);
      push_bridge(612, 25);
      push_bridge(613, 26);
      push_bridge(614, 27);
      push_bridge(615, 3);
      push_bridge(615, 20);

      // one run beneath the list
      push_window_runs(616, 0, 0);

      // contrast rows, every node before run 29 full
      push_window_runs(620, 28, 29);
      push_window_runs(621, 28, 28);
      push_window_runs(622, 26, 28);
      push_window_runs(623, 29, 29);
      settle("second run, added runs");
      check_rows(rows, "second run, added runs");

      // a further burst on four of the rows
      push_window_runs(602, 28, 28);
      push_window_runs(606, 28, 29);
      push_bridge(607, 4);
      push_window_runs(616, 29, 29);
      settle("second run, second step");
      check_rows(rows, "second run, second step");
    endtask

    // ERROR FLAG
    // ERROR against the model and the error counters, read at IDLE
    task automatic check_error(string where);
      logic [31:0] status;
      logic [31:0] counts[4];
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_ROW_ERRORS, counts[0]);
      reg_read(ADDR_INDEX_ERRORS, counts[1]);
      reg_read(ADDR_INCOMPLETE_ROWS, counts[2]);
      reg_read(ADDR_DROPPED_BURSTS, counts[3]);
      check_equal({where, ": STATUS.ERROR"}, status[STATUS_ERROR], model.error_flag);
      check_equal({where, ": STATUS.ERROR against the error counters"}, status[STATUS_ERROR],
                  (counts[0] | counts[1] | counts[2] | counts[3]) != 0);
    endtask

    // A STATUS read raised at once, as after a reset or a CLEAR
    task automatic status_at_once(string where, output logic [31:0] status);
      bit ok;
      cfg_access(1'b0, ADDR_STATUS, '0, status, ok, ACT_NONE, 1'b1);
      if (!ok)
        fail({where, ": STATUS read cut off"});
    endtask

    // STATUS and the error's counter read in turn until the counter has
    // counted. ERROR must not read 1 while the counter still reads 0.
    task automatic watch_rise(string where, logic [11:0] counter);
      logic [31:0] status;
      logic [31:0] count;
      int polls = 0;
      forever begin
        reg_read(ADDR_STATUS, status);
        reg_read(counter, count);
        if (count != 0)
          break;
        if (status[STATUS_ERROR])
          fail($sformatf("%s: STATUS 0x%08h has ERROR set before the counter at 0x%03h counted", where, status, counter));
        polls++;
        if (polls > 200) begin
          fail($sformatf("%s: the counter at 0x%03h never counted", where, counter));
          return;
        end
      end
    endtask

    // The case must give one kind of error and no other (0 row, 1 index, 2 incomplete, 3 dropped).
    function automatic void check_alone(string where, int kind);
      int unsigned counts[4];
      counts = '{model.row_errors, model.index_errors, model.incomplete_rows, model.dropped_bursts};
      foreach (counts[k])
        if ((counts[k] != 0) != (k == kind))
          fail($sformatf("%s: the case gave %0d row, %0d index, %0d incomplete and %0d dropped errors", where,
                         counts[0], counts[1], counts[2], counts[3]));
    endfunction

    task automatic error_start(string where);
      clear_bitmap();
      settle(where);
      check_error(where);
    endtask

    // Clean bursts already queued, readouts and counter reads keep ERROR set.
    task automatic error_kept(string where, int rows[$]);
      settle({where, ", clean bursts"});
      check_error({where, ", clean bursts"});
      check_rows(rows, {where, ", readouts"});
      check_counters({where, ", counter reads"});
      check_error({where, ", after reads"});
    endtask

    task automatic error_cleared(string where);
      logic [31:0] status;
      clear_bitmap();
      status_at_once({where, ", at once after CLEAR"}, status);
      check_equal({where, ", at once after CLEAR: STATUS.ERROR"}, status[STATUS_ERROR], 0);
      settle({where, ", after CLEAR"});
      check_error({where, ", after CLEAR"});
    endtask

    function automatic void push_clean_bursts(int rows[$]);
      int windows[$] = '{1, 8, 30};
      foreach (rows[k])
        push_slot_burst(rows[k], windows, k);
    endfunction

    task automatic error_row_alone();
      int rows[$] = '{510, 511, 512, 513};
      error_start("row error alone, start");
      push_beat(500, 3, bits(1, 5), 0);
      push_beat(501, 4, bits(7, 9), 1);
      watch_rise("row error alone", ADDR_ROW_ERRORS);
      settle("row error alone");
      check_alone("row error alone", 0);
      check_error("row error alone");
      push_clean_bursts(rows);
      error_kept("row error alone", rows);
      error_cleared("row error alone");
    endtask

    task automatic error_index_alone();
      int rows[$] = '{521, 522, 523, 524};
      error_start("index error alone, start");
      push_beat(520, 6, bits(1, 5), 0);
      push_beat(520, 2, bits(7, 9), 1);
      watch_rise("index error alone", ADDR_INDEX_ERRORS);
      settle("index error alone");
      check_alone("index error alone", 1);
      check_error("index error alone");
      push_clean_bursts(rows);
      error_kept("index error alone", rows);
      error_cleared("index error alone");
    endtask

    // 128 lists of 32 runs take every node, and the next list makes its row
    // incomplete. The last lists go one at a time, so that the row is known.
    task automatic error_incomplete_alone();
      int rows[$] = '{0, 1, 2, 127};
      model.unlimited_pool = 0;
      error_start("incomplete row alone, start");
      for (int row = 0; row < 128; row++) begin
        push_beat(row, 0, alternating(0, 32), 1);
        if (row >= 120)
          wait_idle("one list at a time");
      end
      push_beat(128, 0, alternating(0, 32), 1);
      watch_rise("incomplete row alone", ADDR_INCOMPLETE_ROWS);
      settle("incomplete row alone");
      check_alone("incomplete row alone", 2);
      check_error("incomplete row alone");

      // with the pool empty, clean bursts repeat stored runs or carry none
      foreach (rows[k])
        push_beat(rows[k], 0, alternating(0, 32), 1);
      push_beat(200, 7, '0, 1);
      rows.push_back(128);
      rows.push_back(200);
      error_kept("incomplete row alone", rows);
      error_cleared("incomplete row alone");
    endtask

    // A full-row fail alone leaves ERROR clear, and the burst that it drops sets it.
    task automatic error_dropped_alone();
      int rows[$] = '{531, 532, 533, 534};
      error_start("dropped burst alone, start");
      push_beat(530, 2, alternating(0, 64), 1);
      settle("full row before the dropped burst");
      check_equal("FULL_ROWS before the dropped burst", model.full_rows, 1);
      check_error("full row before the dropped burst");
      push_beat(530, 5, bits(3, 9), 1);
      watch_rise("dropped burst alone", ADDR_DROPPED_BURSTS);
      settle("dropped burst alone");
      check_alone("dropped burst alone", 3);
      check_error("dropped burst alone");
      push_clean_bursts(rows);
      error_kept("dropped burst alone", rows);
      error_cleared("dropped burst alone");
    endtask

    // rst_n in mid-traffic clears ERROR. A STATUS read in the first cycle
    // after the release finds the sweep running and every other bit clear.
    task automatic error_across_rst();
      logic [31:0] status;
      push_beat(700, 3, bits(1, 2), 0);
      push_beat(700, 3, bits(5, 6), 1);
      settle("index error before rst_n");
      check_error("index error before rst_n");
      push_random_slot_bursts(200, 0, 64, 10, 1);
      wait_cycles(600);
      if (beat_queue.size() == 0)
        fail("the traffic had ended before rst_n");
      reset_core(20);
      status_at_once("STATUS in the first cycle after rst_n", status);
      check_equal("STATUS in the first cycle after rst_n", status, (lanes << 8) | (1 << STATUS_SWEEP));
      settle("after rst_n with ERROR set");
      check_error("after rst_n with ERROR set");
    endtask

    // cfg_rst_n in mid-traffic leaves ERROR set, seen by a STATUS read in the first cycle after the release.
    task automatic error_across_cfg_rst();
      logic [31:0] status;
      push_beat(800, 2, bits(1, 3), 0);
      push_beat(801, 2, bits(1, 3), 1);
      settle("row error before cfg_rst_n");
      check_error("row error before cfg_rst_n");
      push_random_slot_bursts(100, 0, 64, 8, 1);
      wait_cycles(300);
      if (beat_queue.size() == 0)
        fail("the traffic had ended before cfg_rst_n");
      reset_cfg_port(5);
      status_at_once("STATUS in the first cycle after cfg_rst_n", status);
      check_equal("STATUS in the first cycle after cfg_rst_n: ERROR", status[STATUS_ERROR], 1);
      check_equal("STATUS in the first cycle after cfg_rst_n: LANES", status[10:8], lanes);
      settle("after cfg_rst_n with ERROR set");
      check_error("after cfg_rst_n with ERROR set");
    endtask

    // ERROR AGAINST A CLEAR
    // Every beat of the stream breaks the burst before it, by its row or by
    // its index, so that an error counts every few cycles while a CLEAR takes
    // effect. At each step the stream starts one clk cycle later against
    // cfg_clk, which moves the clear across the error counts until one meets
    // it. The beats left at the acknowledge are withdrawn, so that none is
    // taken after the sweep. ERROR must then read 0, as every counter does.
    task automatic error_clear_meet();
      logic [31:0] status;
      longint start;
      error_start("error against a CLEAR, start");
      for (int offset = 0; offset < 9; offset++) begin
        string where = $sformatf("error against a CLEAR, offset %0d", offset);
        @(negedge cfg_clk);
        wait_cycles(offset);
        start = accepted_total;
        for (int k = 0; k < 12; k++) begin
          push_beat(900 + k % 2, 4, bits(k, k + 2), 0);
          push_beat(900 + k % 2, 2, bits(k + 8, k + 9), 0);
        end
        clear_bitmap();
        flush_input();
        // the first beat opens a burst and every later one gives an error
        if (accepted_total - start < 3)
          fail($sformatf("%s: only %0d beats were taken before the CLEAR", where, accepted_total - start));
        if (model.error_flag)
          fail({where, ": the model kept an error across the CLEAR"});
        status_at_once({where, ", at once after CLEAR"}, status);
        check_equal({where, ", at once after CLEAR: STATUS.ERROR"}, status[STATUS_ERROR], 0);
        settle(where);
        check_error(where);
      end
    endtask

    task automatic test_error_kinds();
      init();
      error_row_alone();
      error_index_alone();
      error_incomplete_alone();
      error_dropped_alone();
      error_clear_meet();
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
      "workload": begin
        runner.test_workload();
        runner.check_error("workload end");
      end
      "short_burst": runner.test_short_burst();
      "overflow": begin
        runner.test_overflow();
        runner.error_dropped_alone();
      end
      "readout": begin
        runner.test_readout();
        runner.second_run_rows();
      end
      "clear": begin
        runner.test_clear();
        runner.error_clear_meet();
      end
      "framing": begin
        runner.test_framing();
        runner.error_row_alone();
        runner.error_index_alone();
        runner.test_readout_open_burst();
      end
      "rst": begin
        runner.test_rst();
        runner.error_across_rst();
        runner.repeat_access_cases();
      end
      "cfg_rst": begin
        runner.test_cfg_rst();
        runner.error_across_cfg_rst();
      end
      "pool": begin
        runner.test_pool();
        runner.error_incomplete_alone();
      end
      "elastic": runner.test_elastic();
      "readout_open_burst": runner.test_readout_open_burst();
      "rst_repeat_access": runner.test_rst_repeat_access();
      "random": runner.test_random();
      "second_run": runner.test_second_run();
      "error_kinds": runner.test_error_kinds();
      "error_clear_meet": begin
        runner.init();
        runner.error_clear_meet();
      end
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
