#!/usr/bin/env bash
# Pin comparison rejects a moved pin
set -euo pipefail

reference_def=$1
candidate_def=$2
shift 2
work=build/tests/compare_pins_moved
mkdir -p "$work"

# Move wr_ready 0.48 um up the east edge of revision B
echo "moving wr_ready in a copy of $candidate_def"
awk '
  /^    - wr_ready / { inside = 1 }
  inside && /\+ (FIXED|PLACED) \(/ {
    match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
    split(substr($0, RSTART + 2, RLENGTH - 4), place, " ")
    sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " place[1] " " place[2] + 480 " )")
    inside = 0
  }
  { print }' "$candidate_def" > "$work/moved_pin.def"
if cmp -s "$candidate_def" "$work/moved_pin.def"; then
  echo "FAIL: the pin was not moved"
  exit 1
fi

# Expect the comparison to fail on that pin
echo "running the pin comparison on the damaged DEF"
if python3 scripts/compare_pins.py "$reference_def" "$work/moved_pin.def" "$@" > "$work/compare.log" 2>&1; then
  cat "$work/compare.log"
  echo "FAIL: the comparison passed a moved pin"
  exit 1
fi
if ! grep -q "FAIL .*east pins keep their place" "$work/compare.log" || ! grep -q "wr_ready:" "$work/compare.log"; then
  cat "$work/compare.log"
  echo "FAIL: the comparison failed, but not on the moved pin"
  exit 1
fi
grep -E "FAIL|wr_ready:" "$work/compare.log"
echo "1 passed, 0 failed"
