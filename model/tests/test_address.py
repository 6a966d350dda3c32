import random

import pytest

from esinor_model import (OP_READ, OP_WRITE, PLANE_DEPTH, PLANE_STENCIL, Descriptor, EsinorModel,
                          PlaneRequest, QuadRequest, bank_of, channel_of, crosses_4k_page,
                          linear_address, meta_line_address, plane_request, quad_in_tile, row_of,
                          swizzle, tile_index, unswizzle)
from esinor_model.fields import PLANE_REQ_W, QUAD_REQ_W


# Request formats

def test_quad_request_bit_positions():
    request = QuadRequest(id=0x1234, op=1, surface=0xA, quad_x=0x0BCD, quad_y=0x0EF1,
                          depth_mask=0x5, stencil_mask=0xC,
                          depth=(0x11111111, 0x22222222, 0x33333333, 0x44444444),
                          stencil=(0x55, 0x66, 0x77, 0x88))
    value = request.encode()
    assert value < (1 << QUAD_REQ_W)
    assert value & 0xFFFF == 0x1234
    assert (value >> 16) & 0xF == 1
    assert (value >> 20) & 0xF == 0xA
    assert (value >> 24) & 0xFFFF == 0x0BCD
    assert (value >> 40) & 0xFFFF == 0x0EF1
    assert (value >> 56) & 0xF == 0x5
    assert (value >> 60) & 0xF == 0xC
    assert (value >> 64) & 0xFFFFFFFF == 0x11111111
    assert (value >> 160) & 0xFFFFFFFF == 0x44444444
    assert (value >> 192) & 0xFF == 0x55
    assert (value >> 216) & 0xFF == 0x88
    assert QuadRequest.decode(value) == request


def test_plane_request_round_trip_and_width():
    access = PlaneRequest(meta_line=0xFF_FFFF_FFC0, tile_slot=0xAB, data=(1 << 128) - 1, mask=0x9,
                          addr=0xFF_FFFF_FFF0, surface=0xF, id=0xBEEF, op=2, plane=1)
    value = access.encode()
    assert value >> (PLANE_REQ_W - 1) == 1
    assert value < (1 << PLANE_REQ_W)
    assert value & 1 == 1
    assert (value >> 23) & ((1 << 40) - 1) == 0xFF_FFFF_FFF0
    assert PlaneRequest.decode(value) == access


# Tile index and quad in tile

@pytest.mark.parametrize("quad_x, quad_y, expected", [
    (0, 0, 0), (1, 0, 1), (0, 1, 2), (1, 1, 3), (2, 0, 4), (0, 2, 8), (3, 3, 15), (6, 5, 6),
])
def test_quad_in_tile_is_morton(quad_x, quad_y, expected):
    assert quad_in_tile(quad_x, quad_y) == expected


def test_tile_index_row_major():
    descriptor = Descriptor(pitch=10, tiling=0)
    # quad (13, 9) lies in tile (3, 2)
    assert tile_index(descriptor, 13, 9) == 2 * 10 + 3


def test_tile_index_blocked():
    descriptor = Descriptor(pitch=16, tiling=1)
    # tile (5, 6): block (1, 1) of a 4-block row is block 5, and inside it
    # {ty[1], tx[1], ty[0], tx[0]} = {1, 0, 0, 1} = 9
    assert tile_index(descriptor, 5 * 4, 6 * 4) == 5 * 16 + 9


def test_tile_index_blocked_pitch_not_multiple_of_four():
    # pitch >> 2 drops the last partial block column
    descriptor = Descriptor(pitch=7, tiling=1)
    assert tile_index(descriptor, 0, 4 * 4) == 1 * 1 * 16 + 0


def test_linear_addresses():
    descriptor = Descriptor(depth_base=0x12_3400, stencil_base=0x8_0040, pitch=10)
    assert linear_address(descriptor, PLANE_DEPTH, 23, 5) == 0x12_3400 + 23 * 256 + 5 * 16
    assert linear_address(descriptor, PLANE_STENCIL, 23, 5) == 0x8_0040 + 23 * 64 + 5 * 4


def test_linear_address_wraps_at_40_bits():
    descriptor = Descriptor(depth_base=0xFF_FFFF_FF00)
    assert linear_address(descriptor, PLANE_DEPTH, 2, 1) == 0x110


# Swizzle

def test_swizzle_hand_example():
    # L[17:16] = 3: the channel term is 3 & 1 = 1, the bank term is L[20:17] = 1
    # and L[16:13] = 8, so P[16:13] = 9
    assert swizzle(0x3_0000, chan_mask=0x0001, bank_mask=0x000F) == 0x3_2100


def test_swizzle_uses_every_mask_pair():
    for k in range(8):
        linear = 1 << (16 + 2 * k)
        assert channel_of(swizzle(linear, 0x3 << (2 * k), 0)) == 1
        assert channel_of(swizzle(linear, 0xFFFF & ~(0x3 << (2 * k)), 0)) == 0
    for k in range(4):
        linear = 1 << (17 + 4 * k)
        assert bank_of(swizzle(linear, 0, 0xF << (4 * k))) == 1 ^ (linear >> 13 & 0xF)


def test_swizzle_keeps_other_bits():
    generator = random.Random(1)
    keep = ((1 << 40) - 1) & ~(0x3 << 8) & ~(0xF << 13)
    for _ in range(2000):
        linear = generator.randrange(1 << 40)
        physical = swizzle(linear, generator.randrange(1 << 16), generator.randrange(1 << 16))
        assert physical & keep == linear & keep
        assert row_of(physical) == linear >> 17


