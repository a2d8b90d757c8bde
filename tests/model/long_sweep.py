#!/usr/bin/env python3
"""Long bursts through the tracking loop: clean and noisy bursts of 100 data symbols at fractional starts, bursts
that drift by one or two rate steps a symbol, and fixed SF 8 and 9 bursts at RATE_STEP 1 to 8, each decoded with the
present opening and loop and with those of releases 1.7 and 1.8. The sweep fails when any burst does not decode in
full with the present ones."""

import argparse
import os
import sys
import time

for variable in ('OMP_NUM_THREADS', 'OPENBLAS_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ[variable] = '1'

from concurrent.futures import ProcessPoolExecutor  # noqa: E402

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import arith, signal, system  # noqa: E402

BURSTS = 24
SYMBOLS = 100
DRIFT_SYMBOLS = 60
DRIFT_STEPS = (1, -1, 2, -2)
NOISE = 120.0
RELEASES = ('present', '1.7', '1.8')
FORMER_DEAD_ZONE = 4
HYPOTHESES = {'present': system.SEARCH_HYPOTHESES, '1.7': (-1, 0, 1), '1.8': (0, -1, 1)}
PRESENT_EPS = system.Demod.__dict__['symbol_eps']
PRESENT_LOOP = system.Demod.__dict__['loop_update']


def former_eps(peak):
    """Releases 1.7 and 1.8: parabolic interpolation on the powers of the largest bin and its neighbours."""
    return arith.interpolate(peak.powers[0], peak.left[0], peak.right[0])


def mid_wrap(value, sf, fraction):
    """At a fractional start, a value whose three top bits are 011 or 100 (left out of the loop before release 1.9)."""
    return fraction != 0 and (value >> (sf - 3)) & 7 in (3, 4)


def former_loop(release):
    """The loop of release 1.7 (rate gain 1/32 at every SF) or 1.8 (1/8 at SF 9), both with a dead zone of eps -4 to
    3 and the mid-wrap rule, and without the first symbol's gains."""
    def update(row, eps, value, first):
        sf = row.sf
        if eps is None or -FORMER_DEAD_ZONE <= eps < FORMER_DEAD_ZONE or mid_wrap(value, sf, row.fraction):
            ferr = 0
        else:
            ferr = arith.signed24((2 * eps + 1) << (17 - sf))
        shift = sf - 2 if release == '1.8' and sf == 9 else sf
        change = -((-ferr) >> shift) if ferr < 0 else ferr >> shift
        rate = (arith.signed24(row.r_b) << 5) + row.rate_fraction + change
        return arith.wrap24(row.f_b + (ferr >> 3) + (rate << (sf - 5))), arith.wrap24(rate >> 5), rate & 31
    return staticmethod(update)


def lcg_symbols(seed, count, sf):
    """Data symbol k is (x(k+1) >> 16) mod N, x(k+1) = (1103515245 x(k) + 12345) mod 2^32."""
    x = seed
    result = []
    for _ in range(count):
        x = (1103515245 * x + 12345) % (1 << 32)
        result.append((x >> 16) % (1 << sf))
    return result


def mid_wrap_symbols(seed, count, sf):
    """Data symbol k is 3N/8 + ((x(k+1) >> 16) mod N/4): every value wraps within N/8 of the window's middle."""
    n_points = 1 << sf
    return [3 * n_points // 8 + value % (n_points // 4) for value in lcg_symbols(seed, count, 16)]


SEED = 1505


def bursts(seed=SEED):
    """(kind, SF, start, symbols, offset, amplitude, noise, seed, rate) of every burst of the sweep."""
    generator = np.random.default_rng(seed)
    result = []
    for sf in (7, 8, 9):
        n_points = 1 << sf
        for kind in ('clean', 'noise'):
            for index in range(BURSTS):
                fraction = 0.375 if index % 2 == 0 else float(generator.random())
                start = n_points // 2 + int(generator.integers(0, n_points)) + fraction
                symbols = [int(value) for value in generator.integers(0, n_points, SYMBOLS)]
                result.append((kind, sf, start, symbols, float(generator.uniform(-3.0, 3.0)),
                               float(generator.uniform(800.0, 1200.0)), NOISE if kind == 'noise' else 0.0,
                               int(generator.integers(1 << 30)), 0.0))

        # One rate step moves the tone by 2^(2 SF - 24) bin a symbol (specification, Rate resolution)
        for index, steps in enumerate(DRIFT_STEPS * 2):
            fraction = 0.375 if index % 2 == 0 else float(generator.random())
            start = n_points // 2 + int(generator.integers(0, n_points)) + fraction
            symbols = [int(value) for value in generator.integers(0, n_points, DRIFT_SYMBOLS)]
            result.append(('drift %+d' % steps, sf, start, symbols, float(generator.uniform(-3.0, 3.0)), 1000.0, 0.0,
                           1, steps * 2.0 ** (2 * sf - 24)))
    # Fixed bursts, 0.375 of a chip off the grid: two SF 9 bursts at RATE_STEP one step, without drift and drifting
    # up a step a symbol; clean SF 9 bursts at RATE_STEP 8 and 3; an SF 9 burst drifting up a step a symbol at
    # RATE_STEP 2; and clean SF 9 and SF 8 bursts at RATE_STEP one step whose data all wrap within N/8 of the
    # window's middle. Then five bursts drifting within the hypotheses' span: SF 9 at RATE_STEP 8 drifting down 8 and up
    # 4 steps a symbol, SF 9 at RATE_STEP 1 and 2 drifting down and up a step with mid-wrap data, and SF 8 at RATE_STEP
    # 1 drifting up a step with mid-wrap data
    step = 2.0 ** (2 * 9 - 24)
    result.append(('clean', 9, 170.375, lcg_symbols(38560, SYMBOLS, 9), -1.47, 1000.0, 0.0, 1, 0.0))
    result.append(('drift +1', 9, 170.375, lcg_symbols(74379, DRIFT_SYMBOLS, 9), 0.49, 1000.0, 0.0, 1, step))
    result.append(('step 8', 9, 170.375, lcg_symbols(86356, 12, 9), 1.554, 1000.0, 0.0, 1, 0.0, 8))
    result.append(('step 3', 9, 170.375, lcg_symbols(86397, 40, 9), -0.711, 1000.0, 0.0, 1, 0.0, 3))
    result.append(('step 2', 9, 170.375, lcg_symbols(66373, 30, 9), -0.044, 1000.0, 0.0, 1, step, 2))
    result.append(('mid wrap', 9, 170.375, mid_wrap_symbols(70998, 48, 9), 2.216, 1000.0, 0.0, 1, 0.0))
    result.append(('mid wrap', 8, 170.375, mid_wrap_symbols(80495, 160, 8), -0.167, 1000.0, 0.0, 1, 0.0))
    result.append(('drift -8', 9, 170.375, lcg_symbols(22680, 24, 9), -0.136, 1000.0, 0.0, 1, -8 * step, 8))
    result.append(('drift +4', 9, 170.375, lcg_symbols(45413, 40, 9), 1.943, 1000.0, 0.0, 1, 4 * step, 8))
    result.append(('mid -1', 9, 170.375, mid_wrap_symbols(31112, 60, 9), 0.940, 1000.0, 0.0, 1, -step, 1))
    result.append(('mid +1', 9, 170.375, mid_wrap_symbols(16397, 60, 9), 2.903, 1000.0, 0.0, 1, step, 2))
    result.append(('mid +1', 8, 170.375, mid_wrap_symbols(26359, 200, 8), -2.952, 1000.0, 0.0, 1, step / 4, 1))
    return result


def decode(task):
    """Symbols decoded wrong (a missing record counts as wrong) with the opening and loop of a release in RELEASES.
    A burst's tuple may end with its RATE_STEP (one step when it does not)."""
    burst_fields, release = task
    (kind, sf, start, symbols, offset, amplitude, noise, seed, rate), rate_step = burst_fields[:9], \
        (burst_fields[9] if len(burst_fields) > 9 else 1)
    system.SEARCH_HYPOTHESES = HYPOTHESES[release]
    system.Demod.symbol_eps = PRESENT_EPS if release == 'present' else staticmethod(former_eps)
    system.Demod.loop_update = PRESENT_LOOP if release == 'present' else former_loop(release)
    burst = signal.Burst(sf, start=start, symbols=symbols, preamble=6, offset=offset, amplitude=amplitude, rate=rate)
    stimulus = system.Stimulus()
    stimulus.write(system.REG_SEARCH, ((rate_step & 0xFFFF) << 8) | 4)
    stimulus.write(system.REG_TRACK, 7)
    stimulus.write(system.REG_CHAN, 1 | ((sf - 7) << 1))
    stimulus.idle(32)
    for i, q in signal.channel_inputs(int(2 * (burst.end + 8)), [burst], noise=noise, seed=seed):
        stimulus.sample(0, i, q)
    stimulus.idle(3000)
    model = system.run(stimulus.entries, system.NOMINAL, 32, 4)
    values = [(record.word >> 14) & 511 for record in model.delivered if record.kind == 'symbol' and record.row == 0]
    return sum(a != b for a, b in zip(symbols, values)) + max(0, len(symbols) - len(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--processes', type=int, default=4, help='parallel processes')
    parser.add_argument('--seed', type=int, default=SEED, help='seed of the random bursts (the fixed '
                        'bursts stay)')
    arguments = parser.parse_args()
    started = time.time()
    cases = bursts(arguments.seed)
    tasks = [(case, release) for case in cases for release in RELEASES]
    with ProcessPoolExecutor(max_workers=arguments.processes) as pool:
        wrong = list(pool.map(decode, tasks, chunksize=4))
    present, release_17, release_18 = wrong[0::3], wrong[1::3], wrong[2::3]

    kinds = sorted({case[0] for case in cases}, key=lambda kind: (kind[0] != 'c', kind[0] != 'n', kind[0] != 'd', kind))
    print('%-5s %-9s %7s %14s %14s %14s %5s' % ('SF', 'bursts', 'count', 'decoded, 1.7', 'decoded, 1.8',
                                                'decoded, now', 'lost'))
    for sf in (7, 8, 9):
        for kind in kinds:
            group = [i for i, case in enumerate(cases) if case[1] == sf and case[0] == kind]
            if not group:
                continue
            print('%-5d %-9s %7d %14d %14d %14d %5d' % (
                sf, kind, len(group), sum(release_17[i] == 0 for i in group),
                sum(release_18[i] == 0 for i in group), sum(present[i] == 0 for i in group),
                sum((release_17[i] == 0 or release_18[i] == 0) and present[i] > 0 for i in group)))
    print('')
    failures = []
    for i, case in enumerate(cases):
        if present[i]:
            line = 'SF %d %s start %.3f offset %+.2f: %d of %d symbols wrong (release 1.7: %d, 1.8: %d)' % (
                case[1], case[0], case[2], case[4], present[i], len(case[3]), release_17[i], release_18[i])
            print('miss: ' + line)
            failures.append(line)
    print('%d bursts (seed %d), %d processes, %.0f s; %d bursts not decoded in full'
          % (len(cases), arguments.seed, arguments.processes, time.time() - started, len(failures)))
    print('LONG SWEEP %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
