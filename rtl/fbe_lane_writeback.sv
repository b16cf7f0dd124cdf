// Lane writeback: node allocation, sorted list stream into nodes, release of unused nodes and the directory entry.
module fbe_lane_writeback
  import fbe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 dp_clear,
  input  logic                                 scan_en,

  // SET UNDER WRITEBACK
  input  logic                                 ready,
  input  logic                                 set,
  input  logic                                 full,
  input  logic [5:0]                           out_count,
  input  logic [5:0]                           balance,
  input  logic [5:0]                           old_count,
  input  logic [4:0]                           nodes,
  input  logic [ROW_BITS-1:0]                  row,
  input  logic [1:0][LIST_RUNS*RUN_BITS-1:0]   old_runs,
  input  logic [1:0][LIST_RUNS-1:0]            old_valid,
  input  logic [1:0][LIST_RUNS*RUN_BITS-1:0]   out_runs,
  input  logic [1:0][LIST_NODES*PTR_BITS-1:0]  ptrs,
  input  logic [1:0][LIST_RUNS-1:0]            absorbed,
  output logic                                 finished,

  // POINTER STORE
  output logic                                 ptr_write,
  output logic [3:0]                           ptr_index,

  // ALLOCATION AND RELEASE
  output logic                                 alloc_valid,
  input  logic                                 alloc_ready,
  input  logic                                 pool_empty,
  output logic                                 free_valid,
  input  logic                                 free_ready,
  output logic [PTR_BITS-1:0]                  free_ptr,

  // NODE WRITES
  output logic                                 wr_valid,
  input  logic                                 wr_ready,
  output logic [PTR_BITS-1:0]                  wr_ptr,
  output logic [NODE_BITS-1:0]                 wr_data,

  // DIRECTORY WRITEBACK
  output logic                                 wb_valid,
  input  logic                                 wb_ready,
  output logic [ROW_BITS-1:0]                  wb_row,
  output logic [ENTRY_BITS-1:0]                wb_entry,

  output logic                                 ev_full_row,
  output logic                                 ev_incomplete
);

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    ALLOC,
    INIT,
    WRITE,
    FREE,
    DIRECTORY
  } state_t;

  state_t state;

  // LIST SIZE
  logic [5:0] runs;
  logic [4:0] need;

  assign runs = balance + old_count;
  assign need = 5'((runs + 6'd1) >> 1);

  logic       full_row;
  logic [5:0] run_total;
  logic [4:0] node_total;   // K
  logic [4:0] node_loaded;  // N

  // READ PORTS
  // Each read selects one entry of one set, so the set choice is part of the one-hot select. The
  // set is held in a register of its own, which spares the lane's set pointer this fan-out.
  logic                  read_set;
  logic [LIST_RUNS-1:0]  remaining;
  logic [LIST_RUNS-1:0]  lowest;
  logic [LIST_RUNS-1:0]  out_hot;
  logic [4:0]            ptr_select;
  logic [RUN_BITS-1:0]   old_read;
  logic [RUN_BITS-1:0]   out_read;
  logic [PTR_BITS-1:0]   ptr_read;

  assign lowest = remaining & (~remaining + 1'b1);

  always_comb begin
    old_read = '0;
    out_read = '0;
    ptr_read = '0;
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < LIST_RUNS; i++) begin
        old_read = old_read | ({RUN_BITS{lowest[i] && read_set == 1'(s)}} & old_runs[s][i*RUN_BITS +: RUN_BITS]);
        out_read = out_read | ({RUN_BITS{out_hot[i] && read_set == 1'(s)}} & out_runs[s][i*RUN_BITS +: RUN_BITS]);
      end
      for (int k = 0; k < LIST_NODES; k++) begin
        ptr_read = ptr_read | ({PTR_BITS{ptr_select == 5'(k) && read_set == 1'(s)}} & ptrs[s][k*PTR_BITS +: PTR_BITS]);
      end
    end
  end

  // MERGE OF SURVIVING AND OUTPUT RUNS
  logic                 old_ready;
  logic [RUN_BITS-1:0]  old_head;
  logic [RUN_BITS-1:0]  out_head;
  logic [5:0]           out_left;
  logic [5:0]           runs_left;
  logic                 pair_open;
  logic [RUN_BITS-1:0]  pair_first;
  logic [PTR_BITS-1:0]  node_ptr;
  logic                 stall;
  logic                 emit;
  logic                 take_old;
  logic [RUN_BITS-1:0]  take_run;
  logic                 final_run;
  logic                 node_form;
  logic [PTR_BITS-1:0]  node_next;

  assign stall = wr_valid & ~wr_ready;
  assign emit = (state == WRITE) & (runs_left != '0) & ~stall;
  assign take_old = old_ready & ((out_left == '0) | (old_head[RUN_BITS-1:COL_BITS] < out_head[RUN_BITS-1:COL_BITS]));
  assign take_run = take_old ? old_head : out_head;
  assign final_run = (runs_left == 6'd1);
  assign node_form = emit & (pair_open | final_run);
  assign node_next = final_run ? '0 : ptr_read;

  // POINTER STORE
  logic [4:0] alloc_index;

  assign ptr_write = alloc_valid & alloc_ready;
  assign ptr_index = alloc_index[3:0];
  assign finished = wb_valid & wb_ready;

  // SEQUENCE
  logic [4:0] free_end;
  logic       kind_full;
  logic       kind_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      alloc_valid <= 1'b0;
      free_valid <= 1'b0;
      wr_valid <= 1'b0;
      wb_valid <= 1'b0;
      ev_full_row <= 1'b0;
      ev_incomplete <= 1'b0;
    end
    else if (dp_clear) begin
      state <= IDLE;
      alloc_valid <= 1'b0;
      free_valid <= 1'b0;
      wr_valid <= 1'b0;
      wb_valid <= 1'b0;
      ev_full_row <= 1'b0;
      ev_incomplete <= 1'b0;
    end
    else begin
      ev_full_row <= 1'b0;
      ev_incomplete <= 1'b0;
      if (node_form) begin
        wr_valid <= 1'b1;
      end
      else if (wr_ready) begin
        wr_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (ready) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (full_row || run_total == '0) begin
            state <= FREE;
          end
          else if (node_total > node_loaded) begin
            state <= ALLOC;
            alloc_valid <= 1'b1;
          end
          else begin
            state <= INIT;
          end
        end
        ALLOC: begin
          if (alloc_ready) begin
            if (alloc_index + 1'b1 == node_total) begin
              state <= INIT;
              alloc_valid <= 1'b0;
            end
          end
          else if (pool_empty) begin
            state <= FREE;
            alloc_valid <= 1'b0;
          end
        end
        INIT: begin
          state <= WRITE;
        end
        WRITE: begin
          if (runs_left == '0 && !stall) begin
            if (node_total < node_loaded) begin
              state <= FREE;
            end
            else begin
              state <= DIRECTORY;
              wb_valid <= 1'b1;
            end
          end
        end
        FREE: begin
          if (!free_valid || free_ready) begin
            if (ptr_select < free_end) begin
              free_valid <= 1'b1;
            end
            else begin
              free_valid <= 1'b0;
              state <= DIRECTORY;
              wb_valid <= 1'b1;
            end
          end
        end
        DIRECTORY: begin
          if (wb_ready) begin
            state <= IDLE;
            wb_valid <= 1'b0;
            ev_full_row <= kind_full;
            ev_incomplete <= kind_lost;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // LIST FIGURES
  always_ff @(posedge clk) begin
    if (state == IDLE && ready) begin
      read_set <= set;
      full_row <= full;
      run_total <= runs;
      node_total <= need;
      node_loaded <= nodes;
      wb_row <= row;
    end
  end

  // ENTRY AND RELEASE RANGE
  // Full, empty and incomplete rows release every node the set holds. A listed row releases the
  // loaded nodes that its shorter list no longer needs.
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        kind_full <= 1'b0;
        kind_lost <= 1'b0;
      end
      DECIDE: begin
        ptr_select <= '0;
        alloc_index <= node_loaded;
        free_end <= node_loaded;
        if (full_row) begin
          wb_entry <= {14'd0, STATE_FULL};
          kind_full <= 1'b1;
        end
        else if (run_total == '0) begin
          wb_entry <= {14'd0, STATE_EMPTY};
        end
      end
      ALLOC: begin
        if (alloc_ready) begin
          alloc_index <= alloc_index + 1'b1;
        end
        else if (pool_empty) begin
          ptr_select <= '0;
          free_end <= alloc_index;
          wb_entry <= {14'd0, STATE_INCOMPLETE};
          kind_lost <= 1'b1;
        end
      end
      INIT: begin
        wb_entry <= {1'b1, 4'(node_total - 1'b1), ptr_read};
        node_ptr <= ptr_read;
        ptr_select <= 5'd1;
      end
      WRITE: begin
        if (node_form) begin
          node_ptr <= ptr_read;
          ptr_select <= ptr_select + 1'b1;
        end
        if (runs_left == '0 && !stall) begin
          ptr_select <= node_total;
          free_end <= node_loaded;
        end
      end
      FREE: begin
        if ((!free_valid || free_ready) && ptr_select < free_end) begin
          free_ptr <= ptr_read;
          ptr_select <= ptr_select + 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // STREAM
  logic old_step;
  logic out_step;

  assign old_step = (state == IDLE && ready) || state == INIT || (emit && take_old);
  assign out_step = state == DECIDE || state == INIT || (emit && !take_old);

  always_ff @(posedge clk) begin
    if (state == INIT) begin
      runs_left <= run_total;
      pair_open <= 1'b0;
    end
    if (emit) begin
      runs_left <= runs_left - 1'b1;
      if (pair_open) begin
        pair_open <= 1'b0;
      end
      else if (!final_run) begin
        pair_open <= 1'b1;
        pair_first <= take_run;
      end
    end
  end

  // Survivors of the loaded list, lowest first.
  logic old_clk;

  fbe_clock_gate u_old_gate (
    .clk        (clk),
    .enable     (old_step),
    .test_enable(scan_en),
    .gated_clk  (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_head <= old_read;
    if (state == IDLE) begin
      remaining <= old_valid[set] & ~absorbed[set];
    end
    else begin
      old_ready <= (remaining != '0);
      remaining <= remaining & ~lowest;
    end
  end

  // Output runs in order.
  logic out_clk;

  fbe_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_step),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (state == DECIDE) begin
      out_hot <= 32'd1;
      out_left <= out_count;
    end
    else begin
      out_head <= out_read;
      out_hot <= out_hot << 1;
      if (state != INIT) begin
        out_left <= out_left - 1'b1;
      end
    end
  end

  // Node register towards the banks.
  logic node_clk;

  fbe_clock_gate u_node_gate (
    .clk        (clk),
    .enable     (node_form),
    .test_enable(scan_en),
    .gated_clk  (node_clk)
  );

  always_ff @(posedge node_clk) begin
    wr_ptr <= node_ptr;
    if (pair_open) begin
      wr_data <= {4'd0, 1'b1, node_next, take_run, pair_first};
    end
    else begin
      wr_data <= {4'd0, 1'b0, node_next, {RUN_BITS{1'b0}}, take_run};
    end
  end

endmodule
