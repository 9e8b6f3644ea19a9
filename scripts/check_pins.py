#!/usr/bin/env python3
"""Check the pin constraints against the top-level ports and the Trellis database."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
DEFAULT_DATABASE = Path("/usr/local/share/trellis/database/ECP5")

# Frequencies the design is built for, in MHz
EXPECTED_PORT_CLOCKS = {
    "ref_clock": 30.72,
    "xcvr_a_clock_p": 61.44,
    "xcvr_b_clock_p": 61.44,
    "eth_ref_clock": 25.0,
    "eth_rx_clock": 125.0,
}
EXPECTED_NET_CLOCKS = {
    "dsp_clk": 122.88,
    "loop_clk": 76.8,
    "sram_clk": 153.6,
    "eth_tx_clk": 125.0,
}

# PLL reference inputs must sit on the dedicated input of their own PLL
PLL_INPUTS = {
    "ref_clock": "LLC_GPLL0T_IN",
    "eth_ref_clock": "URC_GPLL0T_IN",
}

# Inputs that are not constrained as clocks but must reach the clock network
CLOCK_CAPABLE_PORTS = {"sram_a_clock_feedback", "sram_b_clock_feedback"}

# Banks each interface may use, by port name prefix (longest prefix wins)
INTERFACE_BANKS = {
    "ref_clock": {6},
    "slot_strobe": {6},
    "xcvr_a_": {6, 7},
    "xcvr_b_": {2, 3},
    "sram_a_": {0, 7},
    "sram_b_": {1, 2},
    "eth_": {2},
    "payload_": {4},
    "status_led": {4},
}

CONFIGURATION_BANK = 8

IO_VOLTAGE = {
    "LVCMOS33": 3.3,
    "LVTTL33": 3.3,
    "LVCMOS25": 2.5,
    "LVCMOS18": 1.8,
    "LVCMOS15": 1.5,
    "LVCMOS12": 1.2,
    "LVDS": 2.5,
}
DIFFERENTIAL_TYPES = {"LVDS"}
IOBUF_KEYS = {"IO_TYPE", "PULLMODE", "SLEWRATE", "DRIVE", "DIFFRESISTOR", "HYSTERESIS", "OPENDRAIN", "CLAMP"}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "BIDIR"}
COMPLEMENT = {"A": "B", "C": "D"}


class CheckError(Exception):
    pass


def read_ports(path):
    """Expand the port declarations into one entry per bit."""
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        match = declaration.match(text)
        if not match:
            raise CheckError(f"{path}:{number}: cannot parse port declaration '{text}'")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = DIRECTIONS[direction]
        else:
            high, low = int(high), int(low)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = DIRECTIONS[direction]
    if not ports:
        raise CheckError(f"{path}: no ports found")
    return ports


def read_lpf(path):
    """Parse the LPF commands this project uses. Anything else is an error."""
    text = Path(path).read_text()
    lines = []
    for line in text.splitlines():
        lines.append(re.split(r"#|//", line, maxsplit=1)[0])
    body = "\n".join(lines)
    if body.strip() and not body.rstrip().endswith(";"):
        raise CheckError(f"{path}: text after the last ';'")

    constraints = {
        "banks": {},
        "locate": defaultdict(list),
        "iobuf": defaultdict(list),
        "port_clocks": {},
        "net_clocks": {},
    }
    patterns = [
        ("bank", re.compile(r"^BANK\s+(\d+)\s+VCCIO\s+([0-9.]+)\s*V$")),
        ("locate", re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$')),
        ("iobuf", re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\S+)+)$')),
        ("frequency", re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz$')),
    ]
    for command in body.split(";"):
        command = " ".join(command.split())
        if not command:
            continue
        for kind, pattern in patterns:
            match = pattern.match(command)
            if match:
                break
        else:
            raise CheckError(f"{path}: unparsed command '{command}'")
        if kind == "bank":
            bank, voltage = int(match.group(1)), float(match.group(2))
            if bank in constraints["banks"]:
                raise CheckError(f"{path}: bank {bank} VCCIO given twice")
            constraints["banks"][bank] = voltage
        elif kind == "locate":
            constraints["locate"][match.group(1)].append(match.group(2))
        elif kind == "iobuf":
            settings = {}
            for item in match.group(2).split():
                key, value = item.split("=", 1)
                settings[key] = value
            constraints["iobuf"][match.group(1)].append(settings)
        else:
            target = "port_clocks" if match.group(1) == "PORT" else "net_clocks"
            name, frequency = match.group(2), float(match.group(3))
            if name in constraints[target]:
                raise CheckError(f"{path}: FREQUENCY {match.group(1)} '{name}' given twice")
            constraints[target][name] = frequency
    return constraints


def parse_bits(path):
    """Options of every enum in one tile type's bits.db."""
    options = defaultdict(set)
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith(".config_enum"):
            current = line.split()[1]
        elif line.startswith("."):
            current = None
        elif current and line.strip():
            options[current].add(line.split()[0])
    return options


