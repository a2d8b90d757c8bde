#!/usr/bin/env python3
"""Full opening sweep: jobs 0 to 59 of every SF, with and without noise, release 1.2's opening against the
refinement, or with --channels 5 the refinement on the five-channel derivative, channel by channel. With --busy each
burst runs on the last channel while the others track bursts of their own, all at the nominal input rate. With
--half-bin the same bursts open without the refinement, with the pairing of release 1.0 and with the down-neighbour
rule (the full form of test_half_bin_sweep)."""

import argparse
import os
import sys
import time

# One thread a process, so that the figures and the time repeat
for variable in ('OMP_NUM_THREADS', 'OPENBLAS_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ[variable] = '1'

from concurrent.futures import ProcessPoolExecutor  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import test_model  # noqa: E402

JOBS = 60
CHUNK = 15
FRACTION_BANDS = ((0.0, 0.25), (0.25, 0.75), (0.75, 1.0))


def run_chunk(task):
    sf, noisy, first, channels, busy, round_cycles, jobs, half_bin = task
    started = time.process_time()
    runs = [(sf, noisy, job) for job in range(first, min(first + CHUNK, jobs))]
    if half_bin:
        former, current = test_model.half_bin_sweep(runs)
        rows = [(sf, noisy, job, channel, (sf, noisy, job, channel) in former, (sf, noisy, job, channel) in current)
                for _, _, job in runs for channel in range(4)]
    elif busy:
        rows = test_model.busy_sweep(runs, channels, round_cycles)
    elif channels == 4:
        rows = test_model.opening_sweep(runs)
    else:
        rows = test_model.channel_sweep(runs, channels)
    return rows, time.process_time() - started


def percent(count, total):
    return '%5.1f%%' % (100.0 * count / total) if total else '    -'


def summary(rows):
    lines = ['%-5s %-6s %7s %10s %10s %5s %6s' % ('SF', 'noise', 'bursts', 'rel. 1.2', 'refined', 'lost',
                                                 'gained')]

    def line(label, noise, group):
        former = sum(row[5] for row in group)
        refined = sum(row[6] for row in group)
        lost = sum(row[5] and not row[6] for row in group)
        gained = sum(row[6] and not row[5] for row in group)
        lines.append('%-5s %-6s %7d %10s %10s %5d %6d' % (label, noise, len(group), percent(former, len(group)),
                                                          percent(refined, len(group)), lost, gained))

    for sf in (7, 8, 9):
        for noisy in (False, True):
            line(str(sf), 'yes' if noisy else 'no', [row for row in rows if row[0] == sf and row[1] == noisy])
    line('all', '', rows)
    lines.append('')
    lines.append('residual after the refinement (samples, bins): largest and rms')
    for sf in (7, 8, 9):
        residuals = [row[7] for row in rows if row[0] == sf and row[7] is not None]
        unrefined = sum(1 for row in rows if row[0] == sf and row[7] is None)
        if not residuals:
            lines.append('%-5s no refined burst' % sf)
            continue
        timing = [abs(value[0]) for value in residuals]
        frequency = [abs(value[1]) for value in residuals]
        lines.append('%-5s timing %.3f %.3f   frequency %.3f %.3f   not refined %d'
                     % (sf, max(timing), (sum(v * v for v in timing) / len(timing)) ** 0.5, max(frequency),
                        (sum(v * v for v in frequency) / len(frequency)) ** 0.5, unrefined))
    lines.append('')
    lines.append('by timing fraction (start past a whole chip), all SFs')
    for low, high in FRACTION_BANDS:
        line('%.2f-%.2f' % (low, high), '', [row for row in rows if low <= row[4] < high])
    return lines


def channel_summary(rows, channels):
    lines = ['%-5s %-6s %s' % ('SF', 'noise', ' '.join('%12s' % ('channel %d' % c) for c in range(channels)))]
    for sf in (7, 8, 9):
        for noisy in (False, True):
            cells = []
            for channel in range(channels):
                group = [row for row in rows if row[0] == sf and row[1] == noisy and row[3] == channel]
                cells.append('%4d %s' % (len(group), percent(sum(row[5] for row in group), len(group))))
            lines.append('%-5s %-6s %s' % (sf, 'yes' if noisy else 'no', ' '.join('%12s' % cell for cell in cells)))
    lines.append('')
    lines.append('residual after the refinement (samples, bins): largest and rms, all SFs')
    for channel in range(channels):
        residuals = [row[6] for row in rows if row[3] == channel and row[6] is not None]
        timing = [abs(value[0]) for value in residuals]
        frequency = [abs(value[1]) for value in residuals]
        lines.append('channel %d  timing %.3f %.3f   frequency %.3f %.3f   not refined %d'
                     % (channel, max(timing), (sum(v * v for v in timing) / len(timing)) ** 0.5, max(frequency),
                        (sum(v * v for v in frequency) / len(frequency)) ** 0.5,
                        sum(1 for row in rows if row[3] == channel and row[6] is None)))
    return lines


def half_bin_summary(rows):
    """Share of bursts with any data symbol wrong by SF, with each pairing, and the bursts that each one alone
    misdecodes. A row is (SF, noisy, job, channel, wrong with release 1.0's pairing, wrong with the down-neighbour
    rule)."""
    lines = ['%-5s %7s %14s %14s %9s %10s' % ('SF', 'bursts', 'release 1.0', 'down rule', 'fixed', 'broken')]
    for label, group in [(str(sf), [row for row in rows if row[0] == sf]) for sf in (7, 8, 9)] + [('all', rows)]:
        former = sum(row[4] for row in group)
        current = sum(row[5] for row in group)
        lines.append('%-5s %7d %6d %s %6d %s %9d %10d'
                     % (label, len(group), former, percent(former, len(group)), current,
                        percent(current, len(group)), sum(row[4] and not row[5] for row in group),
                        sum(row[5] and not row[4] for row in group)))
    lines.append('')
    for row in rows:
        if row[5] and not row[4]:
            lines.append('broken by the down-neighbour rule: SF %d %s job %d channel %d'
                         % (row[0], 'noise' if row[1] else 'clean', row[2], row[3]))
    return lines


def busy_summary(rows, channels, round_cycles):
    def most(values):
        values = [value for value in values if value is not None]
        return '%d' % max(values) if values else '-'

    def least(values):
        values = [value for value in values if value is not None]
        return '%d' % min(values) if values else '-'

    lines = ['burst under test on channel %d, %d bursts sent on each of channels 0 to %d, inputs %d clk_smp cycles '
             'a round of %d channels%s' % (channels - 1, test_model.BUSY_TRAFFIC, channels - 2, round_cycles, channels,
                                           ' (the nominal rate)' if round_cycles == test_model.NOMINAL_ROUND else ''),
             '']
    lines.append('%-5s %-6s %7s %8s %9s %9s %8s' % ('SF', 'noise', 'bursts', 'decoded', 'opened', 'step 1',
                                                   'dropped'))
    for sf in (7, 8, 9):
        for noisy in (False, True):
            group = [row for row in rows if row.sf == sf and row.noisy == noisy]
            opened = [row for row in group if row.opening is not None]
            picked = sum(row.opening.step == 'picked' for row in opened)
            dropped = sum(row.opening.step == 'dropped' for row in opened)
            lines.append('%-5s %-6s %7d %8s %9d %9d %8d' % (sf, 'yes' if noisy else 'no', len(group),
                                                           percent(sum(row.decoded for row in group), len(group)),
                                                           len(opened), picked, dropped))
    lines.append('')
    lines.append('opening of the burst under test, samples (levels past the finding window\'s readiness)')
    lines.append('%-5s %13s %9s %13s %14s %19s %12s' % ('SF', 'h -1/0/+1', 'least d', 'step 1 most', 'least margin',
                                                      'down -1/0/+1 most', 'busy rows'))
    for sf in (7, 8, 9):
        opened = [row for row in rows if row.sf == sf and row.opening is not None]
        found = '/'.join('%d' % sum(row.opening.hypothesis == h for row in opened) for h in (-1, 0, 1))
        down = '/'.join(most(row.down[h] for row in opened) for h in range(3))
        busy = [row.busy_rows for row in opened]
        lines.append('%-5s %13s %9s %13s %14s %19s %12s'
                     % (sf, found, least(row.opening.d for row in opened), most(row.opening.lateness for row in opened),
                        least(row.opening.margin for row in opened), down,
                        '%d, %.2f' % (min(busy), sum(busy) / len(busy)) if busy else '-'))
    lines.append('')
    lines.append('openings of the traffic, samples')
    lines.append('%-5s %9s %9s %8s %11s %15s %15s' % ('SF', 'openings', 'step 1', 'dropped', 'not come',
                                                     'd dropped', 'd kept'))
    for sf in (7, 8, 9):
        openings = [opening for row in rows if row.sf == sf for opening in row.traffic]
        dropped = [opening.d for opening in openings if opening.step == 'dropped']
        kept = [opening.d for opening in openings if opening.step == 'picked']
        lines.append('%-5s %9d %9d %8d %11d %15s %15s'
                     % (sf, len(openings), len(kept), len(dropped), sum(opening.step is None for opening in openings),
                        '%d to %d' % (min(dropped), max(dropped)) if dropped else '-',
                        '%d to %d' % (min(kept), max(kept)) if kept else '-'))
    return lines


def busy_misses(rows):
    """A line for each burst under test that did not decode in full or lost step 1, and a blank line after them."""
    lines = []
    for row in rows:
        if row.decoded and (row.opening is None or row.opening.step == 'picked'):
            continue
        name = 'SF %d %s job %d burst %d' % (row.sf, 'noise' if row.noisy else 'clean', row.job, row.index)
        if row.opening is None:
            lines.append('%s: %s, not opened' % ('lost' if not row.decoded else 'kept', name))
            continue
        opening = row.opening
        lines.append('%s: %s, h %+d, d %d, step 1 %s, lateness %s, margin %s, busy rows %d'
                     % ('lost' if not row.decoded else 'kept', name, opening.hypothesis, opening.d,
                        opening.step or 'not come', opening.lateness, opening.margin, row.busy_rows))
    return lines + [''] if lines else lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--processes', type=int, default=4, help='parallel processes (at most 4)')
    parser.add_argument('--channels', type=int, default=4, choices=(4, 5),
                        help='channels of the configuration (5: one more burst a run, on channel 4)')
    parser.add_argument('--busy', action='store_true',
                        help='each burst on the last channel, the other channels tracking bursts of their own')
    parser.add_argument('--round', type=int, default=test_model.NOMINAL_ROUND,
                        help='with --busy, clk_smp cycles of one input on every channel (%d: the nominal rate)'
                        % test_model.NOMINAL_ROUND)
    parser.add_argument('--jobs', type=int, default=JOBS, help='with --busy, jobs 0 to JOBS - 1 of every SF')
    parser.add_argument('--half-bin', action='store_true',
                        help='the pairings of release 1.0 and of the down-neighbour rule, without the refinement')
    arguments = parser.parse_args()
    if not 1 <= arguments.processes <= 4:
        parser.error('--processes must be 1 to 4')
    if not arguments.busy and (arguments.round != test_model.NOMINAL_ROUND or arguments.jobs != JOBS):
        parser.error('--round and --jobs go with --busy')
    if not 1 <= arguments.jobs <= JOBS:
        parser.error('--jobs must be 1 to %d' % JOBS)
    if arguments.round < 8 * arguments.channels:
        parser.error('--round must give every input 8 clk_smp cycles')
    if arguments.half_bin and (arguments.busy or arguments.channels != 4):
        parser.error('--half-bin runs four channels without --busy')
    channels = arguments.channels
    busy = arguments.busy
    jobs = arguments.jobs

    half_bin = arguments.half_bin
    tasks = [(sf, noisy, first, channels, busy, arguments.round, jobs, half_bin) for sf in (9, 8, 7)
             for noisy in (False, True) for first in range(0, jobs, CHUNK)]
    started = time.time()
    rows = []
    cpu = 0.0
    with ProcessPoolExecutor(max_workers=arguments.processes) as pool:
        for chunk_rows, seconds in pool.map(run_chunk, tasks):
            rows.extend(chunk_rows)
            cpu += seconds
    rows.sort()

    expected = 3 * 2 * jobs * (4 if busy else channels)
    if half_bin:
        failures = []
        lines = half_bin_summary(rows)
        lost = []
    elif busy:
        failures = test_model.busy_verdict(rows, channels)
        lines = busy_summary(rows, channels, arguments.round)
        lost = []
    elif channels == 4:
        failures = test_model.opening_verdict(rows)
        lines = summary(rows)
        lost = [row for row in rows if row[5] and not row[6]]
    else:
        failures = test_model.channel_verdict(rows)
        lines = channel_summary(rows, channels)
        lost = [row for row in rows if not row[5]]
    if len(rows) != expected:
        failures.append('%d bursts decoded, %d expected' % (len(rows), expected))
    for text in lines:
        print(text)
    print('')
    for row in lost:
        print('lost: SF %d %s job %d channel %d, start fraction %.3f' % (row[0], 'noise' if row[1] else 'clean',
                                                                        row[2], row[3], row[4]))
    if lost:
        print('')
    if busy:
        for text in busy_misses(rows):
            print(text)
    print('%d processes, %.0f s, %.0f s of CPU' % (arguments.processes, time.time() - started, cpu))
    for text in failures:
        print('miss: ' + text)
    if half_bin and not failures:
        # The two pairings' shares are a measurement; only a sweep that missed bursts fails
        print('SWEEP DONE: a measurement without a verdict, every burst decoded with both pairings')
    else:
        print('SWEEP %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
