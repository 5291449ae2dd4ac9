`timescale 1ns/1ps

module vdu_tb;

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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // REGISTER MAP
  localparam logic [15:0] ADDR_VERSION  = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG   = 16'h0004;
  localparam logic [15:0] ADDR_STATUS   = 16'h0008;
  localparam logic [15:0] ADDR_DROPPED  = 16'h000C;
  localparam logic [15:0] ADDR_EARLY    = 16'h0010;
  localparam logic [15:0] ADDR_BLANK    = 16'h0014;   // CHANNEL_BLANK, ECO revision only
  localparam logic [15:0] ADDR_RESERVED = 16'h0018;   // reserved in both revisions

  localparam int CFG_TIMEOUT  = 400;    // cfg_clk cycles per handshake phase
  localparam int QUEUE_DEPTH  = 256;
  localparam int EGRESS_DEPTH = 4;

  // SETTINGS
  string    test_name;
  int       seed = 1;
  real      clk_period = 6.666;
  // Slightly off 20 ns, so the phase between the clocks sweeps during a run.
  real      cfg_period = 20.06;
  real      cfg_phase;
  longint   watchdog_cycles = 400000;

  int       lanes = 4;
  int       cycles_per_det = 32;
  int       latency_limit = 93;
  int       passes = 1;
  logic [7:0]  revision = 8'h01;        // from VERSION at start-up
  logic [31:0] version_word;

  int       errors = 0;

  // CLOCKS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    cfg_phase = 1.0 + ($urandom % 1000) * 0.017;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(cfg_phase);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  // ERROR REPORTING
  function automatic void fail(input string msg);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, msg);
    $error("%s", msg);
  endfunction

  // GOLDEN MODEL
  int sine_table [0:256];

  function automatic void build_sine_table();
    for (int j = 0; j <= 256; j++)
      sine_table[j] = $rtoi($floor(16384.0 * $sin(2.0 * 3.141592653589793 * j / 1024.0) + 0.5));
  endfunction

  function automatic void phase_to_cs(input int p, output longint c, output longint s);
    int q;
    int i;
    q = (p >> 8) & 3;
    i = p & 255;
    case (q)
      0: begin c = sine_table[256 - i];  s = sine_table[i];        end
      1: begin c = -sine_table[i];       s = sine_table[256 - i];  end
      2: begin c = -sine_table[256 - i]; s = -sine_table[i];       end
      default: begin c = sine_table[i];  s = -sine_table[256 - i]; end
    endcase
  endfunction

  function automatic void rotate(inout longint re, inout longint im, input int p);
    longint c;
    longint s;
    longint new_re;
    longint new_im;
    phase_to_cs(p & 1023, c, s);
    new_re = (re * c + im * s + 8192) >>> 14;
    new_im = (im * c - re * s + 8192) >>> 14;
    re = new_re;
    im = new_im;
  endfunction

  function automatic int bitrev5(input int p);
    return {p[0], p[1], p[2], p[3], p[4]};
  endfunction

  function automatic int bit_length(input longint unsigned v);
    int n;
    n = 0;
    while (v != 0) begin
      n++;
      v = v >> 1;
    end
    return n;
  endfunction

  // one fold: rotator, FFT, power, peak
  function automatic void fold_peak(input logic [383:0] chans, input int step,
                                    output longint unsigned peak, output int bin);
    longint yr [32];
    longint yi [32];
    longint unsigned power [32];
    for (int c = 0; c < 32; c++) begin
      yr[c] = 0;
      yi[c] = 0;
    end
    for (int c = 0; c < 12; c++) begin
      logic [31:0] word;
      word = chans[32 * c +: 32];
      yr[c] = longint'($signed(word[15:0]));
      yi[c] = longint'($signed(word[31:16]));
      rotate(yr[c], yi[c], ((c / 3) * step) & 1023);
    end

    for (int stage = 1; stage <= 5; stage++) begin
      int half;
      half = 16 >> (stage - 1);
      for (int base = 0; base < 32; base += 2 * half) begin
        for (int n = 0; n < half; n++) begin
          longint ar, ai, br, bi, dr, di;
          ar = yr[base + n];
          ai = yi[base + n];
          br = yr[base + n + half];
          bi = yi[base + n + half];
          yr[base + n] = ar + br;
          yi[base + n] = ai + bi;
          dr = ar - br;
          di = ai - bi;
          rotate(dr, di, n * (512 / half));
          yr[base + n + half] = dr;
          yi[base + n + half] = di;
        end
      end
    end

    for (int p = 0; p < 32; p++)
      power[bitrev5(p)] = longint'(yr[p] * yr[p] + yi[p] * yi[p]);
    peak = power[0];
    bin = 0;
    for (int b = 1; b < 32; b++) begin
      if (power[b] > peak) begin
        peak = power[b];
        bin = b;
      end
    end
  endfunction

  function automatic logic [63:0] golden(input logic [63:0] header, input logic [383:0] chans,
                                         input logic [1:0] nd_code);
    int nd;
    int k;
    longint unsigned peaks [4];
    int peak_bins [4];
    int best;
    longint unsigned second;
    longint unsigned margin;
    int u_raw;
    int u;
    int exponent;
    logic [63:0] word;
    nd = 32 << nd_code;
    k = int'(header[23:16]) & (nd - 1);
    for (int m = 0; m < 4; m++) begin
      u_raw = k + m * nd;
      fold_peak(chans, (u_raw << (3 - nd_code)) & 1023, peaks[m], peak_bins[m]);
    end

    best = 0;
    for (int m = 1; m < 4; m++)
      if (peaks[m] > peaks[best])
        best = m;
    second = 0;
    for (int m = 0; m < 4; m++)
      if (m != best && peaks[m] > second)
        second = peaks[m];
    margin = peaks[best] - second;

    u_raw = k + best * nd;
    u = (u_raw < 2 * nd) ? u_raw : u_raw - 4 * nd;
    exponent = bit_length(peaks[best]) - 17;
    if (exponent < 0)
      exponent = 0;

    word = '0;
    word[9:0]   = header[9:0];
    word[19:10] = u[9:0];
    word[24:20] = peak_bins[best][4:0];
    word[41:25] = 17'(peaks[best] >> exponent);
    word[58:42] = 17'(margin >> exponent);
    word[63:59] = exponent[4:0];
    return word;
  endfunction

  // I and Q of every channel whose bit is set are zeroed ahead of the rotators
  function automatic logic [383:0] blank_channels(input logic [383:0] chans, input logic [11:0] mask);
    for (int c = 0; c < 12; c++)
      if (mask[c])
        chans[32 * c +: 32] = '0;
    return chans;
  endfunction

  function automatic logic [63:0] golden_blank(input logic [63:0] header, input logic [383:0] chans,
                                               input logic [1:0] nd_code, input logic [11:0] mask);
    return golden(header, blank_channels(chans, mask), nd_code);
  endfunction

  // per-fold peaks, printed with a mismatch
  function automatic string fold_report(input logic [63:0] header, input logic [383:0] chans,
                                        input logic [1:0] nd_code);
    string text;
    int nd;
    int k;
    longint unsigned peak;
    int bin;
    nd = 32 << nd_code;
    k = int'(header[23:16]) & (nd - 1);
    text = $sformatf("N_d %0d k %0d:", nd, k);
    for (int m = 0; m < 4; m++) begin
      fold_peak(chans, ((k + m * nd) << (3 - nd_code)) & 1023, peak, bin);
      text = {text, $sformatf(" fold %0d peak %0d bin %0d;", m, peak, bin)};
    end
    return text;
  endfunction

  function automatic string describe(input logic [63:0] w);
    return $sformatf("range %0d u %0d bin %0d PM %0d MM %0d E %0d (%016h)",
                     w[9:0], $signed(w[19:10]), w[24:20], w[41:25], w[58:42], w[63:59], w);
  endfunction

  // SCOREBOARD AND FRAMING MODEL
  typedef struct packed {
    logic [63:0] header;
    logic [383:0] chans;
    logic [1:0] nd_code;
    logic [11:0] blank;
    logic [63:0] word;
    logic alt_valid;                    // the run accepts either of two masks
    logic [63:0] alt_word;
    logic [63:0] t_header;
    logic [63:0] t_last;
  } expect_t;

  expect_t     expected [$];
  longint      cycle = 0;
  logic [1:0]  nd_now = 2'd3;           // CONFIG.ND_CODE as the main domain holds it
  logic [11:0] blank_now = '0;          // CHANNEL_BLANK for detections committed from here on

  bit          frame_open = 0;
  int          frame_beats = 0;
  logic [63:0] frame_header;
  logic [1:0]  frame_nd;
  longint      frame_t_header;
  logic [383:0] frame_chans;

  int          model_dropped = 0;
  int          model_early = 0;
  longint      commits = 0;             // since the last main reset
  longint      results = 0;             // since the last main reset
  longint      total_results = 0;
  longint      total_commits = 0;
  longint      det_beats = 0;

  // result timing
  longint      result_times [$];
  longint      last_release = 0;        // estimated release of the newest delivered detection
  longint      release_offset = 0;      // result edge minus release edge, 0 unless calibrated
  longint      last_ready_low = 0;
  int          latency_max = -1;
  int          latency_count = 0;
  int          last_latency = 0;
  bit          last_empty = 0;

  // release calibration from det_ready at a full queue
  bit          calibrate = 0;
  longint      rise_edge [longint];
  longint      release_samples [$];

  // main reset tracking
  int          rst_low_edges = 0;
  int          rst_high_edges = 0;
  bit          rst_seen = 0;
  int          rst_out_count = 0;       // resets that reached the third edge after rst_n fell
  longint      rst_out_cycle = 0;       // cycle of that third edge

  bit          armed = 0;               // outputs are judged from here on
  bit          prev_ready = 0;
  bit          result_held = 0;         // res_valid was high without a transfer at the last edge
  logic [63:0] held_data;
  int          ready_low_run = 0;
  realtime     last_clk_edge = 0;

  function automatic void saturating_inc(inout int counter);
    if (counter < 16'hFFFF)
      counter++;
  endfunction

  function automatic void model_beat(input bit first, input logic [63:0] data);
    det_beats++;
    if (first) begin
      if (frame_open)
        saturating_inc(model_early);
      frame_open = 1;
      frame_beats = 0;
      frame_header = data;
      frame_nd = nd_now;
      frame_t_header = cycle;
    end else if (!frame_open) begin
      saturating_inc(model_dropped);
    end else begin
      frame_chans[64 * frame_beats +: 64] = data;
      frame_beats++;
      if (frame_beats == 6) begin
        expect_t e;
        frame_open = 0;
        e.word = golden_blank(frame_header, frame_chans, frame_nd, blank_now);
        e.header = frame_header;
        e.chans = frame_chans;
        e.nd_code = frame_nd;
        e.blank = blank_now;
        e.alt_valid = 0;
        e.alt_word = '0;
        e.t_header = frame_t_header;
        e.t_last = cycle;
        expected.push_back(e);
        commits++;
        total_commits++;
      end
    end
  endfunction

  function automatic void model_result(input logic [63:0] word);
    expect_t e;
    longint latency;
    bit empty;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result %s", describe(word)));
      return;
    end
    e = expected.pop_front();
    if (word !== e.word && !(e.alt_valid && word === e.alt_word)) begin
      if (e.blank != 0 || e.alt_valid)
        $display("  blank mask %03h%s", e.blank, e.alt_valid ? $sformatf(", or %s", describe(e.alt_word)) : "");
      $display("  detection: header %016h channels %096h, %s", e.header, e.chans,
               fold_report(e.header, blank_channels(e.chans, e.blank), e.nd_code));
      fail($sformatf("result %0d mismatch: got %s, expected %s", total_results, describe(word), describe(e.word)));
    end

    latency = cycle - longint'(e.t_last);
    empty = longint'(e.t_header) > last_release;
    last_latency = int'(latency);
    last_empty = empty;
    if (empty && last_ready_low < longint'(e.t_last)) begin
      latency_count++;
      if (latency > latency_max)
        latency_max = int'(latency);
      if (latency > latency_limit)
        fail($sformatf("latency %0d over the limit %0d (header at cycle %0d, last beat at %0d)",
                       latency, latency_limit, e.t_header, e.t_last));
    end
    last_release = cycle - release_offset;

    if (calibrate && rise_edge.exists(results))
      release_samples.push_back(cycle - rise_edge[results]);
    results++;
    total_results++;
    result_times.push_back(cycle);
  endfunction

  function automatic void model_main_reset();
    expected.delete();
    frame_open = 0;
    frame_beats = 0;
    model_dropped = 0;
    model_early = 0;
    commits = 0;
    results = 0;
    nd_now = 2'd3;
    blank_now = '0;
    last_release = cycle;
    rise_edge.delete();
  endfunction

  // New mask for the expected detections from position first on; returns how many results it changed.
  function automatic int remask(input int first, input logic [11:0] mask);
    expect_t e;
    logic [63:0] word;
    int changed;
    changed = 0;
    for (int i = first; i < expected.size(); i++) begin
      e = expected[i];
      word = golden_blank(e.header, e.chans, e.nd_code, mask);
      if (word !== e.word)
        changed++;
      e.blank = mask;
      e.word = word;
      e.alt_valid = 0;
      expected[i] = e;
    end
    return changed;
  endfunction

  always @(posedge clk) begin : main_monitor
    cycle = cycle + 1;
    last_clk_edge = $realtime;

    if (rst_n === 1'b0) begin
      rst_low_edges++;
      rst_high_edges = 0;
      rst_seen = 1;
    end else begin
      if (rst_low_edges != 0)
        rst_high_edges = 0;
      rst_low_edges = 0;
      if (rst_high_edges < 1000000)
        rst_high_edges++;
    end
    if (rst_low_edges == 3) begin
      rst_out_count++;
      rst_out_cycle = cycle;
    end

    // outputs blocked from the second edge after rst_n falls until two edges after it rises
    if ((rst_n === 1'b0 && rst_low_edges >= 3) || (rst_n === 1'b1 && rst_seen && rst_high_edges <= 2)) begin
      if (det_ready !== 1'b0)
        fail($sformatf("det_ready is %b while rst_n blocks the port", det_ready));
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid is %b while rst_n blocks the port", res_valid));
    end else if (armed) begin
      if ($isunknown(det_ready))
        fail("det_ready unknown");
      if ($isunknown(res_valid))
        fail("res_valid unknown");
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data unknown while res_valid");
    end

    if (armed && res_ready !== 1'b1)
      last_ready_low = cycle;

    // a result once offered stays until taken
    if (armed && result_held && rst_low_edges == 0) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell before its result was taken");
      else if (res_data !== held_data)
        fail($sformatf("res_data changed from %016h to %016h before it was taken", held_data, res_data));
    end
    result_held = (res_valid === 1'b1 && res_ready !== 1'b1 && rst_n === 1'b1);
    held_data = res_data;

    // transfers at this edge
    if (armed && det_valid && det_ready === 1'b1)
      model_beat(det_first, det_data);
    if (armed && res_ready && res_valid === 1'b1)
      model_result(res_data);

    // queue full calibration: det_ready rises when the oldest detection is released
    if (armed && calibrate && !prev_ready && det_ready === 1'b1 && commits >= QUEUE_DEPTH)
      rise_edge[commits - QUEUE_DEPTH] = cycle - 1;
    prev_ready = (det_ready === 1'b1);
    if (det_ready === 1'b1)
      ready_low_run = 0;
    else
      ready_low_run++;

    if (rst_low_edges == 2)
      model_main_reset();

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // port outputs change only after clock edges
  always @(det_ready or res_valid) begin
    if (armed && $realtime != last_clk_edge)
      fail($sformatf("det_ready or res_valid changed between clk edges (det_ready %b res_valid %b)",
                     det_ready, res_valid));
  end

  // REGISTER PORT MONITOR
  bit          cfg_abort = 0;
  bit          cfg_op_write = 0;
  realtime     cfg_req_time = 0;
  realtime     last_cfg_edge = 0;
  int          cfg_low_edges = 0;
  int          cfg_high_edges = 0;
  bit          cfg_rst_seen = 0;
  bit          prev_ack = 0;
  bit          prev_req = 0;
  logic [31:0] prev_rdata = '0;

  always @(posedge cfg_clk) begin : cfg_monitor
    last_cfg_edge = $realtime;
    if (cfg_rst_n === 1'b0) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      cfg_rst_seen = 1;
    end else begin
      if (cfg_low_edges != 0)
        cfg_high_edges = 0;
      cfg_low_edges = 0;
      if (cfg_high_edges < 1000000)
        cfg_high_edges++;
    end

    if ((cfg_rst_n === 1'b0 && cfg_low_edges >= 3) || (cfg_rst_n === 1'b1 && cfg_rst_seen && cfg_high_edges <= 2)) begin
      if (cfg_ack !== 1'b0)
        fail($sformatf("cfg_ack is %b while cfg_rst_n blocks the port", cfg_ack));
    end else if (armed) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      // the edge after cfg_rst_n falls may still pass an acknowledge of the abandoned request
      if (cfg_ack === 1'b1 && !prev_ack && !prev_req && cfg_rst_n === 1'b1)
        fail("cfg_ack rose without a request");
      if (cfg_ack === 1'b1 && cfg_op_write && cfg_rdata !== 32'h0)
        fail($sformatf("cfg_rdata %08h during a write acknowledge", cfg_rdata));
      if (cfg_ack === 1'b1 && prev_ack && cfg_rdata !== prev_rdata)
        fail("cfg_rdata changed while cfg_ack was high");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        fail("cfg_rdata unknown while cfg_ack");
    end
    prev_ack = (cfg_ack === 1'b1);
    prev_req = cfg_req;
    prev_rdata = cfg_rdata;
  end

  always @(cfg_ack) begin
    if (armed && $realtime != last_cfg_edge)
      fail("cfg_ack changed between cfg_clk edges");
  end

  // acknowledge pulses as the requester sees them
  int ack_pulses = 0;
  bit ack_seen = 0;

  always @(posedge cfg_clk) begin
    if (cfg_ack === 1'b1 && !ack_seen)
      ack_pulses++;
    ack_seen = (cfg_ack === 1'b1);
  end

  // REGISTER ACCESS
  int cfg_hold = 0;                    // cfg_clk cycles cfg_req stays high after cfg_ack
  bit cfg_quick = 0;                   // request at once when cfg_ack is already low

  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int n;
    done = 0;
    rdata = 'x;
    n = 0;
    if (!cfg_quick || cfg_ack !== 1'b0)
      @(posedge cfg_clk);
    while (cfg_ack !== 1'b0 && !cfg_abort) begin
      @(posedge cfg_clk);
      if (++n > CFG_TIMEOUT) begin
        fail($sformatf("cfg_ack stuck high before a request to %04h", addr));
        return;
      end
    end
    if (cfg_abort)
      return;
    #(0.1 * cfg_period);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_op_write = write;
    cfg_req_time = $realtime;
    n = 0;
    do begin
      @(posedge cfg_clk);
      if (++n > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for %s of %04h", write ? "write" : "read", addr));
        return;
      end
    end while (cfg_ack !== 1'b1 && !cfg_abort);
    if (cfg_abort)
      return;
    rdata = cfg_rdata;
    // cfg_ack must stay high while the requester keeps cfg_req high
    for (int i = 0; i < cfg_hold && !cfg_abort; i++) begin
      @(posedge cfg_clk);
      if (cfg_ack !== 1'b1 && !cfg_abort && cfg_rst_n === 1'b1) begin
        fail($sformatf("cfg_ack fell while cfg_req was held high (%s of %04h)", write ? "write" : "read", addr));
        break;
      end
    end
    if (cfg_abort)
      return;
    #(0.1 * cfg_period);
    cfg_req = 1'b0;
    n = 0;
    do begin
      @(posedge cfg_clk);
      if (++n > CFG_TIMEOUT) begin
        fail($sformatf("cfg_ack did not fall after %s of %04h", write ? "write" : "read", addr));
        return;
      end
    end while (cfg_ack !== 1'b0 && !cfg_abort);
    done = !cfg_abort;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit done;
    cfg_access(1'b0, addr, $urandom, data, done);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    cfg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: read %08h at %04h, expected %08h", what, data, addr, value));
  endtask

  // CONFIG writes happen with the detection stream paused, so every header sees a known N_d
  task automatic set_nd(input int code);
    reg_write(ADDR_CONFIG, 32'(code));
    nd_now = 2'(code);
  endtask

  // CHANNEL_BLANK writes with the queue empty, so every later detection takes the new mask. The upper
  // bits carry noise, which the field must ignore.
  task automatic set_blank(input logic [11:0] mask);
    reg_write(ADDR_BLANK, {20'($urandom), mask});
    blank_now = mask;
  endtask

  task automatic check_blank(input string what);
    reg_expect(ADDR_BLANK, {20'h0, blank_now}, {what, ": CHANNEL_BLANK"});
  endtask

  task automatic check_counters(input string what);
    repeat (8) @(posedge clk);
    reg_expect(ADDR_DROPPED, 32'(model_dropped), {what, ": DROPPED_BEATS"});
    reg_expect(ADDR_EARLY, 32'(model_early), {what, ": EARLY_HEADERS"});
  endtask

  // STIMULUS
  int gap_percent = 0;                 // chance of an idle cycle before a beat
  real drive_skew = 0.6;

  function automatic logic [15:0] clamp16(input real v);
    longint r;
    r = $rtoi(v >= 0.0 ? v + 0.5 : v - 0.5);
    if (r > 32767)
      r = 32767;
    if (r < -32768)
      r = -32768;
    return 16'(r);
  endfunction

  function automatic logic [63:0] random_header();
    logic [63:0] h;
    h = {$urandom, $urandom};
    h[9:0] = 10'($urandom);
    h[23:16] = 8'($urandom);
    return h;
  endfunction

  // tone: one target at fold m0 and angle f, with noise; else random or a corner pattern
  function automatic logic [383:0] random_channels(input logic [63:0] header, input int nd_code);
    logic [383:0] ch;
    int kind;
    int nd;
    int m0;
    real amp;
    real f;
    real u;
    real noise;
    nd = 32 << nd_code;
    kind = $urandom % 100;
    ch = '0;
    if (kind < 60) begin
      m0 = $urandom % 4;
      u = real'((int'(header[23:16]) & (nd - 1)) + m0 * nd);
      amp = 50.0 + ($urandom % 23000);
      f = ($urandom % 3200) / 100.0;
      noise = ($urandom % 4 == 0) ? amp * 0.3 : 8.0;
      for (int c = 0; c < 12; c++) begin
        real phase;
        real re;
        real im;
        int jitter_re;
        int jitter_im;
        phase = 2.0 * 3.141592653589793 * ((c / 3) * u / (4.0 * nd) + c * f / 32.0);
        jitter_re = int'($urandom % 2001) - 1000;
        jitter_im = int'($urandom % 2001) - 1000;
        re = amp * $cos(phase) + noise * jitter_re / 1000.0;
        im = amp * $sin(phase) + noise * jitter_im / 1000.0;
        ch[32 * c +: 32] = {clamp16(im), clamp16(re)};
      end
    end else if (kind < 85) begin
      for (int c = 0; c < 12; c++)
        ch[32 * c +: 32] = $urandom;
    end else begin
      case ($urandom % 7)
        0: ch = '0;
        1: ch[31:0] = {16'($urandom), 16'($urandom)};
        2: for (int c = 0; c < 12; c++) ch[32 * c +: 32] = 32'h8000_8000;
        3: for (int c = 0; c < 12; c++) ch[32 * c +: 32] = 32'h7FFF_7FFF;
        4: for (int c = 0; c < 12; c++) ch[32 * c +: 32] = (c % 2) ? 32'h8000_7FFF : 32'h7FFF_8000;
        5: ch[32 * ($urandom % 12) +: 32] = 32'h8000_8000;
        default: for (int c = 0; c < 12; c++) ch[32 * c +: 32] = {16'(c * 1000 - 6000), 16'(6000 - c * 1000)};
      endcase
    end
    return ch;
  endfunction

  // Inputs change a short skew after the edge, so the design samples them cleanly. A beat ends just
  // after its accepting edge, with det_valid low.
  task automatic send_beat(input bit first, input logic [63:0] data);
    #(drive_skew);
    while (gap_percent > 0 && int'($urandom % 100) < gap_percent) begin
      det_valid = 1'b0;
      det_first = 1'($urandom);
      det_data = {$urandom, $urandom};
      @(posedge clk);
      #(drive_skew);
    end
    det_valid = 1'b1;
    det_first = first;
    det_data = data;
    do
      @(posedge clk);
    while (det_ready !== 1'b1);
    #(drive_skew);
    det_valid = 1'b0;
    det_first = 1'($urandom);
    det_data = {$urandom, $urandom};
  endtask

  task automatic send_detection(input logic [63:0] header, input logic [383:0] chans);
    send_beat(1'b1, header);
    for (int b = 0; b < 6; b++)
      send_beat(1'b0, chans[64 * b +: 64]);
  endtask

  task automatic send_random_detection();
    logic [63:0] header;
    header = random_header();
    send_detection(header, random_channels(header, nd_now));
  endtask

  task automatic idle(input int n);
    #(drive_skew);
    det_valid = 1'b0;
    repeat (n) @(posedge clk);
  endtask

  // result ready patterns
  int ready_mode = 0;                  // 0 high, 1 low, 2 random
  int ready_percent = 100;

  always @(posedge clk) begin
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= 1'b0;
      default: res_ready <= (int'($urandom % 100) < ready_percent);
    endcase
  end

  task automatic wait_results(input longint limit);
    longint start;
    start = cycle;
    while (expected.size() != 0 || frame_open) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d results missing after %0d cycles", expected.size(), limit));
        expected.delete();
        return;
      end
    end
  endtask

  // every expected result out, then nothing more
  task automatic drain();
    int saved_mode;
    saved_mode = ready_mode;
    if (ready_mode == 1)
      ready_mode = 0;
    wait_results(longint'(expected.size() + 8) * cycles_per_det * 3 + 400);
    repeat (200) @(posedge clk);
    ready_mode = saved_mode;
  endtask

  // RESETS
  task automatic main_reset_pulse(input real delay_ns);
    #(delay_ns);
    rst_n = 1'b0;
    #(4.0 * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input real delay_ns);
    #(delay_ns);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_abort = 1;
    #(4.0 * cfg_period);
    cfg_rst_n = 1'b1;
  endtask

  task automatic start_up();
    logic [31:0] version;
    build_sine_table();

    // Both resets start high and fall after a few cycles. A two-state simulator starts every flop
    // at 0, and an asynchronous reset that never falls would leave gated registers unreset.
    repeat (3) @(posedge cfg_clk);
    #(0.3 * cfg_period);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #(0.4 * cfg_period);
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b1;
    @(posedge clk);
    armed = 1;
    repeat (4) @(posedge clk);

    // Anything but revision 0x02 counts as the base, so CHANNEL_BLANK is never written on a
    // unit that has not shown it.
    reg_read(ADDR_VERSION, version);
    if (version[31:16] !== 16'h5644 || (version[15:8] !== 8'h01 && version[15:8] !== 8'h02))
      fail($sformatf("VERSION reads %08h", version));
    if (version[15:8] === 8'h02)
      revision = 8'h02;
    if (version[7:0] == 8'd4 || version[7:0] == 8'd2)
      lanes = int'(version[7:0]);
    else
      fail($sformatf("VERSION gives LANES = %0d", version[7:0]));
    version_word = {16'h5644, revision, 8'(lanes)};
    drive_skew = 0.1 * clk_period;
    passes = 4 / lanes;
    cycles_per_det = 128 / lanes;
    latency_limit = 93 + 32 * (passes - 1);
    $display("run %s seed %0d: LANES %0d, revision %0d, clk %0.3f ns, cfg_clk %0.3f ns", test_name, seed,
             lanes, revision, clk_period, cfg_period);
  endtask

  task automatic finish_run();
    #(drive_skew);
    det_valid = 1'b0;
    repeat (4) @(posedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d results never arrived", expected.size()));
    if (latency_count > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("run %s: %0d detections committed, %0d results checked, %0d beats, %0d cycles",
             test_name, total_commits, total_results, det_beats, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int count;
    int first;
    real per_det;
    watchdog_cycles = 60000;
    count = 300;
    set_nd($urandom % 4);
    ready_mode = 0;
    gap_percent = 10;
    for (int i = 0; i < count; i++)
      send_random_detection();
    gap_percent = 0;
    drain();
    first = 20;
    if (result_times.size() != count) begin
      fail($sformatf("workload gave %0d results for %0d detections", result_times.size(), count));
    end else begin
      per_det = real'(result_times[count - 1] - result_times[first]) / real'(count - 1 - first);
      $display("FIGURE cycles_per_detection %0.2f", per_det);
      if (per_det > real'(cycles_per_det))
        fail($sformatf("%0.2f cycles per detection, limit %0d", per_det, cycles_per_det));
    end
  endtask

  // RUN: LATENCY
  task automatic single_detection();
    send_random_detection();
    wait_results(600);
    idle(8);
  endtask

  task automatic run_latency();
    int sweep;
    int worst;
    int worst_offset;
    longint samples_min;
    longint samples_max;
    watchdog_cycles = 120000;
    ready_mode = 0;

    // single detections into an empty queue
    for (int i = 0; i < 8; i++) begin
      set_nd(i % 4);
      gap_percent = (i % 2) ? 30 : 0;
      single_detection();
    end
    gap_percent = 0;

    // release point from det_ready while the queue is full
    calibrate = 1;
    while (release_samples.size() < 6)
      send_random_detection();
    calibrate = 0;
    samples_min = release_samples[0];
    samples_max = release_samples[0];
    foreach (release_samples[i]) begin
      if (release_samples[i] < samples_min) samples_min = release_samples[i];
      if (release_samples[i] > samples_max) samples_max = release_samples[i];
    end
    $display("release to result: %0d to %0d cycles over %0d samples", samples_min, samples_max,
             release_samples.size());
    if (samples_max - samples_min > 1)
      fail("release to result distance is not fixed");

    // flush the full queue
    idle(2);
    main_reset_pulse(0.37 * clk_period);
    repeat (6) @(posedge clk);
    release_offset = samples_min;

    // header of B in every cycle after the last beat of A
    sweep = 40 + 32 * (passes - 1);
    worst = -1;
    worst_offset = 0;
    for (int offset = 0; offset <= sweep; offset++) begin
      send_random_detection();
      idle(offset);
      send_random_detection();
      wait_results(800);
      if (last_empty && last_latency > worst) begin
        worst = last_latency;
        worst_offset = offset;
      end
      idle(4);
    end
    if (worst < 0)
      fail("no header of the offset sweep met an empty queue");
    else
      $display("offset sweep: largest empty-queue latency %0d at offset %0d", worst, worst_offset);
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    logic [31:0] status;
    watchdog_cycles = 90000 * passes;
    ready_mode = 1;
    fork
      begin
        for (int i = 0; i < QUEUE_DEPTH + EGRESS_DEPTH + 20; i++)
          send_random_detection();
      end
      begin
        wait (commits >= QUEUE_DEPTH);
        wait (ready_low_run > 400);
        if (commits != QUEUE_DEPTH + EGRESS_DEPTH)
          fail($sformatf("det_ready held low after %0d committed detections, expected %0d",
                         commits, QUEUE_DEPTH + EGRESS_DEPTH));
        reg_read(ADDR_STATUS, status);
        if (status[8:0] !== 9'(QUEUE_DEPTH) || status[18:16] !== 3'(EGRESS_DEPTH))
          fail($sformatf("STATUS %08h with a full queue", status));
        repeat (100) @(posedge clk);
        if (total_results != 0)
          fail("results taken while res_ready was low");
        ready_mode = 2;
        ready_percent = 70;
      end
    join
    drain();
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after draining");

    // random ready patterns
    gap_percent = 20;
    for (int phase = 0; phase < 6; phase++) begin
      ready_mode = 2;
      ready_percent = 10 + 16 * phase;
      for (int i = 0; i < 12; i++)
        send_random_detection();
    end
    ready_mode = 1;
    for (int i = 0; i < 12; i++)
      send_random_detection();
    repeat (200) @(posedge clk);
    for (int i = 0; i < 300; i++) begin
      ready_mode = 1;
      repeat ($urandom % 20) @(posedge clk);
      ready_mode = 0;
      @(posedge clk);
    end
    gap_percent = 0;
    ready_mode = 2;
    ready_percent = 50;
    drain();
    ready_mode = 0;
    single_detection();
  endtask

  // RUN: FRAMING
  task automatic run_framing();
    logic [63:0] header;
    logic [383:0] chans;
    watchdog_cycles = 40000;
    ready_mode = 0;

    // beats before the first header
    for (int n = 1; n <= 10; n++)
      send_beat(1'b0, {$urandom, $urandom});
    send_random_detection();
    drain();
    check_counters("beats before the first header");

    // early headers after 0 to 5 channel beats
    for (int n = 0; n <= 5; n++) begin
      header = random_header();
      chans = random_channels(header, nd_now);
      send_beat(1'b1, header);
      for (int b = 0; b < n; b++)
        send_beat(1'b0, chans[64 * b +: 64]);
      send_random_detection();
      drain();
      check_counters($sformatf("early header after %0d beats", n));
    end

    // late headers: extra channel beats after a complete detection
    for (int n = 1; n <= 4; n++) begin
      send_random_detection();
      for (int b = 0; b < n; b++)
        send_beat(1'b0, {$urandom, $urandom});
      send_random_detection();
      drain();
      check_counters($sformatf("%0d extra beats", n));
    end

    // random framing with back-to-back headers
    gap_percent = 15;
    for (int i = 0; i < 400; i++) begin
      header = random_header();
      chans = random_channels(header, nd_now);
      case ($urandom % 6)
        0: send_beat(1'b0, {$urandom, $urandom});
        1: send_beat(1'b1, header);
        default: send_detection(header, chans);
      endcase
    end
    send_random_detection();
    gap_percent = 0;
    drain();
    check_counters("random framing");

    // clear by write
    reg_write(ADDR_DROPPED, $urandom);
    model_dropped = 0;
    check_counters("DROPPED_BEATS cleared");
    reg_write(ADDR_EARLY, $urandom);
    model_early = 0;
    check_counters("EARLY_HEADERS cleared");
    send_beat(1'b0, {$urandom, $urandom});
    send_beat(1'b1, {$urandom, $urandom});
    send_random_detection();
    drain();
    check_counters("after clearing");
  endtask

  // RUN: MAIN RESET
  logic [31:0] config_before;
  bit          reader_stop = 0;

  // CONFIG reads during the resets: the old value, or 3 once a request starts after rst_n_out asserted
  task automatic config_reader();
    logic [31:0] data;
    bit done;
    int base;
    int count_at_request;
    base = rst_out_count;
    while (!reader_stop) begin
      count_at_request = rst_out_count;
      cfg_access(1'b0, ADDR_CONFIG, $urandom, data, done);
      if (done && data !== 32'd3 && !(data === config_before && count_at_request == base))
        fail($sformatf("CONFIG read %08h around a main reset (before %08h)", data, config_before));
      repeat ($urandom % 3) @(posedge cfg_clk);
    end
  endtask

  task automatic reset_in_stream(input int position, input int detections, input int mode);
    logic [63:0] header;
    logic [383:0] chans;
    int code;
    logic [31:0] data;
    code = $urandom % 3;
    set_nd(code);
    config_before = 32'(code);
    reader_stop = 0;
    ready_mode = mode;
    ready_percent = 60;
    fork
      config_reader();
      begin
        for (int d = 0; d < detections; d++) begin
          header = random_header();
          chans = random_channels(header, nd_now);
          send_beat(1'b1, header);
          if (d == detections / 2 && position == 0)
            fork main_reset_pulse((0.1 + ($urandom % 80) / 100.0) * clk_period); join_none
          for (int b = 0; b < 6; b++) begin
            send_beat(1'b0, chans[64 * b +: 64]);
            if (d == detections / 2 && position == b + 1)
              fork main_reset_pulse((0.1 + ($urandom % 80) / 100.0) * clk_period); join_none
          end
        end
        // one beat presented in the first cycle after the reset ends
        send_random_detection();
        reader_stop = 1;
      end
    join
    drain();
    if (nd_now != 2'd3)
      fail("main reset not seen by the bench");
    reg_expect(ADDR_CONFIG, 32'd3, "CONFIG after main reset");
    check_counters($sformatf("main reset at beat %0d", position));
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after main reset");
  endtask

  task automatic run_reset_main();
    logic [31:0] data;
    bit done;
    watchdog_cycles = 60000;
    // reset in every beat position of a detection
    for (int position = 0; position <= 6; position++)
      reset_in_stream(position, 6, 0);
    // mid-traffic with results held back
    for (int i = 0; i < 3; i++)
      reset_in_stream($urandom % 7, 12, 2);

    // a request that waits through the reset is served after it, a beat is taken in the first cycle after
    set_nd(1);
    config_before = 32'd1;
    fork
      main_reset_pulse(0.3 * clk_period);
      begin
        wait (rst_low_edges >= 4);
        cfg_access(1'b0, ADDR_CONFIG, 0, data, done);
        if (data !== 32'd3)
          fail($sformatf("CONFIG request made in reset read %08h", data));
      end
      begin
        idle(1);
        wait (rst_low_edges >= 2);
        @(posedge clk);
        send_random_detection();
      end
    join
    drain();
    check_counters("request during main reset");
  endtask

  // RUN: REGISTERS
  task automatic run_regs();
    logic [31:0] data;
    logic [15:0] unmapped [$];
    logic [15:0] reserved [$];
    logic [63:0] header;
    logic [383:0] chans;
    watchdog_cycles = 200000;
    ready_mode = 0;

    // 0x0014 is CHANNEL_BLANK in the ECO revision, where all ones would blank every channel
    reserved = '{ADDR_RESERVED};
    if (revision == 8'h01)
      reserved.push_back(ADDR_BLANK);

    // reset values
    reg_expect(ADDR_CONFIG, 32'h3, "CONFIG reset value");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS reset value");
    reg_expect(ADDR_EARLY, 32'h0, "EARLY_HEADERS reset value");
    foreach (reserved[i])
      reg_expect(reserved[i], 32'h0, "reserved register");
    reg_expect(ADDR_VERSION, version_word, "VERSION");

    // unmapped addresses
    unmapped = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h0007, 16'h0009, 16'h000E,
                 16'h0011, 16'h0015, 16'h0018, 16'h001C, 16'h0020, 16'h0024, 16'h0040, 16'h0080,
                 16'h0100, 16'h0104, 16'h0200, 16'h0400, 16'h0800, 16'h1000, 16'h1004, 16'h2000,
                 16'h4000, 16'h8000, 16'h8004, 16'hFFFC, 16'hFFFF};
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    set_nd(1);
    foreach (unmapped[i])
      reg_write(unmapped[i], (unmapped[i] == 16'h8004 || unmapped[i] == 16'h0104 || unmapped[i] == 16'h1004)
                ? 32'h0000_0002 : 32'hFFFF_FFFF);
    reg_expect(ADDR_CONFIG, 32'h1, "CONFIG after writes to unmapped addresses");

    // read-only registers ignore writes
    reg_write(ADDR_VERSION, 32'h0);
    reg_expect(ADDR_VERSION, version_word, "VERSION after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    foreach (reserved[i]) begin
      reg_write(reserved[i], 32'hFFFF_FFFF);
      reg_expect(reserved[i], 32'h0, "reserved register after a write");
    end

    // CONFIG fields
    for (int code = 0; code < 4; code++) begin
      reg_write(ADDR_CONFIG, 32'(code));
      reg_expect(ADDR_CONFIG, 32'(code), "CONFIG read-back");
      reg_write(ADDR_CONFIG, 32'hFFFF_FFFC | 32'(code ^ 3));
      reg_expect(ADDR_CONFIG, 32'(code ^ 3), "CONFIG upper bits");
    end
    nd_now = 2'd0;
    for (int code = 0; code < 4; code++) begin
      set_nd(code);
      for (int i = 0; i < 3; i++)
        send_random_detection();
      drain();
    end

    // STATUS with results held back
    ready_mode = 1;
    for (int i = 0; i < 10; i++)
      send_random_detection();
    repeat (40 + 64 * passes * EGRESS_DEPTH) @(posedge clk);
    reg_expect(ADDR_STATUS, {13'h0, 3'(EGRESS_DEPTH), 7'h0, 9'(10 - EGRESS_DEPTH)}, "STATUS with res_ready low");

    // CONFIG changed while detections are queued, while a slot runs and while a detection is open
    set_nd(2);
    for (int i = 0; i < 5; i++)
      send_random_detection();
    set_nd(0);
    header = random_header();
    chans = random_channels(header, nd_now);
    send_beat(1'b1, header);
    for (int b = 0; b < 3; b++)
      send_beat(1'b0, chans[64 * b +: 64]);
    reg_write(ADDR_CONFIG, 32'd3);
    for (int b = 3; b < 6; b++)
      send_beat(1'b0, chans[64 * b +: 64]);
    nd_now = 2'd3;
    send_random_detection();
    ready_mode = 0;
    repeat (3) begin
      send_random_detection();
      idle(9);
      set_nd($urandom % 4);
    end
    drain();
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after draining");

    // counters, clear by write, saturation
    for (int i = 0; i < 5; i++)
      send_beat(1'b0, {$urandom, $urandom});
    for (int i = 0; i < 4; i++)
      send_beat(1'b1, {$urandom, $urandom});
    send_random_detection();
    drain();
    check_counters("counter counts");

    // writes to other addresses keep both counts
    reg_write(ADDR_CONFIG, 32'(nd_now));
    reg_write(ADDR_VERSION, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    foreach (reserved[i])
      reg_write(reserved[i], 32'hFFFF_FFFF);
    reg_write(16'h000D, 32'hFFFF_FFFF);
    reg_write(16'h800C, 32'hFFFF_FFFF);
    reg_write(16'h0011, 32'hFFFF_FFFF);
    reg_write(16'h8010, 32'hFFFF_FFFF);
    check_counters("writes to other registers");

    reg_write(ADDR_DROPPED, 32'h0);
    model_dropped = 0;
    check_counters("DROPPED_BEATS cleared");
    for (int i = 0; i < 3; i++)
      send_beat(1'b0, {$urandom, $urandom});
    reg_write(ADDR_EARLY, 32'h0);
    model_early = 0;
    check_counters("EARLY_HEADERS cleared");

    for (int i = 0; i < 65540; i++)
      send_beat(1'b0, {$urandom, $urandom});
    check_counters("DROPPED_BEATS saturated");
    for (int i = 0; i < 65540; i++)
      send_beat(1'b1, {$urandom, $urandom});
    send_beat(1'b0, {$urandom, $urandom});
    check_counters("EARLY_HEADERS saturated");
    for (int b = 1; b < 6; b++)
      send_beat(1'b0, {$urandom, $urandom});
    drain();
    reg_write(ADDR_DROPPED, 32'h0);
    reg_write(ADDR_EARLY, 32'h0);
    model_dropped = 0;
    model_early = 0;
    check_counters("counters cleared after saturation");

    // back-to-back accesses
    for (int i = 0; i < 8; i++) begin
      set_nd(i % 4);
      reg_expect(ADDR_CONFIG, 32'(i % 4), "back-to-back CONFIG");
    end

    // requests held high after cfg_ack, each followed at once by another access
    for (int hold = 1; hold <= 40; hold++) begin
      cfg_hold = hold;
      set_nd(hold % 4);
      cfg_hold = 0;
      cfg_quick = 1;
      reg_expect(ADDR_VERSION, version_word, $sformatf("VERSION after a write held %0d cycles", hold));
      cfg_quick = 0;
      cfg_hold = hold;
      reg_expect(ADDR_CONFIG, 32'(hold % 4), $sformatf("CONFIG read held %0d cycles", hold));
      cfg_hold = 0;
      cfg_quick = 1;
      foreach (reserved[i])
        reg_expect(reserved[i], 32'h0, $sformatf("reserved register after a read held %0d cycles", hold));
      cfg_quick = 0;
    end

    // a held clearing write clears once, so beats sent during the hold are counted
    for (int i = 0; i < 3; i++)
      send_beat(1'b0, {$urandom, $urandom});
    for (int hold = 20; hold <= 60; hold += 20) begin
      fork
        begin
          cfg_hold = hold;
          reg_write(ADDR_DROPPED, 32'h0);
          cfg_hold = 0;
        end
        begin
          wait (cfg_ack === 1'b1);
          model_dropped = 0;
          for (int i = 0; i < hold / 4; i++) begin
            send_beat(1'b0, {$urandom, $urandom});
            idle(1);
          end
        end
      join
      check_counters($sformatf("DROPPED_BEATS after a clearing write held %0d cycles", hold));
    end
  endtask

  // RUN: REGISTER PORT RESETS
  // A reset falls in each cfg_clk cycle of a read or write; the next access starts in the first
  // cycle after the reset ends.
  task automatic handshake_under_reset(input bit write, input int fall_cycle, input bit both);
    logic [31:0] data;
    logic [31:0] first_read;
    bit done;
    int old_code;
    int new_code;
    old_code = int'(nd_now);
    new_code = (old_code + 1 + ($urandom % 3)) % 4;
    // with both resets the written value is 3 either way, which keeps the N_d of the waiting detection known
    if (both)
      new_code = 3;
    cfg_abort = 0;
    fork
      cfg_access(write, ADDR_CONFIG, 32'(new_code), data, done);
      begin
        repeat (fall_cycle) @(posedge cfg_clk);
        if (both)
          fork main_reset_pulse((0.05 + ($urandom % 90) / 100.0) * cfg_period); join_none
        cfg_reset_pulse((0.05 + ($urandom % 90) / 100.0) * cfg_period);
      end
      if (both) begin
        // a detection waits at the port from the block on, taken in the first cycle after
        @(posedge clk);
        wait (rst_low_edges >= 2);
        @(posedge clk);
        send_random_detection();
      end
    join
    if (!done)
      cfg_req = 1'b0;
    cfg_abort = 0;
    if (both)
      wait (rst_n === 1'b1);

    // first cycle after the reset: alternately a write and a read
    if (fall_cycle % 2 == 0) begin
      int code;
      code = $urandom % 4;
      reg_write(ADDR_CONFIG, 32'(code));
      reg_read(ADDR_CONFIG, data);
      if (data !== 32'(code))
        fail($sformatf("CONFIG %08h after a write that followed a register port reset, wrote %0d", data, code));
      nd_now = 2'(code);
    end else begin
      reg_read(ADDR_CONFIG, first_read);
      if (both) begin
        if (first_read !== 32'd3 && !(write && first_read === 32'(new_code)))
          fail($sformatf("CONFIG %08h after both resets (write %b of %0d)", first_read, write, new_code));
      end else begin
        if (first_read !== 32'(old_code) && !(write && first_read === 32'(new_code)))
          fail($sformatf("CONFIG %08h after a cfg reset (was %0d, write %b of %0d)", first_read, old_code,
                         write, new_code));
      end
      nd_now = 2'(first_read);
    end
    reg_expect(ADDR_VERSION, version_word, "VERSION after a reset");
  endtask

  // cfg_rst_n falls while the requester still holds cfg_req high after cfg_ack. The request is
  // kept past the point where the port is blocked, then dropped before the reset ends.
  task automatic reset_while_held(input bit write, input int hold_cycles);
    logic [31:0] data;
    bit done;
    int code;
    code = (int'(nd_now) + 1) % 4;
    cfg_abort = 0;
    fork
      begin
        cfg_hold = 1000;
        cfg_access(write, write ? ADDR_CONFIG : ADDR_VERSION, 32'(code), data, done);
        cfg_hold = 0;
      end
      begin
        wait (cfg_ack === 1'b1);
        repeat (hold_cycles) @(posedge cfg_clk);
        #((0.05 + ($urandom % 90) / 100.0) * cfg_period);
        cfg_rst_n = 1'b0;
        repeat (4) @(posedge cfg_clk);
        #(0.1 * cfg_period);
        cfg_req = 1'b0;
        cfg_abort = 1;
        repeat (2) @(posedge cfg_clk);
        #(0.3 * cfg_period);
        cfg_rst_n = 1'b1;
      end
    join
    cfg_abort = 0;
    if (write)
      nd_now = 2'(code);
    reg_expect(ADDR_CONFIG, 32'(nd_now), "CONFIG after a reset during a held request");
    reg_expect(ADDR_VERSION, version_word, "VERSION after a reset during a held request");
  endtask

  int held_count = 0;
  int held_acked_before = 0;            // of those, acknowledged once before the release

  // The requester keeps cfg_req high through a port reset (with both, the main reset falls with it and
  // sometimes ends well after it). Whatever happened before the reset, the request still high at the
  // release is a new access: one cfg_ack after the release, and its data takes effect after both resets.
  task automatic held_through_reset(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                    input int fall_cycle, input bit both, input int main_cycles,
                                    output logic [31:0] rdata);
    int acks;
    int acks_at_release;
    int n;
    int resets;
    rdata = 'x;
    cfg_abort = 0;
    repeat (8) @(posedge cfg_clk);
    #(0.1 * cfg_period);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_op_write = write;
    acks = ack_pulses;
    resets = rst_out_count;

    // resets
    repeat (fall_cycle) @(posedge cfg_clk);
    #((0.05 + ($urandom % 90) / 100.0) * cfg_period);
    cfg_rst_n = 1'b0;
    if (both)
      fork
        begin
          rst_n = 1'b0;
          #(main_cycles * clk_period);
          rst_n = 1'b1;
        end
      join_none
    #((4.05 + ($urandom % 90) / 100.0) * cfg_period);
    cfg_rst_n = 1'b1;
    acks_at_release = ack_pulses;
    held_count++;
    if (acks_at_release != acks)
      held_acked_before++;
    if (acks_at_release - acks > 1)
      fail($sformatf("%0d cfg_ack pulses before the release of a request held through a port reset",
                     acks_at_release - acks));

    // the new access
    n = 0;
    do begin
      @(posedge cfg_clk);
      if (++n > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for a %s of %04h held through a reset", write ? "write" : "read", addr));
        break;
      end
    end while (cfg_ack !== 1'b1);
    if (both && cfg_ack === 1'b1 && (rst_n !== 1'b1 || rst_high_edges < 3))
      fail($sformatf("cfg_ack for a %s of %04h held through both resets came before the main reset ended",
                     write ? "write" : "read", addr));
    rdata = cfg_rdata;
    repeat ($urandom % 4) @(posedge cfg_clk);
    #(0.1 * cfg_period);
    cfg_req = 1'b0;
    n = 0;
    do begin
      @(posedge cfg_clk);
      if (++n > CFG_TIMEOUT) begin
        fail("cfg_ack did not fall after a request held through a reset");
        break;
      end
    end while (cfg_ack !== 1'b0);
    repeat (20) @(posedge cfg_clk);
    if (both && rst_out_count != resets + 1)
      fail("the main reset did not take hold");
    if (ack_pulses - acks_at_release != 1)
      fail($sformatf("%0d cfg_ack pulses after the release of a %s of %04h held through a port reset",
                     ack_pulses - acks_at_release, write ? "write" : "read", addr));
  endtask

  task automatic run_port_resets(input bit both);
    int length;
    realtime t0;
    logic [31:0] data;
    bit done;
    watchdog_cycles = 60000;
    ready_mode = 0;

    // handshake length in cfg_clk cycles
    t0 = $realtime;
    reg_read(ADDR_VERSION, data);
    length = $rtoi(($realtime - t0) / cfg_period) + 2;
    $display("register handshake takes about %0d cfg_clk cycles", length);

    for (int write = 0; write < 2; write++) begin
      for (int fall_cycle = 0; fall_cycle <= length; fall_cycle++) begin
        handshake_under_reset(write[0], fall_cycle, both);
        if (fall_cycle % 3 == 0) begin
          send_random_detection();
          send_random_detection();
          drain();
        end
      end
    end

    if (!both)
      for (int i = 0; i < 8; i++)
        reset_while_held(i[0], i / 2);

    // requests held high through the reset, a CONFIG write and a CONFIG read in each cycle
    drain();
    for (int write = 0; write < 2; write++) begin
      for (int fall_cycle = 0; fall_cycle <= length; fall_cycle++) begin
        int code;
        int main_cycles;
        // both resets return CONFIG to 3, so the write must differ from it
        code = both ? $urandom % 3 : (int'(nd_now) + 1 + ($urandom % 3)) % 4;
        main_cycles = (fall_cycle % 2) ? 30 + $urandom % 20 : 4;
        held_through_reset(write[0], ADDR_CONFIG, 32'(code), fall_cycle, both, main_cycles, data);
        if (write)
          nd_now = 2'(code);
        else if (data !== 32'(nd_now))
          fail($sformatf("CONFIG read held through a %s reset returned %08h, CONFIG is %0d",
                         both ? "port and main" : "port", data, nd_now));
        reg_expect(ADDR_CONFIG, 32'(nd_now), $sformatf("CONFIG after a %s held through a reset from cycle %0d",
                                                      write ? "write" : "read", fall_cycle));
        reg_expect(ADDR_VERSION, version_word, "VERSION after a request held through a reset");
      end
    end
    $display("requests held through the reset: %0d, %0d of them acknowledged before it", held_count,
             held_acked_before);
    send_random_detection();
    drain();

    // ECO revision: all ones into CHANNEL_BLANK through both resets, cleared again before traffic
    if (both && revision == 8'h02) begin
      for (int i = 0; i < 2; i++) begin
        held_through_reset(1'b1, ADDR_BLANK, 32'h0000_0FFF, i ? length - 1 : 1, 1'b1, i ? 30 : 4, data);
        blank_now = 12'hFFF;
        check_blank("write held through both resets");
        set_blank(12'h000);
        check_blank("cleared after the held write");
      end
    end

    // traffic through a register port reset
    fork
      begin
        for (int i = 0; i < 20; i++)
          send_random_detection();
      end
      begin
        repeat (30) @(posedge cfg_clk);
        if (!both) begin
          cfg_abort = 0;
          fork
            cfg_access(1'b0, ADDR_STATUS, 0, data, done);
            cfg_reset_pulse(7.3);
          join
          cfg_abort = 0;
          reg_expect(ADDR_VERSION, version_word, "VERSION in traffic after cfg reset");
        end
      end
    join
    drain();
    check_counters("after register port resets");
  endtask

  // RUN: REGISTER ACCESS ACROSS A MAIN RESET
  // The main domain serves a request at the third clk edge after the cfg_clk edge that takes
  // cfg_req (two synchronizer flops, then the serving edge), and its reset takes hold at the third
  // clk edge with rst_n low. An access served at or before that edge is served before the reset.
  // Either outcome is accepted where that cfg_clk edge or the fall of rst_n meets a clk edge,
  // because the order of the two is then up to the simulator.
  int served_before = 0;
  int served_after = 0;
  int served_either = 0;
  int window_points [3] = '{0, 0, 0};

  function automatic bit near_clk_edge();
    realtime since;
    since = $realtime - last_clk_edge;
    return since < 0.01 || clk_period - since < 0.01;
  endfunction

  task automatic access_across_reset(input int kind, input int step);
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] addr;
    bit          done;
    int          old_code;
    int          new_code;
    int          acks;
    int          resets;
    int          dropped_at_ack;
    int          verdict;
    longint      serve_cycle;
    longint      margin;
    bit          edges_meet;
    string       what;
    string       expected_text;

    // known state before the access
    old_code = $urandom % 3;
    new_code = (old_code + 1 + $urandom % 2) % 3;
    set_nd(old_code);
    if (kind == 2)
      for (int i = 0; i < 5; i++)
        send_beat(1'b0, {$urandom, $urandom});
    addr = (kind == 2) ? ADDR_DROPPED : ADDR_CONFIG;
    what = kind == 0 ? "CONFIG write" : kind == 1 ? "CONFIG read" : "DROPPED_BEATS clear";

    // access and reset
    repeat (2) @(posedge cfg_clk);
    acks = ack_pulses;
    resets = rst_out_count;
    dropped_at_ack = 0;
    serve_cycle = 0;
    edges_meet = 0;
    cfg_quick = 1;
    fork
      cfg_access(kind != 1, addr, 32'(new_code), data, done);
      begin
        #(cfg_period + step * clk_period / 3.0);
        rst_n = 1'b0;
        edges_meet |= near_clk_edge();
        #(4.0 * clk_period);
        rst_n = 1'b1;
      end
      begin
        wait (cfg_req === 1'b1);
        @(posedge cfg_clk);
        serve_cycle = cycle + 3;
        edges_meet |= near_clk_edge();
        wait (cfg_ack === 1'b1);
        if (rst_out_count != resets)
          dropped_at_ack = model_dropped;
      end
      if (kind == 2) begin
        wait (rst_out_count != resets);
        wait (rst_n === 1'b1);
        for (int i = 0; i < 12; i++)
          send_beat(1'b0, {$urandom, $urandom});
      end
    join
    cfg_quick = 0;
    repeat (20) @(posedge cfg_clk);

    if (!done)
      fail($sformatf("%s across a main reset did not complete", what));
    if (rst_out_count != resets + 1)
      fail($sformatf("%s: the main reset did not take hold", what));
    if (ack_pulses - acks != 1)
      fail($sformatf("%s across a main reset gave %0d cfg_ack pulses", what, ack_pulses - acks));

    margin = rst_out_cycle - serve_cycle;
    verdict = edges_meet ? 0 : margin >= 0 ? 1 : -1;
    case (verdict)
      1: served_before++;
      -1: served_after++;
      default: served_either++;
    endcase
    if (verdict == 1 && margin <= 2)
      window_points[kind]++;
    expected_text = verdict == 1 ? "before" : verdict == -1 ? "after" : "before or after";

    // the access itself, then fresh data on the next ones
    if (kind == 1 && !((verdict >= 0 && data === 32'(old_code)) || (verdict <= 0 && data === 32'd3)))
      fail($sformatf("%s returned %08h with CONFIG at %0d, served %s a reset %0d cycles after it",
                     what, data, old_code, expected_text, margin));
    reg_expect(ADDR_VERSION, version_word, $sformatf("VERSION after a %s across a main reset", what));
    if (kind == 2) begin
      reg_read(ADDR_DROPPED, value);
      if (!((verdict >= 0 && value === 32'(model_dropped)) ||
            (verdict <= 0 && value <= 32'(model_dropped) && value >= 32'(model_dropped - dropped_at_ack))))
        fail($sformatf("DROPPED_BEATS %0d after a clearing write served %s a reset %0d cycles after it, %0d beats after the reset (%0d after cfg_ack)",
                       value, expected_text, margin, model_dropped, model_dropped - dropped_at_ack));
      reg_write(ADDR_DROPPED, 32'h0);
      model_dropped = 0;
    end
    reg_read(ADDR_CONFIG, value);
    if (kind == 0 && !((verdict >= 0 && value === 32'd3) || (verdict <= 0 && value === 32'(new_code))))
      fail($sformatf("CONFIG %08h after a write of %0d served %s a reset %0d cycles after it",
                     value, new_code, expected_text, margin));
    if (kind != 0 && value !== 32'd3)
      fail($sformatf("CONFIG %08h after a %s across a main reset", value, what));
    nd_now = 2'(value);
  endtask

  task automatic run_handshake_reset();
    watchdog_cycles = 120000;
    ready_mode = 0;

    // reset falls in steps of a third of a clk cycle around the serving edge
    for (int pass = 0; pass < 2; pass++)
      for (int step = -8; step <= 15; step++)
        for (int kind = 0; kind < 3; kind++)
          access_across_reset(kind, step);
    $display("accesses served before the reset %0d, after it %0d, edges met %0d", served_before,
             served_after, served_either);
    $display("served at most two cycles before the reset: %0d writes, %0d reads, %0d clears", window_points[0],
             window_points[1], window_points[2]);
    if (window_points[0] == 0 || window_points[1] == 0 || window_points[2] == 0)
      fail("the sweep missed the cycles just before the reset for some kind of access");

    for (int i = 0; i < 3; i++)
      send_random_detection();
    drain();
    check_counters("after the accesses across main resets");
  endtask

  // RUN: SLOT GAPS
  task automatic run_gaps();
    string spacing;
    int n;
    watchdog_cycles = 60000;
    ready_mode = 0;
    spacing = "";
    for (int gap = 0; gap <= 16; gap++) begin
      set_nd(gap % 4);
      for (int i = 0; i < 4; i++) begin
        send_random_detection();
        idle(cycles_per_det + gap - 7);
      end
      drain();
      n = result_times.size();
      spacing = {spacing, $sformatf(" %0d", result_times[n - 1] - result_times[n - 2])};
    end
    $display("result spacing for gaps 0 to 16:%s", spacing);
    // irregular spacing
    for (int i = 0; i < 60; i++) begin
      send_random_detection();
      idle(cycles_per_det - 7 + ($urandom % 18));
    end
    drain();
  endtask

  // RUN: MODEL CASE FILES
  localparam int CASE_MAX = 1024;
  logic [63:0] case_det [0:7 * CASE_MAX - 1];
  logic [63:0] case_res [0:CASE_MAX - 1];

  task automatic run_cases();
    string det_name;
    string res_name;
    int count;
    int lines;
    watchdog_cycles = 200000;
    for (int code = 0; code < 4; code++) begin
      det_name = $sformatf("tests/cases/det_nd%0d.hex", code);
      res_name = $sformatf("tests/cases/res_nd%0d.hex", code);
      foreach (case_det[i]) case_det[i] = '1;
      foreach (case_res[i]) case_res[i] = '1;
      $readmemh(det_name, case_det);
      $readmemh(res_name, case_res);
      // a missing or short file leaves the fill pattern
      lines = 0;
      while (lines < 7 * CASE_MAX && case_det[lines] !== '1)
        lines++;
      count = 0;
      while (count < CASE_MAX && case_res[count] !== '1)
        count++;
      if (lines == 0 || lines != 7 * count) begin
        fail($sformatf("%s has %0d results and %s %0d lines", res_name, count, det_name, lines));
        continue;
      end
      $display("case files N_d code %0d: %0d detections", code, count);

      set_nd(code);
      ready_mode = code % 2 ? 2 : 0;
      ready_percent = 85;
      gap_percent = 10;
      for (int d = 0; d < count; d++) begin
        logic [383:0] chans;
        logic [63:0] model_word;
        for (int b = 0; b < 6; b++)
          chans[64 * b +: 64] = case_det[7 * d + 1 + b];
        model_word = golden(case_det[7 * d], chans, 2'(code));
        if (model_word !== case_res[d])
          fail($sformatf("bench model and %s differ at detection %0d: %s against %s", res_name, d,
                         describe(model_word), describe(case_res[d])));
        send_detection(case_det[7 * d], chans);
      end
      gap_percent = 0;
      drain();
    end
  endtask

  // RUN: CHANNEL BLANKING
  // Masks are written with the queue empty, except where a run fixes the order of a write and the
  // first pass starts from the ports.
  function automatic logic [11:0] random_mask(input logic [11:0] other);
    logic [11:0] mask;
    do
      mask = 12'($urandom);
    while (mask == 12'h000 || mask == other);
    return mask;
  endfunction

  // channels whose result tells the mask from each of the others
  function automatic logic [383:0] telling_channels(input logic [63:0] header, input logic [11:0] mask,
                                                    input logic [11:0] others [$]);
    logic [383:0] chans;
    logic [63:0] word;
    bit distinct;
    for (int attempt = 0; attempt < 200; attempt++) begin
      chans = random_channels(header, nd_now);
      word = golden_blank(header, chans, nd_now, mask);
      distinct = 1;
      foreach (others[i])
        if (golden_blank(header, chans, nd_now, others[i]) === word)
          distinct = 0;
      if (distinct)
        return chans;
    end
    fail($sformatf("no detection found whose result tells mask %03h from the others", mask));
    return chans;
  endfunction

  task automatic blank_start();
    reg_expect(ADDR_VERSION, {16'h5644, 8'h02, 8'(lanes)}, "VERSION of the ECO revision");
    reg_expect(ADDR_BLANK, 32'h0, "CHANNEL_BLANK reset value");
  endtask

  task automatic blank_finish();
    set_blank(12'h000);
    check_blank("cleared at the end");
    for (int i = 0; i < 3; i++)
      send_random_detection();
    drain();
    reg_expect(ADDR_VERSION, {16'h5644, 8'h02, 8'(lanes)}, "VERSION after the blanking writes");
  endtask

  // BLANKING RUNS OF THE ECO REVISION
  // The sign-off's simulator inlines every task that waits, and these runs took its build of
  // the bench from 9 to 69 MB of C++ and about 45 minutes. They are compiled only where
  // VDU_BLANK_RUNS is defined, by the ECO's own bench target.
`ifdef VDU_BLANK_RUNS
  task automatic run_blank_single();
    logic [63:0] header;
    logic [383:0] chans;
    logic [11:0] singles [$];
    logic [11:0] others [$];
    watchdog_cycles = 40000 * passes;
    ready_mode = 0;
    blank_start();
    for (int c = 0; c < 12; c++)
      singles.push_back(12'(1 << c));

    for (int c = 0; c < 12; c++) begin
      set_nd(c % 4);
      set_blank(singles[c]);
      check_blank($sformatf("channel %0d blanked", c));
      ready_mode = (c % 2) ? 2 : 0;
      ready_percent = 70;

      // results that tell channel c from no blanking and from every other single channel
      others = singles;
      others[c] = 12'h000;
      for (int i = 0; i < 3; i++) begin
        header = random_header();
        send_detection(header, telling_channels(header, singles[c], others));
      end

      // the blanked channel alone carries a signal
      header = random_header();
      chans = '0;
      chans[32 * c +: 32] = {16'h4000 | 16'($urandom), 16'h8000 | 16'($urandom)};
      send_detection(header, chans);
      wait_results(4000);
    end
    ready_mode = 0;
    blank_finish();
  endtask

  task automatic run_blank_all();
    logic [63:0] header;
    logic [383:0] chans;
    logic [63:0] word;
    logic [63:0] flat;
    logic [11:0] mask;
    logic [11:0] others [$];
    int k;
    watchdog_cycles = 60000 * passes;
    ready_mode = 0;
    blank_start();

    // every channel blanked: range, u of fold 0 and zeros, which checks the bench model too
    for (int code = 0; code < 4; code++) begin
      set_nd(code);
      set_blank(12'hFFF);
      check_blank($sformatf("every channel blanked, ND_CODE %0d", code));
      for (int i = 0; i < 6; i++) begin
        header = random_header();
        chans = random_channels(header, nd_now);
        if (i == 0)
          for (int c = 0; c < 12; c++)
            chans[32 * c +: 32] = 32'h8000_7FFF;
        k = int'(header[23:16]) & ((32 << code) - 1);
        flat = {5'd0, 17'd0, 17'd0, 5'd0, 10'(k), header[9:0]};
        word = golden_blank(header, chans, nd_now, 12'hFFF);
        if (word !== flat)
          fail($sformatf("bench model gives %s with every channel blanked, expected %s", describe(word),
                         describe(flat)));
        send_detection(header, chans);
      end
      wait_results(4000);
    end

    // every channel but one, told from its neighbours
    for (int c = 0; c < 12; c++) begin
      set_nd($urandom % 4);
      mask = 12'hFFF & ~12'(1 << c);
      set_blank(mask);
      check_blank($sformatf("every channel but %0d blanked", c));
      others = '{12'h000, 12'hFFF, 12'hFFF & ~12'(1 << ((c + 1) % 12)), 12'hFFF & ~12'(1 << ((c + 11) % 12))};
      for (int i = 0; i < 2; i++) begin
        header = random_header();
        send_detection(header, telling_channels(header, mask, others));
      end
      wait_results(4000);
    end

    // every channel blanked in back-to-back traffic with results held back at random
    set_nd($urandom % 4);
    set_blank(12'hFFF);
    ready_mode = 2;
    ready_percent = 50;
    gap_percent = 20;
    for (int i = 0; i < 40; i++)
      send_random_detection();
    gap_percent = 0;
    drain();
    ready_mode = 0;
    blank_finish();
  endtask

  // A write meets detection A, whose last beat is accepted in an empty unit, at a serving edge swept
  // from before A's first pass to the end of its slot. The bench puts the serving edge at the third clk
  // edge after the cfg_clk edge that takes cfg_req, and A's first pass at the edge after its last beat.
  // A keeps the old mask if the write is served at or after that edge, and B, sent after cfg_ack, takes
  // the new one. Either mask is accepted for A where the cfg_clk edge meets a clk edge.
  task automatic run_blank_write_slot();
    logic [63:0] header_a;
    logic [63:0] header_b;
    logic [383:0] chans_a;
    logic [383:0] chans_b;
    logic [11:0] old_mask;
    logic [11:0] new_mask;
    logic [11:0] others [$];
    logic [31:0] unused;
    expect_t     e;
    bit          done;
    bit          edges_meet;
    longint      serve_cycle;
    longint      start_cycle;
    longint      base_commits;
    int          last_offset;
    int          kept = 0;
    int          took = 0;
    int          either = 0;
    int          in_slot = 0;
    int          same_edge = 0;
    int          edge_before = 0;
    int          first_pass = 0;            // two lanes: served between the starts of the passes
    watchdog_cycles = 60000 * passes;
    ready_mode = 0;
    blank_start();
    last_offset = cycles_per_det - 4;

    // the offsets around the first pass in three rounds, the rest of the slot once
    for (int round = 0; round < 3; round++) begin
      for (int offset = 0; offset <= (round == 0 ? last_offset : 8); offset++) begin
        old_mask = random_mask(12'h000);
        new_mask = random_mask(old_mask);
        set_nd($urandom % 4);
        set_blank(old_mask);
        header_a = random_header();
        others = '{new_mask};
        chans_a = telling_channels(header_a, old_mask, others);
        header_b = random_header();
        others = '{old_mask};
        chans_b = telling_channels(header_b, new_mask, others);
        // a cfg_clk cycle is three clk cycles, so each round puts A at another clk edge of it
        repeat (6) @(posedge cfg_clk);
        repeat (1 + round) @(posedge clk);
        base_commits = commits;
        serve_cycle = 0;
        edges_meet = 0;

        fork
          send_detection(header_a, chans_a);
          begin
            wait (frame_open);
            repeat (offset) @(posedge clk);
            cfg_quick = 1;
            cfg_access(1'b1, ADDR_BLANK, {20'($urandom), new_mask}, unused, done);
            cfg_quick = 0;
            blank_now = new_mask;
            wait (commits == base_commits + 1);
            send_detection(header_b, chans_b);
          end
          begin
            wait (cfg_req === 1'b1);
            @(posedge cfg_clk);
            serve_cycle = cycle + 3;
            edges_meet = near_clk_edge();
            wait (commits == base_commits + 1);
            if (expected.size() != 1) begin
              fail($sformatf("%0d detections queued when A's mask is decided", expected.size()));
            end else begin
              start_cycle = longint'(expected[0].t_last) + 1;
              if (edges_meet) begin
                e = expected[0];
                e.alt_valid = 1;
                e.alt_word = golden_blank(e.header, e.chans, e.nd_code, new_mask);
                expected[0] = e;
                either++;
              end else if (serve_cycle >= start_cycle) begin
                kept++;
              end else begin
                void'(remask(0, new_mask));
                took++;
              end
              if (!edges_meet && serve_cycle == start_cycle)
                same_edge++;
              if (!edges_meet && serve_cycle == start_cycle - 1)
                edge_before++;
              if (!edges_meet && serve_cycle > start_cycle && serve_cycle < start_cycle + cycles_per_det)
                in_slot++;
              if (!edges_meet && passes == 2 && serve_cycle > start_cycle && serve_cycle <= start_cycle + 32)
                first_pass++;
            end
          end
        join
        if (!done)
          fail("the CHANNEL_BLANK write during a slot did not complete");
        wait_results(4000);
        check_blank("after the write during a slot");
      end
    end

    $display("writes during a slot: A kept the old mask %0d times, took the new one %0d times, either %0d",
             kept, took, either);
    $display("served at A's first pass %0d times, one edge before it %0d times, inside its slot %0d times",
             same_edge, edge_before, in_slot);
    if (passes == 2)
      $display("served after the first pass started and before the second %0d times", first_pass);
    if (same_edge == 0 || edge_before == 0 || in_slot == 0 || (passes == 2 && first_pass == 0))
      fail("the sweep missed the edge of A's first pass or its slot");
    blank_finish();
  endtask

  // With res_ready low and four results in the egress FIFO no first pass starts, so writes made in that
  // state reach every queued detection and none of the four results. Two writes are made, and the
  // queued detections take the second. Two more detections wait at the port when the queue is full.
  task automatic run_blank_queue_full();
    logic [11:0] old_mask;
    logic [11:0] first_mask;
    logic [11:0] new_mask;
    logic [31:0] status;
    longint      base_commits;
    longint      results_before;
    int          queued;
    int          changed;
    watchdog_cycles = 90000 * passes;
    blank_start();

    for (int fill = 0; fill < 2; fill++) begin
      queued = fill ? QUEUE_DEPTH : 8;
      old_mask = random_mask(12'h000);
      first_mask = random_mask(old_mask);
      do
        new_mask = random_mask(first_mask);
      while (new_mask == old_mask);
      ready_mode = 0;
      set_nd($urandom % 4);
      set_blank(old_mask);
      ready_mode = 1;
      base_commits = commits;
      fork
        begin
          for (int i = 0; i < queued + EGRESS_DEPTH + 2 * fill; i++)
            send_random_detection();
        end
        begin
          wait (commits >= base_commits + queued + EGRESS_DEPTH);
          if (fill)
            wait (ready_low_run > 400);
          else
            repeat (40 + 64 * passes * EGRESS_DEPTH) @(posedge clk);
          reg_expect(ADDR_STATUS, {13'h0, 3'(EGRESS_DEPTH), 7'h0, 9'(queued)}, "STATUS before the write");
          results_before = total_results;
          reg_write(ADDR_BLANK, {20'($urandom), first_mask});
          reg_write(ADDR_BLANK, {20'($urandom), new_mask});
          reg_expect(ADDR_STATUS, {13'h0, 3'(EGRESS_DEPTH), 7'h0, 9'(queued)}, "STATUS after the write");
          if (total_results != results_before)
            fail("results taken while res_ready was low");
          if (expected.size() != queued + EGRESS_DEPTH)
            fail($sformatf("%0d detections expected with %0d queued", expected.size(), queued));
          changed = remask(EGRESS_DEPTH, new_mask);
          blank_now = new_mask;
          $display("write with %0d queued: mask %03h to %03h (via %03h) changes %0d results", queued,
                   old_mask, new_mask, first_mask, changed);
          if (changed < queued / 2)
            fail($sformatf("only %0d of %0d queued detections tell the two masks apart", changed, queued));
          check_blank("write with the egress FIFO full");
          ready_mode = 2;
          ready_percent = 60;
        end
      join
      drain();
    end
    ready_mode = 0;
    blank_finish();
  endtask

  task automatic run_blank_reset();
    logic [63:0] header;
    logic [11:0] mask;
    logic [11:0] others [$];
    watchdog_cycles = 40000 * passes;
    ready_mode = 0;
    blank_start();

    // a main reset clears the field and loses the queued detections with their mask
    mask = random_mask(12'h000);
    set_blank(mask);
    check_blank("before a main reset");
    ready_mode = 1;
    for (int i = 0; i < 6; i++)
      send_random_detection();
    idle(20);
    main_reset_pulse(0.3 * clk_period);
    repeat (6) @(posedge clk);
    ready_mode = 0;
    if (blank_now != 12'h000)
      fail("main reset not seen by the bench");
    check_blank("after a main reset");
    others = '{mask};
    header = random_header();
    send_detection(header, telling_channels(header, 12'h000, others));
    wait_results(4000);

    // a write served first after the reset reaches the first detection
    set_blank(mask);
    main_reset_pulse(0.6 * clk_period);
    repeat (6) @(posedge clk);
    mask = random_mask(mask);
    set_blank(mask);
    check_blank("written after a main reset");
    others = '{12'h000};
    header = random_header();
    send_detection(header, telling_channels(header, mask, others));
    wait_results(4000);

    // the port reset alone leaves it, also with detections queued
    cfg_reset_pulse(7.3);
    cfg_abort = 0;
    check_blank("after a port reset");
    ready_mode = 1;
    for (int i = 0; i < 6; i++) begin
      header = random_header();
      send_detection(header, telling_channels(header, mask, others));
    end
    cfg_reset_pulse(3.1);
    cfg_abort = 0;
    ready_mode = 0;
    wait_results(4000);
    check_blank("after a port reset with detections queued");

    // both resets clear it
    fork
      main_reset_pulse(0.5 * clk_period);
      cfg_reset_pulse(2.3);
    join
    cfg_abort = 0;
    repeat (6) @(posedge clk);
    check_blank("after both resets");
    others = '{mask};
    header = random_header();
    send_detection(header, telling_channels(header, 12'h000, others));
    wait_results(4000);
    blank_finish();
  endtask

  // Cases from the reference model, grouped by ND_CODE and mask: each is checked against the bench
  // model and then sent, with the mask written while the unit is empty.
  localparam int BLANK_CASE_MAX = 256;
  logic [63:0] blank_det [0:7 * BLANK_CASE_MAX - 1];
  logic [63:0] blank_res [0:BLANK_CASE_MAX - 1];
  logic [15:0] blank_set [0:BLANK_CASE_MAX - 1];

  task automatic run_blank_cases();
    logic [383:0] chans;
    logic [63:0] model_word;
    logic [1:0] code;
    logic [11:0] mask;
    int count;
    int lines;
    int settings;
    watchdog_cycles = 100000 * passes;
    ready_mode = 0;
    blank_start();

    foreach (blank_det[i]) blank_det[i] = '1;
    foreach (blank_res[i]) blank_res[i] = '1;
    foreach (blank_set[i]) blank_set[i] = '1;
    $readmemh("tests/cases/blank_det.hex", blank_det);
    $readmemh("tests/cases/blank_res.hex", blank_res);
    $readmemh("tests/cases/blank_set.hex", blank_set);
    lines = 0;
    while (lines < 7 * BLANK_CASE_MAX && blank_det[lines] !== '1)
      lines++;
    count = 0;
    while (count < BLANK_CASE_MAX && blank_res[count] !== '1)
      count++;
    settings = 0;
    while (settings < BLANK_CASE_MAX && blank_set[settings] !== '1)
      settings++;
    if (count == 0 || lines != 7 * count || settings != count) begin
      fail($sformatf("blank case files: %0d results, %0d beats, %0d settings", count, lines, settings));
      return;
    end
    $display("blank case files: %0d detections", count);

    for (int d = 0; d < count; d++) begin
      code = blank_set[d][13:12];
      mask = blank_set[d][11:0];
      for (int b = 0; b < 6; b++)
        chans[64 * b +: 64] = blank_det[7 * d + 1 + b];
      model_word = golden_blank(blank_det[7 * d], chans, code, mask);
      if (model_word !== blank_res[d])
        fail($sformatf("bench model and blank_res.hex differ at detection %0d (mask %03h): %s against %s", d,
                       mask, describe(model_word), describe(blank_res[d])));
      if (code != nd_now || mask != blank_now) begin
        wait_results(4000);
        if (code != nd_now)
          set_nd(code);
        if (mask != blank_now)
          set_blank(mask);
      end
      send_detection(blank_det[7 * d], chans);
    end
    drain();
    blank_finish();
  endtask
`endif

  // MAIN
  initial begin
    #0;
    start_up();
    @(posedge clk);
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "backpressure": run_backpressure();
      "framing":      run_framing();
      "reset_main":   run_reset_main();
      "regs":         run_regs();
      "reset_cfg":    run_port_resets(1'b0);
      "reset_both":   run_port_resets(1'b1);
      "handshake_reset": run_handshake_reset();
      "gaps":         run_gaps();
      "cases":        run_cases();
`ifdef VDU_BLANK_RUNS
      "blank_single": run_blank_single();
      "blank_all":    run_blank_all();
      "blank_write_slot": run_blank_write_slot();
      "blank_queue_full": run_blank_queue_full();
      "blank_reset":  run_blank_reset();
      "blank_cases":  run_blank_cases();
`endif
      default:        fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
