#!/bin/bash
# Run as: tests/scan/run.sh NETLIST OUTPUT_FOLDER
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "$1")
out=$(realpath -m "$2")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
test -s "$netlist" || { echo "SCAN FAIL: no netlist $netlist"; exit 1; }

# TRACE
python3 "$root/tests/scan/trace_chains.py" "$netlist" --plusargs "$out/chains.args" > "$out/trace.txt"
traced=$?

# FILES
{
  echo "$root/tests/scan/scan_tb.sv"
  echo "$netlist"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for memory in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$memory.v"
  done
} > "$out/files.f"

# SHIFT
"$root/tools/scan_sim.sh" "$out/files.f" "$out/chains.args" "$out/shift.log"
simulated=$?

# VERDICT
failed=0
for k in 0 1 2 3 4 5 6 7; do
  trace_line=$(grep "^chain $k:" "$out/trace.txt" | sed "s/^chain $k: //")
  shift_line=$(grep -E "SCAN (PASS|FAIL) chain $k:" "$out/shift.log" | sed "s/.*chain $k: //")
  verdict=FAIL
  if [[ $trace_line == *"traced ok"* ]] && grep -q "SCAN PASS chain $k:" "$out/shift.log"; then
    verdict=PASS
  fi
  echo "$verdict chain $k: ${trace_line:-not traced}, ${shift_line:-no shift verdict}"
  [ $verdict = PASS ] || failed=$((failed + 1))
done
grep "^scan flops" "$out/trace.txt"
if [ $traced -ne 0 ] || [ $simulated -ne 0 ] || [ $failed -ne 0 ]; then
  echo "scan shift: FAIL ($failed chains failed, trace exit $traced, simulation exit $simulated, log $out/shift.log)"
  exit 1
fi
echo "scan shift: PASS"
