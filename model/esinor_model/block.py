"""Esinor-DSA as one in-order sequence of plane accesses.

Every request takes effect in intake order (lane 0 before lane 1, depth before stencil),
so the outcome of each access is the one that per-pixel order demands. The design may
reorder only where the result is the same, and a bench compares per pixel against this.
"""

from dataclasses import dataclass, field

from .address import Descriptor, plane_request
from .channel import SATURATE, Channel
from .fields import (OP_CLEAR, OP_READ, OP_WRITE, PLANE_DEPTH, PLANE_STENCIL, TILE_CLEAR, WINDOW_DEPTH,
                     QuadRequest)
from .memory import Memory
from .ring import NODE_CHANNEL0, NODE_SWIZZLER, NODE_TOP, RingPacket


@dataclass
class Outcome:
    request: object
    channel: int
    state_before: int
    state_after: int
    reads: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    response: object = None


class EsinorModel:
    def __init__(self, memory=None, read_error=None, write_error=None, window_depth=WINDOW_DEPTH):
        self.memory = memory if memory is not None else Memory()
        self.read_error = read_error
        self.write_error = write_error
        self.window_depth = window_depth
        self.descriptors = [Descriptor() for _ in range(16)]
        self.channels = [Channel(index) for index in range(4)]
        self.dropped = 0
        self.outcomes = []

    # Intake

    def submit(self, request):
        if isinstance(request, int):
            request = QuadRequest.decode(request)
        if request.op not in (OP_READ, OP_WRITE, OP_CLEAR):
            self.dropped = min(self.dropped + 1, SATURATE)
            return []
        descriptor = self.descriptors[request.surface]
        results = []
        for plane in (PLANE_DEPTH, PLANE_STENCIL):
            access = plane_request(descriptor, request, plane)
            if access is None:
                continue
            channel = self.channels[access.channel]
            before, after, reads, writes, response = channel.access(
                self.memory, access, self.read_error, self.write_error)
            results.append(Outcome(access, access.channel, before, after, reads, writes, response))
        self.outcomes.extend(results)
        return results

    def cycle(self, lane0=None, lane1=None):
        results = []
        for request in (lane0, lane1):
            if request is not None:
                results.extend(self.submit(request))
        return results

    # Pixel values as a later read would see them

    def visible_quad(self, surface, plane, quad_x, quad_y):
        probe = QuadRequest(op=OP_READ, surface=surface, quad_x=quad_x, quad_y=quad_y,
                            depth_mask=0xF, stencil_mask=0xF)
        access = plane_request(self.descriptors[surface], probe, plane)
        channel = self.channels[access.channel]
        state = channel.tile_state(self.memory, access)
        if state == TILE_CLEAR:
            return channel.clear_answer(access).data
        return self.memory.read(access.addr, 16 if plane == PLANE_DEPTH else 4)

    # Register ring

    def ring(self, packet):
        if isinstance(packet, int):
            packet = RingPacket.decode(packet)
        if packet.response:
            return packet
        if packet.node == NODE_TOP:
            return self._top_register(packet)
        if NODE_CHANNEL0 <= packet.node < NODE_CHANNEL0 + 4:
            return self._channel_register(self.channels[packet.node - NODE_CHANNEL0], packet)
        if packet.node == NODE_SWIZZLER:
            return self._swizzler_register(packet)
        return packet

    def _top_register(self, packet):
        if packet.address != 0:
            return packet.answered(0, error=1)
        if packet.write:
            return packet.answered(packet.data)
        credits = 0
        for index in range(4):
            credits |= (self.window_depth & 0xFF) << (8 * index)
        return packet.answered(credits)

    def _channel_register(self, channel, packet):
        address = packet.address
        data = packet.data
        if address < 0x10:
            if packet.write:
                channel.depth_clear[address] = data
            return packet.answered(data if packet.write else channel.depth_clear[address])
        if address < 0x20:
            if packet.write:
                channel.stencil_clear[address - 0x10] = data & 0xFF
            return packet.answered(data if packet.write else channel.stencil_clear[address - 0x10])
        if address == 0x20:
            # A flush leaves the in-order memory image as it is, and busy reads 0 once idle
            return packet.answered(data if packet.write else 0)
        if address == 0x22:
            if packet.write:
                channel.write_errors = 0
                return packet.answered(data)
            return packet.answered(channel.write_errors)
        if address == 0x23:
            return packet.answered(data if packet.write else 0)
        return packet.answered(0, error=1)

    def _swizzler_register(self, packet):
        address = packet.address
        data = packet.data
        if address == 0x200:
            if packet.write:
                self.dropped = 0
                return packet.answered(data)
            return packet.answered(self.dropped)
        if address >= 128 or address % 8 == 7:
            return packet.answered(0, error=1)
        descriptor = self.descriptors[address // 8]
        field_index = address % 8
        if packet.write:
            self._write_descriptor(descriptor, field_index, data)
            return packet.answered(data)
        return packet.answered(self._read_descriptor(descriptor, field_index))

    @staticmethod
    def _write_descriptor(descriptor, field_index, data):
        high = 0xFF << 32
        if field_index == 0:
            descriptor.depth_base = (descriptor.depth_base & high) | (data & 0xFFFFFF00)
        elif field_index == 1:
            descriptor.stencil_base = (descriptor.stencil_base & high) | (data & 0xFFFFFFC0)
        elif field_index == 2:
            descriptor.depth_meta_base = (descriptor.depth_meta_base & high) | (data & 0xFFFFFF00)
        elif field_index == 3:
            descriptor.stencil_meta_base = (descriptor.stencil_meta_base & high) | (data & 0xFFFFFF00)
        elif field_index == 4:
            descriptor.depth_base = (descriptor.depth_base & 0xFFFFFFFF) | ((data & 0xFF) << 32)
            descriptor.stencil_base = (descriptor.stencil_base & 0xFFFFFFFF) | (((data >> 8) & 0xFF) << 32)
            descriptor.depth_meta_base = (descriptor.depth_meta_base & 0xFFFFFFFF) | (((data >> 16) & 0xFF) << 32)
            descriptor.stencil_meta_base = (descriptor.stencil_meta_base & 0xFFFFFFFF) | (((data >> 24) & 0xFF) << 32)
        elif field_index == 5:
            descriptor.pitch = data & 0xFFFF
            descriptor.tiling = (data >> 16) & 1
        elif field_index == 6:
            descriptor.chan_mask = data & 0xFFFF
            descriptor.bank_mask = (data >> 16) & 0xFFFF

    @staticmethod
    def _read_descriptor(descriptor, field_index):
        if field_index == 0:
            return descriptor.depth_base & 0xFFFFFF00
        if field_index == 1:
            return descriptor.stencil_base & 0xFFFFFFC0
        if field_index == 2:
            return descriptor.depth_meta_base & 0xFFFFFF00
        if field_index == 3:
            return descriptor.stencil_meta_base & 0xFFFFFF00
        if field_index == 4:
            return ((descriptor.depth_base >> 32) & 0xFF | ((descriptor.stencil_base >> 32) & 0xFF) << 8
                    | ((descriptor.depth_meta_base >> 32) & 0xFF) << 16
                    | ((descriptor.stencil_meta_base >> 32) & 0xFF) << 24)
        if field_index == 5:
            return descriptor.pitch | descriptor.tiling << 16
        return descriptor.chan_mask | descriptor.bank_mask << 16

    def descriptor_writes(self, surface, descriptor):
        """Ring packets that load `descriptor` into entry `surface` of the table."""
        values = [
            descriptor.depth_base & 0xFFFFFF00,
            descriptor.stencil_base & 0xFFFFFFC0,
            descriptor.depth_meta_base & 0xFFFFFF00,
            descriptor.stencil_meta_base & 0xFFFFFF00,
            self._read_descriptor(descriptor, 4),
            descriptor.pitch | descriptor.tiling << 16,
            descriptor.chan_mask | descriptor.bank_mask << 16,
        ]
        return [RingPacket(write=1, node=NODE_SWIZZLER, address=8 * surface + index, data=value)
                for index, value in enumerate(values)]
