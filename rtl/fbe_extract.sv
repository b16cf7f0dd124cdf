// Run extractor that turns each beat's fail mask into merge steps of four runs.
module fbe_extract
  import fbe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           dp_clear,

  // Beat stream from the input
  input  logic                           beat_valid,
  output logic                           beat_ready,
  input  logic [MASK_BITS-1:0]           beat_mask,
  input  logic [BEAT_BITS-1:0]           beat_index,
  input  logic                           beat_last,

  // Lane assignment from the directory
  input  logic                           assign_valid,
  output logic                           assign_ready,
  input  logic [2:0]                     assign_lane,
  input  logic                           assign_drop,

  // Merge steps to the lanes
  output logic [LANES-1:0]               step_valid,
  input  logic [LANES-1:0]               step_ready,
  output logic [2:0]                     step_count,
  output logic [STEP_RUNS*RUN_BITS-1:0]  step_runs,
  output logic                           step_last,

  output logic                           extract_idle
);

  localparam int GROUPS = MASK_BITS / 8;      // groups of eight mask bits
  localparam int QUADS = GROUPS / 4;          // groups of four groups
  localparam int QUEUE_DEPTH = 2 ** $clog2(LANES + 2);
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // ASSIGNMENT QUEUE
  logic [2:0]            queue_lane [QUEUE_DEPTH];
  logic                  queue_drop [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_valid;
  logic                  queue_push;
  logic                  queue_pop;

  assign assign_ready = (queue_count != QUEUE_DEPTH[QUEUE_BITS:0]);
  assign queue_push = assign_valid & assign_ready;
  assign queue_valid = (queue_count != '0);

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
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + {{QUEUE_BITS{1'b0}}, queue_push} - {{QUEUE_BITS{1'b0}}, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_lane[queue_write] <= assign_lane;
      queue_drop[queue_write] <= assign_drop;
    end
  end

  // STAGE 1: START COUNTS PER GROUP
  // Runs start where a bit is set and the bit below is clear. Every bit of a
  // run, its end included, has the run's rank plus one as the count of starts
  // at or below it, so one count serves both starts and ends.
  logic [MASK_BITS-1:0] beat_start;
  logic [2:0]           group_count [GROUPS];
  logic [4:0]           quad_total [QUADS];

  assign beat_start = beat_mask & ~{beat_mask[MASK_BITS-2:0], 1'b0};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int p = 0; p < 8; p++) begin
        group_count[g] = group_count[g] + {2'b0, beat_start[8 * g + p]};
      end
    end
    for (int q = 0; q < QUADS; q++) begin
      quad_total[q] = '0;
      for (int g = 0; g < 4; g++) begin
        quad_total[q] = quad_total[q] + {2'b0, group_count[4 * q + g]};
      end
    end
  end

  logic                 tally_valid;
  logic [MASK_BITS-1:0] tally_mask;
  logic [BEAT_BITS-1:0] tally_index;
  logic                 tally_last;
  logic [2:0]           tally_count [GROUPS];
  logic [4:0]           tally_total [QUADS];
  logic                 tally_advance;
  logic                 pick_load;

  assign tally_advance = tally_valid & pick_load;
  assign beat_ready = ~tally_valid | pick_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tally_valid <= 1'b0;
    end else if (dp_clear) begin
      tally_valid <= 1'b0;
    end else if (beat_ready) begin
      tally_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) begin
      tally_mask <= beat_mask;
      tally_index <= beat_index;
      tally_last <= beat_last;
      for (int g = 0; g < GROUPS; g++) begin
        tally_count[g] <= group_count[g];
      end
      for (int q = 0; q < QUADS; q++) begin
        tally_total[q] <= quad_total[q];
      end
    end
  end

  // STAGE 2: GROUP TARGETS
  // A group's target is the count of starts at or below a bit, relative to
  // the group, that selects the first run of the current step. It starts at
  // 1 - base and rises by four with each step of a dense beat. Group 0 has
  // no base, so its target is kept as a step number.
  logic [5:0]        quad_base [QUADS];
  logic [3:0]        group_prefix [GROUPS];
  logic signed [7:0] group_target [GROUPS];
  logic [6:0]        run_total;

  always_comb begin
    quad_base[0] = '0;
    for (int q = 1; q < QUADS; q++) begin
      quad_base[q] = quad_base[q - 1] + {1'b0, tally_total[q - 1]};
    end
    run_total = {1'b0, quad_base[QUADS - 1]} + {2'b0, tally_total[QUADS - 1]};
    for (int q = 0; q < QUADS; q++) begin
      group_prefix[4 * q] = '0;
      for (int g = 1; g < 4; g++) begin
        group_prefix[4 * q + g] = group_prefix[4 * q + g - 1] + {1'b0, tally_count[4 * q + g - 1]};
      end
      for (int g = 0; g < 4; g++) begin
        group_target[4 * q + g] = 8'sd1 - signed'({2'b0, quad_base[q]}) - signed'({4'b0, group_prefix[4 * q + g]});
      end
    end
  end

  // STAGE 3: STEP SELECTION
  logic                 pick_valid;
  logic [MASK_BITS-1:0] pick_mask;
  logic [BEAT_BITS-1:0] pick_index;
  logic                 pick_last;
  logic signed [7:0]    pick_target [1:GROUPS-1];
  logic [3:0]           pick_step;        // steps sent for this beat
  logic [6:0]           pick_remaining;   // runs not yet sent, 0 to 64
  logic signed [7:0]    target [GROUPS];
  logic                 in_burst;
  logic [2:0]           burst_lane;
  logic                 burst_drop;

  logic                 need_assign;
  logic [2:0]           current_lane;
  logic                 current_drop;
  logic                 emits;
  logic                 final_step;
  logic                 pick_go;
  logic                 pick_done;
  logic                 spare_valid;

  assign need_assign = ~in_burst;
  assign current_lane = need_assign ? queue_lane[queue_read] : burst_lane;
  assign current_drop = need_assign ? queue_drop[queue_read] : burst_drop;
  assign emits = ~current_drop & ((pick_remaining != 7'd0) | pick_last);
  assign final_step = (pick_remaining <= 7'd4);
  assign pick_go = pick_valid & (~need_assign | queue_valid) & (~emits | ~spare_valid);
  assign pick_done = pick_go & (~emits | final_step);
  assign pick_load = ~pick_valid | pick_done;
  assign queue_pop = pick_go & need_assign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      in_burst <= 1'b0;
      burst_lane <= '0;
      burst_drop <= 1'b0;
    end else if (dp_clear) begin
      pick_valid <= 1'b0;
      in_burst <= 1'b0;
      burst_lane <= '0;
      burst_drop <= 1'b0;
    end else begin
      if (pick_load) begin
        pick_valid <= tally_valid;
      end
      if (pick_done && pick_last) begin
        in_burst <= 1'b0;
      end else if (pick_go) begin
        in_burst <= 1'b1;
      end
      if (queue_pop) begin
        burst_lane <= queue_lane[queue_read];
        burst_drop <= queue_drop[queue_read];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tally_advance) begin
      pick_mask <= tally_mask;
      pick_index <= tally_index;
      pick_last <= tally_last;
      pick_remaining <= run_total;
      pick_step <= '0;
      for (int g = 1; g < GROUPS; g++) begin
        pick_target[g] <= group_target[g];
      end
    end else if (pick_go) begin
      pick_remaining <= pick_remaining - 7'd4;
      pick_step <= pick_step + 4'd1;
      for (int g = 1; g < GROUPS; g++) begin
        pick_target[g] <= pick_target[g] + 8'sd4;
      end
    end
  end

  always_comb begin
    target[0] = signed'({2'b00, pick_step, 2'b01});
    for (int g = 1; g < GROUPS; g++) begin
      target[g] = pick_target[g];
    end
  end

  // Run j of the step is the bit of rank 4k + j. Inside group g it is the bit
  // whose count of starts at or below it, within the group, equals the group
  // target plus j.
  logic [MASK_BITS-1:0] pick_start;
  logic [MASK_BITS-1:0] pick_end;
  logic [2:0]           local_count [MASK_BITS];
  logic [2:0]           slot_value [GROUPS][STEP_RUNS];
  logic                 slot_ok [GROUPS][STEP_RUNS];
  logic [6:0]           start_offset [STEP_RUNS];
  logic [6:0]           end_offset [STEP_RUNS];
  logic signed [7:0]    slot_sum;
  logic [2:0]           run_count;

  assign pick_start = pick_mask & ~{pick_mask[MASK_BITS-2:0], 1'b0};
  assign pick_end = pick_mask & ~{1'b0, pick_mask[MASK_BITS-1:1]};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < 8; p++) begin
        if (p == 0) begin
          local_count[8 * g] = {2'b0, pick_start[8 * g]};
        end else begin
          local_count[8 * g + p] = local_count[8 * g + p - 1] + {2'b0, pick_start[8 * g + p]};
        end
      end
    end
  end

  always_comb begin
    slot_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < STEP_RUNS; j++) begin
        slot_sum = target[g] + 8'(j);
        slot_value[g][j] = slot_sum[2:0];
        slot_ok[g][j] = (slot_sum >= 8'sd0) && (slot_sum <= 8'sd4);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < STEP_RUNS; j++) begin
      start_offset[j] = '0;
      end_offset[j] = '0;
      for (int i = 0; i < MASK_BITS; i++) begin
        if (slot_ok[i / 8][j] && (local_count[i] == slot_value[i / 8][j])) begin
          start_offset[j] = start_offset[j] | ({7{pick_start[i]}} & 7'(i));
          end_offset[j] = end_offset[j] | ({7{pick_end[i]}} & 7'(i));
        end
      end
    end
  end

  assign run_count = final_step ? pick_remaining[2:0] : 3'd4;

  // STEP OUTPUT
  // A spare register behind the output register takes a step while the
  // output waits, so step_ready from the lanes never reaches the selection
  // stage or the beat stream. The beat index is held once per step and
  // written into both columns of every run at the output.
  logic [LANES-1:0]     lane_select;
  logic                 step_produce;
  logic                 step_taken;
  logic                 out_valid;
  logic                 step_final;
  logic [BEAT_BITS-1:0] step_index;
  logic [6:0]           step_start [STEP_RUNS];
  logic [6:0]           step_end [STEP_RUNS];
  logic [LANES-1:0]     spare_lane;
  logic [2:0]           spare_count;
  logic [BEAT_BITS-1:0] spare_index;
  logic [6:0]           spare_start [STEP_RUNS];
  logic [6:0]           spare_end [STEP_RUNS];
  logic                 spare_last;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_select[l] = (current_lane == 3'(l));
    end
  end

  assign step_produce = pick_go & emits;
  assign step_final = pick_last & final_step;
  assign out_valid = |step_valid;
  assign step_taken = |(step_valid & step_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= '0;
      spare_valid <= 1'b0;
    end else if (dp_clear) begin
      step_valid <= '0;
      spare_valid <= 1'b0;
    end else begin
      if (!out_valid || step_taken) begin
        if (spare_valid) begin
          step_valid <= spare_lane;
          spare_valid <= 1'b0;
        end else begin
          step_valid <= step_produce ? lane_select : '0;
        end
      end else if (step_produce) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || step_taken) begin
      if (spare_valid) begin
        step_count <= spare_count;
        step_index <= spare_index;
        step_last <= spare_last;
        for (int j = 0; j < STEP_RUNS; j++) begin
          step_start[j] <= spare_start[j];
          step_end[j] <= spare_end[j];
        end
      end else begin
        step_count <= run_count;
        step_index <= pick_index;
        step_last <= step_final;
        for (int j = 0; j < STEP_RUNS; j++) begin
          step_start[j] <= start_offset[j];
          step_end[j] <= end_offset[j];
        end
      end
    end
    if (out_valid && !step_taken && step_produce) begin
      spare_lane <= lane_select;
      spare_count <= run_count;
      spare_index <= pick_index;
      spare_last <= step_final;
      for (int j = 0; j < STEP_RUNS; j++) begin
        spare_start[j] <= start_offset[j];
        spare_end[j] <= end_offset[j];
      end
    end
  end

  // Runs at and above step_count are sent as zero.
  always_comb begin
    for (int j = 0; j < STEP_RUNS; j++) begin
      if (3'(j) < step_count) begin
        step_runs[RUN_BITS * j +: RUN_BITS] = {step_index, step_start[j], step_index, step_end[j]};
      end else begin
        step_runs[RUN_BITS * j +: RUN_BITS] = '0;
      end
    end
  end

  // STATUS
  assign extract_idle = ~tally_valid & ~pick_valid & ~out_valid & ~spare_valid & ~queue_valid;

endmodule
