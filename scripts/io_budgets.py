#!/usr/bin/env python3
"""External timing budgets from the routed I/O paths that scripts/io_paths.py lists."""
import argparse
import re
import sys
from pathlib import Path

# Trellis speed-grade-8 cells (slow corner)
ODDR_CLOCK_TO_OUTPUT = 0.743
TSREG_CLOCK_TO_OUTPUT = 0.763
IREG_SETUP, IREG_HOLD = 0.317, 0.258
IDDR_SETUP, IDDR_HOLD = 0.305, 0.197
LVCMOS25_OUTPUT, LVCMOS25_ENABLE, LVCMOS25_INPUT = 1.766, 1.940, 0.876
LVCMOS33_OUTPUT, LVCMOS33_INPUT = 2.193, 0.970
LVDS_INPUT = 0.437

# Assumed figures of the shared table
TAP_STEP = 0.025
FAST_SCALE = 0.5
INSERTION_SLOW, INSERTION_FAST = 3.0, 1.5
FLIGHT, FLIGHT_TOLERANCE = 0.5, 0.1
PIN_SKEW = 0.2
JITTER, DUTY_ERROR = 0.1, 0.15

SRAM_PERIOD = 1000 / 153.6
SRAM_GRADES = {"166 MHz": {"tKQ": 3.4, "tKQX": 1.5, "tKLZ": 1.5, "tKHZ": 3.4, "setup": 1.5, "hold": 0.5},
               "200 MHz": {"tKQ": 3.0, "tKQX": 1.3, "tKLZ": 1.3, "tKHZ": 3.0, "setup": 1.4, "hold": 0.4}}
SRAM_CLOCK_SKEW = 0.1
SRAM_BALANCED_TAPS = 7

RGMII_BIT = 4.0
RGMII_PHY_VALID = 1.2
RGMII_SKEW_LIMIT = 0.5
RGMII_BOARD_SKEW = 0.1
RGMII_CENTRED_TAPS = 60

LVDS_BIT = 1000 / 61.44 / 2
LVDS_SKEW, LVDS_JITTER, LVDS_MATCH = 0.3, 0.2, 0.1

DSP_PERIOD = 1000 / 122.88
SPI_HALF_PERIOD = 1000 / 15 / 2

ROW = re.compile(r"^(?P<pin>\S+)\s+(?P<path>\S+(?: \S+)*)\s{2,}(?P<ports>\S+ to \S+)\s+(?P<nets>\d+)\s+"
                 r"(?P<low>\d+\.\d+)\s+(?P<high>\d+\.\d+)\s+(?P<clocks>\S.*)$")
PLACEMENT = re.compile(r"^(?P<pin>\S+)\s+(?P<site>S?IOLOGIC)\s+(?P<cells>\d+)\s+(?P<mode>\S+)\s+(?P<taps>[\d,]+)\s+\d+$")