class Device:
    """Pins of one package with their bank, function and buffer capabilities."""

    def __init__(self, database, device, package):
        database = Path(database)
        iodb_path = database / device / "iodb.json"
        tilegrid_path = database / device / "tilegrid.json"
        for path in (iodb_path, tilegrid_path, database / "tiledata"):
            if not path.exists():
                raise CheckError(f"database file missing: {path}")
        iodb = json.loads(iodb_path.read_text())
        if package not in iodb["packages"]:
            raise CheckError(f"package {package} not in {iodb_path}")
        metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}

        tiles = defaultdict(list)
        for name, tile in json.loads(tilegrid_path.read_text()).items():
            match = re.search(r"R(\d+)C(\d+):", name)
            if match:
                tiles[(int(match.group(1)), int(match.group(2)))].append(tile["type"])
        self.max_row = max(row for row, _ in tiles)
        self.max_col = max(col for _, col in tiles)
        self.database = database
        self._bits = {}

        self.pins = {}
        self.by_location = {}
        for pin, location in iodb["packages"][package].items():
            key = (location["row"], location["col"], location["pio"])
            if key not in metadata:
                raise CheckError(f"pin {pin} has no PIO metadata")
            entry = metadata[key]
            self.pins[pin] = {
                "row": key[0],
                "col": key[1],
                "pio": key[2],
                "bank": entry["bank"],
                "function": entry.get("function", ""),
                "tile": self._pio_tile(tiles, *key),
            }
            self.by_location[key] = pin

    def _pio_tile(self, tiles, row, col, pio):
        # The buffer settings live in the PIO tile, the same tiles nextpnr writes
        if row == 0:
            candidates, family = tiles[(0, col if pio == "A" else col + 1)], ("PIOT",)
        elif row == self.max_row:
            candidates, family = tiles[(row, col if pio == "A" else col + 1)], ("PICB", "EFB", "SPICB")
        else:
            candidates, family = tiles[(row + 1, col)], ("PICL1", "PICR1")
        for tile_type in candidates:
            if tile_type.startswith(family):
                return tile_type
        raise CheckError(f"no PIO tile found for R{row}C{col} PIO{pio}")

    def options(self, pin, setting):
        info = self.pins[pin]
        tile_type = info["tile"]
        if tile_type not in self._bits:
            path = self.database / "tiledata" / tile_type / "bits.db"
            if not path.exists():
                raise CheckError(f"database file missing: {path}")
            self._bits[tile_type] = parse_bits(path)
        return self._bits[tile_type].get(f"PIO{info['pio']}.{setting}", set())

    def complement(self, pin):
        info = self.pins[pin]
        other = COMPLEMENT.get(info["pio"])
        if other is None:
            return None
        return self.by_location.get((info["row"], info["col"], other))

    def clock_capable(self, pin):
        function = self.pins[pin]["function"]
        return bool(re.search(r"(^|_)PCLKT\d|GR_PCLK|GPLL\dT_IN", function))

    def user_pins(self):
        counts = Counter()
        for info in self.pins.values():
            counts[info["bank"]] += 1
        return counts


def interface_banks(port):
    base = port.split("[")[0]
    best = None
    for prefix in INTERFACE_BANKS:
        if base.startswith(prefix) and (best is None or len(prefix) > len(best)):
            best = prefix
    return INTERFACE_BANKS.get(best)


