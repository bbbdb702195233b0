#!/usr/bin/env python3
"""Hand-off views against the routed layout and its netlist."""

import argparse
import re
import sys
from pathlib import Path

CELL = "woodlark_iob"
CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M8"]
FAST_RATIO_LIMIT = 0.9

# Bump array of the specification (Power grid and bumps): 50 um pitch from (25, 25) um off the
# die's lower-left corner, 16 um pads, VDD where column plus row is even
BUMP_PITCH_UM = 50.0
BUMP_ORIGIN_UM = 25.0
BUMP_PAD_UM = 16.0

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
# Clock periods of each mode, in ns as write_sdc gives them
PERIODS = {"func": {"clk": 1.0, "hclk": 4.0}, "shift": {"clk": 10.0, "hclk": 10.0}}
# Case analysis of each mode; None means the port must be free (timed)
CASES = {"func": {"scan_en": "0", "test_mode": "0"}, "shift": {"scan_en": None, "test_mode": "1"}}

# Cells with no logic, left out of the netlist
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# The kit gives the SRAMs no layout, so their GDS cells stay empty
EMPTY_IN_GDS = re.compile(r"^fakeram_")

GROUPS = ("files", "lef", "lib", "gds", "netlist", "spef", "sdc")


def view_paths(folder):
    base = Path(folder) / CELL
    paths = {
        "gds": Path(f"{base}.gds"),
        "lef": Path(f"{base}.lef"),
        "slow": Path(f"{base}_slow.lib"),
        "fast": Path(f"{base}_fast.lib"),
        "netlist": Path(f"{base}.v"),
        "chains": Path(f"{base}_chains.txt"),
        "spef": Path(f"{base}.spef"),
    }
    for mode in MODES:
        for corner in CORNERS:
            paths[f"{mode}_{corner}"] = Path(f"{base}_{mode}_{corner}.sdc")
    return paths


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
    facts = {"channels": [], "straps": {}, "masters": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "dbu" and len(words) == 2:
                facts["dbu"] = int(words[1])
            elif words[0] == "die" and len(words) == 5:
                facts["die"] = tuple(int(word) for word in words[1:])
            elif words[0] == "channel" and len(words) == 3:
                facts["channels"].append((int(words[1]), int(words[2])))
            elif words[0] == "strap" and len(words) == 6:
                facts["straps"].setdefault(words[1], []).append(tuple(int(word) for word in words[2:]))
            elif words[0] == "master" and len(words) == 3:
                facts["masters"][words[1]] = int(words[2])
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path} line {number}: {line}")
    if "dbu" not in facts or "die" not in facts or not facts["channels"]:
        raise Unreadable(f"{path} lacks the dbu, the die or the channels")
    if set(facts["straps"]) != {"VDD", "VSS"} or not facts["masters"]:
        raise Unreadable(f"{path} lacks the M9 straps of VDD and VSS or the cell counts")
    return facts


# Netlist: ports with bus bits expanded, instances with their connections

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;",
                      re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+(?:\s*\[\d+\])?|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    """A name as the database and the netlist both mean it: no escapes, no spaces."""
    return re.sub(r"\s+", "", name.replace("\\", ""))


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        module = re.search(rf"\bmodule\s+{CELL}\b(.*?)\bendmodule\b", text, re.S)
        if not module:
            raise Unreadable(f"{path} holds no module {CELL}")
        body = module.group(1)
        self.ports = {}
        for statement in body.split(";"):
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
                        self.ports[f"{name}[{index}]"] = direction
                else:
                    self.ports[name] = direction
        if not self.ports:
            raise Unreadable(f"{path}: module {CELL} declares no ports")
        if re.search(r"^\s*assign\b", body, re.M):
            raise Unreadable(f"{path}: assign statements are not traced")

        # The port list of the module header is the first match, and is skipped as a keyword
        self.instances = {}
        self.loads = {}
        for match in INSTANCE.finditer(body[body.index(")"):] if ")" in body else body):
            cell, name, connections = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net}
            name = plain(name)
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            raise Unreadable(f"{path}: no instances found in module {CELL}")

    def cells(self):
        counts = {}
        for cell, _ in self.instances.values():
            counts[cell] = counts.get(cell, 0) + 1
        return counts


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

