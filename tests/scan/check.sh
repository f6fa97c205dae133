#!/bin/bash
# Run as: tests/scan/check.sh NETLIST OUTPUT_FOLDER
# The netlist must pass, and copies of it with a planted scan fault must fail.
here=$(dirname "$0")
netlist=$1
out=$2
status=0
"$here/run.sh" "$netlist" "$out/layout" || status=1

for fault in swap enable spare_clock; do
  python3 "$here/plant_fault.py" "$netlist" "$out/fault_$fault.v" "$fault" > "$out/fault_$fault.txt" 2>&1 &&
    ! "$here/run.sh" "$out/fault_$fault.v" "$out/fault_$fault" >> "$out/fault_$fault.txt" 2>&1
  if [ $? -eq 0 ] && grep -q "^FAIL chain\|off chains: [1-9]" "$out/fault_$fault.txt"; then
    echo "planted fault $fault: caught, $(grep -c '^FAIL chain' "$out/fault_$fault.txt") chains failed, $(grep -o 'off chains: [0-9]*' "$out/fault_$fault.txt")"
  else
    echo "planted fault $fault: MISSED (see $out/fault_$fault.txt)"
    status=1
  fi
done
exit $status
