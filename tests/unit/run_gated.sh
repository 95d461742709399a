#!/usr/bin/env bash
# Gated macro wrapper unit tests

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=${SOURCE_DIR:-$root/build/tag4k_low_power/source}
build=${BUILD_DIR:-$root/build/unit_gated}
seeds=${SEEDS:-"1 2 3"}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
top=gated_wrappers_tb

# Check the tools and the inputs
if ! command -v verilator > /dev/null; then
  echo "run_gated: verilator not found" >&2
  exit 1
fi
if [ ! -f "$cell_models" ]; then
  echo "run_gated: cell models not found at $cell_models" >&2
  exit 1
fi
if [ ! -d "$source_dir/rtl" ]; then
  echo "run_gated: no patched source at $source_dir, run 'make low-power-source' first" >&2
  exit 1
fi
sources=(
  "$source_dir/rtl/models/fakeram7_256x32.sv" "$source_dir/rtl/models/fakeram7_128x64.sv"
  "$source_dir/rtl/models/fakeregfile_128x64.sv" "$source_dir/rtl/clock_gate.sv"
  "$source_dir/rtl/sram_256x32.sv" "$source_dir/rtl/sram_128x64.sv" "$source_dir/rtl/rf_128x64.sv"
)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_gated: $file missing, run 'make low-power-source' again" >&2
    exit 1
  fi
done

# Refuse a copy without the gated wrappers, which would only fail to build
for file in sram_256x32.sv sram_128x64.sv rf_128x64.sv; do
  if ! grep -q "clock_gate" "$source_dir/rtl/$file"; then
    echo "run_gated: $source_dir/rtl/$file has no clock gate, so $source_dir is not the low-power source" >&2
    exit 1
  fi
done
echo "run_gated: wrappers from $source_dir"

# Build the testbench
mkdir -p "$build"
rm -rf "${build:?}/$top"
echo "run_gated: building $top"
start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN --timescale 1ps/1ps -j 4 \
  --x-assign unique --x-initial unique \
  --top-module "$top" --Mdir "$build/$top" -o "$top" \
  "${sources[@]}" "$root/tests/unit/$top.sv" -v "$cell_models" \
  > "$build/$top.build.log" 2>&1 || {
    tail -20 "$build/$top.build.log"
    echo "run_gated: $top did not build, see $build/$top.build.log" >&2
    exit 1
  }
echo "run_gated: built in $((SECONDS - start)) s"

# Run each seed, starting from random register values
failures=0
for seed in $seeds; do
  log=$build/$top.seed$seed.log
  echo "run_gated: seed $seed"
  if timeout 300 "$build/$top/$top" +verilator+seed+"$seed" +verilator+rand+reset+2 \
       > "$log" 2>&1 && grep -q "^$top: PASS" "$log"; then
    grep "macro\|clock" "$log" | grep -v ERROR | sed 's/^/  /' || true
    echo "run_gated: seed $seed passed"
  else
    grep -m 10 -E "^ERROR|%Error" "$log" | sed 's/^/  /' || true
    grep -m 1 -E "FAIL with|%Fatal" "$log" | sed 's/^/  /' || true
    echo "run_gated: seed $seed FAILED, see $log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "run_gated: $failures runs failed"
  exit 1
fi
echo "run_gated: PASS"
