// Run-length fail bitmap encoder, top level.
module fbe
  import fbe_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   fail_valid,
  output logic                   fail_ready,
  input  logic [MASK_BITS-1:0]   fail_mask,
  input  logic [ROW_BITS-1:0]    fail_row,
  input  logic [BEAT_BITS-1:0]   fail_beat,
  input  logic                   fail_last,

  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [63:0]            rd_data,

  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata
);

  localparam int CONTEXTS = LANES + 1;

  // The chains are stitched in the layout, so the scan inputs stay unread here.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic port_rst_n;

  fbe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The core reset also clears the register port's handshake, so that no acknowledge rises while the core is in
  // reset. A request still raised is taken again after the release, with the fields that the port reset alone keeps.
  logic port_reset_in_n;
  logic port_hold_rst_n;

  assign port_reset_in_n = cfg_rst_n & rst_n;

  fbe_reset_sync u_port_reset (
    .clk       (cfg_clk),
    .rst_n_in  (port_reset_in_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  fbe_reset_sync u_port_hold_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_hold_rst_n)
  );

  // INTERCONNECT
  logic                          dp_clear;
  logic                          accept_enable;
  logic                          close_cmd;

  logic                          beat_valid;
  logic                          beat_ready;
  logic [MASK_BITS-1:0]          beat_mask;
  logic [BEAT_BITS-1:0]          beat_index;
  logic                          beat_last;

  logic                          burst_valid;
  logic                          burst_ready;
  logic [ROW_BITS-1:0]           burst_row;

  logic                          assign_valid;
  logic                          assign_ready;
  logic [2:0]                    assign_lane;
  logic                          assign_drop;

  logic [LANES-1:0]              start_valid;
  logic [LANES-1:0]              start_ready;
  logic [ROW_BITS-1:0]           start_row;
  logic [PTR_BITS-1:0]           start_head;
  logic [4:0]                    start_nodes;

  logic [LANES-1:0]              step_valid;
  logic [LANES-1:0]              step_ready;
  logic [2:0]                    step_count;
  logic [STEP_RUNS*RUN_BITS-1:0] step_runs;
  logic                          step_last;

  logic [CONTEXTS-1:0]           walk_valid;
  logic [CONTEXTS-1:0]           walk_ready;
  logic [CONTEXTS*PTR_BITS-1:0]  walk_head;
  logic [CONTEXTS*5-1:0]         walk_nodes;
  logic [CONTEXTS-1:0]           node_valid;
  logic [CONTEXTS*NODE_BITS-1:0] node_data;
  logic [CONTEXTS*PTR_BITS-1:0]  node_ptr;

  logic [LANES-1:0]              wr_valid;
  logic [LANES-1:0]              wr_ready;
  logic [LANES*PTR_BITS-1:0]     wr_ptr;
  logic [LANES*NODE_BITS-1:0]    wr_data;

  logic [BANKS-1:0]              fl_valid;
  logic [BANKS-1:0]              fl_ready;
  logic [BANKS-1:0]              fl_write;
  logic [BANKS*8-1:0]            fl_index;
  logic [BANKS*PTR_BITS-1:0]     fl_link;
  logic [BANKS-1:0]              fl_rvalid;
  logic [BANKS*PTR_BITS-1:0]     fl_rlink;

  logic [LANES-1:0]              alloc_valid;
  logic [LANES-1:0]              alloc_ready;
  logic [PTR_BITS-1:0]           alloc_ptr;
  logic                          pool_empty;
  logic [LANES-1:0]              free_valid;
  logic [LANES-1:0]              free_ready;
  logic [LANES*PTR_BITS-1:0]     free_ptr;

  logic [LANES-1:0]              wb_valid;
  logic [LANES-1:0]              wb_ready;
  logic [LANES*ROW_BITS-1:0]     wb_row;
  logic [LANES*ENTRY_BITS-1:0]   wb_entry;

  logic                          ro_valid;
  logic                          ro_ready;
  logic [ROW_BITS-1:0]           ro_row;
  logic [ENTRY_BITS-1:0]         ro_entry;
  logic                          ro_release;

  logic                          cmd_valid;
  logic                          cmd_ready;
  logic [ROW_BITS-1:0]           cmd_row;
  logic                          copy_busy;
  logic                          readout_busy;

  logic                          acc_valid;
  logic                          acc_we;
  logic [9:0]                    acc_addr;
  logic [31:0]                   acc_wdata;
  logic                          acc_done;
  logic [31:0]                   acc_rdata;

  logic                          input_idle;
  logic                          extract_idle;
  logic                          dir_idle;
  logic [LANES-1:0]              lane_idle;
  logic                          xbar_idle;
  logic                          fl_idle;
  logic                          dir_sweep_busy;
  logic                          fl_sweep_busy;
  logic                          burst_open;
  logic [ROW_BITS-1:0]           burst_open_row;
  logic                          offer_idle;
  logic [11:0]                   free_count;

  logic                          ev_beat;
  logic                          ev_burst;
  logic                          ev_row_error;
  logic                          ev_index_error;
  logic [LANES-1:0]              ev_full_row;
  logic [LANES-1:0]              ev_incomplete;
  logic                          ev_dropped;

  // CAPTURE FRONT
  fbe_input u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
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
    .burst_open_row (burst_open_row),
    .offer_idle     (offer_idle),
    .input_idle     (input_idle),
    .ev_beat        (ev_beat),
    .ev_burst       (ev_burst),
    .ev_row_error   (ev_row_error),
    .ev_index_error (ev_index_error)
  );

  fbe_extract #(.LANES(LANES)) u_extract (
    .clk          (clk),
    .rst_n        (core_rst_n),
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

  // DIRECTORY
  fbe_directory #(.LANES(LANES)) u_directory (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .dp_clear       (dp_clear),
    .burst_valid    (burst_valid),
    .burst_ready    (burst_ready),
    .burst_row      (burst_row),
    .assign_valid   (assign_valid),
    .assign_ready   (assign_ready),
    .assign_lane    (assign_lane),
    .assign_drop    (assign_drop),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_row      (start_row),
    .start_head     (start_head),
    .start_nodes    (start_nodes),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_row         (wb_row),
    .wb_entry       (wb_entry),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready),
    .ro_row         (ro_row),
    .ro_entry       (ro_entry),
    .ro_release     (ro_release),
    .dir_idle       (dir_idle),
    .dir_sweep_busy (dir_sweep_busy),
    .ev_dropped     (ev_dropped)
  );

  // MERGE LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fbe_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .dp_clear      (dp_clear),
      .scan_en       (scan_en),
      .start_valid   (start_valid[lane]),
      .start_ready   (start_ready[lane]),
      .start_row     (start_row),
      .start_head    (start_head),
      .start_nodes   (start_nodes),
      .step_valid    (step_valid[lane]),
      .step_ready    (step_ready[lane]),
      .step_count    (step_count),
      .step_runs     (step_runs),
      .step_last     (step_last),
      .walk_valid    (walk_valid[lane]),
      .walk_ready    (walk_ready[lane]),
      .walk_head     (walk_head[lane*PTR_BITS +: PTR_BITS]),
      .walk_nodes    (walk_nodes[lane*5 +: 5]),
      .node_valid    (node_valid[lane]),
      .node_data     (node_data[lane*NODE_BITS +: NODE_BITS]),
      .node_ptr      (node_ptr[lane*PTR_BITS +: PTR_BITS]),
      .wr_valid      (wr_valid[lane]),
      .wr_ready      (wr_ready[lane]),
      .wr_ptr        (wr_ptr[lane*PTR_BITS +: PTR_BITS]),
      .wr_data       (wr_data[lane*NODE_BITS +: NODE_BITS]),
      .alloc_valid   (alloc_valid[lane]),
      .alloc_ready   (alloc_ready[lane]),
      .alloc_ptr     (alloc_ptr),
      .pool_empty    (pool_empty),
      .free_valid    (free_valid[lane]),
      .free_ready    (free_ready[lane]),
      .free_ptr      (free_ptr[lane*PTR_BITS +: PTR_BITS]),
      .wb_valid      (wb_valid[lane]),
      .wb_ready      (wb_ready[lane]),
      .wb_row        (wb_row[lane*ROW_BITS +: ROW_BITS]),
      .wb_entry      (wb_entry[lane*ENTRY_BITS +: ENTRY_BITS]),
      .lane_idle     (lane_idle[lane]),
      .ev_full_row   (ev_full_row[lane]),
      .ev_incomplete (ev_incomplete[lane])
    );
  end

  // NODE BANKS AND POOL
  fbe_crossbar #(.LANES(LANES)) u_crossbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .dp_clear   (dp_clear),
    .walk_valid (walk_valid),
    .walk_ready (walk_ready),
    .walk_head  (walk_head),
    .walk_nodes (walk_nodes),
    .node_valid (node_valid),
    .node_data  (node_data),
    .node_ptr   (node_ptr),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_ptr     (wr_ptr),
    .wr_data    (wr_data),
    .fl_valid   (fl_valid),
    .fl_ready   (fl_ready),
    .fl_write   (fl_write),
    .fl_index   (fl_index),
    .fl_link    (fl_link),
    .fl_rvalid  (fl_rvalid),
    .fl_rlink   (fl_rlink),
    .xbar_idle  (xbar_idle)
  );

  fbe_free_list #(.LANES(LANES)) u_free_list (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .dp_clear      (dp_clear),
    .fl_valid      (fl_valid),
    .fl_ready      (fl_ready),
    .fl_write      (fl_write),
    .fl_index      (fl_index),
    .fl_link       (fl_link),
    .fl_rvalid     (fl_rvalid),
    .fl_rlink      (fl_rlink),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_ptr     (alloc_ptr),
    .pool_empty    (pool_empty),
    .free_valid    (free_valid),
    .free_ready    (free_ready),
    .free_ptr      (free_ptr),
    .fl_sweep_busy (fl_sweep_busy),
    .free_count    (free_count),
    .fl_idle       (fl_idle)
  );

  // READOUT WALKER
  fbe_readout u_readout (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_row      (cmd_row),
    .copy_busy    (copy_busy),
    .readout_busy (readout_busy),
    .ro_valid     (ro_valid),
    .ro_ready     (ro_ready),
    .ro_row       (ro_row),
    .ro_entry     (ro_entry),
    .ro_release   (ro_release),
    .walk_valid   (walk_valid[LANES]),
    .walk_ready   (walk_ready[LANES]),
    .walk_head    (walk_head[LANES*PTR_BITS +: PTR_BITS]),
    .walk_nodes   (walk_nodes[LANES*5 +: 5]),
    .node_valid   (node_valid[LANES]),
    .node_data    (node_data[LANES*NODE_BITS +: NODE_BITS]),
    .node_ptr     (node_ptr[LANES*PTR_BITS +: PTR_BITS]),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data)
  );

  // REGISTERS
  logic sweep_busy;
  logic unit_idle;

  assign sweep_busy = dir_sweep_busy || fl_sweep_busy;
  assign unit_idle = input_idle && extract_idle && dir_idle && (&lane_idle) && xbar_idle && fl_idle;

  fbe_regs #(.LANES(LANES)) u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .acc_valid       (acc_valid),
    .acc_we          (acc_we),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_rdata       (acc_rdata),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_row         (cmd_row),
    .copy_busy       (copy_busy),
    .readout_busy    (readout_busy),
    .readout_request (ro_valid),
    .readout_row     (ro_row),
    .dp_clear        (dp_clear),
    .close_cmd       (close_cmd),
    .accept_enable   (accept_enable),
    .sweep_busy      (sweep_busy),
    .unit_idle       (unit_idle),
    .burst_open      (burst_open),
    .burst_open_row  (burst_open_row),
    .input_idle      (input_idle),
    .offer_idle      (offer_idle),
    .free_count      (free_count),
    .ev_beat         (ev_beat),
    .ev_burst        (ev_burst),
    .ev_row_error    (ev_row_error),
    .ev_index_error  (ev_index_error),
    .ev_full_row     (ev_full_row),
    .ev_incomplete   (ev_incomplete),
    .ev_dropped      (ev_dropped)
  );

  fbe_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (port_rst_n),
    .hold_rst_n (port_hold_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .acc_valid  (acc_valid),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

endmodule