def check(ports, constraints, device):
    errors = []
    locate, iobuf = constraints["locate"], constraints["iobuf"]
    banks = constraints["banks"]

    # Constraints for ports that do not exist
    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            errors.append(f"{name}: constrained but not a top-level port")

    site_users = defaultdict(list)
    placement = {}
    for port, direction in sorted(ports.items()):
        sites, buffers = locate.get(port, []), iobuf.get(port, [])
        if not sites:
            errors.append(f"{port}: unplaced (no LOCATE)")
            continue
        if len(sites) > 1:
            errors.append(f"{port}: LOCATE given {len(sites)} times")
        if len(buffers) != 1:
            errors.append(f"{port}: needs exactly one IOBUF, found {len(buffers)}")
            continue
        site, settings = sites[0], buffers[0]
        if site not in device.pins:
            errors.append(f"{port}: site {site} is not a user pin of the package")
            continue
        placement[port] = site
        site_users[site].append(port)
        info = device.pins[site]
        bank = info["bank"]

        for key in settings:
            if key not in IOBUF_KEYS:
                errors.append(f"{port}: unknown IOBUF setting {key}")
        io_type = settings.get("IO_TYPE")
        if io_type is None:
            errors.append(f"{port}: no IO_TYPE")
            continue
        if io_type not in IO_VOLTAGE:
            if f"{direction}_{io_type}" in device.options(site, "BASE_TYPE"):
                errors.append(f"{port}: I/O type {io_type} is not used by this design")
            else:
                errors.append(f"{port}: I/O type {io_type} is not in the Trellis database for {site}")
            continue

        # Bank and supply
        if bank == CONFIGURATION_BANK:
            errors.append(f"{port}: {site} is in configuration bank {bank}")
        allowed = interface_banks(port)
        if allowed is not None and bank not in allowed:
            errors.append(f"{port}: {site} is in bank {bank}, interface belongs in banks {sorted(allowed)}")
        if bank not in banks:
            errors.append(f"{port}: bank {bank} has no VCCIO")
        elif abs(banks[bank] - IO_VOLTAGE[io_type]) > 0.01:
            errors.append(f"{port}: {io_type} needs VCCIO {IO_VOLTAGE[io_type]} V, bank {bank} is {banks[bank]} V")

        # Buffer type as the database knows it
        base_type = f"{direction}_{io_type}"
        if base_type not in device.options(site, "BASE_TYPE"):
            errors.append(f"{port}: {base_type} not available on {site} (PIO{info['pio']}, {info['tile']})")

        # Differential pairs
        if io_type in DIFFERENTIAL_TYPES:
            if info["pio"] not in COMPLEMENT:
                errors.append(f"{port}: {site} is the complement leg (PIO{info['pio']}), not the true leg of a pair")
            else:
                other = device.complement(site)
                if other is None:
                    errors.append(f"{port}: complement of {site} is not bonded in this package")
                else:
                    site_users[other].append(f"{port} (complement)")
            resistor = settings.get("DIFFRESISTOR")
            if resistor is None:
                errors.append(f"{port}: LVDS input without DIFFRESISTOR")
            elif resistor not in device.options(site, "DIFFRESISTOR"):
                errors.append(f"{port}: DIFFRESISTOR={resistor} not available on {site}")
        elif "DIFFRESISTOR" in settings:
            errors.append(f"{port}: DIFFRESISTOR on a single-ended port")

        # Output settings
        if direction in ("OUTPUT", "BIDIR"):
            if "SLEWRATE" not in settings:
                errors.append(f"{port}: output without SLEWRATE")
            if IO_VOLTAGE[io_type] == 3.3 and "DRIVE" not in settings:
                errors.append(f"{port}: 3.3 V output without DRIVE")
            if IO_VOLTAGE[io_type] != 3.3 and "DRIVE" in settings:
                errors.append(f"{port}: DRIVE on a {IO_VOLTAGE[io_type]} V pin, Trellis only sets it at 3.3 V")
        elif "DRIVE" in settings or "SLEWRATE" in settings:
            errors.append(f"{port}: DRIVE or SLEWRATE on an input")

    for site, users in sorted(site_users.items()):
        if len(users) > 1:
            errors.append(f"{site}: used by {', '.join(users)}")

    # Clock pins
    clock_ports = set(constraints["port_clocks"]) | CLOCK_CAPABLE_PORTS
    for port in sorted(clock_ports):
        if port not in ports:
            errors.append(f"{port}: clock constraint on a port that does not exist")
            continue
        if ports[port] != "INPUT":
            errors.append(f"{port}: clock constraint on a port that is not an input")
        site = placement.get(port)
        if site is None:
            continue
        function = device.pins[site]["function"]
        if port in PLL_INPUTS:
            if function != PLL_INPUTS[port]:
                errors.append(f"{port}: {site} ({function or 'plain I/O'}) is not {PLL_INPUTS[port]}")
        elif not device.clock_capable(site):
            errors.append(f"{port}: {site} ({function or 'plain I/O'}) is not a PCLK input")

    # Clock frequencies
    for kind, expected in (("port_clocks", EXPECTED_PORT_CLOCKS), ("net_clocks", EXPECTED_NET_CLOCKS)):
        given = constraints[kind]
        for name, frequency in sorted(expected.items()):
            if name not in given:
                errors.append(f"{name}: no FREQUENCY constraint")
            elif abs(given[name] - frequency) > 1e-6:
                errors.append(f"{name}: FREQUENCY {given[name]} MHz, expected {frequency} MHz")
        for name in sorted(set(given) - set(expected)):
            errors.append(f"{name}: FREQUENCY constraint on an unknown clock")

    return errors, placement


