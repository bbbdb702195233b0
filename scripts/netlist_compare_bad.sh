#!/bin/bash
# netlist_compare.py on damaged copies of NEW: one input pin moved to another net, and one cell
# of another function put in place of a gate. Each must fail.
set -u
ref=$1; new=$2; work=${3:-build/checks/netlist_compare}
mkdir -p "$work"
status=0
python3 - "$new" "$work" <<'PY'
import re, sys
new, work = sys.argv[1], sys.argv[2]
t = open(new).read()
# 1: the A pin of the first two-input AND gate takes the net of its B pin
m = re.search(r'(AND2x2_ASAP7_75t_\w+ \S+ \(\.A\()([^)]+)(\),\s*\.B\()([^)]+)(\))', t)
open(work + '/moved_pin.v', 'w').write(t[:m.start()] + m.group(1) + m.group(4) + m.group(3) + m.group(4) + m.group(5) + t[m.end():])
# 2: the first AND2 becomes an OR2 of the same size
m = re.search(r'AND2x2_ASAP7_75t_(\w+) ', t)
open(work + '/other_function.v', 'w').write(t[:m.start()] + 'OR2x2_ASAP7_75t_' + m.group(1) + ' ' + t[m.end():])
PY
for bad in moved_pin other_function; do
  if python3 scripts/netlist_compare.py "$ref" "$work/$bad.v" > "$work/$bad.log" 2>&1; then
    echo "netlist-compare-bad: $bad was not caught"; status=1
  else
    echo "netlist-compare-bad: $bad caught: $(grep -m1 '^differences' "$work/$bad.log")"
  fi
done
exit $status
