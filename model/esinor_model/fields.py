"""Encodings shared by the intake request, the plane access and the responses."""

import re
from dataclasses import dataclass, field
from pathlib import Path

__all__ = [
    "OP_READ", "OP_WRITE", "OP_CLEAR", "ACC_READ", "ACC_WRITE", "ACC_CLEAR",
    "PLANE_DEPTH", "PLANE_STENCIL", "TILE_EXPANDED", "TILE_CLEAR", "TILE_COMPRESSED",
    "TILE_RESERVED", "RSP_MEMORY", "RSP_CLEAR", "RSP_ERROR", "BURST_INCR", "BURST_WRAP",
    "AWID_QUAD", "AWID_META", "QUAD_REQ_W", "PLANE_REQ_W", "WINDOW_DEPTH",
    "QuadRequest", "PlaneRequest", "bits",
]

OP_READ = 0
OP_WRITE = 1
OP_CLEAR = 2

ACC_READ = 0
ACC_WRITE = 1
ACC_CLEAR = 2

PLANE_DEPTH = 0
PLANE_STENCIL = 1

TILE_EXPANDED = 0
TILE_CLEAR = 1
TILE_COMPRESSED = 2
TILE_RESERVED = 3

RSP_MEMORY = 0
RSP_CLEAR = 1
RSP_ERROR = 2

BURST_INCR = 1
BURST_WRAP = 2

AWID_QUAD = 0
AWID_META = 1

QUAD_REQ_W = 224
PLANE_REQ_W = 237


# The window depth is the RTL's sizing parameter, so it is read from the package
def _window_depth():
    package = Path(__file__).resolve().parents[2] / "rtl" / "esinor_pkg.sv"
    found = re.search(r"localparam\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)\s*;", package.read_text())
    if found is None:
        raise RuntimeError(f"WINDOW_DEPTH not found in {package}")
    return int(found.group(1))


WINDOW_DEPTH = _window_depth()


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


@dataclass(frozen=True)
class QuadRequest:
    id: int = 0
    op: int = OP_READ
    surface: int = 0
    quad_x: int = 0
    quad_y: int = 0
    depth_mask: int = 0
    stencil_mask: int = 0
    depth: tuple = field(default=(0, 0, 0, 0))
    stencil: tuple = field(default=(0, 0, 0, 0))

    def encode(self):
        value = self.id & 0xFFFF
        value |= (self.op & 0xF) << 16
        value |= (self.surface & 0xF) << 20
        value |= (self.quad_x & 0xFFFF) << 24
        value |= (self.quad_y & 0xFFFF) << 40
        value |= (self.depth_mask & 0xF) << 56
        value |= (self.stencil_mask & 0xF) << 60
        for pixel in range(4):
            value |= (self.depth[pixel] & 0xFFFFFFFF) << (64 + 32 * pixel)
            value |= (self.stencil[pixel] & 0xFF) << (192 + 8 * pixel)
        return value

    @classmethod
    def decode(cls, value):
        return cls(
            id=bits(value, 15, 0),
            op=bits(value, 19, 16),
            surface=bits(value, 23, 20),
            quad_x=bits(value, 39, 24),
            quad_y=bits(value, 55, 40),
            depth_mask=bits(value, 59, 56),
            stencil_mask=bits(value, 63, 60),
            depth=tuple(bits(value, 95 + 32 * p, 64 + 32 * p) for p in range(4)),
            stencil=tuple(bits(value, 199 + 8 * p, 192 + 8 * p) for p in range(4)),
        )


@dataclass(frozen=True)
class PlaneRequest:
    meta_line: int
    tile_slot: int
    data: int
    mask: int
    addr: int
    surface: int
    id: int
    op: int
    plane: int

    @property
    def channel(self):
        return bits(self.addr, 9, 8)

    @property
    def tile_base(self):
        return self.addr & ~(0xFF if self.plane == PLANE_DEPTH else 0x3F)

    @property
    def quad_index(self):
        if self.plane == PLANE_DEPTH:
            return bits(self.addr, 7, 4)
        return bits(self.addr, 5, 2)

    def pixel(self, index):
        if self.plane == PLANE_DEPTH:
            return bits(self.data, 32 * index + 31, 32 * index)
        return bits(self.data, 8 * index + 7, 8 * index)

    # Package order, most significant first: meta_line[39:6], tile_slot, data, mask,
    # addr, surface, id, op, plane
    def encode(self):
        value = self.plane & 1
        value |= (self.op & 0x3) << 1
        value |= (self.id & 0xFFFF) << 3
        value |= (self.surface & 0xF) << 19
        value |= (self.addr & ((1 << 40) - 1)) << 23
        value |= (self.mask & 0xF) << 63
        value |= (self.data & ((1 << 128) - 1)) << 67
        value |= (self.tile_slot & 0xFF) << 195
        value |= ((self.meta_line >> 6) & ((1 << 34) - 1)) << 203
        return value

    @classmethod
    def decode(cls, value):
        return cls(
            plane=bits(value, 0, 0),
            op=bits(value, 2, 1),
            id=bits(value, 18, 3),
            surface=bits(value, 22, 19),
            addr=bits(value, 62, 23),
            mask=bits(value, 66, 63),
            data=bits(value, 194, 67),
            tile_slot=bits(value, 202, 195),
            meta_line=bits(value, 236, 203) << 6,
        )
