#!/usr/bin/env python3
"""Write the bench runs' vectors from the reference model into tests/cases, or tests/cases_GRADE for a speed grade."""

import argparse
import contextlib
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel  # noqa: E402
from mceq_model import (GRADE_REVISIONS, LATENCY, STATUS_OK, STATUS_ERROR, Carrier, Top, lanes_of, sext,  # noqa: E402
                        slice_index, use_grade)
from ring_packets import read, write, packet, carrier_address  # noqa: E402
from stimulus import Run, simulate, write_vectors, symbol_errors  # noqa: E402

COMMAND = 'python3 model/gen_cases.py'

# register addresses
ID = 0x0000
CARRIER_EN = 0x0001
CARRIER_STATE = 0x0002
LINK_EN = 0x0003
MON_CTRL = 0x0004
REVISION = 0x0005
MON_POWER = 0x0010
CTRL = 0x00
STEP = 0x01
STATUS = 0x02
INFO = 0x03
TAP = 0x40

WORKLOAD_STEP = (9 << 8) | (9 << 4) | 3

# Bits 15:2 of the write are REVISION's inverted, and bits 4:0 differ from what
# CARRIER_EN, LINK_EN and MON_CTRL hold at the time, so a write that lands
# anywhere shows.
REVISION_WRITE = 0xFFFFFEFC


def tap_word(value):
    re_part, im_part = value
    return ((im_part & 0xFFFF) << 16) | (re_part & 0xFFFF)


def tap_readback(index, word):
    """What a TAP read returns after a write of word: the live bits, sign-extended."""
    bits = 12 if index < 4 else 10
    value = 0
    for shift in (0, 16):
        half = (word >> shift) & ((1 << bits) - 1)
        if half >> (bits - 1):
            half -= 1 << bits
        value |= (half & 0xFFFF) << shift
    return value


def b_tap(K, p, k):
    return 4 + 8 * K + 4 * p + (k - 1)


def c_tap(K, p, side, q, k):
    return 4 + ((p * 2 + side) * 2 + q) * K + k


def spare_cancel_taps(K):
    """Carrier 0's canceller taps that no other run writes, the high side first."""
    written = {c_tap(K, 0, 0, 0, 0), 5}
    taps = [c_tap(K, p, side, q, k) for side in (1, 0) for p in range(2) for q in range(2)
            for k in sorted({0, K - 1})]
    return [index for index in taps if index not in written]


def spare_value(index):
    return (index + 4, -(index % 4) - 1)


def fill_taps(run, spare, start, end, checks):
    """Writes of spare taps of carrier 0 into the idle ring cycles from start to end."""
    while spare and start + 8 <= min(end, run.M - 16):
        index = spare.pop(0)
        checks.append(start)
        start = run.carrier_write(start, 0, TAP + index, tap_word(spare_value(index)))
    return start


def write_made(t0):
    """Ring cycle in which a write placed at t0 is made when the node is idle."""
    return t0 + 8


def top_performed(made):
    return 10 * made + 13


def carrier_performed(made):
    return 10 * made + 15


def configure(run, m, carrier, taps=(), step=None, adapt=False):
    """Tap writes, then STEP and CTRL of one carrier, back to back from ring cycle m."""
    for index, value in taps:
        m = run.carrier_write(m, carrier, TAP + index, tap_word(value))
    if step is not None:
        m = run.carrier_write(m, carrier, STEP, step)
    if adapt:
        m = run.carrier_write(m, carrier, CTRL, 1)
    return m


def preset_taps(channel, carrier, K):
    """Butterfly taps and the first feedback tap of both polarizations from the channel."""
    feedback = channel.ideal_feedback(carrier)
    taps = list(enumerate(channel.ideal_butterfly(carrier)))
    taps += [(b_tap(K, p, 1), feedback[0]) for p in range(2)]
    return taps


def served(result):
    """Packets for this node, with their ring cycles and results."""
    return [p for p in result.model.packets if p.for_me]


def find_packet(result, t0):
    for item in result.model.packets:
        if item.t0 == t0:
            return item
    raise KeyError(t0)


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def expect_equalized(name, figures, limit=1e-3):
    """The final decisions after convergence: symbol error rate under limit on every carrier measured."""
    for carrier, symbols, errors, _ in figures:
        expect(symbols > 1000, '%s: carrier %d has only %d symbols measured' % (name, carrier, symbols))
        expect(errors <= limit * symbols, '%s: carrier %d SER %.2e after convergence' % (
            name, carrier, errors / symbols))


