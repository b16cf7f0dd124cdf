// Readout walker that copies one row list into its own buffer and streams it to the host.
module fbe_readout
  import fbe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [ROW_BITS-1:0]   cmd_row,
  output logic                  copy_busy,
  output logic                  readout_busy,

  output logic                  ro_valid,
  input  logic                  ro_ready,
  output logic [ROW_BITS-1:0]   ro_row,
  input  logic [ENTRY_BITS-1:0] ro_entry,
  output logic                  ro_release,

  output logic                  walk_valid,
  input  logic                  walk_ready,
  output logic [PTR_BITS-1:0]   walk_head,
  output logic [4:0]            walk_nodes,
  input  logic                  node_valid,
  input  logic [NODE_BITS-1:0]  node_data,
  input  logic [PTR_BITS-1:0]   node_ptr,

  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [63:0]           rd_data
);

  typedef enum logic [2:0] {
    WALKER_IDLE,
    WALKER_REQUEST,
    WALKER_START,
    WALKER_COPY,
    WALKER_RELEASE,
    WALKER_STREAM
  } walker_state_t;

  walker_state_t         state;
  logic [ROW_BITS-1:0]   row;
  logic [1:0]            row_state;
  logic [4:0]            nodes_left;
  logic [5:0]            run_count;
  logic [4:0]            word_index;
  logic [4:0]            word_total;
  logic                  header_sent;
  logic                  stream_done;
  logic                  copying;
  logic [PTR_BITS-1:0]   walk_head_q;
  logic [4:0]            walk_nodes_q;

  logic                  grant;
  logic                  node_take;
  logic                  stream_load;
  logic                  last_word_taken;

  assign grant = ro_valid && ro_ready;
  assign node_take = (state == WALKER_COPY) && node_valid;

  assign cmd_ready = (state == WALKER_IDLE);
  assign ro_valid = (state == WALKER_REQUEST);
  assign ro_row = row;
  assign walk_valid = (state == WALKER_START);
  assign walk_head = walk_head_q;
  assign walk_nodes = walk_nodes_q;

  // The clear sequence samples copy_busy, so the grant cycle counts as busy.
  assign copy_busy = copying || grant;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WALKER_IDLE;
      row <= '0;
      row_state <= STATE_EMPTY;
      nodes_left <= '0;
      run_count <= '0;
      walk_head_q <= '0;
      walk_nodes_q <= '0;
      copying <= 1'b0;
      readout_busy <= 1'b0;
    end else begin
      case (state)
        WALKER_IDLE: begin
          if (cmd_valid) begin
            state <= WALKER_REQUEST;
            row <= cmd_row;
            readout_busy <= 1'b1;
          end
        end
        WALKER_REQUEST: begin
          if (grant) begin
            copying <= 1'b1;
            run_count <= '0;
            walk_head_q <= ro_entry[PTR_BITS-1:0];
            walk_nodes_q <= {1'b0, ro_entry[14:11]} + 5'd1;
            nodes_left <= {1'b0, ro_entry[14:11]} + 5'd1;
            if (ro_entry[ENTRY_LISTED]) begin
              row_state <= STATE_EMPTY;
              state <= WALKER_START;
            end else begin
              row_state <= ro_entry[1:0];
              state <= WALKER_RELEASE;
            end
          end
        end
        WALKER_START: begin
          if (walk_ready) begin
            state <= WALKER_COPY;
          end
        end
        WALKER_COPY: begin
          if (node_take) begin
            nodes_left <= nodes_left - 5'd1;
            run_count <= run_count + (node_data[NODE_RUN1_VALID] ? 6'd2 : 6'd1);
            if (nodes_left == 5'd1) begin
              state <= WALKER_RELEASE;
            end
          end
        end
        WALKER_RELEASE: begin
          copying <= 1'b0;
          state <= WALKER_STREAM;
        end
        WALKER_STREAM: begin
          if (last_word_taken) begin
            state <= WALKER_IDLE;
            readout_busy <= 1'b0;
          end
        end
        default: begin
          state <= WALKER_IDLE;
        end
      endcase
    end
  end

  assign ro_release = (state == WALKER_RELEASE);

  // RUN BUFFER
  // The buffer flops take a clock only while a node arrives. Runs are placed
  // by count, so a node with one run never leaves a hole in the list.
  logic                gated_clk;
  logic [RUN_BITS-1:0] buffer [LIST_RUNS];

  fbe_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (node_take),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  for (genvar entry = 0; entry < LIST_RUNS; entry++) begin : g_buffer
    logic first_here;
    logic second_here;

    assign first_here = node_take && (run_count == 6'(entry));
    assign second_here = node_take && node_data[NODE_RUN1_VALID] && (run_count + 6'd1 == 6'(entry));

    always_ff @(posedge gated_clk) begin
      if (first_here) begin
        buffer[entry] <= node_data[NODE_RUN0_LSB +: RUN_BITS];
      end else if (second_here) begin
        buffer[entry] <= node_data[NODE_RUN1_LSB +: RUN_BITS];
      end
    end
  end

  // STREAM
  // Word 0 is the header, word w above it carries runs 2w-2 and 2w-1.
  logic [63:0]         next_word;
  logic                next_last;
  logic [RUN_BITS-1:0] first_run;
  logic [RUN_BITS-1:0] second_run;
  logic                second_valid;
  logic [5:0]          first_index;

  assign word_total = 5'(({1'b0, run_count} + 7'd1) >> 1);
  assign first_index = {word_index, 1'b0} - 6'd2;
  assign first_run = buffer[first_index[4:0]];
  assign second_run = buffer[first_index[4:0] + 5'd1];
  assign second_valid = (first_index + 6'd1) < run_count;

  always_comb begin
    next_word = '0;
    if (!header_sent) begin
      next_last = (run_count == 6'd0);
      next_word[63:62] = WORD_HEADER;
      next_word[61] = next_last;
      next_word[49:48] = row_state;
      next_word[41:32] = row;
      next_word[5:0] = run_count;
    end else begin
      next_last = (word_index == word_total);
      next_word[63:62] = WORD_RUNS;
      next_word[61] = next_last;
      next_word[48] = second_valid;
      next_word[47:24] = second_valid ? second_run : '0;
      next_word[23:0] = first_run;
    end
  end

  assign stream_load = (state == WALKER_STREAM) && !stream_done && (!rd_valid || rd_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
      header_sent <= 1'b0;
      word_index <= '0;
      stream_done <= 1'b0;
    end else begin
      if (rd_valid && rd_ready) begin
        rd_valid <= 1'b0;
      end
      if (stream_load) begin
        rd_valid <= 1'b1;
        rd_data <= next_word;
        header_sent <= 1'b1;
        word_index <= word_index + 5'd1;
        if (next_last) begin
          stream_done <= 1'b1;
        end
      end
      if (last_word_taken) begin
        header_sent <= 1'b0;
        word_index <= '0;
        stream_done <= 1'b0;
      end
    end
  end

  assign last_word_taken = stream_done && rd_valid && rd_ready;

endmodule
