// Third FFT stage, span 8, whose twiddles need only the constant 11585 or a shift.
module vdu_fft_stage3 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [4:0]         in_pos,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic               out_valid,
  output logic [4:0]         out_pos,
  output logic signed [18:0] out_re,
  output logic signed [18:0] out_im
);

  // BUTTERFLY
  logic               bf_valid;
  logic [4:0]         bf_pos;
  logic signed [18:0] bf_re;
  logic signed [18:0] bf_im;

  vdu_fft_butterfly #(
    .W (18),
    .D (4)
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

  logic signed [18:0] op_re;
  logic signed [18:0] op_im;

  always_ff @(posedge clk) begin
    op_re <= bf_re;
    op_im <= bf_im;
  end

  // TAGS
  logic       op_valid;
  logic [4:0] op_pos;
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

  // PRODUCTS
  // W8^n has |C| and |S| in {0, 11585, 16384} with C = S = 11585 or one of them 0,
  // so re*11585 and im*11585 (or the inputs shifted by 14) give every term exactly.
  localparam int SW = 33;  // 19 result bits plus 14 fraction bits

  logic                 op_odd;
  logic signed [SW-1:0] scaled_re;
  logic signed [SW-1:0] scaled_im;
  logic signed [SW-1:0] product_re;
  logic signed [SW-1:0] product_im;

  assign op_odd = op_pos[2] & op_pos[0];

  always_comb begin
    if (op_odd) begin
      scaled_re = op_re * $signed(15'd11585);
      scaled_im = op_im * $signed(15'd11585);
    end else begin
      scaled_re = {op_re, 14'd0};
      scaled_im = {op_im, 14'd0};
    end
  end

  always_ff @(posedge clk) begin
    product_re <= scaled_re;
    product_im <= scaled_im;
  end

  // SIGNS AND ROUNDING
  //   n = 0: ( re,       im)       n = 1: ( re + im, im - re)
  //   n = 2: ( im,      -re)       n = 3: (-re + im, -re - im)
  logic [1:0]    twiddle;
  logic          re_use_re;
  logic          re_neg_re;
  logic          re_use_im;
  logic          im_use_re;
  logic          im_use_im;
  logic          im_neg_im;
  logic [SW-1:0] term_re_re;
  logic [SW-1:0] term_re_im;
  logic [SW-1:0] term_im_re;
  logic [SW-1:0] term_im_im;
  logic [SW-1:0] round_re;
  logic [SW-1:0] round_im;
  logic [SW-1:0] sum_re;
  logic [SW-1:0] sum_im;

  assign twiddle   = product_pos[2] ? product_pos[1:0] : 2'd0;
  assign re_use_re = (twiddle != 2'd2);
  assign re_neg_re = (twiddle == 2'd3);
  assign re_use_im = (twiddle != 2'd0);
  assign im_use_re = (twiddle != 2'd0);
  assign im_use_im = (twiddle != 2'd2);
  assign im_neg_im = (twiddle == 2'd3);

  // A negated term is added as its complement, and its +1 joins the rounding constant.
  always_comb begin
    term_re_re = re_use_re ? (product_re ^ {SW{re_neg_re}}) : '0;
    term_re_im = re_use_im ? product_im : '0;
    term_im_re = im_use_re ? ~product_re : '0;
    term_im_im = im_use_im ? (product_im ^ {SW{im_neg_im}}) : '0;
    round_re   = SW'(8192) + SW'(re_neg_re);
    round_im   = SW'(8192) + SW'(im_use_re) + SW'(im_neg_im);
    sum_re     = term_re_re + term_re_im + round_re;
    sum_im     = term_im_re + term_im_im + round_im;
  end

  always_ff @(posedge clk) begin
    out_re <= 19'(sum_re >> 14);
    out_im <= 19'(sum_im >> 14);
  end

endmodule
