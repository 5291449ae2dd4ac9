// First FFT stage, pruned for inputs that are zero from position 12 on.
module vdu_fft_stage1 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [4:0]         in_pos,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic               out_valid,
  output logic [4:0]         out_pos,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  // LOWER HALF BUFFER
  // Twelve words shift in at positions 0..11 and out at 15..25, so the head holds
  // x[n] at input position 15 + n. A frame's 32 inputs are contiguous, so the input
  // position tag also times the buffer and the twiddle of the lower outputs.
  logic        buffer_shift;
  logic        buffer_clk;
  logic [33:0] buffer [12];

  assign buffer_shift = in_valid & ((in_pos <= 5'd11) | ((in_pos >= 5'd15) & (in_pos <= 5'd25)));

  vdu_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (buffer_shift),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  // The head's re + im is formed as the word moves to the head, for the three-multiplier product.
  logic signed [17:0] head_sum;

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < 11; i++) begin
      buffer[i] <= buffer[i+1];
    end
    buffer[11] <= {in_im, in_re};
    head_sum   <= 18'($signed(buffer[1][16:0])) + 18'($signed(buffer[1][33:17]));
  end

  // TWIDDLE W32^n FOR THE HEAD AT THE NEXT POSITION
  // Loaded at input position 14 + n, so W32^n meets x[n] at position 15 + n.
  // The table holds C, S - C and C + S.
  logic signed [15:0] cosine;
  logic signed [15:0] sine_minus_cosine;
  logic signed [15:0] cosine_plus_sine;

  always_ff @(posedge clk) begin
    case (in_pos)
      5'd14: {cosine, sine_minus_cosine, cosine_plus_sine} <= {16'sd16384, -16'sd16384, 16'sd16384};
      5'd15: {cosine, sine_minus_cosine, cosine_plus_sine} <= {16'sd16069, -16'sd12873, 16'sd19265};
      5'd16: {cosine, sine_minus_cosine, cosine_plus_sine} <= {16'sd15137, -16'sd8867, 16'sd21407};
      5'd17: {cosine, sine_minus_cosine, cosine_plus_sine} <= {16'sd13623, -16'sd4521, 16'sd22725};
      5'd18: {cosine, sine_minus_cosine, cosine_plus_sine} <= {16'sd11585, 16'sd0, 16'sd23170};
      5'd19: {cosine, sine_minus_cosine, cosine_plus_sine} <= {16'sd9102, 16'sd4521, 16'sd22725};
      5'd20: {cosine, sine_minus_cosine, cosine_plus_sine} <= {16'sd6270, 16'sd8867, 16'sd21407};
      5'd21: {cosine, sine_minus_cosine, cosine_plus_sine} <= {16'sd3196, 16'sd12873, 16'sd19265};
      5'd22: {cosine, sine_minus_cosine, cosine_plus_sine} <= {16'sd0, 16'sd16384, 16'sd16384};
      5'd23: {cosine, sine_minus_cosine, cosine_plus_sine} <= {-16'sd3196, 16'sd19265, 16'sd12873};
      5'd24: {cosine, sine_minus_cosine, cosine_plus_sine} <= {-16'sd6270, 16'sd21407, 16'sd8867};
      default: {cosine, sine_minus_cosine, cosine_plus_sine} <= {-16'sd9102, 16'sd22725, 16'sd4521};
    endcase
  end

  // LOWER OUTPUTS x[n] * W32^n
  //   re' = C*(re + im) + im*(S - C),  im' = C*(re + im) - re*(C + S)
  localparam int SW = 31;  // 17 result bits plus 14 fraction bits, sums modulo 2**SW

  logic signed [16:0]   head_re;
  logic signed [16:0]   head_im;
  logic signed [SW-1:0] common;
  logic signed [SW-1:0] im_part;
  logic signed [SW-1:0] re_part;

  assign head_re = buffer[0][16:0];
  assign head_im = buffer[0][33:17];

  always_ff @(posedge clk) begin
    common  <= head_sum * cosine;
    im_part <= head_im * sine_minus_cosine;
    re_part <= head_re * cosine_plus_sine;
  end

  logic [SW-1:0]      sum_re;
  logic [SW-1:0]      sum_im;
  logic signed [16:0] lower_re;
  logic signed [16:0] lower_im;

  always_comb begin
    sum_re = common + im_part + SW'(8192);
    sum_im = common + ~re_part + SW'(8193);
  end

  assign lower_re = 17'(sum_re >> 14);
  assign lower_im = 17'(sum_im >> 14);

  // OUTPUT
  // Positions 0..15 and 28..31 pass the input, which is zero from position 12 on.
  logic lower;

  assign lower = (in_pos >= 5'd16) & (in_pos <= 5'd27);

  always_ff @(posedge clk) begin
    out_re <= lower ? lower_re : in_re;
    out_im <= lower ? lower_im : in_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pos   <= 5'd0;
    end else begin
      out_valid <= in_valid;
      out_pos   <= in_pos;
    end
  end

endmodule
