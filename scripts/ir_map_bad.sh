#!/usr/bin/env bash
# The IR map on its small case, then on damaged copies of it, each of which must stop the map
set -uo pipefail
cd "$(dirname "$0")/.."
good=tests/cases/ir_map
work=build/ir_map/cases
rm -rf "$work"
mkdir -p "$work"
status=0

draw() {
  QT_QPA_PLATFORM=offscreen klayout -b -r scripts/ir_map.py -rd ir_dir="$1" -rd shapes="$1/shapes.txt" \
    -rd config="$1/config.toml" -rd supply=0.7 -rd png="$2"
}

# Good case, with figures worked out by hand from the case's rows
draw "$good" "$work/good.png" > "$work/good.log" 2>&1
code=$?
cat "$work/good.log"
for expected in \
  "ir_map: VDD worst 20.0 mV (2.86%) at u_gamma (32.50, 47.50) um" \
  "ir_map: VDD worst cell 20.0 mV (2.86%) at u_gamma (32.50, 47.50) um, 2 of 4 tiles and 0 of 1 SRAMs over the limit" \
  "ir_map: VSS worst 19.0 mV (2.71%) at ram (10.00, 42.50) um" \
  "ir_map: VSS worst cell 15.0 mV (2.14%) at path[3].reg (2.50, 57.50) um, 0 of 4 tiles and 1 of 1 SRAMs over the limit"; do
  if ! grep -qxF "$expected" "$work/good.log"; then
    echo "ir-map-bad: the good case lacks '$expected'"
    status=1
  fi
done
if [ $code -ne 0 ] || [ ! -s "$work/good.png" ]; then
  echo "ir-map-bad: the good case failed, exit status $code"
  status=1
fi

# Each damaged copy and the error that it must give
damage() {
  local name=$1 message=$2 command=$3
  cp -r "$good" "$work/$name"
  (cd "$work/$name" && eval "$command")
  draw "$work/$name" "$work/$name.png" > "$work/$name.log" 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -qF "$message" "$work/$name.log"; then
    echo "ir-map-bad: $name stopped the map: $(grep -F 'ir_map: error' "$work/$name.log")"
  else
    echo "ir-map-bad: $name was not caught (exit status $code)"
    cat "$work/$name.log"
    status=1
  fi
}

damage truncated "the last row has no line end" 'head -c -9 VDD.voltage.csv > cut && mv cut VDD.voltage.csv'
damage short_row "VDD.voltage.csv:4: unparsed row" "sed -i '4s/,[^,]*\$//' VDD.voltage.csv"
damage bad_value "VSS.voltage.csv:5: unparsed row" "sed -i '5s/0.006000/0.0O6000/' VSS.voltage.csv"
damage lost_row "has rows for 6 instances and the layout has 7" "sed -i '6d' VSS.voltage.csv"
damage no_column "column Voltage is missing" "sed -i '1s/Voltage/Volts/' VDD.voltage.csv"
damage empty "VSS.voltage.csv is empty" ': > VSS.voltage.csv'
damage header_only "VDD.voltage.csv holds a header and no rows" 'head -1 VDD.voltage.csv > cut && mv cut VDD.voltage.csv'
damage missing "VSS.voltage.csv is missing" 'rm VSS.voltage.csv'
damage outside "lies outside the die" "sed -i '4s/22.5000/400.0000/' VDD.voltage.csv"

if [ $status -eq 0 ]; then
  echo "ir-map-bad: pass, the good case drew and every damaged copy was caught"
fi
exit $status
