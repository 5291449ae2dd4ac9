// Result beat and det_ready log of every vdu instance, for cycle-by-cycle comparison of two runs.
module vduc_beat_log (
  input logic        clk,
  input logic        det_ready,
  input logic        res_valid,
  input logic        res_ready,
  input logic [63:0] res_data
);

  string  path;
  int     file = 0;
  longint cycle = 0;
  logic   ready_last = 1'bx;

  initial begin
    if ($value$plusargs("beat_log=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "beat log: cannot open %s", path);
    end
  end

  // Inputs are sampled before the edge's own updates, as the benches' monitors see them.
  always @(posedge clk) begin
    cycle++;
    if (file != 0) begin
      if (res_valid === 1'b1 && res_ready === 1'b1)
        $fdisplay(file, "%0d R %016h", cycle, res_data);
      if (det_ready !== ready_last)
        $fdisplay(file, "%0d D %b", cycle, det_ready);
    end
    ready_last = det_ready;
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "%0d END", cycle);
      $fclose(file);
    end
  end

endmodule

bind vdu vduc_beat_log u_beat_log (.*);