def pin_table(ports, constraints, device, placement):
    """RST table of every port, in LPF order of banks and pins."""
    rows = []
    for port in ports:
        site = placement[port]
        info = device.pins[site]
        settings = constraints["iobuf"][port][0]
        io_type = settings["IO_TYPE"]
        complement = device.complement(site) if io_type in DIFFERENTIAL_TYPES else None
        rows.append((info["bank"], port, site, complement or "", io_type, ports[port].lower(), info["function"]))
    rows.sort(key=lambda row: (row[0], natural_key(row[1])))

    out = [
        ".. Generated by scripts/check_pins.py --table from constr/cetara.lpf, do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Bank",
        "     - Port",
        "     - Pin",
        "     - Complement",
        "     - I/O type",
        "     - Direction",
        "     - Pin function",
    ]
    for bank, port, site, complement, io_type, direction, function in rows:
        out.append(f"   * - {bank}")
        for value in (f"``{port}``", site, complement or "", io_type, direction, function or ""):
            out.append(f"     - {value}" if value else "     -")
    return "\n".join(out) + "\n"


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lpf", default=REPO / "constr" / "cetara.lpf")
    parser.add_argument("--ports", default=REPO / "rtl" / "top" / "cetara_top_ports.svh")
    parser.add_argument("--database", default=DEFAULT_DATABASE)
    parser.add_argument("--device", default="LFE5U-85F")
    parser.add_argument("--package", default="CABGA756")
    parser.add_argument("--table", help="write the pin table to this file")
    parser.add_argument("--check-table", help="fail unless this file matches the generated pin table")
    args = parser.parse_args(argv)

    try:
        ports = read_ports(args.ports)
        constraints = read_lpf(args.lpf)
        device = Device(args.database, args.device, args.package)
        errors, placement = check(ports, constraints, device)
    except CheckError as error:
        print(f"check_pins: ERROR {error}")
        print("check_pins: FAIL")
        return 1

    for error in errors:
        print(f"check_pins: ERROR {error}")
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors")
        return 1

    table = pin_table(ports, constraints, device, placement)
    if args.table:
        Path(args.table).write_text(table)
    if args.check_table:
        path = Path(args.check_table)
        if not path.exists() or path.read_text() != table:
            print(f"check_pins: ERROR {path} does not match the LPF, rerun with --table {path}")
            print("check_pins: FAIL")
            return 1

    used = Counter()
    lvds = 0
    for port, site in placement.items():
        legs = 1
        if constraints["iobuf"][port][0]["IO_TYPE"] in DIFFERENTIAL_TYPES:
            legs, lvds = 2, lvds + 1
        used[device.pins[site]["bank"]] += legs
    available = device.user_pins()
    for bank in sorted(available):
        print(f"check_pins: bank {bank}: {used.get(bank, 0)} of {available[bank]} pins used")
    print(f"check_pins: PASS, {len(placement)} ports on {sum(used.values())} pins ({lvds} LVDS pairs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
