import numpy as np
import pytest

from cetara import secded, sram

ALL = (1 << 11) - 1


def write_symbol(grid, beam, slot, symbol, count=sram.SUBCARRIERS, value=0):
    for m in range(count):
        grid.write(slot, beam, symbol, m, (value + m, -value - m))


def statuses(result):
    return list(result[1])


def test_address_map():
    assert sram.address(0, 0, 0, 0) == 0
    assert sram.address(31, 1, 10, 575) == (31 << 14) | (1 << 13) | 6335
    assert sram.address(37, 0, 0, 1) == sram.address(5, 0, 0, 1)
    assert sram.element_index(10, 575) < 1 << 13


def test_pack_round_trip():
    for i, q, slot in [(-8192, 8191, 0), (0, -1, 32), (1234, -4321, 63)]:
        data = sram.pack(i, q, slot)
        assert sram.unpack(data) == (i, q)
        assert data >> 28 == (slot >> 5) & 1


def test_read_of_written_symbol():
    grid = sram.GridSram()
    write_symbol(grid, 1, 40, 3, value=10)
    grid.close(40, 1, ALL)
    iq, status = grid.read(40, 1, 3, 72)
    assert np.array_equal(iq[:, 0], 10 + 72 + np.arange(72))
    assert np.array_equal(iq[:, 1], -10 - 72 - np.arange(72))
    assert not status.any()


def test_read_waits_for_close():
    grid = sram.GridSram()
    write_symbol(grid, 0, 5, 0)
    with pytest.raises(sram.SlotNotClosed):
        grid.read(5, 0, 0, 0)
    grid.close(5, 0, ALL)
    assert statuses(grid.read(5, 0, 0, 0))[0] == sram.OK


def test_unwritten_and_partial_symbols_are_missing():
    grid = sram.GridSram()
    write_symbol(grid, 0, 7, 2, count=575)
    write_symbol(grid, 0, 7, 3)
    write_symbol(grid, 0, 7, 4)
    grid.close(7, 0, ALL & ~(1 << 4))
    for symbol in (2, 4, 5):
        iq, status = grid.read(7, 0, symbol, 0)
        assert (status == sram.MISSING).all() and not iq.any()
    assert not grid.read(7, 0, 3, 0)[1].any()


def test_subcarriers_past_the_band_are_missing():
    grid = sram.GridSram()
    write_symbol(grid, 0, 1, 0)
    grid.close(1, 0, ALL)
    assert statuses(grid.read(1, 0, 0, 540)) == [sram.OK] * 36 + [sram.MISSING] * 36


def test_late_read_sees_stale_lap():
    grid = sram.GridSram()
    write_symbol(grid, 0, 3, 0, value=1)
    grid.close(3, 0, ALL)
    for slot in range(4, 35):
        grid.close(slot, 0, ALL)
    # slot 35 overwrites slot 3's addresses while slot 3 is still readable
    grid.write(35, 0, 0, 0, (99, 99))
    status = statuses(grid.read(3, 0, 0, 0))
    assert status[0] == sram.MISSING and status[1] == sram.OK
    grid.close(35, 0, ALL)
    assert set(statuses(grid.read(3, 0, 0, 0))) == {sram.MISSING}


def test_lost_closes_are_implied_by_a_later_write():
    grid = sram.GridSram()
    write_symbol(grid, 0, 10, 0, value=5)
    grid.close(10, 0, ALL)
    # slots 11 to 73 lose their close marks, then slot 74 writes the same lap
    grid.write(74, 0, 0, 0, (7, 7))
    assert grid.is_closed(73, 0)
    assert set(statuses(grid.read(10, 0, 0, 0))) == {sram.MISSING}


def test_write_to_closed_slot_is_discarded():
    grid = sram.GridSram()
    write_symbol(grid, 0, 2, 0)
    grid.close(2, 0, ALL)
    assert not grid.write(2, 0, 0, 0, (1, 1))
    assert grid.read(2, 0, 0, 0)[0][0].tolist() == [0, 0]


def test_sram_reset_clears_history_and_holds_reads():
    grid = sram.GridSram()
    write_symbol(grid, 0, 8, 0)
    grid.close(8, 0, ALL)
    grid.reset()
    with pytest.raises(sram.SlotNotClosed):
        grid.read(8, 0, 0, 0)
    write_symbol(grid, 0, 9, 0)
    grid.close(9, 0, ALL)
    assert set(statuses(grid.read(8, 0, 0, 0))) == {sram.MISSING}
    assert statuses(grid.read(9, 0, 0, 0))[0] == sram.OK


def test_errors_in_stored_words():
    grid = sram.GridSram()
    write_symbol(grid, 1, 0, 5, value=3)
    grid.close(0, 1, ALL)
    grid.flip(sram.address(0, 1, 5, 0), 28)
    grid.flip(sram.address(0, 1, 5, 1), 0)
    grid.flip(sram.address(0, 1, 5, 1), 35)
    grid.flip(sram.address(0, 1, 5, 2), 33)
    iq, status = grid.read(0, 1, 5, 0)
    assert status[:3].tolist() == [sram.CORRECTED, sram.UNCORRECTABLE, sram.CORRECTED]
    assert iq[:3].tolist() == [[3, -3], [0, 0], [5, -5]]


def test_unwritten_memory_never_reads_as_data():
    contents = np.full(sram.WORDS, secded.encode(sram.pack(1, 1, 0)), dtype=np.int64)
    grid = sram.GridSram(contents)
    grid.close(0, 0, ALL)
    assert set(statuses(grid.read(0, 0, 0, 0))) == {sram.MISSING}


def test_symbol_counts_only_in_one_run():
    grid = sram.GridSram()
    # beam 1 may interleave with beam 0
    for m in range(576):
        grid.write(4, 0, 0, m, (m, 0))
        grid.write(4, 1, 0, m, (m, 1))
    # symbol 1 of beam 0 is split by a run of symbol 2
    write_symbol(grid, 0, 4, 1, count=300)
    write_symbol(grid, 0, 4, 2)
    for m in range(300, 576):
        grid.write(4, 0, 1, m, (m, 0))
    grid.close(4, 0, ALL)
    grid.close(4, 1, ALL)
    assert not grid.read(4, 0, 0, 0)[1].any()
    assert not grid.read(4, 1, 0, 0)[1].any()
    assert set(statuses(grid.read(4, 0, 1, 0))) == {sram.MISSING}
    assert not grid.read(4, 0, 2, 0)[1].any()


def test_elements_outside_the_grid_are_discarded():
    grid = sram.GridSram()
    assert not grid.write(1, 0, 11, 0, (5, 5))
    assert not grid.write(1, 0, 0, 576, (5, 5))
    assert grid.write(1, 0, 10, 575, (5, 5))
