"""Bit-exact, cycle-accurate reference model of mceq_top and its four partitions.

We step the core clock one cycle at a time and handle each ring edge at the
start of the core cycle in which it falls, with the clock phases of the
testbench. Every register that shows at the ports is kept, while datapath
blocks travel the partition as records that collect their stage results. The
choices where the specification leaves a cycle open are listed in the model's
documentation.
"""

OFF, RESET, RUN, DRAIN = 0, 1, 2, 3
RESET_CYCLES = 32
DRAIN_CYCLES = 24
LATENCY = 13

ID_VALUE = 0x4D434551

# REVISION reads the base revision in bits 15:8 and the metal revision in 7:0.
# A change made in metal alone steps METAL_REVISION here and in the RTL.
BASE_REVISION = 2
METAL_REVISION = 0
REVISION_VALUE = (BASE_REVISION << 8) | METAL_REVISION

STATUS_OK = 1
STATUS_ERROR = 2
STATUS_TIMEOUT = 3

# Speed grade 2 is a base layer of its own, so its REVISION reads base
# revision 3 with a metal revision of its own (rtl/sg2/mceq_top_regs.sv).
SG2_BASE_REVISION = 3
SG2_METAL_REVISION = 0
GRADE_REVISIONS = {
    '': REVISION_VALUE,
    'sg2': (SG2_BASE_REVISION << 8) | SG2_METAL_REVISION,
}

# Outline W, the 1.0 GHz block re-implemented for a slot at most 240 um tall,
# is a base layer of its own with exact butterfly products: base revision 4,
# metal revision 0 (rtl/w/mceq_top_regs.sv).
W_BASE_REVISION = 4
W_METAL_REVISION = 0
GRADE_REVISIONS['w'] = (W_BASE_REVISION << 8) | W_METAL_REVISION

OP_READ = 1
OP_WRITE = 2

GUARD_BITS = 12
ROWS = 256

# edge counts of the reset structure
CORE_ASSERT_EDGE = 4
CORE_RELEASE_EDGE = 21
RING_ASSERT_EDGE = 4
RING_RELEASE_EDGE = 5
MASK_RELEASE_EDGE = 2
CROSS_SYNC_EDGES = 2


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def slice_index(value, threshold):
    return (value >= -threshold) + (value >= 0) + (value >= threshold)


def decision_value(index):
    return 2 * index - 3


def first_ring_edge_after(core_time):
    """First ring edge after core edge time ``core_time`` (or after core_time + 0.2)."""
    return (core_time + 9) // 10


def lanes_of(word):
    out = []
    for lane in range(4):
        bits = (word >> (16 * lane)) & 0xFFFF
        out.append((sext(bits, 8), sext(bits >> 8, 8)))
    return out


def nibble_values(word16):
    """Decision word to a list of four (vI, vQ) pairs in lane order."""
    out = []
    for lane in range(4):
        nibble = (word16 >> (4 * lane)) & 0xF
        out.append((decision_value(nibble & 3), decision_value(nibble >> 2)))
    return out


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


class Block:
    """One block (one core cycle of one carrier) as it travels the partition."""

    __slots__ = ('t', 'valid', 'word', 'y', 'dec', 'lo_valid', 'lo_dec',
                 'hi_valid', 'hi_dec', 'u', 'partial0', 'partial1', 'b1_early',
                 'final', 'z', 'error', 'soft')

    def __init__(self, t=-1, valid=False, word=0):
        self.t = t
        self.valid = valid
        self.word = word
        self.y = None
        self.dec = 0
        self.lo_valid = False
        self.lo_dec = 0
        self.hi_valid = False
        self.hi_dec = 0
        self.u = None
        self.partial0 = None
        self.partial1 = None
        self.b1_early = None
        self.final = 0
        self.z = None
        self.error = 0
        self.soft = 0


class DecisionRow:
    __slots__ = ('own_valid', 'lo_valid', 'hi_valid', 'own', 'lo', 'hi', 'error')

    def __init__(self, block):
        self.own_valid = block.valid
        self.lo_valid = block.lo_valid
        self.hi_valid = block.hi_valid
        self.own = nibble_values(block.final)
        self.lo = nibble_values(block.lo_dec)
        self.hi = nibble_values(block.hi_dec)
        self.error = []
        for lane in range(4):
            pair = (block.error >> (2 * lane)) & 3
            self.error.append((-1 if pair & 1 else 1, -1 if pair & 2 else 1))


