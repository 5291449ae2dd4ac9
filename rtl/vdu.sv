// Velocity disambiguation unit top level.

// Lane count, 4 by default; the two-lane build defines VDU_LANES as 2.
`ifndef VDU_LANES
`define VDU_LANES 4
`endif

module vdu #(
  parameter int LANES = `VDU_LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        det_valid,
  output logic        det_ready,
  input  logic        det_first,
  input  logic [63:0] det_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic main_block_n;
  logic main_rst_n;
  logic cfg_block_n;
  logic cfg_int_rst_n;

  vdu_reset_sync u_main_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .block_n  (main_block_n),
    .rst_n_out(main_rst_n)
  );

  // The register handshake levels of the main domain follow the register
  // port's reset, so a main-domain reset never loses a served request.
  logic handshake_rst_n;

  vdu_reset_sync u_handshake_reset (
    .clk      (clk),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .block_n  (),
    .rst_n_out(handshake_rst_n)
  );

  vdu_reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .block_n  (cfg_block_n),
    .rst_n_out(cfg_int_rst_n)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // REGISTER PORT
  logic        req_level;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_we;
  logic        ack_level;
  logic [31:0] rdata_hold;

  vdu_cfg_port u_cfg_port (
    .cfg_clk   (cfg_clk),
    .rst_n     (cfg_int_rst_n),
    .block_n   (cfg_block_n),
    .scan_en   (scan_en),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .req_level (req_level),
    .hold_addr (hold_addr),
    .hold_wdata(hold_wdata),
    .hold_we   (hold_we),
    .ack_level (ack_level),
    .rdata_hold(rdata_hold)
  );

  logic [1:0] nd_code;
  logic       drop_event;
  logic       early_event;
  logic [8:0] occupancy;
  logic [2:0] egress_count;

  vdu_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .handshake_rst_n(handshake_rst_n),
    .scan_en     (scan_en),
    .req_level   (req_level),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .hold_we     (hold_we),
    .ack_level   (ack_level),
    .rdata_hold  (rdata_hold),
    .nd_code     (nd_code),
    .drop_event  (drop_event),
    .early_event (early_event),
    .occupancy   (occupancy),
    .egress_count(egress_count)
  );

  // INGRESS AND QUEUE
  logic [7:0]  write_slot;
  logic        queue_full;
  logic        queue_near_full;
  logic        commit;
  logic        header_write;
  logic [7:0]  header_slot;
  logic [19:0] header_write_data;
  logic        channel_write;
  logic [5:0]  channel_pair;
  logic [63:0] channel_data;
  logic [7:0]  channel_slot;

  vdu_ingress u_ingress (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
    .block_n        (main_block_n),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_first      (det_first),
    .det_data       (det_data),
    .nd_code        (nd_code),
    .write_slot     (write_slot),
    .queue_full     (queue_full),
    .queue_near_full(queue_near_full),
    .commit         (commit),
    .header_write   (header_write),
    .header_slot    (header_slot),
    .header_data    (header_write_data),
    .channel_write  (channel_write),
    .channel_pair   (channel_pair),
    .channel_data   (channel_data),
    .channel_slot   (channel_slot),
    .drop_event     (drop_event),
    .early_event    (early_event)
  );

  logic [7:0]  read_slot;
  logic [19:0] header_read_data;