# Routed path classes as (label, clock, pin pattern, path kind, port pattern)
PATHS = (
    ("sram outputs", "Fabric to the SRAM address, control and write data ODDRX1F", "sram_clk",
     r"sram_[ab]_(address|ce_n|we_n|oe_n|data)", "fabric to IOLOGIC", r"to TXDATA[01]"),
    ("sram delay", "Fabric to the SRAM DELAYF controls", "sram_clk",
     r"sram_[ab]_(data|clock_feedback)", "fabric to IOLOGIC", r"to (LOADN|MOVE|DIRECTION)"),
    ("sram return", "SRAM data IDDRX1F through one LUT to the return FIFO EBR", "sram_clk",
     r"sram_[ab]_data", "IOLOGIC via LUT", r"to DI[AB]"),
    ("sram enable", "SRAM data bus enable, fabric register through two LUTs to pad T", "sram_clk",
     r"sram_[ab]_data", "enable LUT to pad", r"to T"),
    ("rgmii receive", "RGMII receive IDDRX1F to fabric", "eth_rx_clk",
     r"eth_rx_(data|control)", "IOLOGIC to fabric", r".*"),
    ("rgmii transmit", "Fabric to the RGMII transmit ODDRX1F data inputs", "eth_tx_clk",
     r"eth_tx_(data|control)", "fabric to IOLOGIC", r"to TXDATA[01]"),
    ("rgmii transmit reset", "Fabric to the RGMII transmit ODDRX1F resets", "eth_tx_clk",
     r"eth_tx_(data|control)", "fabric to IOLOGIC", r"to LSR"),
    ("lvds input", "LVDS IDDRX1F to fabric", "cap_a_clk, cap_b_clk",
     r"xcvr_[ab]_(data|frame)_p", "IOLOGIC to fabric", r".*"),
    ("lvds delay", "Fabric to the LVDS DELAYF controls", "cap_a_clk, cap_b_clk",
     r"xcvr_[ab]_(data|frame)_p", "fabric to IOLOGIC", r"to (LOADN|MOVE|DIRECTION)"),
    ("spi input", "Payload SPI pads to the first synchronizer flops", "dsp_clk",
     r"payload_spi_(sclk|mosi|cs_n)", "pad to fabric", r".*"),
    ("spi miso", "Payload MISO, fabric register to pad", "dsp_clk",
     r"payload_spi_miso", "fabric to pad", r".*"),
    ("sram pad", "SRAM data pad to IDDRX1F", "sram_clk", r"sram_[ab]_data", "pad to IOLOGIC", r".*"),
    ("rgmii pad", "RGMII receive pad to IDDRX1F", "eth_rx_clk", r"eth_rx_(data|control)", "pad to IOLOGIC", r".*"),
    ("lvds pad", "LVDS pad to IDDRX1F", "cap_a_clk, cap_b_clk", r"xcvr_[ab]_(data|frame)_p", "pad to IOLOGIC",
     r".*"),
)


class BudgetError(Exception):
    pass


