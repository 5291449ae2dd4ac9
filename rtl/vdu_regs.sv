// Register file of the main clock domain, served from the synchronized request.
module vdu_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        scan_en,

  // REQUEST CROSSING
  input  logic        req_level,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  input  logic        hold_we,
  output logic        ack_level,
  output logic [31:0] rdata_hold,

  // UNIT STATE
  output logic [1:0]  nd_code,
  input  logic        drop_event,
  input  logic        early_event,
  input  logic [8:0]  occupancy,
  input  logic [2:0]  egress_count
);

  localparam logic [15:0] ADDR_VERSION       = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_DROPPED_BEATS = 16'h000C;
  localparam logic [15:0] ADDR_EARLY_HEADERS = 16'h0010;
  localparam logic [31:0] VERSION            = {16'h5644, 8'h01, 8'(LANES)};

  logic        req_sync;
  logic        serve;
  logic        write_config;
  logic        clear_dropped;
  logic        clear_early;
  logic [15:0] dropped_beats;
  logic [15:0] early_headers;
  logic [31:0] read_value;
  logic        config_gclk;
  logic        rdata_gclk;
  logic        dropped_gclk;
  logic        early_gclk;

  // HANDSHAKE
  // The levels are reset by the register port's reset only. A main-domain
  // reset stops new service but keeps ack_level, so a request served just
  // before it is acknowledged once and never served a second time.
  vdu_sync u_req_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (req_level),
    .q    (req_sync)
  );

  assign serve = req_sync & ~ack_level & rst_n;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack_level <= 1'b0;
    end else if (serve) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  // READ DATA
  always_comb begin
    case (hold_addr)
      ADDR_VERSION:       read_value = VERSION;
      ADDR_CONFIG:        read_value = {30'd0, nd_code};
      ADDR_STATUS:        read_value = {13'd0, egress_count, 7'd0, occupancy};
      ADDR_DROPPED_BEATS: read_value = {16'd0, dropped_beats};
      ADDR_EARLY_HEADERS: read_value = {16'd0, early_headers};
      default:            read_value = 32'd0;
    endcase
  end

  vdu_clock_gate u_rdata_gate (
    .clk    (clk),
    .enable (serve),
    .scan_en(scan_en),
    .gclk   (rdata_gclk)
  );

  // A write returns 0 on the port.
  always_ff @(posedge rdata_gclk) begin
    rdata_hold <= hold_we ? 32'd0 : read_value;
  end

  // CONFIG
  assign write_config  = serve & hold_we & (hold_addr == ADDR_CONFIG);
  assign clear_dropped = serve & hold_we & (hold_addr == ADDR_DROPPED_BEATS);
  assign clear_early   = serve & hold_we & (hold_addr == ADDR_EARLY_HEADERS);

  vdu_clock_gate u_config_gate (
    .clk    (clk),
    .enable (write_config),
    .scan_en(scan_en),
    .gclk   (config_gclk)
  );

  always_ff @(posedge config_gclk or negedge rst_n) begin
    if (!rst_n) begin
      nd_code <= 2'd3;
    end else begin
      nd_code <= hold_wdata[1:0];
    end
  end

  // COUNTERS
  // A clearing write wins over an event in the same cycle.
  vdu_clock_gate u_dropped_gate (
    .clk    (clk),
    .enable (clear_dropped | (drop_event & (dropped_beats != 16'hFFFF))),
    .scan_en(scan_en),
    .gclk   (dropped_gclk)
  );

  always_ff @(posedge dropped_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_beats <= 16'd0;
    end else if (clear_dropped) begin
      dropped_beats <= 16'd0;
    end else begin
      dropped_beats <= dropped_beats + 16'd1;
    end
  end

  vdu_clock_gate u_early_gate (
    .clk    (clk),
    .enable (clear_early | (early_event & (early_headers != 16'hFFFF))),
    .scan_en(scan_en),
    .gclk   (early_gclk)
  );

  always_ff @(posedge early_gclk or negedge rst_n) begin
    if (!rst_n) begin
      early_headers <= 16'd0;
    end else if (clear_early) begin
      early_headers <= 16'd0;
    end else begin
      early_headers <= early_headers + 16'd1;
    end
  end

endmodule
