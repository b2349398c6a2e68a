"""Ring packets and their placement on ring_in lines."""

from mceq_model import OP_READ, OP_WRITE

def carrier_address(carrier, register):
    return ((carrier + 1) << 12) | register


def packet(op, node, address, data=0, status=0):
    return [((op & 0xF) << 4) | (node & 0xF), (address >> 8) & 0xFF, address & 0xFF,
            (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF, status & 0xFF]


def read(node, address):
    return packet(OP_READ, node, address)


def write(node, address, data):
    return packet(OP_WRITE, node, address, data)


class RingInput:
    """ring_in lines: (ring_rst_n, valid, sop, data) per ring cycle."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.lines = [[1, 0, 0, 0] for _ in range(cycles)]
        self.placed = []

    def reset(self, start, length):
        for m in range(start, min(start + length, self.cycles)):
            self.lines[m][0] = 0

    def busy(self, m):
        return self.lines[m][1] == 1

    def put(self, start, data, gap_after=None, sop=True):
        """Place bytes from ring cycle start, with one idle cycle after byte gap_after."""
        m = start
        for position, byte in enumerate(data):
            assert m < self.cycles, 'ring stream too short'
            assert not self.busy(m), 'ring byte placed twice at cycle %d' % m
            self.lines[m][1] = 1
            self.lines[m][2] = 1 if position == 0 and sop else 0
            self.lines[m][3] = byte & 0xFF
            m += 1
            if gap_after == position:
                m += 1
        self.placed.append((start, list(data)))
        return m

    def rows(self):
        return [tuple(line) for line in self.lines]
