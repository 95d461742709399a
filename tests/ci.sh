#!/usr/bin/env bash
# Nancy-DAM checks for every landing
set -uo pipefail
cd "$(dirname "$0")/.."

verdicts=build/ci/verdicts.txt
mkdir -p build/ci
rm -f "$verdicts"

# Run one named step and record its verdict
step() {
  local name=$1
  shift
  local log=build/ci/$(echo "$name" | tr ' ,:' '___').log
  echo "ci: $name"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "ci: $name passed in $((SECONDS - start)) s"
    echo "passed $name" >> "$verdicts"
  else
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log"
    echo "failed $name" >> "$verdicts"
  fi
}

# Patched sources of release 1.1, which both revisions and the speed grade
# synthesize
step "release 1.1: patched sources" make eco-source

# Layout through placement, in the background beside the function checks
# Both outlines and the speed grade are placed by one make, which orders
# their shared stages. Equivalence and the early sign-off follow, then the
# next stepping's base, whose spare clusters follow the speed grade's
# placement.
layout_steps() {
  step "placement of revision A and the speed grade" make -j 2 place grade-place
  step "flow" make ci-flow
  step "speed grade: early sign-off" make grade-early
  step "speed grade: floorplan check" make grade-check-floorplan
  step "next stepping base: placement" make base-place
  step "next stepping base: early sign-off" make base-early
  step "next stepping base: floorplan check" make base-check-floorplan
  step "next stepping base: spare distance check" make base-check-spares
  step "spare check rejects a layout without a cluster that alone covers some cells" make test-base-check-spares
}
layout_steps &
layout_job=$!

# Function checks in three lanes, the derivative in two more and the
# low-power derivative in one, beside the layout, each at pinned jobs
# A lane's steps run in turn, and every verdict goes to the shared file.
JOBS=${CI_JOBS:-3}
export JOBS

# Release 1.1's sources of both revisions: bench, mutants and coverage
function_lane() {
  step "bench revision A" signoff run signoff/nancy_dam_reva.toml --only lock,design,bench \
    --out build/signoff/ci-bench-reva -j "$JOBS"
  step "bench revision B" signoff run signoff/nancy_dam_revb.toml --only lock,design,bench \
    --out build/signoff/ci-bench-revb -j "$JOBS"
  step "mutants" signoff run signoff/nancy_dam_reva.toml --only mutants --out build/signoff/ci-mutants -j "$JOBS"
  step "coverage" signoff run signoff/nancy_dam_reva.toml --only coverage --out build/signoff/ci-coverage -j "$JOBS"
}

# Release 1.1's hand mutants of the changed logic, then every bench run at
# the speed grade's clocks
eco_lane() {
  step "release 1.1: hand mutants of the changed logic" make eco-mutants
  step "speed grade: bench at 909 ps with hclk at 2.5 ns" bash -c \
    "make grade-design && signoff run signoff/nancy_dam_revb_1100mhz.toml --only lock,design,bench \
    --out build/signoff/ci-bench-grade -j $JOBS"
}

# Release 1.5: the quiet-window sources of the base, and the unit benches
quiet_lane() {
  step "quiet window: bench of the patched sources" bash -c \
    "make base-design && signoff run signoff/nancy_dam_revb_base2.toml --only lock,design,bench \
    --out build/signoff/ci-quiet-bench -j $JOBS"
  step "quiet window: mutants of the patched sources" signoff run signoff/nancy_dam_revb_base2.toml \
    --only mutants --out build/signoff/ci-quiet-mutants -j "$JOBS"
  step "quiet window: coverage of the patched sources" signoff run signoff/nancy_dam_revb_base2.toml \
    --only coverage --out build/signoff/ci-quiet-coverage -j "$JOBS"
  step "quiet window: hand mutants of the changed logic" make quiet-mutants
  for script in tests/unit/run_*.sh; do
    step "unit $(basename "$script" .sh)" bash "$script"
  done
}

