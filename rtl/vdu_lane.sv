// One fold hypothesis lane: rotator, 32-point FFT and peak tracker.
module vdu_lane #(
  parameter int LANES      = 4,
  parameter int LANE_INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               s_valid,
  input  logic [4:0]         s_pos,
  input  logic signed [15:0] s_re,
  input  logic signed [15:0] s_im,
  input  logic [7:0]         s_k,
  input  logic [1:0]         s_nd_code,
  input  logic               s_pass,
  output logic               peak_valid,
  output logic [38:0]        peak_power,
  output logic [4:0]         peak_bin
);

  // From the s_pos = 0 input to peak_valid
  localparam int LATENCY = 61;

  // LANE CLOCK
  // The clock runs from a slot's first sample until its peak_valid pulse has ended.
  // Every valid tag is then 0, so the stopped pipeline holds no frame.
  localparam int DRAIN = LATENCY - 31;

  logic [4:0] drain_count;
  logic       lane_enable;
  logic       lane_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 5'd0;
    end else if (s_valid) begin
      drain_count <= 5'(DRAIN);
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign lane_enable = s_valid | (drain_count != 5'd0);

  vdu_clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (lane_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // ROTATOR
  logic               rot_valid;
  logic [4:0]         rot_pos;
  logic signed [16:0] rot_re;
  logic signed [16:0] rot_im;

  vdu_rotator #(
    .LANES      (LANES),
    .LANE_INDEX (LANE_INDEX)
  ) u_rotator (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .s_valid   (s_valid),
    .s_pos     (s_pos),
    .s_re      (s_re),
    .s_im      (s_im),
    .s_k       (s_k),
    .s_nd_code (s_nd_code),
    .s_pass    (s_pass),
    .out_valid (rot_valid),
    .out_pos   (rot_pos),
    .out_re    (rot_re),
    .out_im    (rot_im)
  );

  // FFT
  logic               fft_valid;
  logic [4:0]         fft_pos;
  logic signed [20:0] fft_re;
  logic signed [20:0] fft_im;

  vdu_fft32 u_fft (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rot_valid),
    .in_pos    (rot_pos),
    .in_re     (rot_re),
    .in_im     (rot_im),
    .out_valid (fft_valid),
    .out_pos   (fft_pos),
    .out_re    (fft_re),
    .out_im    (fft_im)
  );

  // PEAK
  vdu_peak_tracker u_peak_tracker (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (fft_valid),
    .in_pos     (fft_pos),
    .in_re      (fft_re),
    .in_im      (fft_im),
    .peak_valid (peak_valid),
    .peak_power (peak_power),
    .peak_bin   (peak_bin)
  );

endmodule
