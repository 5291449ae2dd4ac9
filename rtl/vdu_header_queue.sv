`ifdef VDU_HQ_MACRO
// Header queue of 256 entries in one RM_IHPSG13_1P_256x32_c2_bm_bist macro, the
// compact derivative's. The slot number is the address, an entry takes bits 19:0
// and bits 31:20 are written as zero. The macro gives data only for an address
// that it was asked for, so the head entry is read when the pointer moves and
// again after a header is written to the slot under the pointer. A read always
// wins: a header waits in the write register while a read uses the macro, and a
// newer header replaces a waiting one (every header goes to the same slot until
// a commit). Reads never come in two cycles in a row, so a header waits at most
// one cycle. The capture register holds the head entry until the next read.
module vdu_header_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,          // the ingress's write register was loaded
  input  logic [7:0]  write_slot,     // held until the next header
  input  logic [19:0] write_data,     // {nd_code, k, range}, held likewise

  input  logic [7:0]  read_slot,      // the head pointer, moved by one at a release
  output logic [19:0] read_data,      // the capture register

  input  logic        head_take       // the cycle after a first-pass start (checks only)
);

  logic        slot_bit;
  logic        moved;
  logic        write_waiting;
  logic        read_owed;
  logic        read_issue;
  logic        write_issue;
  logic        head_write_now;
  logic        head_write_waiting;
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic [7:0]  macro_addr;
  logic [19:0] macro_din;
  logic [31:0] macro_dout;
  logic        capture_enable;
  logic        read_fresh;
  logic        capture_fresh;
  logic        head_valid;
  logic        address_gclk;
  logic        data_gclk;
  logic        capture_gclk;

  // REQUESTS
  // The pointer only counts up by one or resets with this unit, so a change of
  // its lowest bit is a move.
  assign moved              = read_slot[0] ^ slot_bit;
  assign read_issue         = (moved | read_owed) & ~macro_ren;
  assign write_issue        = (write | write_waiting) & ~read_issue;
  assign head_write_now     = write & (write_slot == read_slot);
  assign head_write_waiting = write_waiting & (write_slot == read_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_bit       <= 1'b0;
      write_waiting  <= 1'b0;
      read_owed      <= 1'b0;
      macro_men      <= 1'b0;
      macro_wen      <= 1'b0;
      macro_ren      <= 1'b0;
      capture_enable <= 1'b0;
    end else begin
      slot_bit       <= read_slot[0];
      write_waiting  <= (write | write_waiting) & read_issue;
      read_owed      <= ((moved | read_owed) & ~read_issue) | (write_issue & (write_slot == read_slot));
      macro_men      <= read_issue | write_issue;
      macro_wen      <= write_issue;
      macro_ren      <= read_issue;
      capture_enable <= macro_ren;
    end
  end

  vdu_clock_gate u_address_gate (
    .clk    (clk),
    .enable (read_issue | write_issue),
    .scan_en(scan_en),
    .gclk   (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    macro_addr <= read_issue ? read_slot : write_slot;
  end

  vdu_clock_gate u_data_gate (
    .clk    (clk),
    .enable (write_issue),
    .scan_en(scan_en),
    .gclk   (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    macro_din <= write_data;
  end

  // MACRO
  vdu_sram_256x32 u_sram (
    .clk (clk),
    .men (macro_men),
    .wen (macro_wen),
    .ren (macro_ren),
    .addr(macro_addr),
    .din ({12'd0, macro_din}),
    .dout(macro_dout)
  );

  // CAPTURE
  // Read data arrives late in the cycle, so DOUT goes straight into the
  // capture flops with no logic in between. Bits 31:20 are not read.
  vdu_clock_gate u_capture_gate (
    .clk    (clk),
    .enable (capture_enable),
    .scan_en(scan_en),
    .gclk   (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    read_data <= macro_dout[19:0];
  end

  // HEAD FLAG
  // head_valid says that the capture register holds the head slot's last
  // header: it is set by a head read issued after the head slot's last write
  // and cleared by a pointer move or a write to the head slot. A read is stale
  // from its issue if a header for the head slot arrives or waits then, and
  // goes stale on the way if one arrives or the pointer moves. A read issued
  // in the cycle of a move already reads the new head. Nothing in the design
  // reads the flag; the assertion below checks it at every first-pass start,
  // where the sequencer loads its slot registers from read_data.
  logic kill;

  assign kill = moved | head_write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fresh    <= 1'b0;
      capture_fresh <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      read_fresh    <= read_issue & ~head_write_now & ~head_write_waiting;
      capture_fresh <= read_fresh & ~kill;
      head_valid    <= ~kill & (capture_enable ? capture_fresh : head_valid);
    end
  end

`ifndef SYNTHESIS
  // In the cycle after a first-pass start the sequencer's slot registers hold
  // what read_data gave in the start cycle, so the flag must have been set then.
  logic head_valid_last;

  always_ff @(posedge clk) begin
    head_valid_last <= head_valid;
    if (rst_n && head_take && !head_valid_last) begin
      $error("header queue: a first pass started without the head slot's last header in the capture register");
    end
  end
`endif

endmodule
`else
// Header queue of 256 entries in flops with a two-stage read multiplexer.
module vdu_header_queue (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write,
  input  logic [7:0]  write_slot,
  input  logic [19:0] write_data,     // {nd_code, k, range}

  input  logic [7:0]  read_slot,
  output logic [19:0] read_data       // three cycles after read_slot
);

  logic [19:0] entry [256];
  logic [7:0]  select_1;
  logic [3:0]  select_2;
  logic [19:0] group_data [16];

  // ENTRIES
  for (genvar index = 0; index < 256; index++) begin : g_entry
    logic entry_gclk;

    vdu_clock_gate u_gate (
      .clk    (clk),
      .enable (write && (write_slot == 8'(index))),
      .scan_en(scan_en),
      .gclk   (entry_gclk)
    );

    logic [19:0] entry_data;

    always_ff @(posedge entry_gclk) begin
      entry_data <= write_data;
    end

    assign entry[index] = entry_data;
  end

  // READ SELECT
  // Registered copies of the slot drive the wide multiplexer, and the read is
  // split over two cycles because a slot takes its header 20 cycles after the
  // pointer moves.
  always_ff @(posedge clk) begin
    select_1 <= read_slot;
    select_2 <= select_1[7:4];
  end

  // GROUP STAGE
`ifdef VDU_175
  // Each group has its own copy of the low select bits, placed with its
  // entries, in place of one register that fans out over both strips.
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic [3:0] group_select;

    always_ff @(posedge clk) begin
      group_select <= read_slot[3:0];
    end

    always_ff @(posedge clk) begin
      group_data[group] <= entry[group * 16 + int'(group_select)];
    end
  end
`else
  for (genvar group = 0; group < 16; group++) begin : g_group
    always_ff @(posedge clk) begin
      group_data[group] <= entry[group * 16 + int'(select_1[3:0])];
    end
  end
`endif

  // FINAL STAGE
  always_ff @(posedge clk) begin
    read_data <= group_data[select_2];
  end

endmodule
`endif
