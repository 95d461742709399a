#!/usr/bin/env bash
# ECO proof rejects a routed netlist with an input of a new cell moved
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 NETLIST PATCH DAMAGED PROVE_COMMAND..."
  exit 2
fi
netlist=$1
patch=$2
damaged=$3
shift 3
work=$(dirname "$damaged")
mkdir -p "$work"

# Tie the first input of the first added cell to the net of its second
cell=$(awk '$1 == "add" { print $2; exit }' "$patch")
pins=($(awk -v cell="$cell" '$1 == "connect" && $2 == cell && $4 == "old" { print $3 }' "$patch"))
if [ -z "$cell" ] || [ "${#pins[@]}" -lt 2 ]; then
  echo "FAIL: no added cell with two inputs in $patch"
  exit 1
fi
python3 tests/netlist/edit_netlist.py "$netlist" "$damaged" move-pin --instance "$cell" \
  --pin "${pins[0]}" --to-pin "${pins[1]}"

# Expect a difference or no answer (exit 1 or 2), never a refused input or a
# failed run; the undamaged netlist passes the same job
echo "proving the damaged netlist"
if "$@" > "$work/prove.log" 2>&1; then
  tail -n 8 "$work/prove.log"
  echo "FAIL: the proof passed a damaged netlist"
  exit 1
fi
if ! grep -q "^equivalence: FAILED (exit [12])" "$work/prove.log"; then
  tail -n 8 "$work/prove.log"
  echo "FAIL: the proof failed, but on a refused input or a failed run"
  exit 1
fi
grep -B 1 "^equivalence: FAILED" "$work/prove.log"
echo "1 passed, 0 failed"
