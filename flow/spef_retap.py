#!/usr/bin/env python3
"""Extracted parasitics after an input pin has moved from one net to another, for the ECO's timer.

flow/eco.tcl moves the input pin of an SRAM's clock buffer to another net of the clock tree
(see "SRAM clock taps" there). The extraction of the routed database no longer matches those two
nets, and the placement estimate that would stand in for them put clock pins up to 38 ps away
from their extracted latency on pass12-160. This script therefore edits the two nets' entries
in the extracted SPEF:

- on the old net, the moved pin leaves the connection list and its node stays as an internal
  node of the net, since its wire is still there until the ECO's route;
- on the new net, the moved pin joins the connection list (its line from the old net's list),
  joined by a resistor and a grounded capacitor to the anchor, a pin of the new net beside it.

Usage: spef_retap.py IN OUT MOVE [MOVE ...], each MOVE a comma-separated
INSTANCE,PIN,OLD_NET,NEW_NET,ANCHOR_INSTANCE,ANCHOR_PIN,R_OHM,C_PF. Names are the database's. Any
name or entry that is not found exactly as expected stops the script with exit status 1 and no
output file.
"""

import re
import sys


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def name_map(lines):
    """Map of database names (backslashes dropped) to SPEF name indices such as '*12'."""
    mapping = {}
    start = None
    for number, line in enumerate(lines):
        if line.strip() == "*NAME_MAP":
            start = number + 1
            break
    if start is None:
        raise SpefError("no *NAME_MAP section")
    for line in lines[start:]:
        fields = line.split()
        if not fields:
            if mapping:
                break
            continue
        if not re.fullmatch(r"\*\d+", fields[0]) or len(fields) != 2:
            break
        key = plain(fields[1])
        if key in mapping:
            raise SpefError(f"name {fields[1]} is mapped twice")
        mapping[key] = fields[0]
    if not mapping:
        raise SpefError("the *NAME_MAP section is empty")
    return mapping


def lookup(mapping, name, what):
    key = plain(name)
    if key not in mapping:
        raise SpefError(f"{what} {name} is not in the name map")
    return mapping[key]


def net_block(lines, index):
    """First and last line (the *END) of the D_NET of a net index."""
    first = None
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "*D_NET" and fields[1] == index:
            if first is not None:
                raise SpefError(f"net {index} has two *D_NET entries")
            first = number
    if first is None:
        raise SpefError(f"net {index} has no *D_NET entry")
    for number in range(first + 1, len(lines)):
        if lines[number].strip() == "*END":
            return first, number
        if lines[number].startswith("*D_NET"):
            break
    raise SpefError(f"the *D_NET entry of net {index} has no *END")


def sections(lines, first, last):
    """Line ranges of *CONN, *CAP and *RES inside one D_NET."""
    marks = {}
    for number in range(first + 1, last):
        word = lines[number].strip()
        if word in ("*CONN", "*CAP", "*RES", "*INDUC"):
            marks[word] = number
    for word in ("*CONN", "*CAP", "*RES"):
        if word not in marks:
            raise SpefError(f"{lines[first].split()[1]}: no {word} section")
    bounds = sorted(marks.values()) + [last]
    ranges = {}
    for word, start in marks.items():
        end = min(b for b in bounds if b > start)
        ranges[word] = (start + 1, end)
    return ranges


