// Largest squared magnitude over the 32 bins of a frame and its bin.
module vdu_peak_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [4:0]         in_pos,
  input  logic signed [20:0] in_re,   // registered by the FFT
  input  logic signed [20:0] in_im,
  output logic               peak_valid,
  output logic [38:0]        peak_power,
  output logic [4:0]         peak_bin
);

  // SQUARES
  // The sum is below 2**39, so each square fits in 39 bits.
  logic [38:0] re_square;
  logic [38:0] im_square;

  always_ff @(posedge clk) begin
    re_square <= in_re * in_re;
    im_square <= in_im * in_im;
  end

  // POWER
  logic [38:0] power;

  always_ff @(posedge clk) begin
    power <= re_square + im_square;
  end

  // TAGS
  // Bins leave the FFT in bit-reversed order.
  logic       square_valid;
  logic [4:0] square_pos;
  logic       power_valid;
  logic [4:0] power_pos;
  logic [4:0] power_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_pos   <= 5'd0;
      power_valid  <= 1'b0;
      power_pos    <= 5'd0;
      peak_valid   <= 1'b0;
    end else begin
      square_valid <= in_valid;
      square_pos   <= in_pos;
      power_valid  <= square_valid;
      power_pos    <= square_pos;
      peak_valid   <= power_valid & (power_pos == 5'd31);
    end
  end

  assign power_bin = {power_pos[0], power_pos[1], power_pos[2], power_pos[3], power_pos[4]};

  // RUNNING MAXIMUM
  // The inverted bin joins the compare, so the smaller bin wins a tie.
  logic take;
  logic peak_clk;

  assign take = power_valid & ((power_pos == 5'd0) | ({power, ~power_bin} > {peak_power, ~peak_bin}));

  vdu_clock_gate u_peak_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak_power <= power;
    peak_bin   <= power_bin;
  end

endmodule
