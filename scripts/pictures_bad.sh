#!/usr/bin/env bash
# The picture scripts on their small cases, then on damaged inputs, each of which must stop them
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/pictures
work=${PICTURES_WORK:-build/pictures}/cases
unrouted=${UNROUTED_ODB:-build/flow/results/asap7/woodlark_iob/base/4_cts.odb}
rm -rf "$work"
mkdir -p "$work"
status=0

congestion() {
  QT_QPA_PLATFORM=offscreen klayout -b -r flow/congestion.py -rd data="$1" -rd png="$2"
}
image() {
  QT_QPA_PLATFORM=offscreen klayout -b -r flow/image.py -rd shapes="$1" -rd png="$2"
}

# Good cases. The congestion table was worked out by hand from the case's cells.
congestion $cases/congestion.txt "$work/congestion.png" > "$work/congestion.log" 2>&1
code=$?
cat "$work/congestion.log"
for expected in \
  "M2 H 11 1 27.27% 18.18% 9.09% 110%" \
  "M3 V 11 1 9.09% 9.09% 9.09% inf" \
  "M7 V 9 3 0.00% 0.00% 0.00% 30%" \
  "worst layer 12 33.33% 25.00% 16.67% inf" \
  "sum of H 12 0.00% 0.00% 0.00% 57%" \
  "sum of V 12 0.00% 0.00% 0.00% 50%"; do
  if ! tr -s ' ' < "$work/congestion.log" | grep -qxF "$expected"; then
    echo "pictures-bad: the congestion case lacks '$expected'"
    status=1
  fi
done
if [ $code -ne 0 ] || [ ! -s "$work/congestion.png" ]; then
  echo "pictures-bad: the congestion case failed, exit status $code"
  status=1
fi

image $cases/shapes.txt "$work/shapes.png" > "$work/shapes.log" 2>&1
code=$?
cat "$work/shapes.log"
expected="image: 3 cell, 1 sram, 1 wire_M2, 1 wire_M3, 1 channel, 1 strap_M8, 1 strap_M9, 1 clock_M4, 1 clock, 1 pin, 1 die"
if [ $code -ne 0 ] || [ ! -s "$work/shapes.png" ] || ! grep -qxF "$expected" "$work/shapes.log"; then
  echo "pictures-bad: the shapes case failed, exit status $code"
  status=1
fi

# Each damaged input and the error that it must give
caught() {
  local name=$1 message=$2 code=$3
  if [ "$code" -ne 0 ] && grep -qF "$message" "$work/$name.log"; then
    echo "pictures-bad: $name stopped the script: $(grep -F 'error:' "$work/$name.log" | head -1)"
  else
    echo "pictures-bad: $name was not caught (exit status $code)"
    cat "$work/$name.log"
    status=1
  fi
}

damage() {
  local script=$1 case=$2 name=$3 message=$4 command=$5
  cp "$cases/$case" "$work/$name.txt"
  (cd "$work" && eval "$command")
  $script "$work/$name.txt" "$work/$name.png" > "$work/$name.log" 2>&1
  caught "$name" "$message" $?
}

damage congestion congestion.txt congestion_empty "is missing or empty" ': > congestion_empty.txt'
damage congestion congestion.txt congestion_missing "is missing or empty" 'rm congestion_missing.txt'
damage congestion congestion.txt congestion_cut_row "cannot parse 'cells M5 1" \
  "sed -i '/^cells M5 1 /s/ [^ ]*\$//' congestion_cut_row.txt"
damage congestion congestion.txt congestion_lost_row "cannot parse 'cells M4 2" \
  "sed -i '/^cells M4 1 /d' congestion_lost_row.txt"
damage congestion congestion.txt congestion_bad_value "cannot parse 'cells M2 1" \
  "sed -i '/^cells M2 1 /s/11.0/1l.0/' congestion_bad_value.txt"
damage congestion congestion.txt congestion_lost_layer "has no complete grid for M6" \
  "sed -i '/M6/d' congestion_lost_layer.txt"
damage congestion congestion.txt congestion_no_guides "holds no route guide" \
  "sed -i '/^guide /d' congestion_no_guides.txt"
damage congestion congestion.txt congestion_outside "lies outside the die" \
  "sed -i 's/^guide M3 3000 2000 4000 3000\$/guide M3 3000 2000 5000 3000/' congestion_outside.txt"
damage image shapes.txt shapes_empty "is missing or empty" ': > shapes_empty.txt'
damage image shapes.txt shapes_unknown "cannot parse 'wire_M12" "sed -i 's/^wire_M2 /wire_M12 /' shapes_unknown.txt"
damage image shapes.txt shapes_cut "cannot parse 'clock_M4" "sed -i '/^clock_M4 /s/ [^ ]*\$//' shapes_cut.txt"
damage image shapes.txt shapes_no_cells "holds no cell" "sed -i '/^cell /d' shapes_no_cells.txt"

# The database scripts on a missing database and on one saved before global routing
openroad_script() {
  local name=$1 script=$2 message=$3
  shift 3
  env "$@" openroad -exit -no_init -no_splash -threads 1 "$script" > "$work/$name.log" 2>&1
  caught "$name" "$message" $?
}

openroad_script image_missing flow/image.tcl "is missing or empty" \
  IMAGE_ODB="$work/absent.odb" IMAGE_SHAPES="$work/image_missing.txt"
openroad_script congestion_missing_odb flow/congestion.tcl "is missing or empty" \
  CONGESTION_ODB="$work/absent.odb" CONGESTION_DATA="$work/congestion_missing_odb.txt"
openroad_script congestion_unrouted flow/congestion.tcl "has no global routing grid" \
  CONGESTION_ODB="$(realpath -m "$unrouted")" CONGESTION_DATA="$work/congestion_unrouted.txt"

if [ $status -eq 0 ]; then
  echo "pictures-bad: pass, both cases drew and every damaged input was caught"
fi
exit $status