def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def overlap(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def microns(rect, dbu):
    return "(" + " ".join(f"{value / dbu:g}" for value in rect) + ")"


def uncovered(box, rects):
    """A piece of box that no rect covers, or None."""
    edges = sorted({box[0], box[2]} | {x for rect in rects for x in (rect[0], rect[2]) if box[0] < x < box[2]})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        y = box[1]
        for bottom, top in spans:
            if bottom > y:
                return (left, y, right, bottom)
            y = max(y, top)
        if y < box[3]:
            return (left, y, right, box[3])
    return None


def bump_pads(facts):
    """Pad windows wholly on the die, each with its net."""
    dbu = facts["dbu"]
    x1, y1, x2, y2 = facts["die"]
    pitch = round(BUMP_PITCH_UM * dbu)
    origin = round(BUMP_ORIGIN_UM * dbu)
    half = round(BUMP_PAD_UM * dbu / 2)
    pads = []
    column = 0
    while origin + column * pitch + half <= x2 - x1:
        row = 0
        while origin + row * pitch + half <= y2 - y1:
            x = x1 + origin + column * pitch
            y = y1 + origin + row * pitch
            pads.append(((x - half, y - half, x + half, y + half), "VDD" if (column + row) % 2 == 0 else "VSS"))
            row += 1
        column += 1
    return pads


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

    # Supply pins: the straps of each rail under the bump pads of that rail, and only there
    problems = []
    counts = []
    pads = bump_pads(facts)
    supply = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            problems.append(f"no pin {name}")
            continue
        if pin["use"] != use:
            problems.append(f"{name} has USE {pin['use']}, not {use}")
        shapes = [rect for layer, rect in pin["shapes"] if layer == "M9"]
        other = [layer for layer, _ in pin["shapes"] if layer != "M9"]
        if other:
            problems.append(f"{name} has shapes on {', '.join(sorted(set(other)))}, not M9 alone")
        windows = [window for window, net in pads if net == name]
        straps = facts["straps"][name]
        stray = [rect for rect in shapes if not any(inside(rect, window) for window in windows)]
        loose = [rect for rect in shapes if not any(inside(rect, strap) for strap in straps)]
        unfed = [window for window in windows if not any(overlap(rect, window) for rect in shapes)]
        if stray:
            problems.append(f"{len(stray)} {name} shapes outside the {name} pads (first {microns(stray[0], dbu)})")
        if loose:
            problems.append(f"{len(loose)} {name} shapes off the {name} straps (first {microns(loose[0], dbu)})")
        if unfed:
            problems.append(f"{len(unfed)} {name} pads without a pin shape (first {microns(unfed[0], dbu)})")
        supply[name] = shapes
        counts.append(f"{name} {len(shapes)} shapes under {len(windows)} pads")
    result("lef_power", bool(problems),
           "; ".join(problems) if problems else f"M9 straps under the bump pads, {', '.join(counts)}")

    # M1 to M6 and M8 closed, M7 closed but for the channels, M9 closed but for the supply pins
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
    supply_shapes = [rect for shapes in supply.values() for rect in shapes]
    gap = uncovered(die, obs.get("M9", []) + supply_shapes)
    if gap:
        problems.append(f"M9 neither obstructed nor a supply pin at {microns(gap, dbu)}")
    blocked = [rect for rect in supply_shapes if any(overlap(rect, block) for block in obs.get("M9", []))]
    if blocked:
        problems.append(f"{len(blocked)} supply pin shapes under an M9 obstruction (first {microns(blocked[0], dbu)})")
    result("lef_layers", bool(problems),
           "; ".join(problems) if problems else
           f"M1 to M6 and M8 obstructed over the die, M7 in {len(expected)} columns between the channels, "
           f"M9 everywhere but the {len(supply_shapes)} supply pin shapes")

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


DEF_VIA = re.compile(r"\)\s+([A-Za-z_][^\s();]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
DEF_KEYWORDS = {"RECT", "MASK", "VIRTUAL", "NEW"}


def def_vias(path):
    """Via placements in the routing of the DEF that the GDS was streamed from, by via name."""
    counts = {}
    routing = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("NETS", "SPECIALNETS"):
                routing = True
            elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                routing = False
            elif routing and ")" in line:
                for name, columns, rows in DEF_VIA.findall(line):
                    if name not in DEF_KEYWORDS:
                        counts[name] = counts.get(name, 0) + (int(columns) * int(rows) if columns else 1)
    if not counts:
        raise Unreadable(f"{path} places no via")
    return counts


def check_gds(path, facts, def_path):
    rules = ("gds_top", "gds_size", "gds_cells", "gds_vias", "gds_layout")
    try:
        import klayout.db as kdb
    except ImportError as error:
        for rule in rules:
            result(rule, True, f"not judged, KLayout's Python module is missing ({error})")
        return
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        for rule in rules:
            result(rule, True, f"not judged, {path} could not be read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    result("gds_top", tops != [CELL], f"top cells {first(tops) or 'none'}")
    top = layout.cell(CELL)
    if top is None:
        for rule in rules[1:]:
            result(rule, True, f"not judged, no cell {CELL}")
        return

    # Every shape on the die
    dbu = facts["dbu"]
    die = [value / dbu for value in facts["die"]]
    box = top.bbox()
    extent = [box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu]
    tolerance = 0.5 / dbu
    outside = (extent[0] < die[0] - tolerance or extent[1] < die[1] - tolerance
               or extent[2] > die[2] + tolerance or extent[3] > die[3] + tolerance)
    result("gds_size", outside, f"shapes span ({' '.join(f'{value:g}' for value in extent)}) um, "
           f"die ({' '.join(f'{value:g}' for value in die)}) um")

    # The database's instances, cell by cell
    placed = {}
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + count
    masters = facts["masters"]
    wrong = sorted(f"{name} {placed.get(name, 0)} for {count}" for name, count in masters.items()
                   if placed.get(name, 0) != count)
    others = sorted(set(placed) - set(masters))
    result("gds_cells", bool(wrong),
           f"{len(wrong)} cells placed another number of times than in the database (first {wrong[0]})" if wrong
           else f"{sum(masters.values())} instances of {len(masters)} cells as in the database, "
                f"and {len(others)} other cells (vias) in the top cell")

    # Every via of the routing, which a merge that cannot find its LEF drops with a warning only
    # KLayout names the cell of DEF via X "VIA_X"
    vias = def_vias(def_path)
    drawn = {name[4:] if name.startswith("VIA_") else name: placed[name] for name in others}
    wrong = sorted(f"{name} {drawn.get(name, 0)} for {count}" for name, count in vias.items()
                   if drawn.get(name, 0) != count)
    unknown = sorted(set(drawn) - set(vias))
    problems = []
    if wrong:
        problems.append(f"{len(wrong)} vias placed another number of times than in the DEF (first {wrong[0]})")
    if unknown:
        problems.append(f"{len(unknown)} cells in the top cell are neither cells nor vias of the DEF "
                        f"({first(unknown)})")
    result("gds_vias", bool(problems), "; ".join(problems) if problems else
           f"{sum(vias.values())} vias of {len(vias)} kinds as in the DEF")

    # Every cell drawn, but the SRAMs that the kit gives no layout
    problems = []
    for name in masters:
        cell = layout.cell(name)
        if cell is None:
            problems.append(f"{name} missing")
        elif cell.bbox().empty() and not EMPTY_IN_GDS.match(name):
            problems.append(f"{name} empty")
    empty = sorted(name for name in masters if layout.cell(name) is not None and layout.cell(name).bbox().empty())
    result("gds_layout", bool(problems),
           f"{len(problems)} cells without layout ({first(problems)})" if problems else
           f"every cell has layout but {first(empty) or 'none'}, which the kit gives as abstracts only")


def read_chains(path):
    chains = {}
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) inversions (\d+)", line)
        if header:
            chain = {"clock": header.group(2), "length": int(header.group(3)),
                     "inversions": int(header.group(4)), "flops": []}
            chains[int(header.group(1))] = chain
        elif line.startswith("  ") and chain is not None and len(line.split()) == 1:
            chain["flops"].append(plain(line.strip()))
        else:
            raise Unreadable(f"{path} line {number}: {line}")
    if not chains:
        raise Unreadable(f"{path} lists no chain")
    return chains


def chain_loads(netlist, net):
    """SI pins and scan_out ports reached from a net through buffers and inverters."""
    found = []
    seen = set()
    queue = [(net, 0)]
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            found.append(("port", net, inversions))
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inversions))
            elif pin == "A" and "Y" in pins and re.match(r"(BUF|HB)", cell):
                queue.append((pins["Y"], inversions))
            elif pin == "A" and "Y" in pins and re.match(r"(INV|CKINV)", cell):
                queue.append((pins["Y"], inversions + 1))
    return found


