#!/usr/bin/env python3
"""Copy of a netlist with broken scan links, for showing that the shift simulation fails."""

import re
import sys

SWAP = [(0, 10), (1, 500)]
CUT = (15, 20)


def read_chains(path):
    chains = {}
    index = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) ", line)
            if header:
                index = int(header.group(1))
                chains[index] = []
            elif line.startswith("  ") and index is not None:
                chains[index].append(line.strip().replace("\\", ""))
    return chains


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def si_span(text, name):
    # Instance lines read "CELL NAME (.PIN(net), ...);"
    pattern = re.compile(r"^\s*\w+\s+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", re.S | re.M)
    instance = pattern.search(text)
    if not instance:
        sys.exit(f"break_netlist: instance {name} not found")
    pin = re.compile(r"\.SI\((.*?)\)").search(text, instance.start(1), instance.end(1))
    if not pin:
        sys.exit(f"break_netlist: {name} has no SI connection")
    return pin.start(1), pin.end(1)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: break_netlist.py CHAIN_LIST NETLIST OUTPUT")
    chains = read_chains(sys.argv[1])
    with open(sys.argv[2]) as handle:
        text = handle.read()

    names = []
    for chain, position in SWAP + [CUT]:
        if chain not in chains or position >= len(chains[chain]):
            sys.exit(f"break_netlist: no flop at position {position} of chain {chain}")
        names.append(chains[chain][position])

    # Edits from the end of the file backwards, so that earlier offsets hold
    first, second, cut = [si_span(text, name) for name in names]
    nets = {first: text[second[0]:second[1]], second: text[first[0]:first[1]], cut: ""}
    for start, end in sorted(nets, reverse=True):
        text = text[:start] + nets[(start, end)] + text[end:]

    with open(sys.argv[3], "w") as handle:
        handle.write(text)
    print(f"break_netlist: SI of {names[0]} (chain {SWAP[0][0]}) and {names[1]} (chain {SWAP[1][0]}) swapped, "
          f"SI of {names[2]} (chain {CUT[0]}) cut")
    print(f"break_netlist: chains {SWAP[0][0]}, {SWAP[1][0]} and {CUT[0]} must miss")


if __name__ == "__main__":
    main()
