#!/usr/bin/env bash
# Netlist simulation with a closing line
set -uo pipefail

top=$1
netlist=$2
log=$3
closing=$4
shift 4
: "${SIMULATE:?SIMULATE must hold the simulator command}"
: "${NETLIST_MODELS:?NETLIST_MODELS must list the cell and macro models}"
seconds=${SIMULATION_SECONDS:-300}

if [ ! -s "$netlist" ]; then
  echo "$top: FAILED, no netlist $netlist"
  exit 1
fi

# Run the testbench on the netlist with a time limit
mkdir -p "$(dirname "$log")"
echo "$top: $netlist, log in $log"
timeout "$seconds" $SIMULATE "$top" "tests/netlist/$top.sv" "$netlist" $NETLIST_MODELS "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Pass only on exit 0 with the closing line
if [ "$status" -eq 124 ]; then
  echo "$top: FAILED, no end within $seconds s"
  exit 1
elif [ "$status" -ne 0 ]; then
  echo "$top: FAILED with exit $status on $netlist"
  exit 1
elif ! grep -q "^$closing" "$log"; then
  echo "$top: FAILED, no line '$closing' in $log"
  exit 1
fi
echo "$top: passed on $netlist"
