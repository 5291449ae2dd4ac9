// Picks the best fold of a detection and packs its result word.
module vdu_fold_selector #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 info_push,
  input  logic [9:0]           info_range,
  input  logic [7:0]           info_k,
  input  logic [1:0]           info_nd_code,
  input  logic                 info_pass,
  input  logic                 info_last,
  input  logic                 peak_valid,
  input  logic [LANES*39-1:0]  peak_power,
  input  logic [LANES*5-1:0]   peak_bin,
  output logic                 res_push,
  output logic [63:0]          res_word
);

  // From peak_valid to res_push
  localparam int LATENCY = 4;

  // SIDE INFORMATION FIFO
  // The last-pass flag alone tells a first pass from a second one.
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [20:0] info_head;
  logic        head_last;

  for (genvar i = 0; i < 4; i++) begin : g_info
    logic [20:0] entry;
    logic        entry_clk;

    vdu_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (info_push & (write_pointer == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {info_last, info_nd_code, info_k, info_range};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      if (info_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (peak_valid) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_comb begin
    case (read_pointer)
      2'd0:    info_head = g_info[0].entry;
      2'd1:    info_head = g_info[1].entry;
      2'd2:    info_head = g_info[2].entry;
      default: info_head = g_info[3].entry;
    endcase
  end

  assign head_last = info_head[20];

  // FOUR FOLD PEAKS
  // With two lanes the first pass's peaks wait for the second pass, which tests folds 2 and 3.
  logic [38:0] fold_power [4];
  logic [4:0]  fold_bin   [4];
  logic        emit;

  assign emit = peak_valid & head_last;

  if (LANES == 2) begin : g_two_lanes
    logic [87:0] held;
    logic        hold_clk;

    vdu_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (peak_valid & ~head_last),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held <= {peak_bin, peak_power};
    end

    assign fold_power[0] = held[38:0];
    assign fold_power[1] = held[77:39];
    assign fold_bin[0]   = held[82:78];
    assign fold_bin[1]   = held[87:83];
    assign fold_power[2] = peak_power[38:0];
    assign fold_power[3] = peak_power[77:39];
    assign fold_bin[2]   = peak_bin[4:0];
    assign fold_bin[3]   = peak_bin[9:5];
  end else begin : g_four_lanes
    for (genvar i = 0; i < 4; i++) begin : g_fold
      assign fold_power[i] = peak_power[i*39 +: 39];
      assign fold_bin[i]   = peak_bin[i*5 +: 5];
    end
  end

  // STEP 1: PAIRS
  // Folds 0 and 1 and folds 2 and 3 are compared, and the lower fold wins a tie.
  logic        pair_clk;
  logic [38:0] high01_power;
  logic [4:0]  high01_bin;
  logic        high01_fold;
  logic [38:0] low01_power;
  logic [38:0] high23_power;
  logic [4:0]  high23_bin;
  logic        high23_fold;
  logic [38:0] low23_power;
  logic [9:0]  pair_range;
  logic [7:0]  pair_k;
  logic [1:0]  pair_nd_code;
  logic        first01;
  logic        first23;

  assign first01 = fold_power[0] >= fold_power[1];
  assign first23 = fold_power[2] >= fold_power[3];

  vdu_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (emit),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    high01_power <= first01 ? fold_power[0] : fold_power[1];
    high01_bin   <= first01 ? fold_bin[0] : fold_bin[1];
    high01_fold  <= ~first01;
    low01_power  <= first01 ? fold_power[1] : fold_power[0];
    high23_power <= first23 ? fold_power[2] : fold_power[3];
    high23_bin   <= first23 ? fold_bin[2] : fold_bin[3];
    high23_fold  <= ~first23;
    low23_power  <= first23 ? fold_power[3] : fold_power[2];
    pair_range   <= info_head[9:0];
    pair_k       <= info_head[17:10];
    pair_nd_code <= info_head[19:18];
  end

  // STEP 2: BEST AND SECOND
  // The second largest is the larger of the other pair's winner and the best pair's loser.
  logic        pair_valid;
  logic        best_clk;
  logic        best_first;
  logic        second_from_23;
  logic        second_from_01;
  logic [38:0] best_power;
  logic [38:0] second_power;
  logic [4:0]  best_bin;
  logic [1:0]  best_fold;

  assign best_first     = high01_power >= high23_power;
  assign second_from_23 = high23_power >= low01_power;
  assign second_from_01 = high01_power >= low23_power;

  vdu_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (pair_valid),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (best_first) begin
      best_power   <= high01_power;
      best_bin     <= high01_bin;
      best_fold    <= {1'b0, high01_fold};
      second_power <= second_from_23 ? high23_power : low01_power;
    end else begin
      best_power   <= high23_power;
      best_bin     <= high23_bin;
      best_fold    <= {1'b1, high23_fold};
      second_power <= second_from_01 ? high01_power : low23_power;
    end
  end

  // STEP 3: MARGIN AND EXPONENT
  // E = max(0, bitlength(P) - 17), and P is below 2**39, so E is 0..22.
  logic        best_valid;
  logic        scale_clk;
  logic [38:0] margin;
  logic [4:0]  exponent;
  logic [4:0]  next_exponent;

  always_comb begin
    next_exponent = 5'd0;
    for (int i = 17; i < 39; i++) begin
      if (best_power[i]) begin
        next_exponent = 5'(i - 16);
      end
    end
  end

  vdu_clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (best_valid),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    margin   <= best_power - second_power;
    exponent <= next_exponent;
  end

  // STEP 4: RESULT WORD
  // The pair and best registers hold until the next detection, at least 32 cycles later.
  logic        scale_valid;
  logic        result_clk;
  logic [16:0] power_shifted;
  logic [16:0] margin_shifted;
  logic [9:0]  unfolded;

  assign power_shifted  = 17'(best_power >> exponent);
  assign margin_shifted = 17'(margin >> exponent);

  // u = k mod N_d + fold * N_d, as a two's complement number of 7 + nd_code bits
  always_comb begin
    case (pair_nd_code)
      2'd0:    unfolded = {{3{best_fold[1]}}, best_fold, pair_k[4:0]};
      2'd1:    unfolded = {{2{best_fold[1]}}, best_fold, pair_k[5:0]};
      2'd2:    unfolded = {best_fold[1], best_fold, pair_k[6:0]};
      default: unfolded = {best_fold, pair_k};
    endcase
  end

  vdu_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (scale_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_word <= {exponent, margin_shifted, power_shifted, best_bin, unfolded, pair_range};
  end

  // VALID CHAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      best_valid  <= 1'b0;
      scale_valid <= 1'b0;
      res_push    <= 1'b0;
    end else begin
      pair_valid  <= emit;
      best_valid  <= pair_valid;
      scale_valid <= best_valid;
      res_push    <= scale_valid;
    end
  end

endmodule
