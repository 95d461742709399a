#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every bench run.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb_dev/bench}
jobs=${JOBS:-4}
# EXTRA_FLAGS passes more options to Verilator, such as -GRESET_ENTER_EDGE=3,
# and EXTRA_PLUSARGS more options to every run, such as +hclk_period_ns=2.531
design=$(realpath "${1:-$root/design.json}")
cd "$root"

# Take the runs and the core period from the design description
mapfile -t runs < <(python3 -c 'import json, sys; [print(r) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' "$design")
if [ ${#runs[@]} -eq 0 ] || [ -z "$period" ]; then
  echo "no runs or no clk period in $design"
  exit 1
fi
echo "runs of $design at a core period of $period ns"

# Use the project's ICG model if it has one, else the kit's
icg=$(grep -l "module ICGx1_ASAP7_75t_R" rtl/models/*.sv rtl/models/*.v 2>/dev/null | head -n 1)
if [ -z "$icg" ]; then
  icg=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fi

sources=(rtl/nancy_dam_pkg.sv)
for f in rtl/*.sv; do
  [ "$f" = rtl/nancy_dam_pkg.sv ] || sources+=("$f")
done
sources+=(rtl/models/*.sv "$icg" model/*.sv tb/*.sv)

echo "building the testbench in $build"
mkdir -p "$build"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-SPECIFYIGN -Wno-TIMESCALEMOD ${EXTRA_FLAGS:-} --top-module nancy_dam_tb -Mdir "$build/obj" \
     -o nancy_dam_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/nancy_dam_tb" $args ${EXTRA_PLUSARGS:-} +period_ns="$period" > "$log" 2>&1
  code=$?
  millis=$(( ($(date +%s%N) - start) / 1000000 ))
  # Skip the simulator's own closing report
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s  %6d ms\n' "$name" "$verdict" "$millis"
  grep -e "^FIGURE" "$log" | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -e "] ERROR" -e "%Error" "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
