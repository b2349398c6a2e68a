"""Stimulus channel: DP-16QAM carriers with mixing, ISI, crosstalk and noise."""

import numpy as np

GRID = 32.0


class Channel:
    """Received samples of a row of adjacent carriers, one block per core cycle.

    Carriers 1 .. count are received and quantized; carriers 0 and count + 1
    only exist to send crosstalk and to stand for the adjacent instances,
    whose decisions reach the block on its west and east ports.
    """

    def __init__(self, seed, cycles, count=4, attenuation=0.72, angle=0.25, isi=None,
                 crosstalk=0.04, noise=1.5, strong_carriers=None):
        rng = np.random.default_rng(seed)
        self.cycles = cycles
        self.count = count
        symbols = 2 * cycles + 8
        total = count + 2

        # symbol indices per carrier, polarization and part
        self.index = rng.integers(0, 4, size=(total, 2, 2, symbols))
        values = GRID * (2 * self.index - 3)
        sent = values[:, :, 0, :] + 1j * values[:, :, 1, :]

        self.mixing = []
        self.isi = []
        self.crosstalk = []
        received = np.zeros((total, 2, symbols), dtype=complex)
        for car in range(1, count + 1):
            theta = angle * rng.uniform(0.5, 1.0)
            phases = np.exp(1j * rng.uniform(-np.pi / 6, np.pi / 6, size=4))
            mix = attenuation * np.array([[np.cos(theta) * phases[0], -np.sin(theta) * phases[1]],
                                          [np.sin(theta) * phases[2], np.cos(theta) * phases[3]]])
            taps = isi if isi is not None else [0.12, 0.06, 0.03, 0.02]
            if strong_carriers is not None and car - 1 in strong_carriers:
                taps = strong_carriers[car - 1]
            post = np.array([m * np.exp(1j * rng.uniform(-np.pi, np.pi)) for m in taps])

            # own ISI, then the polarization mixing
            with_isi = sent[car].copy()
            for k, b in enumerate(post, start=1):
                with_isi[:, k:] += b * sent[car][:, :-k]
            own = mix @ with_isi

            # neighbour crosstalk at symbol offsets -1, 0, +1
            xt = crosstalk * (rng.standard_normal((2, 2, 2, 3)) + 1j * rng.standard_normal((2, 2, 2, 3))) / 2
            leak = np.zeros((2, symbols), dtype=complex)
            for p in range(2):
                for side, neighbour in enumerate((car - 1, car + 1)):
                    for q in range(2):
                        for o_index, offset in enumerate((-1, 0, 1)):
                            shifted = np.roll(sent[neighbour][q], -offset)
                            leak[p] += xt[p, side, q, o_index] * shifted

            noise_part = noise * (rng.standard_normal((2, symbols)) + 1j * rng.standard_normal((2, symbols)))
            received[car] = own + leak + noise_part
            self.mixing.append(mix)
            self.isi.append(post)
            self.crosstalk.append(xt)

        # quantize to the 8-bit sample format
        self.re = np.clip(np.rint(received.real), -128, 127).astype(int)
        self.im = np.clip(np.rint(received.imag), -128, 127).astype(int)
        self.junk = rng.integers(0, 1 << 62, size=(total, cycles)) ^ (rng.integers(0, 4, size=(total, cycles)) << 62)

    def word(self, carrier, cycle):
        """64-bit input word of carrier 0..count-1 for the block of this cycle."""
        car = carrier + 1
        value = 0
        for lane in range(4):
            p, s = divmod(lane, 2)
            t = 2 * cycle + s
            bits = (int(self.re[car, p, t]) & 0xFF) | ((int(self.im[car, p, t]) & 0xFF) << 8)
            value |= bits << (16 * lane)
        return value

    def junk_word(self, carrier, cycle):
        return int(self.junk[carrier + 1, cycle]) & ((1 << 64) - 1)

    def decisions(self, carrier, cycle):
        """True decision word of carrier -1 .. count for the block of this cycle."""
        car = carrier + 1
        value = 0
        for lane in range(4):
            p, s = divmod(lane, 2)
            t = 2 * cycle + s
            nibble = int(self.index[car, p, 0, t]) | (int(self.index[car, p, 1, t]) << 2)
            value |= nibble << (4 * lane)
        return value

    def ideal_butterfly(self, carrier):
        """Butterfly taps that undo the mixing, as (re, im) in 1/1024 units, order hXX, hXY, hYX, hYY."""
        inverse = np.linalg.inv(self.mixing[carrier])
        taps = []
        for p in range(2):
            for q in range(2):
                value = 1024 * inverse[p, q]
                taps.append((int(round(value.real)), int(round(value.imag))))
        return taps

    def ideal_feedback(self, carrier):
        """Feedback taps b[p][1..4] that match the ISI, in quarter-sample units per decision unit."""
        return [(int(round(128 * b.real)), int(round(128 * b.imag))) for b in self.isi[carrier]]

    def ideal_canceller(self, carrier, cancel_taps):
        """Canceller taps c[p][side][q][k] after the ideal butterfly."""
        inverse = np.linalg.inv(self.mixing[carrier])
        xt = self.crosstalk[carrier]
        offsets = [k - (cancel_taps - 1) // 2 for k in range(cancel_taps)]
        taps = {}
        for p in range(2):
            for side in range(2):
                for q in range(2):
                    for k, offset in enumerate(offsets):
                        value = 0j
                        if -1 <= offset <= 1:
                            value = sum(inverse[p, pp] * xt[pp, side, q, offset + 1] for pp in range(2))
                        value *= 4 * GRID
                        taps[(p, side, q, k)] = (int(round(value.real)), int(round(value.imag)))
        return taps
