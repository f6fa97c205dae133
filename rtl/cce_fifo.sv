// Queue of gated register entries; the writer never pushes into a full queue.
module cce_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  // ENTRIES
  genvar i;
  generate
    for (i = 0; i < DEPTH; i++) begin : gen_entry
      logic             entry_clock;
      logic [WIDTH-1:0] word;

      cce_clock_gate u_gate (
        .clk_in  (clk),
        .enable  (push && write_ptr == PTR_W'(i)),
        .scan_en (scan_en),
        .clk_out (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word <= push_data;
      end

      assign entry[i] = word;
    end
  endgenerate

  assign out_valid = (count != '0);
  assign out_data  = entry[read_ptr];

endmodule
