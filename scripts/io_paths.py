#!/usr/bin/env python3
"""Routed arrival times between the I/O cells and the fabric, from a nextpnr timing report."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# nextpnr names the pad cell after the port and adds $IOL for its I/O logic
# and $invert_T for the LUT that inverts an inferred tristate enable
PAD_CELL = re.compile(r"^(?P<pin>[^$]+)\$tr_io(?P<part>\$IOL|\$invert_T)?$")

INPUT_PORTS = {"": {"O"}, "$IOL": {"RXDATA0", "RXDATA1"}, "$invert_T": {"F"}}
OUTPUT_PORTS = {"": {"I", "T"}, "$IOL": {"TXDATA0", "TXDATA1", "TSDATA0", "LSR", "LOADN", "MOVE", "DIRECTION"},
                "$invert_T": set()}
INTERNAL = ("$IOL", "INDD", "DI")


class ReportError(Exception):
    pass


def clock_name(event):
    if event in (None, "", "<async>"):
        return "async"
    name = event.split()[-1]
    name = name.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    return name


def pad_cell(cell):
    match = PAD_CELL.match(cell)
    if not match:
        if "$tr_io" in cell:
            raise ReportError(f"unparsed I/O cell name {cell!r}")
        return None
    return re.sub(r"\[\d+\]$", "", match.group("pin")), match.group("part") or ""


def delay_pair(endpoint, net):
    delay = endpoint.get("delay")
    if (not isinstance(delay, list) or len(delay) != 2
            or not all(isinstance(value, (int, float)) for value in delay) or delay[0] > delay[1]):
        raise ReportError(f"unparsed delay {delay!r} on net {net!r}")
    return float(delay[0]), float(delay[1])


def field(entry, key, where):
    if key not in entry:
        raise ReportError(f"{where} has no {key!r}")
    return entry[key]


def net_rows(report):
    # each endpoint carries the earliest and latest arrival from its launching
    # clock edge (or pad), so a row covers the whole path, not one net
    nets = field(report, "detailed_net_timings", "report")
    if not isinstance(nets, list) or not nets:
        raise ReportError("detailed_net_timings is empty (was nextpnr run with --detailed-timing-report?)")
    groups = defaultdict(list)
    for net in nets:
        name = field(net, "net", "net entry")
        driver = field(net, "driver", f"net {name!r}")
        driver_port = field(net, "port", f"net {name!r}")
        source = pad_cell(driver)
        for endpoint in field(net, "endpoints", f"net {name!r}"):
            sink_cell = field(endpoint, "cell", f"endpoint of {name!r}")
            sink_port = field(endpoint, "port", f"endpoint of {name!r}")
            sink = pad_cell(sink_cell)
            if source is None and sink is None:
                continue
            low, high = delay_pair(endpoint, name)

            # pad into its own DELAYF and input register
            if source and sink and (source[1], driver_port, sink_port) == INTERNAL:
                key = (source[0], "pad to IOLOGIC", f"{driver_port} to {sink_port}")
            elif source and sink and source[1] == "$invert_T" and sink[1] == "" and sink_port == "T":
                key = (sink[0], "enable LUT to pad", "F to T")
            elif sink is not None:
                if sink_port not in OUTPUT_PORTS[sink[1]]:
                    raise ReportError(f"unparsed endpoint {sink_cell}.{sink_port} on net {name!r}")
                kind = "fabric to IOLOGIC" if sink[1] == "$IOL" else "fabric to pad"
                key = (sink[0], kind, f"{driver_port} to {sink_port}")
            else:
                if driver_port not in INPUT_PORTS[source[1]]:
                    raise ReportError(f"unparsed driver {driver}.{driver_port} on net {name!r}")
                kind = "IOLOGIC to fabric" if source[1] == "$IOL" else "pad to fabric"
                key = (source[0], kind, f"{driver_port} to {sink_port}")
            groups[key].append((low, high, clock_name(net.get("event")), clock_name(endpoint.get("event"))))
    if not groups:
        raise ReportError("no net starts or ends at an I/O cell")
    return groups


def async_paths(report):
    rows = []
    for entry in field(report, "critical_paths", "report"):
        start, end = field(entry, "from", "critical path"), field(entry, "to", "critical path")
        if "<async>" not in (start, end):
            continue
        segments = field(entry, "path", f"critical path {start} to {end}")
        if not segments:
            raise ReportError(f"critical path {start} to {end} has no segments")
        total = logic = 0.0
        for segment in segments:
            delay = field(segment, "delay", "path segment")
            kind = field(segment, "type", "path segment")
            if not isinstance(delay, (int, float)):
                raise ReportError(f"unparsed segment delay {delay!r}")
            total += delay
            if kind != "routing":
                logic += delay
        first = field(field(segments[0], "from", "path segment"), "cell", "path segment")
        last = field(field(segments[-1], "to", "path segment"), "cell", "path segment")
        rows.append((clock_name(start), clock_name(end), total, logic, total - logic, first, last))
    if not rows:
        raise ReportError("critical_paths holds no <async> entry")
    return rows


def placement_rows(routed, report, groups):
    modules = field(routed, "modules", "routed netlist")
    if len(modules) != 1:
        raise ReportError("routed netlist must hold one module")
    top = next(iter(modules.values()))
    cells = field(top, "cells", "routed module")
    bit_names = {}
    for name, entry in field(top, "netnames", "routed module").items():
        for bit in entry["bits"]:
            bit_names.setdefault(bit, name)

    # the report lists a net only when it ends at a register or pad, so an
    # I/O register that feeds a LUT first is followed to the LUT's sinks
    listed_inputs = {pin for pin, kind, _ in groups if kind == "IOLOGIC to fabric"}
    sinks = defaultdict(set)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "input":
                for bit in bits:
                    sinks[bit].add(name)

    rows = defaultdict(lambda: {"cells": 0, "modes": set(), "taps": set(), "unlisted": 0})
    followed = {}
    for name, cell in cells.items():
        if cell.get("type") not in ("IOLOGIC", "SIOLOGIC"):
            continue
        pad = pad_cell(name)
        if pad is None:
            raise ReportError(f"unparsed I/O logic cell {name!r}")
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise ReportError(f"I/O logic cell {name!r} is not placed")
        parameters = cell.get("parameters", {})
        row = rows[(pad[0], cell["type"])]
        row["cells"] += 1
        row["modes"].add(parameters.get("MODE", "?"))
        row["taps"].add(int(parameters.get("DELAY.DEL_VALUE", "0"), 2))
        connections = cell.get("connections", {})
        outputs = [bit for port in ("RXDATA0", "RXDATA1") for bit in connections.get(port, [])
                   if isinstance(bit, int)]
        if not outputs or pad[0] in listed_inputs:
            continue
        luts = {sink for bit in outputs for sink in sinks[bit]
                if cells[sink].get("type") == "TRELLIS_COMB"}
        if luts:
            for lut in luts:
                followed[lut] = pad[0]
        else:
            row["unlisted"] += 1

    reached = set()
    for net in report["detailed_net_timings"]:
        pin = followed.get(net["driver"])
        if pin is None:
            continue
        reached.add(net["driver"])
        for endpoint in net["endpoints"]:
            low, high = delay_pair(endpoint, net["net"])
            groups[(pin, "IOLOGIC via LUT", f"RXDATA to {endpoint['port'].rstrip('0123456789')}")].append(
                (low, high, clock_name(net.get("event")), clock_name(endpoint.get("event"))))
    for lut, pin in followed.items():
        if lut not in reached:
            raise ReportError(f"{pin} feeds LUT {lut!r}, which reaches no listed endpoint")
    if not rows:
        raise ReportError("routed netlist holds no I/O logic cell")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path, help="nextpnr --report JSON")
    parser.add_argument("--routed", type=Path, help="nextpnr --write JSON, for the I/O logic placement")
    arguments = parser.parse_args()

    try:
        report = json.loads(arguments.report.read_text())
        groups = net_rows(report)
        paths = async_paths(report)
        placement = None
        if arguments.routed:
            placement = placement_rows(json.loads(arguments.routed.read_text()), report, groups)
    except (OSError, json.JSONDecodeError, ReportError, AttributeError, KeyError, TypeError, ValueError) as error:
        print(f"io_paths: {error}", file=sys.stderr)
        return 1

    print(f"{'Pin group':<24}  {'Path':<20}  {'Ports':<22}  {'Nets':>4}  {'Min ns':>6}  {'Max ns':>6}  Clocks")
    for key in sorted(groups):
        values = groups[key]
        clocks = sorted({f"{start} to {end}" for _, _, start, end in values})
        print(f"{key[0]:<24}  {key[1]:<20}  {key[2]:<22}  {len(values):>4}  "
              f"{min(v[0] for v in values):>6.3f}  {max(v[1] for v in values):>6.3f}  {', '.join(clocks)}")

    print()
    print(f"{'From':<10}  {'To':<10}  {'ns':>5}  {'Logic':>5}  {'Route':>5}  From cell / to cell")
    for start, end, total, logic, routing, first, last in paths:
        print(f"{start:<10}  {end:<10}  {total:>5.2f}  {logic:>5.2f}  {routing:>5.2f}  {first} / {last}")

    if placement is not None:
        print()
        print(f"{'Pin group':<24}  {'Site':<9}  {'Cells':>5}  {'Mode':<14}  {'Taps':<8}  Outputs not listed")
        for (pin, site), row in sorted(placement.items()):
            taps = ",".join(str(tap) for tap in sorted(row["taps"]))
            print(f"{pin:<24}  {site:<9}  {row['cells']:>5}  {','.join(sorted(row['modes'])):<14}  {taps:<8}  "
                  f"{row['unlisted']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
