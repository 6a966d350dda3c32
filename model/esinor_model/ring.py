"""Register ring packets."""

from dataclasses import dataclass, replace

from .fields import bits

NODE_TOP = 0
NODE_CHANNEL0 = 1
NODE_SWIZZLER = 5


@dataclass(frozen=True)
class RingPacket:
    error: int = 0
    response: int = 0
    write: int = 0
    node: int = 0
    address: int = 0
    data: int = 0

    def encode(self):
        return ((self.error & 1) << 47 | (self.response & 1) << 46 | (self.write & 1) << 45
                | (self.node & 7) << 42 | (self.address & 0x3FF) << 32 | (self.data & 0xFFFFFFFF))

    @classmethod
    def decode(cls, value):
        return cls(error=bits(value, 47, 47), response=bits(value, 46, 46),
                   write=bits(value, 45, 45), node=bits(value, 44, 42),
                   address=bits(value, 41, 32), data=bits(value, 31, 0))

    def answered(self, data, error=0):
        return replace(self, response=1, data=data & 0xFFFFFFFF, error=error)
