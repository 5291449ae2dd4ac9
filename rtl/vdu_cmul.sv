// Multiply by C - jS in Q2.14, with products registered and the rounding sum left to the caller's register.
module vdu_cmul #(
  parameter int W     = 17,  // operand width
  parameter int OUT_W = 17   // result width
) (
  input  logic                    clk,
  input  logic signed [W-1:0]     in_re,   // registered by the caller
  input  logic signed [W-1:0]     in_im,
  input  logic        [14:0]      c_mag,   // |C|, at most 16384
  input  logic        [14:0]      s_mag,   // |S|
  input  logic                    c_neg,
  input  logic                    s_neg,
  output logic signed [OUT_W-1:0] out_re,  // combinational from the product registers
  output logic signed [OUT_W-1:0] out_im
);

  // Bits above the result are never needed, because sums are taken modulo 2**SW.
  localparam int SW = OUT_W + 14;

`ifdef VDU_175
  // PARTIAL PRODUCTS
  // Each magnitude is split at bit 7, and both products of a term go straight
  // into the rounding sum.
  logic signed [W+7:0] re_c_low;
  logic signed [W+8:0] re_c_high;
  logic signed [W+7:0] im_s_low;
  logic signed [W+8:0] im_s_high;
  logic signed [W+7:0] im_c_low;
  logic signed [W+8:0] im_c_high;
  logic signed [W+7:0] re_s_low;
  logic signed [W+8:0] re_s_high;
  logic                c_neg_q;
  logic                s_neg_q;
  logic                s_pos_q;

  always_ff @(posedge clk) begin
    re_c_low  <= in_re * $signed({1'b0, c_mag[6:0]});
    re_c_high <= in_re * $signed({1'b0, c_mag[14:7]});
    im_s_low  <= in_im * $signed({1'b0, s_mag[6:0]});
    im_s_high <= in_im * $signed({1'b0, s_mag[14:7]});
    im_c_low  <= in_im * $signed({1'b0, c_mag[6:0]});
    im_c_high <= in_im * $signed({1'b0, c_mag[14:7]});
    re_s_low  <= in_re * $signed({1'b0, s_mag[6:0]});
    re_s_high <= in_re * $signed({1'b0, s_mag[14:7]});
    c_neg_q   <= c_neg;
    s_neg_q   <= s_neg;
    s_pos_q   <= ~s_neg;
  end

  // SIGNS AND ROUNDING
  // A negated term is added as the complements of its two partials. Their two
  // +1s, one of them at bit 7, join the rounding constant as 129 each.
  logic [SW-1:0] term_re_c_low;
  logic [SW-1:0] term_re_c_high;
  logic [SW-1:0] term_im_s_low;
  logic [SW-1:0] term_im_s_high;
  logic [SW-1:0] term_im_c_low;
  logic [SW-1:0] term_im_c_high;
  logic [SW-1:0] term_re_s_low;
  logic [SW-1:0] term_re_s_high;
  logic [SW-1:0] round_re;
  logic [SW-1:0] round_im;
  logic [SW-1:0] sum_re;
  logic [SW-1:0] sum_im;

  always_comb begin
    term_re_c_low  = SW'(re_c_low) ^ {SW{c_neg_q}};
    term_re_c_high = (SW'(re_c_high) ^ {SW{c_neg_q}}) << 7;
    term_im_s_low  = SW'(im_s_low) ^ {SW{s_neg_q}};
    term_im_s_high = (SW'(im_s_high) ^ {SW{s_neg_q}}) << 7;
    term_im_c_low  = SW'(im_c_low) ^ {SW{c_neg_q}};
    term_im_c_high = (SW'(im_c_high) ^ {SW{c_neg_q}}) << 7;
    term_re_s_low  = SW'(re_s_low) ^ {SW{s_pos_q}};
    term_re_s_high = (SW'(re_s_high) ^ {SW{s_pos_q}}) << 7;
    round_re       = SW'(8192) + SW'(129) * SW'(c_neg_q) + SW'(129) * SW'(s_neg_q);
    round_im       = SW'(8192) + SW'(129) * SW'(c_neg_q) + SW'(129) * SW'(s_pos_q);
    sum_re         = term_re_c_low + term_re_c_high + term_im_s_low + term_im_s_high + round_re;
    sum_im         = term_im_c_low + term_im_c_high + term_re_s_low + term_re_s_high + round_im;
  end
`else
  logic signed [SW-1:0] re_c;
  logic signed [SW-1:0] im_s;
  logic signed [SW-1:0] im_c;
  logic signed [SW-1:0] re_s;
  logic                 c_neg_q;
  logic                 s_neg_q;
  logic                 s_pos_q;

  // PRODUCTS
  always_ff @(posedge clk) begin
    re_c    <= in_re * $signed({1'b0, c_mag});
    im_s    <= in_im * $signed({1'b0, s_mag});
    im_c    <= in_im * $signed({1'b0, c_mag});
    re_s    <= in_re * $signed({1'b0, s_mag});
    c_neg_q <= c_neg;
    s_neg_q <= s_neg;
    s_pos_q <= ~s_neg;
  end

  // SIGNS AND ROUNDING
  // A negated term is added as its complement, and its +1 joins the rounding constant.
  logic [SW-1:0] term_re_c;
  logic [SW-1:0] term_im_s;
  logic [SW-1:0] term_im_c;
  logic [SW-1:0] term_re_s;
  logic [SW-1:0] round_re;
  logic [SW-1:0] round_im;
  logic [SW-1:0] sum_re;
  logic [SW-1:0] sum_im;

  always_comb begin
    term_re_c = re_c ^ {SW{c_neg_q}};
    term_im_s = im_s ^ {SW{s_neg_q}};
    term_im_c = im_c ^ {SW{c_neg_q}};
    term_re_s = re_s ^ {SW{s_pos_q}};
    round_re  = SW'(8192) + SW'(c_neg_q) + SW'(s_neg_q);
    round_im  = SW'(8192) + SW'(c_neg_q) + SW'(s_pos_q);
    sum_re    = term_re_c + term_im_s + round_re;
    sum_im    = term_im_c + term_re_s + round_im;
  end
`endif

  assign out_re = OUT_W'(sum_re >> 14);
  assign out_im = OUT_W'(sum_im >> 14);

endmodule
