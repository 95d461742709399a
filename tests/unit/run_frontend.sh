#!/usr/bin/env bash
# Front-end unit testbench run

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_frontend}
seeds=${SEEDS:-"1 2 3"}
lane_counts=${LANE_COUNTS:-"2 1"}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if ! command -v verilator > /dev/null; then
  echo "run_frontend: verilator not found" >&2
  exit 1
fi
if [ ! -f "$cell_models" ]; then
  echo "run_frontend: cell models not found at $cell_models" >&2
  exit 1
fi
mkdir -p "$build"
cd "$root"

passed=0
failed=0
for lanes in $lane_counts; do
  # Build one lane count
  echo "run_frontend: building LANES=$lanes"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --x-assign unique --x-initial unique \
    --top-module frontend_tb -GLANES="$lanes" --Mdir "$build/lanes$lanes" \
    rtl/nancy_dam_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/payload_align.sv \
    rtl/splitter.sv rtl/car_input.sv tests/unit/frontend_tb.sv -v "$cell_models" \
    > "$build/lanes$lanes.build.log" 2>&1 || {
      tail -20 "$build/lanes$lanes.build.log"
      echo "run_frontend: LANES=$lanes did not build" >&2
      exit 1
    }

  # Run each seed with random start values in the registers without reset
  for seed in $seeds; do
    log=$build/lanes${lanes}_seed$seed.log
    echo "run_frontend: LANES=$lanes seed $seed"
    if "$build/lanes$lanes/Vfrontend_tb" +seed="$seed" +verilator+seed+"$seed" \
         +verilator+rand+reset+2 > "$log" 2>&1 && grep -q "^PASS" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep -E "done:|^ERROR|^coverage|^PASS|FAIL" "$log" || echo "run_frontend: no result in $log"
  done
done

echo "run_frontend: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
