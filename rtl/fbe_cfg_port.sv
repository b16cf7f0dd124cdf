// Four-phase register port and its crossing between the port clock and the core clock.
module fbe_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        hold_rst_n,        // register port reset alone, without the core reset
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  // Only the request and acknowledge levels pass through synchronizers. The
  // access fields and the read data sit in registers that hold still while
  // the level that qualifies them is up on the far side.

  // PORT CLOCK SIDE
  logic        request_sampled;
  logic        request_level;
  logic        ack_synced;
  logic        hold_we;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;
  logic        request_synced;
  logic        ack_level;
  logic        fields_held;
  logic        capture;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request_sampled <= 1'b0;
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      request_sampled <= cfg_req;
      if (capture) begin
        request_level <= 1'b1;
      end else if (!request_sampled && request_level && ack_synced) begin
        request_level <= 1'b0;
      end
      if (ack_synced && request_level && !cfg_ack) begin
        cfg_rdata <= read_hold;
      end
      cfg_ack <= ack_synced && request_level;
    end
  end

  assign capture = request_sampled && !request_level && !ack_synced && !cfg_ack;

  // The core reset clears the handshake but not the held fields of an access in flight, which is then performed
  // again after the release. The fields must not take the port's values a second time, because the host may
  // change them once it has seen the acknowledge. Only the fall of the request or the port's own reset frees them.
  always_ff @(posedge cfg_clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      fields_held <= 1'b0;
    end else if (!cfg_req) begin
      fields_held <= 1'b0;
    end else if (capture) begin
      fields_held <= 1'b1;
    end
  end

  // The access fields keep no reset, so that a port reset in the middle of
  // an access leaves the core looking at stable values until its request
  // level falls.
  always_ff @(posedge cfg_clk) begin
    if (capture && !fields_held) begin
      hold_we <= cfg_we;
      hold_addr <= cfg_addr[11:2];
      hold_wdata <= cfg_wdata;
    end
  end

  fbe_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack_level),
    .q     (ack_synced)
  );

  // CORE CLOCK SIDE
  fbe_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
      read_hold <= '0;
    end else if (!request_synced) begin
      ack_level <= 1'b0;
    end else if (acc_valid && acc_done) begin
      ack_level <= 1'b1;
      read_hold <= acc_rdata;
    end
  end

  assign acc_valid = request_synced && !ack_level;
  assign acc_we = hold_we;
  assign acc_addr = hold_addr;
  assign acc_wdata = hold_wdata;

endmodule
