`timescale 1ns / 1ps

module vdu_fft32_tb;

  // vdu_fft32 latency, from the cycle with in_pos = 0 at the input to the cycle with out_pos = 0 at the output
  parameter int LATENCY = 24;
  parameter int PASSES = 2;
  parameter int MAX_FRAMES = 512;
  parameter int REPORT_LIMIT = 20;

  localparam int IN_WORDS = MAX_FRAMES * 12;
  localparam int OUT_WORDS = MAX_FRAMES * 32;

  // DUT
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               in_valid = 1'b0;
  logic [4:0]         in_pos = '0;
  logic signed [16:0] in_re = '0;
  logic signed [16:0] in_im = '0;
  logic               out_valid;
  logic [4:0]         out_pos;
  logic signed [20:0] out_re;
  logic signed [20:0] out_im;

  vdu_fft32 dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_pos    (in_pos),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_pos   (out_pos),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #5 clk = ~clk;

  // CASES
  // Entries left at all ones mark the end of a file, because bits 35:34 and 43:42 of a real entry are 0.
  logic [35:0] in_mem [IN_WORDS];
  logic [43:0] out_mem [OUT_WORDS];
  int          frames;

  task automatic load_cases();
    int in_count;
    int out_count;
    foreach (in_mem[i]) in_mem[i] = '1;
    foreach (out_mem[i]) out_mem[i] = '1;
    $readmemh("tests/cases/fft_in.hex", in_mem);
    $readmemh("tests/cases/fft_out.hex", out_mem);
    in_count = 0;
    while (in_count < IN_WORDS && in_mem[in_count][35:34] == 2'b00) in_count++;
    out_count = 0;
    while (out_count < OUT_WORDS && out_mem[out_count][43:42] == 2'b00) out_count++;
    frames = in_count / 12;
    if (frames == 0 || in_count % 12 != 0 || out_count != frames * 32)
      $fatal(1, "case files unusable: %0d input words, %0d output words", in_count, out_count);
    $display("loaded %0d frames", frames);
  endtask

  // STIMULUS
  // Gaps 0 to 16 come first, then back-to-back bursts mixed with pseudo-random gaps.
  logic [15:0] lfsr = 16'hACE1;

  function automatic logic [15:0] lfsr_next(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  function automatic int gap_before(int sent);
    if (sent <= 17)
      return (sent == 0) ? 3 : sent - 1;
    if (sent % 4 != 0)
      return 0;
    return int'(lfsr) % 17;
  endfunction

  task automatic idle_cycle();
    @(negedge clk);
    lfsr     = lfsr_next(lfsr);
    in_valid = 1'b0;
    in_pos   = lfsr[4:0];
    in_re    = {lfsr, lfsr[0]};
    in_im    = {lfsr[7:0], lfsr[15:7]};
  endtask

  task automatic send_frame(int frame);
    for (int pos = 0; pos < 32; pos++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_pos   = 5'(pos);
      if (pos < 12) begin
        in_re = in_mem[frame * 12 + pos][16:0];
        in_im = in_mem[frame * 12 + pos][33:17];
      end else begin
        in_re = '0;
        in_im = '0;
      end
    end
  endtask

  int total_frames;

  // MONITOR
  int cycle = 0;
  int starts[$];
  int started = 0;
  int finished = 0;
  int passed = 0;
  int failed = 0;
  int errors_shown = 0;
  int first_latency = -1;
  bit frame_ok;

  function automatic void report(string text);
    if (errors_shown < REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
    errors_shown++;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      if (in_valid && in_pos == 5'd0)
        starts.push_back(cycle);

      if (out_valid === 1'b1 && out_pos === 5'd0 && first_latency < 0 && starts.size() > 0)
        first_latency = cycle - starts[0];

      if (starts.size() > 0 && cycle >= starts[0] + LATENCY) begin
        automatic int pos = cycle - starts[0] - LATENCY;
        automatic int frame = finished % frames;
        automatic logic [43:0] word = out_mem[frame * 32 + pos];
        automatic logic signed [20:0] re = word[20:0];
        automatic logic signed [20:0] im = word[41:21];
        if (pos == 0)
          frame_ok = 1'b1;
        if (out_valid !== 1'b1) begin
          report($sformatf("frame %0d sample %0d: out_valid is %b", finished, pos, out_valid));
          frame_ok = 1'b0;
        end else if (out_pos !== 5'(pos)) begin
          report($sformatf("frame %0d sample %0d: out_pos is %0d", finished, pos, out_pos));
          frame_ok = 1'b0;
        end else if (out_re !== re || out_im !== im) begin
          report($sformatf("frame %0d (case %0d) out_pos %0d: got %0d %0d, expected %0d %0d",
                           finished, frame, pos, out_re, out_im, re, im));
          frame_ok = 1'b0;
        end
        if (pos == 31) begin
          if (frame_ok)
            passed++;
          else
            failed++;
          finished++;
          void'(starts.pop_front());
        end
      end else if (out_valid !== 1'b0) begin
        report($sformatf("out_valid is %b outside every frame (out_pos %0d)", out_valid, out_pos));
        failed++;
      end
    end
  end

  // SEQUENCE
  initial begin
    load_cases();
    total_frames = PASSES * frames;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int sent = 0; sent < total_frames; sent++) begin
      automatic int gap = gap_before(sent);
      repeat (gap) idle_cycle();
      lfsr = lfsr_next(lfsr);
      send_frame(sent % frames);
    end
    idle_cycle();

    repeat (LATENCY + 64) idle_cycle();
    finish_run();
  end

  // WATCHDOG
  initial begin
    wait (frames > 0);
    repeat (PASSES * frames * 52 + LATENCY + 1000) @(posedge clk);
    report("watchdog expired");
    failed++;
    finish_run();
  end

  task automatic finish_run();
    if (finished != total_frames) begin
      report($sformatf("%0d of %0d frames came out", finished, total_frames));
      failed += total_frames - finished;
    end
    $display("latency of the first frame %0d cycles, expected %0d", first_latency, LATENCY);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "vdu_fft32 unit test failed");
    $finish;
  endtask

endmodule
