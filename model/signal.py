"""Test bursts at the 2x oversampled input of one channel."""

import numpy as np


def chirp_phase(tau, n_points):
    """Up-chirp phase in cycles over one symbol, tau in chips (0 <= tau < N)."""
    return tau * tau / (2.0 * n_points) - tau / 2.0


class Burst:
    """Preamble of up-chirps, two down-chirps, then data symbols.

    start is the time of the first up-chirp in the channel's chip count (fractions allowed),
    offset the frequency offset in bins, rate a frequency drift in bins per symbol. The last `silent` up-chirps
    of the preamble are sent as silence, as when a fade takes them.
    """

    def __init__(self, sf, start, symbols, preamble=8, offset=0.0, amplitude=1000.0, phase=0.0, rate=0.0,
                 silent=0):
        self.sf = sf
        self.n_points = 1 << sf
        self.start = start
        self.symbols = list(symbols)
        self.preamble = preamble
        self.offset = offset
        self.amplitude = amplitude
        self.phase = phase
        self.rate = rate
        self.silent = silent

    @property
    def length(self):
        return (self.preamble + 2 + len(self.symbols)) * self.n_points

    @property
    def data_start(self):
        return self.start + (self.preamble + 2) * self.n_points

    @property
    def end(self):
        return self.start + self.length

    def evaluate(self, times):
        times = np.asarray(times, dtype=np.float64)
        n = self.n_points
        local = times - self.start
        inside = (local >= 0) & (local < self.length)
        symbol = np.floor(local / n).astype(np.int64)
        tau = local - symbol * n
        cycles = np.zeros_like(local)

        up = inside & (symbol < self.preamble)
        cycles[up] = chirp_phase(tau[up], n)

        down = inside & (symbol >= self.preamble) & (symbol < self.preamble + 2)
        cycles[down] = -chirp_phase(tau[down], n)

        data = inside & (symbol >= self.preamble + 2)
        if np.any(data):
            values = np.array(self.symbols, dtype=np.float64)[symbol[data] - self.preamble - 2]
            shifted = np.mod(tau[data] + values, n)
            cycles[data] = chirp_phase(shifted, n) - chirp_phase(values, n)

        drift = self.rate * local * local / (2.0 * n * n)
        cycles += self.offset * local / n + drift + self.phase
        result = np.zeros(len(times), dtype=np.complex128)
        sent = inside & ~(up & (symbol >= self.preamble - self.silent))
        result[sent] = self.amplitude * np.exp(2j * np.pi * cycles[sent])
        return result


def input_times(first_input, count, chip_base):
    """Chip times of input samples first_input .. first_input + count - 1 of a stream.

    Chip m of the stream (ring count chip_base + m) is centred on input 2m - 6 by the
    halfband's delay, so input i stands at chip time chip_base + (i + 6) / 2.
    """
    index = np.arange(first_input, first_input + count, dtype=np.float64)
    return chip_base + (index + 6.0) / 2.0


def channel_inputs(count, bursts, chip_base=0, noise=0.0, seed=1, first_input=0):
    """12-bit (i, q) input samples of one channel."""
    times = input_times(first_input, count, chip_base)
    signal = np.zeros(count, dtype=np.complex128)
    for burst in bursts:
        signal += burst.evaluate(times)
    if noise:
        generator = np.random.default_rng(seed)
        signal += noise * (generator.standard_normal(count) + 1j * generator.standard_normal(count))
    i = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return list(zip(i.tolist(), q.tolist()))
