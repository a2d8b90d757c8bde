"""Self-tests of the reference model."""

import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import arith, casefile, search, signal, system  # noqa: E402
from model.arith import wrap24  # noqa: E402


def test_sine_table():
    for p in range(1024):
        ideal = 511 * math.sin(2 * math.pi * (p + 0.5) / 1024)
        assert abs(arith.sine(p) - ideal) <= 0.5
        ideal = 511 * math.cos(2 * math.pi * (p + 0.5) / 1024)
        assert abs(arith.cosine(p) - ideal) <= 0.5001 + 511 * 2 * math.pi / 1024


def test_twiddle_table():
    for k in range(256):
        real, imag = arith.twiddle(k)
        assert abs(real - 32767 * math.cos(2 * math.pi * k / 512)) <= 0.5
        assert abs(imag - 32767 * math.sin(2 * math.pi * k / 512)) <= 0.5


def test_reciprocal_table():
    assert arith.RECIPROCAL_TABLE[0] == 16384
    assert arith.RECIPROCAL_TABLE[63] == (1 << 20) // 127
    assert len(arith.RECIPROCAL_TABLE) == 64


def test_oscillator_closed_form_sf9():
    """The three-accumulator recurrence equals theta(n) = f0 n + r n (n-1) / 2 over a full SF 9 sweep."""
    cases = [
        arith.oscillator_parameters(9, 'up'),
        arith.oscillator_parameters(9, 'down', hypothesis=-1, rate_step=1),
        arith.oscillator_parameters(9, 'up', f_b=wrap24(-37 << 14), r_b=wrap24(-3)),
        arith.oscillator_parameters(9, 'up', f_b=0x7FFFFF, r_b=0x000123),
        (0x800000, 0x7FFFFF),
    ]
    for f0, r in cases:
        recurrence = arith.oscillator_recurrence(512, f0, r)
        closed = arith.oscillator_closed(512, f0, r)
        assert recurrence == closed


def test_odd_phase_needs_third_accumulator():
    """Recovering f from g = 2f + r modulo 2^24 is wrong by 2^23 for about half the samples of a sweep."""
    f0, r = arith.oscillator_parameters(9, 'up')
    closed = arith.oscillator_closed(512, f0, r)
    wrong = 0
    phase, step = 0, wrap24(2 * f0 + r)
    for m in range(256):
        frequency = ((step - r) & arith.MASK24) >> 1
        if wrap24(phase + frequency) != closed[2 * m + 1]:
            wrong += 1
        phase = wrap24(phase + step)
        step = wrap24(step + 4 * r)
    assert 64 < wrong < 192


def fixed_fft_of(values, sf, plan_stride=False):
    re = np.round(values.real).astype(np.int64)
    im = np.round(values.imag).astype(np.int64)
    out_re, out_im = arith.fft(re, im, sf, plan_stride)
    reference = np.fft.fft(re + 1j * im) / (1 << sf)
    return out_re + 1j * out_im, reference