class Carrier:
    """The partition mceq_carrier: datapath, LMS engine and register block."""

    def __init__(self, index, cancel_taps, log):
        self.index = index
        self.K = cancel_taps
        self.tap_count = 12 + 8 * cancel_taps
        self.offsets = [k - (cancel_taps - 1) // 2 for k in range(cancel_taps)]
        self.log = log
        self.reset()

    # reset state
    def reset(self):
        self.stages = {k: Block() for k in range(2, 13)}
        self.re = [0] * self.tap_count
        self.im = [0] * self.tap_count
        self.re[0] = 1024 << GUARD_BITS
        self.re[3] = 1024 << GUARD_BITS
        self.adapt_en = 0
        self.step = 0
        self.phase = 'idle'
        self.capture_start = None
        self.adapt_start = None
        self.pointer = 0
        self.passes = 0
        self.samples = [[(0, 0)] * 4 for _ in range(ROWS)]
        self.rows = [None] * ROWS
        self.updates = []

    # tap helpers
    def live_bits(self, index):
        return 12 if index < 4 else 10

    def live(self, index):
        return (self.re[index] >> GUARD_BITS, self.im[index] >> GUARD_BITS)

    def h_index(self, p, q):
        return 2 * p + q

    def c_index(self, p, side, q, k):
        return 4 + ((p * 2 + side) * 2 + q) * self.K + k

    def b_index(self, p, k):
        return 4 + 8 * self.K + 4 * p + (k - 1)

    # outputs of the current cycle
    def dec_out(self):
        block = self.stages[5]
        return block.valid, block.dec

    def soft_out(self):
        block = self.stages[12]
        return block.valid, block.soft

    # register block
    def status_word(self):
        code = {'idle': 0, 'wait': 1, 'capture': 1, 'adapt': 2}[self.phase]
        return code | ((self.passes & 0xFFFF) << 16)

    def read_register(self, address):
        if address == 0x00:
            return self.adapt_en
        if address == 0x01:
            return self.step
        if address == 0x02:
            return self.status_word()
        if address == 0x03:
            return self.K | (self.tap_count << 8)
        if 0x40 <= address < 0x40 + self.tap_count:
            re_part, im_part = self.live(address - 0x40)
            return ((im_part & 0xFFFF) << 16) | (re_part & 0xFFFF)
        return 0

    # datapath stages
    def butterfly(self, block):
        lanes = lanes_of(block.word)
        taps = [self.live(i) for i in range(4)]
        y = []
        dec = 0
        for p in range(2):
            for s in range(2):
                acc_re = 0
                acc_im = 0
                for q in range(2):
                    h = taps[self.h_index(p, q)]
                    x = lanes[2 * q + s]
                    acc_re += h[0] * x[0] - h[1] * x[1]
                    acc_im += h[0] * x[1] + h[1] * x[0]
                value = (acc_re >> 8, acc_im >> 8)
                y.append(value)
                nibble = slice_index(value[0], 256) | (slice_index(value[1], 256) << 2)
                dec |= nibble << (4 * (2 * p + s))
        block.y = y
        block.dec = dec

    def canceller(self, blocks):
        """blocks: look-ahead registers for offsets -1, 0, +1 (stages 8, 7, 6)."""
        own = blocks[1]
        decoded = {}
        for rel, neighbour in zip((-1, 0, 1), blocks):
            decoded[rel] = ((neighbour.lo_valid, nibble_values(neighbour.lo_dec)),
                            (neighbour.hi_valid, nibble_values(neighbour.hi_dec)))
        u = []
        for p in range(2):
            for s in range(2):
                sum_re = 0
                sum_im = 0
                for side in range(2):
                    for q in range(2):
                        for k, offset in enumerate(self.offsets):
                            position = s + offset
                            rel = position >> 1
                            valid, values = decoded[rel][side]
                            if not valid:
                                continue
                            d = values[2 * q + (position & 1)]
                            c = self.live(self.c_index(p, side, q, k))
                            term = cmul(c, d)
                            sum_re += term[0]
                            sum_im += term[1]
                y = own.y[2 * p + s]
                u.append((y[0] - sum_re, y[1] - sum_im))
        own.u = u

    def feedback_early(self, block, loop):
        """Stage 10 with the loop register holding block n-2."""
        previous = nibble_values(loop.final) if loop.valid else None
        partial0 = []
        partial1 = []
        early = []
        for p in range(2):
            u0 = block.u[2 * p]
            u1 = block.u[2 * p + 1]
            b1 = self.live(self.b_index(p, 1))
            b3 = self.live(self.b_index(p, 3))
            b4 = self.live(self.b_index(p, 4))
            a0 = list(u0)
            a1 = list(u1)
            if previous is not None:
                f_m3 = previous[2 * p + 1]
                f_m4 = previous[2 * p]
                for term in (cmul(b3, f_m3), cmul(b4, f_m4)):
                    a0[0] -= term[0]
                    a0[1] -= term[1]
                term = cmul(b4, f_m3)
                a1[0] -= term[0]
                a1[1] -= term[1]
            partial0.append(a0)
            partial1.append(a1)
            early.append(b1)
        block.partial0 = partial0
        block.partial1 = partial1
        block.b1_early = early

    def feedback_final(self, block, loop):
        """Stage 11 with the loop register holding block n-1."""
        previous = nibble_values(loop.final) if loop.valid else None
        final = 0
        error = 0
        soft = 0
        z_all = [None] * 4
        for p in range(2):
            b1 = self.live(self.b_index(p, 1))
            b2 = self.live(self.b_index(p, 2))
            b3 = self.live(self.b_index(p, 3))
            z0 = list(block.partial0[p])
            z1 = list(block.partial1[p])
            if previous is not None:
                f_m1 = previous[2 * p + 1]
                f_m2 = previous[2 * p]
                for term in (cmul(b1, f_m1), cmul(b2, f_m2)):
                    z0[0] -= term[0]
                    z0[1] -= term[1]
                for term in (cmul(b2, f_m1), cmul(b3, f_m2)):
                    z1[0] -= term[0]
                    z1[1] -= term[1]
            index0 = (slice_index(z0[0], 256), slice_index(z0[1], 256))
            w = (decision_value(index0[0]), decision_value(index0[1]))
            term = cmul(block.b1_early[p], w)
            z1[0] -= term[0]
            z1[1] -= term[1]
            index1 = (slice_index(z1[0], 256), slice_index(z1[1], 256))
            for s, z, index in ((0, z0, index0), (1, z1, index1)):
                lane = 2 * p + s
                z_all[lane] = (z[0], z[1])
                final |= (index[0] | (index[1] << 2)) << (4 * lane)
                sign_i = 1 if z[0] - 128 * decision_value(index[0]) < 0 else 0
                sign_q = 1 if z[1] - 128 * decision_value(index[1]) < 0 else 0
                error |= (sign_i | (sign_q << 1)) << (2 * lane)
                soft_i = saturate(z[0] >> 2, 8) & 0xFF
                soft_q = saturate(z[1] >> 2, 8) & 0xFF
                soft |= ((soft_q << 8) | soft_i) << (16 * lane)
        block.final = final
        block.error = error
        block.soft = soft
        block.z = z_all

    # LMS gradient
    def gradient(self, tap, j):
        row = self.rows[j]
        if row is None or not row.own_valid:
            return 0, 0
        g_re = 0
        g_im = 0
        if tap < 4:
            p, q = divmod(tap, 2)
            for s in range(2):
                r = self.samples[j][2 * q + s]
                e = row.error[2 * p + s]
                g_re -= r[0] * e[0] + r[1] * e[1]
                g_im -= r[0] * e[1] - r[1] * e[0]
            return g_re, g_im
        if tap < 4 + 8 * self.K:
            rel = tap - 4
            k = rel % self.K
            rest = rel // self.K
            q = rest % 2
            side = (rest // 2) % 2
            p = rest // 4
            for s in range(2):
                symbol = 2 * j + s + self.offsets[k]
                jj = symbol >> 1
                if not 0 <= jj < ROWS:
                    continue
                source = self.rows[jj]
                if source is None:
                    continue
                valid = source.hi_valid if side else source.lo_valid
                if not valid:
                    continue
                r = (source.hi if side else source.lo)[2 * q + (symbol & 1)]
                e = row.error[2 * p + s]
                g_re += r[0] * e[0] + r[1] * e[1]
                g_im += r[0] * e[1] - r[1] * e[0]
            return g_re, g_im
        rel = tap - 4 - 8 * self.K
        p, k = divmod(rel, 4)
        k += 1
        for s in range(2):
            symbol = 2 * j + s - k
            jj = symbol >> 1
            if not 0 <= jj < ROWS:
                continue
            source = self.rows[jj]
            if source is None or not source.own_valid:
                continue
            r = source.own[2 * p + (symbol & 1)]
            e = row.error[2 * p + s]
            g_re += r[0] * e[0] + r[1] * e[1]
            g_im += r[0] * e[1] - r[1] * e[0]
        return g_re, g_im

    def step_of(self, tap):
        if tap < 4:
            return self.step & 0xF
        if tap < 4 + 8 * self.K:
            return (self.step >> 4) & 0xF
        return (self.step >> 8) & 0xF

    # one cycle
    def cycle(self, T, station_valid, station_word, lo_in, hi_in, cfg):
        """Advance the running partition through cycle T.

        cfg is None or (write, address, data) performed in this cycle; the
        return value is the read data of that access.
        """
        stages = self.stages

        if stages[2].valid:
            self.butterfly(stages[2])
        if stages[7].valid:
            self.canceller((stages[8], stages[7], stages[6]))
        if stages[9].valid:
            self.feedback_early(stages[9], stages[11])
        if stages[10].valid:
            self.feedback_final(stages[10], stages[11])

        # LMS engine
        update = None
        next_phase = self.phase
        if self.phase == 'wait' and stages[2].valid:
            self.phase = 'capture'
            self.capture_start = T
            next_phase = 'capture'
        if self.phase == 'capture':
            j = T - self.capture_start
            if 0 <= j < ROWS and stages[2].valid:
                self.samples[j] = lanes_of(stages[2].word)
            jd = j - 10
            if 0 <= jd < ROWS:
                self.rows[jd] = DecisionRow(stages[12])
            if jd == ROWS - 1:
                self.adapt_start = T + 1
                next_phase = 'adapt'
        elif self.phase == 'adapt':
            u = T - self.adapt_start - 3
            if 0 <= u < ROWS:
                tap = self.pointer
                update = (tap, self.gradient(tap, u), self.step_of(tap), u)
            if T == self.adapt_start + 258:
                next_phase = 'wait'

        # configuration access
        read_data = None
        write_tap = None
        new_ctrl = None
        new_step = None
        if cfg is not None:
            write, address, data = cfg
            if write:
                if address == 0x00:
                    new_ctrl = data & 1
                elif address == 0x01:
                    new_step = data & 0xFFF
                elif 0x40 <= address < 0x40 + self.tap_count:
                    write_tap = address - 0x40
                    bits = self.live_bits(write_tap)
                    re_live = sext(data & 0xFFFF, bits)
                    im_live = sext((data >> 16) & 0xFFFF, bits)
                    write_value = (re_live << GUARD_BITS, im_live << GUARD_BITS)
            else:
                read_data = self.read_register(address)

        # end of cycle: LMS update, then the configuration write wins
        if update is not None:
            tap, (g_re, g_im), shift, u = update
            width = 24 if tap < 4 else 22
            self.updates.append((T, tap, g_re << shift, g_im << shift))
            if write_tap == tap:
                self.log('collision', T, carrier=self.index, tap=tap, case='same cycle', update=u)
            else:
                self.re[tap] = saturate(self.re[tap] + (g_re << shift), width)
                self.im[tap] = saturate(self.im[tap] + (g_im << shift), width)
                if self.last_write == (tap, T - 1):
                    self.log('collision', T, carrier=self.index, tap=tap, case='write one cycle earlier', update=u)
            self.pointer = (self.pointer + 1) % self.tap_count
        if self.phase == 'adapt' and T == self.adapt_start + 258:
            self.passes = (self.passes + 1) & 0xFFFF
        if write_tap is not None:
            self.re[write_tap], self.im[write_tap] = write_value
            self.last_write = (write_tap, T)
        if new_step is not None:
            self.step = new_step

        self.phase = next_phase
        if new_ctrl is not None:
            if new_ctrl and not self.adapt_en:
                self.phase = 'wait'
            elif not new_ctrl and self.adapt_en:
                self.phase = 'idle'
            self.adapt_en = new_ctrl

        # pipeline shift
        for k in range(12, 2, -1):
            stages[k] = stages[k - 1]
        moving = stages[6]
        moving.lo_valid, moving.lo_dec = lo_in
        moving.hi_valid, moving.hi_dec = hi_in
        stages[2] = Block(T - 1, station_valid, station_word)
        return read_data

    last_write = (None, None)


class RingPacket:
    __slots__ = ('t0', 'bytes', 'count', 'complete', 'cut', 'for_me', 'op', 'made',
                 'completed', 'status', 'read_data', 'sent')

    def __init__(self, t0, header, node_id):
        self.t0 = t0
        self.bytes = [header] + [0] * 7
        self.count = 1
        self.complete = False
        self.cut = False
        self.op = header >> 4
        self.for_me = (header & 0xF) == node_id and self.op in (OP_READ, OP_WRITE)
        self.made = None
        self.completed = None
        self.status = None
        self.read_data = 0
        self.sent = False

    @property
    def address(self):
        return (self.bytes[1] << 8) | self.bytes[2]

    @property
    def write_data(self):
        return (self.bytes[3] << 24) | (self.bytes[4] << 16) | (self.bytes[5] << 8) | self.bytes[6]


def pulses(levels):
    """(fall, rise) line numbers of the low pulses of an active-low reset."""
    out = []
    fall = None
    for index, level in enumerate(levels):
        if not level and fall is None:
            fall = index
        elif level and fall is not None:
            out.append((fall, index))
            fall = None
    if fall is not None:
        out.append((fall, None))
    return out


def use_grade(grade):
    """Model the part named grade ('' for the 1.0 GHz grade, 'sg2' for speed grade 2, 'w' for outline W)."""
    Top.revision = GRADE_REVISIONS[grade]


class Top:
    """mceq_top with its four partitions, in both clock domains."""

    # what REVISION reads; use_grade() sets it for the grade being generated
    revision = REVISION_VALUE

    def __init__(self, core_rst_n, ring_lines, node_id, cancel_taps=3):
        self.N = len(core_rst_n)
        self.M = len(ring_lines)
        assert self.N == 10 * self.M
        self.core_rst_n = core_rst_n
        self.ring_lines = ring_lines
        self.node_id = node_id
        self.K = cancel_taps
        self.events = []
        self.packets = []
        self.carriers = [Carrier(c, cancel_taps, self.log) for c in range(4)]
        self._schedule_resets()
        self._reset_core()
        self.core_half_reset()
        # Requests on their way through the toggle synchronizer, which has no
        # reset. The take in cycle c0 decides whether the core half sees them.
        self.bridge_incoming = []
        self._reset_ring_node()
        self.ring_out_lines = [None] * self.M

    def log(self, kind, cycle, **info):
        self.events.append((kind, cycle, info))

    # reset schedule
    def _schedule_resets(self):
        big = 1 << 40
        core_pulses = pulses(self.core_rst_n)
        ring_pulses = pulses([line[0] for line in self.ring_lines])
        assert core_pulses and core_pulses[0][0] == 0, 'core reset must be low in line 0'
        assert ring_pulses and ring_pulses[0][0] == 0, 'ring reset must be low in line 0'
        for fall, rise in core_pulses:
            assert rise is None or rise - fall >= 100, 'core reset shorter than 100 ns'
        for fall, rise in ring_pulses:
            assert rise is None or rise - fall >= 10, 'ring reset shorter than 100 ns'
        self.core_reset_spans = [(f + CORE_ASSERT_EDGE, big if r is None else r + CORE_RELEASE_EDGE)
                                 for f, r in core_pulses]
        self.core_mask_spans = [(f, big if r is None else r + MASK_RELEASE_EDGE - 1) for f, r in core_pulses]
        self.ring_reset_spans = [(f + RING_ASSERT_EDGE, big if r is None else r + RING_RELEASE_EDGE)
                                 for f, r in ring_pulses]
        self.ring_mask_spans = [(f, big if r is None else r + MASK_RELEASE_EDGE - 1) for f, r in ring_pulses]
        # bridge halves reset by the other domain's reset
        # The other domain's first stage, which falls with its port and rises at
        # that domain's second edge, passes a plain two-flop synchronizer here.
        # Its output is a synchronous reset, so a register takes it at the edge
        # after the synchronizer's output changes.
        self.half_from_ring_spans = [
            (10 * f + 1 + CROSS_SYNC_EDGES,
             big if r is None else 10 * (r + MASK_RELEASE_EDGE) + 1 + CROSS_SYNC_EDGES - 1)
            for f, r in ring_pulses]
        self.half_from_core_spans = [
            (first_ring_edge_after(f) + CROSS_SYNC_EDGES,
             big if r is None else first_ring_edge_after(r + MASK_RELEASE_EDGE) + CROSS_SYNC_EDGES - 1)
            for f, r in core_pulses]
        self.core_defined_from = core_pulses[0][0] + CORE_ASSERT_EDGE
        self.ring_defined_from = ring_pulses[0][0] + RING_ASSERT_EDGE
        self.core_pulses = core_pulses
        self.ring_pulses = ring_pulses

    @staticmethod
    def _inside(spans, value):
        return any(a <= value <= b for a, b in spans)

    def core_reset_edge(self, edge):
        return self._inside(self.core_reset_spans, edge)

    def core_half_reset_edge(self, edge):
        return self.core_reset_edge(edge) or self._inside(self.half_from_ring_spans, edge)

    def ring_reset_edge(self, edge):
        return self._inside(self.ring_reset_spans, edge)

    def ring_half_core_reset_edge(self, edge):
        return self._inside(self.half_from_core_spans, edge)

    def core_mask(self, cycle):
        return not self._inside(self.core_mask_spans, cycle)

    def ring_mask(self, cycle):
        return not self._inside(self.ring_mask_spans, cycle)

    def core_in_reset_ring_view(self, ring_cycle):
        """The ring side's synchronized view of the core being down in this ring cycle."""
        return self.ring_half_core_reset_edge(ring_cycle + 1)

    # core-domain reset
    def _reset_core(self):
        self.state = [OFF] * 4
        self.state_count = [0] * 4
        self.carrier_en = 0
        self.link_en = 0
        self.mon_ctrl = 10
        self.mon_count = 0
        self.mon_sum = [0] * 4
        self.mon_snapshots = [[(0, 0)] for _ in range(4)]
        self.in_valid = [False] * 4
        self.in_word = [0] * 4
        self.out_valid = [False] * 4
        self.out_word = [0] * 4
        self.cfg_pending = []
        for carrier in self.carriers:
            carrier.reset()

    def core_half_reset(self):
        self.bridge_active = None

    def _reset_ring_node(self):
        self.line = {}
        self.parse = None
        self.queue = []
        self.in_service = None
        self.ring_completions = {}
        self.ring_half_completions = []

    # top registers
    def mon_power(self, carrier, cycle):
        value = 0
        for visible, snapshot in self.mon_snapshots[carrier]:
            if visible <= cycle:
                value = snapshot
        return value

    def top_read(self, address, cycle):
        if address == 0x0000:
            return STATUS_OK, ID_VALUE
        if address == 0x0001:
            return STATUS_OK, self.carrier_en
        if address == 0x0002:
            value = 0
            for c in range(4):
                value |= self.state[c] << (2 * c)
            return STATUS_OK, value
        if address == 0x0003:
            return STATUS_OK, self.link_en
        if address == 0x0004:
            return STATUS_OK, self.mon_ctrl
        if address == 0x0005:
            return STATUS_OK, self.revision
        if 0x0010 <= address <= 0x0013:
            return STATUS_OK, self.mon_power(address - 0x0010, cycle)
        return STATUS_ERROR, 0

    @staticmethod
    def top_write_target(address):
        return {0x0001: 'carrier_en', 0x0003: 'link_en', 0x0004: 'mon_ctrl'}.get(address)

    # cycle outputs
    def exchange_enable(self, c):
        return self.state[c] in (RUN, DRAIN)

    def outputs(self, T):
        if T % 10 == 0:
            self._ring_edge(T // 10)
        mask = self.core_mask(T)
        defined = T >= self.core_defined_from
        soft_valid = [self.out_valid[c] and mask for c in range(4)]
        soft_word = list(self.out_word)
        w_valid, w_dec = self.carriers[0].dec_out()
        e_valid, e_dec = self.carriers[3].dec_out()
        adjw_valid = w_valid and self.exchange_enable(0) and bool(self.link_en & 1) and mask
        adje_valid = e_valid and self.exchange_enable(3) and bool(self.link_en & 2) and mask
        return {
            'defined': defined,
            'soft_valid': soft_valid,
            'soft_word': soft_word,
            'adjw': (adjw_valid, w_dec),
            'adje': (adje_valid, e_dec),
        }

    # one core cycle
    def advance(self, T, smp_valid, smp_word, adjw_in, adje_in):
        edge = T + 1
        carriers = self.carriers
        state = self.state

        # bridge core half: requests seen in this cycle
        perform = [None] * 4
        top_write = None
        ack = None
        packet = None
        for item in list(self.bridge_incoming):
            c0, incoming = item
            if c0 == T:
                self.bridge_incoming.remove(item)
                # A core half in reset at the take, or just before it, drops the request.
                if any(self.core_half_reset_edge(e) for e in range(c0 - 1, c0 + 2)):
                    self.log('bridge drop', T, packet=incoming.t0, reason='core half reset at take')
                    continue
                self.bridge_active = {'packet': incoming, 'phase': 'decide', 'at': c0 + 1}
        for item in list(self.cfg_pending):
            if item[0] == T:
                self.cfg_pending.remove(item)
                _, c, request, holder = item
                perform[c] = request
                perform_holder = holder
        active = self.bridge_active
        if active is not None and active['at'] == T:
            packet = active['packet']
            target = packet.address >> 12
            if active['phase'] == 'decide':
                if target == 0:
                    address = packet.address
                    if packet.op == OP_READ:
                        ack = self.top_read(address, T)
                    else:
                        name = self.top_write_target(address)
                        if name is None:
                            ack = (STATUS_ERROR, 0)
                        else:
                            ack = (STATUS_OK, 0)
                            top_write = (name, packet.write_data)
                            if self._inside(self.half_from_ring_spans, edge) and not self.core_reset_edge(edge):
                                self.log('assumption', T, rule='top write at core half reset edge is performed')
                elif 1 <= target <= 4:
                    c = target - 1
                    if state[c] in (OFF, DRAIN):
                        ack = (STATUS_ERROR, 0)
                    elif state[c] == RESET:
                        active['at'] = T + 1
                    elif self.core_half_reset_edge(edge):
                        # cfg_req is a register of the core half, so its reset wins.
                        self.log('assumption', T, rule='cfg_req at core half reset edge is not sent')
                        self.bridge_active = None
                    else:
                        holder = {}
                        request = (packet.op == OP_WRITE, packet.address & 0xFF, packet.write_data)
                        self.cfg_pending.append((T + 2, c, request, holder))
                        active['phase'] = 'wait'
                        active['at'] = T + 3
                        active['holder'] = holder
                else:
                    ack = (STATUS_ERROR, 0)
            else:
                ack = (STATUS_OK, active['holder'].get('data', 0))
        if ack is not None:
            self.bridge_active = None
            if self.core_half_reset_edge(edge):
                self.log('bridge drop', T, packet=packet.t0, reason='core half reset at acknowledge')
            else:
                completion = first_ring_edge_after(edge) + 1
                self.ring_half_completions.append((completion, packet, ack[0], ack[1]))

        # carrier controller
        next_state = list(state)
        next_count = list(self.state_count)
        for c in range(4):
            enabled = (self.carrier_en >> c) & 1
            if state[c] == OFF:
                if enabled:
                    next_state[c] = RESET
                    next_count[c] = 0
            elif state[c] == RESET:
                if self.state_count[c] == RESET_CYCLES - 1:
                    next_state[c] = RUN
                else:
                    next_count[c] += 1
            elif state[c] == RUN:
                if not enabled:
                    next_state[c] = DRAIN
                    next_count[c] = 0
            else:
                if self.state_count[c] == DRAIN_CYCLES - 1:
                    next_state[c] = OFF
                else:
                    next_count[c] += 1

        # exchange
        dec = [carriers[c].dec_out() for c in range(4)]
        sent = [(dec[c][0] and self.exchange_enable(c), dec[c][1]) for c in range(4)]
        west = (bool(adjw_in[0]) and bool(self.link_en & 1), adjw_in[1])
        east = (bool(adje_in[0]) and bool(self.link_en & 2), adje_in[1])
        low = [west, sent[0], sent[1], sent[2]]
        high = [sent[1], sent[2], sent[3], east]

        # partitions
        soft = [carriers[c].soft_out() for c in range(4)]
        for c in range(4):
            if state[c] == RESET:
                carriers[c].reset()
            elif state[c] in (RUN, DRAIN):
                data = carriers[c].cycle(T, self.in_valid[c], self.in_word[c], low[c], high[c], perform[c])
                if perform[c] is not None:
                    perform_holder['data'] = data if data is not None else 0
            else:
                assert perform[c] is None

        # monitor on the port's soft symbols
        mask = self.core_mask(T)
        window = min(20, max(4, self.mon_ctrl & 0x1F))
        window_mask = (1 << window) - 1
        for c in range(4):
            total = self.mon_sum[c]
            if self.out_valid[c] and mask:
                total += symbol_power(self.out_word[c])
            if (self.mon_count & window_mask) == window_mask:
                value = total if total < (1 << 31) else 0xFFFFFFFF
                self.mon_snapshots[c].append((T + 4, value))
                if len(self.mon_snapshots[c]) > 4:
                    self.mon_snapshots[c].pop(0)
                total = 0
            self.mon_sum[c] = total
        self.mon_count = (self.mon_count + 1) & 0xFFFFF

        # stations
        for c in range(4):
            take = bool(smp_valid[c]) and state[c] == RUN
            opened = state[c] in (RUN, DRAIN)
            if not opened:
                self.out_valid[c] = False
                self.out_word[c] = 0
            else:
                self.out_valid[c] = soft[c][0]
                if soft[c][0]:
                    self.out_word[c] = soft[c][1]
            self.in_valid[c] = take
            if take:
                self.in_word[c] = smp_word[c]

        self.state = next_state
        self.state_count = next_count
        if top_write is not None:
            name, value = top_write
            if name == 'carrier_en':
                self.carrier_en = value & 0xF
            elif name == 'link_en':
                self.link_en = value & 0x3
            else:
                self.mon_ctrl = value & 0x1F

        # resets taking effect at the edge that ends this cycle
        if self.core_reset_edge(edge):
            self._reset_core()
            self.core_half_reset()
        elif self.core_half_reset_edge(edge):
            self.core_half_reset()

    # ring edge m: sample ring_in line m-1, then serve ring cycle m
    def _ring_edge(self, m):
        if m >= 1 and self.ring_reset_edge(m):
            self._reset_ring_node()
        elif m >= 1:
            self._sample(m - 1)

            # A request sent to the core is given up in the first cycle in which
            # the core is down, and its timeout wins over an acknowledge seen then.
            if self.core_in_reset_ring_view(m):
                if self.in_service is not None and self.in_service.sent:
                    self.log('given up', m, packet=self.in_service.t0)
                    self.in_service = None
                self.ring_half_completions = []
            for item in list(self.ring_half_completions):
                completion, packet, status, data = item
                if completion == m:
                    self.ring_half_completions.remove(item)
                    if self.in_service is packet:
                        self._complete(packet, m, status, data)
            done = self.ring_completions.pop(m, None)
            if done is not None and self.in_service is done:
                self._complete(done, m, STATUS_ERROR, 0)
        if self.in_service is None and self.queue:
            packet = self.queue.pop(0)
            packet.made = m
            self.in_service = packet
            if self.core_in_reset_ring_view(m):
                self.ring_completions[m + 1] = packet
            elif not self.ring_reset_edge(m + 1):
                packet.sent = True
                self.bridge_incoming.append((10 * m + 12, packet))
        if m < self.M:
            self.ring_out_lines[m] = self._ring_output(m)

    def _complete(self, packet, m, status, data):
        packet.completed = m
        packet.status = status
        packet.read_data = data if packet.op == OP_READ and status == STATUS_OK else 0
        self.in_service = None

    def _sample(self, cycle):
        if cycle >= self.M:
            return
        _, valid, sop, data = self.ring_lines[cycle]
        if not valid:
            if self.parse is not None:
                self.parse.cut = True
            self.parse = None
            return
        entry = [valid, sop, data, None, 0]
        self.line[cycle + 16] = entry
        current = self.parse
        if sop:
            if current is not None:
                current.cut = True
            current = RingPacket(cycle, data, self.node_id)
            self.packets.append(current)
            position = 0
        elif current is not None:
            position = current.count
            current.bytes[position] = data
            current.count += 1
        else:
            return
        entry[3] = current
        entry[4] = position
        if current.for_me:
            if (current.op == OP_READ and position == 2) or (current.op == OP_WRITE and position == 7):
                self.queue.append(current)
        if current.count == 8:
            current.complete = True
            current = None
        self.parse = current

    def _ring_output(self, m):
        entry = self.line.pop(m, None)
        if entry is None or not self.ring_mask(m):
            return (False, 0, 0)
        _, sop, data, packet, position = entry
        if packet is not None and packet.for_me and packet.complete:
            if packet.op == OP_READ:
                on_time = packet.completed is not None and packet.completed <= packet.t0 + 18
                if 3 <= position <= 6 and on_time:
                    data = (packet.read_data >> (8 * (6 - position))) & 0xFF
                elif position == 7:
                    data = packet.status if on_time else STATUS_TIMEOUT
            elif position == 7:
                on_time = packet.completed is not None and packet.completed <= packet.t0 + 22
                data = packet.status if on_time else STATUS_TIMEOUT
        return (True, sop, data)


def symbol_power(word):
    total = 0
    for lane in lanes_of(word):
        for part in lane:
            index = slice_index(part, 64)
            error = part - 32 * decision_value(index)
            total += error * error
    return total
