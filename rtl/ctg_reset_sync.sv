// Reset synchronizer whose assertion and release both follow clk edges.
module ctg_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_first;
  logic stage_second;

  // These flops have no reset, because rst_in_n is sampled like data and the
  // clk domain must also enter reset on a clock edge.
  always_ff @(posedge clk) begin
    stage_first <= rst_in_n;
    stage_second <= stage_first;
  end

  assign rst_out_n = stage_second | test_mode;

endmodule
