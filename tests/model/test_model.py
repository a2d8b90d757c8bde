"""Self-tests of the reference model."""

import collections
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import arith, casefile, search, signal, system  # noqa: E402
from model.arith import signed24, wrap24  # noqa: E402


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
    assert peak.cross_left[0] == 300 * 1000 and peak.cross_right[0] == 200 * 1000
    assert peak.cross_left[1] == 100 * 1000 and peak.cross_right[1] == 700 * 1000
    assert peak.cross_left[2] == 1000 * 700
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


def test_interpolation_cross():
    # A tone d bins above bin 20 in a rectangular window reads 64 d, floored and within the reciprocal table's
    # 1.6%, through zero and out to a half bin
    n_points = 128
    for d in np.linspace(-0.49, 0.49, 99):
        tone = 4000 * np.exp(2j * np.pi * (20 + d) * np.arange(n_points) / n_points + 0.7j)
        spectrum = np.fft.fft(tone) / 8
        re = np.round(spectrum.real).astype(np.int64)
        im = np.round(spectrum.imag).astype(np.int64)
        peak = arith.peak_detect(re, im, 7, 0x50)
        assert peak.bins[0] == 20
        eps = arith.interpolate_cross(peak.powers[0], peak.cross_left[0], peak.cross_right[0])
        assert abs(eps - max(-32, min(31, 64 * d))) <= 1.5, (d, eps)
    assert arith.interpolate_cross(1000, 0, 0) == 0
    assert arith.interpolate_cross(100, 100, 100) == 0


def test_loop_update():
    # A weak symbol only adds the rate, whole steps and 1/32 steps alike
    assert arith.loop_update(100, 3, 0, None, 7, False) == (100 + (3 << 7), 3, 0)
    assert arith.loop_update(100, 3, 16, None, 9, False) == (100 + (3 << 9) + (16 << 4), 3, 16)
    assert arith.loop_update(100, 3, 16, None, 9, True) == (100 + (3 << 9) + (16 << 4), 3, 16)

    # Every eps moves the loop, by its centre 2 eps + 1. At SF 7 the rate moves by c/4 steps.
    assert arith.loop_update(0, 0, 0, 0, 7, False) == (((1 << 10) >> 3) + (8 << 2), 0, 8)
    assert arith.loop_update(0, 0, 0, 4, 7, False) == (((9 << 10) >> 3) + (9 << 5), 2, 8)
    f_b, r_b, fraction = arith.loop_update(0, 0, 0, -5, 7, False)
    assert (arith.signed24(r_b), fraction) == (-3, 24)
    assert arith.signed24(f_b) == ((-9 << 10) >> 3) + ((-72) << 2)

    # At SF 8 by c/16 steps, at SF 9 by c/16 steps as well (rate gain 1/8 there)
    assert arith.loop_update(0, 0, 0, 4, 8, False)[1:] == (0, 18)
    assert arith.loop_update(0, 0, 0, 4, 9, False)[1:] == (0, 18)
    assert arith.loop_update(0, 0, 0, 15, 9, False)[1:] == (1, 30)
    f_b, r_b, fraction = arith.loop_update(5, 0, 0, -32, 9, False)
    assert (arith.signed24(r_b), fraction) == (-4, 2)
    assert arith.signed24(f_b) == 5 + ((-63 << 8) >> 3) - (126 << 4)

    # The first symbol: half the error on frequency, 3/8 of it a symbol on rate (96 c, 24 c and 6 c in 1/32 steps)
    for sf, change in ((7, 96), (8, 24), (9, 6)):
        f_b, r_b, fraction = arith.loop_update(0, 0, 0, 10, sf, True)
        rate = 32 * arith.signed24(r_b) + fraction
        assert rate == 21 * change
        assert arith.signed24(f_b) == ((21 << (17 - sf)) >> 1) + (rate << (sf - 5))
    f_b, r_b, fraction = arith.loop_update(0, 0, 0, -32, 9, True)
    assert 32 * arith.signed24(r_b) + fraction == -63 * 6

    # The fraction carries into r_b, and r_b wraps at 24 bits
    assert arith.loop_update(0, 0, 28, 4, 9, False)[1:] == (1, 14)
    assert arith.loop_update(0, 0xFFFFFF, 31, 4, 8, False)[1:] == (0, 17)


# Refinement at burst open

def test_refine_tables():
    """Each table rises from 0 to 32 and inverts refine_ratio to within half a step of 1/64 bin."""
    for table, length in ((arith.REFINE_UP_TABLE, 0.5), (arith.REFINE_DOWN_TABLE, 0.75)):
        assert len(table) == 256
        assert table[0] == 0 and table[-1] == 32
        assert all(low <= high for low, high in zip(table, table[1:]))
        for index, value in enumerate(table):
            ratio = (index + 0.5) / 256
            if ratio <= arith.refine_ratio(length, 0.0):
                assert value == 0, (length, index)
                continue
            assert arith.refine_ratio(length, (value - 0.5) / 64) <= ratio, (length, index)
            assert ratio <= arith.refine_ratio(length, min(0.5, (value + 0.5) / 64)), (length, index)


def test_refine_offset_quotient():
    """The ratio index is P_side / P0 in 256ths, truncated, from the reciprocal table and the leading one of P0."""
    table = list(range(256))
    for p0 in (40, 63, 64, 100, 5000, 123456, 987654321):
        for share in (0.0, 0.1, 0.37, 0.5, 0.9, 0.999):
            p_side = int(share * p0)
            index = arith.refine_offset(p0, p_side, table)
            assert abs(index - 256 * p_side / p0) <= 2 + 256 / 64, (p0, p_side, index)
    assert arith.refine_offset(1000, 1000, table) == 255


def test_fractional_samples():
    """Linear interpolation in eighths, rounded, with an arithmetic shift that keeps 8-bit samples 8-bit."""
    samples = [(0, 0), (8, -8), (-128, 127), (127, -128), (5, 5)]
    assert arith.fractional_samples(samples, 0) == samples[:-1]
    assert arith.fractional_samples(samples, 3)[:2] == [(3, -3), (-43, 43)]
    for fraction in range(8):
        for first, second in ((-128, 127), (127, -128), (-128, -128), (-1, 0)):
            value = arith.fractional_samples([(first, second), (second, first)], fraction)[0]
            exact = ((8 - fraction) * first + fraction * second) / 8
            assert value[0] == math.floor(exact + 0.5) and -128 <= value[0] <= 127, (fraction, first, second)
    assert len(arith.fractional_samples([(1, 1)] * 129, 5)) == 128


