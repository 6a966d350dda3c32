"""Tile index, linear address, swizzle and metadata line of one plane access."""

from dataclasses import dataclass

from .fields import (ACC_CLEAR, ACC_READ, ACC_WRITE, OP_CLEAR, OP_READ, OP_WRITE,
                     PLANE_DEPTH, PlaneRequest, bits)

ADDRESS_MASK = (1 << 40) - 1


@dataclass
class Descriptor:
    depth_base: int = 0
    stencil_base: int = 0
    depth_meta_base: int = 0
    stencil_meta_base: int = 0
    pitch: int = 0
    tiling: int = 0
    chan_mask: int = 0
    bank_mask: int = 0

    # The registers hold only the aligned part of each base
    def __post_init__(self):
        self.depth_base &= ADDRESS_MASK & ~0xFF
        self.stencil_base &= ADDRESS_MASK & ~0x3F
        self.depth_meta_base &= ADDRESS_MASK & ~0xFF
        self.stencil_meta_base &= ADDRESS_MASK & ~0xFF
        self.pitch &= 0xFFFF
        self.tiling &= 1
        self.chan_mask &= 0xFFFF
        self.bank_mask &= 0xFFFF

    def base(self, plane):
        return self.depth_base if plane == PLANE_DEPTH else self.stencil_base

    def meta_base(self, plane):
        return self.depth_meta_base if plane == PLANE_DEPTH else self.stencil_meta_base


def quad_in_tile(quad_x, quad_y):
    return (bits(quad_y, 1, 1) << 3) | (bits(quad_x, 1, 1) << 2) | (bits(quad_y, 0, 0) << 1) | bits(quad_x, 0, 0)


def tile_index(descriptor, quad_x, quad_y):
    tile_x = (quad_x & 0xFFFF) >> 2
    tile_y = (quad_y & 0xFFFF) >> 2
    if descriptor.tiling == 0:
        index = tile_y * descriptor.pitch + tile_x
    else:
        block = (tile_y >> 2) * (descriptor.pitch >> 2) + (tile_x >> 2)
        inner = (bits(tile_y, 1, 1) << 3) | (bits(tile_x, 1, 1) << 2) | (bits(tile_y, 0, 0) << 1) | bits(tile_x, 0, 0)
        index = block * 16 + inner
    return index & 0xFFFFFFFF


def linear_address(descriptor, plane, tile, quad):
    if plane == PLANE_DEPTH:
        return (descriptor.depth_base + tile * 256 + quad * 16) & ADDRESS_MASK
    return (descriptor.stencil_base + tile * 64 + quad * 4) & ADDRESS_MASK


def _channel_term(linear, chan_mask):
    term = 0
    for k in range(8):
        term ^= bits(linear, 17 + 2 * k, 16 + 2 * k) & bits(chan_mask, 2 * k + 1, 2 * k)
    return term


def _bank_term(linear, bank_mask):
    term = 0
    for k in range(4):
        term ^= bits(linear, 20 + 4 * k, 17 + 4 * k) & bits(bank_mask, 4 * k + 3, 4 * k)
    return term


def swizzle(linear, chan_mask, bank_mask):
    physical = linear & ADDRESS_MASK
    physical ^= _channel_term(linear, chan_mask) << 8
    physical ^= _bank_term(linear, bank_mask) << 13
    return physical


# The bank term reads only L[32:17], which the swizzle leaves alone, so the bank bits
# come back first. The channel term also reads L[16], so it must use the restored bits.
def unswizzle(physical, chan_mask, bank_mask):
    linear = physical & ADDRESS_MASK
    linear ^= _bank_term(physical, bank_mask) << 13
    linear ^= _channel_term(linear, chan_mask) << 8
    return linear


def channel_of(physical):
    return bits(physical, 9, 8)


def bank_of(physical):
    return bits(physical, 16, 13)


def row_of(physical):
    return bits(physical, 39, 17)


def meta_line_address(descriptor, plane, tile, channel):
    line = descriptor.meta_base(plane) + ((tile >> 8) << 8) + (channel << 6)
    return line & ADDRESS_MASK


ACCESS_OF_OP = {OP_READ: ACC_READ, OP_WRITE: ACC_WRITE, OP_CLEAR: ACC_CLEAR}


def plane_request(descriptor, request, plane):
    """Plane access of one intake request, or None when the plane's mask is zero."""
    mask = request.depth_mask if plane == PLANE_DEPTH else request.stencil_mask
    if mask == 0 or request.op not in ACCESS_OF_OP:
        return None
    tile = tile_index(descriptor, request.quad_x, request.quad_y)
    quad = quad_in_tile(request.quad_x, request.quad_y)
    physical = swizzle(linear_address(descriptor, plane, tile, quad),
                       descriptor.chan_mask, descriptor.bank_mask)
    channel = channel_of(physical)
    if plane == PLANE_DEPTH:
        data = 0
        for pixel in range(4):
            data |= (request.depth[pixel] & 0xFFFFFFFF) << (32 * pixel)
    else:
        data = 0
        for pixel in range(4):
            data |= (request.stencil[pixel] & 0xFF) << (8 * pixel)
    return PlaneRequest(
        meta_line=meta_line_address(descriptor, plane, tile, channel),
        tile_slot=tile & 0xFF,
        data=data,
        mask=mask,
        addr=physical,
        surface=request.surface,
        id=request.id,
        op=ACCESS_OF_OP[request.op],
        plane=plane,
    )


__all__ = ["Descriptor", "quad_in_tile", "tile_index", "linear_address", "swizzle",
           "unswizzle", "channel_of", "bank_of", "row_of", "meta_line_address",
           "plane_request"]
