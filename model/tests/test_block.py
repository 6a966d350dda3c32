from esinor_model import (OP_CLEAR, OP_READ, OP_WRITE, PLANE_DEPTH, PLANE_STENCIL, RSP_CLEAR,
                          RSP_MEMORY, Descriptor, EsinorModel, QuadRequest, RingPacket)

SURFACE = 2


def configured_model():
    model = EsinorModel()
    descriptor = Descriptor(depth_base=0x10_0000, stencil_base=0x20_0000, depth_meta_base=0x30_0000,
                            stencil_meta_base=0x30_1000, pitch=8, chan_mask=0x0003, bank_mask=0x000F)
    for packet in model.descriptor_writes(SURFACE, descriptor):
        assert model.ring(packet).response == 1
    model.ring(RingPacket(write=1, node=1, address=SURFACE, data=0x3F800000))
    for channel in range(4):
        model.ring(RingPacket(write=1, node=1 + channel, address=SURFACE, data=0x3F800000))
        model.ring(RingPacket(write=1, node=1 + channel, address=0x10 + SURFACE, data=0x80))
    return model


def quad(op, x, y, depth_mask=0xF, stencil_mask=0, depth=(0, 0, 0, 0), stencil=(0, 0, 0, 0), id=0):
    return QuadRequest(id=id, op=op, surface=SURFACE, quad_x=x, quad_y=y, depth_mask=depth_mask,
                       stencil_mask=stencil_mask, depth=depth, stencil=stencil)


# Register ring

def test_descriptor_registers_read_back():
    model = configured_model()
    replies = [model.ring(RingPacket(node=5, address=8 * SURFACE + index)).data for index in range(7)]
    assert replies == [0x10_0000, 0x20_0000, 0x30_0000, 0x30_1000, 0, 8, 0x000F_0003]


def test_descriptor_low_bits_read_as_zero():
    model = EsinorModel()
    model.ring(RingPacket(write=1, node=5, address=0, data=0xFFFFFFFF))
    model.ring(RingPacket(write=1, node=5, address=1, data=0xFFFFFFFF))
    model.ring(RingPacket(write=1, node=5, address=5, data=0xFFFFFFFF))
    assert model.ring(RingPacket(node=5, address=0)).data == 0xFFFFFF00
    assert model.ring(RingPacket(node=5, address=1)).data == 0xFFFFFFC0
    assert model.ring(RingPacket(node=5, address=5)).data == 0x1FFFF


def test_unmapped_addresses_and_unused_nodes():
    model = EsinorModel()
    assert model.ring(RingPacket(node=5, address=7, data=5)) == RingPacket(error=1, response=1, node=5, address=7)
    assert model.ring(RingPacket(node=1, address=0x21)).error == 1
    assert model.ring(RingPacket(node=0, address=1)).error == 1
    assert model.ring(RingPacket(node=6, address=3, data=9)) == RingPacket(node=6, address=3, data=9)
    answered = RingPacket(response=1, node=1, address=0, data=4)
    assert model.ring(answered) == answered


def test_packet_bit_positions():
    packet = RingPacket(error=1, response=0, write=1, node=5, address=0x200, data=0x12345678)
    assert packet.encode() == (1 << 47) | (1 << 45) | (5 << 42) | (0x200 << 32) | 0x12345678
    assert RingPacket.decode(packet.encode()) == packet


def test_credits_read_full_when_idle():
    depth = EsinorModel().window_depth
    assert 32 <= depth <= 96
    assert EsinorModel().ring(RingPacket(node=0, address=0)).data == depth * 0x01010101


def test_reserved_ops_are_counted_and_dropped():
    model = configured_model()
    assert model.submit(quad(3, 0, 0)) == []
    assert model.submit(quad(15, 0, 0, depth_mask=0)) == []
    assert model.submit(quad(OP_WRITE, 0, 0, depth_mask=0, stencil_mask=0)) == []
    assert model.ring(RingPacket(node=5, address=0x200)).data == 2
    model.ring(RingPacket(write=1, node=5, address=0x200))
    assert model.ring(RingPacket(node=5, address=0x200)).data == 0
    model.dropped = 0xFFFE
    for _ in range(3):
        model.submit(quad(7, 0, 0))
    assert model.ring(RingPacket(node=5, address=0x200)).data == 0xFFFF


# Per-pixel order in one cycle

