#!/bin/sh
# Three seeds must pass, and a run whose resets are never asserted must fail.
root=$(cd "$(dirname "$0")/../.." && pwd)
status=0
for seed in 1 2 3; do
  "$root/tools/xcheck.sh" "$seed" || status=1
done
if "$root/tools/xcheck.sh" 4 +no_reset > /dev/null; then
  echo "XCHECK FAIL: the run without reset was not caught"
  status=1
fi
exit $status
