// Multiply by W16^n with constant multipliers, products registered, rounding sum to the caller's register.
module vdu_fft_twiddle16 (
  input  logic               clk,
  input  logic [2:0]         twiddle,  // n, registered with the operands
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic signed [17:0] out_re,   // combinational from the product registers
  output logic signed [17:0] out_im
);

  // Sums are taken modulo 2**SW, as only the 18 result bits are kept.
  localparam int SW = 32;

`ifdef VDU_175
  // CONSTANT PARTIAL PRODUCTS
  // |C| and |S| of W16^n are 0, 6270, 11585, 15137 or 16384, and S is never negative.
  // Each constant is split at bit 7, and both products of a term go straight into the
  // rounding sum. The table is packed, as a plain Verilog reader refuses an unpacked one.
  localparam logic [74:0] CONSTANTS = {15'd16384, 15'd15137, 15'd11585, 15'd6270, 15'd0};

  logic signed [25:0] re_low  [5];
  logic signed [26:0] re_high [5];
  logic signed [25:0] im_low  [5];
  logic signed [26:0] im_high [5];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      re_low[i]  = in_re * $signed({1'b0, CONSTANTS[15*i +: 7]});
      re_high[i] = in_re * $signed({1'b0, CONSTANTS[15*i+7 +: 8]});
      im_low[i]  = in_im * $signed({1'b0, CONSTANTS[15*i +: 7]});
      im_high[i] = in_im * $signed({1'b0, CONSTANTS[15*i+7 +: 8]});
    end
  end

  logic [2:0] c_index;
  logic [2:0] s_index;

  always_comb begin
    case (twiddle)
      3'd0: begin
        c_index = 3'd4;
        s_index = 3'd0;
      end
      3'd1, 3'd7: begin
        c_index = 3'd3;
        s_index = 3'd1;
      end
      3'd2, 3'd6: begin
        c_index = 3'd2;
        s_index = 3'd2;
      end
      3'd3, 3'd5: begin
        c_index = 3'd1;
        s_index = 3'd3;
      end
      default: begin
        c_index = 3'd0;
        s_index = 3'd4;
      end
    endcase
  end

  logic signed [25:0] re_c_low;
  logic signed [26:0] re_c_high;
  logic signed [25:0] im_s_low;
  logic signed [26:0] im_s_high;
  logic signed [25:0] im_c_low;
  logic signed [26:0] im_c_high;
  logic signed [25:0] re_s_low;
  logic signed [26:0] re_s_high;
  logic               c_neg;

  always_ff @(posedge clk) begin
    re_c_low  <= re_low[c_index];
    re_c_high <= re_high[c_index];
    im_s_low  <= im_low[s_index];
    im_s_high <= im_high[s_index];
    im_c_low  <= im_low[c_index];
    im_c_high <= im_high[c_index];
    re_s_low  <= re_low[s_index];
    re_s_high <= re_high[s_index];
    c_neg     <= twiddle[2] & (twiddle[1:0] != 2'd0);
  end

  // SIGNS AND ROUNDING
  // A negated term is added as the complements of its two partials. Their two
  // +1s, one of them at bit 7, join the rounding constant as 129 each. A cast
  // under ~ is parenthesized, as a plain Verilog reader takes ~SW'(x) as a
  // cast to the width ~SW.
  logic [SW-1:0] sum_re;
  logic [SW-1:0] sum_im;

  always_comb begin
    sum_re = (SW'(re_c_low) ^ {SW{c_neg}}) + ((SW'(re_c_high) ^ {SW{c_neg}}) << 7)
           + SW'(im_s_low) + (SW'(im_s_high) << 7)
           + (SW'(8192) + SW'(129) * SW'(c_neg));
    sum_im = (SW'(im_c_low) ^ {SW{c_neg}}) + ((SW'(im_c_high) ^ {SW{c_neg}}) << 7)
           + ~(SW'(re_s_low)) + (~(SW'(re_s_high)) << 7)
           + (SW'(8321) + SW'(129) * SW'(c_neg));
  end
`else
  // CONSTANT PRODUCTS
  // |C| and |S| of W16^n are 0, 6270, 11585, 15137 or 16384, and S is never negative.
  logic signed [SW-1:0] re_6270;
  logic signed [SW-1:0] re_11585;
  logic signed [SW-1:0] re_15137;
  logic signed [SW-1:0] re_16384;
  logic signed [SW-1:0] im_6270;
  logic signed [SW-1:0] im_11585;
  logic signed [SW-1:0] im_15137;
  logic signed [SW-1:0] im_16384;

  always_comb begin
    re_6270  = in_re * $signed(14'd6270);
    re_11585 = in_re * $signed(15'd11585);
    re_15137 = in_re * $signed(15'd15137);
    re_16384 = {in_re, 14'd0};
    im_6270  = in_im * $signed(14'd6270);
    im_11585 = in_im * $signed(15'd11585);
    im_15137 = in_im * $signed(15'd15137);
    im_16384 = {in_im, 14'd0};
  end

  logic signed [SW-1:0] next_re_c;
  logic signed [SW-1:0] next_im_c;
  logic signed [SW-1:0] next_re_s;
  logic signed [SW-1:0] next_im_s;

  always_comb begin
    case (twiddle)
      3'd0: begin
        next_re_c = re_16384;
        next_im_c = im_16384;
      end
      3'd1, 3'd7: begin
        next_re_c = re_15137;
        next_im_c = im_15137;
      end
      3'd2, 3'd6: begin
        next_re_c = re_11585;
        next_im_c = im_11585;
      end
      3'd3, 3'd5: begin
        next_re_c = re_6270;
        next_im_c = im_6270;
      end
      default: begin
        next_re_c = '0;
        next_im_c = '0;
      end
    endcase
    case (twiddle)
      3'd0: begin
        next_re_s = '0;
        next_im_s = '0;
      end
      3'd1, 3'd7: begin
        next_re_s = re_6270;
        next_im_s = im_6270;
      end
      3'd2, 3'd6: begin
        next_re_s = re_11585;
        next_im_s = im_11585;
      end
      3'd3, 3'd5: begin
        next_re_s = re_15137;
        next_im_s = im_15137;
      end
      default: begin
        next_re_s = re_16384;
        next_im_s = im_16384;
      end
    endcase
  end

  logic signed [SW-1:0] re_c;
  logic signed [SW-1:0] im_s;
  logic signed [SW-1:0] im_c;
  logic signed [SW-1:0] re_s;
  logic                 c_neg;

  always_ff @(posedge clk) begin
    re_c  <= next_re_c;
    im_s  <= next_im_s;
    im_c  <= next_im_c;
    re_s  <= next_re_s;
    c_neg <= twiddle[2] & (twiddle[1:0] != 2'd0);
  end

  // SIGNS AND ROUNDING
  // A negated term is added as its complement, and its +1 joins the rounding constant.
  logic [SW-1:0] sum_re;
  logic [SW-1:0] sum_im;

  always_comb begin
    sum_re = (re_c ^ {SW{c_neg}}) + im_s + (SW'(8192) + SW'(c_neg));
    sum_im = (im_c ^ {SW{c_neg}}) + ~re_s + (SW'(8193) + SW'(c_neg));
  end
`endif

  assign out_re = 18'(sum_re >> 14);
  assign out_im = 18'(sum_im >> 14);

endmodule
