#!/usr/bin/env bash
# Reset simulation rejects a control register without reset
set -euo pipefail

netlist=$1
work=build/checks/tests/reset_dropped
mkdir -p "$work"

# Take the reset off the register behind car_ready
python3 tests/netlist/edit_netlist.py "$netlist" "$work/no_reset.v" drop-reset \
  --instance 'u_car_input.ready_q$_DFF_P_'

# Expect car_ready to stay unknown after the reset
echo "simulating the reset of the damaged netlist"
if bash scripts/netlist_sim.sh reset_x_tb "$work/no_reset.v" "$work/sim.log" "reset check passed" \
     > "$work/run.log" 2>&1; then
  tail -n 10 "$work/run.log"
  echo "FAIL: the reset simulation passed an unknown car_ready"
  exit 1
fi
if ! grep -q "^unknown at .*car_ready x" "$work/sim.log" || grep -q "^unknown at .*hreadyout" "$work/sim.log"; then
  tail -n 10 "$work/run.log"
  echo "FAIL: the reset simulation failed, but not on car_ready alone"
  exit 1
fi
grep "^clk outputs" "$work/sim.log"
echo "1 passed, 0 failed"
