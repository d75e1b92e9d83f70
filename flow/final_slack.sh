#!/bin/sh
# The routed timing of one level as the flow's final stage reports it (function mode, SS and FF, with
# each corner's SPEF): worst setup and hold slack must both be read and be 0 or more.
level=$1
report=$2

status=0
for delay in max min; do
  slack=$(awk -v key="worst slack $delay" 'index($0, key) == 1 {print $4}' "$report" 2>/dev/null)
  check=$([ $delay = max ] && echo setup || echo hold)
  if ! printf '%s\n' "$slack" | grep -Eq '^-?[0-9]+(\.[0-9]+)?$'; then
    echo "FAIL $level/$check: no worst $check slack in $report"
    status=1
  elif awk -v slack="$slack" 'BEGIN {exit !(slack < 0)}'; then
    echo "FAIL $level/$check: final worst $check slack $slack ps"
    status=1
  else
    echo "PASS $level/$check: final worst $check slack $slack ps"
  fi
done
exit $status
