// Queue pointers, occupancy, read slots, passes and result credits.
module vdu_read_sequencer #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // QUEUE
  input  logic        commit,
  output logic [7:0]  write_slot,
  output logic [8:0]  occupancy,
  output logic        queue_full,
  output logic        queue_near_full,

  // HEADER QUEUE READ
  output logic [7:0]  read_slot,
  input  logic [19:0] header_data,

  // CREDITS
  input  logic [2:0]  egress_count,
  input  logic        result_push,

  // READ REQUEST
  output logic        read_active,
  output logic [4:0]  read_pos,
  output logic [11:0] read_select,

  // SLOT SIDE INFORMATION
  output logic [9:0]  slot_range,
  output logic [7:0]  slot_k,
  output logic [1:0]  slot_nd_code,
  output logic        slot_pass,
  output logic        slot_last
);

  localparam int PASSES = 4 / LANES;

  logic       slot_free;
  logic       next_pass;
  logic       credit;
  logic       new_detection;
  logic       start;
  logic       release_slot;
  logic [8:0] occupancy_next;
  logic [2:0] in_flight;
  logic       info_gclk;

  // SLOT START
  // A detection takes its result credit when its first pass starts, so a
  // second pass follows the first with no gap. A commit can start a slot in
  // its own cycle because the queue is then empty and the read pointer
  // already names the committing slot.
  assign slot_free     = ~read_active | (read_pos == 5'd31);
  assign next_pass     = read_active & ~slot_last;
  assign credit        = ({1'b0, egress_count} + {1'b0, in_flight}) < 4'd4;
  assign new_detection = ((occupancy != 9'd0) | commit) & credit;
  assign start         = slot_free & (next_pass | new_detection);
  assign release_slot  = read_active & slot_last & (read_pos == 5'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_pos    <= 5'd0;
      read_select <= 12'd0;
      slot_pass   <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
      read_pos    <= 5'd0;
      read_select <= 12'd1;
      slot_pass   <= next_pass;
    end else if (slot_free) begin
      read_active <= 1'b0;
      read_pos    <= 5'd0;
      read_select <= 12'd0;
    end else begin
      read_pos    <= read_pos + 5'd1;
      read_select <= {read_select[10:0], 1'b0};
    end
  end

  assign slot_last = (PASSES == 1) | slot_pass;

  // SLOT HEADER
  vdu_clock_gate u_info_gate (
    .clk    (clk),
    .enable (start & ~next_pass),
    .scan_en(scan_en),
    .gclk   (info_gclk)
  );

  always_ff @(posedge info_gclk) begin
    slot_range   <= header_data[9:0];
    slot_k       <= header_data[17:10];
    slot_nd_code <= header_data[19:18];
  end

  // QUEUE POINTERS
  assign occupancy_next = occupancy + {8'd0, commit} - {8'd0, release_slot};

`ifdef VDU_175
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 8'd0;
      read_slot  <= 8'd0;
      occupancy  <= 9'd0;
    end else begin
      write_slot <= write_slot + {7'd0, commit};
      read_slot  <= read_slot + {7'd0, release_slot};
      occupancy  <= occupancy_next;
    end
  end

  // FLAGS FOR DET_READY
  // det_ready takes registers of its own, loaded like occupancy[8] and the
  // near-full flag, so they can be placed at the ingress's pins.
  logic full_copy;
  logic near_full_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_copy      <= 1'b0;
      near_full_copy <= 1'b0;
    end else begin
      full_copy      <= occupancy_next[8];
      near_full_copy <= (occupancy_next == 9'd255);
    end
  end

  assign queue_full      = full_copy;
  assign queue_near_full = near_full_copy;
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot      <= 8'd0;
      read_slot       <= 8'd0;
      occupancy       <= 9'd0;
      queue_near_full <= 1'b0;
    end else begin
      write_slot      <= write_slot + {7'd0, commit};
      read_slot       <= read_slot + {7'd0, release_slot};
      occupancy       <= occupancy_next;
      queue_near_full <= (occupancy_next == 9'd255);
    end
  end

  assign queue_full = occupancy[8];
`endif

  // RESULTS IN FLIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + {2'd0, start & ~next_pass} - {2'd0, result_push};
    end
  end

endmodule
