`timescale 1ns/1ps

module twite_cce_launch_tb;

  twite_cce_tb bench ();

  // LAUNCH FLOPS
  // A flop renamed or removed in the RTL stops the compile here.
  typedef struct packed {
    logic core_up;
    logic core_copy_n;
    logic rsp_toggle;
    logic rsp_error;
    logic [31:0] rsp_rdata;
    logic stat_waiting;
  } core_launch_t;

  typedef struct packed {
    logic axi_up;
    logic axi_copy_n;
    logic req_toggle;
    logic access_write;
    logic access_remove;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;
  } axi_launch_t;

  core_launch_t core_launch;
  axi_launch_t axi_launch;

  assign core_launch = {
    bench.dut.u_reg_core.core_up,
    bench.dut.u_reg_core.u_copy_sync.q,
    bench.dut.u_reg_core.rsp_toggle,
    bench.dut.u_reg_core.rsp_error,
    bench.dut.u_reg_core.rsp_rdata,
    bench.dut.u_reg_core.stat_waiting
  };

  assign axi_launch = {
    bench.dut.u_axi_regs.axi_up,
    bench.dut.u_axi_regs.u_copy_sync.q,
    bench.dut.u_axi_regs.req_toggle,
    bench.dut.u_axi_regs.access_write,
    bench.dut.u_axi_regs.access_remove,
    bench.dut.u_axi_regs.access_addr,
    bench.dut.u_axi_regs.access_wdata
  };

  function automatic string core_changed(input core_launch_t a, input core_launch_t b);
    string s = "";
    if (a.core_up !== b.core_up) s = {s, " core_up"};
    if (a.core_copy_n !== b.core_copy_n) s = {s, " core_copy_n"};
    if (a.rsp_toggle !== b.rsp_toggle) s = {s, " rsp_toggle"};
    if (a.rsp_error !== b.rsp_error) s = {s, " rsp_error"};
    if (a.rsp_rdata !== b.rsp_rdata) s = {s, " rsp_rdata"};
    if (a.stat_waiting !== b.stat_waiting) s = {s, " stat_waiting"};
    return s;
  endfunction

  function automatic string axi_changed(input axi_launch_t a, input axi_launch_t b);
    string s = "";
    if (a.axi_up !== b.axi_up) s = {s, " axi_up"};
    if (a.axi_copy_n !== b.axi_copy_n) s = {s, " axi_copy_n"};
    if (a.req_toggle !== b.req_toggle) s = {s, " req_toggle"};
    if (a.access_write !== b.access_write) s = {s, " access_write"};
    if (a.access_remove !== b.access_remove) s = {s, " access_remove"};
    if (a.access_addr !== b.access_addr) s = {s, " access_addr"};
    if (a.access_wdata !== b.access_wdata) s = {s, " access_wdata"};
    return s;
  endfunction

  // EDGES
  // Test mode joins the reset pins to the flops directly, so a change when it is entered or left
  // is not judged.
  realtime core_edge = -1.0;
  realtime axi_edge = -1.0;
  realtime mode_change = -1.0;
  longint core_changes = 0;
  longint axi_changes = 0;

  always @(posedge bench.clk_core) core_edge = $realtime;
  always @(posedge bench.clk_axi) axi_edge = $realtime;
  always @(bench.test_mode_pin) mode_change = $realtime;

  // CHECKS
  core_launch_t core_was = '0;
  axi_launch_t axi_was = '0;

  always @(core_launch) begin
    if (bench.judge && !bench.test_mode_pin && $realtime != mode_change) begin
      core_changes++;
      if ($realtime != core_edge) begin
        $error("clk_core launch flop changed %.3f ns after a clk_core edge:%s", $realtime - core_edge,
               core_changed(core_was, core_launch));
        bench.fail("a clk_core launch flop changed between clk_core edges");
      end
    end
    core_was = core_launch;
  end

  always @(axi_launch) begin
    if (bench.judge && !bench.test_mode_pin && $realtime != mode_change) begin
      axi_changes++;
      if ($realtime != axi_edge) begin
        $error("clk_axi launch flop changed %.3f ns after a clk_axi edge:%s", $realtime - axi_edge,
               axi_changed(axi_was, axi_launch));
        bench.fail("a clk_axi launch flop changed between clk_axi edges");
      end
    end
    axi_was = axi_launch;
  end

  final $display("launch flops: %0d clk_core and %0d clk_axi changes judged", core_changes, axi_changes);

endmodule
