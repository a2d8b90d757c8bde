#!/usr/bin/env python3
"""Rates of long bursts decoded in full, a measurement and not a check. 'clean': SF 9 bursts of 100 data symbols;
'drift': SF 9 bursts of 60 data symbols drifting one or two rate steps a symbol either way; both starting 0.375 of a
chip off the chip grid with random data and carrier offsets within 3 bins. 'span': bursts of 100 data symbols at
SF 7, 8 and 9 and RATE_STEP 1, 2, 3 and 8, each with a drift of 0, RATE_STEP / 2 (rounded down) or -RATE_STEP or
+RATE_STEP steps a symbol, random data or data that all wrap within N/8 of the window's middle, random start
fractions and carrier offsets within 3 bins, two of each. 'limit': SF 7, 8 and 9 bursts drifting at +-RATE_STEP for
RATE_STEP up to twice the largest that the loop follows. Each burst is decoded with the present opening and loop
and with those of releases 1.7 and 1.8 (the decoder of long_sweep.py). It prints each burst that any of them loses
and the counts, and exits 0 whatever the counts; a crash exits non-zero."""

import argparse
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import long_sweep  # noqa: E402

SF = 9
START_FRACTION = 0.375


def span_population(seed):
    """The bursts of one 'span' draw: 180 of 100 data symbols, the last field of each its RATE_STEP."""
    generator = np.random.default_rng(seed)
    result = []
    for sf in (7, 8, 9):
        n_points = 1 << sf
        for rate_step in (1, 2, 3, 8):
            for steps in sorted({0, rate_step, -rate_step, rate_step // 2 if rate_step > 1 else 0}):
                for mid in (False, True):
                    for _ in range(2):
                        start = n_points // 2 + int(generator.integers(0, n_points)) \
                            + float(generator.random())
                        if mid:
                            symbols = [int(3 * n_points // 8 + value)
                                       for value in generator.integers(0, n_points // 4, 100)]
                        else:
                            symbols = [int(value) for value in generator.integers(0, n_points, 100)]
                        offset = float(generator.uniform(-3.0, 3.0))
                        result.append(('SF %d, RATE_STEP %d, drift %+d, %s data' % (
                            sf, rate_step, steps, 'mid-wrap' if mid else 'random'), sf, start, symbols, offset,
                            1000.0, 0.0, 1, steps * 2.0 ** (2 * sf - 24), rate_step))
    return result


def limit_population(seed):
    """The bursts of one 'limit' draw: three of 40 data symbols for each SF 9 RATE_STEP of 8, 10, 12 and 16, SF 8
    RATE_STEP of 32, 40, 48 and 64 and SF 7 RATE_STEP of 128, 160, 192 and 256, drifting at +RATE_STEP and at
    -RATE_STEP, with random data, start fractions and carrier offsets within 3 bins."""
    generator = np.random.default_rng(seed)
    result = []
    for sf, steps_list in ((9, (8, 10, 12, 16)), (8, (32, 40, 48, 64)), (7, (128, 160, 192, 256))):
        n_points = 1 << sf
        for rate_step in steps_list:
            for steps in (rate_step, -rate_step):
                for _ in range(3):
                    start = n_points // 2 + int(generator.integers(0, n_points)) \
                        + float(generator.random())
                    symbols = [int(value) for value in generator.integers(0, n_points, 40)]
                    result.append(('SF %d, RATE_STEP %d, drift %+d' % (sf, rate_step, steps), sf, start, symbols,
                                   float(generator.uniform(-3.0, 3.0)), 1000.0, 0.0, 1,
                                   steps * 2.0 ** (2 * sf - 24), rate_step))
    return result


def population(kind, seed):
    """The bursts of one draw: 64 clean ones, 32 drifting ones (+1, -1, +2, -2 rate steps in turn), or the span."""
    if kind == 'span':
        return span_population(seed)
    if kind == 'limit':
        return limit_population(seed)
    generator = np.random.default_rng(seed)
    n_points = 1 << SF
    result = []
    for index in range(64 if kind == 'clean' else 32):
        steps = 0 if kind == 'clean' else (1, -1, 2, -2)[index % 4]
        start = n_points // 2 + int(generator.integers(0, n_points)) + START_FRACTION
        symbols = [int(value) for value in generator.integers(0, n_points, 100 if kind == 'clean' else 60)]
        offset = float(generator.uniform(-3.0, 3.0))
        result.append(('clean' if kind == 'clean' else 'drift %+d' % steps, SF, start, symbols, offset, 1000.0,
                       0.0, 1, steps * 2.0 ** (2 * SF - 24)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('kind', choices=('clean', 'drift', 'span', 'limit'))
    parser.add_argument('--seeds', type=int, nargs='+', default=[40, 41, 42])
    parser.add_argument('--processes', type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()
    for seed in arguments.seeds:
        cases = population(arguments.kind, seed)
        tasks = [(case, release) for case in cases for release in long_sweep.RELEASES]
        with ProcessPoolExecutor(max_workers=arguments.processes) as pool:
            wrong = list(pool.map(long_sweep.decode, tasks, chunksize=1))
        present, release_17, release_18 = wrong[0::3], wrong[1::3], wrong[2::3]
        for index, case in enumerate(cases):
            if present[index] or release_17[index] or release_18[index]:
                print('seed %d, %s, start %.3f, offset %+.2f bin: %d of %d symbols wrong, %d with release 1.7\'s '
                      'opening and loop, %d with release 1.8\'s' % (seed, case[0], case[2], case[4], present[index],
                                                                     len(case[3]), release_17[index],
                                                                     release_18[index]))
        for kind in sorted({case[0] for case in cases}):
            group = [i for i, case in enumerate(cases) if case[0] == kind]
            print('seed %d, %s: %d bursts, %d lost with the present opening and loop, %d with release 1.7\'s, %d '
                  'with release 1.8\'s' % (seed, kind, len(group), sum(present[i] > 0 for i in group),
                                           sum(release_17[i] > 0 for i in group),
                                           sum(release_18[i] > 0 for i in group)))
    print('%d s, %d processes' % (time.time() - started, arguments.processes))
    return 0


if __name__ == '__main__':
    sys.exit(main())
