import pytest

from esinor_model import (ACC_CLEAR, ACC_READ, ACC_WRITE, BURST_INCR, BURST_WRAP, PLANE_DEPTH,
                          PLANE_STENCIL, RSP_CLEAR, RSP_ERROR, RSP_MEMORY, TILE_CLEAR,
                          TILE_COMPRESSED, TILE_EXPANDED, TILE_RESERVED, Channel, Memory,
                          PlaneRequest, burst_addresses, expansion_image, metadata_fill,
                          metadata_writeback)

META = 0x40_0000
DEPTH_TILE = 0x1000
STENCIL_TILE = 0x2040


def depth_access(op, quad=5, mask=0xF, pixels=(0x11111111, 0x22222222, 0x33333333, 0x44444444), slot=9):
    data = sum(value << (32 * index) for index, value in enumerate(pixels))
    return PlaneRequest(meta_line=META, tile_slot=slot, data=data, mask=mask,
                        addr=DEPTH_TILE + quad * 16, surface=3, id=0x77, op=op, plane=PLANE_DEPTH)


def stencil_access(op, quad=15, mask=0xF, pixels=(0xA1, 0xA2, 0xA3, 0xA4), slot=9):
    data = sum(value << (8 * index) for index, value in enumerate(pixels))
    return PlaneRequest(meta_line=META, tile_slot=slot, data=data, mask=mask,
                        addr=STENCIL_TILE + quad * 4, surface=3, id=0x78, op=op, plane=PLANE_STENCIL)


def channel_with_clear_values():
    channel = Channel(0)
    channel.depth_clear[3] = 0xDEADBEEF
    channel.stencil_clear[3] = 0x5A
    return channel


def memory_with_state(access, state):
    memory = Memory()
    Channel.set_tile_state(memory, access, state)
    for offset in range(256):
        memory.bytes[DEPTH_TILE + offset] = 0xC0 | offset % 16
    return memory


# Op and state table: (op, state) -> (reads, writes, burst length, state after, rsp status)
TABLE = [
    (ACC_READ, TILE_EXPANDED, 1, 0, None, TILE_EXPANDED, RSP_MEMORY),
    (ACC_READ, TILE_CLEAR, 0, 0, None, TILE_CLEAR, RSP_CLEAR),
    (ACC_READ, TILE_COMPRESSED, 1, 0, None, TILE_COMPRESSED, RSP_MEMORY),
    (ACC_READ, TILE_RESERVED, 1, 0, None, TILE_RESERVED, RSP_MEMORY),
    (ACC_WRITE, TILE_EXPANDED, 0, 1, 0, TILE_EXPANDED, None),
    (ACC_WRITE, TILE_CLEAR, 0, 1, 7, TILE_EXPANDED, None),
    (ACC_WRITE, TILE_COMPRESSED, 0, 1, 0, TILE_EXPANDED, None),
    (ACC_WRITE, TILE_RESERVED, 0, 1, 0, TILE_EXPANDED, None),
    (ACC_CLEAR, TILE_EXPANDED, 0, 0, None, TILE_CLEAR, None),
    (ACC_CLEAR, TILE_CLEAR, 0, 0, None, TILE_CLEAR, None),
    (ACC_CLEAR, TILE_COMPRESSED, 0, 0, None, TILE_CLEAR, None),
    (ACC_CLEAR, TILE_RESERVED, 0, 0, None, TILE_CLEAR, None),
]


@pytest.mark.parametrize("op, state, reads, writes, length, after, status", TABLE)
def test_op_and_state_outcome(op, state, reads, writes, length, after, status):
    access = depth_access(op)
    memory = memory_with_state(access, state)
    before, new_state, read_list, write_list, response = channel_with_clear_values().access(memory, access)
    assert before == state
    assert new_state == after
    assert Channel.tile_state(memory, access) == after
    assert len(read_list) == reads
    assert len(write_list) == writes
    if writes:
        assert write_list[0].length == length
    if status is None:
        assert response is None
    else:
        assert response.status == status
        assert response.id == 0x77


def test_stencil_clear_tile_write_is_a_two_beat_expansion():
    access = stencil_access(ACC_WRITE)
    memory = memory_with_state(access, TILE_CLEAR)
    _, after, _, writes, _ = channel_with_clear_values().access(memory, access)
    assert after == TILE_EXPANDED
    (write,) = writes
    assert (write.addr, write.length, write.size, write.burst, write.id) == (STENCIL_TILE, 1, 5, BURST_INCR, 0)


# Expansion images

def test_depth_expansion_image():
    # Quad 5 with pixels 0 and 2 covered: bytes 80..83 and 88..91 carry data,
    # every other 32-bit word of the tile is the clear value
    access = depth_access(ACC_WRITE, quad=5, mask=0b0101, pixels=(1, 2, 3, 4))
    image = expansion_image(access, 0xDEADBEEF)
    words = [(image >> (32 * index)) & 0xFFFFFFFF for index in range(64)]
    expected = [0xDEADBEEF] * 64
    expected[20] = 1
    expected[22] = 3
    assert words == expected


def test_depth_expansion_beats():
    access = depth_access(ACC_WRITE, quad=5, mask=0b0101, pixels=(1, 2, 3, 4))
    memory = memory_with_state(access, TILE_CLEAR)
    _, _, _, (write,), _ = channel_with_clear_values().access(memory, access)
    assert (write.addr, write.length, write.size, write.burst, write.id) == (DEPTH_TILE, 7, 5, BURST_INCR, 0)
    assert len(write.beats) == 8
    assert all(strobe == (1 << 32) - 1 for _, strobe in write.beats)
    # Beat 2 holds quads 4 and 5
    beat = write.beats[2][0]
    assert (beat >> 128) & 0xFFFFFFFF == 1
    assert (beat >> 160) & 0xFFFFFFFF == 0xDEADBEEF
    assert (beat >> 192) & 0xFFFFFFFF == 3
    assert beat & 0xFFFFFFFF == 0xDEADBEEF
    assert memory.read(DEPTH_TILE + 80, 16) == (0xDEADBEEF << 96) | (3 << 64) | (0xDEADBEEF << 32) | 1
    assert memory.read(DEPTH_TILE, 4) == 0xDEADBEEF


