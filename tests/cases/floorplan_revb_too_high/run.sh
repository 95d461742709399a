#!/usr/bin/env bash
# Floorplan check rejects a revision B die higher than 88% of revision A's
set -euo pipefail

revb_def=$1
floorplan=$2
chains=$3
stage=${4:-6_place}
work=build/tests/floorplan_revb_too_high
mkdir -p "$work"

# Raise the die's north edge by two rows (0.54 um)
echo "raising the die of a copy of $revb_def by 0.54 um"
awk '/^DIEAREA \(/ { $8 = $8 + 540 } { print }' "$revb_def" > "$work/too_high.def"
if cmp -s "$revb_def" "$work/too_high.def"; then
  echo "FAIL: the die was not changed"
  exit 1
fi
grep "^DIEAREA" "$work/too_high.def"

# Expect the check to fail on the die height
echo "running the floorplan check on the raised DEF"
if python3 scripts/check_floorplan.py --revision B --def "$work/too_high.def" --floorplan "$floorplan" \
     --chains "$chains" --stage "$stage" > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL: the check passed a die higher than 88% of revision A's"
  exit 1
fi
if ! grep -q "^FAIL  die height" "$work/check.log"; then
  cat "$work/check.log"
  echo "FAIL: the check failed, but not on the die height"
  exit 1
fi
grep "^FAIL  die height" "$work/check.log"
echo "1 passed, 0 failed"
