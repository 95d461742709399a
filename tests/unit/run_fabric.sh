#!/usr/bin/env bash
# Fabric, bridge and wrapper unit tests

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_fabric}
seeds=${SEEDS:-"1 2 3"}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if ! command -v verilator > /dev/null; then
  echo "run_fabric: verilator not found" >&2
  exit 1
fi
if [ ! -f "$cell_models" ]; then
  echo "run_fabric: cell models not found at $cell_models" >&2
  exit 1
fi
mkdir -p "$build"

# Build one testbench
build_bench() {
  local top=$1
  shift
  echo "run_fabric: building $top"
  verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN --timescale 1ps/1ps \
    --x-assign unique --x-initial unique \
    --top-module "$top" --Mdir "$build/$top" -o "$top" "$@" \
    > "$build/$top.build.log" 2>&1 || {
      tail -20 "$build/$top.build.log"
      echo "run_fabric: $top did not build" >&2
      exit 1
    }
}

build_bench wrappers_tb \
  "$root/rtl/models/fakeram7_256x32.sv" "$root/rtl/models/fakeram7_128x64.sv" \
  "$root/rtl/models/fakeregfile_128x64.sv" \
  "$root/rtl/clock_gate.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/sram_256x32.sv" "$root/rtl/sram_128x64.sv" "$root/rtl/rf_128x64.sv" \
  "$root/tests/unit/wrappers_tb.sv" -v "$cell_models"

build_bench ahb_bridge_tb \
  "$root/rtl/nancy_dam_pkg.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/ahb_slave.sv" "$root/rtl/table_bridge.sv" \
  "$root/tests/unit/ahb_bridge_tb.sv"

# Run every bench with each seed, starting from random register values
failures=0
for top in wrappers_tb ahb_bridge_tb; do
  for seed in $seeds; do
    log=$build/$top.seed$seed.log
    if timeout 600 "$build/$top/$top" +verilator+seed+"$seed" +verilator+rand+reset+2 \
         > "$log" 2>&1 && grep -q "^$top: PASS" "$log"; then
      echo "run_fabric: $top seed $seed passed"
    else
      echo "run_fabric: $top seed $seed FAILED, see $log"
      grep -m5 -E "^ERROR|Fatal|Error" "$log" || true
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "run_fabric: $failures runs failed"
  exit 1
fi
echo "run_fabric: all runs passed"
