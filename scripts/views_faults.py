#!/usr/bin/env python3
"""Copy of the hand-off views with one fault put in, for make views-bad."""

import re
import shutil
import sys
from pathlib import Path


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


def main():
    if len(sys.argv) != 7:
        fail("usage: views_faults.py FAULT LAYOUT LEF SLOW FAST FOLDER")
    fault, layout, lef, slow, fast, folder = sys.argv[1:]
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    views = {"lef": Path(lef), "slow": Path(slow), "fast": Path(fast)}
    texts = {name: path.read_text() for name, path in views.items()}

    facts = {}
    for line in Path(layout).read_text().splitlines():
        words = line.split()
        if words and words[0] in ("dbu", "die", "channel") and words[0] not in facts:
            facts[words[0]] = [int(word) for word in words[1:]]
    if set(facts) != {"dbu", "die", "channel"}:
        fail(f"{layout} lacks the dbu, the die or a channel")
    dbu = facts["dbu"][0]

    if fault == "port":
        first = re.search(r"^  PIN (\S+)\n(?:(?!^  END ).)*?USE SIGNAL", texts["lef"], re.M | re.S)
        if not first:
            fail("no signal PIN in the LEF")
        texts["lef"] = remove_lef_pin(texts["lef"], first.group(1))
        detail = f"LEF pin {first.group(1)} removed"

    elif fault == "channel":
        # A 1 um square in the middle of the first channel, halfway up the die
        left, right = facts["channel"]
        x = (left + right) / 2 / dbu
        y = (facts["die"][1] + facts["die"][3]) / 2 / dbu
        obs = texts["lef"].find("\n  OBS\n")
        layer = texts["lef"].find("LAYER M7 ;\n", obs)
        if obs < 0 or layer < 0:
            fail("no M7 obstruction in the LEF")
        end = texts["lef"].index("\n", layer) + 1
        rect = f"     RECT  {x - 0.5:.3f} {y - 0.5:.3f} {x + 0.5:.3f} {y + 0.5:.3f} ;\n"
        texts["lef"] = texts["lef"][:end] + rect + texts["lef"][end:]
        detail = f"M7 obstruction {rect.strip()} added"

    elif fault == "power":
        texts["lef"] = remove_lef_pin(texts["lef"], "VDD")
        detail = "LEF pin VDD removed"

    elif fault == "size":
        # One M7 track wider than the die
        match = re.search(r"^(\s*SIZE )(\S+)( BY \S+ ;)", texts["lef"], re.M)
        if not match:
            fail("no SIZE in the LEF")
        width = f"{float(match.group(2)) + 0.064:.3f}"
        texts["lef"] = texts["lef"][:match.start()] + match.group(1) + width + match.group(3) + \
            texts["lef"][match.end():]
        detail = f"SIZE width {match.group(2)} made {width}"

    elif fault == "lib_port":
        texts["fast"], name = remove_liberty_pin(texts["fast"])
        detail = f"fast Liberty pin {name} removed"

    elif fault == "corners":
        # The slow view under the fast view's library name, as a session with both corners wrote it
        texts["fast"], count = re.subn(r"library\s*\(\s*woodlark_iob_slow\s*\)", "library (woodlark_iob_fast)",
                                       texts["slow"])
        if count != 1:
            fail("no library woodlark_iob_slow in the slow view")
        detail = "fast Liberty view made from the slow one"

    elif fault == "mixed":
        # A session with both corners loaded writes fast clock-to-output delays within a few
        # percent of the slow ones, so the slow view at 98% stands for it
        lines = []
        clocked = False
        table = False
        scaled = 0
        for line in texts["slow"].split("\n"):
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
        texts["fast"], count = re.subn(r"library\s*\(\s*woodlark_iob_slow\s*\)", "library (woodlark_iob_fast)",
                                       "\n".join(lines))
        if count != 1:
            fail("no library woodlark_iob_slow in the slow view")
        detail = f"fast Liberty view made from the slow one with {scaled} clock-to-output tables at 98%"

    elif fault == "empty":
        texts["slow"] = ""
        detail = "slow Liberty view empty"

    else:
        fail(f"unknown fault {fault}")

    for name, path in views.items():
        (folder / path.name).write_text(texts[name])
    print(f"views_faults: {fault}, {detail}")


if __name__ == "__main__":
    main()