def test_refine_position_sign_and_wrap():
    """The offset goes toward the larger neighbour (left on a tie), and the position wraps into -32N .. 32N - 1."""
    table = [32] * 256
    for sf in (7, 9):
        n_points = 1 << sf
        assert arith.refine_position(FakePeak([5, 0, 0], [1000, 0, 0], [True] * 3, left=[10, 0, 0],
                                              right=[900, 0, 0]), table, sf) == 64 * 5 + 32
        assert arith.refine_position(FakePeak([5, 0, 0], [1000, 0, 0], [True] * 3, left=[900, 0, 0],
                                              right=[10, 0, 0]), table, sf) == 64 * 5 - 32
        assert arith.refine_position(FakePeak([5, 0, 0], [1000, 0, 0], [True] * 3, left=[300, 0, 0],
                                              right=[300, 0, 0]), table, sf) == 64 * 5 - 32
        assert arith.refine_position(FakePeak([0, 0, 0], [1000, 0, 0], [True] * 3, left=[900, 0, 0],
                                              right=[10, 0, 0]), table, sf) == -32
        assert arith.refine_position(FakePeak([n_points - 1, 0, 0], [1000, 0, 0], [True] * 3, left=[10, 0, 0],
                                              right=[900, 0, 0]), table, sf) == -32
        assert arith.refine_position(FakePeak([n_points // 2, 0, 0], [1000, 0, 0], [True] * 3,
                                              left=[10, 0, 0], right=[900, 0, 0]), table, sf) == 32 - 32 * n_points
        assert arith.refine_position(FakePeak([n_points // 2, 0, 0], [1000, 0, 0], [True] * 3,
                                              left=[900, 0, 0], right=[10, 0, 0]), table, sf) == 32 * n_points - 32


def test_oscillator_parameters_tracked_down():
    """A refinement's down reference takes the row's frequency and rate, a search down job only its hypothesis."""
    f_b = wrap24(-37 << 14)
    r_b = wrap24(-3)
    for sf in (7, 8, 9):
        f0, r = arith.oscillator_parameters(sf, 'down', f_b=f_b, r_b=r_b, tracked=True)
        assert f0 == wrap24((1 << 23) - (1 << 23 >> sf) + f_b)
        assert r == wrap24(-(1 << 24 >> sf) + r_b)
        search_down = arith.oscillator_parameters(sf, 'down', f_b=f_b, r_b=r_b, hypothesis=1, rate_step=5)
        assert search_down == (wrap24((1 << 23) - (1 << 23 >> sf)), wrap24(-(1 << 24 >> sf) + 5))

        # The down reference of a row is the up reference mirrored about the row's frequency
        up_f0, up_r = arith.oscillator_parameters(sf, 'up', f_b=f_b, r_b=r_b)
        assert wrap24(f0 + up_f0) == wrap24(2 * f_b) and wrap24(r + up_r) == wrap24(2 * r_b)

    # The scheduler issues a row's down refinement with these values
    model = system.Demod(system.NOMINAL, 1)
    row = model.rows[0]
    row.valid, row.sf, row.refine, row.f_b, row.r_b = True, 7, 2, f_b, r_b
    row.next_start = 2 * 128
    model.level[0] = 3 * 128
    model.ring[0] = {index: (0, 0) for index in range(4 * 128)}
    model.try_schedule()
    job = model.engine_job
    assert (job.window, job.refine, job.f0, job.r) == ((0, 2) + arith.oscillator_parameters(7, 'down', f_b=f_b,
                                                                                            r_b=r_b, tracked=True))


def refine_drop_model(base, refine):
    """A one-channel model with row 0 at SF 7 whose next window starts 8 samples before base when base is 1,000."""
    model = system.Demod(system.NOMINAL, 1)
    model.search[0].base = base
    row = model.rows[0]
    row.valid, row.sf, row.refine = True, 7, refine
    row.next_start = 992 + (21 * 128 // 8 if refine == 1 else 0)
    model.level[0] = 1400
    model.ring[0] = {index: (0, 0) for index in range(1400)}
    model.try_schedule()
    return model, row


def test_refine_drop_before_base():
    """A refinement window that starts before the channel's base is dropped, counted and left unadvanced, and the
    tracker ends the refinement. A data window there, or a refinement window at the base, is issued."""
    model, row = refine_drop_model(1000, 1)
    assert model.job_drops == 1 and not model.engine_busy and row.pending
    assert row.next_start == 992 + 336
    model.run_until(model.time + 4 * system.T_CORE)
    assert (row.refine, row.pending, row.symbol_count, row.miss_count) == (0, False, 0, 0)
    assert not model.delivered and not model.fifo

    model, row = refine_drop_model(992, 1)
    assert model.job_drops == 0 and model.engine_job.window == 992 and model.engine_job.refine == 1
    assert row.next_start == 992 + 336

    model, row = refine_drop_model(1000, 0)
    assert model.job_drops == 0 and model.engine_job.window == 992 and model.engine_job.refine == 0
    assert row.next_start == 992 + 128


def test_refine_base_test_ends():
    """Once the level is more than 1,020 past the base, the base test stops. A refinement window 8,399,600
    samples after a base of 0 reads as negative in 24 bits and would be dropped by the test, but it is issued."""
    model = system.Demod(system.NOMINAL, 1)
    model.search[0].base = 0
    model.level_update(0, 1020)
    assert model.search[0].fresh
    model.level_update(0, 1024)
    assert not model.search[0].fresh
    window = 8399600
    row = model.rows[0]
    row.valid, row.sf, row.refine = True, 7, 1
    row.next_start = window + 21 * 128 // 8
    model.level[0] = window + 400
    model.ring[0] = {index: (0, 0) for index in range(window, window + 400)}
    model.try_schedule()
    assert model.job_drops == 0 and model.engine_job.window == window and model.engine_job.refine == 1

    # A fresh channel would take the wrapped difference for a window before the base
    model = system.Demod(system.NOMINAL, 1)
    row = model.rows[0]
    row.valid, row.sf, row.refine = True, 7, 1
    row.next_start = window + 21 * 128 // 8
    model.level[0] = window + 400
    model.ring[0] = {index: (0, 0) for index in range(window, window + 400)}
    model.try_schedule()
    assert model.job_drops == 1


def test_pairing():
    """The window starts in the last up-chirp when its up job continued the run and delta is at least N/4, or when
    delta is at least 9N/16; otherwise in the first down-chirp."""
    for sf in (7, 8, 9):
        n_points = 1 << sf
        for delta in (5, n_points // 4 - 1, n_points // 4, n_points // 2 - 9, n_points // 2, n_points // 2 + 9,
                      9 * n_points // 16 - 1, 9 * n_points // 16, n_points - 3):
            for nu in (0, 3, -7, n_points // 8):
                for up_matched in (False, True):
                    window = 5000
                    k_u = (delta + nu) % n_points
                    k_d = (nu - delta) % n_points
                    start, nu2, found_delta, down_start = search.pair(k_u, k_d, window, sf, up_matched=up_matched)
                    assert nu2 == 2 * nu and found_delta == delta
                    in_up = delta >= 9 * n_points // 16 or (up_matched and delta >= n_points // 4)
                    expected = window - delta + n_points if in_up else window - delta
                    assert down_start == expected and start == expected + 2 * n_points


class FakePeak:
    def __init__(self, bins, powers, above, left=(0, 0, 0), right=(0, 0, 0)):
        self.bins = bins
        self.powers = powers
        self.above = above
        self.left = list(left)
        self.right = list(right)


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


# Half-bin pairing

def half_bin_peaks(delta, offset, n_points):
    """The four roundings of an up peak at delta + offset and a down peak at offset - delta, offset on a half bin.

    Yields (k_u, k_d, up rounded up, down rounded up).
    """
    up_lower = math.floor(delta + offset)
    down_lower = math.floor(offset - delta)
    for up in (False, True):
        for down in (False, True):
            yield (up_lower + up) % n_points, (down_lower + down) % n_points, up, down


# N = 128, delta 20, offset 3.5: k_u, k_d, t, the down peak's larger neighbour, delta and r of release 1.0, delta
# and r of the down-neighbour rule
HALF_BIN_EXAMPLE = (
    (23, 111, 6, 112, 20, 0.5, 20, 0.5),
    (24, 112, 8, 111, 20, -0.5, 20, -0.5),
    (23, 112, 7, 111, 20, 0.0, 20, 0.0),
    (24, 111, 7, 112, 21, -1.0, 20, 0.0),
)


def test_pairing_half_bin_example():
    window = 5000
    for sf in (7, 8, 9):
        n_points = 1 << sf
        for k_u, k_d, t, larger, former, _, delta, _ in HALF_BIN_EXAMPLE:
            k_d += n_points - 128
            larger += n_points - 128
            right_larger = larger == k_d + 1
            start, nu2, found, down_start = search.pair(k_u, k_d, window, sf, right_larger)
            assert (nu2, found, down_start, start) == (t, delta, window - delta, window - delta + 2 * n_points)
            assert search.pair(k_u, k_d, window, sf)[2] == former


def test_half_bin_residual():
    """The first data symbol's peak lies r = (nu - nu2/2) + (delta_true - delta) bins from its value, which is
    -e_u for even t and -e_u - c/2 for odd t."""
    nu = 3.5
    delta_true = 20
    for k_u, k_d, t, larger, former, former_residual, delta, residual in HALF_BIN_EXAMPLE:
        right_larger = larger == k_d + 1
        _, nu2, found, _ = search.pair(k_u, k_d, 5000, 7, right_larger)
        assert (nu - nu2 / 2) + (delta_true - found) == residual
        assert (nu - nu2 / 2) + (delta_true - search.pair(k_u, k_d, 5000, 7)[2]) == former_residual

        up_error = k_u - (delta_true + nu)
        rounding = -1 if t % 2 and right_larger else 1
        assert residual == (-up_error if t % 2 == 0 else -up_error - rounding / 2)

        # Odd t reads the symbol on its bin, even t leaves it on a bin edge
        assert abs(residual) == (0.5 if t % 2 == 0 else 0.0)


def test_pairing_half_bin_each_sf():
    window = 70000
    for sf in (7, 8, 9):
        n_points = 1 << sf
        for delta in (20, n_points // 4 + 3, n_points // 2 - 5, n_points // 2 + 7, 3 * n_points // 4 - 1):
            for offset in (3.5, -0.5, -7.5, n_points / 16 + 0.5):
                # The window that holds both chirps finds a preamble with delta above N/2, and its up job matched
                in_up = delta >= n_points // 2
                expected = window - delta + n_points if in_up else window - delta
                for k_u, k_d, up, down in half_bin_peaks(delta, offset, n_points):
                    start, nu2, found, down_start = search.pair(k_u, k_d, window, sf, not down, in_up)
                    assert nu2 == 2 * offset - 1 + up + down
                    assert (found, down_start, start) == (delta, expected, expected + 2 * n_points)
                    former = search.pair(k_u, k_d, window, sf, up_matched=in_up)[2]
                    assert former == (delta + 1 if up and not down else delta), (sf, delta, offset, k_u, k_d)


def test_pairing_bin_wraps():
    """Peaks at -0.5 bin fall on N - 1 or 0, the down peak first, then the up peak."""
    window = 3000
    delta = 12
    for sf in (7, 9):
        n_points = 1 << sf
        for offset in (delta - 0.5, -delta - 0.5):
            seen = set()
            for k_u, k_d, up, down in half_bin_peaks(delta, offset, n_points):
                seen.add(k_d if offset > 0 else k_u)
                _, nu2, found, down_start = search.pair(k_u, k_d, window, sf, not down)
                assert (nu2, found, down_start) == (2 * offset - 1 + up + down, delta, window - delta)
            assert seen == {0, n_points - 1}


def wrapped_down_peak(sf, low_power, high_power):
    """Detector result of a down window whose peak lies between bins N - 1 and 0."""
    n_points = 1 << sf
    re = np.zeros(n_points, dtype=np.int64)
    im = np.zeros(n_points, dtype=np.int64)
    re[n_points - 2] = 200
    re[n_points - 1] = low_power
    re[0] = high_power
    re[1] = 300
    return arith.peak_detect(re, im, sf, 0x50)


def test_down_job_neighbours_wrap():
    """The comparison at k_d = 0 is between P(1) and P(N - 1), and at k_d = N - 1 between P(0) and P(N - 2).

    delta 12 and an offset of 11.5 put the up peak at 23.5 and the down peak at -0.5.
    """
    window = 3000
    delta = 12
    for sf in (7, 9):
        n_points = 1 << sf
        for k_u, low, high in ((23, 900, 1000), (24, 1000, 900)):
            peak = wrapped_down_peak(sf, low, high)
            k_d = peak.bins[0]
            assert k_d == (0 if high > low else n_points - 1)
            assert (k_u + k_d) % 2 == 1
            slot = search.Slot()
            slot.valid = True
            slot.state = search.CANDIDATE
            slot.bin = k_u
            slot.power = 1
            found = search.down_job(slot, peak, window, sf)

            # k_d = 0 was rounded up, k_d = N - 1 down, and both give delta 12
            assert (peak.right[0] > peak.left[0]) == (k_d == n_points - 1)
            assert found == (window - delta + 2 * n_points, 23)


def test_pairing_delta_near_half_symbol():
    """Near delta = N/2 the chirp comes from the window's up job, not from delta, so the rounding of delta moves the
    start by at most a sample.

    A true delta of N/2 - 1 with c = -1 takes 2*k_u - nu2 = N - 1 to delta N/2 - 1, where release 1.0 gave N/2. For the
    window that holds both chirps (its up job matched) T_d is w - delta + N, and for the window that starts in the
    first down-chirp (no match) w - delta, with either rounding. A true delta of N/2 gives the same.
    """
    window = 9000
    for sf in (7, 8, 9):
        n_points = 1 << sf
        half = n_points // 2
        for true_delta in (half - 1, half, half + 1):
            for k_u, k_d, up, down in half_bin_peaks(true_delta, 2.5, n_points):
                for up_matched, truth in ((True, window - true_delta + n_points), (False, window - true_delta)):
                    for rounded_down in (not down, False):
                        _, _, found, down_start = search.pair(k_u, k_d, window, sf, rounded_down, up_matched)
                        assert abs(found - true_delta) <= 1
                        assert abs(down_start - truth) <= 1, (sf, true_delta, k_u, k_d, up_matched)

    # The example at N = 128 with an offset of 3.5: delta 63 or 64, and the start within a sample either way
    assert search.pair(67, 68, window, 7, True, True)[2:] == (63, window - 63 + 128)
    assert search.pair(67, 68, window, 7, False, True)[2:] == (64, window - 64 + 128)
    assert search.pair(67, 68, window, 7, True, False)[2:] == (63, window - 63)


def test_down_job_rounding():
    """The down job compares the neighbours of its own largest bin, and a tie keeps the rounding of release 1.0."""
    window = 4000
    powers = [901, 1, 1]
    above = [True, True, True]
    cases = (
        # k_d, left and right neighbours of the three bins, delta
        (111, (100, 900, 0), (500, 0, 900), 20),
        (111, (500, 0, 900), (100, 900, 0), 21),
        (111, (300, 0, 900), (300, 900, 0), 21),
        (112, (100, 0, 0), (500, 0, 0), 20),
        (112, (500, 0, 0), (100, 0, 0), 20),
    )
    for k_d, left, right, delta in cases:
        slot = search.Slot()
        slot.valid = True
        slot.state = search.CANDIDATE
        slot.bin = 24
        slot.power = 900
        found = search.down_job(slot, FakePeak([k_d, 50, 90], powers, above, left=left, right=right), window, 7)
        assert found == (window - delta + 256, (24 + k_d) % 128)
        assert (slot.state, slot.bin, slot.power) == (search.IDLE, 0, 0)


def half_bin_decoding(sf, bursts, former, noise=(60.0,) * 4, seeds=None, refine=False):
    """Symbol values, opening start and opening pair of bursts on channels 0 to 3 in a nominal run, or 0 to 4 when
    five bursts are given, which runs the five-channel derivative.

    former selects the pairing of release 1.0, which always rounds delta up. An opening pair is (k_u, k_d, t,
    down peak's right neighbour the larger, window). refine=False opens each burst straight at the pairing's start
    and frequency, as release 1.2 did, which is what the pairing tests study.
    """
    if seeds is None:
        seeds = [10 * sf + channel for channel in range(len(bursts))]
    stimulus = system.Stimulus()
    stimulus.write(system.REG_SEARCH, 0x000102)
    stimulus.write(system.REG_TRACK, 3 | (3 << 8))
    for channel in range(len(bursts)):
        stimulus.write(system.REG_CHAN + channel, 1 | ((sf - 7) << 1))
    stimulus.idle(32)
    count = int(2 * (max(burst.end for burst in bursts) + 8))
    inputs = [signal.channel_inputs(count, [burst], noise=noise[channel], seed=seeds[channel])
              for channel, burst in enumerate(bursts)]
    for index in range(count):
        for channel in range(len(bursts)):
            stimulus.sample(channel, *inputs[channel][index])
    stimulus.idle(3000)

    # The trace gives only start and nu2, so the down job is wrapped to see the bins of each pair
    n_points = 1 << sf
    found = []
    pair = search.pair
    down_job = search.down_job

    def recording_down_job(slot, peak, window, job_sf):
        k_u = slot.bin
        result = down_job(slot, peak, window, job_sf)
        if result is not None:
            found.append((k_u, peak.bins[0], (k_u + peak.bins[0]) % n_points, peak.right[0] > peak.left[0],
                          window))
        return result

    search.down_job = recording_down_job
    if former:
        search.pair = (lambda k_u, k_d, window, job_sf, down_rounded_down=False, up_matched=False:
                       pair(k_u, k_d, window, job_sf, up_matched=up_matched))
    try:
        model = system.run(stimulus.entries, system.NOMINAL, 21, max(4, len(bursts)), trace=True, refine=refine)
    finally:
        search.down_job = down_job
        search.pair = pair
    assert model.job_drops == 0

    # Every found preamble is noted once, followed by its open or merge
    pairs = iter(found)
    last = None
    openings = {}
    for _, _, text in model.trace:
        words = text.split()
        if text.startswith('preamble found'):
            last = next(pairs)
        elif text.startswith('open row') and int(words[2]) % 4 == 0:
            openings.setdefault(int(words[2]) // 4, (int(words[4]), last))
    values = [[(record.word >> 14) & 511 for record in model.delivered
               if record.kind == 'symbol' and record.row == 4 * channel] for channel in range(len(bursts))]
    half_bin_decoding.last_trace = model.trace
    return values, [openings.get(channel, (None, None)) for channel in range(len(bursts))]


def opening_residual(trace, row, burst):
    """Timing (samples) and frequency (bins) residual that the refinement leaves a burst opened in row, from the
    run's trace, or None when the burst did not open or a step ended. The data symbols' peaks move by the
    frequency residual, and the timing residual is the phase step at each symbol's wrap."""
    start = nu2 = offset = shift = None
    for _, _, text in trace:
        words = text.split()
        if text.startswith('open row %d ' % row) and start is None:
            start = int(words[4])
            nu2 = int(words[6])
        elif text.startswith('row %d refinement 1 offset' % row) and offset is None:
            offset = int(words[5])
        elif text.startswith('row %d refinement 2 offset' % row) and shift is None:
            shift = int(words[7])
    if start is None or offset is None or shift is None:
        return None
    timing = start + shift / 8.0 - burst.data_start
    frequency = burst.offset + timing - (nu2 / 2.0 + offset / 64.0 + shift / 8.0)
    return timing, frequency


def test_half_bin_bursts():
    """Bursts at half-bin offsets with fractional timing, decoded with the pairing of release 1.0 and with the
    down-neighbour rule. Every window phase has delta at least 3N/16 away from N/2.

    With t even the first data symbol lies on a bin edge whatever the rounding, so those bursts are only held to
    their 1.0 result.
    """
    fractions = (0.125, 0.25, 0.375, 0.625, 0.75, 0.875, 0.0625, 0.9375)
    wrong = {True: [], False: []}
    misses = []
    fixed = []
    odd = 0
    total = 0
    for sf in (7, 8, 9):
        n_points = 1 << sf
        bursts = []
        for index, fraction in enumerate(fractions):
            start = n_points // 2 * (1 + index % 2) + 3 * n_points // 16 + (5 * index) % (n_points // 8) + fraction
            offset = (3 * index) % 15 - 7 + 0.5
            symbols = [(37 * index + 11) % n_points, (91 * index + 41) % n_points, (53 * index + 100) % n_points]
            bursts.append(signal.Burst(sf, start=start, symbols=symbols, preamble=3, offset=offset, amplitude=900,
                                       phase=0.7 * index))
        for group in (bursts[:4], bursts[4:]):
            results = {former: half_bin_decoding(sf, group, former) for former in (True, False)}
            for channel, burst in enumerate(group):
                total += 1
                name = 'SF %d start %8.4f offset %4.1f' % (sf, burst.start, burst.offset)
                right = {}
                line = name + ' sent %s' % burst.symbols
                for former in (True, False):
                    values, openings = results[former]
                    start, opening = openings[channel]
                    right[former] = values[channel] == burst.symbols
                    if not right[former]:
                        wrong[former].append(name)
                    line += ' | %s %s at %s' % ('1.0' if former else 'new', values[channel], start)
                k_u, k_d, t, right_larger, _ = results[False][1][channel][1]
                line += ' | k_u %d k_d %d t %d %s' % (k_u, k_d, t, 'right' if right_larger else 'left')
                print('      ' + line + ' (data at %.4f)' % burst.data_start)
                odd += t % 2
                if right[True] and not right[False]:
                    misses.append(name + ' decodes with release 1.0 only')
                elif t % 2 and not right[False]:
                    misses.append(name + ' has t odd and decodes wrong')
                elif right[False] and not right[True]:
                    fixed.append(name)
    print('      %d bursts, %d with t odd: %d misdecoded with the pairing of release 1.0, %d with the down-neighbour '
          'rule' % (total, odd, len(wrong[True]), len(wrong[False])))
    for former in (True, False):
        for name in wrong[former]:
            print('      misdecoded with %s: %s' % ('release 1.0' if former else 'the down-neighbour rule', name))
    assert not misses, misses

    # Without a burst that only the new rule decodes, the test would pass on release 1.0
    assert fixed


def sweep_bursts(sf, noisy, job, channels=4):
    """Bursts of one run of the half-bin sweep, one a channel, with the noise and noise seed of each channel.

    The whole-sample timing is drawn over the whole symbol, timing and offset fractions are uniform in [0, 1). A
    fifth channel's burst is drawn after the other four, which stay as in the four-channel run.
    """
    n_points = 1 << sf
    generator = np.random.default_rng([sf, int(not noisy), job])
    bursts = []
    noise = []
    seeds = []
    for _ in range(channels):
        half = int(generator.integers(1, 4))
        whole = int(generator.integers(0, n_points))
        start = n_points // 2 * half + whole + float(generator.random())
        offset = int(generator.integers(-8, 8)) + float(generator.random())
        phase = float(generator.random())
        amplitude = float(generator.uniform(800.0, 1000.0))
        noise.append(float(generator.uniform(100.0, 150.0)) if noisy else 0.0)
        seeds.append(int(generator.integers(1 << 30)))
        symbols = [int(value) for value in generator.integers(0, n_points, 3)]
        bursts.append(signal.Burst(sf, start=start, symbols=symbols, preamble=3, offset=offset,
                                   amplitude=amplitude, phase=phase))
    return bursts, noise, seeds


def half_bin_sweep(runs):
    """Bursts misdecoded with the pairing of release 1.0 and with the down-neighbour rule, each as (SF, noisy,
    job, channel). runs holds (SF, noisy, job)."""
    wrong = {True: set(), False: set()}
    for sf, noisy, job in runs:
        bursts, noise, seeds = sweep_bursts(sf, noisy, job)
        for former in (True, False):
            values, _ = half_bin_decoding(sf, bursts, former, noise, seeds)
            for channel, burst in enumerate(bursts):
                if values[channel] != burst.symbols:
                    wrong[former].add((sf, noisy, job, channel))
    return wrong[True], wrong[False]


def opening_sweep(runs):
    """Each burst of the given runs of the half-bin sweep, decoded with release 1.2's opening and with the
    refinement. Returns (SF, noisy, job, channel, timing fraction, decoded by 1.2, decoded with refinement, residual)
    rows, with the residual of opening_residual.
    """
    rows = []
    for sf, noisy, job in runs:
        bursts, noise, seeds = sweep_bursts(sf, noisy, job)
        decoded = {}
        for refine in (False, True):
            values, _ = half_bin_decoding(sf, bursts, False, noise, seeds, refine=refine)
            decoded[refine] = [values[channel] == burst.symbols for channel, burst in enumerate(bursts)]
        trace = half_bin_decoding.last_trace
        for channel, burst in enumerate(bursts):
            rows.append((sf, noisy, job, channel, burst.start % 1.0, decoded[False][channel], decoded[True][channel],
                         opening_residual(trace, 4 * channel, burst)))
    return rows


def channel_sweep(runs, channels=5):
    """Each burst of the given runs of the sweep with one burst on every one of `channels` channels, opened with
    the refinement. Returns (SF, noisy, job, channel, timing fraction, decoded, residual) rows."""
    rows = []
    for sf, noisy, job in runs:
        bursts, noise, seeds = sweep_bursts(sf, noisy, job, channels)
        values, _ = half_bin_decoding(sf, bursts, False, noise, seeds, refine=True)
        trace = half_bin_decoding.last_trace
        for channel, burst in enumerate(bursts):
            rows.append((sf, noisy, job, channel, burst.start % 1.0, values[channel] == burst.symbols,
                         opening_residual(trace, 4 * channel, burst)))
    return rows


# Busy sweep
# Each burst of the sweep runs alone on the last channel, which the search serves last in its turn, while every
# other channel tracks bursts of its own and all channels take input at the nominal rate.
BUSY_SHIFT = 12
BUSY_TRAFFIC = 4
BUSY_STAGGER = 2.75
NOMINAL_ROUND = 128


def round_pads(channels, round_cycles=NOMINAL_ROUND):
    """Spacing and the idle cycles after each channel's input, so that a round of inputs takes round_cycles."""
    extra = round_cycles % channels
    return round_cycles // channels, [int((channel * extra) % channels < extra) for channel in range(channels)]


def busy_stimulus(sf, noisy, job, index, channels=5, round_cycles=NOMINAL_ROUND):
    """Stimulus of one busy run and its spacing, with burst `index` of the sweep's run as the burst under test.

    The burst keeps the inputs it has in the sweep, after BUSY_SHIFT symbols of its channel's noise, so its windows
    keep their alignment. Every other channel carries BUSY_TRAFFIC bursts BUSY_STAGGER symbols apart, each 3 dB
    above the one before, which open before the burst under test arrives and last until after its end."""
    n_points = 1 << sf
    bursts, noise, seeds = sweep_bursts(sf, noisy, job)
    burst = bursts[index]
    own = signal.channel_inputs(int(2 * (max(other.end for other in bursts) + 8)), [burst], noise=noise[index],
                                seed=seeds[index])
    shift = BUSY_SHIFT * n_points
    moved = signal.Burst(sf, start=burst.start + shift, symbols=burst.symbols, preamble=burst.preamble,
                         offset=burst.offset, amplitude=burst.amplitude, phase=burst.phase)
    end = moved.end + 2 * n_points
    count = int(2 * (end + 8))
    generator = np.random.default_rng([sf, int(not noisy), job, index, channels])
    inputs = []
    for _ in range(channels - 1):
        first = n_points / 4.0 + float(generator.random()) * n_points
        traffic = []
        for k in range(BUSY_TRAFFIC):
            start = first + k * BUSY_STAGGER * n_points
            length = int(math.ceil((end - start) / n_points)) - 5
            symbols = [int(value) for value in generator.integers(0, n_points, length)]
            traffic.append(signal.Burst(sf, start=start, symbols=symbols, preamble=3, amplitude=300.0 * 2 ** (k / 2.0),
                                        offset=float(generator.uniform(-n_points / 16.0, n_points / 16.0)),
                                        phase=float(generator.random())))
        level = float(generator.uniform(100.0, 150.0)) if noisy else 0.0
        inputs.append(signal.channel_inputs(count, traffic, noise=level, seed=int(generator.integers(1 << 30))))
    lead = signal.channel_inputs(2 * shift, [], noise=noise[index], seed=int(generator.integers(1 << 30)))
    tail = signal.channel_inputs(count - 2 * shift - len(own), [], noise=noise[index],
                                 seed=int(generator.integers(1 << 30)))
    inputs.append(lead + own + tail)

    stimulus = system.Stimulus()
    stimulus.write(system.REG_SEARCH, 0x000102)
    stimulus.write(system.REG_TRACK, 3)
    for channel in range(channels):
        stimulus.write(system.REG_CHAN + channel, 1 | ((sf - 7) << 1))
    stimulus.idle(32)
    spacing, pads = round_pads(channels, round_cycles)
    for sample in range(count):
        for channel in range(channels):
            stimulus.sample(channel, *inputs[channel][sample])
            if pads[channel]:
                stimulus.idle(pads[channel])
    stimulus.idle(3000)
    return stimulus.entries, spacing, moved


BusyRow = collections.namedtuple('BusyRow', 'sf noisy job index decoded opening down busy_rows busy_channels '
                                             'job_drops traffic')
Opening = collections.namedtuple('Opening', 'hypothesis d step lateness margin')


def busy_decoding(sf, noisy, job, index, channels=5, round_cycles=NOMINAL_ROUND):
    """One busy run as a BusyRow.

    opening is the Opening of the burst under test, or None when it did not open, and traffic holds one for each
    burst that the other channels opened. An Opening gives h, the hypothesis whose down result opened the burst,
    and d, how far the finding window starts before the opening's down-chirps. Its step is 'picked' or 'dropped'
    for refinement step 1, or None when step 1 did not come. Lateness is the level at that pick or drop past the
    level at which the finding window became ready, and the margin is what the ring's reach of 1,020 samples had
    left of step 1's window then, negative once dropped. down holds the lateness of the finding window's down
    results at h = -1, 0 and +1 on the burst's channel (None where one did not come). busy_rows and busy_channels
    count the other channels' valid rows at the open, and the other channels with at least one."""
    n_points = 1 << sf
    test_channel = channels - 1
    entries, spacing, burst = busy_stimulus(sf, noisy, job, index, channels, round_cycles)

    # The model's search, open, pick and tracker steps are wrapped to see the levels at which they act
    downs = []
    opens = []
    steps = []
    current = []
    search_result = system.Demod.search_result
    open_burst = system.Demod.open_burst
    issue_tracked = system.Demod.issue_tracked
    tracker = system.Demod.tracker

    def recording_search_result(model, job):
        if job.channel == test_channel and job.down and job.epoch == model.search[job.channel].epoch:
            downs.append((job.window, job.hypothesis, model.level[test_channel]))
        current[:] = [job]
        search_result(model, job)

    def recording_open_burst(model, c, start, nu2, job_sf, r_b):
        before = {row.index for row in model.rows if row.valid}
        others = [row.index // 4 for row in model.rows if row.valid and row.index // 4 != c]
        open_burst(model, c, start, nu2, job_sf, r_b)
        new = [row.index for row in model.rows if row.valid and row.index not in before]
        if new:
            opens.append((model.time, c, current[0].window, current[0].hypothesis, start, new[0], len(others),
                          len(set(others))))

    def recording_issue_tracked(model, row):
        if row.refine == 1:
            steps.append((model.time, row.index, 'picked', model.row_window(row), model.level[row.index // 4]))
        issue_tracked(model, row)

    def recording_tracker(model, job, missed):
        if missed and job.refine == 1:
            steps.append((model.time, job.row, 'dropped', job.window, model.level[job.channel]))
        tracker(model, job, missed)

    system.Demod.search_result = recording_search_result
    system.Demod.open_burst = recording_open_burst
    system.Demod.issue_tracked = recording_issue_tracked
    system.Demod.tracker = recording_tracker
    try:
        model = system.run(entries, system.NOMINAL, spacing, channels, refine=True)
    finally:
        system.Demod.search_result = search_result
        system.Demod.open_burst = open_burst
        system.Demod.issue_tracked = issue_tracked
        system.Demod.tracker = tracker

    def opening(opened, window, hypothesis, start, row):
        ready = (window + n_points + 3) // 4 * 4
        d = signed24(start - 2 * n_points - window)
        for time, step_row, step, refine_window, level in steps:
            if step_row == row and time >= opened:
                return Opening(hypothesis, d, step, signed24(level - ready), 1020 - signed24(level - refine_window))
        return Opening(hypothesis, d, None, None, None)

    traffic = tuple(opening(opened, window, hypothesis, start, row)
                    for opened, c, window, hypothesis, start, row, _, _ in opens if c != test_channel)
    own = [entry for entry in opens if entry[1] == test_channel]
    if not own:
        return BusyRow(sf, noisy, job, index, False, None, (None, None, None), None, None, model.job_drops, traffic)
    opened, _, window, hypothesis, start, row, busy_rows, busy_channels = own[0]
    down = tuple(next((signed24(level - (window + n_points + 3) // 4 * 4) for down_window, h, level in downs
                       if down_window == window and h == hypothesis_index), None) for hypothesis_index in (-1, 0, 1))
    values = [(record.word >> 14) & 511 for record in model.delivered
              if record.kind == 'symbol' and record.row == row and record.enter_time >= opened]
    return BusyRow(sf, noisy, job, index, values[:len(burst.symbols)] == burst.symbols,
                   opening(opened, window, hypothesis, start, row), down, busy_rows, busy_channels, model.job_drops,
                   traffic)


def busy_sweep(runs, channels=5, round_cycles=NOMINAL_ROUND):
    """busy_decoding rows of each burst of the given runs of the sweep. runs holds (SF, noisy, job)."""
    return [busy_decoding(sf, noisy, job, index, channels, round_cycles)
            for sf, noisy, job in runs for index in range(4)]


def busy_verdict(rows, channels, rate=0.95):
    """Failures of a set of busy_sweep rows: a decode rate below rate at any SF and noise setting, or a burst under
    test that opened while another channel had no tracked burst, which would not test the load that the sweep
    states."""
    failures = []
    for sf in sorted({row.sf for row in rows}):
        for noisy in (False, True):
            group = [row for row in rows if row.sf == sf and row.noisy == noisy]
            if not group:
                continue
            decoded = sum(row.decoded for row in group)
            if decoded < rate * len(group):
                failures.append('SF %d %s decodes %d of %d bursts'
                                % (sf, 'noise' if noisy else 'clean', decoded, len(group)))
    idle = [row for row in rows if row.busy_channels is not None and row.busy_channels < channels - 1]
    if idle:
        failures.append('%d bursts opened while another channel tracked no burst' % len(idle))
    return failures


def channel_verdict(rows, rate=0.95):
    """Failures of a set of channel_sweep rows: a channel below rate at any SF and noise setting, or the last
    channel decoding fewer bursts there than the worst of the others."""
    failures = []
    channels = sorted({row[3] for row in rows})
    for sf in sorted({row[0] for row in rows}):
        for noisy in (False, True):
            decoded = {}
            for channel in channels:
                group = [row for row in rows if row[0] == sf and row[1] == noisy and row[3] == channel]
                if not group:
                    continue
                decoded[channel] = sum(row[5] for row in group)
                if decoded[channel] < rate * len(group):
                    failures.append('SF %d %s channel %d decodes %d of %d bursts'
                                    % (sf, 'noise' if noisy else 'clean', channel, decoded[channel], len(group)))
            if decoded and decoded[channels[-1]] < min(decoded[channel] for channel in channels[:-1]):
                failures.append('SF %d %s channel %d decodes %d bursts, the others at least %d'
                                % (sf, 'noise' if noisy else 'clean', channels[-1], decoded[channels[-1]],
                                   min(decoded[channel] for channel in channels[:-1])))
    return failures


def opening_verdict(rows, rate=0.95, lost_share=0.01):
    """Failures of a set of opening_sweep rows: a decode rate with refinement below rate at any SF and noise
    setting, or more of release 1.2's decoded bursts lost than lost_share of them."""
    failures = []
    for sf in sorted({row[0] for row in rows}):
        for noisy in (False, True):
            group = [row for row in rows if row[0] == sf and row[1] == noisy]
            if not group:
                continue
            refined = sum(row[6] for row in group)
            former = sum(row[5] for row in group)
            lost = sum(row[5] and not row[6] for row in group)
            name = 'SF %d %s' % (sf, 'noise' if noisy else 'clean')
            if refined < rate * len(group):
                failures.append('%s decodes %d of %d bursts' % (name, refined, len(group)))
            if lost > lost_share * former:
                failures.append('%s loses %d of the %d bursts that release 1.2 decodes' % (name, lost, former))
    return failures


# The sweep over jobs 0 to 59 of every SF, with and without noise (make sweep_half_bin), misdecodes 449 of its 1,440
# bursts with release 1.0's pairing and 379 with the down-neighbour rule. These are the 19 that only the new rule
# misdecodes. They have not been examined one by one.
HALF_BIN_SWEEP_BROKEN = {
    (7, False, 17, 2),
    (7, False, 31, 0),
    (7, False, 41, 1),
    (7, False, 53, 0),
    (7, False, 56, 3),
    (7, True, 57, 2),
    (8, False, 26, 1),
    (8, False, 29, 3),
    (8, False, 31, 0),
    (9, False, 4, 3),
    (9, False, 24, 0),
    (9, False, 31, 2),
    (9, False, 32, 2),
    (9, False, 35, 2),
    (9, False, 58, 1),
    (9, True, 2, 0),
    (9, True, 31, 0),
    (9, True, 37, 2),
    (9, True, 44, 3),
}


def test_half_bin_sweep():
    """Bursts with random timing and offset fractions, decoded with the pairing of release 1.0 and with the
    down-neighbour rule.

    Either rule misdecodes a quarter to a third of such bursts. The 160 bursts of SF 7 jobs 0 to 19 lose 47 with
    release 1.0 and 38 with the down-neighbour rule, which breaks one of them. These bursts open without the
    refinement, up to half a bin off, so the figures also depend on how fast the tracking loop pulls them in. The
    runs holding the 19 bursts that the new rule breaks in the wider sweep (make sweep_half_bin) are run again, and
    no other burst may join them.
    """
    runs = [(7, noisy, job) for noisy in (True, False) for job in range(20)]
    former, current = half_bin_sweep(runs)
    print('      SF 7 jobs 0 to 19: %d bursts, %d misdecoded with the pairing of release 1.0, %d with the '
          'down-neighbour rule, %d by the new rule only' % (4 * len(runs), len(former), len(current),
                                                           len(current - former)))
    assert len(current) <= 38

    # Known misses of the new rule
    listed = sorted({(sf, noisy, job) for sf, noisy, job, _ in HALF_BIN_SWEEP_BROKEN})
    listed_former, listed_current = half_bin_sweep(listed)
    broken = (current - former) | (listed_current - listed_former)
    print('      broken by the new rule: %s' % sorted(broken))
    assert broken <= HALF_BIN_SWEEP_BROKEN, sorted(broken - HALF_BIN_SWEEP_BROKEN)


def test_opening_sweep():
    """Jobs 0 to 2 of the sweep at every SF, with and without noise, with release 1.2's opening and with the
    refinement. At least 95% of the bursts of each SF and noise setting decode every data symbol with the
    refinement, none that release 1.2 decodes is lost, and at least one that it loses is gained. The full form
    (jobs 0 to 59) is tests/model/sweep.py, run by make sweep.
    """
    rows = opening_sweep([(sf, noisy, job) for sf in (7, 8, 9) for noisy in (False, True) for job in range(3)])
    former = sum(row[5] for row in rows)
    refined = sum(row[6] for row in rows)
    gained = sum(row[6] and not row[5] for row in rows)
    print('      %d bursts: %d decoded with release 1.2\'s opening, %d with the refinement, %d gained'
          % (len(rows), former, refined, gained))
    failures = opening_verdict(rows, lost_share=0.0)
    assert not failures, failures
    assert gained


def test_opening_sweep_five_channels():
    """Jobs 0 to 2 of the sweep at every SF, with and without noise, on the five-channel derivative: channels 0 to
    3 carry the bursts of the four-channel sweep and channel 4 one more. Every burst decodes with the refinement.
    The full form (jobs 0 to 59) is tests/model/sweep.py --channels 5, run by make sweep_5ch."""
    rows = channel_sweep([(sf, noisy, job) for sf in (7, 8, 9) for noisy in (False, True) for job in range(3)])
    for channel in range(5):
        group = [row for row in rows if row[3] == channel]
        print('      channel %d: %d of %d bursts decoded' % (channel, sum(row[5] for row in group), len(group)))
    failures = channel_verdict(rows, rate=1.0)
    assert not failures, failures


def engine_load(stimulus, spacing, channels, timing):
    """Share of the figure window in which the engine had a job, and the transforms that it started there."""
    model = system.run(stimulus, timing, spacing, channels)
    (_, start, busy_start, transforms_start), (_, end, busy_end, transforms_end) = model.figures
    return (busy_end - busy_start) / (end - start), transforms_end - transforms_start, end - start


def test_engine_load_five_channels():
    """Engine load at SF 9 with 20 tracked bursts and continuous search on five channels, over the measured symbol
    of the workload_5ch case (294,912 clk_core cycles at 500 ksample/s a channel). Every one of the 20 rows and
    the 10 search windows of the five channels recur once in it, so the engine runs 80 transforms of 2,696 cycles
    and 4 of issue each, 73.2% of the symbol with the nominal estimates. The same measure on the four-channel
    workload gives 64 transforms and 58.6%, and the slow estimates (1.3 times the transform) stay below 100%.
    """
    loads = {}
    for name, channels, spacing in (('workload', 4, 32), ('workload_5ch', 5, 25)):
        stimulus = casefile.read_hex(os.path.join(ROOT, 'tests', 'cases', name, 'stimulus.hex'))
        for timing in (system.NOMINAL, system.SLOW):
            loads[channels, timing.name] = engine_load(stimulus, spacing, channels, timing)
            load, transforms, window = loads[channels, timing.name]
            print('      %d channels, %s estimates: %d transforms, %.1f%% of %.0f clk_core cycles'
                  % (channels, timing.name, transforms, 100 * load, window / system.T_CORE))
    symbol = 512 * 576
    for channels in (4, 5):
        load, transforms, window = loads[channels, 'nominal']
        assert transforms == 16 * channels
        assert abs(window / system.T_CORE - symbol) < 40
        planned = transforms * (system.NOMINAL.issue_cycles + system.NOMINAL.transform_cycles(9)) / symbol
        assert abs(load - planned) < 0.002, (load, planned)
    assert 0.72 < loads[5, 'nominal'][0] < 0.74
    assert loads[5, 'slow'][0] < 0.95


def refinement_margin(fraction, timing, frequency, n_points=128):
    """Worst power ratio, over every symbol value, of a noise-free data symbol's bin to its larger neighbour. The
    chirp passes the halfband (in floating point) and the replay's linear interpolation at fraction eighths, with
    the symbol starting timing samples after the interpolated start and frequency bins above the dechirp. The
    symbol repeats, so the samples past the window's edges belong to the same chirp."""
    weight = fraction / 8.0
    n = np.arange(n_points)
    chips = np.arange(n_points + 1, dtype=np.float64)
    reference = np.exp(-2j * np.pi * (n * n / (2.0 * n_points) - n / 2.0))
    worst = None
    for value in range(n_points):
        filtered = np.zeros(n_points + 1, dtype=np.complex128)
        for index, tap in arith.HALFBAND_TAPS.items():
            time = chips + (index - 7) / 2.0
            tau = np.mod(time - weight - timing + value, n_points)
            filtered += tap * np.exp(2j * np.pi * (tau * tau / (2.0 * n_points) - tau / 2.0
                                                   + frequency * time / n_points))
        samples = ((1 - weight) * filtered[:-1] + weight * filtered[1:]) / 4096.0
        power = np.abs(np.fft.fft(samples * reference)) ** 2
        ratio = power[value] / max(power[(value + 1) % n_points], power[(value - 1) % n_points])
        worst = ratio if worst is None else min(worst, ratio)
    return worst


# Residuals of the specification's margin table, and the largest that the full sweep leaves
MARGIN_COLUMNS = ((0.0, 0.0), (0.05, 0.06), (0.098, 0.061), (0.1, 0.2))
SWEEP_RESIDUAL = (0.098, 0.061)


def test_refinement_margin():
    """The specification's margin table (Burst tracker, Refinement at burst open): the worst ratio over both signs
    of each residual, at fractions 0 to 4. At the sweep's largest residuals every fraction keeps a ratio of 3."""
    def worst(fraction, timing, frequency):
        return min(refinement_margin(fraction, timing * timing_sign, frequency * frequency_sign)
                   for timing_sign in (1, -1) for frequency_sign in (1, -1))

    for fraction in range(5):
        print('      fraction %d: %s' % (fraction, '  '.join('%.2f' % worst(fraction, timing, frequency)
                                                           for timing, frequency in MARGIN_COLUMNS)))
    for fraction in range(5):
        assert worst(fraction, *SWEEP_RESIDUAL) >= 3.0, fraction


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


def single_burst_values(burst, noise=0.0, seed=1, rate_step=1):
    """Symbol values of one burst alone on channel 0, from a search base at 0, found with RUN_MIN 4 at the given
    RATE_STEP, with LOSS_LIMIT 7 and no MAX_SYMBOLS, and the model's trace."""
    stimulus = system.Stimulus()
    stimulus.write(system.REG_SEARCH, (rate_step << 8) | 4)
    stimulus.write(system.REG_TRACK, 7)
    stimulus.write(system.REG_CHAN, 1 | ((burst.sf - 7) << 1))
    stimulus.idle(32)
    count = int(2 * (burst.end + 8))
    for i, q in signal.channel_inputs(count, [burst], noise=noise, seed=seed):
        stimulus.sample(0, i, q)
    stimulus.idle(3000)
    model = system.run(stimulus.entries, system.NOMINAL, 21, 4, trace=True)
    values = [(record.word >> 14) & 511 for record in model.delivered if record.kind == 'symbol' and record.row == 0]
    return values, model.trace


def former_search_rule(function, *arguments, **keywords):
    """Runs function with the chirp of T_d taken from delta alone (delta >= N/2), as before the mend."""
    present = search.starts_in_up_chirp
    search.starts_in_up_chirp = lambda delta, up_matched, n_points: delta >= n_points // 2
    try:
        return function(*arguments, **keywords)
    finally:
        search.starts_in_up_chirp = present


def test_opening_near_half_symbol():
    """Bursts that a search window meets within a few samples of delta = N/2 (specification, Preamble search).

    The window that holds the last up-chirp and the first down-chirp has nearly equal powers there. An SF 9 burst in
    noise of 300 per component at delta 253.7 and an SF 9 burst drifting 8 rate steps a symbol without noise at
    delta 248.7 are each found by that window with the larger down peak. Both decode every data symbol, and with the
    chirp taken from delta alone both open a symbol early. The noisy one then decodes its second down-chirp first and
    each data symbol one record late, within a count, and the drifting one decodes none of its symbols right.
    """
    rng = np.random.default_rng(55)
    cases = (
        (signal.Burst(9, start=1794.287, symbols=[476, 260, 101, 426, 31, 173, 285, 346, 218, 485, 428, 27],
                      preamble=6, offset=-0.279), 300.0, 3, 1),
        (signal.Burst(9, start=1799.324, symbols=[int(v) for v in rng.integers(0, 512, 16)], preamble=6,
                      offset=-1.806, rate=1 / 8.0), 0.0, 1, 8),
    )
    for burst, noise, seed, rate_step in cases:
        values, trace = single_burst_values(burst, noise, seed, rate_step)
        found = [text for _, _, text in trace if text.startswith('preamble found')][0]
        assert ' window 4608 ' in found, found
        assert values == burst.symbols, (values, burst.symbols)
        former, former_trace = former_search_rule(single_burst_values, burst, noise, seed, rate_step)
        opens = [int(text.split()[4]) for trace_of in (trace, former_trace) for _, _, text in trace_of
                 if text.startswith('open row 0 ')]
        assert opens == [5891, 5891 - 512] if noise else opens == [5895, 5895 - 512], opens
        assert former[0] != burst.symbols[0] and former != burst.symbols, former
        if noise:
            # Each later record carries the data symbol before it, within a count
            assert all(min((a - b) % 512, (b - a) % 512) <= 1 for a, b in zip(former[1:], burst.symbols)), former
        else:
            assert not any(a == b for a, b in zip(former, burst.symbols)), former


def test_first_symbol_mid_wrap():
    """A clean SF 7 burst 0.69 of a sample off the grid whose first data symbol is N/2 (specification, Burst
    tracker). The refinement leaves it a fraction of 6/8, and the first symbol wraps at the window's middle. It takes
    the ordinary gains and the second data symbol the first-symbol gains, and every symbol decodes. Taking the
    first-symbol gains on the first symbol reads its error as a rate, and the burst decodes one high from symbol 7.
    """
    symbols = [64, 26, 122, 113, 24, 32, 98, 123, 112, 28, 77, 5, 90, 41, 3, 118]
    burst = signal.Burst(7, start=414.69, symbols=symbols, preamble=6, offset=2.608)
    values, trace = single_burst_values(burst)
    assert any(text.startswith('row 0 refinement 2') and text.endswith('shift -2') for _, _, text in trace)
    assert values == symbols, values
    present = arith.mid_wrap
    arith.mid_wrap = lambda value, sf, fraction: False
    try:
        former, _ = single_burst_values(burst)
    finally:
        arith.mid_wrap = present
    assert former[:7] == symbols[:7] and all(value == sent + 1 for value, sent in zip(former[7:], symbols[7:])), \
        former


def test_sf9_sweep_sees_frequency_error():
    """sf9_sweep changes a record when the odd-sample frequency gains 8 a pair too many, as with bit 2 of the rate
    stuck at 1 in the oscillator. That error only moves the oscillator's phase index in jobs whose frequency or rate
    lies off multiples of 2^14, so the opening of the run's first burst, whose refinement is dropped, does not show
    it. The error is far below an eps step, so it needs a near-tie. The long burst on channel 0 has one at its carrier
    phase of 7/8 cycle (SF9_LONG_PHASE in the generator): the fault takes its 38th data symbol's eps from -5 to -6,
    and the loop then carries that into the 40th symbol's eps."""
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
    good_words = [record.word for record in good.delivered]
    wrong_words = [record.word for record in wrong.delivered]
    assert [(word >> 14) & 511 for word in good_words if (word >> 30) == 0 and (word >> 25) & 31 == 8][:3] \
        == [511, 256, 1]
    assert len(good_words) == len(wrong_words)
    assert any(a != b for a, b in zip(good_words, wrong_words))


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
