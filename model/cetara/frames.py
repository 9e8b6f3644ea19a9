"""Candidate and summary frames, Ethernet framing, and the framer's deadline rule."""
import struct
import zlib
from dataclasses import dataclass

import numpy as np

from cetara import profile as pf

ETHERTYPE = 0x88B5
CANDIDATE_TYPE = 0x01
SUMMARY_TYPE = 0x02

HEADER_BYTES = 14
FCS_BYTES = 4
PREAMBLE_BYTES = 8
GAP_BYTES = 12
MIN_PAYLOAD_BYTES = 46
MAX_PAYLOAD_BYTES = 1500

CANDIDATE_HEADER_BYTES = 20
LLR_BYTES = pf.CANDIDATE_BITS // 2
CANDIDATE_PAYLOAD_BYTES = CANDIDATE_HEADER_BYTES + LLR_BYTES  # 812
SUMMARY_PAYLOAD_BYTES = 46
DROPPED_OFFSET = 16

_CANDIDATE_HEADER = struct.Struct(">BBIBBHbbhhHH")
_SUMMARY_HEADER = struct.Struct(">BBIIIBBHHHH")

# Transmit timing in eth_tx_clk cycles (125 MHz, one byte a cycle)
ETH_CLOCK_HZ = 125_000_000
SLOT_CYCLES = 62_500
QUARTER_CYCLES = SLOT_CYCLES // 4
DEADLINE_SLOTS = 4                 # 2 ms after the end of the slot
DECISION_CYCLES = 5                # arbiter: sample, subtract, scale, compare, decide
OUTPUT_CYCLES = 3                  # byte, FCS and ODDRX1F registers
PIPELINE_CYCLES = DECISION_CYCLES + OUTPUT_CYCLES
TIME_MARGIN = 32                   # covers the lag of the time base crossing
RANGE_QUARTERS = 32                # deadlines further ahead than 8 slots are refused


def pack_llrs(llrs):
    """1,584 signed 4-bit LLRs, two to a byte, the first in bits 7:4."""
    llrs = np.asarray(llrs, dtype=np.int64)
    if llrs.shape != (pf.CANDIDATE_BITS,):
        raise ValueError(f"a candidate carries {pf.CANDIDATE_BITS} LLRs")
    if llrs.min() < -8 or llrs.max() > 7:
        raise OverflowError("LLR outside the 4-bit range")
    nibbles = (llrs & 0xF).astype(np.uint8)
    return bytes((nibbles[0::2] << 4) | nibbles[1::2])


def unpack_llrs(data):
    raw = np.frombuffer(bytes(data), dtype=np.uint8).astype(np.int64)
    nibbles = np.empty(2 * raw.size, dtype=np.int64)
    nibbles[0::2] = raw >> 4
    nibbles[1::2] = raw & 0xF
    return np.where(nibbles >= 8, nibbles - 16, nibbles).astype(np.int8)


def candidate_payload(report, llrs):
    """The 812 payload bytes of a candidate frame.

    The report is read by attribute: beam, slot_number, sequence, flags, delay,
    offset_bin, drift_index, frequency_offset, snr, metric and erased, each
    already clipped or saturated by the equalizer.
    """
    header = _CANDIDATE_HEADER.pack(
        CANDIDATE_TYPE, report.beam, report.slot_number & 0xFFFF_FFFF,
        report.sequence, report.flags, report.delay, report.offset_bin,
        report.drift_index, report.frequency_offset, report.snr, report.metric,
        report.erased)
    return header + pack_llrs(llrs)


def summary_payload(beam, slot_number, slot_count, anchor, flags=0, candidates=0,
                    dropped=0, corrected=0, uncorrectable=0, missing=0, floor=0):
    """The 46 payload bytes of a summary frame.

    The equalizer sends it with dropped at zero and the framer fills the field
    in. The noise floor saturates to 48 bits.
    """
    floor = min(int(floor), (1 << 48) - 1)
    header = _SUMMARY_HEADER.pack(
        SUMMARY_TYPE, beam, slot_number & 0xFFFF_FFFF, slot_count & 0xFFFF_FFFF,
        anchor & 0xFFFF_FFFF, flags, candidates, dropped, corrected,
        uncorrectable, missing)
    payload = header + floor.to_bytes(6, "big")
    return payload + bytes(SUMMARY_PAYLOAD_BYTES - len(payload))


