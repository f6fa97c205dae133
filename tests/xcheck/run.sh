#!/bin/sh
# Three seeds must pass, and a run whose resets are never asserted must fail. XCHECK_PERIOD sets clk_core's period in ns.
root=$(cd "$(dirname "$0")/../.." && pwd)
status=0
for seed in 1 2 3; do
  "$root/tools/xcheck.sh" "$seed" ${XCHECK_PERIOD:+"+period_ns=$XCHECK_PERIOD"} || status=1
done
if "$root/tools/xcheck.sh" 4 +no_reset ${XCHECK_PERIOD:+"+period_ns=$XCHECK_PERIOD"} > /dev/null; then
  echo "XCHECK FAIL: the run without reset was not caught"
  status=1
fi
exit $status
