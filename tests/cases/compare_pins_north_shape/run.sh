#!/usr/bin/env bash
# Pin comparison in one slot rejects a widened north pin
set -euo pipefail

reference_def=$1
candidate_def=$2
work=build/tests/compare_pins_north_shape
mkdir -p "$work"

# Widen cpl_valid on the north edge of a copy
echo "widening cpl_valid in a copy of $candidate_def"
awk '
  /^    - cpl_valid \+ NET/ { inside = 1 }
  inside && /\+ LAYER M[0-9]+ \(/ {
    sub(/\( -12 /, "( -36 ")
    sub(/\( 12 /, "( 36 ")
    inside = 0
  }
  { print }' "$candidate_def" > "$work/wide_pin.def"
if cmp -s "$candidate_def" "$work/wide_pin.def"; then
  echo "FAIL: the pin was not widened"
  exit 1
fi

# Expect the comparison to fail on that pin
echo "running the pin comparison for one slot on the damaged DEF"
if python3 scripts/compare_pins.py --same-outline "$reference_def" "$work/wide_pin.def" > "$work/compare.log" 2>&1; then
  cat "$work/compare.log"
  echo "FAIL: the comparison passed a widened pin"
  exit 1
fi
if ! grep -q "FAIL .*north pins keep their place" "$work/compare.log" || ! grep -q "cpl_valid:" "$work/compare.log"; then
  cat "$work/compare.log"
  echo "FAIL: the comparison failed, but not on the widened pin"
  exit 1
fi
grep -E "FAIL|cpl_valid:" "$work/compare.log"
echo "1 passed, 0 failed"
