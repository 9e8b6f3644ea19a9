#!/usr/bin/env python3
"""Summarize the yosys and nextpnr reports of a build against the receiver's budgets."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Device capacity (LFE5U-85F) and the resource estimate of the requirements (Total row)
DEVICE = {"LUT": 83640, "FF": 83640, "EBR": 208, "MULT": 156, "IO": 365, "PLL": 4}
BUDGET = {"LUT": 47600, "EBR": 122, "MULT": 116}

# Clock plan targets in MHz
CLOCKS = {
    "dsp_clk": 122.88,
    "loop_clk": 76.8,
    "sram_clk": 153.6,
    "eth_tx_clk": 125.0,
    "eth_rx_clk": 125.0,
    "cap_a_clk": 61.44,
    "cap_b_clk": 61.44,
}
OPTIONAL_CLOCKS = {"sram_cap_clk": 153.6}

# nextpnr names a clock after the net that reaches the buffer, so pad clocks
# show up under their port name
CLOCK_ALIASES = {
    "xcvr_a_clock_p": "cap_a_clk",
    "xcvr_b_clock_p": "cap_b_clk",
    "eth_rx_clock": "eth_rx_clk",
}

# A constraint may read 0.01 MHz off the plan because nextpnr keeps periods in ps
CONSTRAINT_TOLERANCE = 0.02

STAT_TYPES = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD",
              "MULT18X18D", "EHXPLLL", "DELAYF", "IDDRX1F", "ODDRX1F", "BB")


class ReportError(Exception):
    pass


def clock_name(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return CLOCK_ALIASES.get(name, name)


# Yosys stat

STAT_IGNORED = re.compile(r"^\s*(\d+)\s+(wires|wire bits|public wires|public wire bits|ports|port bits|"
                          r"memories|memory bits|processes)\s*$")
STAT_CELLS = re.compile(r"^\s*(\d+)\s+cells\s*$")
STAT_TYPE = re.compile(r"^\s*(\d+)\s+(\$?[A-Za-z_][A-Za-z0-9_$]*)\s*$")


def parse_stat(path, top):
    """Cell counts of the top module from a yosys stat listing of a flat netlist."""
    lines = Path(path).read_text().splitlines()
    header = f"=== {top} ==="
    if header not in [line.strip() for line in lines]:
        raise ReportError(f"{path}: no statistics section for {top}")
    start = [line.strip() for line in lines].index(header) + 1
    total = None
    cells = Counter()
    for number, line in enumerate(lines[start:], start + 1):
        text = line.strip()
        if text.startswith("==="):
            break
        if not text or text.startswith("+--") or text == "|" or text.startswith("| "):
            continue
        if STAT_IGNORED.match(line):
            continue
        match = STAT_CELLS.match(line)
        if match:
            total = int(match.group(1))
            continue
        match = STAT_TYPE.match(line)
        if match and total is not None:
            cells[match.group(2)] += int(match.group(1))
            continue
        if text.startswith("Chip area") or text.startswith("submodules"):
            continue
        raise ReportError(f"{path}:{number}: unparsed line: {text}")
    if total is None:
        raise ReportError(f"{path}: no cell count for {top}")
    if sum(cells.values()) != total:
        raise ReportError(f"{path}: cell types add up to {sum(cells.values())}, not {total}")
    return cells


# nextpnr log

UTILISATION = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")
FMAX = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                  r"\((PASS|FAIL) at ([\d.]+) MHz\)$")
HOLD = re.compile(r"^Info: (\d+) Hold/min time violations")
SUMMARY = re.compile(r"^(\d+) warnings, (\d+) errors?$")
CROSS_DELAY = re.compile(r"^Info: Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns$")
HOLD_PATH = re.compile(r"^(?:Info|ERROR|Warning): Hold/min time violation for (?:clock '([^']+)'|"
                       r"path '([^']+)' -> '([^']+)'):$")
HISTOGRAM_LEGEND = re.compile(r"^Info:\s+legend: \* represents (\d+) endpoint\(s\)$")
HISTOGRAM_BIN = re.compile(r"^Info: \[\s*(-?\d+),\s*(-?\d+)\) \|(\**)(\+?)\s*$")


def parse_utilisation(lines, path):
    """The last 'Device utilisation' block, every line of it parsed."""
    starts = [index for index, line in enumerate(lines) if line.strip() == "Info: Device utilisation:"]
    if not starts:
        raise ReportError(f"{path}: no device utilisation section")
    used = {}
    for number in range(starts[-1] + 1, len(lines)):
        line = lines[number].rstrip()
        if not line.strip():
            break
        match = UTILISATION.match(line.replace("\t", " "))
        if not match:
            raise ReportError(f"{path}:{number + 1}: unparsed utilisation line: {line.strip()}")
        used[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for bel in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
        if bel not in used:
            raise ReportError(f"{path}: utilisation has no {bel} line")
    return used


GLOBAL_ROUTE = re.compile(r"^Info:\s+routing clock net \S+ using global \d+$")
BEFORE_PACKING = re.compile(r"^Info:\s+Total LUT4s:\s+(\d+)/\s*\d+\s+\d+%$")


def parse_log(path, stage):
    """Utilisation, and for a routed run the final timing section of a nextpnr log."""
    if not Path(path).is_file():
        raise ReportError(f"{path}: missing")
    lines = Path(path).read_text(errors="replace").splitlines()
    result = {"utilisation": parse_utilisation(lines, path), "errors": [], "fmax": {}, "hold": 0,
              "hold_paths": Counter(), "cross": [], "warnings": [], "failing_endpoints": None}
    before = [BEFORE_PACKING.match(line.strip()) for line in lines]
    before = [match for match in before if match]
    if not before:
        raise ReportError(f"{path}: no 'Total LUT4s' line before packing")
    result["lut4_before_packing"] = int(before[0].group(1))
    result["warnings"] = sorted(set(line.strip() for line in lines if line.startswith("Warning:")))
    if not any(line.strip() == "Info: Program finished normally." for line in lines):
        raise ReportError(f"{path}: nextpnr did not finish (log truncated or crashed)")
    result["errors"] = [line.strip() for line in lines if line.startswith("ERROR:")]
    if stage == "pack":
        return result

    routed = [index for index, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not routed:
        raise ReportError(f"{path}: no 'Routing complete' line, so there is no final timing section")

    # nextpnr marks the net of a buffer that found no primary line global, leaves
    # it unrouted and still finishes, so every DCCA must have its line
    buffers = result["utilisation"].get("DCCA", (0, 0))[0]
    lines_taken = sum(1 for line in lines if GLOBAL_ROUTE.match(line.strip()))
    if lines_taken != buffers:
        result["errors"].append(f"{buffers} DCCA buffers but {lines_taken} routed on a primary line "
                                f"(the rest are left unrouted)")
    final = lines[routed[-1] + 1:]
    for line in final:
        match = FMAX.match(line.strip())
        if match:
            result["fmax"][match.group(1)] = (float(match.group(2)), float(match.group(4)))
        match = HOLD.match(line.strip())
        if match:
            result["hold"] = int(match.group(1))
        match = CROSS_DELAY.match(line.strip())
        if match:
            result["cross"].append((match.group(1).strip(), match.group(2).strip(), float(match.group(3))))
        match = HOLD_PATH.match(line.strip())
        if match:
            start = match.group(1) or match.group(2)
            end = match.group(1) or match.group(3)
            result["hold_paths"][(start, end)] += 1
    if not result["fmax"]:
        raise ReportError(f"{path}: the final timing section has no 'Max frequency' line")
    if result["hold"] and not result["hold_paths"]:
        raise ReportError(f"{path}: {result['hold']} hold violations but none of their paths parsed")
    result["failing_endpoints"] = failing_endpoints(final, path)
    if not any(SUMMARY.match(line.strip()) or line.strip() == "Info: Program finished normally."
               for line in final):
        raise ReportError(f"{path}: the final timing section is cut short")
    return result


def failing_endpoints(lines, path):
    """Bounds on the endpoints with negative setup slack, from the last slack histogram.

    A star stands for a fixed number of endpoints and a trailing plus for fewer than that, so a bin
    gives a range, and a bin that straddles zero counts only towards the upper bound.
    """
    starts = [index for index, line in enumerate(lines) if line.strip() == "Info: Slack histogram:"]
    if not starts:
        raise ReportError(f"{path}: the final timing section has no slack histogram")
    legend = HISTOGRAM_LEGEND.match(lines[starts[-1] + 1].strip()) if starts[-1] + 1 < len(lines) else None
    if not legend:
        raise ReportError(f"{path}: the slack histogram has no legend")
    per_star = int(legend.group(1))
    low = high = 0
    for line in lines[starts[-1] + 2:]:
        text = line.strip()
        if text.startswith("Info:") and "represents [" in text:
            continue
        match = HISTOGRAM_BIN.match(text)
        if not match:
            break
        lower, upper = int(match.group(1)), int(match.group(2))
        stars, plus = len(match.group(3)), bool(match.group(4))
        least = stars * per_star + (1 if plus else 0)
        most = stars * per_star + (per_star - 1 if plus else 0)
        if upper <= 0:
            low += least
            high += most
        elif lower < 0:
            high += most
    return low, high


# nextpnr JSON report

def path_summary(path):
    segments = path["path"]
    if not segments:
        raise ReportError("critical path with no segments")
    logic = sum(segment["delay"] for segment in segments if segment["type"] != "routing")
    routing = sum(segment["delay"] for segment in segments if segment["type"] == "routing")
    levels = sum(1 for segment in segments if segment["type"] == "logic")
    return {
        "from": path["from"], "to": path["to"],
        "delay": logic + routing, "logic": logic, "routing": routing, "levels": levels,
        "start": segments[0]["from"]["cell"], "end": segments[-1]["to"]["cell"],
    }


def parse_report(path):
    if not Path(path).is_file():
        raise ReportError(f"{path}: missing")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not valid JSON ({error})")
    for key in ("fmax", "utilization", "critical_paths"):
        if key not in report:
            raise ReportError(f"{path}: no '{key}' section")
    fmax = {}
    for net, entry in report["fmax"].items():
        if "achieved" not in entry or "constraint" not in entry:
            raise ReportError(f"{path}: fmax entry of {net} lacks achieved or constraint")
        fmax[net] = (float(entry["achieved"]), float(entry["constraint"]))
    return fmax, [path_summary(item) for item in report["critical_paths"]], crossing_endpoints(report)


def crossing_endpoints(report):
    """Net endpoints per pair of different clocks, or None without --detailed-timing-report."""
    if "detailed_net_timings" not in report:
        return None
    pairs = Counter()
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if net["event"] != endpoint["event"] and "<async>" not in (net["event"], endpoint["event"]):
                pairs[(net["event"], endpoint["event"])] += 1
    return pairs


# Registered reset copies (reset_fanout)

KEPT_SUFFIX = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")


def read_selection(path):
    """Object names of a yosys 'select -list' listing, without the module prefix."""
    if not Path(path).is_file():
        raise ReportError(f"{path}: missing")
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if "/" not in text:
            raise ReportError(f"{path}:{number}: unparsed line: {text}")
        names.append(text.split("/", 1)[1])
    return names


def check_reset_copies(asked_path, kept_path):
    """Copies the RTL asks for against the flip-flops kept under their names after synthesis."""
    asked = read_selection(asked_path)
    kept = read_selection(kept_path)
    if not asked:
        raise ReportError(f"{asked_path}: the RTL has no reset copies, so the listing is broken")
    lines = [f"Reset copies: {len(asked)} in the RTL, {len(kept)} kept as flip-flops after synthesis"]
    failures = []
    if len(kept) != len(asked):
        missing = sorted(set(asked) - {KEPT_SUFFIX.sub("", name) for name in kept})
        failures.append(f"{len(kept)} reset copies kept of the {len(asked)} in the RTL"
                        + (f", first missing {', '.join(missing[:3])}" if missing else ""))
    return lines, failures


# Per-instance counts from a packed or routed netlist

NETLIST_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


def split_name(name):
    # dots inside generate-block brackets do not separate levels
    return re.split(r"\.(?![^\[]*\])", name)


def group_names(names, share):
    """Instance of each cell, one level deeper wherever an instance holds more than share of the cells.

    Instances with the same name and level, apart from a generate index, are split alike, so that the
    beams of both sides look the same.
    """
    parts = {name: split_name(name) for name in names}
    split = set()

    def stem(items):
        return len(items), re.sub(r"\[\d+\]", "[]", items[-1])

    def prefix(items):
        level = 1
        while len(items) > level + 1 and stem(items[:level]) in split:
            level += 1
        return tuple(items[:level])

    while True:
        sizes = Counter(prefix(items) for items in parts.values() if len(items) > 1)
        parents = {prefix(items) for items in parts.values() if len(items) > len(prefix(items)) + 1}
        added = {stem(key) for key, size in sizes.items() if size > share * len(names) and key in parents} - split
        if not added:
            break
        split |= added

    groups = {}
    for name, items in parts.items():
        if name.startswith("$nextpnr"):
            groups[name] = "(added by nextpnr)"
        elif len(items) == 1 or name.startswith("$"):
            groups[name] = "(top)"
        else:
            groups[name] = ".".join(prefix(items))
    return groups


def instance_counts(path, share):
    netlist = json.loads(Path(path).read_text())
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        raise ReportError(f"{path}: expected one flat module, found {len(modules)}")
    cells = {name: cell for name, cell in next(iter(modules.values()))["cells"].items()
             if cell["type"] in NETLIST_TYPES}
    groups = group_names(list(cells), share)
    counts = defaultdict(Counter)
    for name, cell in cells.items():
        counts[groups[name]][cell["type"]] += 1
    return counts


# Checks and summary

def check_clocks(fmax, required, optional):
    rows, failures = [], []
    seen = {}
    for net, (achieved, constraint) in fmax.items():
        name = clock_name(net)
        seen[name] = (net, achieved, constraint)
    for name, (net, achieved, constraint) in sorted(seen.items()):
        target = required.get(name, optional.get(name))
        if target is None:
            failures.append(f"clock {net} is not in the clock plan")
            rows.append((name, net, achieved, constraint, None, "unplanned"))
            continue
        status = "pass" if achieved >= target else "FAIL"
        if constraint < target - CONSTRAINT_TOLERANCE:
            failures.append(f"clock {name} is constrained to {constraint:.2f} MHz, below its target of {target} MHz")
            status = "FAIL"
        if achieved < target:
            failures.append(f"clock {name} reaches {achieved:.2f} MHz against {target} MHz")
        rows.append((name, net, achieved, constraint, target, status))
    for name, target in required.items():
        if name not in seen:
            failures.append(f"clock {name} ({target} MHz) has no Fmax in the report")
            rows.append((name, "-", None, None, target, "MISSING"))
    return rows, failures


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def percent(used, total):
    return f"{100.0 * used / total:.0f}%"


def utilisation_rows(cells, used, before_packing):
    lut = used["TRELLIS_COMB"][0]
    rows = [
        ("LUT positions (TRELLIS_COMB)", lut, DEVICE["LUT"], percent(lut, DEVICE["LUT"]), BUDGET["LUT"],
         percent(lut, BUDGET["LUT"])),
        ("  LUT4s before packing", before_packing, "", "", "", ""),
        ("  added in packing (carry feed cells)", lut - before_packing, "", "", "", ""),
        ("  LUT4 (synthesis)", cells.get("LUT4", 0), "", "", "", ""),
        ("  CCU2C (synthesis)", cells.get("CCU2C", 0), "", "", "", ""),
        ("  PFUMX, L6MUX21 (synthesis)", cells.get("PFUMX", 0) + cells.get("L6MUX21", 0), "", "", "", ""),
        ("  TRELLIS_DPR16X4 (synthesis)", cells.get("TRELLIS_DPR16X4", 0), "", "", "", ""),
        ("Flip-flops (TRELLIS_FF)", used["TRELLIS_FF"][0], DEVICE["FF"], percent(used["TRELLIS_FF"][0], DEVICE["FF"]),
         "", ""),
        ("EBR (DP16KD)", used["DP16KD"][0], DEVICE["EBR"], percent(used["DP16KD"][0], DEVICE["EBR"]),
         BUDGET["EBR"], percent(used["DP16KD"][0], BUDGET["EBR"])),
        ("Multipliers (MULT18X18D)", used["MULT18X18D"][0], DEVICE["MULT"],
         percent(used["MULT18X18D"][0], DEVICE["MULT"]), BUDGET["MULT"], percent(used["MULT18X18D"][0], BUDGET["MULT"])),
        ("I/O (TRELLIS_IO)", used["TRELLIS_IO"][0], DEVICE["IO"], percent(used["TRELLIS_IO"][0], DEVICE["IO"]), "", ""),
        ("PLLs (EHXPLLL)", used["EHXPLLL"][0], DEVICE["PLL"], percent(used["EHXPLLL"][0], DEVICE["PLL"]), "", ""),
    ]
    for bel in ("IOLOGIC", "SIOLOGIC"):
        if bel in used:
            rows.append((f"{bel} sites", used[bel][0], used[bel][1], percent(*used[bel]), "", ""))
    for kind in ("DELAYF", "IDDRX1F", "ODDRX1F"):
        rows.append((f"  {kind} (synthesis)", cells.get(kind, 0), "", "", "", ""))
    return rows


def pnr_section(args, log, out):
    """Clock, hold and path tables of a routed run; returns the clock rows and the failures."""
    if not args.report:
        raise ReportError("a routed stage needs --report")
    fmax, paths, crossings = parse_report(args.report)
    for net, (achieved, constraint) in fmax.items():
        logged = log["fmax"].get(net)
        if logged is None:
            raise ReportError(f"{args.report}: clock {net} is not in the log's final timing section")
        if abs(logged[0] - achieved) > 0.01:
            raise ReportError(f"{args.report}: Fmax of {net} differs from the log ({achieved:.2f} "
                              f"against {logged[0]:.2f} MHz), so the two come from different runs")
    for net in log["fmax"]:
        if net not in fmax:
            raise ReportError(f"{args.report}: clock {net} of the log is missing")

    if args.stage == "ooc":
        required = {}
        for item in args.clock:
            net, target = item.split(":")
            required[net] = float(target)
        rows, failures = check_clocks(fmax, required, {})
    else:
        rows, failures = check_clocks(fmax, CLOCKS, OPTIONAL_CLOCKS)
    out.append("")
    out += table(("Clock", "Net", "Fmax MHz", "Constraint MHz", "Target MHz", "Result"),
                 [(name, net, "-" if achieved is None else f"{achieved:.2f}",
                   "-" if constraint is None else f"{constraint:.2f}", "-" if target is None else target, status)
                  for name, net, achieved, constraint, target, status in rows])

    low, high = log["failing_endpoints"]
    out.append("")
    out.append(f"Endpoints with negative setup slack: {low} to {high} (slack histogram)")

    # nextpnr 0.11 reports hold only through its violations, at most ten paths of them
    out.append("")
    if log["hold"]:
        failures.append(f"{log['hold']} hold violations")
        out.append(f"Hold violations: {log['hold']}, of which nextpnr lists")
        out += table(("From", "To", "Listed"), [(clock_name(start.split()[-1]), clock_name(end.split()[-1]), count)
                                                for (start, end), count in sorted(log["hold_paths"].items())])
    else:
        out.append("Hold violations: 0 (nextpnr gives no hold slack when nothing violates)")

    out.append("")
    out.append("Longest path per clock and clock pair")
    path_rows = []
    constraints = {clock_name(net): constraint for net, (_, constraint) in fmax.items()}
    for path in sorted(paths, key=lambda item: (item["from"] != item["to"], item["from"], item["to"])):
        start, end = clock_name(path["from"].split()[-1]), clock_name(path["to"].split()[-1])
        if start == end and start in constraints:
            slack = f"{1000.0 / constraints[start] - path['delay']:.2f}"
        else:
            slack = "-"
        path_rows.append((start, end, f"{path['delay']:.2f}", slack, f"{path['logic']:.2f}", f"{path['routing']:.2f}",
                          path["levels"], path["start"][:60], path["end"][:60]))
    out += table(("From", "To", "ns", "Slack", "Logic", "Routing", "Levels", "From cell", "To cell"), path_rows)
    if log["cross"] or crossings:
        out.append("")
        out.append("Paths between clocks (not constrained, bounded by the crossing check)")
        delays = {(clock_name(start.split()[-1]), clock_name(end.split()[-1])): delay
                  for start, end, delay in log["cross"]}
        counts = {(clock_name(start.split()[-1]), clock_name(end.split()[-1])): count
                  for (start, end), count in (crossings or {}).items()}
        out += table(("From", "To", "Max delay ns", "Net endpoints"),
                     [(start, end, f"{delays[(start, end)]:.2f}" if (start, end) in delays else "-",
                       counts.get((start, end), "-"))
                      for start, end in sorted(set(delays) | set(counts))])
    return rows, failures


def collect(paths, units):
    """Table of the out-of-context summaries; a missing or failed unit fails."""
    failures, rows = [], []
    for unit in units:
        path = Path(paths) / unit / "summary.json"
        if not path.is_file():
            failures.append(f"{unit}: no summary ({path})")
            rows.append((unit, "-", "-", "-", "-", "-", "-", "-", "no result"))
            continue
        summary = json.loads(path.read_text())
        clocks = ", ".join(f"{clock['name']} {clock['fmax']:.1f}/{clock['target']:g}" if clock["fmax"] is not None
                           else f"{clock['name']} -/{clock['target']:g}" for clock in summary["clocks"])
        rows.append((unit, clocks, summary["lut4"], summary["ccu2c"], summary["comb"], summary["ff"],
                     summary["ebr"], summary["mult"], "pass" if not summary["failures"] else "FAIL"))
        failures += [f"{unit}: {failure}" for failure in summary["failures"]]
    out = table(("Unit", "Fmax/target MHz", "LUT4", "CCU2C", "COMB", "FF", "DP16KD", "MULT", "Result"), rows)
    out.append("")
    out += [f"FAIL: {failure}" for failure in failures] or ["All units met their targets."]
    return out, failures


def collect_seeds(build, seeds):
    """Fmax and hold of every clock over the seeds of a routed build; a seed without a summary fails."""
    figures, failures = {}, []
    for seed in seeds:
        path = Path(build) / f"seed{seed}" / "summary.json"
        if not path.is_file():
            failures.append(f"seed {seed}: no summary ({path})")
            continue
        figures[seed] = json.loads(path.read_text())
    names = []
    for summary in figures.values():
        names += [clock["name"] for clock in summary["clocks"] if clock["name"] not in names]
    rows = []
    for name in sorted(names):
        target = next(clock["target"] for summary in figures.values() for clock in summary["clocks"]
                      if clock["name"] == name)
        cells = []
        for seed in seeds:
            clock = next((clock for clock in figures.get(seed, {}).get("clocks", []) if clock["name"] == name), None)
            cells.append("-" if clock is None or clock["fmax"] is None else f"{clock['fmax']:.2f}")
        rows.append((name, "-" if target is None else target, *cells))
    rows.append(("hold violations", "0", *(str(figures[seed].get("hold", "-")) if seed in figures else "-"
                                           for seed in seeds)))
    rows.append(("failing setup endpoints", "0",
                 *("{} to {}".format(*figures[seed]["failing_endpoints"])
                   if seed in figures and figures[seed].get("failing_endpoints") else "-" for seed in seeds)))
    rows.append(("result", "", *(("pass" if not figures[seed]["failures"] else "FAIL") if seed in figures
                                 else "no result" for seed in seeds)))
    out = table(("Clock", "Target MHz", *(f"Seed {seed}" for seed in seeds)), rows)
    out.append("")
    out += [f"FAIL: {failure}" for failure in failures] or ["Every seed has a summary."]
    return out, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("pack", "pnr", "ooc"), required=True)
    parser.add_argument("--top", default="cetara_top")
    parser.add_argument("--stat", help="yosys stat listing of the flat netlist")
    parser.add_argument("--log", help="nextpnr log")
    parser.add_argument("--report", help="nextpnr --report JSON (routed stages)")
    parser.add_argument("--netlist", help="packed or routed netlist written by nextpnr --write")
    parser.add_argument("--reset-copies", nargs=2, metavar=("RTL", "KEPT"),
                        help="yosys listings of the reset_copy flops before synthesis and of those kept after it")
    parser.add_argument("--split-share", type=float, default=0.1,
                        help="instances above this share of the cells are split one level further")
    parser.add_argument("--clock", action="append", default=[], help="out of context: net:MHz, once per clock")
    parser.add_argument("--collect", nargs="+", metavar="UNIT",
                        help="out of context: tabulate the summaries of these units under --build")
    parser.add_argument("--collect-seeds", nargs="+", metavar="SEED",
                        help="routed runs: tabulate the summaries of these seeds under --build")
    parser.add_argument("--build", default="build/ooc")
    parser.add_argument("--summary", help="also write the summary to this file")
    parser.add_argument("--json", help="write the figures as JSON (out of context)")
    args = parser.parse_args()

    if args.collect or args.collect_seeds:
        if args.collect:
            out, failures = collect(args.build, args.collect)
        else:
            out, failures = collect_seeds(args.build, args.collect_seeds)
        text = "\n".join(out) + "\n"
        print(text, end="")
        if args.summary:
            Path(args.summary).write_text(text)
        return 1 if failures else 0

    failures = []
    out = []
    figures = {"unit": args.top, "clocks": [], "failures": failures}
    try:
        if not args.stat or not args.log:
            raise ReportError("--stat and --log are required")
        if not Path(args.stat).is_file():
            raise ReportError(f"{args.stat}: missing")
        if args.stage == "ooc" and not args.clock:
            raise ReportError("an out-of-context run needs its clocks (--clock net:MHz)")
        cells = parse_stat(args.stat, args.top)
        log = parse_log(args.log, args.stage)
        used = log["utilisation"]
        failures += [f"nextpnr reported: {line}" for line in log["errors"]]
        for bel, (count, available) in used.items():
            if count > available:
                failures.append(f"{bel}: {count} used of {available}, the design does not fit the device")
        figures.update(lut4=cells.get("LUT4", 0), ccu2c=cells.get("CCU2C", 0), comb=used["TRELLIS_COMB"][0],
                       ff=used["TRELLIS_FF"][0], ebr=used["DP16KD"][0], mult=used["MULT18X18D"][0])

        out.append(f"Implementation summary ({args.stage}), {args.top}")
        out.append("")
        out += table(("Resource", "Used", "Device", "Fill", "Estimate", "Of estimate"),
                     utilisation_rows(cells, used, log["lut4_before_packing"]))
        if log["warnings"]:
            out.append("")
            out.append(f"nextpnr warnings ({len(log['warnings'])} distinct)")
            out += [f"  {line}" for line in log["warnings"][:20]]

        if args.reset_copies:
            lines, copy_failures = check_reset_copies(*args.reset_copies)
            out.append("")
            out += lines
            failures += copy_failures

        if args.stage in ("pnr", "ooc"):
            rows, clock_failures = pnr_section(args, log, out)
            failures += clock_failures
            figures["clocks"] = [{"name": name, "fmax": achieved, "target": target}
                                 for name, _, achieved, _, target, _ in rows]
            figures.update(hold=log["hold"], failing_endpoints=log["failing_endpoints"])

        if args.netlist:
            counts = instance_counts(args.netlist, args.split_share)
            out.append("")
            out.append("Resources by instance")
            instance_rows = [(name, *(counts[name][kind] for kind in NETLIST_TYPES))
                             for name in sorted(counts, key=lambda item: -counts[item]["TRELLIS_COMB"])]
            totals = [sum(counts[name][kind] for name in counts) for kind in NETLIST_TYPES]
            instance_rows.append(("total", *totals))
            out += table(("Instance", "COMB", "FF", "RAMW", "DP16KD", "MULT"), instance_rows)
    except ReportError as error:
        failures.append(str(error))
    except (OSError, json.JSONDecodeError, KeyError, ValueError) as error:
        failures.append(f"unreadable input: {error!r}")

    out.append("")
    out += [f"FAIL: {failure}" for failure in failures] or ["All checks passed."]
    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.summary:
        Path(args.summary).write_text(text)
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
