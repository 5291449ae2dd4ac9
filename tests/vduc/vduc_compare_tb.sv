`timescale 1ns/1ps

`ifdef VDU_HQ_MACRO
`ifndef VDUC_PORTS_ONLY
`define VDUC_QUEUE_PROBES
`endif
`endif

module vduc_compare_tb;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        det_valid = 1'b0;
  wire         det_ready;
  logic        det_first = 1'b0;
  logic [63:0] det_data = '0;
  wire         res_valid;
  logic        res_ready = 1'b0;
  wire  [63:0] res_data;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [15:0] scan_out;

  vdu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .det_valid (det_valid),
    .det_ready (det_ready),
    .det_first (det_first),
    .det_data  (det_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  localparam logic [15:0] ADDR_VERSION = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG  = 16'h0004;
  localparam logic [15:0] ADDR_EARLY   = 16'h0010;

  // SETTINGS
  string  test_name;
  int     seed = 1;
  real    clk_period = 6.666;
  real    skew;
  longint watchdog_cycles = 200000;
  int     lanes = 4;
  int     passes = 1;
  int     errors = 0;
  longint cycle = 1;                   // the current or next rising edge

  // CYCLE COUNT
  // The count steps at the falling edge, half a cycle away from every reader, so that all blocks
  // and the main process read the same number at a rising edge and in the skew after it.
  always @(negedge clk)
    cycle++;

  function automatic void fail(input string text);
    errors++;
    $display("VDUC FAIL at cycle %0d: %s", cycle, text);
  endfunction

  // SCOREBOARD
  // Each result must carry the range of its own header and a u that is k modulo the N_d of that
  // header, which tells a detection that started with another detection's header.
  typedef struct packed {
    logic [9:0] range;
    logic [7:0] k;
    logic [1:0] nd_code;
  } header_t;

  header_t expected [$];
  logic [1:0] nd_now = 2'd3;
  bit      armed = 0;
  bit      frame_open = 0;
  int      frame_beats = 0;
  header_t frame_header;
  int      model_early = 0;
  longint  commits = 0;
  longint  results = 0;

  function automatic void model_beat(input bit first, input logic [63:0] data);
    if (first) begin
      if (frame_open)
        model_early++;
      frame_open = 1;
      frame_beats = 0;
      frame_header = '{range: data[9:0], k: data[23:16], nd_code: nd_now};
    end else if (frame_open) begin
      frame_beats++;
      if (frame_beats == 6) begin
        frame_open = 0;
        expected.push_back(frame_header);
        commits++;
      end
    end
  endfunction

  function automatic void model_result(input logic [63:0] word);
    header_t h;
    logic [7:0] mask;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result %016h", word));
      return;
    end
    h = expected.pop_front();
    mask = 8'((32 << h.nd_code) - 1);
    if (word[9:0] !== h.range || (word[17:10] & mask) !== (h.k & mask))
      fail($sformatf("result %0d: range %0d u %0d, expected range %0d and u = %0d modulo %0d",
                     results, word[9:0], $signed(word[19:10]), h.range, h.k & mask, 32 << h.nd_code));
    results++;
  endfunction

  always @(posedge clk) begin : monitor
    if (armed && det_valid && det_ready === 1'b1)
      model_beat(det_first, det_data);
    if (armed && res_valid === 1'b1 && res_ready === 1'b1)
      model_result(res_data);
    if (armed && (^{det_ready, res_valid} === 1'bx))
      fail("det_ready or res_valid unknown");
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $error("run %s stopped by the watchdog", test_name);
      $finish;
    end
  end

  // RESULT READY
  int ready_percent = 100;

  // res_ready changes a skew after the edge, as the stream inputs do. Verilator lets a
  // nonblocking write from a resumed task land before an always block samples the edge.
  task automatic drive_ready();
    forever begin
      @(posedge clk);
      #(skew);
      res_ready = (int'($urandom % 100) < ready_percent);
    end
  endtask

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int n;
    @(posedge cfg_clk);
    #2;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    n = 0;
    do begin
      @(posedge cfg_clk);
      if (++n > 400) begin
        fail($sformatf("no cfg_ack for the access to %04h", addr));
        break;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    #2;
    cfg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
      n++;
    end while (cfg_ack !== 1'b0 && n < 800);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  // CONFIG writes come with the stream paused, so every header sees a known N_d.
  task automatic set_nd(input int code);
    logic [31:0] unused;
    reg_access(1'b1, ADDR_CONFIG, 32'(code), unused);
    nd_now = 2'(code);
  endtask

  // STIMULUS
  int gap_percent = 0;

  task automatic send_beat(input bit first, input logic [63:0] data);
    #(skew);
    while (gap_percent > 0 && int'($urandom % 100) < gap_percent) begin
      det_valid = 1'b0;
      @(posedge clk);
      #(skew);
    end
    det_valid = 1'b1;
    det_first = first;
    det_data = data;
    do
      @(posedge clk);
    while (det_ready !== 1'b1);
    #(skew);
    det_valid = 1'b0;
    det_first = 1'($urandom);
    det_data = {$urandom, $urandom};
  endtask

  function automatic logic [63:0] random_header();
    return {$urandom, $urandom};
  endfunction

  task automatic send_channels(input int count);
    for (int b = 0; b < count; b++)
      send_beat(1'b0, {$urandom, $urandom});
  endtask

  task automatic send_detection(input logic [63:0] header);
    send_beat(1'b1, header);
    send_channels(6);
  endtask

  task automatic idle(input int n);
    #(skew);
    det_valid = 1'b0;
    repeat (n) @(posedge clk);
  endtask

  task automatic drain();
    int saved;
    longint start;
    saved = ready_percent;
    ready_percent = 100;
    idle(1);
    start = cycle;
    while (expected.size() != 0 || frame_open) begin
      @(posedge clk);
      if (cycle - start > 2000 + 64 * 300) begin
        fail($sformatf("%0d results missing", expected.size()));
        expected.delete();
        break;
      end
    end
    repeat (40) @(posedge clk);
    ready_percent = saved;
  endtask

  // PROBES
  // The sign-off simulates its mutants on a flattened netlist, where no inner name is left, so it
  // builds this bench with VDUC_PORTS_ONLY. The probes, the queue and lane rules and the DR-21
  // placement check then drop out, and a wait for a slot position becomes a fixed number of
  // cycles. The probe build checks each of those numbers, so a change of the sequencer's timing
  // fails here before it moves the port-only runs.
`ifndef VDUC_PORTS_ONLY
  // The sequencer's pointer, slot position and pass, and the edge after a first-pass start
  function automatic bit slot_at(input int slot, input int pos, input int pass);
    return dut.read_active === 1'b1 && int'(dut.read_slot) == slot && int'(dut.read_pos) == pos &&
           int'(dut.slot_pass) == pass;
  endfunction
`endif

  task automatic wait_slot(input int slot, input int pos, input int pass, input int cycles);
    longint start;
    start = cycle;
`ifdef VDUC_PORTS_ONLY
    if (cycles < 0)
      fail($sformatf("slot %0d position %0d of pass %0d has no fixed wait and needs the probes", slot, pos, pass));
    repeat (cycles) @(posedge clk);
`else
    do begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("slot %0d never reached position %0d of pass %0d", slot, pos, pass));
        return;
      end
    end while (!slot_at(slot, pos, pass));
    if (cycles >= 0 && cycle - start != cycles)
      fail($sformatf("slot %0d reached position %0d of pass %0d after %0d cycles, the port-only build waits %0d",
                     slot, pos, pass, cycle - start, cycles));
`endif
  endtask

`ifndef VDUC_PORTS_ONLY
  // Probes sample before the edge, so a pointer seen new at one edge was moved by the one before.
  longint moved_to [256];
  logic [7:0] slot_seen = '0;

  always @(posedge clk) begin : move_probe
    if (dut.read_slot !== slot_seen)
      moved_to[dut.read_slot] = cycle - 1;
    slot_seen = dut.read_slot;
  end
`endif

  // EVENT COUNTS
  int ready_low = 0;
  int stalled = 0;
  int waited = 0;
  int replaced = 0;
  int head_writes = 0;
  int first_passes = 0;

  always @(posedge clk) begin : event_count
    if (armed && det_ready === 1'b0)
      ready_low++;
    if (armed && res_valid === 1'b1 && res_ready !== 1'b1)
      stalled++;
`ifdef VDUC_QUEUE_PROBES
    waited += int'(dut.u_header_queue.write_waiting === 1'b1);
    replaced += int'(dut.u_header_queue.write_waiting === 1'b1 && dut.u_header_queue.write === 1'b1);
    head_writes += int'(dut.u_header_queue.head_write_now === 1'b1);
    first_passes += int'(dut.u_header_queue.head_take === 1'b1);
`endif
  end

  // HEADER QUEUE RULES
  // The head flag falls only after a pointer move or a header for the head slot, and every macro
  // read follows a pointer move or head slot header of its own by one to three cycles. Ports
  // cannot show either: the macro holds its data across writes, so an extra read or capture gives
  // the same beats.
  int macro_reads = 0;
  int read_causes = 0;
  int reads_uncaused = 0;
  longint first_uncaused = 0;
`ifdef VDUC_QUEUE_PROBES
  localparam int READ_DELAY_MAX = 3;
  logic       flag_seen = 1'b0;
  bit         cause_seen = 0;
  logic [7:0] pointer_seen = '0;
  longint     causes_open [$];

  // A move and a head slot header in the same cycle are two causes, because the move's read is
  // issued while the header waits. Nothing is counted before the bench is armed, because the
  // pointer is unknown until the reset in a four-state simulator.
  always @(posedge clk) begin : queue_rules
    bit moved;
    bit head_header;
    moved = armed && dut.read_slot !== pointer_seen;
    head_header = armed && dut.header_write === 1'b1 && dut.header_slot === dut.read_slot;
    if (armed && flag_seen === 1'b1 && dut.u_header_queue.head_valid !== 1'b1 && !cause_seen)
      fail("head flag fell with no pointer move and no header for the head slot");

    // each read takes the oldest cause still in reach
    while (causes_open.size() != 0 && causes_open[0] < cycle - READ_DELAY_MAX)
      void'(causes_open.pop_front());
    if (armed && dut.u_header_queue.macro_ren === 1'b1) begin
      macro_reads++;
      if (causes_open.size() != 0)
        void'(causes_open.pop_front());
      else if (reads_uncaused++ == 0)
        first_uncaused = cycle;
    end
    if (moved)
      causes_open.push_back(cycle);
    if (head_header)
      causes_open.push_back(cycle);

    read_causes += int'(moved) + int'(head_header);
    flag_seen = dut.u_header_queue.head_valid;
    cause_seen = moved || head_header;
    pointer_seen = dut.read_slot;
  end
`endif

  // LANE RULES
  // Only lane 0's peak_valid and the peak values leave the lanes, so the other lanes' tags are
  // checked here: every lane's peak_valid pulses in the cycle of lane 0's, and every lane's FFT
  // and peak tracker take exactly 32 valid bins for each of those pulses. The valid tags are all
  // low while a lane's clock is stopped, so they are counted on the main clock.
`ifdef VDU_LANES
  localparam int LANE_COUNT = `VDU_LANES;
`else
  localparam int LANE_COUNT = 4;
`endif
  int peak_pulses [LANE_COUNT];
  int fft_bins [LANE_COUNT];
  int tracked_bins [LANE_COUNT];

`ifndef VDUC_PORTS_ONLY
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane_rules
    logic peak_seen = 1'b0;

    always @(posedge clk) begin : lane_rules
      if (armed) begin
        if (dut.g_lane[lane].u_lane.peak_valid !== dut.g_lane[0].u_lane.peak_valid)
          fail($sformatf("lane %0d: peak_valid %b while lane 0's is %b", lane,
                         dut.g_lane[lane].u_lane.peak_valid, dut.g_lane[0].u_lane.peak_valid));
        if (dut.g_lane[lane].u_lane.peak_valid === 1'b1 && peak_seen === 1'b1)
          fail($sformatf("lane %0d: peak_valid high for a second cycle", lane));
        if (dut.g_lane[lane].u_lane.peak_valid === 1'b1)
          peak_pulses[lane]++;
        if (dut.g_lane[lane].u_lane.fft_valid === 1'b1)
          fft_bins[lane]++;
        if (dut.g_lane[lane].u_lane.u_peak_tracker.power_valid === 1'b1)
          tracked_bins[lane]++;
      end
      peak_seen = dut.g_lane[lane].u_lane.peak_valid;
    end
  end
`endif

  // START-UP
  task automatic start_up();
    logic [31:0] version;
    repeat (3) @(posedge cfg_clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b1;
    @(posedge clk);
    armed = 1;
    repeat (4) @(posedge clk);
    reg_read(ADDR_VERSION, version);
    lanes = int'(version[7:0]);
    if (version[31:16] !== 16'h5644 || (lanes != 4 && lanes != 2))
      fail($sformatf("VERSION reads %08h", version));
    passes = 4 / lanes;
    $display("run %s seed %0d: LANES %0d", test_name, seed, lanes);
  endtask

  task automatic finish_run();
    idle(4);
    if (expected.size() != 0)
      fail($sformatf("%0d results never arrived", expected.size()));
    $display("run %s: %0d detections committed, %0d results checked, %0d cycles", test_name, commits,
             results, cycle);
    $display("det_ready low %0d cycles, results held %0d cycles", ready_low, stalled);
`ifndef VDUC_PORTS_ONLY
    $display("lanes: %0d peak pulses and %0d FFT bins in lane 0", peak_pulses[0], fft_bins[0]);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (peak_pulses[lane] != passes * results)
        fail($sformatf("lane %0d: %0d peak pulses for %0d results of %0d passes", lane, peak_pulses[lane],
                       results, passes));
      if (fft_bins[lane] != 32 * peak_pulses[0])
        fail($sformatf("lane %0d: %0d FFT bins for %0d passes, expected 32 a pass", lane, fft_bins[lane],
                       peak_pulses[0]));
      if (tracked_bins[lane] != 32 * peak_pulses[0])
        fail($sformatf("lane %0d: %0d tracked bins for %0d passes, expected 32 a pass", lane,
                       tracked_bins[lane], peak_pulses[0]));
    end
`endif
`ifdef VDUC_QUEUE_PROBES
    $display("header queue: %0d cycles a header waited, %0d replaced a waiting one, %0d head slot writes, %0d first passes checked",
             waited, replaced, head_writes, first_passes);
    $display("header queue: %0d macro reads for %0d pointer moves and head slot headers, %0d reads with no cause",
             macro_reads, read_causes, reads_uncaused);
    if (macro_reads > read_causes)
      fail($sformatf("%0d macro reads, more than the %0d pointer moves and head slot headers", macro_reads,
                     read_causes));
    if (reads_uncaused != 0)
      fail($sformatf("%0d macro reads with no pointer move or head slot header 1 to %0d cycles before, the first at cycle %0d",
                     reads_uncaused, READ_DELAY_MAX, first_uncaused));
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // RUN: RANDOM TRAFFIC AND BACKPRESSURE
  // Phases of random res_ready with detections, early headers, header bursts and stray channel
  // beats, and one phase that fills the queue behind a stalled result port.
  task automatic run_random();
    int kind;
    watchdog_cycles = 150000 * passes;
    set_nd($urandom % 4);
    for (int phase = 0; phase < 12; phase++) begin
      ready_percent = (phase % 4 == 3) ? 100 : 5 + int'($urandom % 90);
      gap_percent = int'($urandom % 4) * 10;
      for (int i = 0; i < 40; i++) begin
        kind = $urandom % 100;
        if (kind < 65)
          send_detection(random_header());
        else if (kind < 75) begin
          send_beat(1'b1, random_header());
          send_channels($urandom % 6);
          send_detection(random_header());
        end else if (kind < 85) begin
          repeat (1 + $urandom % 6)
            send_beat(1'b1, random_header());
          send_channels(6);
        end else if (kind < 88)
          send_channels(1 + $urandom % 3);
        else if (kind < 95) begin
          // into an empty queue, so that headers land in the head slot
          idle(1);
`ifdef VDUC_PORTS_ONLY
          while (expected.size() != 0)
            @(posedge clk);
`else
          while (dut.read_slot !== dut.write_slot)
            @(posedge clk);
`endif
          idle($urandom % 24);
        end else begin
          send_detection(random_header());
          idle($urandom % 4);
          set_nd($urandom % 4);
        end
      end
      if (phase == 5) begin
        // queue full behind a stalled result port, then random release
        ready_percent = 0;
        gap_percent = 0;
        while (commits - results < 256 + 4)
          send_detection(random_header());
        idle(50);
        ready_percent = 30;
      end
    end
    gap_percent = 0;
    drain();
  endtask

  // RUN: DR-21
  // Detection A in slot 5 releases the head to B in slot 6 while header beats arrive in every
  // cycle, each an early header that ends the one before and writes slot 7. Four fillers are held
  // in the egress FIFO so that A and B queue behind the fifth with their own N_d, and the header
  // run starts from A's position in its last pass, so that the release falls inside it. The probes
  // then confirm the order: run start, release, B's first pass, run end.
  localparam int RUN_BEATS = 40;
  localparam int DR21_WAIT_4 = 37;     // from the release of the result port to the run's start
  localparam int DR21_WAIT_2 = 101;
  int run_start = 2;                   // A's slot position where the run starts

  longint run_first = 0;
  longint run_last = 0;
  longint release_cycle = 0;
  longint b_start = 0;
  longint head_read = 0;
  int     run_count = 0;
  bit     in_run = 0;

  always @(posedge clk) begin : dr21_probe
    if (in_run && det_valid && det_first && det_ready === 1'b1) begin
      if (run_count == 0)
        run_first = cycle;
      run_last = cycle;
      run_count++;
    end
`ifndef VDUC_PORTS_ONLY
    if (in_run && release_cycle == 0 && dut.read_slot === 8'd6)
      release_cycle = cycle - 1;
    if (in_run && b_start == 0 && slot_at(6, 0, 0))
      b_start = cycle - 1;
`endif
`ifdef VDUC_QUEUE_PROBES
    if (in_run && release_cycle != 0 && head_read == 0 && dut.u_header_queue.read_issue === 1'b1)
      head_read = cycle;
`endif
  end

  task automatic run_dr21();
    logic [31:0] early;
    int released_at;
    watchdog_cycles = 20000;
    ready_percent = 0;
    set_nd(1);
    for (int slot = 0; slot < 5; slot++)
      send_detection(random_header());
    idle(64 * passes * 5);

    // A and B differ in range, k and N_d
    send_detection({40'h0, 8'd21, 6'd0, 10'd341});
    idle(4);
    set_nd(2);
    send_detection({40'h0, 8'd100, 6'd0, 10'd682});
    idle(2);
`ifndef VDUC_PORTS_ONLY
    if (int'(dut.read_slot) != 4 || int'(dut.write_slot) != 7)
      fail($sformatf("pointers %0d and %0d before the run, expected 4 and 7", dut.read_slot, dut.write_slot));
`endif

    ready_percent = 100;
    void'($value$plusargs("run_start=%d", run_start));
    wait_slot(5, run_start, passes - 1, run_start != 2 ? -1 : lanes == 4 ? DR21_WAIT_4 : DR21_WAIT_2);
    in_run = 1;
    for (int i = 0; i < RUN_BEATS; i++)
      send_beat(1'b1, random_header());
    send_channels(6);
    in_run = 0;
    drain();

`ifndef VDUC_PORTS_ONLY
    released_at = 0;
    if (release_cycle > 0)
      released_at = int'(release_cycle - run_first) + 1;
    $display("DR21 lanes %0d: header beats at edges %0d to %0d (%0d), pointer moved to slot 6 at edge %0d (beat %0d), B's first pass started at edge %0d",
             lanes, run_first, run_last, run_count, release_cycle, released_at, b_start);
`ifdef VDUC_QUEUE_PROBES
    $display("DR21 lanes %0d: head read at edge %0d", lanes, head_read);
`endif
    if (!(run_first < release_cycle && release_cycle < b_start && b_start <= run_last))
      fail("the release and B's first pass do not both fall inside the header run");
`endif
    if (run_count != RUN_BEATS || run_last - run_first != RUN_BEATS - 1)
      fail("the header beats were not taken in consecutive cycles");

    reg_read(ADDR_EARLY, early);
    if (early !== 32'(model_early) || model_early != RUN_BEATS - 1)
      fail($sformatf("EARLY_HEADERS %0d, model %0d, expected %0d", early, model_early, RUN_BEATS - 1));
  endtask

  // RUN: HEAD SLOT WRITES
  // Headers written to the slot under the pointer: bursts into an empty queue, and a detection
  // whose header meets the release of the slot before it at offsets around slot cycle 11. The
  // header beat goes in slot cycle 11 + offset of the last pass, so that at offset 0 the edge that
  // takes it also moves the pointer.
  localparam int HEAD_WAIT_4 = 2;      // from the detection's last beat to the end of slot cycle 0
  localparam int HEAD_WAIT_2 = 34;
  longint distance_min = 0;
  longint distance_max = -1000;

  task automatic run_head();
    watchdog_cycles = 60000;
    ready_percent = 100;
    for (int count = 1; count <= 6; count++)
      for (int gap = 0; gap <= 2; gap++) begin
        set_nd((count + gap) % 4);
        for (int h = 0; h < count; h++) begin
          send_beat(1'b1, random_header());
          idle(gap);
        end
        gap_percent = gap * 20;
        send_channels(6);
        gap_percent = 0;
        drain();
      end

    for (int offset = -8; offset <= 8; offset++)
      for (int headers = 1; headers <= 2; headers++) begin
        int slot;
        longint header_cycle;
        longint distance;
`ifndef VDUC_PORTS_ONLY
        slot = int'(dut.write_slot);
`endif
        send_detection(random_header());
        wait_slot(slot, 0, passes - 1, lanes == 4 ? HEAD_WAIT_4 : HEAD_WAIT_2);
        repeat (10 + offset) @(posedge clk);
        send_beat(1'b1, random_header());
        header_cycle = cycle;
        if (headers == 2)
          send_beat(1'b1, random_header());
        send_channels(6);
        drain();
`ifndef VDUC_PORTS_ONLY
        distance = header_cycle - moved_to[(slot + 1) % 256];
        if (offset == -8 && headers == 1)
          distance_min = distance;
        if (distance < distance_min)
          distance_min = distance;
        if (distance > distance_max)
          distance_max = distance;
`endif
      end
`ifndef VDUC_PORTS_ONLY
    $display("head writes at %0d to %0d cycles from the pointer move", distance_min, distance_max);
`endif
  endtask

  // MAIN
  // Every random draw comes from this process or from the ones it starts, so that the seed reaches
  // them all. Verilator ignores srandom on a process, so the thread's generator is seeded too.
  initial begin
    process main_process;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    main_process = process::self();
    main_process.srandom(seed);
    void'($urandom(seed));
    skew = 0.1 * clk_period;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(1.3);
        forever #(10.03) cfg_clk = ~cfg_clk;
      end
      drive_ready();
    join_none
    start_up();
    @(posedge clk);
    case (test_name)
      "random": run_random();
      "dr21":   run_dr21();
      "head":   run_head();
      default:  fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
