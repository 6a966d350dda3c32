"""Sparse byte image of the memory behind the four AXI ports."""


class Memory:
    def __init__(self, initial=None, default=0):
        self.bytes = dict(initial or {})
        self.default = default

    def read_byte(self, address):
        return self.bytes.get(address, self.default)

    def read(self, address, length):
        value = 0
        for offset in range(length):
            value |= self.read_byte(address + offset) << (8 * offset)
        return value

    def write(self, address, length, value, strobe=None):
        for offset in range(length):
            if strobe is None or (strobe >> offset) & 1:
                self.bytes[address + offset] = (value >> (8 * offset)) & 0xFF

    def snapshot(self):
        return dict(self.bytes)

    def copy(self):
        return Memory(self.bytes, self.default)
