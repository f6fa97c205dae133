`timescale 1ns/1ps

module twite_cce_trace_tb;

  twite_cce_tb bench ();

  integer fd = 0;
  longint cycle = 0;
  string path = "trace.txt";

  initial begin
    void'($value$plusargs("trace=%s", path));
    fd = $fopen(path, "w");
    if (fd == 0) $fatal(1, "cannot write %s", path);
    $fwrite(fd, "cycle axi_edge rst_core_n rst_axi_n test_mode scan_en scan_in hdr_valid hdr_data crd_valid crd_data dma_cmd_ready dma_cpl_valid dma_cpl_data axi_awvalid axi_awaddr axi_awprot axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_arprot axi_rready scan_out hdr_ready crd_ready dma_cmd_valid dma_cmd_data dma_cpl_ready axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp irq\n");
  end

  // Every port is read at the falling edge of clk_core, where it is stable, and stands for the next
  // rising edge. Inputs are read after the bench's drive delay, as the block sees them. axi_edge marks the rising edges at which clk_axi rises too.
  always @(negedge bench.clk_core) begin
    bit axi_edge;
    axi_edge = !bench.clk_axi;
    $fwrite(fd, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
            cycle, axi_edge, bench.rst_core_n, bench.rst_axi_n, bench.test_mode_pin, bench.scan_en_pin,
            bench.scan_in_pin, bench.hdr_valid_pin, bench.hdr_data_pin, bench.crd_valid_pin, bench.crd_data_pin,
            bench.dma_cmd_ready_pin, bench.dma_cpl_valid_pin, bench.dma_cpl_data_pin, bench.axi_awvalid_pin,
            bench.axi_awaddr_pin, bench.axi_awprot_pin, bench.axi_wvalid_pin, bench.axi_wdata_pin, bench.axi_wstrb_pin,
            bench.axi_bready_pin, bench.axi_arvalid_pin, bench.axi_araddr_pin, bench.axi_arprot_pin, bench.axi_rready_pin,
            bench.scan_out, bench.hdr_ready, bench.crd_ready, bench.dma_cmd_valid, bench.dma_cmd_data,
            bench.dma_cpl_ready, bench.axi_awready, bench.axi_wready, bench.axi_bvalid, bench.axi_bresp,
            bench.axi_arready, bench.axi_rvalid, bench.axi_rdata, bench.axi_rresp, bench.irq);
    $fflush(fd);
    cycle <= cycle + 1;
  end

  final $fclose(fd);

endmodule
