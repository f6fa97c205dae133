// Reset synchronizer that asserts and releases on the clock, bypassed in test mode.
module cce_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_clear_n;
  logic meta_n;
  logic sync_n;

  // Only test_mode clears the stages, so a pin that falls between edges
  // reaches the domain two or three edges later. Leaving test mode still
  // releases through both stages whatever was shifted in.
  assign stage_clear_n = ~test_mode;

  always_ff @(posedge clk or negedge stage_clear_n) begin
    if (!stage_clear_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= rst_in_n;
      sync_n <= meta_n;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : sync_n;

endmodule
