#!/usr/bin/env bash
# Floorplan check rejects a pin on the wrong edge
set -euo pipefail

placed_def=$1
floorplan=$2
chains=$3
stage=${4:-6_place}
work=build/tests/floorplan_wrong_edge
mkdir -p "$work"

# Move car_valid from the west edge to the east edge
die_ux=$(sed -n 's/^DIEAREA ( [0-9-]* [0-9-]* ) ( \([0-9]*\) [0-9]* ) ;/\1/p' "$placed_def")
echo "moving car_valid to x = $die_ux"
awk -v x="$die_ux" '
  /^    - car_valid / { inside = 1 }
  inside && /\+ (FIXED|PLACED) \(/ { sub(/\( [0-9-]+ /, "( " x - 35 " "); inside = 0 }
  { print }' "$placed_def" > "$work/wrong_edge.def"
if cmp -s "$placed_def" "$work/wrong_edge.def"; then
  echo "FAIL: the pin was not moved"
  exit 1
fi

# Expect the check to fail on that pin
echo "running the floorplan check on the damaged DEF"
if python3 scripts/check_floorplan.py --revision A --def "$work/wrong_edge.def" --floorplan "$floorplan" \
     --chains "$chains" --stage "$stage" > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL: the check passed a pin on the wrong edge"
  exit 1
fi
if ! grep -q "car_valid on the east edge" "$work/check.log"; then
  cat "$work/check.log"
  echo "FAIL: the check failed, but not on the moved pin"
  exit 1
fi
grep "car_valid" "$work/check.log"
echo "1 passed, 0 failed"
