#!/usr/bin/env bash
# Scan shift simulation rejects two swapped scan connections
set -euo pipefail

netlist=$1
chains=$2
work=build/checks/tests/scan_swapped
mkdir -p "$work"

# Swap the scan inputs of flops 100 and 500 of chain 4
python3 tests/netlist/edit_netlist.py "$netlist" "$work/swapped.v" swap-scan \
  --chains "$chains" --chain 4 --positions 100 500
awk '{ print $1, NF - 1 }' "$chains" > "$work/lengths.txt"

# Expect the simulation to fail on chain 4 alone
echo "shifting the chains of the damaged netlist"
if bash scripts/netlist_sim.sh scan_shift_tb "$work/swapped.v" "$work/sim.log" "scan shift passed" \
     +lengths="$work/lengths.txt" > "$work/run.log" 2>&1; then
  tail -n 15 "$work/run.log"
  echo "FAIL: the scan simulation passed a broken chain"
  exit 1
fi
if ! grep -q "^chain  4: .* [1-9][0-9]* wrong" "$work/sim.log" || \
   [ "$(grep -c "^chain .* [1-9][0-9]* wrong" "$work/sim.log")" -ne 1 ]; then
  tail -n 15 "$work/run.log"
  echo "FAIL: the scan simulation failed, but not on chain 4 alone"
  exit 1
fi
grep "^chain  4: .* wrong" "$work/sim.log"
echo "1 passed, 0 failed"
