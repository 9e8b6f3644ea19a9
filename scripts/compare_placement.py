#!/usr/bin/env python3
"""Compare the bel of every cell in two placed or routed nextpnr netlists."""
import argparse
import json
import sys


def bels(path):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"{path}: expected one module, found {len(modules)}")
    cells = next(iter(modules.values())).get("cells", {})
    if not cells:
        sys.exit(f"{path}: no cells")
    placement = {name: cell.get("attributes", {}).get("NEXTPNR_BEL") for name, cell in cells.items()}
    unplaced = [name for name, bel in placement.items() if not bel]
    if unplaced:
        sys.exit(f"{path}: {len(unplaced)} cells without a bel, first {unplaced[0]}")
    return placement


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first, second = bels(args.first), bels(args.second)
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    moved = sorted(name for name in set(first) & set(second) if first[name] != second[name])

    print(f"cells: {len(first)} and {len(second)}")
    print(f"only in the first: {len(only_first)}, only in the second: {len(only_second)}, on another bel: {len(moved)}")
    for name in moved[:5]:
        print(f"  {name}: {first[name]} / {second[name]}")
    if only_first or only_second or moved:
        print("FAIL: the placements differ")
        return 1
    print("same placement")
    return 0


if __name__ == "__main__":
    sys.exit(main())