def trace_chain(netlist, index):
    """(flops, inversions, problem) of the chain from scan_in[index]."""
    net = f"scan_in[{index}]"
    flops = []
    seen = set()
    inversions = 0
    while True:
        loads = chain_loads(netlist, net)
        if len(loads) != 1:
            return flops, inversions, f"net {net} after {len(flops)} flops reaches {len(loads)} scan loads"
        kind, name, stage_inversions = loads[0]
        inversions += stage_inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                return flops, inversions, f"ends at {name}"
            return flops, inversions, None
        if name in seen:
            return flops, inversions, f"reaches {name} twice"
        seen.add(name)
        flops.append(name)
        inversions += 1
        net = netlist.instances[name][1].get("QN")
        if net is None:
            return flops, inversions, f"{name} has no QN connection"


def check_netlist(netlist, chains_path, facts):
    # The database's logic cells, cell by cell
    counts = netlist.cells()
    masters = facts["masters"]
    wrong = sorted(f"{cell} {count} for {masters.get(cell, 0)}" for cell, count in counts.items()
                   if masters.get(cell, 0) != count)
    missing = sorted(name for name in masters if name not in counts and not PHYSICAL_ONLY.match(name))
    problems = []
    if wrong:
        problems.append(f"{len(wrong)} cells used another number of times than in the database (first {wrong[0]})")
    if missing:
        problems.append(f"{len(missing)} logic cells of the database missing ({first(missing)})")
    result("netlist_cells", bool(problems), "; ".join(problems) if problems else
           f"{len(netlist.instances)} instances of {len(counts)} cells as in the database, "
           f"{len(netlist.ports)} ports")

    # The chain list against chains traced through the netlist
    chains = read_chains(chains_path)
    problems = []
    lengths = []
    for index, chain in sorted(chains.items()):
        flops, inversions, problem = trace_chain(netlist, index)
        if problem:
            problems.append(f"chain {index} {problem}")
        elif flops != chain["flops"]:
            at = next((position for position, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b),
                      min(len(flops), len(chain["flops"])))
            problems.append(f"chain {index} differs from the list at flop {at} "
                            f"({len(flops)} traced, {len(chain['flops'])} listed)")
        elif len(flops) != chain["length"] or inversions != chain["inversions"]:
            problems.append(f"chain {index}: {len(flops)} flops and {inversions} inversions traced, "
                            f"{chain['length']} and {chain['inversions']} listed")
        lengths.append(len(flops))
    scan_inputs = sorted(port for port, direction in netlist.ports.items()
                         if port.startswith("scan_in[") and direction == "input")
    if len(scan_inputs) != len(chains):
        problems.append(f"{len(scan_inputs)} scan_in ports, {len(chains)} chains listed")
    scan_flops = sum(count for cell, count in counts.items() if cell.startswith("SDF"))
    if not problems and sum(lengths) != scan_flops:
        problems.append(f"{sum(lengths)} flops on the chains, {scan_flops} scan flops in the netlist")
    result("netlist_chains", bool(problems), "; ".join(problems[:3]) if problems else
           f"{len(chains)} chains traced as listed, {min(lengths)} to {max(lengths)} flops, "
           f"{sum(lengths)} in all")


