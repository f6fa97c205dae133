`timescale 1ns/1ps

module twite_cce_irq_probe_tb;

  twite_cce_tb bench ();

  // A signal renamed in the RTL stops the compile here.
  wire        clk_core = bench.clk_core;
  wire        clk_axi = bench.clk_axi;
  wire        irq = bench.dut.irq;
  wire        irq_enable = bench.dut.u_axi_regs.irq_enable;
  wire        hdr_fire = bench.dut.hdr_valid & bench.dut.hdr_ready;
  wire [8:0]  hdr_xid = bench.dut.hdr_data[12:4];
  wire        cpl_fire = bench.dut.dma_cpl_valid & bench.dut.dma_cpl_ready;
  wire [8:0]  cpl_xid = bench.dut.dma_cpl_data[24:16];
  wire        post = bench.dut.u_status.stat_post_valid;
  wire [8:0]  post_xid = bench.dut.u_status.stat_post_data[24:16];
  wire [9:0]  waiting = bench.dut.u_status.stat_count;
  wire        pop_fire = bench.dut.axi_rvalid & bench.dut.axi_rready & bench.dut.axi_rdata[31] &
                         (bench.dut.u_axi_regs.access_addr == 16'h0024);

  realtime period = 0.0;
  realtime last_core = 0.0;
  realtime handshake [512];
  bit      by_header [512];
  bit      rise_by_header;
  realtime rise_from = -1.0;
  realtime fall_from = -1.0;
  int      header_rises [int];
  int      completion_rises [int];
  int      falls [int];

  // EVENTS ON CLK_CORE
  // A post into an empty queue, with irq enabled, is timed from the last header or completion of its exchange.
  always @(posedge clk_core) begin
    if (last_core > 0.0) period = $realtime - last_core;
    last_core = $realtime;
    if (hdr_fire) begin
      handshake[hdr_xid] = $realtime;
      by_header[hdr_xid] = 1'b1;
    end
    if (cpl_fire) begin
      handshake[cpl_xid] = $realtime;
      by_header[cpl_xid] = 1'b0;
    end
    if (post && waiting == 10'd0 && irq_enable && !irq && bench.dut.rst_core_n && bench.dut.rst_axi_n)
    begin
      rise_from = handshake[post_xid];
      rise_by_header = by_header[post_xid];
    end
  end

  // EVENTS ON CLK_AXI
  // The pop that takes the last entry is timed from its R handshake.
  always @(posedge clk_axi) begin
    if (pop_fire && waiting == 10'd1 && irq && irq_enable) fall_from = $realtime;
  end

  always @(posedge irq) begin
    if (rise_from >= 0.0 && rise_by_header) header_rises[int'(($realtime - rise_from) / period)]++;
    if (rise_from >= 0.0 && !rise_by_header) completion_rises[int'(($realtime - rise_from) / period)]++;
    rise_from = -1.0;
  end

  always @(negedge irq) begin
    if (fall_from >= 0.0 && bench.dut.rst_axi_n && irq_enable) falls[int'(($realtime - fall_from) / period)]++;
    fall_from = -1.0;
  end

  final begin
    foreach (header_rises[n])
      $display("PROBE irq rise %0d clk_core cycles after the header handshake that posts: %0d times", n, header_rises[n]);
    foreach (completion_rises[n])
      $display("PROBE irq rise %0d clk_core cycles after the completion handshake that posts: %0d times", n, completion_rises[n]);
    foreach (falls[n]) $display("PROBE irq fall %0d clk_core cycles after the R handshake of the last pop: %0d times", n, falls[n]);
    if (header_rises.num() + completion_rises.num() == 0 || falls.num() == 0) $error("PROBE FAIL: no rise or no fall of irq was timed");
  end

endmodule
