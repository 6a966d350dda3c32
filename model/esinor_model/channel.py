"""Tile-state outcomes and AXI accesses of one memory channel, in request order."""

from .axi import AxiRead, AxiWrite, Response, BEAT_BYTES
from .fields import (ACC_CLEAR, ACC_READ, ACC_WRITE, AWID_META, AWID_QUAD, BURST_INCR,
                     BURST_WRAP, PLANE_DEPTH, RSP_CLEAR, RSP_ERROR, RSP_MEMORY,
                     TILE_CLEAR, TILE_EXPANDED, bits)

SATURATE = 0xFFFF


def pixel_bytes(plane):
    return 4 if plane == PLANE_DEPTH else 1


def tile_bytes(plane):
    return 256 if plane == PLANE_DEPTH else 64


def quad_bytes(plane):
    return 16 if plane == PLANE_DEPTH else 4


def expansion_image(request, clear_value):
    """Whole-tile byte image of an expansion write, as one little-endian integer."""
    width = pixel_bytes(request.plane)
    image = 0
    for quad in range(16):
        for pixel in range(4):
            if quad == request.quad_index and (request.mask >> pixel) & 1:
                value = request.pixel(pixel)
            else:
                value = clear_value
            offset = quad * quad_bytes(request.plane) + pixel * width
            image |= (value & ((1 << (8 * width)) - 1)) << (8 * offset)
    return image


def split_beats(image, length_bytes):
    beats = []
    for beat in range(length_bytes // BEAT_BYTES):
        data = (image >> (8 * BEAT_BYTES * beat)) & ((1 << (8 * BEAT_BYTES)) - 1)
        beats.append((data, (1 << BEAT_BYTES) - 1))
    return tuple(beats)


def metadata_fill(channel, line, slot):
    """Fill of the 64-byte line holding tile slot `slot`: the wanted beat comes first."""
    beat = (slot // 4) // BEAT_BYTES
    return AxiRead(channel=channel, addr=line + BEAT_BYTES * beat, length=1, size=5,
                   burst=BURST_WRAP, kind=1)


def metadata_writeback(channel, line, memory):
    image = memory.read(line, 64)
    return AxiWrite(channel=channel, addr=line, length=1, size=5, burst=BURST_INCR,
                    id=AWID_META, beats=split_beats(image, 64))


class Channel:
    def __init__(self, index):
        self.index = index
        self.depth_clear = [0] * 16
        self.stencil_clear = [0] * 16
        self.write_errors = 0

    def clear_value(self, plane, surface):
        if plane == PLANE_DEPTH:
            return self.depth_clear[surface]
        return self.stencil_clear[surface]

    # Tile slot k is bits [2k+1:2k] of the 512-bit line, little endian
    @staticmethod
    def tile_state(memory, request):
        byte = memory.read_byte(request.meta_line + request.tile_slot // 4)
        return (byte >> (2 * (request.tile_slot % 4))) & 3

    @staticmethod
    def set_tile_state(memory, request, state):
        address = request.meta_line + request.tile_slot // 4
        shift = 2 * (request.tile_slot % 4)
        byte = memory.read_byte(address) & ~(3 << shift) & 0xFF
        memory.bytes[address] = byte | (state << shift)

    def quad_read(self, request):
        if request.plane == PLANE_DEPTH:
            size = 4
            lane = bits(request.addr, 4, 4) << 2
        else:
            size = 2
            lane = bits(request.addr, 4, 2)
        return AxiRead(channel=self.index, addr=request.addr, length=0, size=size,
                       burst=BURST_INCR, kind=0, lane=lane, plane=request.plane,
                       request_id=request.id)

    def quad_write(self, request):
        offset = bits(request.addr, 4, 0)
        width = pixel_bytes(request.plane)
        data = 0
        strobe = 0
        for pixel in range(4):
            if (request.mask >> pixel) & 1:
                lane = offset + pixel * width
                data |= request.pixel(pixel) << (8 * lane)
                strobe |= ((1 << width) - 1) << lane
        size = 4 if request.plane == PLANE_DEPTH else 2
        return AxiWrite(channel=self.index, addr=request.addr, length=0, size=size,
                        burst=BURST_INCR, id=AWID_QUAD, beats=((data, strobe),))

    def expansion_write(self, request):
        image = expansion_image(request, self.clear_value(request.plane, request.surface))
        length_bytes = tile_bytes(request.plane)
        return AxiWrite(channel=self.index, addr=request.tile_base,
                        length=length_bytes // BEAT_BYTES - 1, size=5, burst=BURST_INCR,
                        id=AWID_QUAD, beats=split_beats(image, length_bytes))

    def clear_answer(self, request):
        value = self.clear_value(request.plane, request.surface)
        width = pixel_bytes(request.plane)
        data = 0
        for pixel in range(4):
            data |= value << (8 * width * pixel)
        return Response(self.index, request.id, request.plane, RSP_CLEAR, data)

    def access(self, memory, request, read_error=None, write_error=None):
        """Apply one plane access; returns (state before, state after, reads, writes, rsp)."""
        state = self.tile_state(memory, request)
        reads = []
        writes = []
        response = None
        new_state = state

        if request.op == ACC_READ:
            if state == TILE_CLEAR:
                response = self.clear_answer(request)
            else:
                reads.append(self.quad_read(request))
                data = memory.read(request.addr, quad_bytes(request.plane))
                failed = read_error is not None and read_error(request.addr)
                status = RSP_ERROR if failed else RSP_MEMORY
                response = Response(self.index, request.id, request.plane, status, data)
        elif request.op == ACC_WRITE:
            if state == TILE_CLEAR:
                writes.append(self.expansion_write(request))
            else:
                writes.append(self.quad_write(request))
            new_state = TILE_EXPANDED
        elif request.op == ACC_CLEAR:
            new_state = TILE_CLEAR

        # The memory's response does not change what the channel sent, so the write is
        # applied either way and an error response is only counted
        for write in writes:
            if write_error is not None and write_error(write.addr):
                self.write_errors = min(self.write_errors + 1, SATURATE)
            write.apply(memory)
        if new_state != state:
            self.set_tile_state(memory, request, new_state)
        return state, new_state, reads, writes, response