def check_spef(path, netlist):
    header = {}
    names = {}
    nets = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise Unreadable(f"{path}: {line.strip()}")
                nets.append(names.get(words[1], words[1]))
                section = "net"
            elif section == "net":
                continue
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section is None and line.startswith("*"):
                words = line.split(None, 1)
                header[words[0]] = words[1].strip() if len(words) > 1 else ""
    design = header.get("*DESIGN", "").strip('"')
    problems = []
    if design != CELL:
        problems.append(f"design {design or 'missing'}")
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if key not in header:
            problems.append(f"no {key}")
    if not nets:
        problems.append("no D_NET")
    result("spef_design", bool(problems), "; ".join(problems) if problems else
           f"design {design}, {len(nets)} nets, units {header['*T_UNIT']}, {header['*C_UNIT']}, {header['*R_UNIT']}")

    # Every net with a driver and a load has parasitics, and every D_NET is a net of the netlist
    annotated = {plain(name) for name in nets}
    known = set(netlist.loads) | set(netlist.ports)
    wired = {net for net, pins in netlist.loads.items() if len(pins) + (net in netlist.ports) >= 2}
    bare = sorted(wired - annotated)
    foreign = sorted(annotated - known)
    problems = []
    if bare:
        problems.append(f"{len(bare)} nets of the netlist without parasitics ({first(bare)})")
    if foreign:
        problems.append(f"{len(foreign)} nets not in the netlist ({first(foreign)})")
    result("spef_nets", bool(problems), "; ".join(problems) if problems else
           f"all {len(wired)} connected nets of the netlist annotated")


