#!/usr/bin/env python3
"""Test of flow/spef_retap.py on small.spef (written by hand for this test): one move whose
edits are checked entry by entry, then moves with a fault each, which must stop the script
with exit status 1 and leave no output file. SPEF_RETAP names another copy of the script to
test, such as one with a fault put in, which this test must then fail."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
TOOL = os.environ.get("SPEF_RETAP", os.path.join(HERE, "..", "..", "flow", "spef_retap.py"))
SOURCE = os.path.join(HERE, "small.spef")
GOOD = "tap_buffer,A,net_old,net_new,neighbour,A,25,1e-04"
BAD = {
    "pin not on the old net": "tap_buffer,A,net_new,net_old,old_driver,Y,25,1e-04",
    "anchor not on the new net": "tap_buffer,A,net_old,net_new,old_driver,Y,25,1e-04",
    "unknown instance": "no_such_buffer,A,net_old,net_new,neighbour,A,25,1e-04",
    "unknown net": "tap_buffer,A,net_old,no_such_net,neighbour,A,25,1e-04",
    "same net": "tap_buffer,A,net_old,net_old,neighbour,A,25,1e-04",
    "output pin moved": "old_driver,Y,net_old,net_new,neighbour,A,25,1e-04",
    "zero resistance": "tap_buffer,A,net_old,net_new,neighbour,A,0,1e-04",
    "seven fields": "tap_buffer,A,net_old,net_new,neighbour,A,25",
}

failures = 0


def expect(label, condition):
    global failures
    print(("pass " if condition else "FAIL ") + label)
    if not condition:
        failures += 1


def block(lines, index):
    start = next(n for n, line in enumerate(lines) if line.split()[:2] == ["*D_NET", index])
    end = next(n for n in range(start, len(lines)) if lines[n].strip() == "*END")
    return lines[start:end + 1]


with tempfile.TemporaryDirectory() as work:
    out = os.path.join(work, "good.spef")
    run = subprocess.run([sys.executable, TOOL, SOURCE, out, GOOD], capture_output=True, text=True)
    expect("good move: exit status 0", run.returncode == 0)
    if run.returncode == 0:
        lines = open(out).read().splitlines()
        old, new = block(lines, "*1"), block(lines, "*2")
        expect("old net: the pin leaves its connection list", "*I *3:A I *D BUFx24_ASAP7_75t_L" not in old)
        expect("old net: the other pins stay", "*I *7:A I *D BUFx4_ASAP7_75t_L" in old and "*I *4:Y O *D BUFx24_ASAP7_75t_L" in old)
        expect("old net: the node is internal *1:3", "1 *1:3 0" in old and "3 *1:2 *1:3 30" in old)
        expect("old net: no entry names the pin", not any("*3:A" in line for line in old))
        expect("new net: the pin joins after the anchor",
               new[new.index("*I *6:A I *D BUFx24_ASAP7_75t_L") + 1] == "*I *3:A I *D BUFx24_ASAP7_75t_L")
        expect("new net: capacitor 5 of 1e-04 pF on the pin", "5 *3:A 0.0001" in new)
        expect("new net: resistor 3 of 25 ohm from the anchor", "3 *6:A *3:A 25" in new)
        expect("new net: total capacitance 0.0011", new[0] == "*D_NET *2 0.0011")
        expect("new net: its coupling capacitor to the old wire names the old net's node", "4 *2:1 *1:3 2e-06" in new)
        expect("the rest is unchanged", len(lines) == len(open(SOURCE).read().splitlines()) + 2)
    for label, move in BAD.items():
        out = os.path.join(work, "bad.spef")
        run = subprocess.run([sys.executable, TOOL, SOURCE, out, move], capture_output=True, text=True)
        expect(f"{label}: refused", run.returncode == 1 and not os.path.exists(out) and "spef_retap: FAIL" in run.stderr)

print(f"spef_retap test: {failures} failed")
sys.exit(1 if failures else 0)
