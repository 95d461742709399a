#!/bin/sh
# Back-end unit testbench run
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_backend}
seeds=${SEEDS:-"1 2 3"}
cells=${ASAP7_VERILOG:-/opt/orfs/flow/platforms/asap7/verilog}/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

cd "$root"
mkdir -p "$build"

echo "building backend_tb in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module backend_tb --Mdir "$build/obj" \
  rtl/nancy_dam_pkg.sv rtl/models/fakeram7_256x32.sv rtl/models/fakeram7_128x64.sv \
  rtl/models/fakeregfile_128x64.sv rtl/clock_gate.sv rtl/sram_256x32.sv \
  rtl/sram_128x64.sv rtl/rf_128x64.sv rtl/payload_pipe.sv rtl/tag_lookup.sv \
  rtl/window_check.sv rtl/counter_update.sv rtl/wr_output.sv rtl/event_queue.sv \
  tests/unit/backend_tb.sv -v "$cells" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "backend_tb: build failed"; exit 1; }

passed=0
failed=0
for seed in $seeds; do
  echo "running seed $seed"
  if "$build/obj/Vbackend_tb" +seed="$seed" > "$build/seed_$seed.log" 2>&1 \
     && grep -q ": PASS" "$build/seed_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(phase|ERROR|%Error|%Fatal|FATAL|coverage| {10}|backend_tb)" "$build/seed_$seed.log" || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