def with_dropped(payload, dropped):
    """A summary payload with its dropped-frames field replaced, as the framer sends it."""
    if payload[0] != SUMMARY_TYPE:
        raise ValueError("only a summary carries the dropped-frames count")
    field = min(int(dropped), 0xFFFF).to_bytes(2, "big")
    return payload[:DROPPED_OFFSET] + field + payload[DROPPED_OFFSET + 2:]


def mac_address(value):
    """Six address bytes from bytes, a 48-bit integer or a colon-separated string."""
    if isinstance(value, int):
        return value.to_bytes(6, "big")
    if isinstance(value, str):
        value = bytes(int(part, 16) for part in value.split(":"))
    value = bytes(value)
    if len(value) != 6:
        raise ValueError("a MAC address has six bytes")
    return value


def fcs(data):
    """IEEE 802.3 frame check sequence, in transmission order."""
    return struct.pack("<I", zlib.crc32(data) & 0xFFFF_FFFF)


def ethernet_frame(destination, source, payload):
    """Destination address to FCS, padded with zeros to the 64-byte minimum."""
    payload = bytes(payload)
    if len(payload) > MAX_PAYLOAD_BYTES:
        raise ValueError("payload longer than 1,500 bytes")
    padded = payload + bytes(max(0, MIN_PAYLOAD_BYTES - len(payload)))
    body = mac_address(destination) + mac_address(source) + struct.pack(">H", ETHERTYPE) + padded
    return body + fcs(body)


def wire_bytes(frame):
    """Preamble and SFD ahead of a frame, as it leaves on RGMII."""
    return b"\x55" * 7 + b"\xd5" + bytes(frame)


def parse_frame(frame):
    """Fields of a received frame; raises ValueError on anything that is not ours."""
    frame = bytes(frame)
    if len(frame) < HEADER_BYTES + MIN_PAYLOAD_BYTES + FCS_BYTES:
        raise ValueError(f"frame of {len(frame)} bytes is shorter than the minimum")
    body = frame[:-FCS_BYTES]
    fields = {
        "destination": body[0:6],
        "source": body[6:12],
        "ethertype": struct.unpack(">H", body[12:14])[0],
        "fcs_ok": fcs(body) == frame[-FCS_BYTES:],
    }
    if fields["ethertype"] != ETHERTYPE:
        raise ValueError(f"EtherType 0x{fields['ethertype']:04X} is not ours")
    payload = body[HEADER_BYTES:]
    kind = payload[0]

    if kind == CANDIDATE_TYPE:
        if len(payload) < CANDIDATE_PAYLOAD_BYTES:
            raise ValueError("candidate frame cut short")
        names = ("type", "beam", "slot_number", "sequence", "flags", "delay", "offset_bin",
                 "drift_index", "frequency_offset", "snr", "metric", "erased")
        fields.update(zip(names, _CANDIDATE_HEADER.unpack(payload[:CANDIDATE_HEADER_BYTES])))
        fields["llrs"] = unpack_llrs(payload[CANDIDATE_HEADER_BYTES:CANDIDATE_PAYLOAD_BYTES])
        fields["payload"] = payload[:CANDIDATE_PAYLOAD_BYTES]
        fields["padding"] = payload[CANDIDATE_PAYLOAD_BYTES:]
    elif kind == SUMMARY_TYPE:
        names = ("type", "beam", "slot_number", "slot_count", "anchor", "flags", "candidates",
                 "dropped", "corrected", "uncorrectable", "missing")
        fields.update(zip(names, _SUMMARY_HEADER.unpack(payload[:_SUMMARY_HEADER.size])))
        fields["floor"] = int.from_bytes(payload[24:30], "big")
        fields["payload"] = payload[:SUMMARY_PAYLOAD_BYTES]
        fields["padding"] = payload[SUMMARY_PAYLOAD_BYTES:]
    else:
        raise ValueError(f"unknown frame type 0x{kind:02X}")
    return fields


