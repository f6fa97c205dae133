#!/bin/sh
# Four-state run of tests/xcheck in poppy: exits 1 when a control output is X or Z after reset.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
# XCHECK_RTL and XCHECK_OUT name another revision's RTL and folder, such as the ECO's patched copy.
rtl=${XCHECK_RTL:-$root/rtl}
out=${XCHECK_OUT:-$root/build/bench/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
{
  echo "$root/tests/xcheck/xcheck_tb.sv"
  ls "$rtl"/*.sv
  for m in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
           RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$m.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/files.f"
seed=${1:-1}
[ $# -gt 0 ] && shift
cd "$root"
poppy sim -f "$out/files.f" -nospecify --top tb --seed "$seed" "$@" > "$out/seed$seed.log" 2>&1 || status=$?
grep -E "XCHECK|unknown" "$out/seed$seed.log" | head -12
grep -q "XCHECK PASS" "$out/seed$seed.log" || exit 1
exit ${status:-0}
