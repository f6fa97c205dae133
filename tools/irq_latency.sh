#!/bin/sh
# Four-state simulator runs of the bench under tests/irq_latency/irq_probe_tb.sv, which times irq in clk_core
# cycles: from the header or completion handshake that posts into an empty queue to the rise, and from the
# R handshake of the pop that takes the last entry to the fall. Exits 1 when a run fails or times nothing.
# IRQ_SRC names the copy (rtl/ and tb/) and IRQ_OUT the folder.
root=$(cd "$(dirname "$0")/.." && pwd)
src=${IRQ_SRC:-$root}
out=${IRQ_OUT:-$root/build/irq_latency}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
{
  echo "$src/tb/twite_cce_tb.sv"
  echo "$root/tests/irq_latency/irq_probe_tb.sv"
  ls "$src"/rtl/*.sv
  for m in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
           RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$m.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/files.f"
status=0
for test in status reset_axi; do
  if poppy sim -f "$out/files.f" -nospecify --top twite_cce_irq_probe_tb +test=$test > "$out/$test.log" 2>&1 &&
     grep -q "^PROBE irq rise" "$out/$test.log" && ! grep -q "PROBE FAIL" "$out/$test.log"; then
    echo "irq latency, $test:"
    grep "^PROBE irq" "$out/$test.log"
  else
    echo "irq latency, $test: FAIL (see $out/$test.log)"
    grep -m3 "PROBE FAIL\|rror" "$out/$test.log"
    status=1
  fi
done
exit $status
