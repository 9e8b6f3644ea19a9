#!/usr/bin/env python3
"""Where each instance group of the receiver was placed, from a routed nextpnr netlist (--write)."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Logic tiles of the LFE5U-85F as nextpnr numbers them, and the column that splits the die
LOGIC_COLUMNS = (2, 124)
LOGIC_ROWS = (2, 93)
GRID = (127, 96)
MIDDLE_COLUMN = 63

SIDES = ("side_a", "side_b")
SIDE_GROUPS = ("capture", "capture_window", "demodulator", "transform", "beams[0]", "beams[1]",
               "equalize.estimate", "equalize.beams[0]", "equalize.beams[1]", "grid")
SHARED_GROUPS = ("registers.spi", "registers.sets", "registers.timer", "registers.xcvr[0]", "registers.xcvr[1]",
                 "registers", "ethernet.rgmii", "ethernet.receive", "ethernet.transmit", "ethernet.g_beam[0]",
                 "ethernet.g_beam[1]", "ethernet.g_beam[2]", "ethernet.g_beam[3]", "ethernet")

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
PAD_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")
BLOCK_TYPES = ("DP16KD", "MULT18X18D")

# Share of cells in the middle 90% box, which leaves out the few cells pulled far away
CORE_SHARE = 0.9


def group_list():
    groups = []
    for side in SIDES:
        groups += [(side, f"{side}.{name}") for name in SIDE_GROUPS]
        groups.append((side, side))
    groups += [("shared", name) for name in SHARED_GROUPS]
    return groups


def instance_of(name):
    # dots inside generate brackets do not separate levels
    return re.split(r"\.(?![^\[]*\])", name)[:-1]


def match_group(path, prefixes):
    for length in range(len(path), 0, -1):
        candidate = ".".join(path[:length])
        if candidate in prefixes:
            return candidate
    return None


def net_instances(module):
    # instance path of every named net bit, used for cells that nextpnr renamed
    owner = {}
    for name, net in module.get("netnames", {}).items():
        if name.startswith("$") or net.get("hide_name"):
            continue
        path = instance_of(name)
        if not path:
            continue
        for bit in net.get("bits", []):
            if isinstance(bit, int):
                owner.setdefault(bit, path)
    return owner


def chain_groups(module, prefixes, owner):
    # nextpnr renames some cells of each carry chain, so a chain takes the group of most of its named
    # cells and nets
    cells = module["cells"]
    parent = {}

    def root(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    carry_ends = defaultdict(list)
    for name, cell in cells.items():
        for port in ("FCI", "FCO"):
            for bit in cell.get("connections", {}).get(port, []):
                if isinstance(bit, int):
                    carry_ends[bit].append(name)
    for names in carry_ends.values():
        for name in names[1:]:
            parent[root(name)] = root(names[0])

    votes = defaultdict(Counter)
    for name in parent:
        if not name.startswith("$"):
            found = match_group(instance_of(name), prefixes)
            votes[root(name)][found or "(top)"] += 1
        for bits in cells[name].get("connections", {}).values():
            for bit in bits:
                found = match_group(owner.get(bit, []), prefixes)
                if found:
                    votes[root(name)][found] += 1
    renamed = [name for name in cells if name.startswith("$nextpnr")]
    return {name: votes[root(name)].most_common(1)[0][0] if votes[root(name)] else "(top)" for name in renamed}


def place_cells(module, groups):
    prefixes = {name for _, name in groups}
    chains = chain_groups(module, prefixes, net_instances(module))
    placed = defaultdict(list)
    errors = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            errors.append(f"{name} has no location, so the netlist was written before placement")
            continue
        match = re.fullmatch(r"X(\d+)/Y(\d+)/\S+", bel)
        if not match:
            errors.append(f"cannot read the location of {name} ({bel})")
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if x >= GRID[0] or y >= GRID[1]:
            errors.append(f"{name} at X{x}/Y{y} lies outside the LFE5U-85F grid")
            continue

        kind = cell["type"]
        if kind in PAD_TYPES:
            group = "(pads and I/O registers)"
        elif name in chains:
            group = chains[name]
        else:
            group = match_group(instance_of(name), prefixes) or "(top)"
        placed[group].append((x, y, kind))
    return placed, errors


def spread(values, share):
    values = sorted(values)
    cut = int(len(values) * (1 - share) / 2)
    return values[0], values[-1], values[cut], values[len(values) - 1 - cut]


def summarize(placed, groups):
    die = (LOGIC_COLUMNS[1] - LOGIC_COLUMNS[0] + 1) * (LOGIC_ROWS[1] - LOGIC_ROWS[0] + 1)
    placed = dict(placed)
    order = []
    for side in SIDES:
        members = [name for owner, name in groups if owner == side]
        placed[f"{side} all"] = [cell for name in members for cell in placed.get(name, [])]
        order += [(side, name) for name in members] + [(side, f"{side} all")]
    order += [(side, name) for side, name in groups if side not in SIDES] + [("shared", "(top)")]

    rows = []
    for side, name in order:
        cells = placed.get(name, [])
        logic = [(x, y) for x, y, kind in cells if kind in LOGIC_TYPES]
        if not logic:
            rows.append({"side": side, "group": name, "logic": 0})
            continue
        x_low, x_high, x_core_low, x_core_high = spread([x for x, _ in logic], CORE_SHARE)
        y_low, y_high, y_core_low, y_core_high = spread([y for _, y in logic], CORE_SHARE)
        kinds = Counter(kind for _, _, kind in cells)
        rows.append({
            "side": side,
            "group": name,
            "logic": len(logic),
            "ebr": kinds["DP16KD"],
            "mult": kinds["MULT18X18D"],
            "box": (x_low, x_high, y_low, y_high),
            "box_share": (x_high - x_low + 1) * (y_high - y_low + 1) / die,
            "core": (x_core_low, x_core_high, y_core_low, y_core_high),
            "core_share": (x_core_high - x_core_low + 1) * (y_core_high - y_core_low + 1) / die,
            "left": sum(1 for x, _ in logic if x <= MIDDLE_COLUMN) / len(logic),
            "blocks_left": sum(1 for x, _, kind in cells if kind in BLOCK_TYPES and x <= MIDDLE_COLUMN),
        })
    return rows


def box_text(box):
    return f"X{box[0]}-{box[1]} Y{box[2]}-{box[3]}"


def short_name(row):
    if row["group"] in SIDES:
        return "side logic"
    if row["group"].endswith(" all"):
        return "whole side"
    return row["group"].split(".", 1)[1] if row["side"] in SIDES else row["group"]


TITLES = ("Side", "Group", "Logic cells", "EBR", "Multipliers", "Bounding box", "Share", "Box of 90%", "Share",
          "Left half")


def table_cells(row):
    return (row["side"].replace("side_", "").upper() if row["side"] in SIDES else "shared", short_name(row),
            f"{row['logic']:,}", str(row["ebr"]), str(row["mult"]), box_text(row["box"]),
            f"{row['box_share']:.0%}", box_text(row["core"]), f"{row['core_share']:.0%}", f"{row['left']:.0%}")


def write_text(rows):
    lines = [table_cells(row) for row in rows if row["logic"]]
    widths = [max(len(items[index]) for items in lines + [TITLES]) for index in range(len(TITLES))]
    for items in [TITLES] + lines:
        print("  ".join(item.ljust(width) for item, width in zip(items, widths)).rstrip())


def write_rst(rows, source):
    print(f".. This table is generated from {source} by scripts/floorplan_table.py --rst.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    table = [TITLES]
    for row in rows:
        if not row["logic"]:
            continue
        items = list(table_cells(row))
        if row["group"] not in SIDES and not row["group"].endswith(" all") and not row["group"].startswith("("):
            items[1] = f"``{items[1]}``"
        table.append(items)
    for items in table:
        print(f"   * - {items[0]}")
        for item in items[1:]:
            print(f"     - {item}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by nextpnr --write after routing")
    parser.add_argument("--rst", action="store_true", help="print the table as an RST list-table")
    parser.add_argument("--source", default="the routed netlist", help="run named in the RST comment")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        print(f"{path}: missing")
        return 1
    try:
        netlist = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        print(f"{path}: not JSON ({error})")
        return 1
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        print(f"{path}: expected one flat module, found {len(modules)}")
        return 1
    module = next(iter(modules.values()))
    if not module.get("cells"):
        print(f"{path}: no cells")
        return 1

    groups = group_list()
    placed, errors = place_cells(module, groups)
    rows = summarize(placed, groups)
    errors += [f"no placed logic in {row['group']}" for row in rows if not row["logic"] and row["group"] != "(top)"]
    if errors:
        for error in errors[:20]:
            print(f"FAIL {error}")
        if len(errors) > 20:
            print(f"FAIL and {len(errors) - 20} more")
        return 1

    if args.rst:
        write_rst(rows, args.source)
    else:
        write_text(rows)
        for row in rows:
            if row["group"].endswith(" all"):
                side = row["group"].split()[0]
                blocks = row["ebr"] + row["mult"]
                across = row["blocks_left"] if side == "side_b" else blocks - row["blocks_left"]
                print(f"{side}: {across} of {blocks} EBR and multipliers in the other half")
        total = sum(len(cells) for cells in placed.values())
        print(f"{total:,} placed cells, {len(placed['(pads and I/O registers)'])} of them pads and I/O registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
