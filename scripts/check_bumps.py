#!/usr/bin/env python3
"""Compares the [power] feed points of the sign-off configuration with those the flow derives from its grid."""

import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    try:
        found = data["power"]["sources"]
    except KeyError:
        sys.exit(f"check_bumps: {path} has no [power] sources")
    return {net: sorted(tuple(point) for point in points) for net, points in found.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_bumps.py CONFIG.toml FLOW_SOURCES.toml")
    config, flow = sources(sys.argv[1]), sources(sys.argv[2])
    failed = 0
    for net in sorted(set(config) | set(flow)):
        mine, theirs = config.get(net, []), flow.get(net, [])
        if mine != theirs:
            failed += 1
            print(f"FAIL {net}: {len(mine)} feed points in the configuration, {len(theirs)} from the grid, "
                  f"{len(set(mine) ^ set(theirs))} differ; run scripts/bump_sources.py for the new die")
        elif not mine:
            failed += 1
            print(f"FAIL {net}: no feed points")
        else:
            print(f"PASS {net}: {len(mine)} feed points agree with the grid")
    print(f"check_bumps: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
