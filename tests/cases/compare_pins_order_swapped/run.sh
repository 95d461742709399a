#!/usr/bin/env bash
# Order comparison rejects two pins that change places on an edge
set -euo pipefail

reference_def=$1
candidate_def=$2
candidate_order=$3
work=build/tests/compare_pins_order_swapped
mkdir -p "$work"

# Swap car_sop and car_eop on the west edge of the candidate
echo "swapping car_sop and car_eop in a copy of $candidate_def"
awk '
  /^    - car_(sop|eop) / { name = $2; inside = 1 }
  inside && /\+ (FIXED|PLACED) \(/ {
    match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
    split(substr($0, RSTART + 2, RLENGTH - 4), place, " ")
    shift = (name == "car_sop") ? 96 : -96
    sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " place[1] " " place[2] + shift " )")
    inside = 0
  }
  { print }' "$candidate_def" > "$work/swapped.def"
if cmp -s "$candidate_def" "$work/swapped.def"; then
  echo "FAIL: the pins were not moved"
  exit 1
fi

# Expect the comparison to fail on the west edge's order
echo "running the order comparison on the damaged DEF"
if python3 scripts/compare_pins.py "$reference_def" "$work/swapped.def" --order-only "$candidate_order" \
     > "$work/compare.log" 2>&1; then
  cat "$work/compare.log"
  echo "FAIL: the comparison passed two swapped pins"
  exit 1
fi
if ! grep -q "FAIL .*west pins keep their order" "$work/compare.log"; then
  cat "$work/compare.log"
  echo "FAIL: the comparison failed, but not on the west edge's order"
  exit 1
fi
grep -E "FAIL|car_sop|car_eop" "$work/compare.log" | head -6
echo "1 passed, 0 failed"
