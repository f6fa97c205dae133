`timescale 1ns/1ps

module sram_port_counter #(
  parameter string INSTANCE = "",
  parameter string PORT = "A"
) (
  input logic clock,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);

  // Rising edges by the state {MEN, WEN, REN} that the macro samples
  longint edges [8];
  longint unknown = 0;

  initial foreach (edges[state]) edges[state] = 0;

  always @(posedge clock) begin
    if ($isunknown({memory_enable, write_enable, read_enable})) unknown++;
    else edges[{memory_enable, write_enable, read_enable}]++;
  end

  final $display("SRAM %s %s unknown %0d states 000:%0d 001:%0d 010:%0d 011:%0d 100:%0d 101:%0d 110:%0d 111:%0d",
                 INSTANCE, PORT, unknown, edges[0], edges[1], edges[2], edges[3], edges[4], edges[5], edges[6], edges[7]);

endmodule

module twite_cce_sram_counts_tb;

  twite_cce_tb bench ();

  // CONTEXT BANKS
  // A macro renamed or removed in the RTL stops the compile here.
  sram_port_counter #("u_ctx_pipe.u_ram_ctx0.u_macro", "A") ctx0_a (
    bench.dut.u_ctx_pipe.u_ram_ctx0.u_macro.A_CLK, bench.dut.u_ctx_pipe.u_ram_ctx0.u_macro.A_MEN,
    bench.dut.u_ctx_pipe.u_ram_ctx0.u_macro.A_WEN, bench.dut.u_ctx_pipe.u_ram_ctx0.u_macro.A_REN);
  sram_port_counter #("u_ctx_pipe.u_ram_ctx0.u_macro", "B") ctx0_b (
    bench.dut.u_ctx_pipe.u_ram_ctx0.u_macro.B_CLK, bench.dut.u_ctx_pipe.u_ram_ctx0.u_macro.B_MEN,
    bench.dut.u_ctx_pipe.u_ram_ctx0.u_macro.B_WEN, bench.dut.u_ctx_pipe.u_ram_ctx0.u_macro.B_REN);
  sram_port_counter #("u_ctx_pipe.u_ram_ctx1.u_macro", "A") ctx1_a (
    bench.dut.u_ctx_pipe.u_ram_ctx1.u_macro.A_CLK, bench.dut.u_ctx_pipe.u_ram_ctx1.u_macro.A_MEN,
    bench.dut.u_ctx_pipe.u_ram_ctx1.u_macro.A_WEN, bench.dut.u_ctx_pipe.u_ram_ctx1.u_macro.A_REN);
  sram_port_counter #("u_ctx_pipe.u_ram_ctx1.u_macro", "B") ctx1_b (
    bench.dut.u_ctx_pipe.u_ram_ctx1.u_macro.B_CLK, bench.dut.u_ctx_pipe.u_ram_ctx1.u_macro.B_MEN,
    bench.dut.u_ctx_pipe.u_ram_ctx1.u_macro.B_WEN, bench.dut.u_ctx_pipe.u_ram_ctx1.u_macro.B_REN);
  sram_port_counter #("u_ctx_pipe.u_ram_ctx2.u_macro", "A") ctx2_a (
    bench.dut.u_ctx_pipe.u_ram_ctx2.u_macro.A_CLK, bench.dut.u_ctx_pipe.u_ram_ctx2.u_macro.A_MEN,
    bench.dut.u_ctx_pipe.u_ram_ctx2.u_macro.A_WEN, bench.dut.u_ctx_pipe.u_ram_ctx2.u_macro.A_REN);
  sram_port_counter #("u_ctx_pipe.u_ram_ctx2.u_macro", "B") ctx2_b (
    bench.dut.u_ctx_pipe.u_ram_ctx2.u_macro.B_CLK, bench.dut.u_ctx_pipe.u_ram_ctx2.u_macro.B_MEN,
    bench.dut.u_ctx_pipe.u_ram_ctx2.u_macro.B_WEN, bench.dut.u_ctx_pipe.u_ram_ctx2.u_macro.B_REN);
  sram_port_counter #("u_ctx_pipe.u_ram_ctx3.u_macro", "A") ctx3_a (
    bench.dut.u_ctx_pipe.u_ram_ctx3.u_macro.A_CLK, bench.dut.u_ctx_pipe.u_ram_ctx3.u_macro.A_MEN,
    bench.dut.u_ctx_pipe.u_ram_ctx3.u_macro.A_WEN, bench.dut.u_ctx_pipe.u_ram_ctx3.u_macro.A_REN);
  sram_port_counter #("u_ctx_pipe.u_ram_ctx3.u_macro", "B") ctx3_b (
    bench.dut.u_ctx_pipe.u_ram_ctx3.u_macro.B_CLK, bench.dut.u_ctx_pipe.u_ram_ctx3.u_macro.B_MEN,
    bench.dut.u_ctx_pipe.u_ram_ctx3.u_macro.B_WEN, bench.dut.u_ctx_pipe.u_ram_ctx3.u_macro.B_REN);
  sram_port_counter #("u_ctx_pipe.u_ram_ctx4.u_macro", "A") ctx4_a (
    bench.dut.u_ctx_pipe.u_ram_ctx4.u_macro.A_CLK, bench.dut.u_ctx_pipe.u_ram_ctx4.u_macro.A_MEN,
    bench.dut.u_ctx_pipe.u_ram_ctx4.u_macro.A_WEN, bench.dut.u_ctx_pipe.u_ram_ctx4.u_macro.A_REN);
  sram_port_counter #("u_ctx_pipe.u_ram_ctx4.u_macro", "B") ctx4_b (
    bench.dut.u_ctx_pipe.u_ram_ctx4.u_macro.B_CLK, bench.dut.u_ctx_pipe.u_ram_ctx4.u_macro.B_MEN,
    bench.dut.u_ctx_pipe.u_ram_ctx4.u_macro.B_WEN, bench.dut.u_ctx_pipe.u_ram_ctx4.u_macro.B_REN);
  sram_port_counter #("u_ctx_pipe.u_ram_ctx5.u_macro", "A") ctx5_a (
    bench.dut.u_ctx_pipe.u_ram_ctx5.u_macro.A_CLK, bench.dut.u_ctx_pipe.u_ram_ctx5.u_macro.A_MEN,
    bench.dut.u_ctx_pipe.u_ram_ctx5.u_macro.A_WEN, bench.dut.u_ctx_pipe.u_ram_ctx5.u_macro.A_REN);
  sram_port_counter #("u_ctx_pipe.u_ram_ctx5.u_macro", "B") ctx5_b (
    bench.dut.u_ctx_pipe.u_ram_ctx5.u_macro.B_CLK, bench.dut.u_ctx_pipe.u_ram_ctx5.u_macro.B_MEN,
    bench.dut.u_ctx_pipe.u_ram_ctx5.u_macro.B_WEN, bench.dut.u_ctx_pipe.u_ram_ctx5.u_macro.B_REN);

  // DESCRIPTOR BANKS
  sram_port_counter #("u_chain_seq.u_ram_desc0.u_macro", "A") desc0_a (
    bench.dut.u_chain_seq.u_ram_desc0.u_macro.A_CLK, bench.dut.u_chain_seq.u_ram_desc0.u_macro.A_MEN,
    bench.dut.u_chain_seq.u_ram_desc0.u_macro.A_WEN, bench.dut.u_chain_seq.u_ram_desc0.u_macro.A_REN);
  sram_port_counter #("u_chain_seq.u_ram_desc1.u_macro", "A") desc1_a (
    bench.dut.u_chain_seq.u_ram_desc1.u_macro.A_CLK, bench.dut.u_chain_seq.u_ram_desc1.u_macro.A_MEN,
    bench.dut.u_chain_seq.u_ram_desc1.u_macro.A_WEN, bench.dut.u_chain_seq.u_ram_desc1.u_macro.A_REN);
  sram_port_counter #("u_chain_seq.u_ram_desc2.u_macro", "A") desc2_a (
    bench.dut.u_chain_seq.u_ram_desc2.u_macro.A_CLK, bench.dut.u_chain_seq.u_ram_desc2.u_macro.A_MEN,
    bench.dut.u_chain_seq.u_ram_desc2.u_macro.A_WEN, bench.dut.u_chain_seq.u_ram_desc2.u_macro.A_REN);
  sram_port_counter #("u_chain_seq.u_ram_desc3.u_macro", "A") desc3_a (
    bench.dut.u_chain_seq.u_ram_desc3.u_macro.A_CLK, bench.dut.u_chain_seq.u_ram_desc3.u_macro.A_MEN,
    bench.dut.u_chain_seq.u_ram_desc3.u_macro.A_WEN, bench.dut.u_chain_seq.u_ram_desc3.u_macro.A_REN);

  // STATUS RING
  sram_port_counter #("u_status.u_ram_status.u_macro", "A") status_a (
    bench.dut.u_status.u_ram_status.u_macro.A_CLK, bench.dut.u_status.u_ram_status.u_macro.A_MEN,
    bench.dut.u_status.u_ram_status.u_macro.A_WEN, bench.dut.u_status.u_ram_status.u_macro.A_REN);

  // RUN LENGTH
  // The counters print from their own final blocks, and the power divides by the whole run as sign-off does.
  final $display("SRAM run %s ns %.3f period_ns %.4f", bench.test_name, $realtime, bench.period_ns);

endmodule
