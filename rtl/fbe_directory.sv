// Row directory that assigns bursts to lanes and guards each row while it is held.
module fbe_directory
  import fbe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        dp_clear,

  input  logic                        burst_valid,
  output logic                        burst_ready,
  input  logic [ROW_BITS-1:0]         burst_row,

  output logic                        assign_valid,
  input  logic                        assign_ready,
  output logic [2:0]                  assign_lane,
  output logic                        assign_drop,

  output logic [LANES-1:0]            start_valid,
  input  logic [LANES-1:0]            start_ready,
  output logic [ROW_BITS-1:0]         start_row,
  output logic [PTR_BITS-1:0]         start_head,
  output logic [4:0]                  start_nodes,

  input  logic [LANES-1:0]            wb_valid,
  output logic [LANES-1:0]            wb_ready,
  input  logic [LANES*ROW_BITS-1:0]   wb_row,
  input  logic [LANES*ENTRY_BITS-1:0] wb_entry,

  input  logic                        ro_valid,
  output logic                        ro_ready,
  input  logic [ROW_BITS-1:0]         ro_row,
  output logic [ENTRY_BITS-1:0]       ro_entry,
  input  logic                        ro_release,

  output logic                        dir_idle,
  output logic                        dir_sweep_busy,
  output logic                        ev_dropped
);

  // Row r lives in macro r[0], word r[9:2], and in the upper half of the
  // word when r[1] is set. Neighbouring rows therefore alternate macros.

  typedef enum logic [1:0] {
    WALKER_FREE,
    WALKER_LOOKUP,
    WALKER_GRANT,
    WALKER_HOLD
  } walker_phase_t;

  // SWEEP
  logic       sweep_active;
  logic [7:0] sweep_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (dp_clear) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hff) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign dir_sweep_busy = sweep_active;

  // WRITEBACK PICK
  logic [2:0]            wb_pointer;
  logic                  wb_taken;
  logic [2:0]            wb_lane;
  logic [ROW_BITS-1:0]   wb_pick_row;
  logic [ENTRY_BITS-1:0] wb_pick_entry;

  always_comb begin
    int candidate;
    wb_taken = 1'b0;
    wb_lane = '0;
    for (int offset = 0; offset < LANES; offset++) begin
      candidate = (int'(wb_pointer) + offset) % LANES;
      if (!wb_taken && wb_valid[candidate]) begin
        wb_taken = 1'b1;
        wb_lane = 3'(candidate);
      end
    end
    if (sweep_active || dp_clear) begin
      wb_taken = 1'b0;
    end
  end

  always_comb begin
    wb_pick_row = '0;
    wb_pick_entry = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (wb_lane == 3'(lane)) begin
        wb_pick_row = wb_row[lane*ROW_BITS +: ROW_BITS];
        wb_pick_entry = wb_entry[lane*ENTRY_BITS +: ENTRY_BITS];
      end
    end
  end

  always_comb begin
    wb_ready = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (wb_taken && wb_lane == 3'(lane)) begin
        wb_ready[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_pointer <= '0;
    end else if (wb_taken) begin
      if (int'(wb_lane) == LANES - 1) begin
        wb_pointer <= '0;
      end else begin
        wb_pointer <= wb_lane + 3'd1;
      end
    end
  end

  // HOLD TABLE
  logic [1:0]          hold_valid [LANES];
  logic [ROW_BITS-1:0] hold_row   [LANES][2];
  walker_phase_t       walker_phase;
  logic [ROW_BITS-1:0] walker_row;

  logic                burst_hold_hit;
  logic                readout_hold_hit;
  logic                any_hold;

  always_comb begin
    burst_hold_hit = 1'b0;
    readout_hold_hit = 1'b0;
    any_hold = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (hold_valid[lane][slot]) begin
          any_hold = 1'b1;
          if (hold_row[lane][slot] == burst_row) begin
            burst_hold_hit = 1'b1;
          end
          if (hold_row[lane][slot] == ro_row) begin
            readout_hold_hit = 1'b1;
          end
        end
      end
    end
  end

  // LOOKUP PIPELINE
  // Stage 1 has the macro read in flight, stage 2 sees the captured word,
  // stage 3 keeps a looked-up burst that found no free lane, and the assign
  // register holds the burst until the extractor and the lane take it.
  logic                  s1_valid;
  logic                  s1_readout;
  logic [ROW_BITS-1:0]   s1_row;
  logic                  s2_valid;
  logic                  s2_readout;
  logic [ROW_BITS-1:0]   s2_row;
  logic                  s3_valid;
  logic [ROW_BITS-1:0]   s3_row;
  logic [ENTRY_BITS-1:0] s3_entry;
  logic                  a_valid;
  logic                  a_drop;
  logic [2:0]            a_lane;
  logic [ROW_BITS-1:0]   a_row;
  logic [PTR_BITS-1:0]   a_head;
  logic [4:0]            a_nodes;

  logic                  burst_in_flight;
  logic                  pipeline_burst_hit;
  logic                  pipeline_readout_hit;
  logic                  walker_hit;
  logic                  lookup_free;
  logic                  readout_issue;
  logic                  burst_issue;
  logic                  lookup_issue;
  logic [ROW_BITS-1:0]   lookup_row;

  assign burst_in_flight = (s1_valid && !s1_readout) || (s2_valid && !s2_readout) || s3_valid;

  always_comb begin
    pipeline_burst_hit = a_valid && (a_row == burst_row);
    pipeline_readout_hit = 1'b0;
    if (s1_valid && !s1_readout && s1_row == ro_row) begin
      pipeline_readout_hit = 1'b1;
    end
    if (s2_valid && !s2_readout && s2_row == ro_row) begin
      pipeline_readout_hit = 1'b1;
    end
    if (s3_valid && s3_row == ro_row) begin
      pipeline_readout_hit = 1'b1;
    end
    if (a_valid && a_row == ro_row) begin
      pipeline_readout_hit = 1'b1;
    end
  end

  assign walker_hit = (walker_phase != WALKER_FREE) && (walker_row == burst_row);

  assign lookup_free = !sweep_active && !dp_clear && !wb_taken;

  // A waiting readout goes ahead of the burst at the head of the queue.
  assign readout_issue = lookup_free
                      && ro_valid
                      && walker_phase == WALKER_FREE
                      && !readout_hold_hit
                      && !pipeline_readout_hit;

  assign burst_issue = lookup_free
                    && burst_valid
                    && !readout_issue
                    && !burst_in_flight
                    && !burst_hold_hit
                    && !pipeline_burst_hit
                    && !walker_hit;

  assign burst_ready = burst_issue;
  assign lookup_issue = readout_issue || burst_issue;
  assign lookup_row = readout_issue ? ro_row : burst_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_readout <= 1'b0;
      s1_row <= '0;
      s2_valid <= 1'b0;
      s2_readout <= 1'b0;
      s2_row <= '0;
    end else if (dp_clear) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= lookup_issue;
      s1_readout <= readout_issue;
      s1_row <= lookup_row;
      s2_valid <= s1_valid;
      s2_readout <= s1_readout;
      s2_row <= s1_row;
    end
  end

  // MACRO ACCESS
  // Priority is sweep, then writeback, then one lookup. The read word is
  // captured straight from the macro pins every cycle, since the read access
  // leaves no room for a multiplexer in front of the capture register.
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [7:0]  macro_address [2];
  logic [31:0] macro_wdata;
  logic [31:0] macro_wmask;
  logic [31:0] macro_rdata   [2];
  logic [31:0] captured_word [2];

  always_comb begin
    macro_wdata = {wb_pick_entry, wb_pick_entry};
    macro_wmask = wb_pick_row[1] ? 32'hffff_0000 : 32'h0000_ffff;
    if (sweep_active) begin
      macro_wdata = '0;
      macro_wmask = '1;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    always_comb begin
      macro_enable[m] = 1'b0;
      macro_write[m] = 1'b0;
      macro_address[m] = lookup_row[9:2];
      if (sweep_active) begin
        macro_enable[m] = 1'b1;
        macro_write[m] = 1'b1;
        macro_address[m] = sweep_address;
      end else if (wb_taken) begin
        macro_enable[m] = (wb_pick_row[0] == 1'(m));
        macro_write[m] = 1'b1;
        macro_address[m] = wb_pick_row[9:2];
      end else if (lookup_issue) begin
        macro_enable[m] = (lookup_row[0] == 1'(m));
      end
    end

    fbe_sram_1p_256x32 u_sram (
      .clk    (clk),
      .enable (macro_enable[m]),
      .write  (macro_write[m]),
      .addr   (macro_address[m]),
      .wdata  (macro_wdata),
      .wmask  (macro_wmask),
      .rdata  (macro_rdata[m])
    );

    always_ff @(posedge clk) begin
      captured_word[m] <= macro_rdata[m];
    end
  end

  // ENTRY DECODE
  logic [31:0]           read_word;
  logic [ENTRY_BITS-1:0] read_entry;

  assign read_word = s2_row[0] ? captured_word[1] : captured_word[0];
  assign read_entry = s2_row[1] ? read_word[31:16] : read_word[15:0];

  logic                  decision_valid;
  logic [ROW_BITS-1:0]   decision_row;
  logic [ENTRY_BITS-1:0] decision_entry;
  logic                  decision_drop;
  logic                  decision_lane_found;
  logic [2:0]            decision_lane;
  logic [2:0]            lane_pointer;
  logic                  decision_load;

  always_comb begin
    decision_valid = s3_valid;
    decision_row = s3_row;
    decision_entry = s3_entry;
    if (s2_valid && !s2_readout) begin
      decision_valid = 1'b1;
      decision_row = s2_row;
      decision_entry = read_entry;
    end
  end

  assign decision_drop = !decision_entry[ENTRY_LISTED] && (decision_entry[1:0] != STATE_EMPTY);

  always_comb begin
    int candidate;
    decision_lane_found = 1'b0;
    decision_lane = '0;
    for (int offset = 0; offset < LANES; offset++) begin
      candidate = (int'(lane_pointer) + offset) % LANES;
      if (!decision_lane_found && start_ready[candidate]) begin
        decision_lane_found = 1'b1;
        decision_lane = 3'(candidate);
      end
    end
  end

  assign decision_load = decision_valid && !a_valid && (decision_drop || decision_lane_found);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_row <= '0;
      s3_entry <= '0;
    end else if (dp_clear) begin
      s3_valid <= 1'b0;
    end else if (decision_load) begin
      s3_valid <= 1'b0;
    end else if (s2_valid && !s2_readout) begin
      s3_valid <= 1'b1;
      s3_row <= s2_row;
      s3_entry <= read_entry;
    end
  end

  // ASSIGNMENT
  logic a_lane_ready;
  logic assign_accept;

  always_comb begin
    a_lane_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (a_lane == 3'(lane) && start_ready[lane]) begin
        a_lane_ready = 1'b1;
      end
    end
  end

  assign assign_valid = a_valid && (a_drop || a_lane_ready);
  assign assign_lane = a_lane;
  assign assign_drop = a_drop;
  assign assign_accept = assign_valid && assign_ready;
  assign start_row = a_row;
  assign start_head = a_head;
  assign start_nodes = a_nodes;

  always_comb begin
    start_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (assign_accept && !a_drop && a_lane == 3'(lane)) begin
        start_valid[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_drop <= 1'b0;
      a_lane <= '0;
      a_row <= '0;
      a_head <= '0;
      a_nodes <= '0;
      lane_pointer <= '0;
    end else if (dp_clear) begin
      a_valid <= 1'b0;
      lane_pointer <= '0;
    end else begin
      if (assign_accept) begin
        a_valid <= 1'b0;
        if (!a_drop) begin
          if (int'(a_lane) == LANES - 1) begin
            lane_pointer <= '0;
          end else begin
            lane_pointer <= a_lane + 3'd1;
          end
        end
      end
      if (decision_load) begin
        a_valid <= 1'b1;
        a_drop <= decision_drop;
        a_lane <= decision_lane;
        a_row <= decision_row;
        if (decision_entry[ENTRY_LISTED]) begin
          a_head <= decision_entry[PTR_BITS-1:0];
          a_nodes <= {1'b0, decision_entry[14:11]} + 5'd1;
        end else begin
          a_head <= '0;
          a_nodes <= '0;
        end
      end
    end
  end

  // HOLD UPDATE
  // A lane takes a start only while it has a free buffer set, so one of its
  // two slots is free whenever its start is accepted.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    logic start_here;
    logic release_here;
    logic start_slot;

    assign start_here = start_valid[lane];
    assign release_here = wb_ready[lane];
    assign start_slot = hold_valid[lane][0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid[lane] <= '0;
        hold_row[lane][0] <= '0;
        hold_row[lane][1] <= '0;
      end else if (dp_clear) begin
        hold_valid[lane] <= '0;
      end else begin
        for (int slot = 0; slot < 2; slot++) begin
          if (release_here && hold_row[lane][slot] == wb_pick_row) begin
            hold_valid[lane][slot] <= 1'b0;
          end
        end
        if (start_here) begin
          hold_valid[lane][start_slot] <= 1'b1;
          hold_row[lane][start_slot] <= a_row;
        end
      end
    end
  end

  // WALKER HOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walker_phase <= WALKER_FREE;
      walker_row <= '0;
      ro_entry <= '0;
    end else if (dp_clear) begin
      walker_phase <= WALKER_FREE;
    end else begin
      case (walker_phase)
        WALKER_FREE: begin
          if (readout_issue) begin
            walker_phase <= WALKER_LOOKUP;
            walker_row <= ro_row;
          end
        end
        WALKER_LOOKUP: begin
          if (s2_valid && s2_readout) begin
            walker_phase <= WALKER_GRANT;
            ro_entry <= read_entry;
          end
        end
        WALKER_GRANT: begin
          if (ro_ready) begin
            walker_phase <= WALKER_HOLD;
          end
        end
        WALKER_HOLD: begin
          if (ro_release) begin
            walker_phase <= WALKER_FREE;
          end
        end
        default: begin
          walker_phase <= WALKER_FREE;
        end
      endcase
    end
  end

  // No grant goes out in the cycle of a clear, because the walk it would
  // start is cut by the same clear in the crossbar.
  assign ro_ready = (walker_phase == WALKER_GRANT) && ro_valid && !dp_clear;

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_dropped <= 1'b0;
    end else begin
      ev_dropped <= assign_accept && a_drop && !dp_clear;
    end
  end

  assign dir_idle = !burst_in_flight && !a_valid && !any_hold;

endmodule
