#!/usr/bin/env bash
# Nancy-DAM checks for every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named step and count its verdict
step() {
  local name=$1
  shift
  local log=build/ci/$(echo "$name" | tr ' ,' '__').log
  mkdir -p build/ci
  echo "ci: $name"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "ci: $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Function: sources, bench, mutants and coverage
step "bench revision A" signoff run signoff/nancy_dam_reva.toml --only lock,design,bench --out build/signoff/ci-bench-reva
step "bench revision B" signoff run signoff/nancy_dam_revb.toml --only lock,design,bench --out build/signoff/ci-bench-revb
step "mutants" signoff run signoff/nancy_dam_reva.toml --only mutants --out build/signoff/ci-mutants
step "coverage" signoff run signoff/nancy_dam_reva.toml --only coverage --out build/signoff/ci-coverage

# Release 1.1: the patched copy's bench, mutants, coverage and hand mutants
step "ECO: patched sources" make eco-source
step "ECO: bench of the patched sources" signoff run signoff/nancy_dam_reva_eco.toml --only lock,design,bench \
  --out build/signoff/ci-eco-bench
step "ECO: mutants of the patched sources" signoff run signoff/nancy_dam_reva_eco.toml --only mutants \
  --out build/signoff/ci-eco-mutants
step "ECO: coverage of the patched sources" signoff run signoff/nancy_dam_reva_eco.toml --only coverage \
  --out build/signoff/ci-eco-coverage
step "ECO: hand mutants of the changed logic" make eco-mutants

# Unit benches
for script in tests/unit/run_*.sh; do
  step "unit $(basename "$script" .sh)" bash "$script"
done

# Layout through placement, equivalence and early sign-off
step "flow" make ci-flow
step "floorplan check" make check-floorplan
step "floorplan check rejects a pin on the wrong edge" make test-check-floorplan
step "floorplan check rejects a revision B die over 88% of revision A's" make test-check-floorplan-revb
step "pins of revision B against revision A" python3 scripts/compare_pins.py build/reva/6_place.def build/revb/6_place.def
step "pin comparison rejects a moved pin" bash tests/cases/compare_pins_moved/run.sh build/reva/6_place.def build/revb/6_place.def

# Netlist checks on the placed revisions
step "scan shift through every chain" make scan-sim
step "scan shift rejects swapped scan connections" make test-scan-sim
step "no control output unknown after reset" make xprop-sim
step "reset check rejects a register without reset" make test-xprop-sim

# Release 1.1: the ECO's difference on the placed revision A
step "ECO: difference on the placed revision A" make eco-ci-patch
step "ECO: patch check rejects a damaged patch" make test-eco-patch

for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
