"""AXI4 transactions as the channel issues them."""

from dataclasses import dataclass, field

from .fields import BURST_WRAP

BEAT_BYTES = 32


def burst_addresses(addr, length, size, burst):
    count = length + 1
    step = 1 << size
    if burst == BURST_WRAP:
        span = count * step
        boundary = addr - addr % span
        return [boundary + (addr - boundary + beat * step) % span for beat in range(count)]
    aligned = addr - addr % step
    return [addr] + [aligned + beat * step for beat in range(1, count)]


def crosses_4k_page(addr, length, size, burst):
    addresses = burst_addresses(addr, length, size, burst)
    last = max(addresses) + (1 << size) - 1
    return (min(addresses) >> 12) != (last >> 12)


@dataclass(frozen=True)
class AxiRead:
    channel: int
    addr: int
    length: int
    size: int
    burst: int
    kind: int = 0
    lane: int = 0
    plane: int = 0
    request_id: int = 0

    # ARID[26:21] is the in-flight bucket, which the channel chooses; a bench compares the
    # rest of the ID through ARID_FIXED_MASK
    def arid(self, bucket=0):
        return (bucket << 21) | (self.lane << 18) | (self.plane << 17) | (self.request_id << 1) | self.kind


ARID_FIXED_MASK = (1 << 21) - 1


@dataclass(frozen=True)
class AxiWrite:
    channel: int
    addr: int
    length: int
    size: int
    burst: int
    id: int
    beats: tuple = field(default=())

    def apply(self, memory):
        for number, (data, strobe) in enumerate(self.beats):
            base = (self.addr - self.addr % BEAT_BYTES) + number * BEAT_BYTES
            memory.write(base, BEAT_BYTES, data, strobe)


@dataclass(frozen=True)
class Response:
    channel: int
    id: int
    plane: int
    status: int
    data: int


__all__ = ["AxiRead", "AxiWrite", "Response", "burst_addresses", "crosses_4k_page",
           "ARID_FIXED_MASK", "BEAT_BYTES"]