def move(lines, mapping, instance, pin, old_net, new_net, anchor_instance, anchor_pin, r_ohm, c_pf):
    node = f"{lookup(mapping, instance, 'instance')}:{pin}"
    anchor = f"{lookup(mapping, anchor_instance, 'instance')}:{anchor_pin}"
    old = lookup(mapping, old_net, "net")
    new = lookup(mapping, new_net, "net")
    if old == new:
        raise SpefError(f"{instance}/{pin}: old and new net are the same")

    # Old net: the pin leaves the connection list and its node becomes internal
    first, last = net_block(lines, old)
    ranges = sections(lines, first, last)
    start, end = ranges["*CONN"]
    conn = [n for n in range(start, end) if len(lines[n].split()) >= 2 and lines[n].split()[1] == node]
    if len(conn) != 1:
        raise SpefError(f"{instance}/{pin}: {len(conn)} connection entries on {old_net}, expected 1")
    conn_line = lines[conn[0]]
    if conn_line.split()[0] != "*I" or conn_line.split()[2] != "I":
        raise SpefError(f"{instance}/{pin}: not an input pin on {old_net}: {conn_line.strip()}")
    internal_node = re.compile(r"(?<!\S)" + re.escape(old) + r":(\d+)(?!\S)")
    used = [int(m) for n in range(first, last) for m in internal_node.findall(lines[n])]
    internal = f"{old}:{max(used, default=0) + 1}"
    token = re.compile(r"(?<!\S)" + re.escape(node) + r"(?!\S)")
    in_old = sum(len(token.findall(lines[n])) for n in range(first, last) if n != conn[0] and node in lines[n])
    if in_old == 0:
        raise SpefError(f"{instance}/{pin}: no capacitor or resistor of {old_net} names it")
    del lines[conn[0]]
    # The node's name changes in every entry of the file, coupling capacitors of other nets too
    renamed = 0
    for n, line in enumerate(lines):
        if node in line:
            line, count = token.subn(internal, line)
            lines[n] = line
            renamed += count

    # New net: the pin joins, with a resistor and a capacitor from the anchor
    first, last = net_block(lines, new)
    ranges = sections(lines, first, last)
    start, end = ranges["*CONN"]
    anchors = [n for n in range(start, end) if len(lines[n].split()) >= 2 and lines[n].split()[1] == anchor]
    if len(anchors) != 1:
        raise SpefError(f"anchor {anchor_instance}/{anchor_pin}: {len(anchors)} connection entries on {new_net}, expected 1")
    lines.insert(anchors[0] + 1, conn_line)
    first, last = net_block(lines, new)
    ranges = sections(lines, first, last)

    def next_index(section):
        start, end = ranges[section]
        numbers = [int(lines[n].split()[0]) for n in range(start, end) if lines[n].split() and lines[n].split()[0].isdigit()]
        if len(numbers) != len([n for n in range(start, end) if lines[n].split()]):
            raise SpefError(f"{new_net}: an entry of {section} has no number")
        return max(numbers, default=0) + 1, end

    cap_index, cap_end = next_index("*CAP")
    res_index, res_end = next_index("*RES")
    # Resistor first, since it lies after the capacitors
    lines.insert(res_end, f"{res_index} {anchor} {node} {r_ohm:.6g}\n")
    lines.insert(cap_end, f"{cap_index} {node} {c_pf:.6g}\n")
    header = lines[first].split()
    if len(header) != 3:
        raise SpefError(f"{new_net}: the *D_NET line has no total capacitance: {lines[first].strip()}")
    lines[first] = f"*D_NET {header[1]} {float(header[2]) + c_pf:.6g}\n"
    return f"{instance}/{pin}: {old_net} -> {new_net} beside {anchor_instance}/{anchor_pin}, " \
           f"{r_ohm:.4g} ohm, {c_pf:.4g} pF; its node is {internal} on the old net ({renamed} entries)"


def main(argv):
    if len(argv) < 4:
        print("spef_retap: usage: spef_retap.py IN OUT MOVE [MOVE ...]", file=sys.stderr)
        return 1
    source, target = argv[1], argv[2]
    try:
        with open(source) as handle:
            lines = handle.readlines()
        mapping = name_map(lines)
        for entry in argv[3:]:
            fields = entry.split(",")
            if len(fields) != 8:
                raise SpefError(f"a move has 8 fields, not '{entry}'")
            try:
                r_ohm, c_pf = float(fields[6]), float(fields[7])
            except ValueError:
                raise SpefError(f"resistance and capacitance must be numbers in '{entry}'")
            if r_ohm <= 0 or c_pf < 0:
                raise SpefError(f"resistance must be positive and capacitance not negative in '{entry}'")
            print("spef_retap: " + move(lines, mapping, *fields[:6], r_ohm, c_pf))
    except (SpefError, OSError) as error:
        print(f"spef_retap: FAIL: {error}", file=sys.stderr)
        return 1
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"spef_retap: done, {len(argv) - 3} moves, {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