def test_stencil_expansion_image():
    access = stencil_access(ACC_WRITE, quad=15, mask=0b1000, pixels=(9, 9, 9, 0x77))
    image = expansion_image(access, 0x5A)
    assert image == (0x77 << (8 * 63)) | int("5a" * 63, 16)


# Quad writes and reads

def test_depth_quad_write_strobes_follow_the_mask():
    access = depth_access(ACC_WRITE, quad=1, mask=0b0011)
    memory = memory_with_state(access, TILE_EXPANDED)
    _, _, _, (write,), _ = Channel(0).access(memory, access)
    assert (write.addr, write.length, write.size, write.burst, write.id) == (DEPTH_TILE + 16, 0, 4, BURST_INCR, 0)
    ((data, strobe),) = write.beats
    assert strobe == 0x00FF_0000
    assert (data >> 128) & 0xFFFF_FFFF_FFFF_FFFF == 0x22222222_11111111
    assert memory.read(DEPTH_TILE + 16, 16) == 0xCFCECDCC_CBCAC9C8_22222222_11111111


def test_stencil_quad_write_strobes_sit_at_the_address_lane():
    access = stencil_access(ACC_WRITE, quad=7, mask=0b0110)
    memory = memory_with_state(access, TILE_COMPRESSED)
    _, after, _, (write,), _ = Channel(0).access(memory, access)
    assert after == TILE_EXPANDED
    assert (write.addr, write.size) == (STENCIL_TILE + 28, 2)
    ((data, strobe),) = write.beats
    assert strobe == 0b0110 << 28
    assert (data >> (8 * 29)) & 0xFFFF == 0xA3A2


def test_read_addresses_and_id_fields():
    access = depth_access(ACC_READ, quad=3)
    memory = memory_with_state(access, TILE_EXPANDED)
    _, _, (read,), _, response = Channel(2).access(memory, access)
    assert (read.channel, read.addr, read.length, read.size, read.burst) == (2, DEPTH_TILE + 48, 0, 4, BURST_INCR)
    assert read.lane == 0b100
    assert read.arid(bucket=0x3F) == (0x3F << 21) | (0b100 << 18) | (0 << 17) | (0x77 << 1) | 0
    assert response.data == memory.read(DEPTH_TILE + 48, 16)

    stencil = stencil_access(ACC_READ, quad=6)
    _, _, (read,), _, response = Channel(2).access(memory_with_state(stencil, TILE_EXPANDED), stencil)
    assert (read.addr, read.size, read.lane, read.plane) == (STENCIL_TILE + 24, 2, 0b110, 1)


def test_clear_answers_repeat_the_clear_value():
    channel = channel_with_clear_values()
    access = stencil_access(ACC_READ)
    *_, response = channel.access(memory_with_state(access, TILE_CLEAR), access)
    assert (response.status, response.data, response.plane) == (RSP_CLEAR, 0x5A5A5A5A, 1)
    access = depth_access(ACC_READ)
    *_, response = channel.access(memory_with_state(access, TILE_CLEAR), access)
    assert response.data == int("deadbeef" * 4, 16)


def test_read_error_gives_error_status():
    access = depth_access(ACC_READ)
    *_, response = Channel(0).access(memory_with_state(access, TILE_EXPANDED), access,
                                     read_error=lambda address: True)
    assert response.status == RSP_ERROR


def test_write_error_is_counted_and_saturates():
    channel = Channel(0)
    channel.write_errors = 0xFFFE
    for _ in range(3):
        access = depth_access(ACC_WRITE)
        channel.access(memory_with_state(access, TILE_EXPANDED), access, write_error=lambda address: True)
    assert channel.write_errors == 0xFFFF
    memory = memory_with_state(access, TILE_EXPANDED)
    channel.access(memory, access, write_error=lambda address: True)
    assert memory.read(DEPTH_TILE + 80, 4) == 0x11111111


# Metadata line layout and traffic

def test_tile_slot_bits_in_the_line():
    memory = Memory()
    access = depth_access(ACC_CLEAR, slot=5)
    Channel.set_tile_state(memory, access, TILE_COMPRESSED)
    assert memory.read(META, 64) == TILE_COMPRESSED << 10
    access = depth_access(ACC_CLEAR, slot=255)
    Channel.set_tile_state(memory, access, TILE_RESERVED)
    assert memory.read_byte(META + 63) == 0xC0


@pytest.mark.parametrize("slot, first", [(0, 0), (127, 0), (128, 32), (255, 32)])
def test_metadata_fill_asks_for_the_wanted_beat_first(slot, first):
    fill = metadata_fill(1, META, slot)
    assert (fill.addr, fill.length, fill.size, fill.burst, fill.kind) == (META + first, 1, 5, BURST_WRAP, 1)
    assert burst_addresses(fill.addr, fill.length, fill.size, fill.burst) == [META + first, META + 32 - first]


def test_metadata_writeback_is_an_aligned_incr_burst():
    memory = Memory()
    Channel.set_tile_state(memory, depth_access(ACC_CLEAR, slot=200), TILE_CLEAR)
    write = metadata_writeback(1, META, memory)
    assert (write.addr, write.length, write.size, write.burst, write.id) == (META, 1, 5, BURST_INCR, 1)
    assert write.beats[1][0] == 1 << (2 * (200 - 128))
