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
