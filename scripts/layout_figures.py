#!/usr/bin/env python3
"""Pads, hard blocks, clocks and synchronizers of a routed nextpnr netlist, for the floorplan document."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan_table  # noqa: E402

# Placer regions of constr/floorplan.py, as columns and rows
REGIONS = {"side_a": ((1, 66), (1, 94)), "side_b": ((60, 125), (1, 94))}

SYNCHRONIZER = re.compile(r"^(?P<instance>[a-z0-9_]+_(?:reset_sync|lock_filter))\.")


class LayoutError(Exception):
    pass


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}") from error
    except json.JSONDecodeError as error:
        raise LayoutError(f"{path}: not JSON ({error})") from error


def top_module(netlist):
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        raise LayoutError(f"expected one flat module, found {len(modules)}")
    module = next(iter(modules.values()))
    if not module.get("cells"):
        raise LayoutError("no cells")
    return module


def site(name, cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if bel is None:
        raise LayoutError(f"{name} has no location")
    match = re.fullmatch(r"X(\d+)/Y(\d+)/(\S+)", bel)
    if not match:
        raise LayoutError(f"cannot read the location of {name} ({bel})")
    x, y = int(match.group(1)), int(match.group(2))
    if x >= floorplan_table.GRID[0] or y >= floorplan_table.GRID[1]:
        raise LayoutError(f"{name} at X{x}/Y{y} lies outside the LFE5U-85F grid")
    return x, y, match.group(3)


def side_of(group):
    return group.split(".")[0] if group.startswith("side_") else "shared"


def edge(x, y):
    if x == 0:
        return "left"
    if x == floorplan_table.GRID[0] - 1:
        return "right"
    if y == 0:
        return "top"
    if y == floorplan_table.GRID[1] - 1:
        return "bottom"
    raise LayoutError(f"pad at X{x}/Y{y} is on no edge")


def group_cells(module):
    groups = floorplan_table.group_list()
    prefixes = {name for _, name in groups}
    chains = floorplan_table.chain_groups(module, prefixes, floorplan_table.net_instances(module))
    placed = {}
    for name, cell in module["cells"].items():
        x, y, bel = site(name, cell)
        kind = cell["type"]
        if kind in floorplan_table.PAD_TYPES:
            group = "(pads)"
        elif name in chains:
            group = chains[name]
        else:
            group = floorplan_table.match_group(floorplan_table.instance_of(name), prefixes) or "(top)"
        placed[name] = (group, x, y, kind, bel)
    return placed


def pad_rows(module, placed):
    rows = defaultdict(list)
    for name, (_, x, y, kind, _) in placed.items():
        if kind != "TRELLIS_IO":
            continue
        pin = re.sub(r"\[\d+\]$", "", name.split("$")[0])
        rows[pin].append((x, y))
    if not rows:
        raise LayoutError("no placed pad")
    print("Pads")
    print(f"{'Pin group':<24}  {'Pads':>4}  Sites by edge")
    for pin, spots in sorted(rows.items()):
        by_edge = defaultdict(list)
        for x, y in spots:
            by_edge[edge(x, y)].append((x, y))
        parts = []
        for side, found in sorted(by_edge.items()):
            if side in ("left", "right"):
                lines = sorted(y for _, y in found)
                parts.append(f"{side} X{found[0][0]} Y{lines[0]}-{lines[-1]}")
            else:
                columns = sorted(x for x, _ in found)
                parts.append(f"{side} Y{found[0][1]} X{columns[0]}-{columns[-1]}")
        print(f"{pin:<24}  {len(spots):>4}  " + ", ".join(parts))


def half_rows(placed):
    print()
    print("Sides against the middle column and the placer regions")
    for side in floorplan_table.SIDES:
        logic = [(group, x, y) for group, x, y, kind, _ in placed.values()
                 if side_of(group) == side and kind in floorplan_table.LOGIC_TYPES]
        blocks = [(group, x, y) for group, x, y, kind, _ in placed.values()
                  if side_of(group) == side and kind in floorplan_table.BLOCK_TYPES]
        if not logic:
            raise LayoutError(f"no placed logic in {side}")

        def across(x):
            return x > floorplan_table.MIDDLE_COLUMN if side == "side_a" else x <= floorplan_table.MIDDLE_COLUMN

        (low, high), (top, bottom) = REGIONS[side]

        def outside(x, y):
            return not (low <= x <= high and top <= y <= bottom)

        for label, items, test in (("logic in the other half", logic, across),
                                   ("blocks in the other half", blocks, across),
                                   ("logic outside its region", logic, outside),
                                   ("blocks outside its region", blocks, outside)):
            picked = [group for group, x, y in items if (test(x, y) if test is outside else test(x))]
            by_group = ", ".join(f"{group} {count}" for group, count in Counter(picked).most_common())
            print(f"{side}: {len(picked)} of {len(items)} {label}" + (f" ({by_group})" if picked else ""))


def rows_text(values):
    counts = Counter(values)
    return ", ".join(f"{row} ({count})" if count > 1 else str(row) for row, count in sorted(counts.items())) or "none"


def block_rows(placed):
    print()
    print("Hard block rows (count in parentheses)")
    print(f"{'Group':<20}  {'EBR side A':<24}  {'EBR side B':<24}  {'MULT side A':<16}  MULT side B")
    for group in floorplan_table.SIDE_GROUPS:
        items = []
        for kind in floorplan_table.BLOCK_TYPES:
            for side in floorplan_table.SIDES:
                items.append(rows_text([y for owner, _, y, found, _ in placed.values()
                                        if owner == f"{side}.{group}" and found == kind]))
        if all(item == "none" for item in items):
            continue
        print(f"{group:<20}  {items[0]:<24}  {items[1]:<24}  {items[2]:<16}  {items[3]}")

    print()
    for kind in floorplan_table.BLOCK_TYPES:
        used = Counter(y for _, _, y, found, _ in placed.values() if found == kind)
        owners = Counter(side_of(group) for group, _, _, found, _ in placed.values() if found == kind)
        print(f"{kind}: {sum(used.values())} in rows {rows_text(list(used.elements()))}; "
              + ", ".join(f"{owner} {count}" for owner, count in sorted(owners.items())))
    for side in floorplan_table.SIDES:
        for row in sorted({y for _, _, y, kind, _ in placed.values() if kind == "MULT18X18D"}):
            found = [(group, x) for group, x, y, kind, _ in placed.values()
                     if side_of(group) == side and kind == "MULT18X18D" and y == row]
            if found:
                left = sum(1 for _, x in found if x <= floorplan_table.MIDDLE_COLUMN)
                print(f"{side} multiplier row {row}: {len(found)}, {left} left of the middle")
    for label, pattern in (("equalizer EBR", r"side_[ab]\.equalize\."), ("frame memory EBR", r"ethernet\.g_beam"),
                           ("parameter set EBR", r"registers\.sets$")):
        sites = sorted((x, y) for group, x, y, kind, _ in placed.values()
                       if kind == "DP16KD" and re.match(pattern, group))
        for side in ("side_a", "side_b") if label.startswith("equalizer") else ("shared",):
            chosen = sorted((x, y) for group, x, y, kind, _ in placed.values()
                            if kind == "DP16KD" and re.match(pattern, group) and side_of(group) == side)
            if not chosen:
                continue
            print(f"{label} {side}: " + " ".join(f"X{x}/Y{y}" for x, y in chosen))
        if not sites:
            raise LayoutError(f"no {label} placed")


def net_names(module):
    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    return names


def clock_rows(module, placed):
    names = net_names(module)
    print()
    print("Clock sources and global buffers")
    plls = buffers = 0
    for name, cell in sorted(module["cells"].items()):
        connections = cell.get("connections", {})
        if cell["type"] == "EHXPLLL":
            plls += 1
            outputs = [f"{port} {names.get(bits[0], bits[0])}" for port, bits in sorted(connections.items())
                       if port.startswith("CLKO") and bits]
            source = names.get(connections.get("CLKI", [None])[0], "?")
            print(f"PLL {name} at X{placed[name][1]}/Y{placed[name][2]}/{placed[name][4]}, input {source}, "
                  + ", ".join(outputs))
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] == "DCCA":
            buffers += 1
            clock = names.get(cell.get("connections", {}).get("CLKI", [None])[0], "?")
            print(f"DCCA {clock} at X{placed[name][1]}/Y{placed[name][2]}/{placed[name][4]}")
    if not plls or not buffers:
        raise LayoutError("no placed PLL or global buffer")
    print(f"{plls} PLLs, {buffers} global buffers")


def arrivals(report):
    if "detailed_net_timings" not in report or not report["detailed_net_timings"]:
        raise LayoutError("report has no detailed_net_timings (was nextpnr run with --detailed-timing-report?)")
    found = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            delay = endpoint.get("delay")
            if not isinstance(delay, list) or len(delay) != 2:
                raise LayoutError(f"unparsed delay {delay!r} on net {net.get('net')!r}")
            found[(net["driver"], endpoint["cell"])] = max(delay)
    return found


def synchronizer_rows(placed, report):
    print()
    print("Top-level synchronizers and lock filters")
    instances = defaultdict(list)
    for name, (_, x, y, kind, _) in placed.items():
        match = SYNCHRONIZER.match(name)
        if match and kind in floorplan_table.LOGIC_TYPES:
            instances[match.group("instance")].append((name, x, y, kind))
    if not instances:
        raise LayoutError("no top-level synchronizer or lock filter")
    timing = arrivals(report) if report is not None else {}
    for instance, cells in sorted(instances.items()):
        flops = sorted((name, x, y) for name, x, y, kind in cells if kind == "TRELLIS_FF")
        logic = sorted((name, x, y) for name, x, y, kind in cells if kind != "TRELLIS_FF")
        text = "; ".join(f"{name.split('.', 1)[1]} X{x}/Y{y}" for name, x, y in flops + logic)
        print(f"{instance}: {text}")
        for first, first_x, first_y in flops:
            for second, second_x, second_y in flops:
                if (first, second) in timing:
                    print(f"  {first.split('.', 1)[1]} to {second.split('.', 1)[1]}: "
                          f"{timing[(first, second)]:.2f} ns, {abs(second_x - first_x)} columns and "
                          f"{abs(second_y - first_y)} rows")


def path_rows(placed, report):
    print()
    print("Worst path of each clock and clock pair")
    entries = report.get("critical_paths")
    if not entries:
        raise LayoutError("report has no critical_paths")
    for entry in entries:
        path = entry.get("path")
        if not path:
            raise LayoutError(f"critical path {entry.get('from')} to {entry.get('to')} has no segments")
        total = sum(segment["delay"] for segment in path)
        routing = sum(segment["delay"] for segment in path if segment["type"] == "routing")
        first, last = path[0]["from"]["cell"], path[-1]["to"]["cell"]
        ends = []
        for cell in (first, last):
            if cell not in placed:
                raise LayoutError(f"critical path cell {cell!r} is not in the netlist")
            group, x, y, _, _ = placed[cell]
            ends.append(f"{cell} ({group}, X{x}/Y{y})")
        visited = [placed[segment[end]["cell"]][1:3] for segment in path for end in ("from", "to")
                   if segment[end]["cell"] in placed]
        columns, lines = sorted(x for x, _ in visited), sorted(y for _, y in visited)
        start = floorplan_clock(entry["from"])
        end = floorplan_clock(entry["to"])
        print(f"{start} to {end}: {total:.2f} ns, {routing:.2f} ns routing, {ends[0]} to {ends[1]}, "
              f"through X{columns[0]}-{columns[-1]} Y{lines[0]}-{lines[-1]}")


def floorplan_clock(event):
    name = event.split()[-1]
    return name.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by nextpnr --write after routing")
    parser.add_argument("--report", help="nextpnr --report JSON written with --detailed-timing-report")
    args = parser.parse_args()

    try:
        module = top_module(load(args.netlist))
        report = load(args.report) if args.report else None
        placed = group_cells(module)
        pad_rows(module, placed)
        half_rows(placed)
        block_rows(placed)
        clock_rows(module, placed)
        synchronizer_rows(placed, report)
        if report is not None:
            path_rows(placed, report)
    except (LayoutError, KeyError, TypeError) as error:
        print(f"layout_figures: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
