#!/usr/bin/env bash
# View check rejects input pins without a load
set -uo pipefail

views=$1
routed_def=$2
design=nancy_dam
liberty=$views/${design}_tt.lib
work=build/tests/views_pin_no_cap
mkdir -p "$work"
passed=0
failed=0

# Run the check on one Liberty file: check LOG LIBERTY
check() {
  python3 scripts/check_views.py --def "$routed_def" --lef "$views/$design.lef" --liberty "$2" \
    --netlist "$views/$design.v" > "$work/$1" 2>&1
}

# Expect the given exit status and a line that names the pin: rejected LOG PIN EXPECTED STATUS
rejected() {
  local log=$work/$1 pin=$2 expected=$3 status=$4
  if [ "$status" -eq 0 ]; then
    cat "$log"
    echo "FAIL: the check passed the damaged Liberty"
    failed=$((failed + 1))
  elif [ "$status" -ne "$expected" ] || ! grep -qF "$pin" "$log"; then
    cat "$log"
    echo "FAIL: the check exited $status without naming $pin, expected exit $expected"
    failed=$((failed + 1))
  else
    grep -B1 -F "$pin" "$log"
    echo "exit $status, as expected"
    passed=$((passed + 1))
  fi
}

# Copy the Liberty with one pin's capacitance line changed: damage PIN OUTPUT REPLACEMENT
# An empty replacement removes the line.
damage() {
  awk -v pin="pin(\"$1\") {" -v replacement="$3" '
    index($0, pin) && $0 ~ /^ *pin\(/ { inside = 1 }
    inside && /^ *capacitance :/ {
      inside = 0
      if (replacement == "") next
      match($0, /^ */)
      $0 = substr($0, 1, RLENGTH) replacement
    }
    { print }' "$liberty" > "$work/$2"
  if cmp -s "$liberty" "$work/$2"; then
    echo "FAIL: $1 was not changed in $work/$2"
    exit 1
  fi
}

# Accept the Liberty as written
echo "running the view check on $liberty"
if check good.log "$liberty"; then
  passed=$((passed + 1))
else
  cat "$work/good.log"
  echo "FAIL: the check rejected the views as written, so a rejection below would prove nothing"
  exit 1
fi

# Remove the capacitance of one bus bit
echo "removing the capacitance of car_data[7] in a copy of $liberty"
damage "car_data[7]" no_bus_bit_cap.lib ""
check no_bus_bit_cap.log "$work/no_bus_bit_cap.lib"
rejected no_bus_bit_cap.log "      car_data[7]: no capacitance" 1 $?

# Set the capacitance of a scalar input to 0
echo "setting the capacitance of wr_ready to 0 in a copy of $liberty"
damage wr_ready zero_pin_cap.lib "capacitance : 0.0000;"
check zero_pin_cap.log "$work/zero_pin_cap.lib"
rejected zero_pin_cap.log "      wr_ready: capacitance 0" 1 $?

# Put back the zero bus capacitance that the model writer gives car_data
echo "giving bus car_data a capacitance of 0 in a copy of $liberty"
awk '
  /^ *bus\("car_data"\) \{$/ { inside = 1 }
  { print }
  inside && /^ *direction :/ { print "      capacitance : 0.0000;"; inside = 0 }' "$liberty" > "$work/zero_bus_cap.lib"
if cmp -s "$liberty" "$work/zero_bus_cap.lib"; then
  echo "FAIL: car_data was not changed in $work/zero_bus_cap.lib"
  exit 1
fi
check zero_bus_cap.log "$work/zero_bus_cap.lib"
rejected zero_bus_cap.log "      car_data: bus capacitance 0" 1 $?

# Give one bus bit a capacitance that is not a number
echo "giving hwdata[3] an unreadable capacitance in a copy of $liberty"
damage "hwdata[3]" bad_bus_bit_cap.lib "capacitance : high;"
check bad_bus_bit_cap.log "$work/bad_bus_bit_cap.lib"
rejected bad_bus_bit_cap.log "hwdata[3]: cannot read capacitance 'high'" 2 $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