# workload: full, idle and half windows
def make_workload(K):
    N = 8000
    channel = Channel(seed=101, cycles=N, isi=[0.10, 0.05, 0.025, 0.015])
    run = Run('workload', N, node_id=3, channel=channel, cancel_taps=K)

    m = run.top_write(20, CARRIER_EN, 0xF)
    m = run.top_write(m, LINK_EN, 0x3)
    for c in range(4):
        m = configure(run, m, c, preset_taps(channel, c, K), step=WORKLOAD_STEP, adapt=True)
    full_start = carrier_performed(write_made(m - 8)) + 1

    # reads during the full window
    m += 4
    reads = []
    while m < 510:
        reads.append(m)
        choice = len(reads) % 6
        if choice == 0:
            m = run.top_read(m, MON_POWER + (len(reads) // 6) % 4)
        elif choice == 1:
            m = run.carrier_read(m, len(reads) % 4, STATUS)
        elif choice == 2:
            m = run.carrier_read(m, len(reads) % 4, TAP + b_tap(K, 0, 1))
        elif choice == 3:
            m = run.top_read(m, CARRIER_STATE)
        elif choice == 4:
            m = run.carrier_read(m, len(reads) % 4, TAP + c_tap(K, 1, 0, 0, 1))
        else:
            m = run.carrier_read(m, len(reads) % 4, TAP + 0)
        m += 8

    # all carriers off with the ring running
    off_t0 = 520
    run.top_write(off_t0, CARRIER_EN, 0x0)
    drain_start = top_performed(write_made(off_t0)) + 2
    full_end = drain_start
    idle_start = drain_start + 24 + 8
    m = off_t0 + 12
    while m < 598:
        m = run.top_read(m, [ID, CARRIER_STATE, MON_POWER, MON_CTRL][(m // 12) % 4]) + 4
    on_t0 = 610
    run.top_write(on_t0, CARRIER_EN, 0x3)
    idle_end = top_performed(write_made(on_t0))
    half_run = idle_end + 2 + 32
    m = on_t0 + 8
    for c in range(2):
        m = configure(run, m, c, preset_taps(channel, c, K), step=WORKLOAD_STEP, adapt=True)
    m += 6
    while m < run.M - 12:
        m = run.carrier_read(m, (m // 10) % 2, STATUS) + 8

    run.traffic(range(4), 200, drain_start)
    run.traffic(range(2), half_run - 10, N)
    run.adjacent('w', 200, drain_start)
    run.adjacent('e', 200, drain_start)
    run.adjacent('w', half_run - 10, N)
    run.windows = {'full': (full_start, full_end), 'idle': (idle_start, idle_end), 'half': (half_run, N)}
    return [run]


def check_workload(results):
    result = results[0]
    run = result.run
    start, end = run.windows['full']
    figures = []
    for c in range(4):
        symbols, errors, tentative = symbol_errors(result, c, (start + end) // 2, end - 20)
        figures.append((c, symbols, errors, tentative))
    for p in served(result):
        expect(p.status == STATUS_OK, 'workload: packet at %d status %s' % (p.t0, p.status))
    expect_equalized('workload', figures)
    return figures


def ring_window(fall, rise):
    """Ring cycles in which the node sees the core in reset, for a core reset from fall to rise.

    The window opens at the second ring edge after the fall and closes at the
    second ring edge after core edge rise + 2, where the core's first stage
    releases.
    """
    return (fall + 9) // 10 + 1, (rise + 2 + 9) // 10


def expect_status(result, t0, status):
    item = find_packet(result, t0)
    expect(item.status == status, '%s: packet at ring cycle %d has status %s, expected %s' % (
        result.run.name, t0, item.status, status))
    return item


def expect_on_time(result, t0, status=STATUS_OK, data=None):
    """A packet's request completed in time with this status (and read data)."""
    item = expect_status(result, t0, status)
    limit = item.t0 + (18 if item.op == 1 else 22)
    expect(item.completed is not None and item.completed <= limit,
           '%s: packet at %d completed late (%s)' % (result.run.name, t0, item.completed))
    if data is not None:
        expect(item.read_data == data, '%s: packet at %d read %08x, expected %08x' % (
            result.run.name, t0, item.read_data, data))
    return item


def expect_timeout(result, t0):
    item = find_packet(result, t0)
    late = item.completed is None or item.completed > item.t0 + (18 if item.op == 1 else 22)
    expect(late, '%s: packet at %d was expected to time out' % (result.run.name, t0))


def events(result, kind):
    return [e for e in result.model.events if e[0] == kind]


def no_assumption_events(result):
    found = events(result, 'assumption')
    expect(not found, '%s: unexpected boundary cases %s' % (result.run.name, found))


def enable_all(run, m, mask=0xF, link=0x3):
    m = run.top_write(m, CARRIER_EN, mask)
    return run.top_write(m, LINK_EN, link)


# reset_core: core reset alone in mid-traffic, twice
def make_reset_core(K):
    N = 4000
    channel = Channel(seed=202, cycles=N)
    run = Run('reset_core', N, node_id=5, channel=channel, cancel_taps=K)
    m = enable_all(run, 20)
    for c in range(4):
        m = configure(run, m, c, step=WORKLOAD_STEP, adapt=True)
    run.traffic(range(4), 200, N)
    run.adjacent('w', 200, N)
    run.adjacent('e', 200, N)
    run.ring.put(m, packet(1, 9, 0x0001))

    # first reset: a request in service when it arrives, requests during it
    fall = 1233
    rise = fall + 137
    run.core_reset(fall, rise - fall)
    first, last = ring_window(fall, rise)
    run.checks = {}
    run.top_read(first - 13, ID)                          # completes before the reset arrives
    run.top_read(first - 4, CARRIER_STATE)                # sent in the cycle before, then given up
    run.top_read(last - 3, ID)                            # made in the last cycle of the reset: error
    run.top_read(last + 5, CARRIER_EN)
    run.top_read(last + 13, MON_CTRL)
    run.top_read(last + 21, LINK_EN)
    run.ring.put(last + 29, packet(2, 9, 0x1040, 0x1234))
    run.checks['first'] = dict(ok=[first - 13, last + 5, last + 13, last + 21], timeout=[first - 4],
                               error=[last - 3])
    m = enable_all(run, last + 37)
    for c in range(4):
        m = configure(run, m, c, step=WORKLOAD_STEP, adapt=True)

    # second reset: the first request after it reaches the core as early as the node allows
    fall2 = 2871
    rise2 = fall2 + 104
    run.core_reset(fall2, rise2 - fall2)
    first2, last2 = ring_window(fall2, rise2)
    write_t0 = (fall2 - 17) // 10 - 8 - 7
    run.carrier_write(write_t0, 1, TAP + 1, 0x00050003)   # performed before the reset acts
    run.carrier_write(first2 - 10, 2, TAP + 0, 0x1)       # sent to a core in reset, then given up
    run.top_read(first2 - 2, CARRIER_EN)                  # made in the reset: error
    run.top_read(last2 - 2, CARRIER_EN)                   # made in the first cycle after it
    run.top_read(last2 + 6, CARRIER_STATE)
    run.ring.put(last2 + 14, packet(1, 3, 0x0000))
    m = enable_all(run, last2 + 22, 0x3, 0x1)
    run.carrier_read(m + 1, 1, TAP + 1)
    m = run.carrier_read(m + 9, 0, STATUS)

    # the last two spare taps of carrier 0, written after the reset, one read back
    spare = spare_cancel_taps(K)[-2:]
    index = spare[-1]
    run.tap_writes = []
    m = fill_taps(run, spare, m, run.M - 24, run.tap_writes)
    run.tap_read = (m, index)
    run.carrier_read(m, 0, TAP + index)
    run.first_after = last2 - 2
    run.first_after_cycle = last2 + 1
    run.checks['second'] = dict(ok=[write_t0, last2 - 2, last2 + 6], timeout=[first2 - 10],
                                error=[first2 - 2])
    run.notes.append('core resets at %d..%d and %d..%d; node sees them in ring cycles %d..%d and %d..%d' % (
        fall, rise, fall2, rise2, first, last, first2, last2))
    return [run]


def check_reset_core(results):
    result = results[0]
    run = result.run
    for name in ('first', 'second'):
        group = run.checks[name]
        for t0 in group['ok']:
            expect_on_time(result, t0)
        for t0 in group['timeout']:
            expect_timeout(result, t0)
        for t0 in group['error']:
            expect_status(result, t0, STATUS_ERROR)
    item = find_packet(result, run.first_after)
    expect(item.made == run.first_after_cycle, 'reset_core: first request after the reset made in %s' % item.made)
    for t0 in run.tap_writes:
        expect_on_time(result, t0)
    t0, index = run.tap_read
    expect_on_time(result, t0, data=tap_readback(index, tap_word(spare_value(index))))
    no_assumption_events(result)
    return []


# reset_ring: ring reset alone in mid-packet, twice
def make_reset_ring(K):
    N = 4000
    channel = Channel(seed=303, cycles=N)
    run = Run('reset_ring', N, node_id=6, channel=channel, cancel_taps=K)
    m = enable_all(run, 20)
    for c in range(4):
        m = configure(run, m, c, step=WORKLOAD_STEP, adapt=True)
    run.traffic(range(4), 200, N)
    run.adjacent('w', 200, N)
    run.adjacent('e', 200, N)

    # first reset: falls while a write to MON_CTRL is on the line
    m = run.ring.put(m + 2, packet(1, 2, 0x0004))
    t0 = m
    run.top_write(t0, MON_CTRL, 0x05)
    fall = t0 + 4
    run.ring_reset(fall, 12)
    rise = fall + 12
    start = rise + 5
    run.top_read(start, MON_CTRL)
    run.top_read(start + 8, LINK_EN)
    m = run.carrier_read(start + 16, 1, TAP + 0)

    # every carrier's STEP read with data bytes set, which must change nothing
    run.register_reads = []
    hole = m
    for c in range(4):
        run.register_reads.append((hole, c, STEP, WORKLOAD_STEP))
        hole = run.ring.put(hole, packet(1, run.node_id, carrier_address(c, STEP), 0x00000C6A))
    run.register_reads.append((hole, 1, INFO, K | (12 + 8 * K) << 8))
    run.carrier_read(hole, 1, INFO)

    # second reset: a packet one cycle too early is passed on but not served
    fall2 = m + 60
    run.ring.put(fall2 - 14, packet(2, 6, 0x0003, 0x0))
    run.ring_reset(fall2, 15)
    rise2 = fall2 + 15
    run.top_read(rise2 + 4, ID)
    run.ring.put(rise2 + 12, [0x21, 0x55, 0x66], sop=False)
    run.top_read(rise2 + 15, CARRIER_STATE)
    m = run.carrier_read(rise2 + 23, 3, STATUS)
    run.checks = dict(ok=[start, start + 8, start + 16, rise2 + 15, rise2 + 23], unserved=[t0, rise2 + 4])

    # every carrier's registers after both resets, STEP read a second time
    info = K | (12 + 8 * K) << 8
    for c in range(4):
        for register, value in ((INFO, info), (CTRL, 1), (0x10, 0), (STEP, WORKLOAD_STEP)):
            if (c, register) == (1, INFO):
                continue
            run.register_reads.append((m, c, register, value))
            m = run.carrier_read(m, c, register)
    expect(m + 15 < run.M, 'reset_ring: the last register read leaves after the run')
    return [run]


def check_reset_ring(results):
    result = results[0]
    run = result.run
    for t0 in run.checks['ok']:
        expect_on_time(result, t0)
    for t0 in run.checks['unserved']:
        item = [p for p in result.model.packets if p.t0 == t0]
        expect(not item or item[0].made is None, 'reset_ring: packet at %d was served' % t0)
    expect(find_packet(result, run.checks['ok'][0]).read_data == 10, 'reset_ring: cut write was performed')
    for t0, _, _, value in run.register_reads:
        expect_on_time(result, t0, data=value)
    no_assumption_events(result)
    return []


# reset_sweep: ring resets across write transfers, minimum-length resets alone and together
def make_reset_sweep(K):
    N = 4000
    channel = Channel(seed=404, cycles=N)
    run = Run('reset_sweep', N, node_id=7, channel=channel, cancel_taps=K)
    m = run.top_write(20, CARRIER_EN, 0x1)
    run.traffic([0], 200, N)
    run.cases = []
    m += 4

    # top writes: ring reset from the made cycle X, X+1 and X+2
    plan = [(0, 'top', MON_CTRL, 0x15), (1, 'top', LINK_EN, 0x2), (2, 'top', MON_CTRL, 0x07)]
    plan += [(0, 'carrier', TAP + 1, 0x00110013), (1, 'carrier', TAP + 2, 0x0021FF23),
             (2, 'carrier', TAP + c_tap(K, 0, 0, 0, 0), 0x00310033),
             (3, 'carrier', TAP + b_tap(K, 0, 1), 0x03C1FFC3)]
    for offset, kind, register, value in plan:
        if kind == 'top':
            run.top_write(m, register, value)
        else:
            run.carrier_write(m, 0, register, value)
        made = write_made(m)
        fall = made + offset
        run.ring_reset(fall, 10)
        run.cases.append((offset, kind, register, value, m, fall))
        m = fall + 10 + 5
        if register == LINK_EN:
            run.top_read(m, MON_CTRL)
            m = run.top_read(m + 8, LINK_EN)

    # read-backs of every target and of the untouched registers
    readback = [('top', MON_CTRL), ('top', LINK_EN), ('top', CARRIER_EN)]
    readback += [('carrier', TAP + i) for i in (0, 1, 2, 3, c_tap(K, 0, 0, 0, 0), b_tap(K, 0, 1))]
    readback += [('carrier', STEP)]
    run.readback = []
    for kind, register in readback:
        run.readback.append((m, kind, register))
        if kind == 'top':
            m = run.top_read(m, register)
        else:
            m = run.carrier_read(m, 0, register)

    # core reset alone at its minimum length, a read made in the first cycle that the node sees it
    fall = 10 * m + 17
    run.core_reset(fall, 100)
    first, last = ring_window(fall, fall + 100)
    run.first_down = first - 3
    run.after_core = last + 4
    run.top_read(first - 3, MON_CTRL)
    run.top_read(last + 4, CARRIER_EN)
    m = run.top_read(last + 12, MON_CTRL)

    # both resets together at their minimum length, with a read made in the
    # first cycle of the ring reset, after the core has gone down
    ring_fall = m + 3
    run.ring_reset(ring_fall, 10)
    run.core_reset(10 * ring_fall, 100)
    run.lost_read = ring_fall
    run.top_read(ring_fall, ID)
    _, last = ring_window(10 * ring_fall, 10 * ring_fall + 100)
    start = max(ring_fall + 15, last + 1)
    run.after_both = start
    run.top_read(start, ID)
    run.top_read(start + 8, LINK_EN)
    run.top_read(start + 16, CARRIER_STATE)
    return [run]


def check_reset_sweep(results):
    result = results[0]
    run = result.run
    expected = {('top', MON_CTRL): 10, ('top', LINK_EN): 0, ('top', CARRIER_EN): 1, ('carrier', STEP): 0,
                ('carrier', TAP + 0): 1024, ('carrier', TAP + 3): 1024}
    for offset, kind, register, value, _, _ in run.cases:
        done = offset >= 2
        if done:
            if kind == 'top':
                expected[(kind, register)] = value & (0x1F if register == MON_CTRL else 0x3)
            else:
                expected[(kind, register)] = tap_readback(register - TAP, value)
        else:
            expected.setdefault((kind, register), 0)
    for t0, kind, register in run.readback:
        item = expect_on_time(result, t0)
        want = expected[(kind, register)]
        expect(item.read_data == want, 'reset_sweep: %s %02x read %08x, expected %08x' % (
            kind, register, item.read_data, want))
    item = expect_status(result, run.first_down, STATUS_ERROR)
    expect(item.made == run.first_down + 3, 'reset_sweep: read in the reset made in %s' % item.made)
    expect_on_time(result, run.after_core, data=0)
    expect_on_time(result, run.after_both, data=0x4D434551)
    item = find_packet(result, run.lost_read)
    expect(item.made == run.lost_read + 3 and item.completed is None,
           'reset_sweep: read in the first cycle of the ring reset made in %s, completed in %s' % (
               item.made, item.completed))
    rules = sorted(set(e[2]['rule'] for e in events(result, 'assumption')))
    run.notes.append('boundary cases: %s' % ('; '.join(rules) or 'none'))
    return []


# reset_bridge: core resets at every core edge of a bridge transfer, both ways
BRIDGE_DELAYS = range(7, 27)


def make_reset_bridge(K):
    """A tap write and a tap read of carrier 0, each hit by a core reset that falls
    7 to 26 core cycles after the ring cycle in which the request is made.

    The request toggle flips at core time 10X + 10.25 for a request made in ring
    cycle X, and the ring half completes it in ring cycle X + 3, at 10X + 30.25.
    The core logic takes the reset at the fourth core edge after the fall, so the
    delays put it at each core edge from 10X + 11 to 10X + 30.
    """
    N = 13000
    channel = Channel(seed=1212, cycles=N)
    run = Run('reset_bridge', N, node_id=13, channel=channel, cancel_taps=K, initial_core=100, initial_ring=10)
    run.traffic(range(4), 200, N)
    run.adjacent('w', 200, N)
    run.adjacent('e', 200, N)
    register = TAP + c_tap(K, 0, 1, 0, 0)
    m = enable_all(run, 20)
    run.cases = []
    for direction in ('write', 'read'):
        for delay in BRIDGE_DELAYS:
            value = tap_word((delay + 16 * (direction == 'read'), -delay))
            if direction == 'write':
                t0 = m
                made = write_made(t0)
                end = run.carrier_write(t0, 0, register, value)
            else:
                m = run.carrier_write(m, 0, register, value)
                t0 = m
                made = t0 + 3
                end = run.carrier_read(t0, 0, register)
            fall = 10 * made + delay
            run.core_reset(fall, 100)
            _, last = ring_window(fall, fall + 100)

            # the carriers back on as soon as the node sees the core, then the read-back
            enable = max(end, last + 1 - 8)
            back = run.top_write(enable, CARRIER_EN, 0xF)
            m = run.carrier_read(back, 0, register)
            run.cases.append((direction, delay, t0, made, fall, enable, back, value))
    expect(m + 18 < run.M, 'reset_bridge: the last read-back leaves after the run')
    return [run]


def check_reset_bridge(results):
    result = results[0]
    run = result.run
    outcomes = {}
    for direction, delay, t0, made, fall, enable, back, value in run.cases:
        item = find_packet(result, t0)
        expect(item.made == made, 'reset_bridge: %s at %d made in %s' % (direction, t0, item.made))
        if item.status == STATUS_OK:
            data = tap_readback(c_tap(run.K, 0, 1, 0, 0), value) if direction == 'read' else None
            expect_on_time(result, t0, data=data)
            outcome = 'ok'
        else:
            expect_timeout(result, t0)
            outcome = 'timeout'
        outcomes.setdefault(direction, {}).setdefault(outcome, []).append(delay)
        expect_on_time(result, enable)
        expect_on_time(result, back, data=0)
    for direction in ('write', 'read'):
        found = outcomes.get(direction, {})
        expect(found.get('ok') and found.get('timeout'), 'reset_bridge: %s outcomes %s' % (direction, found))
        run.notes.append('%s completes for delays %s, times out for %s' % (
            direction, compact(found['ok']), compact(found['timeout'])))

    # A core reset at the edge that ends the decision clears cfg_req with the rest
    # of the core, which is no open reading of the specification.
    open_cases = [e for e in events(result, 'assumption')
                  if e[2]['rule'] != 'cfg_req at core half reset edge is not sent'
                  or not result.model.core_reset_edge(e[1] + 1)]
    expect(not open_cases, 'reset_bridge: unexpected boundary cases %s' % open_cases)
    return []


def compact(values):
    return '%d..%d' % (min(values), max(values)) if values == list(range(min(values), max(values) + 1)) else str(values)


# carrier_ctrl: enables and disables next to running carriers, the 100G mode
def make_carrier_ctrl(K):
    N = 4000
    channel = Channel(seed=505, cycles=N)
    run = Run('carrier_ctrl', N, node_id=8, channel=channel, cancel_taps=K)
    m = enable_all(run, 20)
    run.traffic(range(4), 200, N)
    run.adjacent('w', 200, N)
    run.adjacent('e', 200, N)
    run.checks = dict(ok=[], error=[])

    # carrier 2 off and on while its neighbours run
    m = run.top_write(m + 6, CARRIER_EN, 0xB)
    run.checks['ok'].append(m)
    m = run.top_read(m, CARRIER_STATE)
    run.checks['error'].append(m)
    m = run.carrier_read(m, 2, STATUS)
    m = run.top_write(m + 5, CARRIER_EN, 0xF)
    run.waiting_read = m
    run.checks['ok'].append(m)
    m = run.carrier_read(m, 2, TAP + 0)                   # decided in RESET, waits for RUN
    run.checks['ok'].append(m)
    m = run.carrier_write(m, 2, TAP + 1, 0x00400020)       # right after the enable
    run.checks['ok'].append(m)
    m = run.carrier_read(m, 2, TAP + 1)
    m = run.carrier_write(m + 3, 2, CTRL, 1)
    m = run.carrier_write(m, 2, STEP, WORKLOAD_STEP)

    # Carrier 0's spare canceller taps are written in the gaps from here on, so
    # that its neighbours' absent decisions show in its soft symbols.
    spare = spare_cancel_taps(K)[:-2]
    run.tap_read = (spare[0], spare_value(spare[0]))
    fill_taps(run, spare, m, m + 10, run.checks['ok'])

    # 100G mode
    m = run.top_write(m + 10, CARRIER_EN, 0x3)
    for carrier, register in ((3, STATUS), (2, TAP + 1), (3, CTRL)):
        run.checks['error'].append(m)
        m = run.carrier_read(m, carrier, register)
    run.checks['error'].append(m)
    m = run.carrier_write(m, 2, TAP + 0, 0x12345678)
    run.checks['ok'].append(m)
    m = run.top_read(m, CARRIER_STATE)
    run.checks['ok'].append(m)
    m = run.carrier_read(m, 1, STATUS)
    fill_taps(run, spare, m, m + 20, run.checks['ok'])

    # carrier 1 off and on while carrier 0 runs, then back to back enable and disable
    m = run.top_write(m + 20, CARRIER_EN, 0x1)
    run.tap_read_t0 = m
    after = run.carrier_read(m, 0, TAP + run.tap_read[0])
    fill_taps(run, spare, after, m + 30, run.checks['ok'])
    m = run.top_write(m + 30, CARRIER_EN, 0x3)
    run.checks['ok'].append(m)
    m = run.carrier_read(m, 1, TAP + 0)
    fill_taps(run, spare, m, m + 20, run.checks['ok'])
    m = run.top_write(m + 20, CARRIER_EN, 0xB)
    m = run.top_write(m, CARRIER_EN, 0x3)
    run.checks['ok'].append(m)
    m = run.top_read(m, CARRIER_STATE)
    fill_taps(run, spare, m, m + 12, run.checks['ok'])
    m = run.top_write(m + 12, CARRIER_EN, 0xF)
    run.checks['ok'].append(m)
    m = run.carrier_read(m, 3, TAP + 0)
    fill_taps(run, spare, m, m + 10, run.checks['ok'])
    run.checks['ok'].append(m + 10)
    m = run.carrier_read(m + 10, 2, TAP + 0)
    run.checks['ok'].append(m)
    m = run.top_read(m, CARRIER_STATE)
    fill_taps(run, spare, m, run.M, run.checks['ok'])
    if spare:
        run.notes.append('no room for spare taps %s' % spare)
    return [run]


def check_carrier_ctrl(results):
    result = results[0]
    run = result.run
    for t0 in run.checks['ok']:
        expect_on_time(result, t0)
    for t0 in run.checks['error']:
        expect_status(result, t0, STATUS_ERROR)
    item = find_packet(result, run.waiting_read)
    expect(item.completed - item.made > 3, 'carrier_ctrl: read after the enable did not wait')
    index, value = run.tap_read
    expect_on_time(result, run.tap_read_t0, data=tap_readback(index, tap_word(value)))
    no_assumption_events(result)
    return []


# edge_link: carrier 0's west link off for several passes, then on
def make_edge_link(K):
    N = 4000
    channel = Channel(seed=606, cycles=N, crosstalk=0.06)
    run = Run('edge_link', N, node_id=9, channel=channel, cancel_taps=K)
    m = enable_all(run, 20, 0xF, 0x2)
    for c in range(4):
        m = configure(run, m, c, list(enumerate(channel.ideal_butterfly(c))), step=WORKLOAD_STEP, adapt=True)
    run.traffic(range(4), 200, N)
    run.adjacent('w', 200, N)
    run.adjacent('e', 200, N)
    low_side = [TAP + c_tap(K, 0, 0, q, 0) for q in range(2)]
    run.low_reads = []
    m += 6
    while m < 250:
        for register in low_side:
            run.low_reads.append(m)
            m = run.carrier_read(m, 0, register)
        m = run.carrier_read(m, 0, STATUS) + 10
    m = run.top_write(m, LINK_EN, 0x3)
    while m < run.M - 24:
        for register in low_side:
            m = run.carrier_read(m, 0, register)
        m = run.carrier_read(m, 0, STATUS) + 10
    return [run]


def check_edge_link(results):
    result = results[0]
    for t0 in result.run.low_reads:
        expect_on_time(result, t0, data=0)
    for item in served(result):
        expect(item.status == STATUS_OK, 'edge_link: packet at %d' % item.t0)
    last = [p for p in served(result) if p.address == carrier_address(0, TAP + 4)][-1]
    result.run.notes.append('low-side canceller tap after the link is on: %08x' % last.read_data)
    return []


# lms_dfe: strong fourth post-cursor, preset feedback taps, writes that meet updates
def lms_dfe_base(K):
    N = 4000
    isi = [0.08, 0.04, 0.03, 0.30]
    channel = Channel(seed=707, cycles=N, isi=isi, crosstalk=0.02)
    run = Run('lms_dfe', N, node_id=10, channel=channel, cancel_taps=K)
    m = enable_all(run, 20, 0x3, 0x1)
    feedback = channel.ideal_feedback(0)
    preset = list(enumerate(channel.ideal_butterfly(0)))
    for p in range(2):
        for k in range(1, 5):
            value = feedback[k - 1]
            if k == 4:
                value = (value[0] * 3 // 4, value[1] * 3 // 4)
            preset.append((b_tap(K, p, k), value))
    m = configure(run, m, 0, preset, step=(9 << 8) | (9 << 4) | 3, adapt=True)
    feedback1 = channel.ideal_feedback(1)
    preset1 = list(enumerate(channel.ideal_butterfly(1)))
    preset1 += [(b_tap(K, p, 4), feedback1[3]) for p in range(2)]
    m = configure(run, m, 1, preset1, step=(9 << 8) | (9 << 4) | 3, adapt=True)
    run.traffic(range(2), 200, N)
    run.adjacent('w', 200, N)
    run.tap_reads = []
    m += 4
    while m < run.M - 30:
        if 190 <= m < 344:
            m = 344
            continue
        for k in (4, 1):
            run.tap_reads.append(m)
            m = run.carrier_read(m, 0, TAP + b_tap(K, 0, k))
        m = run.carrier_read(m, 0, STATUS) + 14
    return run


def visible(value, change):
    """True when adding change to a tap written with live value moves its live bits."""
    return ((value << 12) + change) >> 12 != value


def make_lms_dfe(K):
    """Two tap writes meet LMS updates of the same tap, found from model runs without them."""
    tap = b_tap(K, 0, 4)
    ideal = lms_dfe_base(K).channel.ideal_feedback(0)[3]
    writes = [(ideal[0] + 3, ideal[1] - 2), (ideal[0] - 2, ideal[1] + 3)]
    chosen = []
    for case, (residue, after) in enumerate(((5, 2400), (6, 2425 + 170))):
        run = lms_dfe_base(K)
        for T, value in chosen:
            place_collision(run, tap, T, value)
        probe = simulate([run])[0]
        for T, index, change_re, change_im in probe.model.carriers[0].updates:
            re_part, im_part = writes[case]
            if index == tap and T % 10 == residue and after <= T < 3300 and \
                    (visible(re_part, change_re) or visible(im_part, change_im)):
                chosen.append((T if case == 0 else T - 1, tap_word(writes[case])))
                break
        else:
            raise AssertionError('lms_dfe: no update to meet')
    run = lms_dfe_base(K)
    run.collisions = []
    for T, value in chosen:
        run.collisions.append(place_collision(run, tap, T, value) + (T, value))
    return [run]


def place_collision(run, tap, performed, value):
    """A tap write performed in core cycle performed, and a read of the tap after it."""
    made = (performed - 15) // 10
    assert carrier_performed(made) == performed
    t0 = made - 8
    run.carrier_write(t0, 0, TAP + tap, value)
    run.carrier_read(t0 + 8, 0, TAP + tap)
    return (t0,)


def check_lms_dfe(results):
    result = results[0]
    run = result.run
    found = events(result, 'collision')
    kinds = sorted(e[2]['case'] for e in found)
    expect(kinds == ['same cycle', 'write one cycle earlier'], 'lms_dfe: collisions %s' % found)
    t0, _, value = run.collisions[0]
    expect_on_time(result, t0 + 8, data=tap_readback(b_tap(run.K, 0, 4), value))
    t0, _, value = run.collisions[1]
    after = find_packet(result, t0 + 8).read_data
    expect(after != tap_readback(b_tap(run.K, 0, 4), value), 'lms_dfe: update after the write was lost')
    for item in served(result):
        expect(item.status == STATUS_OK, 'lms_dfe: packet at %d' % item.t0)
    figures = []
    for c in range(2):
        symbols, errors, tentative = symbol_errors(result, c, 2500, run.N - 20)
        figures.append((c, symbols, errors, tentative))
    expect_equalized('lms_dfe', figures)
    reads = [find_packet(result, t0) for t0 in run.tap_reads]
    run.notes.append('b[X][4] read back: %s' % ' '.join('%08x' % p.read_data for p in reads[::2]))
    return figures


# ring_burst: back-to-back packets, other nodes, unknown operations, cut packets
def make_ring_burst(K):
    N = 4400
    run = Run('ring_burst', N, node_id=4, channel=Channel(seed=808, cycles=N), cancel_taps=K)
    me = run.node_id
    ring = run.ring
    run.expect = {}
    m = 20

    def mine(item, status=STATUS_OK, data=None):
        run.expect[m] = (status, data)
        return ring.put(m, item)

    # back to back: this node, other nodes, unknown operations
    m = mine(read(me, ID), data=0x4D434551)
    m = ring.put(m, read(3, ID))
    m = ring.put(m, write(5, 0x0001, 0xF))
    m = mine(write(me, LINK_EN, 0x3))
    m = mine(read(me, LINK_EN), data=0x3)
    m = ring.put(m, packet(0, me, 0x0001, 0xF))
    m = ring.put(m, packet(3, me, 0x0001, 0xF, status=0x5A))
    m = ring.put(m, packet(15, me, 0x0000))
    m = mine(read(me, CARRIER_EN), data=0)
    m = ring.put(m, packet(1, 2, 0x0000, 0xDEADBEEF, status=0x01))
    m = mine(write(me, ID, 0x1), status=STATUS_ERROR)
    m = mine(write(me, CARRIER_STATE, 0x1), status=STATUS_ERROR)

    # REVISION is read-only, and 0x0006 is the first unlisted address after it
    m = mine(read(me, REVISION), data=Top.revision)
    m = mine(write(me, REVISION, REVISION_WRITE), status=STATUS_ERROR)
    m = mine(read(me, REVISION), data=Top.revision)
    m = mine(read(me, MON_CTRL), data=10)
    m = mine(read(me, 0x0006), status=STATUS_ERROR, data=0)

    # other errors, then a status byte sent nonzero
    m = mine(read(me, 0x5000), status=STATUS_ERROR, data=0)
    m = mine(write(me, 0xF001, 0x1), status=STATUS_ERROR)
    m = mine(read(me, carrier_address(0, INFO)), status=STATUS_ERROR, data=0)
    m = mine(packet(2, me, MON_CTRL, 0x1B, status=0x77))
    m = mine(read(me, MON_CTRL), data=0x1B)
    m = mine(write(me, CARRIER_EN, 0x1))
    m = ring.put(m + 1, [0x15, 0x00, 0x01], sop=False)
    m += 2

    # carrier 0 registers back to back
    m = mine(write(me, carrier_address(0, STEP), 0xABC))
    m = mine(read(me, carrier_address(0, STEP)), data=0xABC)
    m = mine(read(me, carrier_address(0, INFO)), data=K | ((12 + 8 * K) << 8))
    m = mine(write(me, carrier_address(0, TAP + 5), 0xFFFF8001))
    m = mine(read(me, carrier_address(0, TAP + 5)), data=tap_readback(5, 0xFFFF8001))
    m = mine(read(me, carrier_address(0, TAP + 0) | 0x0A00), data=0x00000400)
    m = mine(write(me, carrier_address(0, 0x10), 0x1234))
    m = mine(read(me, carrier_address(0, 0x10)), data=0)
    m = mine(read(me, carrier_address(0, 0x40 + 12 + 8 * K)), data=0)
    m = mine(write(me, carrier_address(0, STATUS), 0x3))

    # cut short by a new sop
    run.cut = []
    cut = read(me, carrier_address(0, STEP))
    run.cut.append(m)
    m = ring.put(m, cut[:5])
    m = mine(read(me, MON_CTRL), data=0x1B)
    run.cut.append(m)
    m = ring.put(m, write(me, MON_CTRL, 0x04)[:7])
    m = mine(read(me, MON_CTRL), data=0x1B)
    run.cut.append(m)
    m = ring.put(m, read(me, ID)[:2])
    m = mine(read(me, ID), data=0x4D434551)

    # cut short by a valid gap
    run.cut.append(m)
    m = ring.put(m, read(me, ID)[:2]) + 1
    m = ring.put(m, read(me, ID)[2:], sop=False)
    run.cut.append(m)
    m = ring.put(m, write(me, LINK_EN, 0x1), gap_after=5) + 1
    run.cut.append(m)
    m = ring.put(m, read(me, carrier_address(0, STEP)), gap_after=4)
    m = mine(read(me, LINK_EN), data=0x3)
    m = ring.put(m, write(me, LINK_EN, 0x0)[:3]) + 2
    m = mine(read(me, LINK_EN), data=0x3)

    # a ninth byte, then more traffic for other nodes between packets of this node
    m = mine(read(me, CARRIER_STATE), data=0x2)
    m = ring.put(m, [0x24], sop=False)
    for index in range(2):
        m = ring.put(m, read((me + 1 + index) % 16, 0x0004 + index))
        m = mine(read(me, MON_POWER + index % 4), data=None)
    return [run]


def check_ring_burst(results):
    result = results[0]
    run = result.run
    for t0, (status, data) in run.expect.items():
        if status == STATUS_OK:
            expect_on_time(result, t0, data=data)
        else:
            item = expect_status(result, t0, status)
            if data is not None:
                expect(item.read_data == data, 'ring_burst: %d data' % t0)
    for t0 in run.cut:
        item = find_packet(result, t0)
        expect(not item.complete, 'ring_burst: packet at %d was not cut' % t0)
    no_assumption_events(result)
    return []


# valid_gaps: single-cycle gaps, also around capture edges
def make_valid_gaps(K):
    import random
    N = 4000
    channel = Channel(seed=909, cycles=N)
    run = Run('valid_gaps', N, node_id=11, channel=channel, cancel_taps=K)
    m = enable_all(run, 20)
    for c in range(4):
        m = configure(run, m, c, list(enumerate(channel.ideal_butterfly(c))), step=WORKLOAD_STEP, adapt=True)
    m += 4
    while m < run.M - 12:
        m = run.carrier_read(m, (m // 9) % 4, [STATUS, TAP + b_tap(K, 0, 1), TAP + 0][(m // 7) % 3]) + 6
    rng = random.Random(9090)
    for c in range(4):
        t = 200
        while t < N:
            run.valid[c][t] = 1
            t += 1
            if rng.random() < 0.06:
                t += 1
    for side in ('w', 'e'):
        t = 200
        while t < N:
            run.adj_valid[side][t] = 1
            t += 1
            if rng.random() < 0.05:
                t += 1
    run.targeted = [[] for _ in range(4)]

    def planner(run, model, T):
        for c in range(4):
            engine = model.carriers[c]
            if engine.phase != 'adapt' or engine.adapt_start is None:
                continue
            start = engine.adapt_start + 259
            pattern = len(run.targeted[c]) % 3
            key = (c, engine.adapt_start)
            if key in run.planned:
                continue
            run.planned.add(key)
            if pattern == 0:
                gaps = [start - 2, start]
            elif pattern == 1:
                gaps = [start - 1]
            else:
                gaps = [start - 2]
            for g in gaps:
                if T < g < N:
                    run.valid[c][g] = 0
                    run.valid[c][g - 1] = 1
                    if g + 1 < N:
                        run.valid[c][g + 1] = 1
            run.targeted[c].append((engine.adapt_start, gaps))
        for c in range(4):
            engine = model.carriers[c]
            if engine.phase == 'capture' and engine.capture_start is not None:
                key = (c, 'capture', engine.capture_start)
                if key in run.planned:
                    continue
                run.planned.add(key)
                c0 = engine.capture_start
                for g in (c0 - 1, c0 + 252, c0 + 254):
                    if T < g < N and (c + c0) % 2 == 0:
                        run.valid[c][g] = 0
                        run.valid[c][g - 1] = 1
                        if g + 1 < N:
                            run.valid[c][g + 1] = 1

    run.planned = set()
    run.planner = planner
    return [run]


def check_valid_gaps(results):
    result = results[0]
    run = result.run
    for item in served(result):
        expect(item.status == STATUS_OK, 'valid_gaps: packet at %d' % item.t0)
    passes = [result.model.carriers[c].passes for c in range(4)]
    run.notes.append('adapt passes %s; targeted gaps %s' % (passes, [len(t) for t in run.targeted]))
    return []


# monitor: windows of several sizes
def make_monitor(K):
    N = 4000
    channel = Channel(seed=1010, cycles=N, noise=6.0)
    run = Run('monitor', N, node_id=12, channel=channel, cancel_taps=K, initial_core=151)
    m = enable_all(run, 20)
    run.traffic(range(4), 200, N)
    run.traffic([1], 200, N, pattern=lambda c, t: 1 if t % 5 else 0)
    run.adjacent('w', 200, N)
    run.adjacent('e', 200, N)
    start = 151 + 21

    def reads(m, count, carriers=range(4)):
        for index in range(count):
            m = run.top_read(m, MON_POWER + carriers[index % len(carriers)])
        return m

    m = reads(m + 2, 4)
    m = run.top_write(m, MON_CTRL, 4)
    m = reads(m, 6, [0, 2])
    # a read in the fourth cycle after a 16-cycle window ends
    made = m + 3
    while (10 * made + 13 - 4 - start) % 16 != 15:
        made += 1
    run.exact_read = made - 3
    m = reads(made - 3, 1, [2])
    m = run.top_write(m, MON_CTRL, 2)
    m = reads(m, 4)
    m = run.top_write(m, MON_CTRL, 7)
    m = reads(m, 6)
    m = run.top_write(m, MON_CTRL, 5)
    m = reads(m, 4)
    m = run.top_write(m, MON_CTRL, 25)
    m = run.top_read(m, MON_CTRL)
    m = reads(m, 4)
    m = run.top_write(m, MON_CTRL, 0)
    m = reads(m, 4)
    m = run.top_write(m, MON_CTRL, 10)
    while m < run.M - 12:
        m = reads(m, 1, [(m // 8) % 4])
    return [run]


def check_monitor(results):
    result = results[0]
    run = result.run
    for item in served(result):
        expect(item.status == STATUS_OK, 'monitor: packet at %d' % item.t0)
    item = find_packet(result, run.exact_read)
    values = [p.read_data for p in served(result) if p.op == 1 and (p.address & 0xFFF0) == 0x0010]
    run.notes.append('MON_POWER reads: %d distinct of %d, largest %d' % (len(set(values)), len(values), max(values)))
    return []


# linked: two instances joined through their adjacent ports
def make_linked(K):
    N = 4000
    channel = Channel(seed=1111, cycles=N, count=8)
    runs = []
    for index, node in enumerate((1, 2)):
        run = Run('linked', N, node_id=node, channel=channel, cancel_taps=K, offset=4 * index)
        m = enable_all(run, 20 + 2 * index)
        for c in ((3, 2, 1, 0), (0, 1, 2, 3))[index]:
            m = configure(run, m, c, preset_taps(channel, 4 * index + c, K), step=WORKLOAD_STEP, adapt=True)
        m += 4
        while m < run.M - 12:
            m = run.carrier_read(m, 3 - 3 * index, TAP + c_tap(K, 0, 1 - index, 0, 1)) + 8
        run.traffic(range(4), 200, N)
        if index == 0:
            run.adjacent('w', 200, N)
        else:
            run.adjacent('e', 200, N)
        runs.append(run)
    return runs


def check_linked(results):
    figures = []
    for index, result in enumerate(results):
        for item in served(result):
            expect(item.status == STATUS_OK, 'linked: packet at %d' % item.t0)
        edge = 3 if index == 0 else 0
        crossing = sum(1 for out in result.core_out if out['adje' if index == 0 else 'adjw'][0])
        result.run.notes.append('instance %s: %d decision words crossed' % ('AB'[index], crossing))
        symbols, errors, tentative = symbol_errors(result, edge, 1500, result.run.N - 20)
        figures.append((4 * index + edge, symbols, errors, tentative))
    expect_equalized('linked', figures)
    return figures


# wrap_corners: butterfly products at the corner of their range
CORNER_TAP = (-2048, -2048)
CORNER_SAMPLE = (-128, -128)
NEAR_TAPS = [(-2048, -2047), (-2047, -2048)]
NEAR_SAMPLES = [(-128, -127), (-127, -128)]

# Lanes for the product that is not at the corner, across the sample range
OTHER_SAMPLES = [(0, 0), (-128, -127), (127, 127), (-128, 127), (-127, -128), (127, -128), (-1, -1), (64, -96)]

# Canceller taps k = 0 of polarization X that put a neighbour's tentative
# decisions of both polarizations into the own soft symbols, one part each.
EXPOSE_TAPS = [(16, 0), (0, 16)]

CORNER_PATTERNS = ('X', 'Y', 'XY')


def lane_bits(value):
    return (value[0] & 0xFF) | ((value[1] & 0xFF) << 8)


def pack_lanes(lanes):
    return sum(lane_bits(value) << (16 * lane) for lane, value in enumerate(lanes))


class CornerStimulus:
    """Input words of wrap_corners: small random lanes, with the corner blocks written over them."""

    def __init__(self, seed, cycles):
        rng = random.Random(seed)
        self.words = [[pack_lanes([(rng.randint(-8, 8), rng.randint(-8, 8)) for _ in range(4)])
                       for _ in range(cycles)] for _ in range(4)]

    def word(self, carrier, cycle):
        return self.words[carrier][cycle]

    def junk_word(self, carrier, cycle):
        # Every lane of an invalid word sits at the corner, which the input station must not take.
        return pack_lanes([CORNER_SAMPLE] * 4)

    def decisions(self, carrier, cycle):
        return 0


def corner_burst(run, stimulus, carrier, start, taps):
    """Every pair of slot patterns twice, then two blocks next to the corner, with one gap.

    A slot pattern puts input lane X, Y or both of one symbol slot at the
    corner. Each block is recorded with the products at the corner of each
    output lane (p, s), by input polarization q.
    """
    pairs = [(first, second) for first in CORNER_PATTERNS for second in CORNER_PATTERNS] * 2
    pairs += [('near', 'near')] * 2
    T = start
    for index, pair in enumerate(pairs):
        if index == 5:
            run.valid[carrier][T] = 0
            T += 1
        lanes = [None] * 4
        for s, pattern in enumerate(pair):
            other = OTHER_SAMPLES[(2 * index + s + carrier) % len(OTHER_SAMPLES)]
            lanes[s], lanes[2 + s] = {'X': (CORNER_SAMPLE, other), 'Y': (other, CORNER_SAMPLE),
                                      'XY': (CORNER_SAMPLE, CORNER_SAMPLE), 'near': NEAR_SAMPLES}[pattern]
        stimulus.words[carrier][T] = pack_lanes(lanes)
        corners = {}
        for p in range(2):
            for s in range(2):
                corners[(p, s)] = [q for q in range(2)
                                   if taps[2 * p + q] == CORNER_TAP and lanes[2 * q + s] == CORNER_SAMPLE]
        run.blocks.append((carrier, T, corners))
        T += 1
    return T


def make_wrap_corners(K):
    N = 4000
    stimulus = CornerStimulus(seed=1313, cycles=N)
    run = Run('wrap_corners', N, node_id=14, channel=stimulus, cancel_taps=K)
    run.traffic(range(4), 200, N)
    run.blocks = []
    run.reads = []

    # every butterfly tap at the corner, the neighbours' decisions into carriers 0 and 3
    m = enable_all(run, 20)
    for c in range(4):
        m = configure(run, m, c, [(index, CORNER_TAP) for index in range(4)])
    m = configure(run, m, 0, [(c_tap(K, 0, 1, q, 0), EXPOSE_TAPS[q]) for q in range(2)])
    m = configure(run, m, 3, [(c_tap(K, 0, 0, q, 0), EXPOSE_TAPS[q]) for q in range(2)])
    T = carrier_performed(write_made(m - 8)) + 10
    for c in range(4):
        T = corner_burst(run, stimulus, c, T, [CORNER_TAP] * 4) + 10

    # Tap c of carrier c next to the corner, written once every block above has
    # read its taps in stage 2, so that a corner lane meets it in one product.
    m = max(m, -(-(T + 2 - 15) // 10) - 8)
    for c in range(4):
        m = run.carrier_write(m, c, TAP + c, tap_word(NEAR_TAPS[c % 2]))
    T = carrier_performed(write_made(m - 8)) + 10
    for c in range(4):
        taps = [CORNER_TAP] * 4
        taps[c] = NEAR_TAPS[c % 2]
        T = corner_burst(run, stimulus, c, T, taps) + 10
    expect(T + LATENCY < N, 'wrap_corners: the last corner block leaves after the run')

    # The LMS engine stays idle, so the taps read back as written.
    for c in range(4):
        for index, value in ((c, NEAR_TAPS[c % 2]), ((c + 1) % 4, CORNER_TAP)):
            run.reads.append((m, tap_readback(index, tap_word(value))))
            m = run.carrier_read(m, c, TAP + index)
        run.reads.append((m, 0))
        m = run.carrier_read(m, c, STATUS)
    expect(m + 15 < run.M, 'wrap_corners: the last read leaves after the run')
    return [run]


def wrapped_butterfly(self, block):
    """The butterfly of release 2.0: products kept in 20 bits and their sums in 21, so the corner wraps."""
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
                acc_re += sext(h[0] * x[0] - h[1] * x[1], 20)
                acc_im += sext(h[0] * x[1] + h[1] * x[0], 20)
            value = (sext(sext(acc_re, 21) >> 8, 14), sext(sext(acc_im, 21) >> 8, 14))
            y.append(value)
            nibble = slice_index(value[0], 256) | (slice_index(value[1], 256) << 2)
            dec |= nibble << (4 * (2 * p + s))
    block.y = y
    block.dec = dec


@contextlib.contextmanager
def wrapping_products():
    exact = Carrier.butterfly
    Carrier.butterfly = wrapped_butterfly
    try:
        yield
    finally:
        Carrier.butterfly = exact


def lane_of(word, lane, bits=16):
    return (word >> (bits * lane)) & ((1 << bits) - 1)


def check_wrap_corners(results):
    """Every output lane meets each kind of corner, and wrapped products change what the bench compares."""
    result = results[0]
    run = result.run
    for item in served(result):
        expect(item.status == STATUS_OK, 'wrap_corners: packet at %d status %s' % (item.t0, item.status))
    for t0, value in run.reads:
        expect_on_time(result, t0, data=value)
    no_assumption_events(result)

    with wrapping_products():
        wrapped = simulate([run])[0]

    # decisions of carriers 0 and 3 leave on the adjacent outputs, those of
    # carriers 1 and 2 reach the X lanes of carriers 0 and 3 through their cancellers
    kinds = {}
    lanes_hit = 0
    for carrier, T, corners in run.blocks:
        expect(result.taken[carrier][T], 'wrap_corners: carrier %d block of cycle %d not taken' % (carrier, T))
        for (p, s), products in corners.items():
            if not products:
                continue
            kind = 'both' if len(products) == 2 else 'q%d' % products[0]
            kinds.setdefault((carrier, p, s), set()).add(kind)
            lanes_hit += 1
            lane = 2 * p + s
            soft = [r.soft_word[carrier][T + LATENCY] for r in (result, wrapped)]
            expect(lane_of(soft[0], lane) != lane_of(soft[1], lane),
                   'wrap_corners: carrier %d lane %d of cycle %d: soft symbol unchanged' % (carrier, lane, T))
            if carrier in (0, 3):
                side = 'adjw' if carrier == 0 else 'adje'
                outputs = [r.core_out[T + 5][side] for r in (result, wrapped)]
                expect(outputs[0][0] and lane_of(outputs[0][1], lane, 4) != lane_of(outputs[1][1], lane, 4),
                       'wrap_corners: carrier %d lane %d of cycle %d: decision unchanged' % (carrier, lane, T))
            else:
                neighbour = 0 if carrier == 1 else 3
                soft = [r.soft_word[neighbour][T + LATENCY] for r in (result, wrapped)]
                expect(lane_of(soft[0], s) != lane_of(soft[1], s),
                       'wrap_corners: carrier %d lane %d of cycle %d: decision not seen by carrier %d' % (
                           carrier, lane, T, neighbour))
    for carrier in range(4):
        for p in range(2):
            for s in range(2):
                found = kinds.get((carrier, p, s), set())
                expect(found == {'q0', 'q1', 'both'},
                       'wrap_corners: carrier %d lane (%d, %d) meets only %s' % (carrier, p, s, sorted(found)))
    changed = sum(1 for c in range(4) for T in range(run.N) if result.soft_word[c][T] != wrapped.soft_word[c][T])
    run.notes.append('%d corner blocks, %d output lanes with a product at the corner; wrapped products change '
                     '%d soft words' % (len(run.blocks), lanes_hit, changed))
    return []


RUNS = {
    'workload': (make_workload, check_workload),
    'reset_core': (make_reset_core, check_reset_core),
    'reset_ring': (make_reset_ring, check_reset_ring),
    'reset_sweep': (make_reset_sweep, check_reset_sweep),
    'reset_bridge': (make_reset_bridge, check_reset_bridge),
    'carrier_ctrl': (make_carrier_ctrl, check_carrier_ctrl),
    'edge_link': (make_edge_link, check_edge_link),
    'lms_dfe': (make_lms_dfe, check_lms_dfe),
    'ring_burst': (make_ring_burst, check_ring_burst),
    'valid_gaps': (make_valid_gaps, check_valid_gaps),
    'monitor': (make_monitor, check_monitor),
    'linked': (make_linked, check_linked),
    'wrap_corners': (make_wrap_corners, check_wrap_corners),
}


def summary(name, results, figures):
    run = results[0].run
    packets = sum(len(served(r)) for r in results)
    text = '%s: %d core cycles, %d ring cycles, %d packets for the node' % (name, run.N, run.M, packets)
    for note in (note for r in results for note in r.run.notes):
        text += '; ' + note
    if figures:
        parts = []
        for c, symbols, errors, tentative in figures:
            parts.append('c%d SER %.2e (tentative %.2e, %d symbols)' % (
                c, errors / max(symbols, 1), tentative / max(symbols, 1), symbols))
        text += '; ' + ', '.join(parts)
    return text


def command(grade):
    return COMMAND + (' --grade ' + grade if grade else '')


def build(task):
    name, out, K, grade = task
    use_grade(grade)
    make, check = RUNS[name]
    runs = make(K)
    results = simulate(runs, links=len(runs) == 2)
    figures = check(results)
    folder = os.path.join(out, name)
    if len(results) == 1:
        write_vectors(folder, results[0])
    else:
        write_vectors(folder, results[0], prefix='a_')
        write_vectors(folder, results[1], prefix='b_')
    with open(os.path.join(folder, 'README'), 'w') as handle:
        handle.write('Generated by %s from the reference model; do not edit.\n' % command(grade))
    return summary(name, results, figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--grade', default='', choices=sorted(GRADE_REVISIONS),
                        help="part: sg2 for speed grade 2, w for outline W, or '' for the 1.0 GHz grade")
    parser.add_argument('--out', help='default tests/cases, or tests/cases_GRADE for a speed grade')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--cancel-taps', type=int, default=2)
    parser.add_argument('runs', nargs='*')
    args = parser.parse_args()
    out = args.out or 'tests/cases' + ('_' + args.grade if args.grade else '')
    names = args.runs or list(RUNS)
    tasks = [(name, out, args.cancel_taps, args.grade) for name in names]
    jobs = max(1, min(args.jobs, 4, len(tasks)))
    if jobs == 1:
        lines = [build(task) for task in tasks]
    else:
        with multiprocessing.Pool(jobs) as pool:
            lines = pool.map(build, tasks)
    for line in lines:
        print(line)


if __name__ == '__main__':
    main()
