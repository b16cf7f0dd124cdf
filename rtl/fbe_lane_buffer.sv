// One buffer set of a merge lane, each group of registers on a clock gate that opens only for its own write.
module fbe_lane_buffer
  import fbe_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,

  // NODE LOAD AND POINTER STORE
  // Node k fills entries 2k and 2k+1 of the loaded list and pointer k.
  input  logic [LIST_NODES-1:0]          node_write,
  input  logic [RUN_BITS-1:0]            node_run0,
  input  logic [RUN_BITS-1:0]            node_run1,
  input  logic                           node_load,    // a loaded node, not an allocated pointer
  input  logic                           node_pair,
  input  logic [PTR_BITS-1:0]            node_ptr,

  // FLAGS
  input  logic                           clear,
  input  logic                           absorb,
  input  logic [LIST_RUNS-1:0]           absorb_mask,

  // OUTPUT LIST
  // Entry k takes the merge data of phase k mod 4.
  input  logic [LIST_RUNS-1:0]           out_write,
  input  logic [STEP_RUNS*RUN_BITS-1:0]  out_data,

  // CONTENTS
  output logic [LIST_RUNS*RUN_BITS-1:0]  old_runs,
  output logic [LIST_RUNS-1:0]           old_valid,
  output logic [LIST_NODES*PTR_BITS-1:0] ptrs,
  output logic [LIST_RUNS-1:0]           absorbed,
  output logic [LIST_RUNS*RUN_BITS-1:0]  out_runs
);

  // NODE GROUPS
  for (genvar k = 0; k < LIST_NODES; k++) begin : g_node
    logic                node_clk;
    logic [RUN_BITS-1:0] run0;
    logic [RUN_BITS-1:0] run1;
    logic [PTR_BITS-1:0] ptr;

    fbe_clock_gate u_gate (
      .clk        (clk),
      .enable     (node_write[k]),
      .test_enable(scan_en),
      .gated_clk  (node_clk)
    );

    always_ff @(posedge node_clk) begin
      run0 <= node_run0;
      run1 <= node_run1;
      ptr <= node_ptr;
    end

    assign old_runs[2*k*RUN_BITS +: RUN_BITS] = run0;
    assign old_runs[(2*k+1)*RUN_BITS +: RUN_BITS] = run1;
    assign ptrs[k*PTR_BITS +: PTR_BITS] = ptr;
  end

  // FLAGS
  logic flag_clk;
  logic flag_write;

  assign flag_write = clear | absorb | node_load;

  fbe_clock_gate u_flag_gate (
    .clk        (clk),
    .enable     (flag_write),
    .test_enable(scan_en),
    .gated_clk  (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (clear) begin
      absorbed <= '0;
    end
    else if (absorb) begin
      absorbed <= absorbed | absorb_mask;
    end
    for (int k = 0; k < LIST_NODES; k++) begin
      if (node_load && node_write[k]) begin
        old_valid[2*k] <= 1'b1;
        old_valid[2*k+1] <= node_pair;
      end
      else if (clear) begin
        old_valid[2*k] <= 1'b0;
        old_valid[2*k+1] <= 1'b0;
      end
    end
  end

  // OUTPUT ENTRIES
  for (genvar i = 0; i < LIST_RUNS; i++) begin : g_out
    logic                out_clk;
    logic [RUN_BITS-1:0] run;

    fbe_clock_gate u_gate (
      .clk        (clk),
      .enable     (out_write[i]),
      .test_enable(scan_en),
      .gated_clk  (out_clk)
    );

    always_ff @(posedge out_clk) begin
      run <= out_data[(i%STEP_RUNS)*RUN_BITS +: RUN_BITS];
    end

    assign out_runs[i*RUN_BITS +: RUN_BITS] = run;
  end

endmodule
