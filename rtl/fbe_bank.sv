// Arbiter, node macro and read register of one node bank.
module fbe_bank
  import fbe_pkg::*;
#(
  parameter int LANES = 4,
  parameter int BANK = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         dp_clear,

  // WALK READS, ONE PER CONTEXT, DECODED FOR THIS BANK
  input  logic [LANES:0]               walk_request,
  input  logic [(LANES+1)*8-1:0]       walk_index,
  output logic [LANES:0]               walk_grant,

  // LANE WRITES
  input  logic [LANES-1:0]             write_valid,
  input  logic [LANES*PTR_BITS-1:0]    write_ptr,
  input  logic [LANES*NODE_BITS-1:0]   write_data,
  output logic [LANES-1:0]             write_grant,

  // FREE-LIST ACCESS
  input  logic                         fl_valid,
  input  logic                         fl_write,
  input  logic [7:0]                   fl_index,
  input  logic [PTR_BITS-1:0]          fl_link,
  output logic                         fl_grant,

  // READ REGISTER
  output logic [LANES+1:0]             read_owner,      // lanes, readout, free list
  output logic [7:0]                   read_index,
  output logic [NODE_BITS-1:0]         read_data,
  output logic [BANKS-1:0]             read_next_bank   // bank of the next field, one-hot
);

  localparam int OWNERS = LANES + 2;
  localparam logic [2:0] BANK_ID = 3'(BANK);

  // REQUESTS
  logic [LANES-1:0] lane_request;
  logic             readout_request;
  logic [LANES-1:0] write_request;

  assign lane_request = walk_request[LANES-1:0];
  assign readout_request = walk_request[LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      write_request[l] = write_valid[l] & (write_ptr[l*PTR_BITS+8 +: 3] == BANK_ID);
    end
  end

  // ROUND-ROBIN ORDER
  // Each mask holds ones above the lane granted last, and those lanes come
  // first. The order is worked out from the masks alone, so a request only
  // passes one AND-OR stage on its way to the grant.
  logic [LANES-1:0]            read_mask;
  logic [LANES-1:0]            write_mask;
  logic [LANES-1:0][LANES-1:0] read_ahead;   // [i][j]: lane j comes before lane i
  logic [LANES-1:0][LANES-1:0] write_ahead;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j == i) begin
          read_ahead[i][j] = 1'b0;
          write_ahead[i][j] = 1'b0;
        end else begin
          read_ahead[i][j] = (read_mask[j] & ~read_mask[i]) | ((read_mask[j] == read_mask[i]) & (j < i));
          write_ahead[i][j] = (write_mask[j] & ~write_mask[i]) | ((write_mask[j] == write_mask[i]) & (j < i));
        end
      end
    end
  end

  // PRIORITY: LANE WALKS, LANE WRITES, FREE LIST, READOUT WALK
  logic [LANES-1:0] read_pick;
  logic [LANES-1:0] write_pick;
  logic             any_lane_read;
  logic             any_write;
  logic             readout_grant;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      read_pick[i] = lane_request[i] & ~|(lane_request & read_ahead[i]);
      write_pick[i] = write_request[i] & ~|(write_request & write_ahead[i]);
    end
  end

  assign any_lane_read = |lane_request;
  assign any_write = |write_request;
  assign write_grant = any_lane_read ? '0 : write_pick;
  assign fl_grant = fl_valid & ~any_lane_read & ~any_write;
  assign readout_grant = readout_request & ~any_lane_read & ~any_write & ~fl_valid;
  assign walk_grant = {readout_grant, read_pick};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_mask <= '0;
      write_mask <= '0;
    end else if (dp_clear) begin
      read_mask <= '0;
      write_mask <= '0;
    end else begin
      if (any_lane_read) begin
        read_mask <= ~((read_pick << 1) - 1'b1);
      end
      if (write_grant != '0) begin
        write_mask <= ~((write_pick << 1) - 1'b1);
      end
    end
  end

  // MACRO INPUTS
  // The address and data come straight from the grant mux, because the
  // macro latches them itself at the end of the grant cycle. The lane walk
  // address is kept apart from the rest, since it carries the pointer hop.
  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_addr;
  logic [7:0]           walk_addr;
  logic [7:0]           other_addr;
  logic [NODE_BITS-1:0] sram_wdata;
  logic [NODE_BITS-1:0] sram_rdata;
  logic                 fl_link_write;

  assign fl_link_write = fl_grant & fl_write;
  assign sram_enable = any_lane_read | any_write | fl_valid | readout_request;
  assign sram_write = (any_write & ~any_lane_read) | fl_link_write;

  always_comb begin
    walk_addr = '0;
    for (int c = 0; c < LANES; c++) begin
      if (read_pick[c]) begin
        walk_addr = walk_addr | walk_index[c*8 +: 8];
      end
    end
  end

  always_comb begin
    other_addr = '0;
    sram_wdata = '0;
    for (int l = 0; l < LANES; l++) begin
      if (write_grant[l]) begin
        other_addr = other_addr | write_ptr[l*PTR_BITS +: 8];
        sram_wdata = sram_wdata | write_data[l*NODE_BITS +: NODE_BITS];
      end
    end
    if (fl_grant) begin
      other_addr = other_addr | fl_index;
    end
    if (readout_grant) begin
      other_addr = other_addr | walk_index[LANES*8 +: 8];
    end
    if (fl_link_write) begin
      sram_wdata[NODE_NEXT_LSB +: PTR_BITS] = fl_link;
    end
  end

  assign sram_addr = walk_addr | other_addr;

  fbe_sram_1p_256x64 u_sram (
    .clk   (clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .wmask ({NODE_BITS{1'b1}}),
    .rdata (sram_rdata)
  );

  // READ TAG AND READ REGISTER
  // The tag follows the read through the macro cycle, and the read
  // register takes the macro output with it one cycle after the read.
  logic [OWNERS-1:0] tag_owner;
  logic [7:0]        tag_index;
  logic [OWNERS-1:0] grant_owner;

  assign grant_owner = {fl_grant & ~fl_write, walk_grant};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_owner <= '0;
      read_owner <= '0;
    end else if (dp_clear) begin
      tag_owner <= '0;
      read_owner <= '0;
    end else begin
      tag_owner <= grant_owner;
      read_owner <= tag_owner;
    end
  end

  // The read register loads in every cycle, so that no enable mux stands
  // on the macro's output path, which is the tightest one in the bank. The
  // macro holds its output from one read to the next, and read_owner tells
  // when the register holds a node.
  always_ff @(posedge clk) begin
    tag_index <= sram_addr;
    read_index <= tag_index;
    read_data <= sram_rdata;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_next_bank[b] = (read_data[NODE_NEXT_LSB+8 +: 3] == 3'(b));
    end
  end

endmodule
