"""Frame packing, FCS and the framer's deadline rule."""
import zlib
from types import SimpleNamespace

import numpy as np
import pytest

from cetara import frames as fr
from cetara import profile as pf

DESTINATION = "02:00:00:00:00:01"
SOURCE = "02:43:45:54:50:00"


def bitwise_crc32(data):
    """Reflected CRC-32 one bit at a time, written out independently of zlib."""
    crc = 0xFFFF_FFFF
    for byte in data:
        for i in range(8):
            bit = (crc ^ (byte >> i)) & 1
            crc = (crc >> 1) ^ (0xEDB8_8320 if bit else 0)
    return crc ^ 0xFFFF_FFFF


def report(**changes):
    fields = dict(beam=2, slot_number=0x1234_5678, sequence=7, flags=0b101, delay=8191,
                  offset_bin=-4, drift_index=-2, frequency_offset=-300, snr=-2560,
                  metric=0xFFFF, erased=72)
    fields.update(changes)
    return SimpleNamespace(**fields)


def test_fcs_matches_zlib_and_bitwise():
    rng = np.random.default_rng(1)
    for length in (0, 1, 59, 60, 826):
        data = rng.integers(0, 256, length, dtype=np.uint8).tobytes()
        assert fr.fcs(data) == bitwise_crc32(data).to_bytes(4, "little")
        assert fr.fcs(data) == (zlib.crc32(data)).to_bytes(4, "little")


def test_fcs_residue():
    # The CRC over a frame including its FCS leaves the IEEE 802.3 residue
    frame = fr.ethernet_frame(DESTINATION, SOURCE, b"\x02" + bytes(45))
    assert zlib.crc32(frame) ^ 0xFFFF_FFFF == 0xDEBB_20E3


def test_candidate_header_offsets():
    llrs = np.zeros(pf.CANDIDATE_BITS, dtype=np.int8)
    payload = fr.candidate_payload(report(), llrs)
    assert len(payload) == fr.CANDIDATE_PAYLOAD_BYTES == 812
    assert payload[0] == 0x01
    assert payload[1] == 2
    assert payload[2:6] == bytes.fromhex("12345678")
    assert payload[6] == 7
    assert payload[7] == 0b101
    assert payload[8:10] == bytes.fromhex("1fff")
    assert payload[10] == 0xFC
    assert payload[11] == 0xFE
    assert payload[12:14] == (-300).to_bytes(2, "big", signed=True)
    assert payload[14:16] == (-2560).to_bytes(2, "big", signed=True)
    assert payload[16:18] == b"\xff\xff"
    assert payload[18:20] == bytes.fromhex("0048")


def test_llr_nibble_order():
    llrs = np.zeros(pf.CANDIDATE_BITS, dtype=np.int8)
    llrs[:4] = (7, -8, -1, 1)
    llrs[-1] = -3
    payload = fr.candidate_payload(report(), llrs)
    assert payload[20] == 0x78
    assert payload[21] == 0xF1
    assert payload[-1] == 0x0D
    assert np.array_equal(fr.unpack_llrs(payload[20:]), llrs)


def test_llr_range_is_checked():
    llrs = np.zeros(pf.CANDIDATE_BITS, dtype=np.int8)
    llrs[5] = 8
    with pytest.raises(OverflowError):
        fr.candidate_payload(report(), llrs)
    with pytest.raises(ValueError):
        fr.candidate_payload(report(), llrs[:100])


def test_header_field_range_is_checked():
    with pytest.raises(Exception):
        fr.candidate_payload(report(offset_bin=200), np.zeros(pf.CANDIDATE_BITS, dtype=np.int8))


def test_summary_layout():
    payload = fr.summary_payload(beam=3, slot_number=0xFFFF_FFFF, slot_count=5, anchor=0x0102_0304,
                                 flags=0b1001, candidates=8, corrected=1, uncorrectable=2,
                                 missing=3, floor=1 << 60)
    assert len(payload) == 46
    assert payload[0] == 0x02 and payload[1] == 3
    assert payload[2:6] == b"\xff\xff\xff\xff"
    assert payload[6:10] == bytes.fromhex("00000005")
    assert payload[10:14] == bytes.fromhex("01020304")
    assert payload[14] == 0b1001 and payload[15] == 8
    assert payload[16:18] == b"\x00\x00"
    assert payload[18:24] == bytes.fromhex("000100020003")
    assert payload[24:30] == b"\xff" * 6
    assert payload[30:] == bytes(16)


