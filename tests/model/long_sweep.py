#!/usr/bin/env python3
"""Long bursts through the tracking loop: clean and noisy bursts of 100 data symbols at fractional starts, and
bursts that drift by one or two rate steps a symbol, each decoded with the present loop and with release 1.6's.
The sweep fails when any burst does not decode in full."""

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
PRESENT_LOOP = arith.loop_update
PRESENT_MID_WRAP = arith.mid_wrap


def former_loop_update(f_b, r_b, rate_fraction, eps, sf):
    """Release 1.6's loop: the rate in whole steps, and every symbol's eps taken."""
    del rate_fraction
    ferr = 0 if -4 <= eps < 4 else arith.signed24((2 * eps + 1) << (17 - sf))
    r_new = arith.wrap24(r_b + (arith.signed24(ferr + (1 << (sf + 4))) >> (sf + 5)))
    f_new = arith.wrap24(f_b + (ferr >> 3) + (r_new << sf))
    return f_new, r_new, 0


def former_mid_wrap(value, sf, fraction):
    del value, sf, fraction
    return False


def lcg_symbols(seed, count, sf):
    """Data symbol k is (x(k+1) >> 16) mod N, x(k+1) = (1103515245 x(k) + 12345) mod 2^32."""
    x = seed
    result = []
    for _ in range(count):
        x = (1103515245 * x + 12345) % (1 << 32)
        result.append((x >> 16) % (1 << sf))
    return result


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
                start = n_points // 2 + int(generator.integers(n_points // 8, 3 * n_points // 8)) + fraction
                symbols = [int(value) for value in generator.integers(0, n_points, SYMBOLS)]
                result.append((kind, sf, start, symbols, float(generator.uniform(-3.0, 3.0)),
                               float(generator.uniform(800.0, 1200.0)), NOISE if kind == 'noise' else 0.0,
                               int(generator.integers(1 << 30)), 0.0))

        # One rate step moves the tone by 2^(2 SF - 24) bin a symbol (specification, Rate resolution)
        for index, steps in enumerate(DRIFT_STEPS * 2):
            fraction = 0.375 if index % 2 == 0 else float(generator.random())
            start = n_points // 2 + int(generator.integers(n_points // 8, 3 * n_points // 8)) + fraction
            symbols = [int(value) for value in generator.integers(0, n_points, DRIFT_SYMBOLS)]
            result.append(('drift %+d' % steps, sf, start, symbols, float(generator.uniform(-3.0, 3.0)), 1000.0, 0.0,
                           1, steps * 2.0 ** (2 * sf - 24)))
    # Two SF 9 bursts that open a rate step or two off: without drift, and drifting up a step a symbol
    result.append(('clean', 9, 170.375, lcg_symbols(38560, SYMBOLS, 9), -1.47, 1000.0, 0.0, 1, 0.0))
    result.append(('drift +1', 9, 170.375, lcg_symbols(74379, DRIFT_SYMBOLS, 9), 0.49, 1000.0, 0.0, 1,
                   2.0 ** (2 * 9 - 24)))
    return result


def decode(task):
    """Symbols decoded wrong (a missing record counts as wrong) with the present or the former loop."""
    (kind, sf, start, symbols, offset, amplitude, noise, seed, rate), former = task
    arith.loop_update = former_loop_update if former else PRESENT_LOOP
    arith.mid_wrap = former_mid_wrap if former else PRESENT_MID_WRAP
    burst = signal.Burst(sf, start=start, symbols=symbols, preamble=6, offset=offset, amplitude=amplitude, rate=rate)
    stimulus = system.Stimulus()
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
    parser.add_argument('--seed', type=int, default=SEED, help='seed of the random bursts (the two fixed SF 9 '
                        'bursts stay)')
    arguments = parser.parse_args()
    started = time.time()
    cases = bursts(arguments.seed)
    tasks = [(case, former) for case in cases for former in (False, True)]
    with ProcessPoolExecutor(max_workers=arguments.processes) as pool:
        wrong = list(pool.map(decode, tasks, chunksize=4))
    present = wrong[0::2]
    former = wrong[1::2]

    kinds = sorted({case[0] for case in cases}, key=lambda kind: (kind[0] != 'c', kind[0] != 'n', kind))
    print('%-5s %-9s %7s %20s %20s %5s' % ('SF', 'bursts', 'count', 'decoded, rel. 1.6', 'decoded, present',
                                          'lost'))
    for sf in (7, 8, 9):
        for kind in kinds:
            group = [i for i, case in enumerate(cases) if case[1] == sf and case[0] == kind]
            if not group:
                continue
            print('%-5d %-9s %7d %20d %20d %5d' % (sf, kind, len(group), sum(former[i] == 0 for i in group),
                                                  sum(present[i] == 0 for i in group),
                                                  sum(former[i] == 0 and present[i] > 0 for i in group)))
    print('')
    failures = []
    for i, case in enumerate(cases):
        if present[i]:
            line = 'SF %d %s start %.3f offset %+.2f: %d of %d symbols wrong (release 1.6: %d)' % (
                case[1], case[0], case[2], case[4], present[i], len(case[3]), former[i])
            print('miss: ' + line)
            failures.append(line)
    print('%d bursts (seed %d), %d processes, %.0f s; %d bursts not decoded in full'
          % (len(cases), arguments.seed, arguments.processes, time.time() - started, len(failures)))
    print('LONG SWEEP %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
