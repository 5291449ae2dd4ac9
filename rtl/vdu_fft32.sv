// 32-point decimation-in-frequency FFT, radix-2 single-path delay feedback, output in bit-reversed order.
module vdu_fft32 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [4:0]         in_pos,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic               out_valid,
  output logic [4:0]         out_pos,
  output logic signed [20:0] out_re,
  output logic signed [20:0] out_im
);

  // From the in_pos = 0 input to the out_pos = 0 output
  localparam int LATENCY = 24;

  // STAGE 1, SPAN 32, PRUNED
  logic               s1_valid;
  logic [4:0]         s1_pos;
  logic signed [16:0] s1_re;
  logic signed [16:0] s1_im;

  vdu_fft_stage1 u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_pos    (in_pos),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (s1_valid),
    .out_pos   (s1_pos),
    .out_re    (s1_re),
    .out_im    (s1_im)
  );

  // STAGE 2, SPAN 16
  logic               s2_valid;
  logic [4:0]         s2_pos;
  logic signed [17:0] s2_re;
  logic signed [17:0] s2_im;

  vdu_fft_stage2 u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s1_valid),
    .in_pos    (s1_pos),
    .in_re     (s1_re),
    .in_im     (s1_im),
    .out_valid (s2_valid),
    .out_pos   (s2_pos),
    .out_re    (s2_re),
    .out_im    (s2_im)
  );

  // STAGE 3, SPAN 8
  logic               s3_valid;
  logic [4:0]         s3_pos;
  logic signed [18:0] s3_re;
  logic signed [18:0] s3_im;

  vdu_fft_stage3 u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s2_valid),
    .in_pos    (s2_pos),
    .in_re     (s2_re),
    .in_im     (s2_im),
    .out_valid (s3_valid),
    .out_pos   (s3_pos),
    .out_re    (s3_re),
    .out_im    (s3_im)
  );

  // STAGE 4, SPAN 4
  // The -j twiddle is exact, so the butterfly applies it before the delay line.
  logic               bf4_valid;
  logic [4:0]         bf4_pos;
  logic signed [19:0] bf4_re;
  logic signed [19:0] bf4_im;
  logic               s4_valid;
  logic [4:0]         s4_pos;
  logic signed [19:0] s4_re;
  logic signed [19:0] s4_im;

  vdu_fft_butterfly #(
    .W     (19),
    .D     (2),
    .NEG_J (1'b1)
  ) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s3_valid),
    .in_pos    (s3_pos),
    .in_re     (s3_re),
    .in_im     (s3_im),
    .out_valid (bf4_valid),
    .out_pos   (bf4_pos),
    .out_re    (bf4_re),
    .out_im    (bf4_im)
  );

  always_ff @(posedge clk) begin
    s4_re <= bf4_re;
    s4_im <= bf4_im;
  end

  // STAGE 5, SPAN 2
  logic               bf5_valid;
  logic [4:0]         bf5_pos;
  logic signed [20:0] bf5_re;
  logic signed [20:0] bf5_im;

  vdu_fft_butterfly #(
    .W     (20),
    .D     (1),
    .NEG_J (1'b0)
  ) u_stage5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s4_valid),
    .in_pos    (s4_pos),
    .in_re     (s4_re),
    .in_im     (s4_im),
    .out_valid (bf5_valid),
    .out_pos   (bf5_pos),
    .out_re    (bf5_re),
    .out_im    (bf5_im)
  );

  always_ff @(posedge clk) begin
    out_re <= bf5_re;
    out_im <= bf5_im;
  end

  // TAGS OF STAGES 4 AND 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid  <= 1'b0;
      s4_pos    <= 5'd0;
      out_valid <= 1'b0;
      out_pos   <= 5'd0;
    end else begin
      s4_valid  <= bf4_valid;
      s4_pos    <= bf4_pos;
      out_valid <= bf5_valid;
      out_pos   <= bf5_pos;
    end
  end

endmodule