`ifdef VDU_HQ_MACRO
  logic        head_take;
`endif

  vdu_header_queue u_header_queue (
    .clk       (clk),
`ifdef VDU_HQ_MACRO
    .rst_n     (main_rst_n),
    .head_take (head_take),
`endif
    .scan_en   (scan_en),
    .write     (header_write),
    .write_slot(header_slot),
    .write_data(header_write_data),
    .read_slot (read_slot),
    .read_data (header_read_data)
  );

  // READ SEQUENCER
  logic        result_push;
  logic [63:0] result_word;
  logic        read_active;
  logic [4:0]  read_pos;
  logic [11:0] read_select;
  logic [9:0]  slot_range;
  logic [7:0]  slot_k;
  logic [1:0]  slot_nd_code;
  logic        slot_pass;
  logic        slot_last;

  vdu_read_sequencer #(
    .LANES(LANES)
  ) u_read_sequencer (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
    .commit         (commit),
    .write_slot     (write_slot),
    .occupancy      (occupancy),
    .queue_full     (queue_full),
    .queue_near_full(queue_near_full),
    .read_slot      (read_slot),
    .header_data    (header_read_data),
    .egress_count   (egress_count),
    .result_push    (result_push),
    .read_active    (read_active),
    .read_pos       (read_pos),
    .read_select    (read_select),
    .slot_range     (slot_range),
    .slot_k         (slot_k),
    .slot_nd_code   (slot_nd_code),
    .slot_pass      (slot_pass),
    .slot_last      (slot_last)
  );

`ifdef VDU_HQ_MACRO
  // The cycle after a first-pass start, when the slot registers have just
  // taken the header queue's read data: only the header queue's check uses it.
  assign head_take = read_active & (read_pos == 5'd0) & ~slot_pass;
`endif

  // CHANNEL STORE
  logic               s_valid;
  logic [4:0]         s_pos;
  logic signed [15:0] s_re;
  logic signed [15:0] s_im;
  logic [7:0]         s_k;
  logic [1:0]         s_nd_code;
  logic               s_pass;
  logic               info_push;
  logic [9:0]         info_range;
  logic               info_last;

  vdu_channel_store u_channel_store (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .channel_write(channel_write),
    .channel_pair (channel_pair),
    .channel_data (channel_data),
    .channel_slot (channel_slot),
    .read_active  (read_active),
    .read_pos     (read_pos),
    .read_select  (read_select),
    .read_slot    (read_slot),
    .slot_range   (slot_range),
    .slot_k       (slot_k),
    .slot_nd_code (slot_nd_code),
    .slot_pass    (slot_pass),
    .slot_last    (slot_last),
    .s_valid      (s_valid),
    .s_pos        (s_pos),
    .s_re         (s_re),
    .s_im         (s_im),
    .s_k          (s_k),
    .s_nd_code    (s_nd_code),
    .s_pass       (s_pass),
    .info_push    (info_push),
    .info_range   (info_range),
    .info_last    (info_last)
  );

  // LANES
  logic [LANES-1:0]    peak_valid;
  logic [LANES*39-1:0] peak_power;
  logic [LANES*5-1:0]  peak_bin;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vdu_lane #(
      .LANES     (LANES),
      .LANE_INDEX(lane)
    ) u_lane (
      .clk       (clk),
      .rst_n     (main_rst_n),
      .scan_en   (scan_en),
      .s_valid   (s_valid),
      .s_pos     (s_pos),
      .s_re      (s_re),
      .s_im      (s_im),
      .s_k       (s_k),
      .s_nd_code (s_nd_code),
      .s_pass    (s_pass),
      .peak_valid(peak_valid[lane]),
      .peak_power(peak_power[lane * 39 +: 39]),
      .peak_bin  (peak_bin[lane * 5 +: 5])
    );
  end

  // FOLD SELECTION AND RESULTS
  // Every lane has the same fixed latency, so lane 0 marks the peaks of all.
  vdu_fold_selector #(
    .LANES(LANES)
  ) u_fold_selector (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .scan_en     (scan_en),
    .info_push   (info_push),
    .info_range  (info_range),
    .info_k      (s_k),
    .info_nd_code(s_nd_code),
    .info_pass   (s_pass),
    .info_last   (info_last),
    .peak_valid  (peak_valid[0]),
    .peak_power  (peak_power),
    .peak_bin    (peak_bin),
    .res_push    (result_push),
    .res_word    (result_word)
  );

  vdu_egress u_egress (
    .clk      (clk),
    .rst_n    (main_rst_n),
    .scan_en  (scan_en),
    .block_n  (main_block_n),
    .push     (result_push),
    .push_data(result_word),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data (res_data),
    .count    (egress_count)
  );

endmodule
