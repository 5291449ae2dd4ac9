// Rotates each channel by the phase of its transmitter under the lane's fold hypothesis.
module vdu_rotator #(
  parameter int LANES      = 4,
  parameter int LANE_INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               s_valid,
  input  logic [4:0]         s_pos,
  input  logic signed [15:0] s_re,
  input  logic signed [15:0] s_im,
  input  logic [7:0]         s_k,
  input  logic [1:0]         s_nd_code,
  input  logic               s_pass,
  output logic               out_valid,
  output logic [4:0]         out_pos,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  // PHASE STEP
  // The step is constant over a slot and is needed from slot position 3 on,
  // so it is registered from the previous cycle's inputs.
  logic [1:0] fold;
  logic [7:0] step_low;
  logic [9:0] step;
  logic [9:0] step_q;
  logic [9:0] step3_q;

  assign fold = 2'(LANE_INDEX) + (s_pass ? 2'(LANES) : 2'd0);

  always_comb begin
    case (s_nd_code)
      2'd0:    step_low = {s_k[4:0], 3'd0};
      2'd1:    step_low = {s_k[5:0], 2'd0};
      2'd2:    step_low = {s_k[6:0], 1'd0};
      default: step_low = s_k;
    endcase
  end

  assign step = {fold, step_low};

  always_ff @(posedge clk) begin
    step_q  <= step;
    step3_q <= step + {step[8:0], 1'b0};
  end

  // PHASE OF THE TRANSMITTER
  logic [1:0] transmitter;
  logic [9:0] phase;

  always_comb begin
    case (s_pos[3:0])
      4'd0, 4'd1, 4'd2:   transmitter = 2'd0;
      4'd3, 4'd4, 4'd5:   transmitter = 2'd1;
      4'd6, 4'd7, 4'd8:   transmitter = 2'd2;
      default:            transmitter = 2'd3;
    endcase
  end

  always_comb begin
    case (transmitter)
      2'd0:    phase = 10'd0;
      2'd1:    phase = step_q;
      2'd2:    phase = {step_q[8:0], 1'b0};
      default: phase = step3_q;
    endcase
  end

  // SINE TABLE AND QUADRANT
  logic [14:0] table_sine;
  logic [14:0] table_cosine;

  vdu_sine_rom u_sine_rom (
    .index  (phase[7:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  logic signed [15:0] op_re;
  logic signed [15:0] op_im;
  logic [14:0]        c_mag;
  logic [14:0]        s_mag;
  logic               c_neg;
  logic               s_neg;

  always_ff @(posedge clk) begin
    op_re <= s_re;
    op_im <= s_im;
    c_mag <= phase[8] ? table_sine : table_cosine;
    s_mag <= phase[8] ? table_cosine : table_sine;
    c_neg <= phase[9] ^ phase[8];
    s_neg <= phase[9];
  end

  // MULTIPLY AND ROUND
  logic signed [16:0] rot_re;
  logic signed [16:0] rot_im;

  vdu_cmul #(
    .W     (16),
    .OUT_W (17)
  ) u_cmul (
    .clk    (clk),
    .in_re  (op_re),
    .in_im  (op_im),
    .c_mag  (c_mag),
    .s_mag  (s_mag),
    .c_neg  (c_neg),
    .s_neg  (s_neg),
    .out_re (rot_re),
    .out_im (rot_im)
  );

  always_ff @(posedge clk) begin
    out_re <= rot_re;
    out_im <= rot_im;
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
      op_valid      <= s_valid;
      op_pos        <= s_pos;
      product_valid <= op_valid;
      product_pos   <= op_pos;
      out_valid     <= product_valid;
      out_pos       <= product_pos;
    end
  end

endmodule
