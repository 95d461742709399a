#!/usr/bin/env bash
# Hand mutants of an ECO's changed logic
set -u

here=$(cd "$(dirname "$0")" && pwd)
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 COPY BUILD [LIST]"
  echo "COPY holds rtl, model, tb, tests and design.json with the change's patches applied"
  echo "LIST names the change's mutants (default $here/count_every_submessage.mutants)"
  exit 2
fi
copy=$(cd "$1" && pwd) || exit 2
mkdir -p "$2" || exit 2
build=$(cd "$2" && pwd)
list=${3:-$here/count_every_submessage.mutants}
jobs=${JOBS:-4}
start_all=$(date +%s)

# Read the list: the mutated file, the bench runs, and one mutant a line as
# "name: text -> replacement", where the text stands on exactly one line
file=""
list_runs=""
mutants=()
while IFS= read -r line || [ -n "$line" ]; do
  case "$line" in
    ''|'#'*) ;;
    'file: '*) file=${line#file: } ;;
    'runs: '*) list_runs=${line#runs: } ;;
    *': '*' -> '*) mutants+=("$line") ;;
    *) echo "$list: cannot read the line '$line'"; exit 2 ;;
  esac
done < "$list" || { echo "cannot read $list"; exit 2; }
if [ -z "$file" ] || [ -z "$list_runs" ] || [ ${#mutants[@]} -eq 0 ]; then
  echo "$list needs a file, runs and at least one mutant"
  exit 2
fi

# MUTANT_RUNS, if set, replaces the list's runs. Both separate the runs by semicolons.
IFS=';' read -r -a runs <<< "${MUTANT_RUNS:-$list_runs}"
for i in "${!runs[@]}"; do
  runs[i]=$(echo "${runs[i]}" | sed 's/^ *//; s/ *$//')
done

for entry in "${mutants[@]}"; do
  text=${entry#*: }
  text=${text%% -> *}
  if [ "$(grep -cF -- "$text" "$copy/$file")" != 1 ]; then
    echo "the line '$text' is not in $copy/$file exactly once"
    exit 1
  fi
done

# Check the unmutated copy with every run, which also seeds the mutant builds
echo "baseline: all bench runs on $copy"
if ! BUILD_DIR="$build/baseline" bash "$copy/tests/run_bench.sh" > "$build/baseline.log" 2>&1; then
  cat "$build/baseline.log"
  echo "baseline FAILED, so no mutant can be judged"
  exit 1
fi
tail -n 1 "$build/baseline.log"
echo "baseline passed in $(( $(date +%s) - start_all )) s"

survived=0
broken=0
for entry in "${mutants[@]}"; do
  name=${entry%%: *}
  text=${entry#*: }
  replacement=${text#* -> }
  text=${text%% -> *}
  work="$build/$name"
  start=$(date +%s)

  # Make the scratch copy and mutate it
  rm -rf "$work"
  mkdir -p "$work/copy"
  cp -r "$copy/rtl" "$copy/model" "$copy/tb" "$copy/design.json" "$work/copy/"
  source_text=$(cat "$copy/$file"; echo x)
  source_text=${source_text%x}
  printf '%s' "${source_text/"$text"/"$replacement"}" > "$work/copy/$file"
  changed=$(diff "$copy/$file" "$work/copy/$file" | grep -c '^>')
  if [ "$changed" != 1 ] || ! grep -qF -- "$replacement" "$work/copy/$file"; then
    echo "$name: could not apply the mutant"
    broken=$((broken + 1))
    continue
  fi

  # Build on top of the baseline objects, with the options of tests/run_bench.sh.
  # The baseline binary is removed first, so a failed build cannot leave it behind.
  cp -a "$build/baseline/obj" "$work/obj"
  rm -f "$work/obj/nancy_dam_tb"
  (
    cd "$work/copy" || exit 1
    icg=$(grep -l "module ICGx1_ASAP7_75t_R" rtl/models/*.sv rtl/models/*.v 2>/dev/null | head -n 1)
    if [ -z "$icg" ]; then
      icg=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    fi
    sources=(rtl/nancy_dam_pkg.sv)
    for f in rtl/*.sv; do
      [ "$f" = rtl/nancy_dam_pkg.sv ] || sources+=("$f")
    done
    sources+=(rtl/models/*.sv "$icg" model/*.sv tb/*.sv)
    # shellcheck disable=SC2086
    verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Wno-TIMESCALEMOD ${EXTRA_FLAGS:-} --top-module nancy_dam_tb -Mdir "$work/obj" \
      -o nancy_dam_tb "${sources[@]}"
  ) > "$work/build.log" 2>&1
  built=$?
  if [ $built -ne 0 ] || [ ! -x "$work/obj/nancy_dam_tb" ]; then
    tail -n 20 "$work/build.log"
    echo "$name: build failed"
    broken=$((broken + 1))
    continue
  fi

  # Run the chosen runs, judged as tests/run_bench.sh judges them
  caught=""
  for args in "${runs[@]}"; do
    log="$work/$(echo "$args" | sed 's/^+//; s/ +/_/g; s/=/_/g').log"
    # shellcheck disable=SC2086
    "$work/obj/nancy_dam_tb" $args +period_ns=1 > "$log" 2>&1
    code=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || \
       grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
      caught="$caught ${args// /,}"
      printf '  %-16s %-26s FAIL  %s\n' "$name" "$args" "$(grep -m 1 -e '] ERROR' -e '%Error' "$log")"
    else
      printf '  %-16s %-26s PASS\n' "$name" "$args"
    fi
  done

  if [ -n "$caught" ]; then
    verdict="KILLED by$caught"
  else
    verdict="SURVIVED"
    survived=$((survived + 1))
  fi
  printf '%-16s %s  (%d s)\n' "$name" "$verdict" $(( $(date +%s) - start ))

  # Drop the objects, about 200 MB a mutant, and keep the logs
  rm -rf "$work/obj"
done

echo "${#mutants[@]} mutants: $survived survived, $broken not applied or not built, $(( $(date +%s) - start_all )) s"
[ "$survived" -eq 0 ] && [ "$broken" -eq 0 ]
