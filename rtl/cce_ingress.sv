// Header link receiver that turns each header into a context event.
module cce_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic        hdr_valid,
  output logic        hdr_ready,
  input  logic [63:0] hdr_data,

  output logic        evt_valid,
  output logic [32:0] evt_data,   // {xid, status, length-1, malformed, type}
  input  logic        evt_grant
);

  localparam logic [3:0] TYPE_DATA   = 4'd0;
  localparam logic [3:0] TYPE_STATUS = 4'd4;

  logic [3:0]  header_type;
  logic [8:0]  header_xid;
  logic [11:0] header_length;
  logic [7:0]  header_status;
  logic        bad_type;
  logic        bad_length;
  logic        malformed;
  logic [11:0] length_minus_one;
  logic [32:0] decoded;

  // DECODE
  assign header_type   = hdr_data[3:0];
  assign header_xid    = hdr_data[12:4];
  assign header_length = hdr_data[27:16];
  assign header_status = hdr_data[35:28];

  assign bad_type         = header_type > TYPE_STATUS;
  assign bad_length       = (header_type == TYPE_DATA) & ((header_length == 12'd0) | (header_length > 12'd2048));
  assign malformed        = bad_type | bad_length;
  assign length_minus_one = header_length - 12'd1;

  assign decoded = {header_xid, header_status, length_minus_one, malformed, header_type[2:0]};

  // BUFFER
  cce_skid #(
    .WIDTH (33)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (core_ready),
    .in_valid  (hdr_valid),
    .in_ready  (hdr_ready),
    .in_data   (decoded),
    .out_valid (evt_valid),
    .out_data  (evt_data),
    .out_pop   (evt_grant)
  );

endmodule