def read_sdc(path):
    """Commands of a written SDC, continuation lines joined."""
    commands = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") and not pending:
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text:
            commands.append(text)
    return commands


def objects(text, kind):
    return [plain(name) for group in re.findall(rf"\[get_{kind} \{{([^}}]*)\}}\]", text) for name in group.split()]


def sdc_facts(commands):
    facts = {"clocks": {}, "propagated": set(), "cases": {}, "inputs": {}, "outputs": {}, "bounded": set(),
             "references": set(), "units": []}
    for text in commands:
        command = text.split()[0]
        if command == "set_units":
            facts["units"].append(text)
        elif command == "create_clock":
            name = re.search(r"-name (\S+)", text)
            period = re.search(r"-period (\S+)", text)
            if name and period:
                facts["clocks"][name.group(1)] = float(period.group(1))
        elif command == "set_propagated_clock":
            facts["propagated"].update(objects(text, "clocks"))
        elif command == "set_case_analysis":
            for port in objects(text, "ports"):
                facts["cases"][port] = text.split()[1]
        elif command in ("set_input_delay", "set_output_delay"):
            clock = objects(text, "clocks")
            sides = [side for side in ("min", "max") if f" -{side}" in text] or ["min", "max"]
            reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)
            if reference:
                facts["references"].add(plain(reference.group(1)))
            ports = objects(re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", text), "ports")
            table = facts["inputs" if command == "set_input_delay" else "outputs"]
            for port in ports:
                for side in sides:
                    table.setdefault(port, set()).add((side, clock[0] if clock else None))
        elif command == "set_max_delay" and " -from " in text:
            facts["bounded"].update(objects(text.split(" -to ")[0], "ports"))
    return facts


def check_sdc(paths, netlist):
    files = {}
    for mode in MODES:
        for corner in CORNERS:
            files[(mode, corner)] = read_sdc(paths[f"{mode}_{corner}"])
    found = {key: sdc_facts(commands) for key, commands in files.items()}

    # Clocks and periods of the mode, propagated
    problems = []
    for (mode, corner), facts in found.items():
        if facts["units"]:
            problems.append(f"{mode} {corner}: set_units given, periods not judged")
            continue
        for clock, period in PERIODS[mode].items():
            if clock not in facts["clocks"]:
                problems.append(f"{mode} {corner}: no clock {clock}")
            elif abs(facts["clocks"][clock] - period) > 1e-6:
                problems.append(f"{mode} {corner}: {clock} period {facts['clocks'][clock]} ns, not {period}")
            if clock not in facts["propagated"]:
                problems.append(f"{mode} {corner}: {clock} not propagated")
    result("sdc_clocks", bool(problems), "; ".join(problems[:3]) if problems else
           ", ".join(f"{mode} clk {PERIODS[mode]['clk']} ns hclk {PERIODS[mode]['hclk']} ns" for mode in MODES)
           + ", propagated")

    # Case analysis of the mode
    problems = []
    for (mode, corner), facts in found.items():
        for port, value in CASES[mode].items():
            given = facts["cases"].get(port)
            if given != value:
                problems.append(f"{mode} {corner}: {port} {'free' if given is None else 'at ' + given}, "
                                f"not {'free' if value is None else 'at ' + value}")
    result("sdc_mode", bool(problems), "; ".join(problems[:3]) if problems else
           "func holds scan_en and test_mode at 0, shift holds test_mode at 1 and times scan_en")

    # Every port constrained at both ends: data inputs and outputs by min and max delays, the
    # asynchronous inputs by a bound from the port
    problems = []
    counted = []
    for (mode, corner), facts in found.items():
        clocks = set(PERIODS[mode])
        free = [port for port, direction in netlist.ports.items() if direction == "input"
                and port not in clocks and port not in facts["cases"] and port not in facts["bounded"]
                and not ({side for side, _ in facts["inputs"].get(port, set())} >= {"min", "max"})]
        loose = [port for port, direction in netlist.ports.items() if direction == "output"
                 and not ({side for side, _ in facts["outputs"].get(port, set())} >= {"min", "max"})]
        foreign = [port for table in ("inputs", "outputs") for port, delays in facts[table].items()
                   if port not in netlist.ports or any(clock not in clocks for _, clock in delays)]
        if free:
            problems.append(f"{mode} {corner}: {len(free)} inputs without min and max delay ({first(free)})")
        if loose:
            problems.append(f"{mode} {corner}: {len(loose)} outputs without min and max delay ({first(loose)})")
        if foreign:
            problems.append(f"{mode} {corner}: {len(foreign)} delays on unknown ports or clocks ({first(foreign)})")
        counted.append(f"{mode} {corner} {len(facts['inputs'])} in, {len(facts['outputs'])} out, "
                       f"{len(facts['bounded'])} bounded")
    result("sdc_ports", bool(problems), "; ".join(problems[:3]) if problems else "; ".join(counted))

    # Reference pins on register clock pins of the netlist
    problems = []
    for (mode, corner), facts in found.items():
        for pin in sorted(facts["references"]):
            instance, _, name = pin.rpartition("/")
            cell = netlist.instances.get(instance, (None, {}))[0]
            if cell is None:
                problems.append(f"{mode} {corner}: {instance} not in the netlist")
            elif name != "CLK" or not re.match(r"(SDF|DFF)", cell):
                problems.append(f"{mode} {corner}: {pin} is not a register clock pin ({cell})")
    references = sum(len(facts["references"]) for facts in found.values())
    if not references:
        problems.append("no port delay names a reference pin")
    result("sdc_references", bool(problems), "; ".join(problems[:3]) if problems else
           f"{references} reference pins, each a register clock pin of the netlist")

    # The corners of one mode differ only in their reference pins. The timer writes the objects of
    # some commands in no fixed order (the two SRAM cells' derates), so commands are compared sorted.
    problems = []
    for mode in MODES:
        texts = [sorted(re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text) for text in files[(mode, corner)])
                 for corner in CORNERS]
        if texts[0] != texts[1]:
            at = next((line for line, (a, b) in enumerate(zip(*texts)) if a != b), min(map(len, texts)))
            shown = texts[0][at][:120] if at < len(texts[0]) else "the end"
            problems.append(f"{mode}: {' and '.join(CORNERS)} differ beyond reference pins, first at {shown}")
    result("sdc_corners", bool(problems), "; ".join(problems) if problems else
           f"{' and '.join(CORNERS)} of each mode differ only in their reference pins")


