"""Run description, model driver and vector files shared by every bench run."""

import os

from mceq_model import Top, RUN, DRAIN, LATENCY, slice_index, lanes_of
from ring_packets import RingInput, read, write, carrier_address

CORE_IN_DIGITS = 74
CORE_OUT_DIGITS = 76


class Run:
    """Inputs of one bench run: resets, samples, adjacent decisions and ring lines."""

    def __init__(self, name, cycles, node_id, channel=None, cancel_taps=3, offset=0, initial_core=150,
                 initial_ring=15):
        assert cycles % 10 == 0
        self.name = name
        self.N = cycles
        self.M = cycles // 10
        self.node_id = node_id
        self.K = cancel_taps
        self.channel = channel
        self.core_rst_n = [1] * cycles
        self.ring = RingInput(self.M)
        self.valid = [[0] * cycles for _ in range(4)]
        self.adj_valid = {'w': [0] * cycles, 'e': [0] * cycles}
        self.windows = {'full': (0, 0), 'idle': (0, 0), 'half': (0, 0)}
        self.notes = []
        self.planner = None
        self.offset = offset
        self.core_reset(0, initial_core)
        self.ring_reset(0, initial_ring)

    # resets
    def core_reset(self, start, length):
        for k in range(start, min(start + length, self.N)):
            self.core_rst_n[k] = 0

    def ring_reset(self, start, length):
        self.ring.reset(start, length)

    # traffic
    def traffic(self, carriers, start, end, pattern=None):
        for c in carriers:
            for t in range(start, min(end, self.N)):
                self.valid[c][t] = 1 if pattern is None else pattern(c, t)

    def adjacent(self, side, start, end, pattern=None):
        for t in range(start, min(end, self.N)):
            self.adj_valid[side][t] = 1 if pattern is None else pattern(t)

    # ring helpers
    def top_write(self, m, address, data, **kwargs):
        return self.ring.put(m, write(self.node_id, address, data), **kwargs)

    def top_read(self, m, address, **kwargs):
        return self.ring.put(m, read(self.node_id, address), **kwargs)

    def carrier_write(self, m, carrier, register, data, **kwargs):
        return self.ring.put(m, write(self.node_id, carrier_address(carrier, register), data), **kwargs)

    def carrier_read(self, m, carrier, register, **kwargs):
        return self.ring.put(m, read(self.node_id, carrier_address(carrier, register)), **kwargs)

    # input of one core cycle
    def core_inputs(self, T):
        valid = [self.valid[c][T] for c in range(4)]
        words = []
        for c in range(4):
            if self.channel is None:
                words.append(0)
            elif valid[c]:
                words.append(self.channel.word(c + self.offset, T))
            else:
                words.append(self.channel.junk_word(c + self.offset, T))
        adjw = (0, 0)
        adje = (0, 0)
        if T >= 5 and self.channel is not None:
            if self.adj_valid['w'][T - 5]:
                adjw = (1, self.channel.decisions(self.offset - 1, T - 5))
            if self.adj_valid['e'][T - 5]:
                adje = (1, self.channel.decisions(self.offset + 4, T - 5))
        return valid, words, adjw, adje


class Result:
    """Model outputs of one instance over a run."""

    def __init__(self, run, model):
        self.run = run
        self.model = model
        self.core_in = []
        self.core_out = []
        self.took = [[0] * run.N for _ in range(4)]
        self.soft_valid = [[0] * run.N for _ in range(4)]
        self.soft_word = [[0] * run.N for _ in range(4)]
        self.tentative = [{} for _ in range(4)]


def simulate(runs, links=None):
    """Simulate one instance, or two joined through their adjacent ports.

    links, for two instances, is True: instance 0's east side joins instance 1's
    west side.
    """
    models = [Top(run.core_rst_n, run.ring.rows(), run.node_id, run.K) for run in runs]
    results = [Result(run, model) for run, model in zip(runs, models)]
    N = runs[0].N
    for T in range(N):
        outs = [model.outputs(T) for model in models]
        for index, (run, model, result, out) in enumerate(zip(runs, models, results, outs)):
            if run.planner is not None:
                run.planner(run, model, T)
            valid, words, adjw, adje = run.core_inputs(T)
            if links:
                if index == 0:
                    adje = (int(outs[1]['adjw'][0]), outs[1]['adjw'][1])
                else:
                    adjw = (int(outs[0]['adje'][0]), outs[0]['adje'][1])
            result.core_in.append((run.core_rst_n[T], valid, words, adjw, adje))
            result.core_out.append(out)
            for c in range(4):
                result.took[c][T] = int(bool(valid[c]) and model.state[c] == RUN)
                result.soft_valid[c][T] = int(out['soft_valid'][c])
                result.soft_word[c][T] = out['soft_word'][c]
                block = model.carriers[c].stages[5]
                if model.state[c] in (RUN, DRAIN) and block.valid:
                    result.tentative[c][block.t] = block.dec
            model.advance(T, valid, words, adjw, adje)
    for result in results:
        check_latency(result)
    return results


