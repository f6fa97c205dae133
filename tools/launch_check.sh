#!/bin/sh
# Four-state poppy runs of tests/cases/launch_flops_tb.sv: exits 1 when a flop that launches into the
# other domain changes between edges of its own clock, or a run fails.
# LAUNCH_RTL, LAUNCH_TB and LAUNCH_OUT name another revision's sources and folder, LAUNCH_PERIOD its clk_core period in ns.
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${LAUNCH_RTL:-$root/rtl}
tb=${LAUNCH_TB:-$root/tb}
out=${LAUNCH_OUT:-$root/build/bench/launch}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
{
  echo "$tb/twite_cce_tb.sv"
  echo "$root/tests/cases/launch_flops_tb.sv"
  ls "$rtl"/*.sv
  for m in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
           RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$m.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/files.f"
status=0
for test in reset_core reset_axi reset_sweep workload; do
  if poppy sim -f "$out/files.f" -nospecify --top twite_cce_launch_tb +test=$test ${LAUNCH_PERIOD:+"+period_ns=$LAUNCH_PERIOD"} > "$out/$test.log" 2>&1; then
    echo "launch flops, $test: pass"
  else
    echo "launch flops, $test: FAIL (see $out/$test.log)"
    grep -m3 -i "error\|launch flop" "$out/$test.log"
    status=1
  fi
done
exit $status
