#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)

# Revision's sources and folder
rtl=${SRAM_RTL:-$root/rtl}
tb=${SRAM_TB:-$root/tb}
out=${SRAM_OUT:-$root/build/sram_power/twite_cce}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for folder in "$rtl" "$tb"; do
  [ -d "$folder" ] || { echo "sram counts: FAIL (no folder $folder)"; exit 1; }
done
rtl=$(cd "$rtl" && pwd)
tb=$(cd "$tb" && pwd)

# FILES
mkdir -p "$out"
{
  echo "$tb/twite_cce_tb.sv"
  echo "$root/tests/sram_power/sram_counts_tb.sv"
  ls "$rtl"/*.sv
  for m in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
           RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$m.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/files.f"

# WORKLOAD
cd "$root"
if poppy sim -f "$out/files.f" -nospecify --top twite_cce_sram_counts_tb +test=workload \
     ${SRAM_PERIOD:+"+period_ns=$SRAM_PERIOD"} > "$out/counts.log" 2>&1; then
  echo "sram counts: $out/counts.log"
else
  echo "sram counts: FAIL (see $out/counts.log)"
  grep -m3 -i "error" "$out/counts.log"
  exit 1
fi