def test_swizzle_round_trip():
    generator = random.Random(2)
    for _ in range(5000):
        linear = generator.randrange(1 << 40)
        chan_mask = generator.randrange(1 << 16)
        bank_mask = generator.randrange(1 << 16)
        assert unswizzle(swizzle(linear, chan_mask, bank_mask), chan_mask, bank_mask) == linear


@pytest.mark.parametrize("chan_mask, bank_mask", [(0xFFFF, 0xFFFF), (0x5A5A, 0x1234), (0x0003, 0x000F)])
def test_swizzle_is_a_bijection_on_the_swizzled_bits(chan_mask, bank_mask):
    # L[32:17] passes through unchanged, so the map is a bijection when, for each value
    # of L[32:17], the 64 values of L[16:13] and L[9:8] land on 64 different addresses
    generator = random.Random(6)
    highs = list(range(256)) + [generator.randrange(1 << 16) for _ in range(500)] + [0xFFFF]
    for high in highs:
        images = set()
        for bank in range(16):
            for channel in range(4):
                linear = (high << 17) | (bank << 13) | (channel << 8)
                physical = swizzle(linear, chan_mask, bank_mask)
                assert physical >> 17 == high
                images.add(physical)
        assert len(images) == 64


# Tiles, pages and metadata lines

def random_descriptor(generator):
    return Descriptor(depth_base=generator.randrange(1 << 40), stencil_base=generator.randrange(1 << 40),
                      depth_meta_base=generator.randrange(1 << 40),
                      stencil_meta_base=generator.randrange(1 << 40),
                      pitch=generator.randrange(1 << 16), tiling=generator.randrange(2),
                      chan_mask=generator.randrange(1 << 16), bank_mask=generator.randrange(1 << 16))


def test_tile_lies_in_one_channel():
    generator = random.Random(3)
    for _ in range(300):
        descriptor = random_descriptor(generator)
        tile_x = generator.randrange(1 << 14)
        tile_y = generator.randrange(1 << 14)
        for plane, size in ((PLANE_DEPTH, 256), (PLANE_STENCIL, 64)):
            addresses = []
            for quad in range(16):
                quad_x = tile_x * 4 + (quad & 1) + ((quad >> 1) & 2)
                quad_y = tile_y * 4 + ((quad >> 1) & 1) + ((quad >> 2) & 2)
                request = QuadRequest(op=OP_READ, quad_x=quad_x, quad_y=quad_y,
                                      depth_mask=0xF, stencil_mask=0xF)
                access = plane_request(descriptor, request, plane)
                assert access.quad_index == quad
                addresses.append(access.addr)
            assert len({channel_of(address) for address in addresses}) == 1
            base = addresses[0] & ~(size - 1)
            assert sorted(addresses) == [base + quad * size // 16 for quad in range(16)]


def test_no_access_crosses_a_4k_page():
    generator = random.Random(4)
    model = EsinorModel()
    for surface in range(16):
        model.descriptors[surface] = random_descriptor(generator)
    memory = model.memory
    for _ in range(400):
        surface = generator.randrange(16)
        request = QuadRequest(id=generator.randrange(1 << 16), op=generator.choice([0, 1, 2]),
                              surface=surface, quad_x=generator.randrange(1 << 16),
                              quad_y=generator.randrange(1 << 16), depth_mask=generator.randrange(16),
                              stencil_mask=generator.randrange(16))
        # Half of the tiles start clear, so expansions take part
        for plane in (PLANE_DEPTH, PLANE_STENCIL):
            access = plane_request(model.descriptors[surface], request, plane)
            if access is not None and generator.random() < 0.5:
                model.channels[access.channel].set_tile_state(memory, access, 1)
        for outcome in model.submit(request):
            for burst in outcome.reads + outcome.writes:
                assert not crosses_4k_page(burst.addr, burst.length, burst.size, burst.burst)


def test_page_check_sees_a_crossing():
    assert crosses_4k_page(0xFE0, 1, 5, 1)
    assert not crosses_4k_page(0xFC0, 1, 5, 1)
    assert not crosses_4k_page(0xFE0, 1, 5, 2)


def test_metadata_line_hand_example():
    descriptor = Descriptor(depth_meta_base=0x80_0000_0000, stencil_meta_base=0x40_0000_1000)
    assert meta_line_address(descriptor, PLANE_DEPTH, 0x1234, 2) == 0x80_0000_1280
    assert meta_line_address(descriptor, PLANE_STENCIL, 0x1234, 3) == 0x40_0000_22C0


def test_metadata_line_carries_the_channel():
    generator = random.Random(5)
    for _ in range(500):
        descriptor = random_descriptor(generator)
        request = QuadRequest(op=OP_WRITE, quad_x=generator.randrange(1 << 16),
                              quad_y=generator.randrange(1 << 16), depth_mask=1, stencil_mask=1)
        for plane in (PLANE_DEPTH, PLANE_STENCIL):
            access = plane_request(descriptor, request, plane)
            tile = tile_index(descriptor, request.quad_x, request.quad_y)
            assert access.meta_line & 0x3F == 0
            assert (access.meta_line >> 6) & 3 == access.channel
            assert access.tile_slot == tile & 0xFF


def test_plane_with_zero_mask_is_not_accessed():
    request = QuadRequest(op=OP_WRITE, depth_mask=0, stencil_mask=3)
    assert plane_request(Descriptor(), request, PLANE_DEPTH) is None
    assert plane_request(Descriptor(), request, PLANE_STENCIL) is not None
