#!/bin/bash
set -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
export IR_LAYOUT=${IR_LAYOUT:-build/twite_cce/layout/finish.def}
export IR_SPEF=${IR_SPEF:-build/twite_cce/layout/finish.spef}
export IR_SOURCES=${IR_SOURCES:-signoff/power_sources.toml}
export IR_SRAM_REPORT=${IR_SRAM_REPORT:-build/sram_power_twite_cce.txt}
export IR_SIGNOFF=${IR_SIGNOFF:-build/signoff/twite_cce}
export IR_OUT=${IR_OUT:-build/ir_counted/twite_cce}
threads=${IR_THREADS:-4}

# An old summary must not stand for this run.
mkdir -p "$IR_OUT" && rm -f "$IR_OUT/summary.txt"
openroad -no_init -no_splash -exit -threads "$threads" flow/ir_counted.tcl > "$IR_OUT/ir_counted.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^IR COUNTED DONE" "$IR_OUT/ir_counted.log" || [ ! -s "$IR_OUT/summary.txt" ]; then
  grep -m1 "IR COUNTED FAIL" "$IR_OUT/ir_counted.log" || tail -5 "$IR_OUT/ir_counted.log"
  echo "IR COUNTED FAIL: exit $status, see $IR_OUT/ir_counted.log"
  exit 1
fi
cat "$IR_OUT/summary.txt"
