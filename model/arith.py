"""Bit-exact arithmetic of the demodulator datapath."""

import math

import numpy as np

MASK24 = (1 << 24) - 1


def wrap24(value):
    return value & MASK24


def signed24(value):
    value &= MASK24
    return value - (1 << 24) if value & (1 << 23) else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def round_half_up(value):
    # Every table entry is checked to be away from a tie, so this matches any rounding rule.
    result = math.floor(value + 0.5)
    assert abs(value - math.trunc(value)) != 0.5
    return result


# Tables

SINE_TABLE = [round_half_up(511 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)]
TWIDDLE_QUARTER = [round_half_up(32767 * math.cos(2 * math.pi * j / 512)) for j in range(128)]
RECIPROCAL_TABLE = [(1 << 20) // (64 + i) for i in range(64)]


def refine_ratio(length, offset):
    """P(k + 1) / P(k) of a tone offset bins above bin k, held for length (a fraction of N) of the window."""
    if offset == 0.0:
        return (math.sin(math.pi * length) / (math.pi * length)) ** 2
    near = math.sin(math.pi * length * offset) / offset
    far = math.sin(math.pi * length * (1.0 - offset)) / (1.0 - offset)
    return (far / near) ** 2


def refine_table(length):
    """Offset in 1/64 bin for each of 256 steps of the neighbour ratio, at the middle of the step."""
    entries = []
    for index in range(256):
        target = (index + 0.5) / 256
        low, high = 0.0, 0.5
        if target <= refine_ratio(length, 0.0):
            entries.append(0)
            continue
        for _ in range(60):
            middle = (low + high) / 2
            if refine_ratio(length, middle) < target:
                low = middle
            else:
                high = middle
        entries.append(round_half_up(64 * low))
    return entries


# Refinement windows: the up job keeps N/2 samples of the last up-chirp, the down job 3N/4 of the first down-chirp
REFINE_UP_TABLE = refine_table(0.5)
REFINE_DOWN_TABLE = refine_table(0.75)


def sine(p):
    quadrant = (p >> 8) & 3
    index = p & 255
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[255 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[255 - index]


def cosine(p):
    return sine((p + 256) & 1023)


SINE_FULL = np.array([sine(p) for p in range(1024)], dtype=np.int64)
COSINE_FULL = np.array([cosine(p) for p in range(1024)], dtype=np.int64)


def twiddle(k):
    """Return (Wr, Ws) for index k of the 512-point table, k in 0..255."""
    if k < 128:
        return TWIDDLE_QUARTER[k], (0 if k == 0 else TWIDDLE_QUARTER[128 - k])
    return (0 if k == 128 else -TWIDDLE_QUARTER[256 - k]), TWIDDLE_QUARTER[k - 128]


TWIDDLE_REAL = np.array([twiddle(k)[0] for k in range(256)], dtype=np.int64)
TWIDDLE_IMAG = np.array([twiddle(k)[1] for k in range(256)], dtype=np.int64)


# Front end

HALFBAND_TAPS = {7: 2048, 6: 1223, 8: 1223, 4: -241, 10: -241, 2: 45, 12: 45, 0: -3, 14: -3}


def halfband_output(delay):
    """delay[0] is the newest of the 15 entries."""
    acc = (2048 * delay[7] + 1223 * (delay[6] + delay[8]) - 241 * (delay[4] + delay[10])
           + 45 * (delay[2] + delay[12]) - 3 * (delay[0] + delay[14]))
    return (acc + 2048) >> 12


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def normalizer_step(level, yi, yq):
    """One decimated sample. Returns (new level, i, q, shift)."""
    magnitude = max(abs(yi), abs(yq))
    level = max(magnitude << 4, level - (level >> 6))
    assert level < (1 << 17)
    shift = 6
    for e in range(7):
        if (level >> (4 + e)) < 96:
            shift = e
            break
    rounding = (1 << (shift - 1)) if shift else 0
    return level, sat((yi + rounding) >> shift, 8), sat((yq + rounding) >> shift, 8), shift


# Oscillator

def oscillator_recurrence(length, f0, r, phase0=0):
    """Three-accumulator table oscillator. Returns theta(n) for n = 0 .. length - 1."""
    phase = wrap24(phase0)
    frequency = wrap24(f0)
    step = wrap24(2 * f0 + r)
    theta = []
    for _ in range(length // 2):
        theta.append(phase)
        theta.append(wrap24(phase + frequency))
        phase = wrap24(phase + step)
        frequency = wrap24(frequency + 2 * r)
        step = wrap24(step + 4 * r)
    return theta


def oscillator_closed(length, f0, r, phase0=0):
    n = np.arange(length, dtype=np.int64)
    f0 = signed24(f0)
    r = signed24(r)
    return [int(v) & MASK24 for v in (phase0 + f0 * n + r * (n * (n - 1) // 2))]


def oscillator_parameters(sf, reference, f_b=0, r_b=0, hypothesis=0, rate_step=0, tracked=False):
    """f0 and r (24-bit) of a job. reference is 'up' or 'down'. A tracked down job (a refinement) takes the
    row's frequency and rate, a search down job its hypothesis."""
    if reference == 'up':
        f0 = wrap24((1 << 23 >> sf) - (1 << 23) + f_b)
        r = wrap24((1 << 24 >> sf) + r_b)
    elif tracked:
        f0 = wrap24((1 << 23) - (1 << 23 >> sf) + f_b)
        r = wrap24(-(1 << 24 >> sf) + r_b)
    else:
        f0 = wrap24((1 << 23) - (1 << 23 >> sf))
        r = wrap24(-(1 << 24 >> sf) + hypothesis * rate_step)
    return f0, r


def dechirp(samples_i, samples_q, theta):
    """samples are 8-bit integers, theta 24-bit. Returns (re, im) arrays of int64."""
    xi = np.asarray(samples_i, dtype=np.int64)
    xq = np.asarray(samples_q, dtype=np.int64)
    p = np.asarray(theta, dtype=np.int64) >> 14
    c = COSINE_FULL[p]
    s = SINE_FULL[p]
    re = (xi * c + xq * s) >> 2
    im = (xq * c - xi * s) >> 2
    assert np.all(np.abs(re) < 32768) and np.all(np.abs(im) < 32768)
    return re, im


# FFT

def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle_index(a, s, sf, plan_stride=False):
    """Twiddle index into the 512-point table for butterfly (a, a + 2^s).

    The stride is 512 / 2^(s+1), which does not depend on SF. plan_stride=True gives the
    specification's text, (a mod 2^s) << (SF - 1 - s), which is right only at SF 9.
    """
    if plan_stride:
        return (a % (1 << s)) << (sf - 1 - s)
    return (a % (1 << s)) << (8 - s)


def fft(re, im, sf, plan_stride=False):
    """In-place radix-2 DIT with bit-reversed fill. Returns (re, im) in natural order.

    The inputs may carry leading axes, one window per row.
    """
    n_points = 1 << sf
    order = np.array([bit_reverse(n, sf) for n in range(n_points)])
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    x_re = np.zeros(re.shape, dtype=np.int64)
    x_im = np.zeros(im.shape, dtype=np.int64)
    x_re[..., order] = re
    x_im[..., order] = im
    for s in range(sf):
        span = 1 << s
        # Butterfly (a, a + span) is column a mod span of a block of 2 * span, so both halves are views
        k = np.array([twiddle_index(j, s, sf, plan_stride) for j in range(span)])
        wr = TWIDDLE_REAL[k]
        ws = TWIDDLE_IMAG[k]
        blocks = x_re.shape[:-1] + (n_points // (2 * span), 2, span)
        v_re = x_re.reshape(blocks)
        v_im = x_im.reshape(blocks)
        ar = v_re[..., 0, :]
        ai = v_im[..., 0, :]
        br = v_re[..., 1, :]
        bi = v_im[..., 1, :]
        tr = (br * wr + bi * ws + (1 << 14)) >> 15
        ti = (bi * wr - br * ws + (1 << 14)) >> 15
        sum_re = np.clip((ar + tr) >> 1, -32768, 32767)
        sum_im = np.clip((ai + ti) >> 1, -32768, 32767)
        v_re[..., 1, :] = np.clip((ar - tr) >> 1, -32768, 32767)
        v_im[..., 1, :] = np.clip((ai - ti) >> 1, -32768, 32767)
        v_re[..., 0, :] = sum_re
        v_im[..., 0, :] = sum_im
    return x_re, x_im


# Peak detector

class PeakResult:
    def __init__(self, bins, powers, above, left, right, threshold, total, cross_left=None, cross_right=None):
        self.bins = bins
        self.cross_left = cross_left
        self.cross_right = cross_right
        self.powers = powers
        self.above = above
        self.left = left
        self.right = right
        self.threshold = threshold
        self.total = total

    def __repr__(self):
        return 'Peak(bins=%s powers=%s above=%s thr=%d)' % (self.bins, self.powers, self.above, self.threshold)


def detection_threshold(total, sf, alpha):
    """thr from the sum of the window's N bin powers. Works on integers and on int64 arrays."""
    mean = total >> sf
    return (alpha * mean) >> 4


def peak_detect(re, im, sf, alpha):
    n_points = 1 << sf
    power = [int(v) for v in (np.asarray(re, dtype=np.int64) ** 2 + np.asarray(im, dtype=np.int64) ** 2)]
    assert max(power) < (1 << 32)
    total = sum(power)
    # Largest first, ties to the lower bin
    ranked = sorted(range(n_points), key=lambda k: (-power[k], k))[:3]
    threshold = detection_threshold(total, sf, alpha)
    bins = ranked
    powers = [power[k] for k in bins]
    above = [p > threshold for p in powers]
    left = [power[(k - 1) % n_points] for k in bins]
    right = [power[(k + 1) % n_points] for k in bins]
    re_list = [int(v) for v in re]
    im_list = [int(v) for v in im]

    def cross(a, b):
        return signed(re_list[a] * re_list[b] + im_list[a] * im_list[b], 32)

    cross_left = [cross((k - 1) % n_points, k) for k in bins]
    cross_right = [cross((k + 1) % n_points, k) for k in bins]
    return PeakResult(bins, powers, above, left, right, threshold, total, cross_left, cross_right)


def transform(samples_i, samples_q, sf, f0, r, alpha):
    theta = oscillator_recurrence(1 << sf, f0, r)
    re, im = dechirp(samples_i, samples_q, theta)
    out_re, out_im = fft(re, im, sf)
    return peak_detect(out_re, out_im, sf, alpha)


# Tracker

def interpolate(p0, pm, pp):
    """Parabolic interpolation in 1/64 bin."""
    num = pp - pm
    den = 2 * p0 - pm - pp
    if den <= 0:
        return 0
    e = den.bit_length() - 1
    if e >= 6:
        index = (den >> (e - 6)) & 63
    else:
        index = (den << (6 - e)) & 63
    product = num * RECIPROCAL_TABLE[index]
    return max(-32, min(31, product >> (9 + e)))


def interpolate_cross(p0, cm, cp):
    """Offset of a data symbol's tone from its largest bin k, in 1/64 bin, from the real parts of the neighbours'
    products with bin k, cm = Re(X(k-1) X(k)*) and cp = Re(X(k+1) X(k)*). For a tone d bins above bin k in a
    rectangular window cm / P0 = d / (1 + d) and cp / P0 = -d / (1 - d), so d = (cm - cp) / (2 P0 - cm - cp), which
    is linear in d through zero. The divide is interpolate's, on num = cm - cp and den = (2 P0 - cm - cp) / 2."""
    num = cm - cp
    den = (2 * p0 - cm - cp) >> 1
    if den <= 0:
        return 0
    e = den.bit_length() - 1
    if e >= 6:
        index = (den >> (e - 6)) & 63
    else:
        index = (den << (6 - e)) & 63
    product = num * RECIPROCAL_TABLE[index]
    return max(-32, min(31, product >> (9 + e)))


def refine_offset(p0, p_side, table):
    """Offset of a refinement job's peak from its largest bin toward the larger neighbour, in 1/64 bin."""
    e = p0.bit_length() - 1
    if e >= 6:
        index = (p0 >> (e - 6)) & 63
    else:
        index = (p0 << (6 - e)) & 63
    ratio = min(255, (p_side * RECIPROCAL_TABLE[index]) >> (e + 6))
    return table[ratio]


def refine_position(peak, table, sf):
    """Fine position of a refinement job's largest bin, in 1/64 bin, signed modulo N."""
    if peak.right[0] > peak.left[0]:
        position = 64 * peak.bins[0] + refine_offset(peak.powers[0], peak.right[0], table)
    else:
        position = 64 * peak.bins[0] - refine_offset(peak.powers[0], peak.left[0], table)
    return signed(position, sf + 6)


def fractional_samples(samples, fraction):
    """N samples at fraction / 8 of a sample past each of the first N of the N + 1 given."""
    result = []
    for (i0, q0), (i1, q1) in zip(samples[:-1], samples[1:]):
        i = ((8 - fraction) * i0 + fraction * i1 + 4) >> 3
        q = ((8 - fraction) * q0 + fraction * q1 + 4) >> 3
        result.append((i, q))
    return result


def mid_wrap(value, sf, fraction):
    """A symbol whose chirp wraps within N/8 of the window's middle, at a fractional start: the top three bits of
    its value are 011 or 100 and the start fraction is not 0."""
    top = (value >> (sf - 3)) & 7
    return fraction != 0 and top in (3, 4)


def loop_update(f_b, r_b, rate_fraction, eps, sf, first):
    """Second-order loop. f_b and r_b are 24-bit, rate_fraction the rate's 5 bits below r_b, eps signed, or None for
    a weak or missed symbol, which only adds the rate. Returns (f_b', r_b', rate_fraction').

    eps is floored, so 2 eps + 1 centres it. The rate is held in 1/32 steps, r_b whole and rate_fraction below it.
    The first data symbol after a completed refinement (first) takes gains of 1/2 on frequency and 3/8 on rate,
    because its error is what the burst's own rate has walked the tone since the up refinement, 2 7/8 symbols
    earlier. Other symbols take 1/8 on frequency, and on rate 1/32 at SF 7 and 8 and 1/8 at SF 9. Every shift
    below is exact."""
    ferr = 0 if eps is None else signed24((2 * eps + 1) << (17 - sf))
    if first:
        change = (12 * ferr) >> sf
        step = ferr >> 1
    else:
        change = ferr >> (sf - 2 if sf == 9 else sf)
        step = ferr >> 3
    rate = (signed24(r_b) << 5) + rate_fraction + change
    return wrap24(f_b + step + (rate << (sf - 5))), wrap24(rate >> 5), rate & 31
