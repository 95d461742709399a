#!/usr/bin/env bash
# Target check rejects an SLVT share over 32%
set -euo pipefail

synth=$1
placed_def=$2
netlist=$3
work=build/checks/tests/slvt_forced
mkdir -p "$work"

# Turn every third LVT cell of the placed netlist into SLVT
python3 tests/netlist/edit_netlist.py "$netlist" "$work/slvt.v" force-slvt --every 3

# Expect the check to fail on the SLVT share alone
echo "running the target check on the damaged netlist"
if python3 scripts/check_targets.py --revision A --synth "$synth" --def "$placed_def" --netlist "$work/slvt.v" \
     > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL: the check passed an SLVT share over 32%"
  exit 1
fi
if ! grep -q "^FAIL  SLVT share" "$work/check.log" || [ "$(grep -c "^FAIL" "$work/check.log")" -ne 1 ]; then
  cat "$work/check.log"
  echo "FAIL: the check failed, but not on the SLVT share alone"
  exit 1
fi
grep "^FAIL" "$work/check.log"
echo "1 passed, 0 failed"