def test_with_dropped_fills_only_its_field():
    payload = fr.summary_payload(beam=0, slot_number=1, slot_count=1, anchor=0)
    filled = fr.with_dropped(payload, 0x1_0005)
    assert filled[16:18] == b"\xff\xff"
    assert filled[:16] == payload[:16] and filled[18:] == payload[18:]
    with pytest.raises(ValueError):
        fr.with_dropped(b"\x01" + bytes(45), 1)


def test_summary_frame_needs_no_padding():
    frame = fr.ethernet_frame(DESTINATION, SOURCE, fr.summary_payload(0, 0, 0, 0))
    assert len(frame) == 64


def test_short_payload_is_padded():
    frame = fr.ethernet_frame(0x0200_0000_0001, SOURCE, b"\x02\x01")
    assert len(frame) == 64
    assert frame[16:60] == bytes(44)
    assert frame[:6] == bytes.fromhex("020000000001")
    assert frame[12:14] == b"\x88\xb5"


def test_parse_round_trip():
    rng = np.random.default_rng(2)
    llrs = rng.integers(-8, 8, pf.CANDIDATE_BITS).astype(np.int8)
    frame = fr.ethernet_frame(DESTINATION, SOURCE, fr.candidate_payload(report(), llrs))
    assert len(frame) == 830
    fields = fr.parse_frame(frame)
    assert fields["fcs_ok"]
    assert fields["destination"] == fr.mac_address(DESTINATION)
    for name, value in vars(report()).items():
        assert fields[name] == value, name
    assert np.array_equal(fields["llrs"], llrs)

    summary = fr.summary_payload(1, 9, 8, 7, dropped=6, floor=5)
    fields = fr.parse_frame(fr.ethernet_frame(DESTINATION, SOURCE, summary))
    assert (fields["beam"], fields["slot_number"], fields["slot_count"]) == (1, 9, 8)
    assert (fields["anchor"], fields["dropped"], fields["floor"]) == (7, 6, 5)


def test_parse_flags_bad_fcs_and_foreign_frames():
    frame = bytearray(fr.ethernet_frame(DESTINATION, SOURCE, fr.summary_payload(0, 0, 0, 0)))
    frame[30] ^= 0x10
    assert not fr.parse_frame(frame)["fcs_ok"]
    frame[12] = 0x08
    with pytest.raises(ValueError):
        fr.parse_frame(frame)
    with pytest.raises(ValueError):
        fr.parse_frame(frame[:40])


def test_wire_time_of_a_candidate():
    assert fr.wire_cycles(812) == 850
    assert fr.wire_cycles(46) == fr.wire_cycles(2) == 84
    assert fr.wire_bytes(b"\x00")[:8] == bytes.fromhex("55555555555555d5")


# Deadline rule

def candidate(beam, slot, ready, length=812):
    return fr.Record(beam=beam, kind=0, slot_count=slot, length=length, ready=ready)


def summary(beam, slot, ready):
    return fr.Record(beam=beam, kind=1, slot_count=slot, length=46, ready=ready)


def latest_start(record):
    """Last decision cycle at which the record is still sent."""
    return (fr.deadline(record.slot_count) - fr.TIME_MARGIN - fr.PIPELINE_CYCLES
            - fr.wire_cycles(record.length))


def test_deadline_is_slot_end_plus_two_ms():
    assert fr.deadline(0) == 5 * 62_500
    assert fr.deadline(10, slot_origin=100) == 100 + 15 * 62_500


def test_finish_exactly_at_the_limit_is_sent_one_cycle_later_is_dropped():
    record = candidate(0, 0, 0)
    edge = latest_start(record)
    sent, = fr.transmit_schedule([candidate(0, 0, edge)])
    late, = fr.transmit_schedule([candidate(0, 0, edge + 1)])
    assert sent.sent and sent.slack == fr.TIME_MARGIN
    assert not late.sent and late.slack == fr.TIME_MARGIN - 1


