import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from gather_splitter import (Command, DECERR, SLVERR, beat_count, granule_addresses,  # noqa: E402
                             return_streams, way_of)


def plain_memory(address):
    return address * 3 + 1, 0


def test_way_hash_worked_examples():
    # 0x1C0: bits 7:6 = 3, bits 9:8 = 1, so 3 ^ 1 = 2
    # 0x200: bits 9:8 = 2, everything else 0
    assert way_of(0x1C0) == 2
    assert way_of(0x200) == 2
    assert way_of(0x000) == 0
    assert way_of(0x040) == 1
    assert way_of(0x03F) == 0
    assert way_of(0xC0_0000_0000) == 3
    assert way_of(0xC0_0000_0040) == 2


def test_aligned_group_covers_all_ways():
    for base in (0x0, 0x100, 0x12_3456_7800, 0xFF_FFFF_FF00):
        assert sorted(way_of(base + 64 * granule) for granule in range(4)) == [0, 1, 2, 3]


def test_beat_count():
    assert beat_count(Command(addr=0, line_len=3, line_count=1, pitch=0x1000, source=0)) == 16
    assert beat_count(Command(addr=0, line_len=0, line_count=0, pitch=0, source=0)) == 2
    assert beat_count(Command(addr=0, line_len=1023, line_count=4095, pitch=0, source=0)) == 2 * 1024 * 4096


def test_raster_order_and_ignored_bits():
    command = Command(addr=0x1000_0013, line_len=1, line_count=1, pitch=0x1000 + 0x25, source=9)
    assert list(granule_addresses(command)) == [0x1000_0000, 0x1000_0040, 0x1000_1000, 0x1000_1040]
    stream = return_streams([command], plain_memory)[9]
    assert [beat.address for beat in stream] == [
        0x1000_0000, 0x1000_0020, 0x1000_0040, 0x1000_0060,
        0x1000_1000, 0x1000_1020, 0x1000_1040, 0x1000_1060,
    ]
    assert [beat.last for beat in stream] == [False] * 7 + [True]
    assert stream[5].data == 0x1000_1020 * 3 + 1
    # Bit 28 and bit 12 each add 1 to the hash
    assert [beat.way for beat in stream[::2]] == [1, 0, 0, 1]


def test_address_wraps_at_40_bits():
    command = Command(addr=0xFF_FFFF_FFC0, line_len=1, line_count=0, pitch=0, source=1)
    assert list(granule_addresses(command)) == [0xFF_FFFF_FFC0, 0x0]


def test_errors_mark_only_their_beat():
    def memory(address):
        return 0, {0x220: SLVERR, 0x240: DECERR}.get(address, 0)

    stream = return_streams([Command(addr=0x200, line_len=1, line_count=0, pitch=0, source=2)], memory)[2]
    assert [beat.error for beat in stream] == [False, True, True, False]


def test_sequence_counts_across_bursts_per_source():
    first = Command(addr=0x0, line_len=1, line_count=0, pitch=0, source=4)
    other = Command(addr=0x8000, line_len=0, line_count=0, pitch=0, source=5)
    second = Command(addr=0x4000, line_len=0, line_count=0, pitch=0, source=4)
    streams = return_streams([first, other, second], plain_memory)
    assert [beat.sequence for beat in streams[4]] == [0, 1, 2, 3, 4, 5]
    assert [beat.last for beat in streams[4]] == [False, False, False, True, False, True]
    assert [beat.sequence for beat in streams[5]] == [0, 1]


def test_sequence_wraps_at_4096():
    command = Command(addr=0x0, line_len=1023, line_count=2, pitch=0x10000, source=0)
    stream = return_streams([command], plain_memory)[0]
    assert len(stream) == 6144
    assert stream[4095].sequence == 4095
    assert stream[4096].sequence == 0