def check_latency(result):
    """taken[c] for a block that reaches soft_valid 13 cycles later, and a check that nothing else is lost."""
    run = result.run
    model = result.model
    result.taken = [[0] * run.N for _ in range(4)]
    for c in range(4):
        for T in range(run.N):
            if not result.took[c][T] or T + LATENCY >= run.N:
                continue
            if result.soft_valid[c][T + LATENCY]:
                result.taken[c][T] = 1
            else:
                flushed = any(not model.core_mask(k) for k in range(T + 1, T + LATENCY + 1))
                assert flushed, '%s: carrier %d block of cycle %d lost' % (run.name, c, T)
        for T in range(LATENCY, run.N):
            if result.soft_valid[c][T]:
                assert result.took[c][T - LATENCY], '%s: carrier %d soft_valid in cycle %d without a block' % (
                    run.name, c, T)


# vector files
def core_in_line(item):
    rst_n, valid, words, adjw, adje = item
    value = rst_n << 294
    for c in range(4):
        value |= (valid[c] & 1) << (290 + c)
        value |= words[c] << (34 + 64 * c)
    value |= (adjw[0] & 1) << 33 | (adjw[1] & 0xFFFF) << 17 | (adje[0] & 1) << 16 | (adje[1] & 0xFFFF)
    return '%0*x' % (CORE_IN_DIGITS, value)


def core_out_line(out, taken):
    mask = 0x3F if out['defined'] else 0
    value = mask << 294
    for c in range(4):
        value |= (taken[c] & 1) << (300 + c)
        value |= int(out['soft_valid'][c]) << (290 + c)
        value |= out['soft_word'][c] << (34 + 64 * c)
    for valid, word, position in ((out['adjw'][0], out['adjw'][1], 17), (out['adje'][0], out['adje'][1], 0)):
        if valid:
            value |= 1 << (position + 16) | (word & 0xFFFF) << position
    return '%0*x' % (CORE_OUT_DIGITS, value)


def ring_in_line(line):
    rst_n, valid, sop, data = line
    return '%03x' % ((rst_n << 10) | (valid << 9) | (sop << 8) | data)


def ring_out_line(model, m):
    valid, sop, data = model.ring_out_lines[m]
    mask = 1 if m >= model.ring_defined_from else 0
    if not valid:
        sop = 0
        data = 0
    return '%03x' % ((mask << 10) | (int(valid) << 9) | (sop << 8) | data)


def write_lines(path, lines):
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))
        handle.write('\n')


def write_vectors(folder, result, prefix=''):
    run = result.run
    model = result.model
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, prefix + 'core_in.hex'), [core_in_line(item) for item in result.core_in])
    taken = [[result.taken[c][T] for c in range(4)] for T in range(run.N)]
    write_lines(os.path.join(folder, prefix + 'core_out.hex'),
                [core_out_line(out, taken[T]) for T, out in enumerate(result.core_out)])
    write_lines(os.path.join(folder, prefix + 'ring_in.hex'), [ring_in_line(line) for line in run.ring.rows()])
    write_lines(os.path.join(folder, prefix + 'ring_out.hex'), [ring_out_line(model, m) for m in range(run.M)])
    meta = [run.N, run.M, run.node_id]
    for name in ('full', 'idle', 'half'):
        meta.extend(run.windows[name])
    meta.append(0)
    write_lines(os.path.join(folder, prefix + 'meta.hex'), ['%08x' % value for value in meta])


# analysis
def symbol_errors(result, carrier, start, end):
    """Final and tentative symbol errors of blocks presented in [start, end)."""
    channel = result.run.channel
    symbols = 0
    final_errors = 0
    tentative_errors = 0
    for t in range(start, end):
        if not result.taken[carrier][t]:
            continue
        word = result.soft_word[carrier][t + LATENCY]
        tentative = result.tentative[carrier].get(t)
        truth = channel.decisions(carrier + result.run.offset, t)
        lanes = lanes_of(word)
        for lane in range(4):
            index = slice_index(lanes[lane][0], 64) | (slice_index(lanes[lane][1], 64) << 2)
            expected = (truth >> (4 * lane)) & 0xF
            symbols += 1
            final_errors += index != expected
            if tentative is not None:
                tentative_errors += ((tentative >> (4 * lane)) & 0xF) != expected
    return symbols, final_errors, tentative_errors
