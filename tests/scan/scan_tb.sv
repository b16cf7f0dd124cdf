// Shift-mode flush of every scan chain of the placed netlist.
`timescale 1ns / 1ps

module scan_tb #(
  parameter int CHAINS = 31
);

  localparam int MAX_CYCLES = 8192;
  localparam int PATTERN_MIN = 128;        // bits that must come out after the longest chain
  localparam real PERIOD_NS = 20.0;

  // PORTS
  logic               clk = 1'b0;
  logic               cfg_clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               cfg_rst_n = 1'b1;
  logic               test_mode = 1'b1;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic               fail_ready;
  logic               rd_valid;
  logic [63:0]        rd_data;
  logic               cfg_ack;
  logic [31:0]        cfg_rdata;

  fbe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fail_valid (1'b0),
    .fail_ready (fail_ready),
    .fail_mask  (128'd0),
    .fail_row   (10'd0),
    .fail_beat  (5'd0),
    .fail_last  (1'b0),
    .rd_valid   (rd_valid),
    .rd_ready   (1'b0),
    .rd_data    (rd_data),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (12'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // CLOCKS
  // Both scan clocks run at the shift period and in phase.
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;

  // PATTERNS
  logic [31:0] expected [CHAINS];
  bit          sent [CHAINS][MAX_CYCLES];
  bit          seen [CHAINS][MAX_CYCLES];
  int unsigned lfsr [CHAINS];
  int          cycles;
  int          longest;

  // Each chain gets its own sequence, so that a chain joined to another shows.
  function automatic bit next_bit(int chain);
    lfsr[chain] ^= lfsr[chain] << 13;
    lfsr[chain] ^= lfsr[chain] >> 17;
    lfsr[chain] ^= lfsr[chain] << 5;
    return lfsr[chain][0];
  endfunction

  // A chain of N flops delays the pattern by exactly N cycles, since scan_out is sampled after N edges.
  function automatic int measured_length(int chain, output int misses_at_expected);
    int found;
    found = -1;
    misses_at_expected = 0;
    for (int delay = 0; delay + PATTERN_MIN <= cycles; delay++) begin
      int misses;
      misses = 0;
      for (int k = delay; k < cycles; k++) begin
        if (seen[chain][k] != sent[chain][k - delay])
          misses++;
      end
      if (delay == int'(expected[chain]))
        misses_at_expected = misses;
      if (misses == 0 && found < 0)
        found = delay;
    end
    return found;
  endfunction

  // SHIFT
  string lengths_file;
  int    failures;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL: no +lengths= file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      expected[chain] = 32'hFFFF_FFFF;
    $readmemh(lengths_file, expected);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] == 32'hFFFF_FFFF) begin
        $display("SCAN FAIL: %s gives no length for chain %0d", lengths_file, chain);
        $finish;
      end
      longest = (int'(expected[chain]) > longest) ? int'(expected[chain]) : longest;
      lfsr[chain] = 32'h9E37_79B9 ^ (chain * 32'h85EB_CA6B) ^ 32'h1;
    end

    // Twice the longest chain, so that a chain up to that long is still measured.
    cycles = 2 * longest + PATTERN_MIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d shift cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end

    for (int k = 0; k < cycles; k++) begin
      if (k > 0)
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
        sent[chain][k] = next_bit(chain);
        scan_in[chain] = sent[chain][k];
      end
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int misses;
      length = measured_length(chain, misses);
      if (length == int'(expected[chain])) begin
        $display("chain %0d: %0d flops as listed, %0d pattern bits intact", chain, length, cycles - length);
      end else if (length >= 0) begin
        $display("chain %0d: MISS %0d flops, listed %0d", chain, length, expected[chain]);
        failures++;
      end else begin
        $display("chain %0d: MISS the pattern does not come out intact (%0d of %0d bits differ at the listed %0d flops)",
                 chain, misses, cycles - int'(expected[chain]), expected[chain]);
        failures++;
      end
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
