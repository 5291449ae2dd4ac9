// Result FIFO of four entries in front of the result port.
module vdu_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        block_n,

  input  logic        push,
  input  logic [63:0] push_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  output logic [2:0]  count
);

  logic [63:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        not_empty;
  logic        pop;

  // PORT
  assign res_valid = block_n & not_empty;
  assign res_data  = entry[read_pointer];
  assign pop       = res_valid & res_ready;

  // ENTRIES
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic entry_gclk;

    vdu_clock_gate u_gate (
      .clk    (clk),
      .enable (push && (write_pointer == 2'(index))),
      .scan_en(scan_en),
      .gclk   (entry_gclk)
    );

    logic [63:0] entry_data;

    always_ff @(posedge entry_gclk) begin
      entry_data <= push_data;
    end

    assign entry[index] = entry_data;
  end

  // POINTERS
  // The sequencer's credits keep a push from ever meeting a full FIFO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      not_empty     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {2'd0, push} - {2'd0, pop};
      not_empty     <= (count + {2'd0, push} - {2'd0, pop}) != 3'd0;
    end
  end

endmodule
