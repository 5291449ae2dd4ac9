// Detection input framing, header queue writes and channel write requests.
module vdu_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        block_n,

  // DETECTION PORT
  input  logic        det_valid,
  output logic        det_ready,
  input  logic        det_first,
  input  logic [63:0] det_data,

  // QUEUE STATE
  input  logic [1:0]  nd_code,
  input  logic [7:0]  write_slot,
  input  logic        queue_full,
  input  logic        queue_near_full,
  output logic        commit,

  // HEADER QUEUE WRITE
  output logic        header_write,
  output logic [7:0]  header_slot,
  output logic [19:0] header_data,

  // CHANNEL WRITE
  output logic        channel_write,
  output logic [5:0]  channel_pair,
  output logic [63:0] channel_data,
  output logic [7:0]  channel_slot,

  // COUNTER EVENTS
  output logic        drop_event,
  output logic        early_event
);

  logic        accept;
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic [1:0]  beat_nd_code;
`ifndef VDU_175
  logic        beat_gclk;
`endif
  logic        open;
  logic [2:0]  beat_count;
  logic        header_beat;
  logic        channel_beat;
  logic        header_gclk;

  // INPUT REGISTER
  // A commit in the beat register takes the 256th place one cycle before the
  // occupancy shows it, so a header behind it must already be held off.
  assign det_ready = block_n & ~queue_full & ~(queue_near_full & commit);
  assign accept    = det_valid & det_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

`ifdef VDU_175
  // The beat register loads every cycle. det_valid arrives too late for a
  // clock gate, which is clocked ahead of its registers, and a data enable
  // would carry it to all 67 flops in the three ingress boxes. Every reader
  // of the beat (header_beat, channel_beat, drop_event, and the header and
  // channel registers behind them) is qualified by beat_valid, which alone
  // takes accept.
  always_ff @(posedge clk) begin
    beat_first   <= det_first;
    beat_data    <= det_data;
    beat_nd_code <= nd_code;
  end
`else
  vdu_clock_gate u_beat_gate (
    .clk    (clk),
    .enable (accept),
    .scan_en(scan_en),
    .gclk   (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    beat_first   <= det_first;
    beat_data    <= det_data;
    beat_nd_code <= nd_code;
  end
`endif

  // FRAMING
  assign header_beat  = beat_valid & beat_first;
  assign channel_beat = beat_valid & ~beat_first & open;
`ifndef VDU_175
  assign commit       = channel_beat & (beat_count == 3'd5);
`endif
  assign drop_event   = beat_valid & ~beat_first & ~open;
  assign early_event  = header_beat & open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open       <= 1'b0;
      beat_count <= 3'd0;
    end else if (header_beat) begin
      open       <= 1'b1;
      beat_count <= 3'd0;
    end else if (channel_beat) begin
      open       <= ~commit;
      beat_count <= beat_count + 3'd1;
    end
  end

`ifdef VDU_175
  // COMMIT REGISTER
  // The commit is registered from the next state of the beat and framing
  // registers, so that det_ready comes from flops through two gates.
  logic       commit_reg;
  logic       open_next;
  logic [2:0] beat_count_next;

  always_comb begin
    open_next       = open;
    beat_count_next = beat_count;
    if (header_beat) begin
      open_next       = 1'b1;
      beat_count_next = 3'd0;
    end else if (channel_beat) begin
      open_next       = ~commit;
      beat_count_next = beat_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_reg <= 1'b0;
    end else begin
      commit_reg <= accept & ~det_first & open_next & (beat_count_next == 3'd5);
    end
  end

  assign commit = commit_reg;
`endif

  // CHANNEL WRITE REQUEST
  assign channel_write = channel_beat;
  assign channel_data  = beat_data;
  assign channel_slot  = write_slot;

  always_comb begin
    for (int pair = 0; pair < 6; pair++) begin
      channel_pair[pair] = (beat_count == 3'(pair));
    end
  end

  // HEADER WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_write <= 1'b0;
    end else begin
      header_write <= header_beat;
    end
  end

  vdu_clock_gate u_header_gate (
    .clk    (clk),
    .enable (header_beat),
    .scan_en(scan_en),
    .gclk   (header_gclk)
  );

  always_ff @(posedge header_gclk) begin
    header_slot <= write_slot;
    header_data <= {beat_nd_code, beat_data[23:16], beat_data[9:0]};
  end

endmodule