def test_start_before_the_deadline_can_still_finish_late():
    # A frame started 1 us before the deadline would end about 5.8 us late
    record = candidate(0, 0, fr.deadline(0) - 125)
    outcome, = fr.transmit_schedule([record])
    assert not outcome.sent
    assert outcome.finish - fr.deadline(0) > 700


def test_summary_is_judged_on_its_own_shorter_wire_time():
    record = candidate(0, 0, 0)
    start = latest_start(record) + 100
    first, second = fr.transmit_schedule([candidate(0, 0, start), summary(0, 0, start)])
    assert not first.sent
    assert second.sent and second.dropped_reported == 1


def test_drops_reported_in_next_sent_summary():
    late = fr.deadline(0)
    records = [candidate(1, 0, late), candidate(1, 0, late), summary(1, 0, late),
               candidate(1, 5, late), summary(1, 5, late)]
    outcomes = fr.transmit_schedule(records)
    assert [o.sent for o in outcomes] == [False, False, False, True, True]
    # the late summary of slot 0 is not sent, so its count carries to slot 5's
    assert outcomes[4].dropped_reported == 2


def test_round_robin_and_beam_order():
    records = [candidate(b, 0, 0) for b in (0, 0, 1, 2)] + [summary(0, 0, 0), summary(3, 0, 0)]
    outcomes = fr.transmit_schedule(records)
    order = [(o.record.beam, o.record.kind) for o in outcomes]
    assert order == [(0, 0), (1, 0), (2, 0), (3, 1), (0, 0), (0, 1)]
    assert all(o.sent for o in outcomes)
    starts = [o.decided for o in outcomes]
    assert starts[1] - starts[0] == fr.DECISION_CYCLES + fr.wire_cycles(812)


def test_drop_costs_only_the_decision():
    late = fr.deadline(0)
    outcomes = fr.transmit_schedule([candidate(0, 0, late), candidate(1, 4, late)])
    assert not outcomes[0].sent and outcomes[1].sent
    assert outcomes[1].decided - outcomes[0].decided == fr.DECISION_CYCLES


def test_link_down_drops_everything():
    outcomes = fr.transmit_schedule([candidate(0, 0, 0), summary(0, 0, 0)], link_up=False)
    assert not any(o.sent for o in outcomes)


def test_slow_link_and_gap_stretch_the_wire_time():
    record = candidate(0, 0, 0)
    fast, = fr.transmit_schedule([record])
    slow, = fr.transmit_schedule([record], link_rate=100e6)
    gapped, = fr.transmit_schedule([record], gap=1000)
    assert slow.finish - fr.PIPELINE_CYCLES == 10 * (fast.finish - fr.PIPELINE_CYCLES)
    assert gapped.finish - fast.finish == 1000
    with pytest.raises(ValueError):
        fr.transmit_schedule([record], link_rate=3e8)


def test_queue_backlog_pushes_frames_past_the_deadline():
    # A throttled link: every frame of slot 0 ready at its end, 8,000 idle bytes after each
    ready = 62_500
    records = [candidate(b, 0, ready) for _ in range(8) for b in range(4)]
    records += [summary(b, 0, ready) for b in range(4)]
    outcomes = fr.transmit_schedule(records, gap=8000)
    sent = [o for o in outcomes if o.sent]
    assert 0 < len(sent) < len(outcomes)
    assert all(o.slack >= fr.TIME_MARGIN for o in sent)
    # once one beam's frame misses, no later frame of slot 0 gets through
    first_drop = next(i for i, o in enumerate(outcomes) if not o.sent)
    assert not any(o.sent for o in outcomes[first_drop:] if o.record.kind == 0)


def test_out_of_range_deadline_is_refused():
    outcome, = fr.transmit_schedule([candidate(0, 100, 0)])
    assert not outcome.sent


def test_in_band_choice_is_followed_only_inside_the_band():
    record = candidate(0, 0, 0)
    edge = latest_start(record)
    asked = []

    def rtl_sent(index, outcome):
        asked.append((index, outcome.slack))
        return True

    inside, = fr.transmit_schedule([candidate(0, 0, edge + 5)], in_band=rtl_sent)
    outside, = fr.transmit_schedule([candidate(0, 0, edge + fr.TIME_MARGIN + 1)], in_band=rtl_sent)
    assert inside.sent and not outside.sent
    assert asked == [(0, fr.TIME_MARGIN - 5)]
