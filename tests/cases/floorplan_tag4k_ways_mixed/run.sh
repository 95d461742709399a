#!/usr/bin/env bash
# Floorplan check of the derivative rejects a tag column that mixes bank ways
set -euo pipefail

placed_def=$1
floorplan=$2
chains=$3
pin_order=$4
stage=${5:-6_place}
work=build/tests/floorplan_tag4k_ways_mixed
mkdir -p "$work"

# Swap the upper macros of bank 0's ways 0 and 1, place and orientation
echo "swapping the upper tag macros of bank 0, ways 0 and 1, in a copy of $placed_def"
awk '
  function way(line) {
    if (index(line, "- u_tag_lookup.g_bank\\[0\\].g_half\\[1\\].g_way\\[0\\].u_ram.u_macro ")) return 0
    if (index(line, "- u_tag_lookup.g_bank\\[0\\].g_half\\[1\\].g_way\\[1\\].u_ram.u_macro ")) return 1
    return -1
  }
  FNR == NR { if (way($0) >= 0) { match($0, /\+ FIXED .*;/); place[way($0)] = substr($0, RSTART, RLENGTH) } next }
  way($0) >= 0 { sub(/\+ FIXED .*;/, place[1 - way($0)]) }
  { print }' "$placed_def" "$placed_def" > "$work/ways_mixed.def"
if cmp -s "$placed_def" "$work/ways_mixed.def"; then
  echo "FAIL: the macros were not moved"
  exit 1
fi
grep -F '.g_half\[1\].g_way\[' "$work/ways_mixed.def" | grep -F u_macro | sed -n 1,2p

# Expect the check to fail on the stacking rule
echo "running the derivative's floorplan check on the damaged DEF"
if python3 scripts/check_floorplan.py --revision A --part tag4k --def "$work/ways_mixed.def" \
     --floorplan "$floorplan" --chains "$chains" --pin-order "$pin_order" --stage "$stage" \
     > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL: the check passed a tag column of two bank ways"
  exit 1
fi
if ! grep -q "^FAIL  each tag column stacks.*mixes bank ways" "$work/check.log"; then
  cat "$work/check.log"
  echo "FAIL: the check failed, but not on the stacking rule"
  exit 1
fi
grep "^FAIL" "$work/check.log"
echo "1 passed, 0 failed"
