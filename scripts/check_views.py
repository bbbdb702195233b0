#!/usr/bin/env python3
"""Hand-off views against the routed layout and its netlist."""

import argparse
import re
import sys
from pathlib import Path

CELL = "woodlark_iob"
CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
FAST_RATIO_LIMIT = 0.9


class Unreadable(Exception):
    pass


failures = 0


def result(name, failed, detail):
    global failures
    if failed:
        failures += 1
        print(f"FAIL {name}: {detail}")
    else:
        print(f"PASS {name}: {detail}")


def first(items, count=3):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


# Layout facts that the LEF step read from the database

def read_layout(path):
    facts = {"channels": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "dbu" and len(words) == 2:
            facts["dbu"] = int(words[1])
        elif words[0] == "die" and len(words) == 5:
            facts["die"] = tuple(int(word) for word in words[1:])
        elif words[0] == "channel" and len(words) == 3:
            facts["channels"].append((int(words[1]), int(words[2])))
        else:
            raise Unreadable(f"{path} line {number}: {line}")
    if "dbu" not in facts or "die" not in facts or not facts["channels"]:
        raise Unreadable(f"{path} lacks the dbu, the die or the channels")
    return facts


# Netlist ports, bus bits expanded

def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{CELL}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unreadable(f"{path} holds no module {CELL}")
    ports = {}
    for statement in module.group(1).split(";"):
        declaration = re.match(r"\s*(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$",
                               statement, re.S)
        if not declaration:
            continue
        direction, bus, high, low, names = declaration.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise Unreadable(f"{path}: port declaration not understood: {statement.strip()}")
            if bus:
                high, low = int(high), int(low)
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unreadable(f"{path}: module {CELL} declares no ports")
    return ports


# LEF: macros, pins with their ports, obstructions

def read_lef(path, dbu):
    lines = Path(path).read_text().splitlines()
    macros = {}
    macro = None
    section = None
    pin = None
    layer = None

    def coordinate(word, number):
        try:
            return round(float(word) * dbu)
        except ValueError:
            raise Unreadable(f"{path} line {number}: {word} is not a number")

    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO" and len(words) >= 2:
                macro = {"name": words[1], "size": None, "pins": {}, "obs": {}}
                macros[words[1]] = macro
            continue
        if section is None:
            if keyword == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{path} line {number}: {line.strip()}")
                macro["size"] = (coordinate(words[1], number), coordinate(words[3], number))
            elif keyword == "PIN" and len(words) >= 2:
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
                layer = None
            elif keyword == "OBS":
                section = "obs"
                layer = None
            elif keyword == "END" and len(words) >= 2 and words[1] == macro["name"]:
                macro = None
            continue
        if keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise Unreadable(f"{path} line {number}: {line.strip()}")
            rect = tuple(coordinate(value, number) for value in values)
            if section == "pin":
                pin["shapes"].append((layer, rect))
            else:
                macro["obs"].setdefault(layer, []).append(rect)
        elif section == "pin" and keyword == "DIRECTION" and len(words) >= 2:
            pin["direction"] = words[1].lower()
        elif section == "pin" and keyword == "USE" and len(words) >= 2:
            pin["use"] = words[1].upper()
        elif section == "obs" and keyword == "END":
            section = None
        elif section == "pin" and keyword == "END" and len(words) >= 2 and words[1] in macro["pins"]:
            section = None
    return macros


# Liberty: a generic group parser

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: no token at character {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = tokenize(Path(path).read_text(), path)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise Unreadable(f"{path}: expected '{token}', found {found} at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                expect(";")
                group.attributes[name] = " ".join(value)
            elif position < len(tokens) and tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(values)
            else:
                raise Unreadable(f"{path}: statement {name} not understood at token {position}")

    root = Group("file", [])
    body(root)
    if position != len(tokens):
        raise Unreadable(f"{path}: unbalanced braces at token {position}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.arguments[0]] = pin
    return pins


def clock_to_output_arcs(cell, path):
    """{(output, related clock, edge): rise and fall delays} over every register-to-output arc."""
    arcs = {}
    for name, pin in liberty_pins(cell).items():
        for timing in pin.children("timing"):
            edge = timing.attributes.get("timing_type", "")
            if edge not in ("rising_edge", "falling_edge"):
                continue
            for table in ("cell_rise", "cell_fall"):
                for group in timing.children(table):
                    values = group.complex.get("values", [[]])[0]
                    if not values:
                        raise Unreadable(f"{path}: {name} {table} has no values")
                    numbers = []
                    for value in values:
                        try:
                            numbers.extend(float(word) for word in value.replace(",", " ").split())
                        except ValueError:
                            raise Unreadable(f"{path}: {name} {table} values not numeric: {value}")
                    arcs.setdefault((name, timing.attributes.get("related_pin", ""), edge), []).extend(numbers)
    return arcs


# Rules

def check_lef(path, facts, ports):
    dbu = facts["dbu"]
    macros = read_lef(path, dbu)
    macro = macros.get(CELL)
    result("lef_macro", macro is None, f"macros {first(macros) or 'none'}")
    if macro is None:
        for rule in ("lef_size", "lef_ports", "lef_power", "lef_layers", "lef_channels"):
            result(rule, True, f"not judged, no MACRO {CELL}")
        return

    x1, y1, x2, y2 = facts["die"]
    die_size = (x2 - x1, y2 - y1)
    size = macro["size"]
    result("lef_size", size != die_size,
           f"SIZE {'none' if size is None else f'{size[0] / dbu} BY {size[1] / dbu}'}, "
           f"die {die_size[0] / dbu} BY {die_size[1] / dbu} um")

    # Signal pins against the netlist
    pins = macro["pins"]
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = set(ports) - set(signal)
    extra = set(signal) - set(ports)
    wrong = {name for name in set(ports) & set(signal) if signal[name]["direction"] != ports[name]}
    bare = {name for name, pin in signal.items() if not pin["shapes"]}
    problems = []
    if missing:
        problems.append(f"{len(missing)} ports missing ({first(missing)})")
    if extra:
        problems.append(f"{len(extra)} pins not in the netlist ({first(extra)})")
    if wrong:
        problems.append(f"{len(wrong)} with another direction ({first(wrong)})")
    if bare:
        problems.append(f"{len(bare)} without a shape ({first(bare)})")
    layers = sorted({layer for pin in signal.values() for layer, _ in pin["shapes"]})
    result("lef_ports", bool(problems),
           "; ".join(problems) if problems else
           f"{len(signal)} signal pins match the netlist's {len(ports)} ports, on {', '.join(layers)}")

    # Supply pins on the M9 straps
    problems = []
    straps = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            problems.append(f"no pin {name}")
            continue
        if pin["use"] != use:
            problems.append(f"{name} has USE {pin['use']}, not {use}")
        count = sum(1 for layer, _ in pin["shapes"] if layer == "M9")
        if count == 0:
            problems.append(f"{name} has no shape on M9")
        straps.append(f"{name} {count}")
    result("lef_power", bool(problems),
           "; ".join(problems) if problems else f"M9 straps {', '.join(straps)}")

    # M1 to M6 closed, M7 closed but for the channels
    obs = macro["obs"]
    problems = []
    die = facts["die"]
    for layer in CLOSED_LAYERS:
        if not any(rect[0] <= die[0] and rect[1] <= die[1] and rect[2] >= die[2] and rect[3] >= die[3]
                   for rect in obs.get(layer, [])):
            problems.append(f"{layer} not obstructed over the die")
    columns = sorted((rect[0], rect[2]) for rect in obs.get("M7", [])
                     if rect[1] <= die[1] and rect[3] >= die[3])
    covered = []
    for left, right in columns:
        if covered and left <= covered[-1][1]:
            covered[-1] = (covered[-1][0], max(covered[-1][1], right))
        else:
            covered.append((left, right))
    expected = []
    left = die[0]
    for channel_left, channel_right in sorted(facts["channels"]) + [(die[2], die[2])]:
        if channel_left > left:
            expected.append((left, channel_left))
        left = channel_right
    if covered != expected:
        problems.append(f"M7 obstructed over x {[(a / dbu, b / dbu) for a, b in covered][:4]}, "
                        f"expected the die but the channels {[(a / dbu, b / dbu) for a, b in expected][:4]}")
    result("lef_layers", bool(problems),
           "; ".join(problems) if problems else
           f"M1 to M6 obstructed over the die, M7 in {len(expected)} columns between the channels")

    # No M7 obstruction inside a channel
    intrusions = []
    for rect in obs.get("M7", []):
        for channel_left, channel_right in facts["channels"]:
            if rect[0] < channel_right and rect[2] > channel_left and rect[1] < die[3] and rect[3] > die[1]:
                intrusions.append(f"{rect[0] / dbu} {rect[1] / dbu} {rect[2] / dbu} {rect[3] / dbu}")
    result("lef_channels", bool(intrusions),
           f"{len(intrusions)} M7 obstructions in a channel (first {intrusions[0]})" if intrusions else
           f"{len(facts['channels'])} channels open, {len(obs.get('M7', []))} M7 obstructions outside them")


def check_liberty(paths, ports):
    cells = {}
    libraries = {}
    problems = []
    for corner, path in paths.items():
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            problems.append(f"{corner}: no view")
            continue
        library = parse_liberty(path)
        libraries[corner] = library
        found = [cell for cell in library.children("cell") if cell.arguments == [CELL]]
        if len(found) != 1:
            problems.append(f"{corner}: {len(found)} cells {CELL}")
        else:
            cells[corner] = found[0]
    result("lib_cell", bool(problems), "; ".join(problems) if problems else
           f"cell {CELL} in {', '.join(paths)}")

    problems = []
    counts = []
    for corner, cell in cells.items():
        pins = liberty_pins(cell)
        missing = set(ports) - set(pins)
        extra = set(pins) - set(ports)
        wrong = {name for name in set(ports) & set(pins)
                 if pins[name].attributes.get("direction") != ports[name]}
        if missing:
            problems.append(f"{corner}: {len(missing)} ports missing ({first(missing)})")
        if extra:
            problems.append(f"{corner}: {len(extra)} pins not in the netlist ({first(extra)})")
        if wrong:
            problems.append(f"{corner}: {len(wrong)} with another direction ({first(wrong)})")
        counts.append(f"{corner} {len(pins)}")
    if len(cells) != len(paths):
        problems.append("not judged for every corner, a cell is missing")
    result("lib_ports", bool(problems), "; ".join(problems) if problems else
           f"pins match the netlist's {len(ports)} ports ({', '.join(counts)})")

    # Supply pins as pg_pin, each with its voltage
    problems = []
    levels = []
    for corner, cell in cells.items():
        voltages = {values[0]: values[1] for values in libraries[corner].complex.get("voltage_map", [])
                    if len(values) == 2}
        supplies = {pin.arguments[0]: pin.attributes.get("pg_type") for pin in cell.children("pg_pin")}
        for name, pg_type in (("VDD", "primary_power"), ("VSS", "primary_ground")):
            if supplies.get(name) != pg_type:
                problems.append(f"{corner}: no pg_pin {name} of type {pg_type}")
            elif name not in voltages:
                problems.append(f"{corner}: no voltage_map for {name}")
        levels.append(f"{corner} VDD {voltages.get('VDD', 'unset')} V")
    if len(cells) != len(paths):
        problems.append("not judged for every corner, a cell is missing")
    result("lib_power", bool(problems), "; ".join(problems) if problems else
           f"pg_pin VDD and VSS, {', '.join(levels)}")

    # A fast view written in a session with the slow Liberty loaded carries nearly the slow
    # clock-to-output delays. At FF the cells are about twice as fast, and every such arc is
    # mostly cells (tree, flop and output buffer), so each must come out well below slow.
    if set(cells) != {"slow", "fast"}:
        result("lib_corners", True, "not judged, both views are needed")
        return
    slow = clock_to_output_arcs(cells["slow"], paths["slow"])
    fast = clock_to_output_arcs(cells["fast"], paths["fast"])
    common = set(slow) & set(fast)
    same = sorted(key for key in common if slow[key] == fast[key])
    slower = sorted(key for key in common if slow[key] != fast[key]
                    and any(f > FAST_RATIO_LIMIT * s for f, s in zip(fast[key], slow[key])))
    unmatched = set(slow) ^ set(fast)
    problems = []
    if not common:
        problems.append("no clock-to-output arc in both views")
    if same:
        problems.append(f"{len(same)} of {len(common)} clock-to-output arcs have the same delays in both "
                        f"(first {' '.join(same[0])})")
    if slower:
        problems.append(f"{len(slower)} of {len(common)} arcs are above {FAST_RATIO_LIMIT} of slow at the fast corner "
                        f"(first {' '.join(slower[0])})")
    if unmatched:
        problems.append(f"{len(unmatched)} arcs in one view only (first {' '.join(sorted(unmatched)[0])})")
    if problems:
        result("lib_corners", True, "; ".join(problems))
    else:
        ratios = [f / s for key in common for f, s in zip(fast[key], slow[key]) if s > 0]
        result("lib_corners", False,
               f"{len(common)} clock-to-output arcs, fast delays at {min(ratios):.2f} to {max(ratios):.2f} of slow")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="die and channels, from the LEF step")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the database")
    parser.add_argument("lef")
    parser.add_argument("slow")
    parser.add_argument("fast")
    options = parser.parse_args()

    views = {"lef": options.lef, "slow": options.slow, "fast": options.fast}
    empty = [name for name, path in views.items() if not Path(path).is_file() or Path(path).stat().st_size == 0]
    result("files", bool(empty), f"missing or empty: {', '.join(views[name] for name in empty)}" if empty
           else ", ".join(f"{Path(path).name} {Path(path).stat().st_size} bytes" for path in views.values()))

    try:
        facts = read_layout(options.layout)
        ports = read_netlist(options.netlist)
    except (OSError, Unreadable) as error:
        result("inputs", True, str(error))
        print(f"check_views: {failures} failed")
        return 1
    result("inputs", False, f"{len(ports)} ports in {Path(options.netlist).name}, "
           f"{len(facts['channels'])} M7 channels")

    if "lef" in empty:
        for rule in ("lef_macro", "lef_size", "lef_ports", "lef_power", "lef_layers", "lef_channels"):
            result(rule, True, "not judged, no LEF")
    else:
        try:
            check_lef(options.lef, facts, ports)
        except (OSError, Unreadable) as error:
            result("lef_read", True, str(error))

    try:
        check_liberty({corner: views[corner] for corner in ("slow", "fast")}, ports)
    except (OSError, Unreadable) as error:
        result("lib_read", True, str(error))

    print(f"check_views: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
