// Free list of one node bank, threaded through the nodes' next fields.
module fbe_free_list_bank
  import fbe_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                dp_clear,

  // SWEEP
  input  logic                sweep_busy,
  input  logic [7:0]          sweep_index,

  // RELEASE AND ALLOCATION
  output logic                free_open,    // a node can be returned this cycle
  input  logic                free_valid,
  input  logic [7:0]          free_index,
  output logic                slot_valid,
  output logic [7:0]          slot_index,
  input  logic                take,

  // BANK PORT
  output logic                fl_valid,
  input  logic                fl_ready,
  output logic                fl_write,
  output logic [7:0]          fl_index,
  output logic [PTR_BITS-1:0] fl_link,
  input  logic                fl_rvalid,
  input  logic [PTR_BITS-1:0] fl_rlink,

  output logic                idle
);

  localparam logic [2:0] BANK_ID = 3'(BANK);

  // LIST STATE
  logic [7:0] head;
  logic [8:0] count;
  logic [8:0] count_up;
  logic [8:0] count_down;

  assign count_up = count + 9'd1;
  assign count_down = count - 9'd1;

  // LINK WRITE QUEUE, TWO ENTRIES, ENTRY 0 OLDEST
  logic [1:0]      queue_count;
  logic [1:0][7:0] queue_index;
  logic [1:0][7:0] queue_link;

  // REFILL
  logic refill_queued;     // read waits behind the queued link writes
  logic refill_flight;     // read granted, link not yet back

  // RELEASE
  // A release is taken only while no refill is queued or in flight, so the
  // head that a refill reads cannot change under it. It lands one cycle
  // later, when a refill may just have been queued. It then becomes a link
  // write, and the refill read waits behind it.
  logic free_to_slot;
  logic free_push;

  assign free_open = ~sweep_busy & ~refill_queued & ~refill_flight & (queue_count != 2'd2);
  assign free_to_slot = free_valid & ~slot_valid & ~refill_queued & ~refill_flight;
  assign free_push = free_valid & ~free_to_slot;

  // REFILL START
  logic refill_start;

  assign refill_start = ~sweep_busy & ~refill_queued & ~refill_flight & (count != '0) & ((~slot_valid & ~free_to_slot) | take);

  // BANK PORT
  // Queued link writes go first and the refill read only behind them,
  // so every access of this bank's free list is performed in order.
  logic queue_pop;
  logic refill_issue;

  always_comb begin
    fl_valid = 1'b0;
    fl_write = 1'b1;
    fl_index = queue_index[0];
    fl_link = {BANK_ID, queue_link[0]};
    if (sweep_busy) begin
      fl_valid = 1'b1;
      fl_index = sweep_index;
      fl_link = {BANK_ID, sweep_index + 8'd1};
    end else if (queue_count != 2'd0) begin
      fl_valid = 1'b1;
    end else if (refill_queued & ~free_push) begin
      fl_valid = 1'b1;
      fl_write = 1'b0;
      fl_index = head;
    end
  end

  assign queue_pop = ~sweep_busy & (queue_count != 2'd0) & fl_ready;
  assign refill_issue = ~sweep_busy & (queue_count == 2'd0) & refill_queued & ~free_push & fl_ready;

  // QUEUE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (dp_clear | sweep_busy) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(free_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_index[0] <= queue_index[1];
      queue_link[0] <= queue_link[1];
    end
    if (free_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue_index[0] <= free_index;
        queue_link[0] <= head;
      end else begin
        queue_index[1] <= free_index;
        queue_link[1] <= head;
      end
    end
  end

  // LIST AND SLOT UPDATE
  // A node leaves only from the slot, and the slot is filled only when the
  // node's link read has come back. Every link write posted to that node
  // was queued before the read, so it has been performed before the node
  // is granted and can never land on top of a lane's data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      count <= 9'd256;
      slot_valid <= 1'b0;
      refill_queued <= 1'b0;
      refill_flight <= 1'b0;
    end else if (dp_clear | sweep_busy) begin
      head <= '0;
      count <= 9'd256;
      slot_valid <= 1'b0;
      refill_queued <= 1'b0;
      refill_flight <= 1'b0;
    end else begin
      if (refill_start) begin
        refill_queued <= 1'b1;
      end
      if (refill_issue) begin
        refill_queued <= 1'b0;
        refill_flight <= 1'b1;
      end
      if (free_push) begin
        head <= free_index;
        count <= count_up;
      end
      if (free_to_slot) begin
        slot_valid <= 1'b1;
      end
      if (take) begin
        slot_valid <= 1'b0;
      end
      if (refill_flight & fl_rvalid) begin
        refill_flight <= 1'b0;
        slot_valid <= 1'b1;
        head <= fl_rlink[7:0];
        count <= count_down;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_to_slot) begin
      slot_index <= free_index;
    end
    if (refill_flight & fl_rvalid) begin
      slot_index <= head;
    end
  end

  assign idle = ~sweep_busy & (queue_count == 2'd0) & ~refill_queued & ~refill_flight;

endmodule
