#!/usr/bin/env bash
# ECO patch check rejects a damaged patch
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 LAYOUT_NETLIST CHANGED_NETLIST PATCH LIBERTY..."
  exit 2
fi
layout=$1
changed=$2
patch=$3
shift 3
work=build/tests/eco_patch_damaged
mkdir -p "$work"
passed=0
failed=0

# Expect the patch to pass or to fail: expect NAME PATCH STATUS WORDS
expect() {
  local name=$1 file=$2 wanted=$3 words=$4
  python3 scripts/eco_diff.py --layout "$layout" --synthesis "$changed" --liberty "${libraries[@]}" \
    --ignore-port scan_out --check "$file" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq "$wanted" ] && grep -qF "$words" "$work/$name.log"; then
    echo "pass  $name: exit $status, '$words'"
    passed=$((passed + 1))
  else
    tail -n 5 "$work/$name.log"
    echo "FAIL  $name: exit $status, expected $wanted and '$words'"
    failed=$((failed + 1))
  fi
}
libraries=("$@")

# The patch as written
echo "checking $patch against $layout"
expect written "$patch" 0 "makes the layout's netlist equal"

# One input of the first added cell moved to another cell's input net
first=$(grep -m 1 '^connect .* [A-Z][A-Z0-9]* old ' "$patch")
other=$(grep '^connect .* old ' "$patch" | awk -v net="$(echo "$first" | awk '{ print $5 }')" '$5 != net { print $5; exit }')
if [ -z "$first" ] || [ -z "$other" ]; then
  echo "FAIL  no input connection to damage in $patch"
  exit 1
fi
awk -v line="$first" -v net="$other" '$0 == line { $5 = net } { print }' "$patch" > "$work/moved_input.txt"
expect moved_input "$work/moved_input.txt" 1 "still differs"

# The last reconnection left out
last=$(grep -n '^reconnect ' "$patch" | tail -n 1 | cut -d: -f1)
sed "${last}d" "$patch" > "$work/lost_reconnection.txt"
expect lost_reconnection "$work/lost_reconnection.txt" 1 "still differs"

# A line that cannot be read
sed '0,/^connect /s//connekt /' "$patch" > "$work/unreadable.txt"
expect unreadable "$work/unreadable.txt" 1 "cannot read"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
