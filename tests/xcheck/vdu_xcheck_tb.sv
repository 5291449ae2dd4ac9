// Checks that no control output is unknown after minimum-length resets from an all-X start.
`timescale 1ns/1ps

module vdu_xcheck_tb;

  localparam real CLK_PERIOD = 6.666;
  localparam real CFG_PERIOD = 20.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 200;
  localparam int  IDLE_CYCLES = 40;
`ifdef VDU_HQ_MACRO
  localparam int  MACROS = 13;            // the derivative's header queue macro too
`else
  localparam int  MACROS = 12;
`endif
  localparam int  CFG_CHAIN = 15;        // the one chain on cfg_clk

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        det_valid = 1'b0;
  wire         det_ready;
  logic        det_first = 1'b0;
  logic [63:0] det_data = '0;
  wire         res_valid;
  logic        res_ready = 1'b1;
  wire  [63:0] res_data;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  vdu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .det_valid (det_valid),
    .det_ready (det_ready),
    .det_first (det_first),
    .det_data  (det_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // RESETS
  // Both resets are asserted from time 0 for exactly four cycles of their own clock. Each
  // domain's outputs are checked from the first edge of its clock after its own reset ends, and
  // the window closes 200 clk cycles after both have ended.
  bit main_checking = 1'b0;
  bit cfg_checking = 1'b0;
  bit checking = 1'b0;
  bit unknown_at_start;

  initial begin
    @(negedge clk);
    unknown_at_start = $isunknown({det_ready, res_valid, cfg_ack});
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    main_checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    cfg_checking = 1'b1;
  end

  // UNKNOWN RECORD
  int    cycle = 0;                      // clk cycles since main_checking
  int    window = 0;                     // clk cycles since both domains are checked
  int    probes = 0;
  int    unknown_cycles [string];
  int    first_unknown [string];
  string names [$];

  function automatic void note(input string name, input logic unknown);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = -1;
      names.push_back(name);
    end
    if (unknown) begin
      if (unknown_cycles[name] == 0)
        first_unknown[name] = cycle;
      unknown_cycles[name]++;
    end
  endfunction

  // PORT CHECKS
  // Outputs change only after clock edges, so the falling edge of clk sees settled values.
  always @(negedge clk) begin
    if (main_checking) begin
      note("det_ready", $isunknown(det_ready));
      note("res_valid", $isunknown(res_valid));
      note("res_data while res_valid", res_valid === 1'b1 && $isunknown(res_data));
      for (int chain = 0; chain < 16; chain++)
        if (chain != CFG_CHAIN)
          note($sformatf("scan_out[%0d]", chain), $isunknown(scan_out[chain]));
    end
    if (cfg_checking) begin
      note("cfg_ack", $isunknown(cfg_ack));
      note("cfg_rdata while cfg_ack", cfg_ack === 1'b1 && $isunknown(cfg_rdata));
      note($sformatf("scan_out[%0d]", CFG_CHAIN), $isunknown(scan_out[CFG_CHAIN]));
    end
  end

  always @(negedge clk) begin
    if (main_checking)
      cycle <= cycle + 1;
    if (checking)
      window <= window + 1;
  end

  // The window closes on its own, so a port that never answers ends the run too.
  initial begin
    wait (main_checking && cfg_checking);
    @(posedge clk);
    checking = 1'b1;
    wait (window >= CHECK_CYCLES);
    checking = 1'b0;
    main_checking = 1'b0;
    cfg_checking = 1'b0;
  end

  // TRAFFIC
  int beats_sent = 0;
  int results = 0;
  bit read_done = 1'b0;

  always @(negedge clk)
    if (checking && res_valid === 1'b1 && res_ready === 1'b1)
      results++;

  task automatic send_beat(input logic first, input logic [63:0] data);
    det_valid = 1'b1;
    det_first = first;
    det_data = data;
    while (det_ready !== 1'b1 && checking)
      @(negedge clk);
    @(negedge clk);
    det_valid = 1'b0;
    det_first = 1'b0;
    beats_sent++;
  endtask

  task automatic read_register(input logic [15:0] address);
    @(negedge cfg_clk);
    cfg_addr = address;
    cfg_we = 1'b0;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1 && checking)
      @(negedge cfg_clk);
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0 && checking)
      @(negedge cfg_clk);
    read_done = checking;
  endtask

  // SEQUENCE
  int failing = 0;

  initial begin
    wait (checking);
    repeat (IDLE_CYCLES) @(negedge clk);

    fork
      begin
        send_beat(1'b1, {16'h0000, 16'h0400, 8'h00, 8'd21, 6'h00, 10'd77});
        for (int beat = 0; beat < 6; beat++)
          send_beat(1'b0, {16'(17 * beat + 3), 16'(-40 * beat), 16'(900 - 150 * beat), 16'(25 * beat - 60)});
      end
      read_register(16'h0000);
    join

    wait (window >= CHECK_CYCLES && !checking);

    // REPORT
    if (!unknown_at_start)
      $error("XCHECK FAIL: the ports were known before reset, so the run did not start from X");
    if (probes != MACROS)
      $error("XCHECK FAIL: %0d memory probes bound, %0d expected", probes, MACROS);
    if (beats_sent != 7 || results != 1 || !read_done)
      $error("XCHECK FAIL: traffic incomplete (%0d beats, %0d results, read %0s)",
             beats_sent, results, read_done ? "done" : "open");
    foreach (names[index])
      if (unknown_cycles[names[index]] != 0)
        $display("UNKNOWN %s in %0d of %0d cycles, first in cycle %0d", names[index],
                 unknown_cycles[names[index]], cycle, first_unknown[names[index]]);
      else if ($test$plusargs("list"))
        $display("known   %s", names[index]);
    foreach (names[index])
      failing += unknown_cycles[names[index]] != 0;
    if (failing != 0 || !unknown_at_start || probes != MACROS || results != 1 || !read_done)
      $error("XCHECK FAIL: %0d of %0d signals unknown after reset", failing, names.size());
    else
      $display("XCHECK PASS: %0d signals known in %0d clk cycles from reset, %0d after both, %0d memory probes",
               names.size(), cycle, window, probes);
    $finish;
  end

endmodule

// MEMORY ENABLE PROBE
module vdu_xcheck_probe (
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  initial vdu_xcheck_tb.probes++;

  always @(negedge vdu_xcheck_tb.clk)
    if (vdu_xcheck_tb.main_checking) begin
      vdu_xcheck_tb.note($sformatf("%m.A_MEN"), $isunknown(A_MEN));
      vdu_xcheck_tb.note($sformatf("%m.A_WEN"), $isunknown(A_WEN));
      vdu_xcheck_tb.note($sformatf("%m.A_REN"), $isunknown(A_REN));
    end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist vdu_xcheck_probe u_xcheck_probe (
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN)
);
