// Register port front end in the cfg_clk domain with the four-phase handshake.
module vdu_cfg_port (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        block_n,
  input  logic        scan_en,

  // PORT
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CROSSING
  output logic        req_level,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_we,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold
);

  logic ack_sync;
  logic ack_out;
  logic launch;
  logic take;
  logic hold_gclk;
  logic rdata_gclk;

  // HANDSHAKE
  // A new request waits for the main domain to drop its acknowledge, so a
  // stale acknowledge is never taken for the next access. An acknowledge that
  // arrives after the requester has withdrawn cfg_req only closes the crossing.
  vdu_sync u_ack_sync (
    .clk  (cfg_clk),
    .rst_n(rst_n),
    .d    (ack_level),
    .q    (ack_sync)
  );

  assign launch = cfg_req & ~req_level & ~ack_out & ~ack_sync;
  assign take   = req_level & ack_sync & cfg_req;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      ack_out   <= 1'b0;
    end else if (launch) begin
      req_level <= 1'b1;
    end else if (req_level && ack_sync) begin
      req_level <= 1'b0;
      ack_out   <= cfg_req;
    end else if (!cfg_req) begin
      ack_out   <= 1'b0;
    end
  end

  assign cfg_ack = block_n & ack_out;

  // HOLDING REGISTERS
  vdu_clock_gate u_hold_gate (
    .clk    (cfg_clk),
    .enable (launch),
    .scan_en(scan_en),
    .gclk   (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_addr  <= cfg_addr;
    hold_wdata <= cfg_wdata;
    hold_we    <= cfg_we;
  end

  // READ DATA
  vdu_clock_gate u_rdata_gate (
    .clk    (cfg_clk),
    .enable (take),
    .scan_en(scan_en),
    .gclk   (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    cfg_rdata <= rdata_hold;
  end

endmodule