# Deadline rule and transmit order

@dataclass(frozen=True)
class Record:
    """A record in a beam's frame FIFO, complete and visible to the arbiter at cycle ready."""
    beam: int
    kind: int                 # 0 candidate, 1 summary (the equalizer's kind bit)
    slot_count: int
    length: int               # payload bytes
    ready: int


@dataclass
class Outcome:
    record: Record
    sent: bool
    decided: int              # cycle at which the arbiter sampled the time
    finish: int               # cycle at which the last gap byte would leave
    slack: int                # deadline minus finish
    dropped_reported: int = 0 # for a sent summary, the count placed in its dropped field


def wire_cycles(length, gap=0):
    """Byte times on the wire: preamble, header, padded payload, FCS and gap."""
    return (PREAMBLE_BYTES + HEADER_BYTES + max(length, MIN_PAYLOAD_BYTES) + FCS_BYTES
            + GAP_BYTES + gap)


def deadline(slot_count, slot_origin=0):
    """Cycle at which slot slot_count ends plus 2 ms; slot 0 starts at slot_origin."""
    return slot_origin + (slot_count + 1 + DEADLINE_SLOTS) * SLOT_CYCLES


def transmit_schedule(records, link_rate=1e9, gap=0, slot_origin=0, link_up=True,
                      margin=TIME_MARGIN, in_band=None):
    """Order and fate of every record, as the framer decides them.

    Each beam's records leave in the order given. When the transmitter is free,
    the arbiter takes the next beam after the last one served that has a record
    ready, round-robin, and sends it only if its last gap byte leaves at least
    the margin before the deadline. A send holds the arbiter for the frame's
    wire time, a drop only for the decision. The RTL's view of the time lags by
    up to the margin, so it may also send a frame whose slack is between 0 and
    the margin, and never one with negative slack. A testbench that follows
    the RTL passes in_band(index, outcome), which returns the RTL's choice for
    such a decision. Cycles are eth_tx_clk cycles, and the link rate only
    scales the wire time.
    """
    cycles_per_byte = ETH_CLOCK_HZ * 8 / link_rate
    if cycles_per_byte != int(cycles_per_byte) or cycles_per_byte < 1:
        raise ValueError("the link rate must divide 1 Gb/s")
    cycles_per_byte = int(cycles_per_byte)

    queues = [[] for _ in range(4)]
    for record in records:
        queues[record.beam].append(record)
    heads = [0] * 4
    dropped_candidates = [0] * 4
    outcomes = []
    last_served = 3
    now = min((r.ready for r in records), default=0)

    while any(heads[b] < len(queues[b]) for b in range(4)):
        waiting = [b for b in range(4) if heads[b] < len(queues[b])]
        ready = [b for b in waiting if queues[b][heads[b]].ready <= now]
        if not ready:
            now = min(queues[b][heads[b]].ready for b in waiting)
            continue

        beam = next((last_served + step) % 4 for step in range(1, 5)
                    if (last_served + step) % 4 in ready)
        record = queues[beam][heads[beam]]
        heads[beam] += 1
        last_served = beam

        occupancy = wire_cycles(record.length, gap) * cycles_per_byte
        finish = now + PIPELINE_CYCLES + occupancy
        limit = deadline(record.slot_count, slot_origin)
        slack = limit - finish
        in_range = 0 < limit - now <= RANGE_QUARTERS * QUARTER_CYCLES
        sent = link_up and in_range and slack >= margin
        outcome = Outcome(record, sent, now, finish, slack)
        if link_up and in_range and 0 <= slack < margin and in_band is not None:
            outcome.sent = sent = bool(in_band(len(outcomes), outcome))

        if record.kind == 0 and not sent:
            dropped_candidates[beam] += 1
        if record.kind == 1 and sent:
            outcome.dropped_reported = min(dropped_candidates[beam], 0xFFFF)
            dropped_candidates[beam] = 0
        outcomes.append(outcome)

        now += DECISION_CYCLES + (occupancy if sent else 0)
    return outcomes