def judge(rules, check, *arguments):
    """Runs one view's rules; an unreadable view fails every rule of it."""
    try:
        check(*arguments)
    except (OSError, Unreadable) as error:
        for rule in rules:
            result(rule, True, f"not judged, {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout facts from the LEF step")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that the GDS was streamed from")
    parser.add_argument("--groups", default=",".join(GROUPS), help="views to check, of " + ", ".join(GROUPS))
    parser.add_argument("folder", help="folder of the views")
    options = parser.parse_args()
    groups = set(options.groups.split(","))
    if not groups <= set(GROUPS):
        parser.error(f"unknown groups {', '.join(sorted(groups - set(GROUPS)))}")

    paths = view_paths(options.folder)
    empty = [name for name, path in paths.items() if not path.is_file() or path.stat().st_size == 0]
    result("files", bool(empty), f"missing or empty: {', '.join(paths[name].name for name in empty)}" if empty
           else ", ".join(f"{path.name} {path.stat().st_size} bytes" for path in paths.values()))

    try:
        facts = read_layout(options.layout)
        netlist = Netlist(paths["netlist"])
    except (OSError, Unreadable) as error:
        result("inputs", True, str(error))
        print(f"check_views: {failures} failed")
        return 1
    result("inputs", False, f"{len(netlist.ports)} ports and {len(netlist.instances)} instances in "
           f"{paths['netlist'].name}, {len(facts['channels'])} M7 channels")

    if "lef" in groups:
        judge(("lef_macro", "lef_size", "lef_ports", "lef_power", "lef_layers", "lef_channels"),
              check_lef, paths["lef"], facts, netlist.ports)
    if "lib" in groups:
        judge(("lib_cell", "lib_ports", "lib_power", "lib_corners"),
              check_liberty, {corner: paths[corner] for corner in CORNERS}, netlist.ports)
    if "netlist" in groups:
        judge(("netlist_cells", "netlist_chains"), check_netlist, netlist, paths["chains"], facts)
    if "spef" in groups:
        judge(("spef_design", "spef_nets"), check_spef, paths["spef"], netlist)
    if "sdc" in groups:
        judge(("sdc_clocks", "sdc_mode", "sdc_ports", "sdc_references", "sdc_corners"),
              check_sdc, paths, netlist)
    if "gds" in groups:
        judge(("gds_top", "gds_size", "gds_cells", "gds_vias", "gds_layout"), check_gds, paths["gds"],
              facts, options.def_path)

    print(f"check_views: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