def test_fft_tone_against_numpy():
    for sf in (7, 8, 9):
        n_points = 1 << sf
        n = np.arange(n_points)
        for k in (0, 1, 5, n_points // 2 - 1, n_points // 2, n_points - 3):
            tone = 12000 * np.exp(2j * np.pi * (k + 0.3) * n / n_points)
            result, reference = fixed_fft_of(tone, sf)
            # Flooring at every stage leaves at most about one LSB per stage
            assert np.max(np.abs(result - reference)) <= sf + 1
            assert int(np.argmax(np.abs(result))) == int(np.argmax(np.abs(reference)))


def test_fft_random_against_numpy():
    generator = np.random.default_rng(7)
    for sf in (7, 8, 9):
        n_points = 1 << sf
        values = generator.integers(-16000, 16000, n_points) + 1j * generator.integers(-16000, 16000, n_points)
        result, reference = fixed_fft_of(values, sf)
        assert np.max(np.abs(result - reference)) <= sf + 1


def test_plan_twiddle_stride_fails_below_sf9():
    """(a mod 2^s) << (SF - 1 - s) is the right stride only at SF 9."""
    n_points = 128
    tone = 12000 * np.exp(2j * np.pi * 5 * np.arange(n_points) / n_points)
    result, reference = fixed_fft_of(tone, 7, plan_stride=True)
    assert np.max(np.abs(result - reference)) > 1000
    tone = 12000 * np.exp(2j * np.pi * 5 * np.arange(512) / 512)
    result, reference = fixed_fft_of(tone, 9, plan_stride=True)
    assert np.max(np.abs(result - reference)) <= 10


def test_halfband():
    assert sum(arith.HALFBAND_TAPS.values()) == 4096
    delay = [1000] * 15
    assert arith.halfband_output(delay) == 1000
    taps = np.zeros(15)
    for position, value in arith.HALFBAND_TAPS.items():
        taps[position] = value / 4096.0
    # Bin k of 4096 is k / 4096 of the input rate
    response = 20 * np.log10(np.abs(np.fft.fft(taps, 4096)) + 1e-12)
    assert response[:513].min() > -0.1
    assert abs(response[1024] + 6.02) < 0.01
    assert response[1536:2049].max() < -39.0
    assert response[1545:2049].max() < -40.0


def test_normalizer():
    level, i, q, shift = arith.normalizer_step(0, 1000, -300)
    assert (level, shift) == (16000, 4)
    assert (i, q) == ((1000 + 8) >> 4, (-300 + 8) >> 4)
    level, i, q, shift = arith.normalizer_step(level, 10, 0)
    assert level == 16000 - (16000 >> 6)
    level, i, q, shift = arith.normalizer_step(0, 95, 0)
    assert (shift, i) == (0, 95)
    level, i, q, shift = arith.normalizer_step(0, -2500, 2500)
    assert (shift, i, q) == (5, -78, 78)


def test_dechirp_of_reference_is_dc():
    f0, r = arith.oscillator_parameters(7, 'up')
    theta = arith.oscillator_closed(128, f0, r)
    samples = [100 * np.exp(2j * np.pi * t / (1 << 24)) for t in theta]
    re, im = arith.dechirp([int(round(s.real)) for s in samples], [int(round(s.imag)) for s in samples], theta)
    assert np.all(re > 12000) and np.all(np.abs(im) < 600)


def test_peak_detector_wrap_and_ties():
    n_points = 128
    re = np.zeros(n_points, dtype=np.int64)
    im = np.zeros(n_points, dtype=np.int64)
    re[0] = 1000
    re[n_points - 1] = 300
    re[1] = 200
    re[63] = 1000
    re[64] = 700
    re[62] = 100
    peak = arith.peak_detect(re, im, 7, 0x50)
    assert peak.bins == [0, 63, 64]
    assert peak.left[0] == 300 * 300 and peak.right[0] == 200 * 200
    assert peak.left[1] == 100 * 100 and peak.right[1] == 700 * 700
    assert peak.left[2] == 1000 * 1000
    total = 2 * 1000 ** 2 + 300 ** 2 + 200 ** 2 + 700 ** 2 + 100 ** 2
    assert peak.threshold == (0x50 * (total >> 7)) >> 4
    assert peak.above == [True, True, True]


def test_interpolation():
    assert arith.interpolate(1000, 500, 500) == 0
    assert arith.interpolate(1000, 1000, 1000) == 0
    for p0, pm, pp in ((1000000, 200000, 600000), (5000, 4000, 100), (70000, 69000, 69900), (40, 10, 30)):
        exact = 32 * (pp - pm) / (2 * p0 - pm - pp)
        assert abs(arith.interpolate(p0, pm, pp) - max(-32, min(31, exact))) <= 1.0
    assert arith.interpolate(100, 0, 1000) == 0
    assert arith.interpolate(1000, 0, 990) == 31
    assert arith.interpolate(1000, 990, 0) == -32


def test_loop_update():
    f_b, r_b = arith.loop_update(0, 0, 0, 7)
    assert (f_b, r_b) == (0, 0)
    f_b, r_b = arith.loop_update(0, 0, 32, 7)
    ferr = 32 << 11
    rate = (ferr + (1 << 9)) >> 10
    assert r_b == rate and f_b == ((ferr + 1) >> 1) + (rate << 7)
    f_b, r_b = arith.loop_update(5, 0, -32, 9)
    assert arith.signed24(r_b) == (-(32 << 9) + (1 << 11)) >> 12
    assert arith.signed24(f_b) == 5 + ((-(32 << 9) + 1) >> 1) + (arith.signed24(r_b) << 9)


def test_pairing():
    for sf in (7, 8, 9):
        n_points = 1 << sf
        for delta in (5, n_points // 4, n_points // 2 - 9, n_points // 2 + 9, n_points - 3):
            for nu in (0, 3, -7, n_points // 8):
                window = 5000
                k_u = (delta + nu) % n_points
                k_d = (nu - delta) % n_points
                start, nu2, found_delta, down_start = search.pair(k_u, k_d, window, sf)
                assert nu2 == 2 * nu and found_delta == delta
                expected = window - delta if delta < n_points // 2 else window - delta + n_points
                assert down_start == expected and start == expected + 2 * n_points


class FakePeak:
    def __init__(self, bins, powers, above):
        self.bins = bins
        self.powers = powers
        self.above = above


def test_search_slot():
    slot = search.Slot()
    n_points = 128
    search.up_job(slot, FakePeak([10, 50, 90], [900, 100, 50], [True, False, False]), n_points, 3)
    assert (slot.state, slot.count, slot.bin) == (search.RUN, 1, 10)
    search.up_job(slot, FakePeak([70, 11, 5], [900, 800, 50], [True, True, False]), n_points, 3)
    assert (slot.state, slot.count, slot.bin) == (search.RUN, 2, 11)
    search.up_job(slot, FakePeak([12, 3, 4], [700, 1, 1], [True, False, False]), n_points, 3)
    assert (slot.state, slot.bin, slot.power) == (search.CANDIDATE, 12, 700)
    assert search.down_job(slot, FakePeak([40, 1, 2], [600, 1, 1], [True, False, False]), 4000, 7) is None
    for wait in range(3):
        search.up_job(slot, FakePeak([100, 1, 2], [600, 1, 1], [True, False, False]), n_points, 3)
        assert (slot.state, slot.count, slot.power) == (search.CANDIDATE, wait + 1, 0)
    search.up_job(slot, FakePeak([100, 1, 2], [600, 1, 1], [True, False, False]), n_points, 3)
    assert slot.state == search.IDLE
    slot.clear()
    search.up_job(slot, FakePeak([127, 1, 2], [600, 1, 1], [True, False, False]), n_points, 2)
    search.up_job(slot, FakePeak([0, 1, 2], [600, 1, 1], [True, False, False]), n_points, 2)
    assert (slot.state, slot.bin) == (search.CANDIDATE, 0)
    assert search.down_job(slot, FakePeak([40, 1, 2], [601, 1, 1], [True, False, False]), 4000, 7) is not None
    assert slot.state == search.IDLE


def test_decoded_burst():
    stimulus = system.Stimulus()
    stimulus.write(system.REG_TRACK, 3 | (6 << 8))
    stimulus.write(system.REG_CHAN + 1, 1)
    stimulus.idle(32)
    symbols = [7, 120, 64, 1, 99, 33]
    burst = signal.Burst(7, start=176.0, symbols=symbols, preamble=5, offset=-3.0, amplitude=900)
    samples = signal.channel_inputs(int(2 * (burst.end + 128)), [burst], noise=60.0, seed=3)
    for i, q in samples:
        stimulus.sample(1, i, q)
    model = system.run(stimulus.entries, system.NOMINAL, 24)
    records = [record.word for record in model.delivered if record.row == 4]
    assert [(word >> 14) & 511 for word in records[:-1]] == symbols
    assert [word & 127 for word in records[:-1]] == list(range(6))
    assert records[-1] == (1 << 30) | (4 << 25) | (3 << 23) | 6
    assert model.merged == 5


def test_output_admission():
    model = system.Demod()
    model.sym_ready = False
    for count in range(9):
        model.enter_symbol(system.Record(count, 'symbol', row=0))
    assert len(model.fifo) == 7 and model.record_drops == 2
    assert model.read(system.REG_ID)
    assert not model.read(system.REG_ID)
    model.finish_close(model.rows[0], 0)
    assert len(model.close_queue) == 1
    model.time = 10 * system.T_CORE
    model.sym_ready = True
    model.advance_output(model.time + 3 * system.T_CORE)
    assert not model.close_queue


def test_case_files():
    directory = os.path.join(ROOT, 'tests', 'cases')
    names = sorted(os.listdir(directory)) if os.path.isdir(directory) else []
    names = [name for name in names if os.path.isdir(os.path.join(directory, name))]
    assert names, 'no cases written'
    for name in names:
        stimulus = casefile.read_hex(os.path.join(directory, name, 'stimulus.hex'))
        expected = casefile.read_hex(os.path.join(directory, name, 'expected.hex'))
        assert all(entry < (1 << 32) for entry in stimulus)
        assert all(entry < (1 << 35) for entry in expected)
        ops = [entry >> 28 for entry in stimulus]
        index = 0
        while index < len(ops):
            assert ops[index] in range(9), '%s: op %d' % (name, ops[index])
            if ops[index] == 4:
                assert ops[index + 1] == 1
            index += 2 if ops[index] == 1 else 1
        with open(os.path.join(directory, name, 'notes.txt')) as handle:
            assert handle.readline().startswith('Generated by model/gen_cases.py')


def test_sf9_sweep_sees_frequency_error():
    """sf9_sweep decodes a different first symbol when the odd-sample frequency gains 8 a pair too many."""
    def fast_frequency(length, f0, r, phase0=0):
        phase = wrap24(phase0)
        frequency = wrap24(f0)
        step = wrap24(2 * f0 + r)
        theta = []
        for _ in range(length // 2):
            theta.append(phase)
            theta.append(wrap24(phase + frequency))
            phase = wrap24(phase + step)
            frequency = wrap24(frequency + ((2 * r) | 8))
            step = wrap24(step + 4 * r)
        return theta

    entries = casefile.read_hex(os.path.join(ROOT, 'tests', 'cases', 'sf9_sweep', 'stimulus.hex'))
    good = system.run(entries, system.NOMINAL, 21)
    recurrence = arith.oscillator_recurrence
    arith.oscillator_recurrence = fast_frequency
    try:
        wrong = system.run(entries, system.NOMINAL, 21)
    finally:
        arith.oscillator_recurrence = recurrence
    good_values = [(record.word >> 14) & 511 for record in good.delivered if record.kind == 'symbol']
    wrong_values = [(record.word >> 14) & 511 for record in wrong.delivered if record.kind == 'symbol']
    assert good_values == [511, 256, 1]
    assert wrong_values[0] == 510


# False-alarm rate of the reset threshold

def exact_false_alarm_rate(alpha, n_points):
    """P(max P_k > alpha * sum P / N) for N exponential bins, summed by inclusion and exclusion."""
    total = 0.0
    j = 1
    while j * alpha < n_points:
        total += (-1) ** (j + 1) * math.comb(n_points, j) * (1 - j * alpha / n_points) ** (n_points - 1)
        j += 1
    return total


def halfband_lanes(inputs):
    """Halfband outputs of many channels at once, inputs shaped (lanes, count)."""
    padded = np.concatenate([np.zeros((inputs.shape[0], 14), dtype=np.int64), inputs], axis=1)
    count = inputs.shape[1]

    def tap(delay):
        return padded[:, 14 - delay + 1:14 - delay + count:2]

    acc = (2048 * tap(7) + 1223 * (tap(6) + tap(8)) - 241 * (tap(4) + tap(10))
           + 45 * (tap(2) + tap(12)) - 3 * (tap(0) + tap(14)))
    return (acc + 2048) >> 12


def normalizer_lanes(yi, yq):
    level = np.zeros(yi.shape[0], dtype=np.int64)
    out_i = np.empty_like(yi)
    out_q = np.empty_like(yq)
    for n in range(yi.shape[1]):
        magnitude = np.maximum(np.abs(yi[:, n]), np.abs(yq[:, n]))
        level = np.maximum(magnitude << 4, level - (level >> 6))
        shift = np.full(level.shape, 6, dtype=np.int64)
        for e in range(6, -1, -1):
            shift = np.where((level >> (4 + e)) < 96, e, shift)
        rounding = (1 << shift) >> 1
        out_i[:, n] = np.clip((yi[:, n] + rounding) >> shift, -128, 127)
        out_q[:, n] = np.clip((yq[:, n] + rounding) >> shift, -128, 127)
    return out_i, out_q


def noise_chips(lanes, chips, sigma, seed):
    """8-bit front-end output of complex Gaussian noise at the 12-bit input, one stream per lane."""
    generator = np.random.default_rng(seed)
    shape = (lanes, 2 * chips)
    inputs_i = np.clip(np.round(sigma * generator.standard_normal(shape)), -2048, 2047).astype(np.int64)
    inputs_q = np.clip(np.round(sigma * generator.standard_normal(shape)), -2048, 2047).astype(np.int64)
    return inputs_i, inputs_q, normalizer_lanes(halfband_lanes(inputs_i), halfband_lanes(inputs_q))


def test_noise_front_end_lanes_match_model():
    inputs_i, inputs_q, (chips_i, chips_q) = noise_chips(3, 300, 100.0, 5)
    for lane in range(3):
        channel = system.FrontEndChannel()
        expected = [channel.take(int(i), int(q)) for i, q in zip(inputs_i[lane], inputs_q[lane])]
        expected = [chip for chip in expected if chip is not None]
        assert expected == list(zip(chips_i[lane].tolist(), chips_q[lane].tolist()))


def noise_windows(sf, windows, seed, sigma=100.0):
    """Largest bin power and bin-power sum of up-job windows on noise alone, plus the first window's data.

    Every window has its own stream and starts 128 chips in, once the normalizer's level has built up.
    """
    n_points = 1 << sf
    settle = 128
    theta = arith.oscillator_recurrence(n_points, *arith.oscillator_parameters(sf, 'up'))
    largest = []
    totals = []
    first = None
    for block in range(0, windows, 10000):
        lanes = min(10000, windows - block)
        _, _, (chips_i, chips_q) = noise_chips(lanes, settle + n_points, sigma, seed * 1000 + block // 10000)
        chips_i = chips_i[:, settle:]
        chips_q = chips_q[:, settle:]
        re, im = arith.dechirp(chips_i, chips_q, theta)
        out_re, out_im = arith.fft(re, im, sf)
        power = out_re ** 2 + out_im ** 2
        largest.append(power.max(axis=1))
        totals.append(power.sum(axis=1))
        if first is None:
            first = (chips_i[0], chips_q[0], out_re[0], out_im[0])
    return np.concatenate(largest), np.concatenate(totals), first


def test_false_alarm_rate_of_reset_alpha():
    """Monte-Carlo of the noise-only rate against the exact figure, through the front end and the transform."""
    reset_alpha = system.Demod(system.NOMINAL, 1).alpha
    windows = {7: 30000, 8: 30000, 9: 60000}
    for sf in (7, 8, 9):
        n_points = 1 << sf
        largest, totals, first = noise_windows(sf, windows[sf], seed=sf)

        # The batch follows the per-window model
        chips_i, chips_q, out_re, out_im = first
        theta = arith.oscillator_recurrence(n_points, *arith.oscillator_parameters(sf, 'up'))
        single = arith.transform(chips_i.tolist(), chips_q.tolist(), sf, *arith.oscillator_parameters(sf, 'up'),
                                 reset_alpha)
        assert single.powers[0] == largest[0] and single.total == totals[0]
        re, im = arith.dechirp(chips_i, chips_q, theta)
        assert np.array_equal(arith.fft(re, im, sf)[0], out_re)

        # The truncations of mean and thr stay far below one step of ALPHA
        assert totals.min() >> sf > 50000
        for alpha in (0x50, 0x90, 0xB6, reset_alpha):
            expected = exact_false_alarm_rate(alpha / 16, n_points)
            alarms = int(np.count_nonzero(largest > arith.detection_threshold(totals, sf, alpha)))
            spread = math.sqrt(len(largest) * expected * (1 - expected))
            print('      SF %d ALPHA 0x%02X: %d of %d noise windows above thr, %.1f expected (%.2e)'
                  % (sf, alpha, alarms, len(largest), len(largest) * expected, expected))
            assert abs(alarms - len(largest) * expected) <= 4 * spread + 2, (sf, hex(alpha), alarms, expected)
        assert exact_false_alarm_rate(reset_alpha / 16, n_points) < 1e-3


def detection_probability(snr, alpha, n_points):
    """P(X > alpha * (X + Y) / N) with the tone's bin X Rician at snr (signal over noise power per bin) and the
    other N - 1 bins' sum Y in Gamma(N - 1)."""
    x = np.linspace(0.0, 400.0, 200001)
    density = np.exp(-(x + snr)) * np.i0(2 * np.sqrt(snr * x))
    tail = np.cumsum(density[::-1])[::-1] * (x[1] - x[0])
    y = np.linspace(n_points - 1 - 8 * math.sqrt(n_points), n_points - 1 + 8 * math.sqrt(n_points), 801)
    weight = np.exp((n_points - 2) * np.log(y) - y - ((n_points - 2) * math.log(n_points - 2) - (n_points - 2)))
    weight /= weight.sum()
    return float((np.interp(alpha * y / (n_points - alpha), x, tail) * weight).sum())


def snr_for_detection(probability, alpha, n_points):
    low, high = 1.0, 200.0
    for _ in range(40):
        middle = math.sqrt(low * high)
        if detection_probability(middle, alpha, n_points) < probability:
            low = middle
        else:
            high = middle
    return 10 * math.log10(middle)


def test_detection_cost_of_reset_alpha():
    """SNR per symbol for 90% detection of a tone on a whole bin, at the reset and at the former value."""
    reset_alpha = system.Demod(system.NOMINAL, 1).alpha
    for sf, at_reset, at_former in ((7, 13.38, 9.80), (8, 13.18, 9.74), (9, 13.08, 9.70)):
        n_points = 1 << sf
        snr = snr_for_detection(0.9, reset_alpha / 16, n_points)
        former = snr_for_detection(0.9, 5.0, n_points)
        print('      SF %d: %.2f dB at ALPHA 0x%02X, %.2f dB at 0x50' % (sf, snr, reset_alpha, former))
        assert abs(snr - at_reset) < 0.02 and abs(former - at_former) < 0.02
