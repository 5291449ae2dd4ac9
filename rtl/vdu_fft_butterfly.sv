// Radix-2 single-path delay feedback butterfly with a free-running delay line.
module vdu_fft_butterfly #(
  parameter int W     = 17,  // input width
  parameter int D     = 8,   // delay, half the butterfly span
  parameter bit NEG_J = 0    // apply W4^1 = -j to odd lower outputs (span 4 only)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [4:0]          in_pos,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_valid,  // combinational, registered by the stage
  output logic [4:0]          out_pos,
  output logic signed [W:0]   out_re,
  output logic signed [W:0]   out_im
);

  localparam int B = $clog2(D);  // position bit of the lower half

  // DELAY LINE
  // Words and tags shift every cycle, so a word's partner arrives exactly D cycles
  // later inside a contiguous frame, whatever the gap before the frame.
  logic signed [W:0] line_re    [D];
  logic signed [W:0] line_im    [D];
  logic              line_valid [D];
  logic [4:0]        line_pos   [D];

  logic signed [W:0] a_re;
  logic signed [W:0] a_im;
  logic signed [W:0] b_re;
  logic signed [W:0] b_im;
  logic              in_lower;
  logic              head_lower;
  logic              rotate;

  assign a_re       = line_re[D-1];
  assign a_im       = line_im[D-1];
  assign b_re       = (W+1)'(in_re);
  assign b_im       = (W+1)'(in_im);
  assign in_lower   = in_valid & in_pos[B];
  assign head_lower = line_valid[D-1] & line_pos[D-1][B];
  assign rotate     = NEG_J & in_pos[0];

  // BUTTERFLY
  logic signed [W:0] sum_re;
  logic signed [W:0] sum_im;
  logic signed [W:0] diff_re;
  logic signed [W:0] diff_im;

  always_comb begin
    sum_re = a_re + b_re;
    sum_im = a_im + b_im;
    if (rotate) begin
      diff_re = a_im - b_im;
      diff_im = b_re - a_re;
    end else begin
      diff_re = a_re - b_re;
      diff_im = a_im - b_im;
    end
  end

  always_ff @(posedge clk) begin
    line_re[0] <= in_lower ? diff_re : b_re;
    line_im[0] <= in_lower ? diff_im : b_im;
    for (int i = 1; i < D; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < D; i++) begin
        line_valid[i] <= 1'b0;
        line_pos[i]   <= 5'd0;
      end
    end else begin
      line_valid[0] <= in_valid;
      line_pos[0]   <= in_pos;
      for (int i = 1; i < D; i++) begin
        line_valid[i] <= line_valid[i-1];
        line_pos[i]   <= line_pos[i-1];
      end
    end
  end

  // OUTPUT SELECT
  // A lower word leaves the line while the input is in an upper half or idle, so the
  // two sources never meet.
  always_comb begin
    if (head_lower) begin
      out_valid = 1'b1;
      out_pos   = line_pos[D-1];
      out_re    = a_re;
      out_im    = a_im;
    end else begin
      out_valid = in_lower;
      out_pos   = in_pos & ~(5'(D));
      out_re    = sum_re;
      out_im    = sum_im;
    end
  end

endmodule
