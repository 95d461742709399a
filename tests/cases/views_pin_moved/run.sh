#!/usr/bin/env bash
# View check rejects a moved LEF pin and a dropped Liberty pin
set -uo pipefail

views=$1
routed_def=$2
design=nancy_dam
work=build/tests/views_pin_moved
mkdir -p "$work"
passed=0
failed=0

# Run the check on one set of views: check LOG LEF LIBERTY
check() {
  python3 scripts/check_views.py --def "$routed_def" --lef "$2" --liberty "$3" \
    --netlist "$views/$design.v" > "$work/$1" 2>&1
}

# Expect a failure that names the pin: rejected LOG PIN STATUS
rejected() {
  local log=$work/$1 pin=$2 status=$3
  if [ "$status" -eq 0 ]; then
    cat "$log"
    echo "FAIL: the check passed the damaged views"
    failed=$((failed + 1))
  elif [ "$status" -ne 1 ] || ! grep -qF "      $pin" "$log"; then
    cat "$log"
    echo "FAIL: the check stopped, but not on $pin"
    failed=$((failed + 1))
  else
    grep -B1 -F "      $pin" "$log"
    passed=$((passed + 1))
  fi
}

# Accept the views as written
echo "running the view check on $views"
if check good.log "$views/$design.lef" "$views/${design}_tt.lib"; then
  passed=$((passed + 1))
else
  cat "$work/good.log"
  echo "FAIL: the check rejected the views as written, so a rejection below would prove nothing"
  exit 1
fi

# Move wr_ready 0.192 um along the east edge in a copy of the LEF
echo "moving wr_ready in a copy of $views/$design.lef"
awk '
  /^  PIN wr_ready$/ { inside = 1 }
  inside && /^ +RECT / { $3 += 0.192; $5 += 0.192; $0 = "        " $0; inside = 0 }
  { print }' "$views/$design.lef" > "$work/moved_pin.lef"
if cmp -s "$views/$design.lef" "$work/moved_pin.lef"; then
  echo "FAIL: the pin was not moved"
  exit 1
fi
check moved_pin.log "$work/moved_pin.lef" "$views/${design}_tt.lib"
rejected moved_pin.log "wr_ready:" $?

# Drop car_ready from a copy of the typical Liberty
echo "dropping car_ready from a copy of $views/${design}_tt.lib"
awk '
  /^    pin\("car_ready"\) \{$/ { skip = 1 }
  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
  { print }' "$views/${design}_tt.lib" > "$work/dropped_pin.lib"
if grep -qF 'pin("car_ready")' "$work/dropped_pin.lib"; then
  echo "FAIL: the pin was not dropped"
  exit 1
fi
check dropped_pin.log "$views/$design.lef" "$work/dropped_pin.lib"
rejected dropped_pin.log "not in the Liberty: car_ready" $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
