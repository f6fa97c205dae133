`timescale 1ns/1ps

module tb;

  real period_ns = 8.333;
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;

  // Both clocks stay stopped with both reset pins low until CLOCK_START, as at power-up.
  localparam real CLOCK_START = 40.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(CLOCK_START);
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic hdr_valid = 1'b0;
  wire hdr_ready;
  logic [63:0] hdr_data = '0;
  logic crd_valid = 1'b0;
  wire crd_ready;
  logic [23:0] crd_data = '0;
  wire dma_cmd_valid;
  logic dma_cmd_ready = 1'b1;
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
  logic [3:0] axi_wstrb = 4'hF;
  wire axi_bvalid;
  logic axi_bready = 1'b1;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [15:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b1;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire irq;

  twite_cce dut (.*);

  // Inputs change 1 ns after the clock edge, so none races the clock-gate latch inside the block.
  localparam real DRIVE_DELAY = 1.0;

  // CONTROL OUTPUTS
  bit judge = 1'b0;
  int bad = 0;
  int cycles = 0;

  always @(posedge clk_core) begin
    if (judge) begin
      cycles++;
      if ($isunknown({hdr_ready, crd_ready, dma_cmd_valid, dma_cpl_ready, axi_awready, axi_wready, axi_bvalid,
                      axi_bresp, axi_arready, axi_rvalid, axi_rresp, irq}) ||
          (dma_cmd_valid === 1'b1 && $isunknown(dma_cmd_data)) || (axi_rvalid === 1'b1 && $isunknown(axi_rdata))) begin
        bad++;
        if (bad <= 10)
          $error("unknown control output at %0t: hdr_ready %b crd_ready %b dma_cmd_valid %b dma_cpl_ready %b aw %b w %b b %b/%b ar %b r %b/%b irq %b",
                 $time, hdr_ready, crd_ready, dma_cmd_valid, dma_cpl_ready, axi_awready, axi_wready, axi_bvalid,
                 axi_bresp, axi_arready, axi_rvalid, axi_rresp, irq);
      end
    end
  end

  // POWER-UP WITH THE PINS LOW
  // The flops come up unknown and each reset reaches its domain through the two-stage synchronizer,
  // so an output is defined only from the second edge of its own clock. Outputs sampled at an edge
  // hold what the edge before set, hence the count of edges already seen.
  localparam int ASSERT_EDGES = 2;
  int core_edges = 0;
  int axi_edges = 0;
  int early_core = 0;
  int early_axi = 0;
  int unknown_before = 0;

  always @(posedge clk_core) begin
    if (!judge && core_edges >= ASSERT_EDGES) begin
      early_core++;
      if ($isunknown({hdr_ready, crd_ready, dma_cmd_valid, dma_cpl_ready}) ||
          (dma_cmd_valid === 1'b1 && $isunknown(dma_cmd_data))) begin
        bad++;
        if (bad <= 10)
          $error("unknown core output %0d clk_core edges into reset at %0t: hdr_ready %b crd_ready %b dma_cmd_valid %b dma_cpl_ready %b",
                 core_edges, $time, hdr_ready, crd_ready, dma_cmd_valid, dma_cpl_ready);
      end
    end else if (!judge && $isunknown({hdr_ready, crd_ready, dma_cmd_valid, dma_cpl_ready})) begin
      unknown_before++;
    end
    core_edges++;
  end

  always @(posedge clk_axi) begin
    if (!judge && axi_edges >= ASSERT_EDGES) begin
      early_axi++;
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, irq}) ||
          (axi_rvalid === 1'b1 && $isunknown(axi_rdata))) begin
        bad++;
        if (bad <= 10)
          $error("unknown AXI output %0d clk_axi edges into reset at %0t: aw %b w %b b %b/%b ar %b r %b/%b irq %b",
                 axi_edges, $time, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid,
                 axi_rresp, irq);
      end
    end else if (!judge && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, irq})) begin
      unknown_before++;
    end
    axi_edges++;
  end

  // STIMULUS
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data);
    @(posedge clk_axi);
    axi_awaddr <= #(DRIVE_DELAY) addr;
    axi_wdata <= #(DRIVE_DELAY) data;
    axi_awvalid <= #(DRIVE_DELAY) 1'b1;
    axi_wvalid <= #(DRIVE_DELAY) 1'b1;
    repeat (200) begin
      @(posedge clk_axi);
      if (axi_awready === 1'b1) axi_awvalid <= #(DRIVE_DELAY) 1'b0;
      if (axi_wready === 1'b1) axi_wvalid <= #(DRIVE_DELAY) 1'b0;
      if (axi_bvalid === 1'b1) break;
    end
    axi_awvalid <= #(DRIVE_DELAY) 1'b0;
    axi_wvalid <= #(DRIVE_DELAY) 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr);
    @(posedge clk_axi);
    axi_araddr <= #(DRIVE_DELAY) addr;
    axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    repeat (200) begin
      @(posedge clk_axi);
      if (axi_arready === 1'b1) axi_arvalid <= #(DRIVE_DELAY) 1'b0;
      if (axi_rvalid === 1'b1) break;
    end
    axi_arvalid <= #(DRIVE_DELAY) 1'b0;
  endtask

  task automatic send_header(input logic [63:0] h);
    @(posedge clk_core);
    hdr_data <= #(DRIVE_DELAY) h;
    hdr_valid <= #(DRIVE_DELAY) 1'b1;
    repeat (100) begin
      @(posedge clk_core);
      if (hdr_ready === 1'b1) break;
    end
    hdr_valid <= #(DRIVE_DELAY) 1'b0;
  endtask

  // One DATA IU of exchange 3, its completion, then ending status and a pop.
  initial begin
    // +no_reset leaves both resets high from the start, so the check is seen to fail
    if ($test$plusargs("no_reset")) begin
      rst_core_n = 1'b1;
      rst_axi_n = 1'b1;
    end else begin
      repeat (4) @(posedge clk_core);
      #(period_ns * 10.3);
      rst_core_n = 1'b1;
      rst_axi_n = 1'b1;
    end
    @(posedge clk_core);
    judge = 1'b1;
    repeat (600) @(posedge clk_core);
    axi_write(16'h0004, 32'h1);
    axi_write(16'h0018, 32'd40);
    axi_write(16'h001C, 32'h1000_0000);
    axi_write(16'h0020, {8'h11, 8'h00, 16'd512});
    axi_write(16'h001C, 32'h2000_0000);
    axi_write(16'h0020, {8'h12, 8'h00, 16'd512});
    axi_write(16'h0010, {2'b00, 2'b01, 8'd2, 11'd40, 9'd3});
    send_header({28'h0, 8'h00, 12'd100, 3'b000, 9'd3, 4'd0});
    repeat (20) begin
      @(posedge clk_core);
      if (dma_cmd_valid === 1'b1) break;
    end
    @(posedge clk_core);
    dma_cpl_data <= #(DRIVE_DELAY) {18'h0, 1'b0, 4'd1, 9'd3, 16'd100};
    dma_cpl_valid <= #(DRIVE_DELAY) 1'b1;
    repeat (50) begin
      @(posedge clk_core);
      if (dma_cpl_ready === 1'b1) break;
    end
    dma_cpl_valid <= #(DRIVE_DELAY) 1'b0;
    send_header({28'h0, 8'h0C, 12'd0, 3'b000, 9'd3, 4'd4});
    repeat (40) @(posedge clk_core);
    axi_read(16'h0028);
    axi_read(16'h0024);
    axi_read(16'h0024);
    axi_write(16'h0014, 32'd3);
    repeat (100) @(posedge clk_core);
    $display("power-up: %0d clk_core and %0d clk_axi edges checked with reset low, %0d edges before the second with an unknown output",
             early_core, early_axi, unknown_before);
    if (!$test$plusargs("no_reset") && (early_core == 0 || early_axi == 0)) begin
      bad++;
      $error("XCHECK FAIL: no edge with reset low was checked");
    end
    if (bad == 0) $display("XCHECK PASS: %0d cycles with every control output known", cycles);
    else $error("XCHECK FAIL: %0d cycles with an unknown control output", bad);
    $finish;
  end

  initial begin
    #(period_ns * 20000);
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
