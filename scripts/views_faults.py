#!/usr/bin/env python3
"""Copy of the hand-off views with one fault put in, for make views-bad."""

import re
import sys
from pathlib import Path

CELL = "woodlark_iob"


def fail(message):
    print(f"views_faults: {message}")
    sys.exit(1)


def remove_lef_pin(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        fail(f"no PIN {name} in the LEF")
    return text[:match.start()] + text[match.end():]


def remove_liberty_pin(text):
    """Drop the first output pin group, braces balanced."""
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            fail("unbalanced braces in the Liberty view")
        group = text[match.start():position + 1]
        if re.search(r"direction\s*:\s*output\s*;", group):
            end = text.index("\n", position) + 1
            return text[:match.start()] + text[end:], match.group(1)
    fail("no output pin in the Liberty view")


def slow_as_fast(text):
    text, count = re.subn(r"library\s*\(\s*woodlark_iob_slow\s*\)", "library (woodlark_iob_fast)", text)
    if count != 1:
        fail("no library woodlark_iob_slow in the slow view")
    return text


def netlist_name(name):
    """The netlist's spelling of a database name: escaped unless plain."""
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def gds_edit(source, target, edit):
    try:
        import klayout.db as kdb
    except ImportError as error:
        fail(f"KLayout's Python module is missing ({error})")
    layout = kdb.Layout()
    layout.read(str(source))
    detail = edit(layout)
    layout.write(str(target))
    return detail


def main():
    if len(sys.argv) != 5:
        fail("usage: views_faults.py FAULT LAYOUT VIEWS FOLDER")
    fault, layout, views, folder = sys.argv[1:]
    views = Path(views)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    def view(suffix):
        return views / f"{CELL}{suffix}"

    def text(suffix):
        return view(suffix).read_text()

    facts = {"channel": [], "master": {}}
    for line in Path(layout).read_text().splitlines():
        words = line.split()
        if words and words[0] in ("dbu", "die") and words[0] not in facts:
            facts[words[0]] = [int(word) for word in words[1:]]
        elif words and words[0] == "channel":
            facts["channel"].append([int(word) for word in words[1:]])
        elif words and words[0] == "master":
            facts["master"][words[1]] = int(words[2])
    if "dbu" not in facts or "die" not in facts or not facts["channel"]:
        fail(f"{layout} lacks the dbu, the die or a channel")
    dbu = facts["dbu"][0]

    # Damaged copies by file suffix; every other view is linked
    damaged = {}

    if fault == "port":
        lef = text(".lef")
        found = re.search(r"^  PIN (\S+)\n(?:(?!^  END ).)*?USE SIGNAL", lef, re.M | re.S)
        if not found:
            fail("no signal PIN in the LEF")
        damaged[".lef"] = remove_lef_pin(lef, found.group(1))
        detail = f"LEF pin {found.group(1)} removed"

    elif fault == "channel":
        # A 1 um square in the middle of the first channel, halfway up the die
        lef = text(".lef")
        left, right = facts["channel"][0]
        x = (left + right) / 2 / dbu
        y = (facts["die"][1] + facts["die"][3]) / 2 / dbu
        obs = lef.find("\n  OBS\n")
        layer = lef.find("LAYER M7 ;\n", obs)
        if obs < 0 or layer < 0:
            fail("no M7 obstruction in the LEF")
        end = lef.index("\n", layer) + 1
        rect = f"     RECT  {x - 0.5:.3f} {y - 0.5:.3f} {x + 0.5:.3f} {y + 0.5:.3f} ;\n"
        damaged[".lef"] = lef[:end] + rect + lef[end:]
        detail = f"M7 obstruction {rect.strip()} added"

    elif fault == "power":
        damaged[".lef"] = remove_lef_pin(text(".lef"), "VDD")
        detail = "LEF pin VDD removed"

    elif fault == "pad":
        # The first VDD pin shape one bump pitch north, where a VSS pad sits
        lef = text(".lef")
        pin = re.search(r"^  PIN VDD\n.*?^  END VDD\n", lef, re.M | re.S)
        if not pin:
            fail("no PIN VDD in the LEF")
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(0))
        if not rect:
            fail("PIN VDD has no RECT")
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        moved = f"RECT  {x1:g} {y1 + 50:g} {x2:g} {y2 + 50:g} ;"
        start = pin.start() + rect.start()
        damaged[".lef"] = lef[:start] + moved + lef[pin.start() + rect.end():]
        detail = f"VDD pin shape {rect.group(0)} moved to {moved}"

    elif fault == "size":
        # One M7 track wider than the die
        lef = text(".lef")
        match = re.search(r"^(\s*SIZE )(\S+)( BY \S+ ;)", lef, re.M)
        if not match:
            fail("no SIZE in the LEF")
        width = f"{float(match.group(2)) + 0.064:.3f}"
        damaged[".lef"] = lef[:match.start()] + match.group(1) + width + match.group(3) + lef[match.end():]
        detail = f"SIZE width {match.group(2)} made {width}"

    elif fault == "lib_port":
        damaged["_fast.lib"], name = remove_liberty_pin(text("_fast.lib"))
        detail = f"fast Liberty pin {name} removed"

    elif fault == "corners":
        # The slow view under the fast view's library name, as a session with both corners wrote it
        damaged["_fast.lib"] = slow_as_fast(text("_slow.lib"))
        detail = "fast Liberty view made from the slow one"

    elif fault == "mixed":
        # A session with both corners loaded writes fast clock-to-output delays within a few
        # percent of the slow ones, so the slow view at 98% stands for it
        lines = []
        clocked = False
        table = False
        scaled = 0
        for line in text("_slow.lib").split("\n"):
            if re.match(r"\s*timing\s*\(", line):
                clocked = False
            elif re.match(r"\s*timing_type\s*:\s*(rising|falling)_edge\s*;", line):
                clocked = True
            elif re.match(r"\s*cell_(rise|fall)\s*\(", line):
                table = clocked
            elif table and re.match(r'\s*values\s*\(', line):
                numbers = re.search(r'"([^"]*)"', line)
                values = ",".join(f"{0.98 * float(value):.5f}" for value in numbers.group(1).split(","))
                line = line[:numbers.start(1)] + values + line[numbers.end(1):]
                table = False
                scaled += 1
            lines.append(line)
        if scaled == 0:
            fail("no clock-to-output table in the slow view")
        damaged["_fast.lib"] = slow_as_fast("\n".join(lines))
        detail = f"fast Liberty view made from the slow one with {scaled} clock-to-output tables at 98%"

    elif fault == "empty":
        damaged["_slow.lib"] = ""
        detail = "slow Liberty view empty"

    elif fault == "gds_cell":
        # The layout of the scan flop cell that the design uses most, removed
        flops = sorted((count, name) for name, count in facts["master"].items() if name.startswith("SDF"))
        if not flops:
            fail("no scan flop cell in the layout facts")
        name = flops[-1][1]

        def clear(layout):
            cell = layout.cell(name)
            if cell is None:
                fail(f"no cell {name} in the GDS")
            cell.clear_shapes()
            cell.clear_insts()
            return f"GDS cell {name} emptied"

        detail = gds_edit(view(".gds"), folder / f"{CELL}.gds", clear)

    elif fault == "gds_instance":
        # One scan flop taken out of the top cell
        def remove(layout):
            top = layout.cell(CELL)
            if top is None:
                fail(f"no cell {CELL} in the GDS")
            for instance in top.each_inst():
                if instance.cell.name.startswith("SDF"):
                    name = instance.cell.name
                    instance.delete()
                    return f"one instance of {name} removed from {CELL}"
            fail("no scan flop in the GDS top cell")

        detail = gds_edit(view(".gds"), folder / f"{CELL}.gds", remove)

    elif fault == "gds_via":
        # One via taken out of the routing in the top cell
        masters = set(facts["master"])

        def remove(layout):
            top = layout.cell(CELL)
            if top is None:
                fail(f"no cell {CELL} in the GDS")
            for instance in top.each_inst():
                if instance.cell.name not in masters:
                    name = instance.cell.name
                    instance.delete()
                    return f"one via {name} removed from {CELL}"
            fail("no via in the GDS top cell")

        detail = gds_edit(view(".gds"), folder / f"{CELL}.gds", remove)

    elif fault == "netlist_cell":
        netlist = text(".v")
        match = re.search(r"^ BUFx2_ASAP7_75t_R ", netlist, re.M)
        if not match:
            fail("no BUFx2_ASAP7_75t_R instance in the netlist")
        damaged[".v"] = netlist[:match.start()] + " BUFx3_ASAP7_75t_R " + netlist[match.end():]
        detail = "one BUFx2_ASAP7_75t_R instance made BUFx3_ASAP7_75t_R"

    elif fault == "chain_link":
        # The SI nets of the tenth flops of chains 0 and 1 swapped, so both chains cross
        chains = {}
        index = None
        for line in text("_chains.txt").splitlines():
            header = re.match(r"chain (\d+) ", line)
            if header:
                index = int(header.group(1))
                chains[index] = []
            elif line.startswith("  ") and index is not None:
                chains[index].append(line.strip())
        if len(chains.get(0, [])) < 10 or len(chains.get(1, [])) < 10:
            fail("chains 0 and 1 need ten flops each")
        netlist = text(".v")
        spots = []
        for name in (chains[0][9], chains[1][9]):
            match = re.search(rf"^ \S+ {re.escape(netlist_name(name))}\s*\((?:(?!\);).)*?\.SI\(([^()]*)\)",
                              netlist, re.M | re.S)
            if not match:
                fail(f"no SI connection of {name} in the netlist")
            spots.append(match)
        first, second = sorted(spots, key=lambda match: match.start(1))
        netlist = (netlist[:first.start(1)] + second.group(1) + netlist[first.end(1):second.start(1)]
                   + first.group(1) + netlist[second.end(1):])
        damaged[".v"] = netlist
        detail = f"SI nets of {chains[0][9]} and {chains[1][9]} swapped"

    elif fault == "chain_order":
        lines = text("_chains.txt").split("\n")
        header = next((number for number, line in enumerate(lines) if line.startswith("chain 3 ")), None)
        if header is None or len(lines) < header + 8:
            fail("no chain 3 with seven flops in the chain list")
        detail = f"flops {lines[header + 6].strip()} and {lines[header + 7].strip()} of chain 3 swapped"
        lines[header + 6], lines[header + 7] = lines[header + 7], lines[header + 6]
        damaged["_chains.txt"] = "\n".join(lines)

    elif fault == "spef_net":
        # The first net's parasitics left out, streamed because the file is large
        removed = None
        with open(view(".spef")) as source, open(folder / f"{CELL}.spef", "w") as target:
            skipping = False
            for line in source:
                if removed is None and line.startswith("*D_NET"):
                    removed = line.split()[1]
                    skipping = True
                if skipping:
                    if line.startswith("*END"):
                        skipping = False
                    continue
                target.write(line)
        if removed is None:
            fail("no D_NET in the SPEF")
        detail = f"D_NET {removed} removed"

    elif fault == "sdc_port":
        sdc = text("_func_slow.sdc")
        kept = [line for line in sdc.split("\n")
                if not (line.startswith("set_output_delay") and "[get_ports {tlp_tx_valid}]" in line)]
        if len(kept) == len(sdc.split("\n")):
            fail("no output delay on tlp_tx_valid in the func slow SDC")
        damaged["_func_slow.sdc"] = "\n".join(kept)
        detail = "output delays of tlp_tx_valid removed from the func slow SDC"

    elif fault == "sdc_mode":
        damaged["_shift_slow.sdc"] = text("_func_slow.sdc")
        detail = "shift slow SDC made from the func slow one"

    elif fault == "sdc_corner":
        sdc = text("_func_fast.sdc")
        match = re.search(r"^set_input_delay (\d+\.\d+) (.*-max)", sdc, re.M)
        if not match:
            fail("no max input delay in the func fast SDC")
        value = f"{float(match.group(1)) + 0.1:.6f}"
        damaged["_func_fast.sdc"] = sdc[:match.start(1)] + value + sdc[match.end(1):]
        detail = f"one max input delay of the func fast SDC made {value}"

    elif fault == "sdc_reference":
        sdc = text("_shift_fast.sdc")
        match = re.search(r"-reference_pin \[get_pins \{([^}/]*)/", sdc)
        if not match:
            fail("no reference pin in the shift fast SDC")
        damaged["_shift_fast.sdc"] = sdc.replace(f"{{{match.group(1)}/", f"{{{match.group(1)}_gone/")
        detail = f"reference instance {match.group(1)} renamed in the shift fast SDC"

    else:
        fail(f"unknown fault {fault}")

    for suffix, content in damaged.items():
        (folder / f"{CELL}{suffix}").write_text(content)
    for path in views.glob(f"{CELL}*"):
        target = folder / path.name
        if path.is_file() and not target.exists():
            target.symlink_to(path.resolve())
    print(f"views_faults: {fault}, {detail}")


if __name__ == "__main__":
    main()