def test_write_then_read_in_one_cycle_returns_the_write():
    model = configured_model()
    results = model.cycle(quad(OP_WRITE, 5, 6, depth=(1, 2, 3, 4)), quad(OP_READ, 5, 6, id=9))
    read = results[1]
    assert read.response.status == RSP_MEMORY
    assert read.response.data == (4 << 96) | (3 << 64) | (2 << 32) | 1


def test_two_writes_to_one_clear_tile():
    # The older write expands the tile, the younger one is a plain quad write
    model = configured_model()
    model.submit(quad(OP_CLEAR, 0, 0))
    first, second = model.cycle(quad(OP_WRITE, 0, 0, depth=(1, 1, 1, 1)), quad(OP_WRITE, 1, 0, depth=(2, 2, 2, 2)))
    assert first.writes[0].length == 7
    assert second.writes[0].length == 0
    assert model.visible_quad(SURFACE, PLANE_DEPTH, 0, 0) == int("00000001" * 4, 16)
    assert model.visible_quad(SURFACE, PLANE_DEPTH, 1, 0) == int("00000002" * 4, 16)
    assert model.visible_quad(SURFACE, PLANE_DEPTH, 2, 0) == int("3f800000" * 4, 16)


def test_read_after_expansion_sees_clear_values_from_memory():
    model = configured_model()
    model.submit(quad(OP_CLEAR, 0, 0))
    assert model.submit(quad(OP_READ, 3, 3))[0].response.status == RSP_CLEAR
    model.submit(quad(OP_WRITE, 0, 0, depth_mask=1, depth=(7, 0, 0, 0)))
    (read,) = model.submit(quad(OP_READ, 3, 3))
    assert read.response.status == RSP_MEMORY
    assert read.response.data == int("3f800000" * 4, 16)


def test_depth_and_stencil_keep_their_own_tile_state():
    model = configured_model()
    model.submit(quad(OP_CLEAR, 8, 8, depth_mask=0xF, stencil_mask=0xF))
    model.submit(quad(OP_WRITE, 8, 8, depth_mask=0xF, depth=(5, 5, 5, 5)))
    (stencil,) = model.submit(quad(OP_READ, 8, 8, depth_mask=0, stencil_mask=0xF))
    assert stencil.request.plane == PLANE_STENCIL
    assert (stencil.response.status, stencil.response.data) == (RSP_CLEAR, 0x80808080)


def test_plane_order_within_a_cycle():
    model = configured_model()
    results = model.cycle(quad(OP_READ, 0, 0, stencil_mask=1, id=1), quad(OP_READ, 4, 0, stencil_mask=1, id=2))
    assert [(result.request.id, result.request.plane) for result in results] == [
        (1, PLANE_DEPTH), (1, PLANE_STENCIL), (2, PLANE_DEPTH), (2, PLANE_STENCIL)]


def test_intake_value_decodes_like_the_request():
    model = configured_model()
    request = quad(OP_WRITE, 9, 3, stencil_mask=0x3, depth=(1, 2, 3, 4), stencil=(5, 6, 7, 8))
    left = model.submit(request.encode())
    right = configured_model().submit(request)
    assert [outcome.writes for outcome in left] == [outcome.writes for outcome in right]


def test_generated_vectors_are_up_to_date():
    import gen_vectors
    from pathlib import Path
    expected = gen_vectors.render(gen_vectors.make_records())
    assert Path(gen_vectors.DEFAULT_OUTPUT).read_text() == expected


def test_vector_records_match_the_model():
    import gen_vectors
    from esinor_model import plane_request
    for value in gen_vectors.read_records(gen_vectors.DEFAULT_OUTPUT):
        record = gen_vectors.unpack(value)
        descriptor = Descriptor(record["depth_base"], record["stencil_base"], record["depth_meta_base"],
                                record["stencil_meta_base"], record["pitch"], record["tiling"],
                                record["chan_mask"], record["bank_mask"])
        request = QuadRequest(op=OP_READ, quad_x=record["quad_x"], quad_y=record["quad_y"],
                              depth_mask=0xF, stencil_mask=0xF)
        for plane, name in ((PLANE_DEPTH, "depth"), (PLANE_STENCIL, "stencil")):
            access = plane_request(descriptor, request, plane)
            assert record[f"{name}_addr"] == access.addr
            assert record[f"{name}_channel"] == access.addr >> 8 & 3
            assert record[f"{name}_meta_line"] == access.meta_line
            assert record[f"{name}_tile_slot"] == access.tile_slot
