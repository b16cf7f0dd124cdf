// List walks, lane writes and free-list access over the eight node banks.
module fbe_crossbar
  import fbe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          dp_clear,

  // LIST WALKS
  input  logic [LANES:0]                walk_valid,
  output logic [LANES:0]                walk_ready,
  input  logic [(LANES+1)*PTR_BITS-1:0] walk_head,
  input  logic [(LANES+1)*5-1:0]        walk_nodes,
  output logic [LANES:0]                node_valid,
  output logic [(LANES+1)*NODE_BITS-1:0] node_data,
  output logic [(LANES+1)*PTR_BITS-1:0] node_ptr,

  // NODE WRITES
  input  logic [LANES-1:0]              wr_valid,
  output logic [LANES-1:0]              wr_ready,
  input  logic [LANES*PTR_BITS-1:0]     wr_ptr,
  input  logic [LANES*NODE_BITS-1:0]    wr_data,

  // FREE-LIST ACCESS
  input  logic [BANKS-1:0]              fl_valid,
  output logic [BANKS-1:0]              fl_ready,
  input  logic [BANKS-1:0]              fl_write,
  input  logic [BANKS*8-1:0]            fl_index,
  input  logic [BANKS*PTR_BITS-1:0]     fl_link,
  output logic [BANKS-1:0]              fl_rvalid,
  output logic [BANKS*PTR_BITS-1:0]     fl_rlink,

  output logic                          xbar_idle
);

  localparam int CONTEXTS = LANES + 1;
  localparam int OWNERS = LANES + 2;

  // BANKS
  logic [BANKS-1:0][CONTEXTS-1:0]   walk_request;
  logic [CONTEXTS*8-1:0]            walk_index;
  logic [BANKS-1:0][CONTEXTS-1:0]   walk_grant;
  logic [BANKS-1:0][LANES-1:0]      write_grant;
  logic [BANKS-1:0][OWNERS-1:0]     read_owner;
  logic [BANKS-1:0][7:0]            read_index;
  logic [BANKS-1:0][NODE_BITS-1:0]  read_data;
  logic [BANKS-1:0][BANKS-1:0]      read_next_bank;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fbe_bank #(
      .LANES(LANES),
      .BANK (b)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .dp_clear      (dp_clear),
      .walk_request  (walk_request[b]),
      .walk_index    (walk_index),
      .walk_grant    (walk_grant[b]),
      .write_valid   (wr_valid),
      .write_ptr     (wr_ptr),
      .write_data    (wr_data),
      .write_grant   (write_grant[b]),
      .fl_valid      (fl_valid[b]),
      .fl_write      (fl_write[b]),
      .fl_index      (fl_index[b*8 +: 8]),
      .fl_link       (fl_link[b*PTR_BITS +: PTR_BITS]),
      .fl_grant      (fl_ready[b]),
      .read_owner    (read_owner[b]),
      .read_index    (read_index[b]),
      .read_data     (read_data[b]),
      .read_next_bank(read_next_bank[b])
    );
  end

  // LANE WRITE READY
  always_comb begin
    wr_ready = '0;
    for (int b = 0; b < BANKS; b++) begin
      wr_ready = wr_ready | write_grant[b];
    end
  end

  // NODE ARRIVALS FROM THE READ REGISTERS
  // At most one bank holds a node for a context, because a context has
  // at most one read in flight, so an AND-OR select is enough.
  logic [CONTEXTS-1:0]                arrive;
  logic [CONTEXTS-1:0][NODE_BITS-1:0] arrive_data;
  logic [CONTEXTS-1:0][PTR_BITS-1:0]  arrive_ptr;
  logic [CONTEXTS-1:0][BANKS-1:0]     arrive_next_bank;
  logic [CONTEXTS-1:0]                granted;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      arrive[c] = 1'b0;
      arrive_data[c] = '0;
      arrive_ptr[c] = '0;
      arrive_next_bank[c] = '0;
      granted[c] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        arrive[c] = arrive[c] | read_owner[b][c];
        granted[c] = granted[c] | walk_grant[b][c];
        if (read_owner[b][c]) begin
          arrive_data[c] = arrive_data[c] | read_data[b];
          arrive_ptr[c] = arrive_ptr[c] | {3'(b), read_index[b]};
          arrive_next_bank[c] = arrive_next_bank[c] | read_next_bank[b];
        end
      end
    end
  end

  // WALK CONTEXTS
  logic [CONTEXTS-1:0]            idle;
  logic [CONTEXTS-1:0][4:0]       remaining;
  logic [CONTEXTS-1:0]            last_node;       // the node in flight ends the walk
  logic [CONTEXTS-1:0]            pending_valid;
  logic [CONTEXTS-1:0][BANKS-1:0] pending_bank;
  logic [CONTEXTS-1:0][7:0]       pending_index;
  logic [CONTEXTS-1:0]            accept;
  logic [CONTEXTS-1:0][BANKS-1:0] request_bank;
  logic [CONTEXTS-1:0][7:0]       request_index;

  assign walk_ready = idle;

  // The hop goes from the read register through this select and the
  // bank's grant mux to the next macro's address in one cycle. The next
  // bank is decoded behind the read register and the lost hops are kept
  // decoded, so no compare stands on that path.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      accept[c] = walk_valid[c] & idle[c];
      for (int b = 0; b < BANKS; b++) begin
        request_bank[c][b] = (accept[c] & (walk_head[c*PTR_BITS+8 +: 3] == 3'(b)))
                           | (arrive_next_bank[c][b] & ~last_node[c])
                           | pending_bank[c][b];
      end
      request_index[c] = ({8{accept[c]}} & walk_head[c*PTR_BITS +: 8])
                       | arrive_data[c][NODE_NEXT_LSB +: 8]
                       | ({8{pending_valid[c]}} & pending_index[c]);
      walk_index[c*8 +: 8] = request_index[c];
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        walk_request[b][c] = request_bank[c][b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= '1;
      remaining <= '0;
      last_node <= '0;
      pending_valid <= '0;
      pending_bank <= '0;
    end else if (dp_clear) begin
      idle <= '1;
      remaining <= '0;
      last_node <= '0;
      pending_valid <= '0;
      pending_bank <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        pending_valid[c] <= (request_bank[c] != '0) & ~granted[c];
        pending_bank[c] <= granted[c] ? '0 : request_bank[c];
        if (accept[c]) begin
          idle[c] <= 1'b0;
          remaining[c] <= walk_nodes[c*5 +: 5];
          last_node[c] <= (walk_nodes[c*5 +: 5] == 5'd1);
        end else if (arrive[c]) begin
          remaining[c] <= remaining[c] - 1'b1;
          last_node[c] <= (remaining[c] == 5'd2);
          if (last_node[c]) begin
            idle[c] <= 1'b1;
          end
        end
      end
    end
  end

  // The index is loaded without waiting for the grant, which arrives late
  // in the cycle. It is only used while pending_valid is set.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      pending_index[c] <= request_index[c];
    end
  end

  // NODE RETURN
  // One more register stage, so the wire back to the requester can be long.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_valid <= '0;
    end else if (dp_clear) begin
      node_valid <= '0;
    end else begin
      node_valid <= arrive;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (arrive[c]) begin
        node_data[c*NODE_BITS +: NODE_BITS] <= arrive_data[c];
        node_ptr[c*PTR_BITS +: PTR_BITS] <= arrive_ptr[c];
      end
    end
  end

  // FREE-LIST READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fl_rvalid <= '0;
    end else if (dp_clear) begin
      fl_rvalid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        fl_rvalid[b] <= read_owner[b][OWNERS-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_owner[b][OWNERS-1]) begin
        fl_rlink[b*PTR_BITS +: PTR_BITS] <= read_data[b][NODE_NEXT_LSB +: PTR_BITS];
      end
    end
  end

  assign xbar_idle = (&idle) & ~(|node_valid);

endmodule
