// Reset synchronizer with synchronized assertion and release and a test bypass.
module vdu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic block_n,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;
  logic stage_3;

  // The raw reset is sampled like data, so assertion is also synchronized.
  always_ff @(posedge clk) begin
    stage_1 <= rst_n_in;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
  end

  // The ports are blocked one cycle before the internal reset asserts, and
  // stay blocked until it has been released, so no transfer meets logic that
  // is still in reset.
  assign block_n   = test_mode ? rst_n_in : (stage_2 & stage_3);
  assign rst_n_out = test_mode ? rst_n_in : stage_3;

endmodule
