// Two-entry event buffer whose input ready comes straight from a flop.
module cce_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,      // ready may rise only while set
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             head_from_input;
  logic             head_from_spare;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clock;
  logic             spare_clock;

  assign push      = in_valid & in_ready;
  assign out_valid = head_valid;
  assign out_data  = head_data;

  // OCCUPANCY
  always_comb begin
    head_from_spare  = out_pop & spare_valid;
    head_from_input  = push & (~head_valid | (out_pop & ~spare_valid));
    spare_load       = push & head_valid & ~(out_pop & ~spare_valid);
    head_valid_next  = head_from_input | head_from_spare | (head_valid & ~out_pop);
    spare_valid_next = spare_load | (spare_valid & ~out_pop);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready    <= enable & ~(head_valid_next & spare_valid_next);
    end
  end

  // DATA
  // The gate enables follow the port's valid by one or two gates, early enough
  // that the gates' clock pins may sit ahead of the flops.
  cce_clock_gate u_head_gate (
    .clk_in  (clk),
    .enable  (head_from_input | head_from_spare),
    .scan_en (scan_en),
    .clk_out (head_clock)
  );

  cce_clock_gate u_spare_gate (
    .clk_in  (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .clk_out (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= head_from_spare ? spare_data : in_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

endmodule
