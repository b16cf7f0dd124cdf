// Node pool: eight per-bank free lists, allocation, release and sweep.
module fbe_free_list
  import fbe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      dp_clear,

  // BANK PORTS
  output logic [BANKS-1:0]          fl_valid,
  input  logic [BANKS-1:0]          fl_ready,
  output logic [BANKS-1:0]          fl_write,
  output logic [BANKS*8-1:0]        fl_index,
  output logic [BANKS*PTR_BITS-1:0] fl_link,
  input  logic [BANKS-1:0]          fl_rvalid,
  input  logic [BANKS*PTR_BITS-1:0] fl_rlink,

  // ALLOCATION
  input  logic [LANES-1:0]          alloc_valid,
  output logic [LANES-1:0]          alloc_ready,
  output logic [PTR_BITS-1:0]       alloc_ptr,
  output logic                      pool_empty,

  // RELEASE
  input  logic [LANES-1:0]          free_valid,
  output logic [LANES-1:0]          free_ready,
  input  logic [LANES*PTR_BITS-1:0] free_ptr,

  // STATUS
  output logic                      fl_sweep_busy,
  output logic [11:0]               free_count,
  output logic                      fl_idle
);

  // SWEEP
  // Every bank takes one link write a cycle, and the index moves on only
  // when all eight have taken theirs.
  logic [7:0] sweep_index;
  logic       sweep_step;
  logic       sweep_done;

  assign sweep_step = fl_sweep_busy & (&fl_ready);
  assign sweep_done = sweep_step & (sweep_index == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fl_sweep_busy <= 1'b1;
      sweep_index <= '0;
    end else if (dp_clear) begin
      fl_sweep_busy <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_step) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_done) begin
        fl_sweep_busy <= 1'b0;
      end
    end
  end

  // BANK LISTS
  logic [BANKS-1:0]      free_open;
  logic [BANKS-1:0]      bank_free;
  logic [BANKS-1:0]      slot_valid;
  logic [BANKS-1:0][7:0] slot_index;
  logic [BANKS-1:0]      take;
  logic [BANKS-1:0]      bank_idle;
  logic [7:0]            free_index;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fbe_free_list_bank #(
      .BANK(b)
    ) u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .dp_clear   (dp_clear),
      .sweep_busy (fl_sweep_busy),
      .sweep_index(sweep_index),
      .free_open  (free_open[b]),
      .free_valid (bank_free[b]),
      .free_index (free_index),
      .slot_valid (slot_valid[b]),
      .slot_index (slot_index[b]),
      .take       (take[b]),
      .fl_valid   (fl_valid[b]),
      .fl_ready   (fl_ready[b]),
      .fl_write   (fl_write[b]),
      .fl_index   (fl_index[b*8 +: 8]),
      .fl_link    (fl_link[b*PTR_BITS +: PTR_BITS]),
      .fl_rvalid  (fl_rvalid[b]),
      .fl_rlink   (fl_rlink[b*PTR_BITS +: PTR_BITS]),
      .idle       (bank_idle[b])
    );
  end

  // RELEASE, ONE LANE A CYCLE
  // A release is taken in one cycle and reaches its bank's list in the
  // next, so the lanes' pointers never reach the list and count logic in
  // the cycle they arrive. A bank takes no release while one is on its way
  // to it, because its slot and queue state are not yet up to date.
  logic [LANES-1:0] free_request;
  logic [LANES-1:0] free_mask;
  logic [LANES-1:0] free_upper;
  logic [LANES-1:0] free_choice;
  logic [LANES-1:0] free_pick;
  logic [BANKS-1:0] bank_open;
  logic             free_taken;
  logic [2:0]       free_bank;
  logic [7:0]       free_node;
  logic             release_valid;
  logic [2:0]       release_bank;
  logic [7:0]       release_index;

  assign bank_open = free_open & ~bank_free;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      free_request[l] = free_valid[l] & bank_open[free_ptr[l*PTR_BITS+8 +: 3]];
    end
  end

  assign free_upper = free_request & free_mask;
  assign free_choice = (free_upper != '0) ? free_upper : free_request;
  assign free_pick = free_choice & (~free_choice + 1'b1);
  assign free_ready = free_pick;
  assign free_taken = |free_request;

  always_comb begin
    free_bank = '0;
    free_node = '0;
    for (int l = 0; l < LANES; l++) begin
      if (free_pick[l]) begin
        free_bank = free_bank | free_ptr[l*PTR_BITS+8 +: 3];
        free_node = free_node | free_ptr[l*PTR_BITS +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else if (dp_clear) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= free_taken;
    end
  end

  always_ff @(posedge clk) begin
    release_bank <= free_bank;
    release_index <= free_node;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_free[b] = release_valid & (release_bank == 3'(b));
    end
  end

  assign free_index = release_index;

  // ALLOCATION, ONE LANE A CYCLE
  // The bank pointer rotates past every bank that gives a node, so the
  // nodes of one list spread over the banks.
  logic [BANKS-1:0] bank_mask;
  logic [BANKS-1:0] bank_upper;
  logic [BANKS-1:0] bank_choice;
  logic [BANKS-1:0] bank_pick;
  logic [2:0]       alloc_bank;
  logic [7:0]       alloc_index;
  logic             node_ready;

  assign bank_upper = slot_valid & bank_mask;
  assign bank_choice = (bank_upper != '0) ? bank_upper : slot_valid;
  assign bank_pick = bank_choice & (~bank_choice + 1'b1);
  assign node_ready = |slot_valid;

  always_comb begin
    alloc_bank = '0;
    alloc_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_pick[b]) begin
        alloc_bank = alloc_bank | 3'(b);
        alloc_index = alloc_index | slot_index[b];
      end
    end
  end

  assign alloc_ptr = {alloc_bank, alloc_index};

  logic [LANES-1:0] alloc_mask;
  logic [LANES-1:0] alloc_upper;
  logic [LANES-1:0] alloc_choice;
  logic [LANES-1:0] alloc_pick;
  logic             alloc_grant;

  assign alloc_upper = alloc_valid & alloc_mask;
  assign alloc_choice = (alloc_upper != '0) ? alloc_upper : alloc_valid;
  assign alloc_pick = alloc_choice & (~alloc_choice + 1'b1);
  assign alloc_ready = node_ready ? alloc_pick : '0;
  assign alloc_grant = node_ready & (alloc_valid != '0);
  assign take = alloc_grant ? bank_pick : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_mask <= '0;
      alloc_mask <= '0;
      bank_mask <= '0;
    end else if (dp_clear) begin
      free_mask <= '0;
      alloc_mask <= '0;
      bank_mask <= '0;
    end else begin
      if (free_pick != '0) begin
        free_mask <= ~((free_pick << 1) - 1'b1);
      end
      if (alloc_grant) begin
        alloc_mask <= ~((alloc_pick << 1) - 1'b1);
        bank_mask <= ~((bank_pick << 1) - 1'b1);
      end
    end
  end

  // POOL COUNT
  // One counter holds the nodes in the lists and in the slots together. It
  // takes releases and grants one cycle late from registers, so that the
  // lanes' requests never reach its carry chain, and pool_empty allows for
  // the two events on their way.
  logic        grant_taken;
  logic [11:0] count_up;
  logic [11:0] count_down;

  assign count_up = free_count + 12'd1;
  assign count_down = free_count - 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_taken <= 1'b0;
    end else if (dp_clear) begin
      grant_taken <= 1'b0;
    end else begin
      grant_taken <= alloc_grant;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= '0;
    end else if (dp_clear) begin
      free_count <= '0;
    end else if (sweep_done) begin
      free_count <= 12'(NODES);
    end else if (release_valid & ~grant_taken) begin
      free_count <= count_up;
    end else if (grant_taken & ~release_valid) begin
      free_count <= count_down;
    end
  end

  always_comb begin
    if (release_valid == grant_taken) begin
      pool_empty = (free_count == 12'd0);
    end else if (grant_taken) begin
      pool_empty = (free_count == 12'd1);
    end else begin
      pool_empty = 1'b0;
    end
  end

  assign fl_idle = (&bank_idle) & ~release_valid;

endmodule
