// Reset synchronizer with asynchronous assertion and two-stage release.
module cce_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_reset_n;
  logic meta_n;
  logic sync_n;

  // Both stages stay cleared in test mode, so leaving it always releases
  // through two clock edges whatever was shifted in.
  assign stage_reset_n = rst_in_n & ~test_mode;

  always_ff @(posedge clk or negedge stage_reset_n) begin
    if (!stage_reset_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : sync_n;

endmodule
