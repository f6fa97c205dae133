`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int BEYOND = 200;  // bits compared after the chain has filled

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  logic hdr_valid = 1'b0;
  wire hdr_ready;
  logic [63:0] hdr_data = '0;
  logic crd_valid = 1'b0;
  wire crd_ready;
  logic [23:0] crd_data = '0;
  wire dma_cmd_valid;
  logic dma_cmd_ready = 1'b0;
  wire [127:0] dma_cmd_data;
  logic dma_cpl_valid = 1'b0;
  wire dma_cpl_ready;
  logic [47:0] dma_cpl_data = '0;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [15:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire irq;

  twite_cce dut (.*);

  // Both clocks shift at 25 MHz on aligned edges.
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_axi = 1'b1;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
      clk_axi = 1'b0;
    end
  end

  // CHAIN LENGTHS
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $error("SCAN FAIL: no traced length for chain %0d", k);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end
  end

  // Alternating bits with a marker of 111000, placed apart on each chain so that a swap of chains shows.
  function automatic logic pattern_bit(int chain, int shift);
    int marker = 4 + 6 * chain;
    if (shift >= marker && shift < marker + 3) return 1'b1;
    if (shift >= marker + 3 && shift < marker + 6) return 1'b0;
    return shift[0];
  endfunction

  // SHIFT
  // Inputs change and outputs are read at the falling edge, halfway between the shifting edges.
  int wrong [CHAINS];
  int compared [CHAINS];
  logic seen;
  logic expected;

  initial begin
    #1;
    for (int shift = 0; shift < longest + BEYOND; shift++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        if (shift >= length[k] && shift < length[k] + BEYOND) begin
          seen = scan_out[k];
          expected = pattern_bit(k, shift - length[k]) ^ invert[k][0];
          compared[k]++;
          if (seen !== expected) begin
            wrong[k]++;
            if (wrong[k] <= 3)
              $display("chain %0d: shift %0d read %b, expected %b", k, shift, seen, expected);
          end
        end
        scan_in[k] = pattern_bit(k, shift);
      end
    end

    // VERDICT
    for (int k = 0; k < CHAINS; k++) begin
      if (wrong[k] == 0 && compared[k] == BEYOND)
        $display("SCAN PASS chain %0d: %0d bits out after exactly %0d shifts", k, compared[k], length[k]);
      else
        $error("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d shifts", k, wrong[k], compared[k], length[k]);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 4000);
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
