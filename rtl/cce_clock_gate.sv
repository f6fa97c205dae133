// Clock gate for a register bank with a common enable.
module cce_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic scan_en,
  output logic clk_out
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk_in),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (clk_out)
  );

endmodule
