// Credit link receiver that turns each credit return into a context event.
module cce_pacing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic        crd_valid,
  output logic        crd_ready,
  input  logic [23:0] crd_data,

  output logic        evt_valid,
  output logic [12:0] evt_data,   // {xid, count}
  input  logic        evt_grant
);

  logic [12:0] decoded;

  assign decoded = {crd_data[8:0], crd_data[12:9]};

  cce_skid #(
    .WIDTH (13)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (core_ready),
    .in_valid  (crd_valid),
    .in_ready  (crd_ready),
    .in_data   (decoded),
    .out_valid (evt_valid),
    .out_data  (evt_data),
    .out_pop   (evt_grant)
  );

endmodule