# Release 1.6: the derivative with a deeper tag table, its layout through
# placement and then its sources
derivative_lane() {
  step "derivative: synthesis and placement" make tag4k-place
  step "low-power derivative: synthesis and placement" make low-power-place
  step "low-power derivative: equivalence of the placed netlist" make low-power-equivalence
  step "low-power derivative: early sign-off" make low-power-early
  step "low-power derivative: floorplan check" make low-power-check-floorplan
  step "low-power derivative: pins against the derivative's placement" python3 scripts/compare_pins.py \
    build/tag4k/6_place.def build/tag4k_low_power/6_place.def --same-outline --pin-order flow/pin_order_tag4k.txt
  step "derivative: equivalence of the placed netlist" make tag4k-equivalence
  step "derivative: early sign-off" make tag4k-early
  step "derivative: floorplan check" make tag4k-check-floorplan
  step "derivative floorplan check rejects a tag column of two bank ways" make test-tag4k-check-floorplan
  step "derivative: bench of the patched sources" signoff run signoff/nancy_dam_tag4k.toml \
    --only lock,design,bench --out build/signoff/ci-tag4k-bench -j "$JOBS"
  step "derivative: mutants of the patched sources" signoff run signoff/nancy_dam_tag4k.toml --only mutants \
    --out build/signoff/ci-tag4k-mutants -j "$JOBS"
  step "derivative: coverage of the patched sources" signoff run signoff/nancy_dam_tag4k.toml --only coverage \
    --out build/signoff/ci-tag4k-coverage -j "$JOBS"
}

# The derivative's hand mutants, the longest function step, in a lane of
# their own
hand_mutant_lane() {
  step "derivative: hand mutants of the changed logic" make tag4k-mutants
}

# Release 1.7: the low-power derivative's sources and its hand mutants
low_power_lane() {
  step "low-power derivative: bench of the patched sources" signoff run signoff/nancy_dam_tag4k_low_power.toml \
    --only lock,design,bench --out build/signoff/ci-low-power-bench -j "$JOBS"
  step "low-power derivative: mutants of the patched sources" signoff run signoff/nancy_dam_tag4k_low_power.toml \
    --only mutants --out build/signoff/ci-low-power-mutants -j "$JOBS"
  step "low-power derivative: coverage of the patched sources" signoff run signoff/nancy_dam_tag4k_low_power.toml \
    --only coverage --out build/signoff/ci-low-power-coverage -j "$JOBS"
  step "low-power derivative: hand mutants of the clock gates" make -j 2 low-power-mutants
}

# The patched copies first, which the lanes share
step "quiet window: patched sources" make quiet-source
step "derivative: patched sources" make tag4k-source
step "low-power derivative: patched sources" make low-power-source

function_lane &
function_job=$!
eco_lane &
eco_job=$!
derivative_lane &
derivative_job=$!
hand_mutant_lane &
hand_mutant_job=$!
low_power_lane &
low_power_job=$!
quiet_lane
wait "$function_job" "$eco_job" "$derivative_job" "$hand_mutant_job" "$low_power_job"

# Checks of the placed layouts
wait "$layout_job"
step "floorplan check" make check-floorplan
step "floorplan check rejects a pin on the wrong edge" make test-check-floorplan
step "floorplan check rejects a revision B die over 88% of revision A's" make test-check-floorplan-revb
step "pins of revision B against revision A" python3 scripts/compare_pins.py build/reva/6_place.def build/revb/6_place.def
step "pin comparison rejects a moved pin" bash tests/cases/compare_pins_moved/run.sh build/reva/6_place.def build/revb/6_place.def
step "derivative: pins in revision A's order and layers" make tag4k-compare-pins
step "pin order comparison rejects two swapped pins" make test-tag4k-compare-pins

# Netlist checks on the placed revisions
step "scan shift through every chain" make scan-sim
step "scan shift rejects swapped scan connections" make test-scan-sim
step "no control output unknown after reset" make xprop-sim
step "reset check rejects a register without reset" make test-xprop-sim

# Count the verdicts
passed=$(grep -c "^passed " "$verdicts")
failed=$(grep -c "^failed " "$verdicts")
grep "^failed " "$verdicts" | sed 's/^failed /ci: failed: /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
