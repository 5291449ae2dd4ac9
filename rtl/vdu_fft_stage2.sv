// Second FFT stage, span 16, with a constant twiddle multiply after the output select.
module vdu_fft_stage2 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [4:0]         in_pos,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic               out_valid,
  output logic [4:0]         out_pos,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  // BUTTERFLY
  logic               bf_valid;
  logic [4:0]         bf_pos;
  logic signed [17:0] bf_re;
  logic signed [17:0] bf_im;

  vdu_fft_butterfly #(
    .W (17),
    .D (8)
  ) u_butterfly (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_pos    (in_pos),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (bf_valid),
    .out_pos   (bf_pos),
    .out_re    (bf_re),
    .out_im    (bf_im)
  );

  // OPERANDS
  logic signed [17:0] op_re;
  logic signed [17:0] op_im;

  always_ff @(posedge clk) begin
    op_re <= bf_re;
    op_im <= bf_im;
  end

  // TWIDDLE W16^n FROM THE WORD'S OWN POSITION
  logic               op_valid;
  logic [4:0]         op_pos;
  logic [2:0]         op_twiddle;
  logic signed [17:0] tw_re;
  logic signed [17:0] tw_im;

  assign op_twiddle = op_pos[3] ? op_pos[2:0] : 3'd0;

  vdu_fft_twiddle16 u_twiddle (
    .clk     (clk),
    .twiddle (op_twiddle),
    .in_re   (op_re),
    .in_im   (op_im),
    .out_re  (tw_re),
    .out_im  (tw_im)
  );

  always_ff @(posedge clk) begin
    out_re <= tw_re;
    out_im <= tw_im;
  end

  // TAGS
  logic       product_valid;
  logic [4:0] product_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid      <= 1'b0;
      op_pos        <= 5'd0;
      product_valid <= 1'b0;
      product_pos   <= 5'd0;
      out_valid     <= 1'b0;
      out_pos       <= 5'd0;
    end else begin
      op_valid      <= bf_valid;
      op_pos        <= bf_pos;
      product_valid <= op_valid;
      product_pos   <= op_pos;
      out_valid     <= product_valid;
      out_pos       <= product_pos;
    end
  end

endmodule
