// Channel SRAMs with write registers, read capture and the merged read stream.
module vdu_channel_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // CHANNEL WRITE
  input  logic               channel_write,
  input  logic [5:0]         channel_pair,
  input  logic [63:0]        channel_data,
  input  logic [7:0]         channel_slot,

  // READ REQUEST
  input  logic               read_active,
  input  logic [4:0]         read_pos,
  input  logic [11:0]        read_select,   // one-hot, macro read this cycle
  input  logic [7:0]         read_slot,

  // SLOT SIDE INFORMATION
  input  logic [9:0]         slot_range,
  input  logic [7:0]         slot_k,
  input  logic [1:0]         slot_nd_code,
  input  logic               slot_pass,
  input  logic               slot_last,

  // LANE INPUT REGISTER
  output logic               s_valid,
  output logic [4:0]         s_pos,
  output logic signed [15:0] s_re,
  output logic signed [15:0] s_im,
  output logic [7:0]         s_k,
  output logic [1:0]         s_nd_code,
  output logic               s_pass,

  // FOLD SELECTOR SIDE INFORMATION
  output logic               info_push,
  output logic [9:0]         info_range,
  output logic               info_last
);

  logic [63:0] pair_data [6];
  logic [7:0]  pair_slot [6];
  logic [11:0] write_pending;
  logic [11:0] macro_men;
  logic [11:0] macro_wen;
  logic [11:0] macro_ren;
  logic [7:0]  macro_addr [12];
  logic [31:0] macro_dout [12];
  logic [11:0] capture_enable;
  logic [31:0] capture_data [12];

  logic        tag_a_valid;
  logic [4:0]  tag_a_pos;
  logic [11:0] tag_a_select;
  logic        tag_b_valid;
  logic [4:0]  tag_b_pos;
  logic [11:0] tag_b_select;
  logic        tag_c_valid;
  logic [4:0]  tag_c_pos;
  logic [11:0] tag_c_select;
  logic [31:0] merged_next;
  logic        merged_valid;
  logic [4:0]  merged_pos;
  logic [31:0] merged_data;
  logic        merged_gclk;
  logic        merged_first;
  logic        lane_gclk;
  logic        info_gclk;

  // WRITE REGISTERS
  for (genvar pair = 0; pair < 6; pair++) begin : g_pair
    logic pair_gclk;

    vdu_clock_gate u_gate (
      .clk    (clk),
      .enable (channel_write && channel_pair[pair]),
      .scan_en(scan_en),
      .gclk   (pair_gclk)
    );

    logic [63:0] data;
    logic [7:0]  slot;

    always_ff @(posedge pair_gclk) begin
      data <= channel_data;
      slot <= channel_slot;
    end

    assign pair_data[pair] = data;
    assign pair_slot[pair] = slot;
  end

  // MACROS
  // A read always wins. A loaded write register waits in write_pending and
  // goes to its macro in the first following cycle without a read, so the
  // write lands one or two cycles after the register is loaded.
  for (genvar channel = 0; channel < 12; channel++) begin : g_macro
    logic        address_gclk;
    logic        capture_gclk;
    logic [7:0]  address;
    logic [31:0] capture;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pending[channel]  <= 1'b0;
        macro_men[channel]      <= 1'b0;
        macro_wen[channel]      <= 1'b0;
        macro_ren[channel]      <= 1'b0;
        capture_enable[channel] <= 1'b0;
      end else begin
        write_pending[channel]  <= (channel_write & channel_pair[channel / 2]) | (write_pending[channel] & read_select[channel]);
        macro_men[channel]      <= read_select[channel] | write_pending[channel];
        macro_wen[channel]      <= write_pending[channel] & ~read_select[channel];
        macro_ren[channel]      <= read_select[channel];
        capture_enable[channel] <= macro_ren[channel];
      end
    end

    vdu_clock_gate u_address_gate (
      .clk    (clk),
      .enable (read_select[channel] | write_pending[channel]),
      .scan_en(scan_en),
      .gclk   (address_gclk)
    );

    always_ff @(posedge address_gclk) begin
      address <= read_select[channel] ? read_slot : pair_slot[channel / 2];
    end

    assign macro_addr[channel] = address;

    vdu_sram_256x32 u_sram (
      .clk (clk),
      .men (macro_men[channel]),
      .wen (macro_wen[channel]),
      .ren (macro_ren[channel]),
      .addr(macro_addr[channel]),
      .din (pair_data[channel / 2][32 * (channel % 2) +: 32]),
      .dout(macro_dout[channel])
    );

    // Read data arrives late in the cycle, so DOUT goes straight into the
    // capture flop with no logic in between.
    vdu_clock_gate u_capture_gate (
      .clk    (clk),
      .enable (capture_enable[channel]),
      .scan_en(scan_en),
      .gclk   (capture_gclk)
    );

    always_ff @(posedge capture_gclk) begin
      capture <= macro_dout[channel];
    end

    assign capture_data[channel] = capture;
  end

  // STREAM TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_a_valid  <= 1'b0;
      tag_b_valid  <= 1'b0;
      tag_c_valid  <= 1'b0;
      merged_valid <= 1'b0;
      s_valid      <= 1'b0;
      info_push    <= 1'b0;
    end else begin
      tag_a_valid  <= read_active;
      tag_b_valid  <= tag_a_valid;
      tag_c_valid  <= tag_b_valid;
      merged_valid <= tag_c_valid;
      s_valid      <= merged_valid;
      info_push    <= merged_first;
    end
  end

  always_ff @(posedge clk) begin
    tag_a_pos    <= read_pos;
    tag_a_select <= read_select;
    tag_b_pos    <= tag_a_pos;
    tag_b_select <= tag_a_select;
    tag_c_pos    <= tag_b_pos;
    tag_c_select <= tag_b_select;
  end

  // MERGED READ STREAM
  always_comb begin
    merged_next = 32'd0;
    for (int channel = 0; channel < 12; channel++) begin
      merged_next = merged_next | (capture_data[channel] & {32{tag_c_select[channel]}});
    end
  end

  vdu_clock_gate u_merged_gate (
    .clk    (clk),
    .enable (tag_c_valid),
    .scan_en(scan_en),
    .gclk   (merged_gclk)
  );

  always_ff @(posedge merged_gclk) begin
    merged_pos  <= tag_c_pos;
    merged_data <= merged_next;
  end

  assign merged_first = merged_valid & (merged_pos == 5'd0);

  // LANE INPUT REGISTER
  vdu_clock_gate u_lane_gate (
    .clk    (clk),
    .enable (merged_valid),
    .scan_en(scan_en),
    .gclk   (lane_gclk)
  );

  always_ff @(posedge lane_gclk) begin
    s_pos <= merged_pos;
    s_re  <= merged_data[15:0];
    s_im  <= merged_data[31:16];
  end

  // Side information is sampled as position 0 enters the lane input register.
  // The sequencer holds it until its next slot starts, 27 cycles later at the
  // earliest.
  vdu_clock_gate u_info_gate (
    .clk    (clk),
    .enable (merged_first),
    .scan_en(scan_en),
    .gclk   (info_gclk)
  );

  always_ff @(posedge info_gclk) begin
    s_k        <= slot_k;
    s_nd_code  <= slot_nd_code;
    s_pass     <= slot_pass;
    info_range <= slot_range;
    info_last  <= slot_last;
  end

endmodule
