#!/bin/sh
level=$1
place=$2
pending=$3

slacks=""
for mode in func bist shift; do
  slack=$(awk '/^worst slack max/ {printf "%+.1f", $4}' "$place/timing_$mode.rpt" 2>/dev/null)
  slacks="$slacks $mode ${slack:-none}"
done
utilization=$(sed -n 's/^[A-Z]* placed_utilization: .* rows, \([0-9.]*\) .*/\1/p' "$place/check.log")
rules=$(grep -o '^FAIL [^:/]*' "$place/check.log" | cut -d' ' -f2 | sort -u | tr '\n' ' ' | sed 's/ $//')
verdict=$(grep '^SIGNOFF' "$place/early.log" | tail -n 1 | awk '{print $1, $2}')

echo "$level: WNS (ps)$slacks, utilization ${utilization:-none}, floorplan rules failing: ${rules:-none}, early ${verdict:-no verdict}"

# a check that ended early, a failing rule that is not pending or an early verdict other than
# its best fails the level
status=0
if ! grep -q '^check: [0-9]* failed' "$place/check.log" || [ -z "$utilization" ]; then
  echo "$level: the floorplan check did not finish, see $place/check.log"
  status=1
fi
for rule in $rules; do
  if ! grep -q "^floorplan/$level/$rule " "$pending"; then
    echo "$level: floorplan rule $rule fails and is not pending"
    status=1
  fi
done
# placed slack may lie up to 35 ps below zero, which the clock tree and routing repair must make up
for mode in func bist shift; do
  slack=$(awk '/^worst slack max/ {print $4}' "$place/timing_$mode.rpt" 2>/dev/null)
  if [ -z "$slack" ]; then
    echo "$level: no placed timing in $mode"
    status=1
  elif awk -v slack="$slack" 'BEGIN {exit !(slack < -35)}'; then
    echo "$level: placed worst slack $slack ps in $mode, below -35 ps"
    status=1
  fi
done
if [ "$verdict" != "SIGNOFF PARTIAL" ]; then
  echo "$level: the early sign-off did not end SIGNOFF PARTIAL, see $place/early.log"
  status=1
fi
exit $status
