#!/usr/bin/env python3
"""Long bursts through the tracking loop: clean and noisy bursts of 100 data symbols at fractional starts, bursts
that drift by one or two rate steps a symbol, and fixed SF 8 and 9 bursts at RATE_STEP 1 to 8, each decoded with the
present opening and loop and with release 1.7's. The sweep fails when any burst does not decode in full with the
present ones."""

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
PRESENT_HYPOTHESES = system.SEARCH_HYPOTHESES
FORMER_HYPOTHESES = (-1, 0, 1)


def former_loop_update(f_b, r_b, rate_fraction, eps, sf):
    """Release 1.7's loop: the rate change ferr >> SF cut toward zero at every SF (rate gain 1/32)."""
    if -arith.LOOP_DEAD_ZONE <= eps < arith.LOOP_DEAD_ZONE:
        ferr = 0
    else:
        ferr = arith.signed24((2 * eps + 1) << (17 - sf))
    change = -((-ferr) >> sf) if ferr < 0 else ferr >> sf
    rate = (arith.signed24(r_b) << 5) + rate_fraction + change
    return arith.wrap24(f_b + (ferr >> 3) + (rate << (sf - 5))), arith.wrap24(rate >> 5), rate & 31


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
    # Fixed bursts, 0.375 of a chip off the grid: two SF 9 bursts at RATE_STEP one step, without drift and drifting
    # up a step a symbol; clean SF 9 bursts at RATE_STEP 8 and 3; an SF 9 burst drifting up a step a symbol at
    # RATE_STEP 2; and clean SF 9 and SF 8 bursts at RATE_STEP one step whose data all wrap within N/8 of the
    # window's middle
    step = 2.0 ** (2 * 9 - 24)
    result.append(('clean', 9, 170.375, lcg_symbols(38560, SYMBOLS, 9), -1.47, 1000.0, 0.0, 1, 0.0))
    result.append(('drift +1', 9, 170.375, lcg_symbols(74379, DRIFT_SYMBOLS, 9), 0.49, 1000.0, 0.0, 1, step))
    result.append(('step 8', 9, 170.375, lcg_symbols(86356, 12, 9), 1.554, 1000.0, 0.0, 1, 0.0, 8))
    result.append(('step 3', 9, 170.375, lcg_symbols(86397, 40, 9), -0.711, 1000.0, 0.0, 1, 0.0, 3))
    result.append(('step 2', 9, 170.375, lcg_symbols(66373, 30, 9), -0.044, 1000.0, 0.0, 1, step, 2))
    result.append(('mid wrap', 9, 170.375, mid_wrap_symbols(70998, 48, 9), 2.216, 1000.0, 0.0, 1, 0.0))
    result.append(('mid wrap', 8, 170.375, mid_wrap_symbols(80495, 160, 8), -0.167, 1000.0, 0.0, 1, 0.0))
    return result


def decode(task):
    """Symbols decoded wrong (a missing record counts as wrong) with the present or release 1.7's opening and loop.
    A burst's tuple may end with its RATE_STEP (one step when it does not)."""
    burst_fields, former = task
    (kind, sf, start, symbols, offset, amplitude, noise, seed, rate), rate_step = burst_fields[:9], \
        (burst_fields[9] if len(burst_fields) > 9 else 1)
    arith.loop_update = former_loop_update if former else PRESENT_LOOP
    system.SEARCH_HYPOTHESES = FORMER_HYPOTHESES if former else PRESENT_HYPOTHESES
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
    tasks = [(case, former) for case in cases for former in (False, True)]
    with ProcessPoolExecutor(max_workers=arguments.processes) as pool:
        wrong = list(pool.map(decode, tasks, chunksize=4))
    present = wrong[0::2]
    former = wrong[1::2]

    kinds = sorted({case[0] for case in cases}, key=lambda kind: (kind[0] != 'c', kind[0] != 'n', kind[0] != 'd', kind))
    print('%-5s %-9s %7s %20s %20s %5s' % ('SF', 'bursts', 'count', 'decoded, rel. 1.7', 'decoded, present',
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
            line = 'SF %d %s start %.3f offset %+.2f: %d of %d symbols wrong (release 1.7: %d)' % (
                case[1], case[0], case[2], case[4], present[i], len(case[3]), former[i])
            print('miss: ' + line)
            failures.append(line)
    print('%d bursts (seed %d), %d processes, %.0f s; %d bursts not decoded in full'
          % (len(cases), arguments.seed, arguments.processes, time.time() - started, len(failures)))
    print('LONG SWEEP %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
