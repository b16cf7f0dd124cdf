// Fail port register, burst framing, burst queue and elastic beat buffer.
module fbe_input
  import fbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 dp_clear,

  // Fail input
  input  logic                 fail_valid,
  output logic                 fail_ready,
  input  logic [MASK_BITS-1:0] fail_mask,
  input  logic [ROW_BITS-1:0]  fail_row,
  input  logic [BEAT_BITS-1:0] fail_beat,
  input  logic                 fail_last,

  // Control
  input  logic                 accept_enable,
  input  logic                 close_cmd,

  // Beat stream to the extractor
  output logic                 beat_valid,
  input  logic                 beat_ready,
  output logic [MASK_BITS-1:0] beat_mask,
  output logic [BEAT_BITS-1:0] beat_index,
  output logic                 beat_last,

  // Burst queue to the directory
  output logic                 burst_valid,
  input  logic                 burst_ready,
  output logic [ROW_BITS-1:0]  burst_row,

  // Status and events
  output logic                 burst_open,
  output logic [ROW_BITS-1:0]  burst_open_row,
  output logic                 offer_idle,
  output logic                 input_idle,
  output logic                 ev_beat,
  output logic                 ev_burst,
  output logic                 ev_row_error,
  output logic                 ev_index_error
);

  localparam int WORD_BITS = MASK_BITS + BEAT_BITS + 2;   // {mask, index, last, closing}
  localparam int QUEUE_DEPTH = 16;
  localparam int IDLE_CYCLES = 64;

  // ENTRY QUEUE
  // Two port registers at the west edge, used in turn. A free register loads
  // the fail port on every cycle, so its enable comes from its own valid flop
  // alone. fail_ready is a register, so the second one takes the beat that
  // arrives in the cycle in which framing stalls on the first. fail_ready is
  // also dropped for the cycle after every inserted closing beat.
  logic [1:0]           slot_valid;
  logic [MASK_BITS-1:0] slot_mask [2];
  logic [ROW_BITS-1:0]  slot_row [2];
  logic [BEAT_BITS-1:0] slot_beat [2];
  logic                 slot_last [2];
  logic                 slot_close [2];    // a close command precedes this beat
  logic                 write_slot;
  logic                 read_slot;
  logic                 ready_q;
  logic                 capture;
  logic                 capture_close;
  logic                 head_pop;
  logic [1:0]           entry_count;
  logic [1:0]           entry_count_next;
  logic                 port_valid;
  logic [MASK_BITS-1:0] port_mask;
  logic [ROW_BITS-1:0]  port_row;
  logic [BEAT_BITS-1:0] port_beat;
  logic                 port_last;
  logic                 port_close;

  // Framing state
  logic                 open_q;
  logic [ROW_BITS-1:0]  open_row;
  logic [BEAT_BITS-1:0] open_index;
  logic                 close_request;
  logic                 close_execute;
  logic                 close_due;
  logic                 row_break;
  logic                 index_break;
  logic                 insert_close;
  logic                 start_burst;
  logic                 emit_valid;
  logic                 emit_fire;
  logic [WORD_BITS-1:0] emit_data;
  logic                 accepted_open;
  logic [ROW_BITS-1:0]  accepted_row;

  // Burst queue
  logic [ROW_BITS-1:0]  queue_row [QUEUE_DEPTH];
  logic [3:0]           queue_write;
  logic [3:0]           queue_read;
  logic [4:0]           queue_count;
  logic                 queue_full;
  logic                 queue_push;
  logic                 queue_pop;

  // Buffer, bypass and output stages
  logic [7:0]           write_pointer;
  logic [7:0]           read_pointer;
  logic [8:0]           buffer_count;
  logic                 buffer_full;
  logic                 buffer_empty;
  logic                 path_empty;
  logic                 to_bypass;
  logic                 to_buffer;
  logic                 buffer_write;
  logic                 buffer_read;
  logic                 read_pending;
  logic                 read_valid;
  logic [WORD_BITS-1:0] read_data;
  logic [WORD_BITS-1:0] macro_data;
  logic [8:0]           macro_spare;
  logic                 bypass_valid;
  logic                 bypass_free;
  logic [WORD_BITS-1:0] bypass_data;
  logic                 bypass_pop;
  logic                 read_pop;
  logic                 tail_push;
  logic [WORD_BITS-1:0] tail_data;
  logic                 out_valid;
  logic [WORD_BITS-1:0] out_data;
  logic                 extra_valid;
  logic [WORD_BITS-1:0] extra_data;
  logic                 out_pop;
  logic                 out_closing;
  logic [1:0]           tail_count;
  logic [2:0]           credit_used;

  // PORT CAPTURE
  assign fail_ready = ready_q;
  assign capture = fail_valid & ready_q;
  assign capture_close = close_cmd | (close_request & ~close_execute);

  assign entry_count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign entry_count_next = entry_count + {1'b0, capture} - {1'b0, head_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else if (dp_clear) begin
      ready_q <= 1'b0;
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      ready_q <= accept_enable & (entry_count_next <= 2'd1) & ~(emit_fire & insert_close);
      for (int i = 0; i < 2; i++) begin
        if (capture && write_slot == 1'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (head_pop && read_slot == 1'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
      if (capture) begin
        write_slot <= ~write_slot;
      end
      if (head_pop) begin
        read_slot <= ~read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!slot_valid[i]) begin
        slot_mask[i] <= fail_mask;
        slot_row[i] <= fail_row;
        slot_beat[i] <= fail_beat;
        slot_last[i] <= fail_last;
        slot_close[i] <= capture_close;
      end
    end
  end

  assign port_valid = slot_valid[read_slot];
  assign port_mask = slot_mask[read_slot];
  assign port_row = slot_row[read_slot];
  assign port_beat = slot_beat[read_slot];
  assign port_last = slot_last[read_slot];
  assign port_close = slot_close[read_slot];

  // FRAMING
  // A close command marks the next beat accepted after it. With no beat
  // waiting, the request itself closes the burst once the entry queue is empty.
  // A closing beat is carried with a flag and its mask is cleared at the
  // output, which keeps the framing decision off the 128 mask bits.
  assign close_due = port_valid ? port_close : close_request;
  assign row_break = port_valid & (port_row != open_row);
  assign index_break = port_valid & ~row_break & (port_beat <= open_index);
  assign insert_close = open_q & (close_due | row_break | index_break);
  assign start_burst = port_valid & ~open_q;
  assign emit_valid = insert_close | port_valid;

  always_comb begin
    if (insert_close) begin
      emit_data = {port_mask, open_index, 1'b1, 1'b1};
    end else begin
      emit_data = {port_mask, port_beat, port_last, 1'b0};
    end
  end

  assign emit_fire = emit_valid & (to_bypass | to_buffer) & (insert_close | ~start_burst | ~queue_full);
  assign head_pop = emit_fire & ~insert_close;
  assign close_execute = close_request & ~port_valid & (~open_q | emit_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      open_row <= '0;
      open_index <= '0;
      close_request <= 1'b0;
      accepted_open <= 1'b0;
      accepted_row <= '0;
    end else if (dp_clear) begin
      open_q <= 1'b0;
      open_row <= '0;
      open_index <= '0;
      close_request <= 1'b0;
      accepted_open <= 1'b0;
    end else begin
      if (emit_fire && insert_close) begin
        open_q <= 1'b0;
      end else if (head_pop) begin
        open_q <= ~port_last;
        open_row <= port_row;
        open_index <= port_beat;
      end
      close_request <= ~capture & capture_close;
      if (capture) begin
        accepted_open <= ~fail_last;
        accepted_row <= fail_row;
      end else if (close_cmd) begin
        accepted_open <= 1'b0;
      end
    end
  end

  assign burst_open = accepted_open;
  assign burst_open_row = accepted_row;

  // OFFER IDLE
  // Set once fail_valid has been low for IDLE_CYCLES cycles in a row.
  logic [$clog2(IDLE_CYCLES)-1:0] idle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      offer_idle <= 1'b0;
    end else if (fail_valid) begin
      idle_count <= '0;
      offer_idle <= 1'b0;
    end else if (!offer_idle) begin
      idle_count <= idle_count + 1'b1;
      offer_idle <= (idle_count == $clog2(IDLE_CYCLES)'(IDLE_CYCLES - 1));
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_beat <= 1'b0;
      ev_burst <= 1'b0;
      ev_row_error <= 1'b0;
      ev_index_error <= 1'b0;
    end else begin
      ev_beat <= capture & ~dp_clear;
      ev_burst <= queue_push & ~dp_clear;
      ev_row_error <= emit_fire & insert_close & ~close_due & row_break & ~dp_clear;
      ev_index_error <= emit_fire & insert_close & ~close_due & index_break & ~dp_clear;
    end
  end

  // BURST QUEUE
  assign queue_full = queue_count[4];
  assign queue_push = emit_fire & ~insert_close & start_burst;
  assign queue_pop = burst_valid & burst_ready;
  assign burst_valid = (queue_count != 5'd0);
  assign burst_row = queue_row[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (dp_clear) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + {4'd0, queue_push} - {4'd0, queue_pop};
    end
  end

  // The entry at the write pointer is free unless the queue is full, so it
  // loads the head row on every cycle and a push only moves the pointer.
  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (!queue_full && queue_write == 4'(k)) begin
        queue_row[k] <= port_row;
      end
    end
  end

  // STREAM TARGET
  // A beat takes the bypass register only when nothing older waits in the
  // buffer, in a read or in the read register, so the order is kept.
  assign buffer_full = buffer_count[8];
  assign buffer_empty = (buffer_count == 9'd0);
  assign path_empty = buffer_empty & ~read_pending & ~read_valid;
  assign to_bypass = path_empty & bypass_free;
  assign to_buffer = ~to_bypass & ~buffer_full;
  assign buffer_write = emit_fire & to_buffer;

  // BUFFER CONTROL
  // The buffer is a ring of 256 slots. Write and read pointers are equal only
  // when the count is 0 or 256. A read needs a count above 0 and a write needs
  // a count below 256, both taken before this cycle's updates, so the two
  // ports never address one slot in one cycle, the full case included.
  //
  // The read register takes the macro output on every edge, with no logic in
  // front of it, because the read path uses the whole cycle. It keeps its beat
  // as long as no read was issued in the cycle before. A read is issued only
  // if the read register, the output register and the extra register can
  // hold every beat already in flight plus the new one, with only this
  // cycle's pop counted, so the read register is never overwritten unread.
  assign tail_count = {1'b0, out_valid} + {1'b0, extra_valid};
  assign out_pop = out_valid & beat_ready;
  assign tail_push = (bypass_valid | read_valid) & (~extra_valid | out_pop);
  assign bypass_pop = bypass_valid & tail_push;
  assign read_pop = read_valid & ~bypass_valid & tail_push;
  assign credit_used = {1'b0, tail_count} + {2'b0, read_valid} + {2'b0, read_pending} + {2'b0, bypass_pop} - {2'b0, out_pop};
  assign buffer_read = ~buffer_empty & bypass_free & (credit_used < 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      bypass_valid <= 1'b0;
    end else if (dp_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      buffer_count <= buffer_count + {8'd0, buffer_write} - {8'd0, buffer_read};
      read_pending <= buffer_read;
      read_valid <= read_pending | (read_valid & ~read_pop);
      bypass_valid <= (bypass_valid & ~bypass_pop) | (emit_fire & to_bypass);
    end
  end

  // BUFFER MACROS
  for (genvar i = 0; i < 4; i++) begin : g_mask_macro
    fbe_sram_2p_256x32 u_macro (
      .clk   (clk),
      .write (buffer_write),
      .waddr (write_pointer),
      .wdata (emit_data[BEAT_BITS + 2 + 32 * i +: 32]),
      .read  (buffer_read),
      .raddr (read_pointer),
      .rdata (macro_data[BEAT_BITS + 2 + 32 * i +: 32])
    );
  end

  fbe_sram_2p_256x16 u_index_macro (
    .clk   (clk),
    .write (buffer_write),
    .waddr (write_pointer),
    .wdata ({9'd0, emit_data[BEAT_BITS + 1:0]}),
    .read  (buffer_read),
    .raddr (read_pointer),
    .rdata ({macro_spare, macro_data[BEAT_BITS + 1:0]})
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // BYPASS REGISTER
  // A free bypass register loads the framing output on every cycle.
  assign bypass_free = ~bypass_valid | bypass_pop;

  always_ff @(posedge clk) begin
    if (bypass_free) begin
      bypass_data <= emit_data;
    end
  end

  // OUTPUT REGISTERS
  // The bypass register and the read register are never valid together,
  // because reads wait until the bypass register has drained.
  assign tail_data = bypass_valid ? bypass_data : read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      extra_valid <= 1'b0;
    end else if (dp_clear) begin
      out_valid <= 1'b0;
      extra_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid & ~out_pop) | extra_valid | tail_push;
      extra_valid <= (extra_valid & ~out_pop) | (tail_push & out_valid & ~out_pop) | (tail_push & extra_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop || !out_valid) begin
      out_data <= extra_valid ? extra_data : tail_data;
    end
    if (tail_push && (extra_valid || (out_valid && !out_pop))) begin
      extra_data <= tail_data;
    end
  end

  assign beat_valid = out_valid;
  assign beat_index = out_data[BEAT_BITS + 1:2];
  assign beat_last = out_data[1];
  assign out_closing = out_data[0];
  assign beat_mask = out_data[WORD_BITS-1:BEAT_BITS + 2] & {MASK_BITS{~out_closing}};

  // STATUS
  assign input_idle = (slot_valid == 2'b00) & ~close_request & ~bypass_valid & path_empty & ~out_valid & (queue_count == 5'd0);

`ifndef SYNTHESIS
  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) !(read_pending && read_valid && !read_pop))
    else $error("read register overwritten before it was taken");
  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) !(buffer_write && buffer_read && write_pointer == read_pointer))
    else $error("buffer slot read and written in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) !(capture && slot_valid[write_slot]))
    else $error("beat captured into a full entry queue");
`endif

endmodule
