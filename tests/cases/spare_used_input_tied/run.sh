#!/usr/bin/env bash
# Spare check rejects a used spare input left on its tie net
set -euo pipefail

layout_def=$1
settings=$2
chains=$3
record=$4
work=build/tests/spare_used_input_tied
mkdir -p "$work"

# Check the changed layout as it is
echo "running the spare check on $layout_def with $record"
python3 scripts/check_spares.py --def "$layout_def" --settings "$settings" --chains "$chains" --used "$record" \
  > "$work/clean.log" 2>&1 || {
  cat "$work/clean.log"
  echo "FAIL: the check fails on the layout itself"
  exit 1
}

# Pick the first used spare input that the check found on a logic net
read -r spare pin < <(sed -n 's/^used \(spare_[0-9]*_[0-9]*\) [^:]*: inputs on logic \([A-Za-z0-9]*\)[ ,].*/\1 \2/p' \
  "$work/clean.log" | grep -v " none$" | head -1) || true
if [ -z "${spare:-}" ] || [ -z "${pin:-}" ]; then
  echo "FAIL: the record uses no spare input on a logic net"
  exit 1
fi
tie=$(grep -o -m1 "^    - ${spare%_*}_[0-9]*_low " "$layout_def" | awk '{ print $2 }' || true)
if [ -z "$tie" ]; then
  echo "FAIL: no tie-low net of the cluster of $spare"
  exit 1
fi

# Move that input back onto the tie net in a copy
echo "moving $spare/$pin back onto $tie in a copy"
awk -v token="( $spare $pin )" -v tie="$tie" '
  /^NETS / { inside = 1 }
  /^END NETS/ { inside = 0 }
  inside && (at = index($0, " " token)) > 0 {
    $0 = substr($0, 1, at - 1) substr($0, at + length(token) + 1)
    moved++
  }
  inside && index($0, "    - " tie " ") == 1 {
    $0 = "    - " tie " " token substr($0, length(tie) + 7)
    added++
  }
  { print }
  END { if (moved != 1 || added != 1) exit 1 }' "$layout_def" > "$work/tied.def" || {
  echo "FAIL: could not move $spare/$pin in the copy"
  exit 1
}
grep -m1 "^    - $tie " "$work/tied.def" | cut -c1-120

# Expect the check to fail on the moved pin
if python3 scripts/check_spares.py --def "$work/tied.def" --settings "$settings" --chains "$chains" \
     --used "$record" > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL: the check passed a layout with $spare/$pin on $tie"
  exit 1
fi
if ! grep -qF "FAIL  every used spare pin is on its recorded net (1 not: $spare/$pin on $tie," "$work/check.log"; then
  cat "$work/check.log"
  echo "FAIL: the check failed, but not on $spare/$pin"
  exit 1
fi
grep "FAIL" "$work/check.log"
echo "1 passed, 0 failed"
