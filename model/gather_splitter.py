from dataclasses import dataclass
from typing import Callable

GRANULE_BYTES = 64
BEAT_BYTES = 32
ADDRESS_MASK = (1 << 40) - 1
SEQUENCE_MODULO = 1 << 12
SLVERR = 2
DECERR = 3


@dataclass(frozen=True)
class Command:
    addr: int
    line_len: int      # granules per line minus one
    line_count: int    # lines minus one
    pitch: int
    source: int


@dataclass(frozen=True)
class Beat:
    address: int
    way: int
    sequence: int
    data: int
    last: bool
    error: bool


def way_of(address):
    way = 0
    for shift in range(6, 40, 2):
        way ^= (address >> shift) & 3
    return way


def beat_count(command):
    return 2 * (command.line_len + 1) * (command.line_count + 1)


def granule_addresses(command):
    base = command.addr & ~(GRANULE_BYTES - 1)
    pitch = command.pitch & ~(GRANULE_BYTES - 1)
    for line in range(command.line_count + 1):
        for granule in range(command.line_len + 1):
            yield (base + line * pitch + granule * GRANULE_BYTES) & ADDRESS_MASK


# Memory maps a beat address to (data, rresp).
def return_streams(commands, memory: Callable[[int], tuple]):
    streams = {}
    for command in commands:
        stream = streams.setdefault(command.source, [])
        granules = list(granule_addresses(command))
        for index, granule in enumerate(granules):
            for half in range(2):
                address = granule + half * BEAT_BYTES
                data, response = memory(address)
                stream.append(Beat(
                    address=address,
                    way=way_of(granule),
                    sequence=len(stream) % SEQUENCE_MODULO,
                    data=data,
                    last=index == len(granules) - 1 and half == 1,
                    error=response in (SLVERR, DECERR),
                ))
    return streams
