// Shifts a marker and a pseudo-random pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module vdu_scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 20.0;

  // PORTS
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         det_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  vdu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .det_valid (1'b0),
    .det_ready (det_ready),
    .det_first (1'b0),
    .det_data  (64'd0),
    .res_valid (res_valid),
    .res_ready (1'b0),
    .res_data  (res_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (16'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  // PATTERN
  // Every chain gets zeros to flush it, a single one as the marker, then a pseudo-random
  // pattern of its own seed, so that a link crossed between two chains is also seen.
  int longest = 0;
  int flush;
  int pattern;
  int shifts;
  bit stream [CHAIN_COUNT][];

  function automatic bit [31:0] lfsr_next(bit [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h04C1_1DB7 : 32'h0);
  endfunction

  function automatic void build_streams();
    bit [31:0] state;

    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    flush = longest;
    pattern = longest;
    shifts = flush + 1 + pattern + longest;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      stream[chain] = new[shifts];
      state = 32'h1357_9BDF ^ (32'h0101_0101 * (chain + 1));
      for (int n = 0; n < shifts; n++) begin
        if (n < flush)
          stream[chain][n] = 1'b0;
        else if (n == flush)
          stream[chain][n] = 1'b1;
        else if (n <= flush + pattern) begin
          state = lfsr_next(state);
          stream[chain][n] = state[0];
        end else
          stream[chain][n] = 1'b0;
      end
    end
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is sampled at the falling edge, halfway between shifts.
  int errors = 0;
  int marker_at [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  initial begin
    logic observed;
    logic expected;

    build_streams();
    foreach (marker_at[chain]) begin
      marker_at[chain] = -1;
      mismatches[chain] = 0;
    end

    for (int n = 0; n < shifts; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed = scan_out[chain];
        if (n >= flush && marker_at[chain] < 0 && observed === 1'b1)
          marker_at[chain] = n - flush;
        if (n >= CHAIN_LENGTH[chain]) begin
          expected = stream[chain][n - CHAIN_LENGTH[chain]];
          if (observed !== expected) begin
            if (mismatches[chain] < 5)
              $display("chain %0d shift %0d: scan_out %b, expected %b", chain, n, observed, expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = stream[chain][n];
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (marker_at[chain] != CHAIN_LENGTH[chain] || mismatches[chain] != 0) begin
        $display("FAIL chain %0d: length %0d, marker after %0d shifts, %0d of %0d bits wrong",
                 chain, CHAIN_LENGTH[chain], marker_at[chain], mismatches[chain],
                 shifts - CHAIN_LENGTH[chain]);
        errors++;
      end else
        $display("PASS chain %0d: %0d flops, %0d bits shifted out in order",
                 chain, CHAIN_LENGTH[chain], shifts - CHAIN_LENGTH[chain]);
    end
    if (errors != 0)
      $error("SCAN SHIFT FAIL: %0d of %0d chains broken", errors, CHAIN_COUNT);
    else
      $display("SCAN SHIFT PASS: %0d chains", CHAIN_COUNT);
    $finish;
  end

endmodule