def read_listing(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise BudgetError(f"{path}: {error.strerror}") from error
    if not lines or not lines[0].startswith("Pin group"):
        raise BudgetError(f"{path} does not start with the io_paths.py path table")
    rows = []
    index = 1
    while index < len(lines) and lines[index].strip():
        match = ROW.match(lines[index])
        if not match:
            raise BudgetError(f"unparsed path line {lines[index]!r}")
        rows.append(match.groupdict())
        index += 1

    taps = {}
    placement = [number for number, line in enumerate(lines) if line.startswith("Pin group") and "Taps" in line]
    if not placement:
        raise BudgetError("no I/O logic table (run io_paths.py with --routed)")
    for line in lines[placement[0] + 1:]:
        if not line.strip():
            break
        match = PLACEMENT.match(line)
        if not match:
            raise BudgetError(f"unparsed I/O logic line {line!r}")
        taps.setdefault(match.group("pin"), set()).update(int(tap) for tap in match.group("taps").split(","))
    return rows, taps


def span(rows, pin, kind, ports):
    picked = [row for row in rows if re.fullmatch(pin, row["pin"]) and row["path"] == kind
              and re.search(ports, row["ports"])]
    if not picked:
        raise BudgetError(f"no {kind} row for {pin}")
    low = min(float(row["low"]) for row in picked)
    high_row = max(picked, key=lambda row: float(row["high"]))
    return low, float(high_row["high"]), high_row["pin"]


def single_tap(taps, pin):
    values = taps.get(pin)
    if not values or len(values) != 1:
        raise BudgetError(f"no single DELAYF setting for {pin}")
    return next(iter(values))


def sram_budgets(found, taps):
    period, half = SRAM_PERIOD, SRAM_PERIOD / 2
    output_slow = ODDR_CLOCK_TO_OUTPUT + LVCMOS25_OUTPUT
    input_slow = LVCMOS25_INPUT + found["sram pad"][1]
    uncertainty = JITTER + DUTY_ERROR + SRAM_CLOCK_SKEW
    print(f"SRAM period {period:.3f} ns; O {output_slow:.3f} ns slow; I {LVCMOS25_INPUT:.3f} + "
          f"{found['sram pad'][1]:.3f} = {input_slow:.3f} ns slow; U {uncertainty:.2f} ns")
    print(f"Read return leaves {period - found['sram return'][1]:.2f} ns of the period")

    print()
    print("Address, control and write data (setup, hold)")
    for grade, figures in SRAM_GRADES.items():
        margin = PIN_SKEW + DUTY_ERROR + JITTER
        print(f"  {grade}: {half - margin - figures['setup']:.2f}, {half - margin - figures['hold']:.2f}")

    print()
    data_taps = single_tap(taps, "sram_a_data")
    if single_tap(taps, "sram_b_data") != data_taps:
        raise BudgetError("the two SRAM data buses have different DELAYF settings")
    print("Read data (setup slow, hold fast)")
    for label, tap_count in (("no delay", 0), (f"{data_taps} taps", data_taps),
                             (f"{SRAM_BALANCED_TAPS} taps", SRAM_BALANCED_TAPS)):
        delay = tap_count * TAP_STEP
        items = []
        for figures in SRAM_GRADES.values():
            setup = (1.5 * period - output_slow - 2 * (FLIGHT + FLIGHT_TOLERANCE) - figures["tKQ"] - input_slow
                     - IREG_SETUP - uncertainty - delay)
            hold = (FAST_SCALE * (output_slow + input_slow + delay) + 2 * (FLIGHT - FLIGHT_TOLERANCE)
                    + figures["tKQX"] - half - IREG_HOLD - uncertainty)
            items += [f"{setup:.2f}", f"{hold:.2f}"]
        print(f"  {label} ({delay:.3f} ns slow): " + ", ".join(items))
    for grade, figures in SRAM_GRADES.items():
        window = (period - figures["tKQ"] + figures["tKQX"] - (1 - FAST_SCALE) * (output_slow + input_slow)
                  - 4 * FLIGHT_TOLERANCE)
        print(f"  common window {grade}: {window:.2f} ns")
    print(f"  drift of O and I between corners: {(1 - FAST_SCALE) * (output_slow + input_slow):.2f} ns")

    print()
    enable_low, enable_high, farthest = found["sram enable"]
    on_slow, off_slow = enable_low + LVCMOS25_ENABLE, enable_high + LVCMOS25_ENABLE
    figures = SRAM_GRADES["166 MHz"]
    print(f"Bus turnaround, 166 MHz grade (slow, fast); drivers switch {on_slow:.2f} to {off_slow:.2f} ns slow, "
          f"farthest enable on {farthest}")
    flight_long, flight_short = FLIGHT + FLIGHT_TOLERANCE, FLIGHT - FLIGHT_TOLERANCE
    for label, turn in (("read to write", "rw"), ("write to read", "wr")):
        items = []
        for idle in range(3):
            pair = []
            for scale in (1.0, FAST_SCALE):
                if turn == "rw":
                    gap = ((idle + 0.5) * period + scale * (on_slow - output_slow) - 2 * flight_long
                           - figures["tKHZ"])
                else:
                    gap = ((idle - 0.5) * period + scale * (output_slow - off_slow) + flight_short
                           + figures["tKLZ"] - flight_long)
                pair.append(f"{gap:.2f}")
            items.append(", ".join(pair))
        print(f"  {label}: " + " | ".join(f"{idle} idle {item}" for idle, item in enumerate(items)))
    planned = TSREG_CLOCK_TO_OUTPUT + LVCMOS25_ENABLE
    gap = 0.5 * period + output_slow - planned + flight_short + figures["tKLZ"] - flight_long
    print(f"  write to read, one idle cycle, enable from the tristate register ({planned:.2f} ns): {gap:.2f} slow")


def rgmii_budgets(found, taps):
    data_slow = LVCMOS25_INPUT + found["rgmii pad"][1]
    rx_taps = single_tap(taps, "eth_rx_data")
    if single_tap(taps, "eth_rx_control") != rx_taps:
        raise BudgetError("RGMII receive data and control have different DELAYF settings")
    margin = PIN_SKEW
    print()
    print(f"RGMII receive (slow setup, slow hold, fast setup, fast hold); data path {data_slow:.3f} ns slow")
    for label, tap_count in (("no delay", 0), (f"{rx_taps} taps", rx_taps),
                             (f"{RGMII_CENTRED_TAPS} taps", RGMII_CENTRED_TAPS)):
        items = []
        for insertion, scale in ((INSERTION_SLOW, 1.0), (INSERTION_FAST, FAST_SCALE)):
            data = scale * (data_slow + tap_count * TAP_STEP)
            items.append(RGMII_PHY_VALID + insertion - data - IDDR_SETUP - margin)
            items.append(RGMII_PHY_VALID + data - insertion - IDDR_HOLD - margin)
        print(f"  {label} ({tap_count * TAP_STEP:.3f} ns slow): " + ", ".join(f"{item:.2f}" for item in items))
    lag = INSERTION_FAST - FAST_SCALE * data_slow
    print(f"  PHY receive delay off, fast setup: {lag - RGMII_SKEW_LIMIT - IDDR_SETUP - margin:.2f}")
    print(f"RGMII transmit, room at the PHY: {RGMII_SKEW_LIMIT - PIN_SKEW - RGMII_BOARD_SKEW:.2f} ns")
    print(f"RGMII transmit data leave {RGMII_BIT * 2 - found['rgmii transmit'][1]:.2f} ns, resets "
          f"{RGMII_BIT * 2 - found['rgmii transmit reset'][1]:.2f} ns of the eth_tx_clk period")


def lvds_budgets(found):
    eye = LVDS_BIT - 2 * LVDS_SKEW - LVDS_JITTER - LVDS_MATCH
    data_slow = LVDS_INPUT + found["lvds pad"][1]
    late_slow = INSERTION_SLOW - data_slow
    late_fast = INSERTION_FAST - FAST_SCALE * data_slow
    print()
    print(f"LVDS bit {LVDS_BIT:.2f} ns, eye {eye:.2f} ns at the pins, {eye - IDDR_SETUP - IDDR_HOLD:.2f} ns "
          f"after setup and hold")
    print(f"  sampling point {late_fast:.2f} to {late_slow:.2f} ns after the data edge (fast, slow), "
          f"edge near tap {late_slow / TAP_STEP:.1f} slow, {late_fast / (TAP_STEP * FAST_SCALE):.1f} fast")
    print(f"  centre-aligned clock: {LVDS_BIT / 2 + late_fast:.2f} to {LVDS_BIT / 2 + late_slow:.2f} ns into the bit")


def spi_budgets(found):
    sclk = max(value for key, value in found["spi pins"].items() if key == "payload_spi_sclk")
    miso_low, miso_high, _ = found["spi miso"]
    detect = LVCMOS33_INPUT + sclk + 3 * DSP_PERIOD
    latest = detect + miso_high + LVCMOS33_OUTPUT
    earliest = FAST_SCALE * (LVCMOS33_INPUT + sclk + miso_low + LVCMOS33_OUTPUT) + 2 * DSP_PERIOD
    board = 2 * FLIGHT
    print()
    print(f"SPI: SCLK edge detected {LVCMOS33_INPUT:.2f} + {sclk:.2f} + 3 x {DSP_PERIOD:.2f} = {detect:.1f} ns "
          f"after the pad edge")
    print(f"  MISO on the falling edge reaches the pin {latest:.1f} ns after it, leaving "
          f"{SPI_HALF_PERIOD - latest:.1f} ns of the half period")
    print(f"  MISO on the rising edge changes {earliest:.1f} to {latest:.1f} ns after it, stable "
          f"{2 * SPI_HALF_PERIOD - latest:.1f} ns before the next rising edge, "
          f"{2 * SPI_HALF_PERIOD - latest - board:.1f} ns at the master")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="output of scripts/io_paths.py --report ... --routed ...")
    args = parser.parse_args()

    try:
        rows, taps = read_listing(args.listing)
        found = {}
        print(f"{'Routed path':<66}  {'Clock':<21}  Arrival ns")
        for key, label, clock, pin, kind, ports in PATHS:
            found[key] = span(rows, pin, kind, ports)
            print(f"{label:<66}  {clock:<21}  {found[key][0]:.2f} to {found[key][1]:.2f}")
        found["spi pins"] = {row["pin"]: float(row["high"]) for row in rows if row["path"] == "pad to fabric"}
        if "payload_spi_sclk" not in found["spi pins"]:
            raise BudgetError("no pad to fabric row for payload_spi_sclk")
        print()
        sram_budgets(found, taps)
        rgmii_budgets(found, taps)
        lvds_budgets(found)
        spi_budgets(found)
    except BudgetError as error:
        print(f"io_budgets: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
