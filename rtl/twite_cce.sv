// Twite-CCE command-chain engine top level.
module twite_cce #(
  parameter int PREFETCH_DEPTH = 8
) (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // HEADER AND CREDIT LINKS
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [63:0]  hdr_data,
  input  logic         crd_valid,
  output logic         crd_ready,
  input  logic [23:0]  crd_data,

  // DMA LINKS
  output logic         dma_cmd_valid,
  input  logic         dma_cmd_ready,
  output logic [127:0] dma_cmd_data,
  input  logic         dma_cpl_valid,
  output logic         dma_cpl_ready,
  input  logic [47:0]  dma_cpl_data,

  // AXI4-LITE SLAVE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq
);

  // RESETS
  logic core_rst_n;
  logic axi_rst_n;

  // EVENT SOURCES
  logic         hdr_evt_valid;
  logic [32:0]  hdr_evt_data;
  logic         hdr_evt_grant;
  logic         crd_evt_valid;
  logic [12:0]  crd_evt_data;
  logic         crd_evt_grant;
  logic         cpl_evt_valid;
  logic [13:0]  cpl_evt_data;
  logic         cpl_evt_grant;
  logic         chain_evt_valid;
  logic [153:0] chain_evt_data;
  logic         chain_evt_grant;

  // PIPELINE TO CHAIN SEQUENCER
  logic         dma_req0_valid;
  logic [80:0]  dma_req0_data;
  logic         dma_req1_valid;
  logic [80:0]  dma_req1_data;
  logic         dma_credit;
  logic         pf_req_valid;
  logic [25:0]  pf_req_data;
  logic         pf_credit;
  logic         pend_set_valid;
  logic [8:0]   pend_set_xid;
  logic         queues_free;
  logic         issue_reserve;
  logic         issue_done;
  logic         core_ready;

  // STATUS QUEUE
  logic         stat_reserve;
  logic         stat_release;
  logic         stat_post_valid;
  logic [31:0]  stat_post_data;
  logic         pop_valid;
  logic         pop_ready;
  logic         pop_keep;
  logic         pop_done;
  logic [31:0]  pop_data;
  logic [9:0]   stat_count;
  logic [9:0]   stat_reserved;

  // CORE REGISTERS
  logic         open_valid;
  logic         open_ready;
  logic [8:0]   open_xid;
  logic [10:0]  open_ccw;
  logic [7:0]   open_pacing;
  logic [1:0]   open_port;
  logic         open_done;
  logic         open_ok;
  logic         close_valid;
  logic         close_ready;
  logic [8:0]   close_xid;
  logic         close_done;
  logic         desc_wr_valid;
  logic         desc_wr_ready;
  logic [10:0]  desc_wr_index;
  logic [63:0]  desc_wr_data;
  logic [15:0]  drop_cpl_count;
  logic [15:0]  drop_evt_count;
  logic [15:0]  proto_count;

  // REGISTER CROSSING
  logic         axi_up;
  logic         axi_copy_n;
  logic         core_up;
  logic         core_copy_n;
  logic         req_toggle;
  logic         req_write;
  logic         req_remove;
  logic [3:0]   req_index;
  logic [31:0]  req_wdata;
  logic         rsp_toggle;
  logic         rsp_error;
  logic [31:0]  rsp_rdata;
  logic         stat_waiting;

  // Protection and strobes are ignored, and the scan pins are joined to the
  // chains after placement.
  logic         unused_inputs;

  assign unused_inputs = ^{axi_awprot, axi_arprot, axi_wstrb, scan_in};
  assign scan_out      = 8'd0;

  // RESET SYNCHRONIZERS
  cce_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cce_reset_sync u_rst_axi (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  // LINK RECEIVERS
  cce_ingress u_ingress (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_data   (hdr_data),
    .evt_valid  (hdr_evt_valid),
    .evt_data   (hdr_evt_data),
    .evt_grant  (hdr_evt_grant)
  );

  cce_pacing u_pacing (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .crd_valid  (crd_valid),
    .crd_ready  (crd_ready),
    .crd_data   (crd_data),
    .evt_valid  (crd_evt_valid),
    .evt_data   (crd_evt_data),
    .evt_grant  (crd_evt_grant)
  );

  // CONTEXT PIPELINE
  cce_ctx_pipe u_ctx_pipe (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .hdr_evt_valid   (hdr_evt_valid),
    .hdr_evt_data    (hdr_evt_data),
    .hdr_evt_grant   (hdr_evt_grant),
    .crd_evt_valid   (crd_evt_valid),
    .crd_evt_data    (crd_evt_data),
    .crd_evt_grant   (crd_evt_grant),
    .cpl_evt_valid   (cpl_evt_valid),
    .cpl_evt_data    (cpl_evt_data),
    .cpl_evt_grant   (cpl_evt_grant),
    .chain_evt_valid (chain_evt_valid),
    .chain_evt_data  (chain_evt_data),
    .chain_evt_grant (chain_evt_grant),
    .close_valid     (close_valid),
    .close_ready     (close_ready),
    .close_xid       (close_xid),
    .open_done       (open_done),
    .open_ok         (open_ok),
    .close_done      (close_done),
    .dma_req0_valid  (dma_req0_valid),
    .dma_req0_data   (dma_req0_data),
    .dma_req1_valid  (dma_req1_valid),
    .dma_req1_data   (dma_req1_data),
    .dma_credit      (dma_credit),
    .pf_req_valid    (pf_req_valid),
    .pf_req_data     (pf_req_data),
    .pf_credit       (pf_credit),
    .pend_set_valid  (pend_set_valid),
    .pend_set_xid    (pend_set_xid),
    .queues_free     (queues_free),
    .issue_reserve   (issue_reserve),
    .issue_done      (issue_done),
    .stat_reserve    (stat_reserve),
    .stat_release    (stat_release),
    .stat_post_valid (stat_post_valid),
    .stat_post_data  (stat_post_data),
    .drop_cpl_count  (drop_cpl_count),
    .drop_evt_count  (drop_evt_count),
    .proto_count     (proto_count)
  );

  // CHAIN SEQUENCER
  cce_chain_seq #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_chain_seq (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .open_valid      (open_valid),
    .open_ready      (open_ready),
    .open_xid        (open_xid),
    .open_ccw        (open_ccw),
    .open_pacing     (open_pacing),
    .open_port       (open_port),
    .desc_wr_valid   (desc_wr_valid),
    .desc_wr_ready   (desc_wr_ready),
    .desc_wr_index   (desc_wr_index),
    .desc_wr_data    (desc_wr_data),
    .chain_evt_valid (chain_evt_valid),
    .chain_evt_data  (chain_evt_data),
    .chain_evt_grant (chain_evt_grant),
    .cpl_evt_valid   (cpl_evt_valid),
    .cpl_evt_data    (cpl_evt_data),
    .cpl_evt_grant   (cpl_evt_grant),
    .dma_req0_valid  (dma_req0_valid),
    .dma_req0_data   (dma_req0_data),
    .dma_req1_valid  (dma_req1_valid),
    .dma_req1_data   (dma_req1_data),
    .dma_credit      (dma_credit),
    .pf_req_valid    (pf_req_valid),
    .pf_req_data     (pf_req_data),
    .pf_credit       (pf_credit),
    .pend_set_valid  (pend_set_valid),
    .pend_set_xid    (pend_set_xid),
    .queues_free     (queues_free),
    .issue_reserve   (issue_reserve),
    .issue_done      (issue_done),
    .dma_cmd_valid   (dma_cmd_valid),
    .dma_cmd_ready   (dma_cmd_ready),
    .dma_cmd_data    (dma_cmd_data),
    .dma_cpl_valid   (dma_cpl_valid),
    .dma_cpl_ready   (dma_cpl_ready),
    .dma_cpl_data    (dma_cpl_data)
  );

  // STATUS QUEUE
  cce_status u_status (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .stat_reserve    (stat_reserve),
    .stat_release    (stat_release),
    .stat_post_valid (stat_post_valid),
    .stat_post_data  (stat_post_data),
    .pop_valid       (pop_valid),
    .pop_ready       (pop_ready),
    .pop_keep        (pop_keep),
    .pop_done        (pop_done),
    .pop_data        (pop_data),
    .stat_count      (stat_count),
    .stat_reserved   (stat_reserved)
  );

  // REGISTER SLAVE AND CROSSING
  cce_axi_regs u_axi_regs (
    .clk          (clk_axi),
    .rst_n        (axi_rst_n),
    .scan_en      (scan_en),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .irq          (irq),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_remove   (req_remove),
    .req_index    (req_index),
    .req_wdata    (req_wdata),
    .rsp_toggle   (rsp_toggle),
    .rsp_error    (rsp_error),
    .rsp_rdata    (rsp_rdata),
    .axi_up       (axi_up),
    .axi_copy_n   (axi_copy_n),
    .core_up      (core_up),
    .core_copy_n  (core_copy_n),
    .stat_waiting (stat_waiting)
  );

  cce_reg_core u_reg_core (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .axi_up         (axi_up),
    .axi_copy_n     (axi_copy_n),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_remove     (req_remove),
    .req_index      (req_index),
    .req_wdata      (req_wdata),
    .rsp_toggle     (rsp_toggle),
    .rsp_error      (rsp_error),
    .rsp_rdata      (rsp_rdata),
    .core_up        (core_up),
    .core_copy_n    (core_copy_n),
    .stat_waiting   (stat_waiting),
    .open_valid     (open_valid),
    .open_ready     (open_ready),
    .open_xid       (open_xid),
    .open_ccw       (open_ccw),
    .open_pacing    (open_pacing),
    .open_port      (open_port),
    .open_done      (open_done),
    .open_ok        (open_ok),
    .close_valid    (close_valid),
    .close_ready    (close_ready),
    .close_xid      (close_xid),
    .close_done     (close_done),
    .desc_wr_valid  (desc_wr_valid),
    .desc_wr_ready  (desc_wr_ready),
    .desc_wr_index  (desc_wr_index),
    .desc_wr_data   (desc_wr_data),
    .pop_valid      (pop_valid),
    .pop_ready      (pop_ready),
    .pop_keep       (pop_keep),
    .pop_done       (pop_done),
    .pop_data       (pop_data),
    .stat_count     (stat_count),
    .stat_reserved  (stat_reserved),
    .core_ready     (core_ready),
    .drop_cpl_count (drop_cpl_count),
    .drop_evt_count (drop_evt_count),
    .proto_count    (proto_count)
  );

endmodule
