#!/bin/sh
# Four-state poppy runs of the metal revision's bench under meco/held_probe_tb.sv, which watches the held
# count inside the block: exits 1 when the count differs from the clear's rule, a clear reaches it while the
# core clears its contexts, the credit run's sweep never meets a clear and an increment together, or a run fails.
# PROBE_SRC names the patched copy (rtl/ and tb/) and PROBE_OUT the folder.
root=$(cd "$(dirname "$0")/.." && pwd)
src=${PROBE_SRC:-$root/build/twite_cce_meco/src}
out=${PROBE_OUT:-$root/build/twite_cce_meco/verify/probe}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
{
  echo "$src/tb/twite_cce_tb.sv"
  echo "$root/meco/held_probe_tb.sv"
  ls "$src"/rtl/*.sv
  for m in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
           RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$m.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/files.f"
status=0
for test in credits exchanges reset_core; do
  if poppy sim -f "$out/files.f" -nospecify --top twite_cce_held_probe_tb +test=$test > "$out/$test.log" 2>&1 &&
     grep -q "^PROBE [0-9]* cycles" "$out/$test.log" && ! grep -q "PROBE FAIL" "$out/$test.log"; then
    echo "held probe, $test: pass, $(grep -o 'PROBE [0-9]* cycles with a clear and an increment together' "$out/$test.log")"
  else
    echo "held probe, $test: FAIL (see $out/$test.log)"
    grep -m3 "PROBE FAIL\|rror" "$out/$test.log"
    status=1
  fi
done
exit $status
