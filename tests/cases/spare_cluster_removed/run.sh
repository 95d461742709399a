#!/usr/bin/env bash
# Spare check rejects a layout without a cluster that alone covers some cells
set -euo pipefail

layout_def=$1
settings=$2
chains=$3
work=build/tests/spare_cluster_removed
mkdir -p "$work"

# Find the cluster that alone covers the most cells
echo "running the spare check on $layout_def"
python3 scripts/check_spares.py --def "$layout_def" --settings "$settings" --chains "$chains" > "$work/clean.log" 2>&1 || {
  cat "$work/clean.log"
  echo "FAIL: the check fails on the layout itself"
  exit 1
}
cluster=$(sed -n 's/^sole cover: cluster \([0-9]*\) alone covers [0-9]* .*/\1/p' "$work/clean.log" | head -1)
if [ -z "$cluster" ]; then
  echo "FAIL: no cluster is the only cover of any cell"
  exit 1
fi
grep "^sole cover: cluster $cluster " "$work/clean.log"

# Remove its cells from the components
name=$(printf 'spare_%02d_' "$cluster")
echo "removing the cells $name* from a copy"
awk -v prefix="    - $name" '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && index($0, prefix) == 1 { skip = 1 }
  skip { if ($0 ~ /;[[:space:]]*$/) skip = 0; next }
  { print }' "$layout_def" > "$work/removed.def"
removed=$(( $(grep -c "^    - $name" "$layout_def") - $(grep -c "^    - $name" "$work/removed.def" || true) ))
echo "removed $removed cells"
if [ "$removed" -eq 0 ]; then
  echo "FAIL: no cell was removed"
  exit 1
fi

# Expect the check to fail on the distance
if python3 scripts/check_spares.py --def "$work/removed.def" --settings "$settings" --chains "$chains" \
     > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL: the check passed a layout without cluster $cluster"
  exit 1
fi
if ! grep -q "FAIL  every logic cell lies within" "$work/check.log"; then
  cat "$work/check.log"
  echo "FAIL: the check failed, but not on the distance"
  exit 1
fi
grep "FAIL" "$work/check.log"
echo "1 passed, 0 failed"
