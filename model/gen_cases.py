#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import os
import sys
import time

import numpy as np

if __package__ in (None, ''):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = 'model'

from model import casefile, search, signal, system  # noqa: E402
from model.system import (REG_ALPHA, REG_CHAN, REG_CTRL, REG_ID, REG_INPUT_DROPS, REG_JOB_DROPS,  # noqa: E402
                          REG_MERGED, REG_NO_ROW, REG_RECORD_DROPS, REG_ROWS, REG_SEARCH, REG_TRACK,
                          REG_BUSY_CYCLES, REG_TRANSFORM_CYCLES, T_CORE)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')

SF_CODE = {7: 0, 8: 1, 9: 2}


def chan_word(enable, sf):
    return int(enable) | (SF_CODE[sf] << 1)


def track_word(loss_limit, max_symbols):
    return (loss_limit & 7) | ((max_symbols & 255) << 8)


class Stream:
    """Input samples of one channel between two resets."""

    def __init__(self, bursts, chip_base=0, noise=0.0, seed=1):
        self.bursts = bursts
        self.chip_base = chip_base
        self.noise = noise
        self.seed = seed
        self.next_input = 0
        self.block = []
        self.block_start = 0

    def take(self):
        offset = self.next_input - self.block_start
        if offset >= len(self.block):
            self.block_start = self.next_input
            self.block = signal.channel_inputs(4096, self.bursts, self.chip_base, self.noise,
                                               self.seed * 7919 + self.next_input, self.next_input)
            offset = 0
        self.next_input += 1
        return self.block[offset]

    @property
    def chips(self):
        """Ring count after the inputs taken so far."""
        return self.chip_base + self.next_input // 2


class Case:
    def __init__(self, name, spacing, summary, options='', channels=4):
        self.name = name
        self.channels = channels
        self.spacing = spacing
        self.summary = summary
        self.options = options
        self.stimulus = system.Stimulus()
        self.streams = {}
        self.max_optional = 0
        self.checks = []

    # Ops

    def write(self, address, data):
        self.stimulus.write(address, data)

    def read(self, address):
        self.stimulus.read(address)

    def idle(self, cycles):
        self.stimulus.idle(cycles)

    def stream(self, channel, bursts, chip_base=0, noise=0.0, seed=1):
        self.streams[channel] = Stream(bursts, chip_base, noise, seed)
        return self.streams[channel]

    def feed(self, channels, inputs, pad=0):
        """`inputs` samples per channel, round robin, each followed by `pad` idle cycles."""
        for _ in range(inputs):
            for channel in channels:
                i, q = self.streams[channel].take()
                self.stimulus.sample(channel, i, q)
                if pad:
                    self.stimulus.idle(pad)

    def feed_to_chip(self, channel, chip, pad=0):
        """Feeds one channel until its ring count reaches `chip`."""
        stream = self.streams[channel]
        while stream.chips < chip:
            self.feed([channel], 1, pad)

    def feed_to_chip_bare(self, channel, chip, pad):
        """As feed_to_chip, with no idle after the last sample."""
        self.feed_to_chip(channel, chip - 1, pad)
        stream = self.streams[channel]
        while stream.chips < chip:
            i, q = stream.take()
            self.stimulus.sample(channel, i, q)
            if stream.chips < chip and pad:
                self.stimulus.idle(pad)

    def feed_by_capture(self, channel, inputs, spacing):
        """`inputs` samples of one channel that the bench delivers through capture patterns of the clk_smp
        controller, one every 8 capture edges, then a return to `spacing`. The model takes them as samples at a
        spacing of 8."""
        self.stimulus.entries.append((8 << 28) | SMP_CAPTURE_FLAG | 8)
        self.feed([channel], inputs)
        self.stimulus.spacing(spacing)

    def probe(self):
        """Nominal run of the stimulus so far, with its trace."""
        return system.run(self.stimulus.entries, system.NOMINAL, self.spacing, self.channels, trace=True)

    def expect(self, check):
        self.checks.append(check)


def ready_level(window, n_points):
    """Level at which a window becomes ready (levels move in whole words)."""
    return ((window + n_points + 3) // 4) * 4


def opened_rows(model):
    """{row: start} of the bursts opened in a run, from its trace."""
    rows = {}
    for _, _, text in model.trace:
        if text.startswith('open row'):
            words = text.split()
            rows[int(words[2])] = int(words[4])
    return rows


def records_of(expected, row):
    return [entry for entry in expected if (entry[1] >> 30) & 3 in (0, 1) and (entry[1] >> 25) & 31 == row
            and not entry[1] & casefile.FLAG_OPTIONAL]


def symbol_values(expected, row):
    """Values of a row's symbol records, one list per burst, split at its close records."""
    bursts = [[]]
    for _, word, _ in records_of(expected, row):
        if word >> 30 == 1:
            bursts.append([])
        else:
            bursts[-1].append((word >> 14) & 511)
    return bursts if bursts[-1] else bursts[:-1]


def require(condition, text):
    if not condition:
        raise casefile.CaseError(text)


# Cases

# Limit of the final wait for records, in clk_smp cycles. The last record comes at most about 1,500 cycles after
# the wait begins, and a run that misses one ends this much later.
RECORD_WAIT = 20000
OPENING_HALF_SYMBOL_SEED = 3

# Bit of a spacing entry that sends the samples after it through capture patterns of the clk_smp controller
SMP_CAPTURE_FLAG = 1 << 16

# Samples taken at capture edges while clk_core stands still. Six chips wait in the sample FIFO when clk_core
# runs again, and at most one more can follow from before.
CAPTURE_INPUTS = 12

SEARCH_RUN_MIN_2 = 0x000102
SEARCH_RUN_MIN_3 = 0x000103


def five_channel(name, channels):
    """A case's name in the configuration with `channels` channels."""
    return name if channels == 4 else '%s_%dch' % (name, channels)


def case_sf7_basic(channels=4):
    # The five-channel case reads and writes CHAN 4 and the unused address 0x0D after it. Its burst stays on
    # channel 0, because the capture samples catch a ring writer that lets channels 0 to 3 take a chip while their
    # full word waits.
    channel = 0
    identifier = ('' if channels == 4 else ' CHAN 4 is written 0 and read back, and the identifier is read after '
                  'it.')
    case = Case(five_channel('sf7_basic', channels), 20, 'Register reset values after a clk_core reset (first '
                'access in the first cycle cfg_ready is high), writes and read-back of every kind, and one SF 7 '
                'burst on channel %d found with the reset RUN_MIN of 4, decoded exactly and closed by LOSS_LIMIT '
                '(reason 0). Six chips of the second data symbol are taken through capture patterns of the clk_smp '
                'controller while clk_core stands still in scan mode.%s' % (channel, identifier), channels=channels)
    case.stimulus.core_reset(4)
    case.read(REG_ID)
    for address in ((REG_CTRL, REG_ALPHA, REG_SEARCH, REG_TRACK) + tuple(REG_CHAN + c for c in range(channels))
                    + (REG_INPUT_DROPS, REG_JOB_DROPS, REG_RECORD_DROPS, REG_NO_ROW, REG_MERGED, REG_ROWS,
                       REG_TRANSFORM_CYCLES, REG_BUSY_CYCLES, 0x05, REG_CHAN + channels, 0x1A, 0x3F)):
        case.read(address)

    case.write(REG_ALPHA, 0x64)
    case.write(REG_TRACK, track_word(2, 0))
    case.write(REG_SEARCH, 0x000204)
    case.write(REG_ID, 0x123456)
    case.write(REG_CHAN + 1, 0x7)
    case.write(0x3E, 0xFFFFFF)
    written = [REG_ID, REG_ALPHA, REG_TRACK, REG_SEARCH, REG_CHAN + 1, 0x3E]
    if channels != 4:
        case.write(REG_CHAN + channels, 0xFFFFFF)
        written.append(REG_CHAN + channels)
    for address in written:
        case.read(address)

    # CHAN 4 written 0 reads 0 like an unused address, so the identifier alone must tell the derivative apart
    if channels != 4:
        case.write(REG_CHAN + 4, 0)
        case.read(REG_CHAN + 4)
        case.read(REG_ID)

    case.write(REG_CHAN + 1, chan_word(False, 9))
    case.write(REG_SEARCH, 0x000104)
    case.write(REG_CHAN + channel, chan_word(True, 7))
    case.idle(32)

    # Bins 0, 64 and 127 take the neighbours across the two halves of the last stage and across the wrap. The
    # offset and phase are tuned so that the first data symbol's neighbour powers differ by only 5. Its eps
    # quotient then lies just above 0, where the carry out of the low product bits decides the result.
    symbols = [5, 64, 0, 127, 100, 2]
    burst = signal.Burst(7, start=49.0, symbols=symbols, preamble=5, offset=2.0011033, amplitude=900,
                         phase=0.301821)
    case.stream(channel, [burst])

    # Halfway through the second data symbol's window, six chips are taken through the clk_smp controller with
    # clk_core stopped. The FIFO then holds them all, and the ring writer takes them back to back, waiting for
    # each full word's write slot.
    case.feed_to_chip(channel, int(burst.data_start) + 128 + 64)
    case.feed_by_capture(channel, CAPTURE_INPUTS, case.spacing)
    case.feed_to_chip(channel, int(burst.end) + 2 * 128 + 4)
    case.idle(2500)
    case.read(REG_MERGED)
    case.read(REG_ROWS)
    case.read(REG_NO_ROW)
    case.stimulus.wait(RECORD_WAIT)

    def check(models, expected):
        records = records_of(expected, 4 * channel)
        values = [(entry[1] >> 14) & 511 for entry in records[:len(symbols)]]
        require(values == symbols, '%s decodes %s' % (case.name, values))
        require(records[-1][1] >> 30 == 1 and (records[-1][1] >> 23) & 3 == 0,
                '%s: no close by LOSS_LIMIT' % case.name)
    case.expect(check)
    return case


PREAMBLE_PHASES_SYMBOLS = (17, 47, 77, 107, 7)

# Start and offset of each channel's burst. The fifth is channel 4's in the five-channel case.
PREAMBLE_PHASES_LAYOUTS = ((48.0, 3.0), (48.25, -5.5), (112.0, -2.0), (112.5, 6.5), (80.75, -4.5))


# Two bursts of preamble_phases' second part, each from a fresh search base. The SF 8 burst's phase-0 windows meet
# it at delta 120.2, 7.8 below N/2, so the window that holds the last up-chirp and the first down-chirp has nearly
# equal powers and, in this noise draw, the larger down peak. The SF 7 burst starts 0.69 of a chip off the grid and
# its first data symbol, N/2, wraps at the window's middle. A stream counts chip time from its first input, and the
# first part leaves each channel 2,033 inputs, so the second part's chips lie half a chip later than its streams'
# count against the search base of 1,016. The starts below are therefore half a chip below 903.794 and 414.69, where
# the bursts lie from the base.
OPENING_HALF_SYMBOL = dict(start=903.294, offset=-1.948, noise=300.0, seed=OPENING_HALF_SYMBOL_SEED,
                           symbols=[220, 4, 101, 170, 35, 251, 198, 67, 130, 12, 243, 89])
OPENING_MID_WRAP = dict(start=414.19, offset=2.608, symbols=[64, 26, 122, 113, 24, 32, 98, 123, 112, 28, 77, 5])


def opening_part(case, channels):
    """Appends the SF 8 burst near delta = N/2 on the last channel and the SF 7 burst with a mid-wrap first symbol on
    channel 0, each from a search base at the level where its channel is enabled again. Returns the part's check."""
    near = channels - 1
    for channel in range(channels):
        case.write(REG_CHAN + channel, chan_word(False, 7))
    case.write(REG_SEARCH, 0x000104)
    case.write(REG_TRACK, track_word(7, 12))
    case.write(REG_CHAN, chan_word(True, 7))
    case.write(REG_CHAN + near, chan_word(True, 8))
    case.idle(32)
    half = OPENING_HALF_SYMBOL
    near_burst = signal.Burst(8, start=half['start'], symbols=half['symbols'], preamble=6, offset=half['offset'],
                              amplitude=1000)
    mid = OPENING_MID_WRAP
    mid_burst = signal.Burst(7, start=mid['start'], symbols=mid['symbols'], preamble=6, offset=mid['offset'],
                             amplitude=1000)
    case.stream(near, [near_burst], noise=half['noise'], seed=half['seed'])
    case.stream(0, [mid_burst])
    case.feed([0, near], int(2 * (max(near_burst.end, mid_burst.end) + 8)))
    case.idle(3000)
    case.read(REG_MERGED)
    case.stimulus.wait(RECORD_WAIT)

    def check(models, expected):
        for row, burst in ((4 * near, near_burst), (0, mid_burst)):
            values = symbol_values(expected, row)
            require(values[-1] == burst.symbols,
                    '%s row %d decodes %s, sent %s' % (case.name, row, values[-1], burst.symbols))
            words = [entry[1] & 0xFFFFFFFF for entry in records_of(expected, row)]
            require(len(words) == 2 + 13 and words[-1] >> 30 == 1 and (words[-1] >> 23) & 3 == 3
                    and words[-1] & 0xFF == 12, '%s row %d records %s' % (case.name, row, [hex(w) for w in words]))
    return check


def case_preamble_phases(channels=4):
    case = Case(five_channel('preamble_phases', channels), 19, '%s SF 7 bursts at once on channels 0 to %d: '
                'whole-bin and half-bin frequency offsets, symbol boundaries such that either window phase has '
                'delta below N/2, and fractional timing, found with RUN_MIN 3. Each opens exactly one row (%s), '
                'MERGED counts the other detections of each, every burst closes by MAX_SYMBOLS (reason 3) after '
                'one symbol. Then, each from a fresh search base and found with RUN_MIN 4, an SF 8 burst on channel '
                '%d whose phase-0 windows meet it 7.8 chips below delta = N/2, in noise of 300 per component, and a '
                'clean SF 7 burst on channel 0 whose start lies 0.69 of a chip off the grid and whose first data '
                'symbol is N/2. The first opens from the window that holds both chirps at its own start, and the '
                'second takes the first-symbol gains on its second data symbol. Each decodes all of its 12 data '
                'symbols and closes by MAX_SYMBOLS (reason 3).' % (('Four', 'Five')[channels - 4], channels - 1,
                                 ', '.join(str(4 * c) for c in range(channels)), channels - 1), channels=channels)
    case.write(REG_SEARCH, SEARCH_RUN_MIN_3)
    case.write(REG_TRACK, track_word(3, 1))
    for channel in range(channels):
        case.write(REG_CHAN + channel, chan_word(True, 7))
    case.idle(32)
    ends = []
    for channel, (start, offset) in enumerate(PREAMBLE_PHASES_LAYOUTS[:channels]):
        burst = signal.Burst(7, start=start, symbols=[PREAMBLE_PHASES_SYMBOLS[channel]], preamble=4, offset=offset,
                             amplitude=800 + 50 * channel, phase=0.7 * channel)
        case.stream(channel, [burst], noise=150.0, seed=11 + channel)
        ends.append(burst.end)
    case.feed(range(channels), int(2 * (max(ends) + 8)))
    # Every search job still queued must finish before the counters are read
    case.idle(10000)
    case.read(REG_MERGED)
    case.read(REG_NO_ROW)
    case.read(REG_ROWS)
    case.stimulus.wait(RECORD_WAIT)
    opening_check = opening_part(case, channels)

    def check(models, expected):
        opens = opened_rows(models[0])
        require(sorted(opens) == [4 * c for c in range(channels)], '%s opens rows %s' % (case.name, sorted(opens)))
        for row in opens:
            words = [entry[1] & 0xFFFFFFFF for entry in records_of(expected, row)][:2]
            require(len(words) == 2 and words[-1] >> 30 == 1 and (words[-1] >> 23) & 3 == 3,
                    '%s row %d records %s' % (case.name, row, [hex(w) for w in words]))
            require(symbol_values(expected, row)[0] == [PREAMBLE_PHASES_SYMBOLS[row // 4]],
                    '%s row %d decodes %s' % (case.name, row, symbol_values(expected, row)))
        opening_check(models, expected)
    case.expect(check)
    return case


LONG_BURST_SYMBOLS = (50, 112, 114, 25, 52, 1, 87, 12, 43, 61, 37, 70, 31, 16, 111, 55, 122, 45, 19, 5, 66, 21, 77,
                      114, 20, 105, 26, 13, 95, 113, 78, 28, 102, 104, 116, 68, 116, 13, 105, 126)


def case_back_to_back(channels=4):
    # The five-channel case sends its SF 8 burst on channel 4
    second = 1 if channels == 4 else channels - 1
    case = Case(five_channel('back_to_back', channels), 20, 'An SF 7 burst (channel 0, 6 data symbols) and an SF 8 '
                'burst (channel %d, 5 data symbols). CTRL is held at 0 for 600 and 800 chips of samples, so that '
                'four SF 7 and three SF 8 windows of the burst queue up. The engine is then restarted with search '
                'still off, so that the queued windows are transformed back to back, each issued right after the '
                'previous write-back, and the last of them closes the burst by MAX_SYMBOLS. Then a long clean SF 7 '
                'burst (channel 2, 40 data symbols) that starts 0.375 of a chip off the chip grid, found with search '
                'on and tracked with search off, which must decode every data symbol and close by MAX_SYMBOLS. '
                'Last, two clean SF 9 bursts on channel 0 with drifting carriers, each from a fresh search base, whose '
                '60 data symbols all wrap within N/8 of the window\'s middle: RATE_STEP 1 at 0.940 bin drifting down '
                'one rate step a symbol, and RATE_STEP 2 at 2.903 bin drifting up one step a symbol. Search runs with '
                'samples at spacing 34 and is paused once each burst has opened and both refinement jobs are done. '
                'Each must decode every data symbol and close by MAX_SYMBOLS.'
                % second,
                options='samples at spacing 8 while the engine is stopped', channels=channels)
    case.write(REG_SEARCH, SEARCH_RUN_MIN_2)
    case.write(REG_TRACK, track_word(3, 6))
    case.write(REG_CHAN, chan_word(True, 7))
    case.idle(32)
    sent = {}
    burst = signal.Burst(7, start=50.0, symbols=[(37 * k + 5) % 128 for k in range(6)], preamble=3, offset=-4.0,
                         amplitude=700, phase=1.1)
    sent[0] = burst.symbols
    case.stream(0, [burst], noise=120.0, seed=21)
    case.feed_to_chip(0, int(burst.data_start) + 2 * 128)
    case.idle(1500)
    start = opened_rows(case.probe())[0]
    case.write(REG_CTRL, 0x0)
    case.stimulus.spacing(8)
    case.feed_to_chip(0, start + 2 * 128 + 600)
    case.write(REG_CTRL, 0x1)
    case.idle(3000)
    case.write(REG_CHAN, chan_word(False, 7))

    case.stimulus.spacing(20)
    case.write(REG_CTRL, 0x3)
    case.write(REG_TRACK, track_word(3, 5))
    case.write(REG_CHAN + second, chan_word(True, 8))
    case.idle(32)
    burst = signal.Burst(8, start=48.0, symbols=[(91 * k + 200) % 256 for k in range(5)], preamble=3, offset=6.0,
                         amplitude=700, phase=0.2)
    sent[4 * second] = burst.symbols
    case.stream(second, [burst], noise=120.0, seed=22)
    case.feed_to_chip(second, int(burst.data_start) + 2 * 256)
    case.idle(3000)
    start = opened_rows(case.probe())[4 * second]
    case.write(REG_CTRL, 0x0)
    case.stimulus.spacing(8)
    case.feed_to_chip(second, start + 2 * 256 + 800)
    case.write(REG_CTRL, 0x1)
    case.idle(3000)
    case.write(REG_CHAN + second, chan_word(False, 8))

    # A long burst without noise or drift whose data symbols each carry the interpolator's bias at a fraction of
    # 3/8, which the loop must not integrate into a drift
    case.stimulus.spacing(20)
    case.write(REG_CTRL, 0x3)
    case.write(REG_TRACK, track_word(7, 40))
    case.write(REG_CHAN + 2, chan_word(True, 7))
    case.idle(32)
    burst = signal.Burst(7, start=150.375, symbols=LONG_BURST_SYMBOLS, preamble=6, offset=-0.7, amplitude=1200)
    sent[8] = burst.symbols
    case.stream(2, [burst])
    case.feed_to_chip(2, int(burst.data_start) + 128)
    case.idle(1500)
    require(8 in opened_rows(case.probe()), '%s: the long burst does not open' % case.name)
    case.write(REG_CTRL, 0x1)
    case.stimulus.spacing(8)
    case.feed_to_chip(2, int(burst.end) + 2 * 128)
    case.idle(3000)
    case.stimulus.wait(RECORD_WAIT)

    # Two drifting SF 9 bursts on channel 0 whose data symbols all wrap within N/8 of the window's middle
    drift_parts = [drift_part(case, 0, DRIFT_STEP1_MID, {2: 7})]
    drift_parts.append(drift_part(case, 0, DRIFT_STEP2_MID, {0: 9}))

    def check(models, expected):
        for row, count in ((0, 6), (4 * second, 5), (8, 40)):
            bursts = row_bursts(expected, row)
            require(bursts and len(bursts[0][0]) == count and (bursts[0][1] >> 23) & 3 == 3,
                    '%s row %d' % (case.name, row))
            require(bursts[0][0] == sent[row], '%s row %d decodes %s, sent %s'
                    % (case.name, row, bursts[0][0], sent[row]))
        require(len(row_bursts(expected, 4 * second)) == 1 and len(row_bursts(expected, 8)) == 1,
                '%s: rows %d and 8 hold one burst each' % (case.name, 4 * second))
        check_drift_parts(case, models, expected, 0, drift_parts, 1)
    case.expect(check)
    return case


def lcg_symbols(seed, count, sf):
    """Data symbol k is (x(k+1) >> 16) mod N, with x(k+1) = (1103515245 x(k) + 12345) mod 2^32."""
    x = seed
    result = []
    for _ in range(count):
        x = (1103515245 * x + 12345) % (1 << 32)
        result.append((x >> 16) % (1 << sf))
    return result


# A long clean SF 9 burst at 0.375 of a chip off the grid, at RATE_STEP one step
SF9_LONG_SYMBOLS = 40
SF9_LONG_SEED = 38560

# Carrier phase of the long burst in cycles. At 7/8 its 38th data symbol sits on an eps step, so an odd-sample
# frequency 8 (of 2^24) a pair too fast moves that symbol's eps by one and the 40th's after it
# (test_sf9_sweep_sees_frequency_error). Most phases leave no such near-tie in the burst.
SF9_LONG_PHASE = 0.875

# A clean SF 9 burst at RATE_STEP 8, and an SF 9 burst at the reset RATE_STEP whose data all wrap within N/8 of
# the window's middle, both 0.375 of a chip off the grid
SF9_STEP8_SYMBOLS = 12
SF9_STEP8_SEED = 86356
SF9_MID_SYMBOLS = 48
SF9_MID_SEED = 70998

SF9_SWEEP_OFFSET = -6.816457
SF9_SWEEP_PHASE = 0.631015

# Level at which channel 2 is enabled, 194 chips before the down-chirps. The first search window finds the
# preamble from the up-chirps' tail with RUN_MIN 1, as the window at that place did before release 1.3, and the up
# refinement window starts 126 chips before the base, so it is dropped and the burst keeps the search's opening.
SF9_SWEEP_BASE = 1536


def mid_wrap_symbols(seed, count, sf):
    """Data symbol k is 3N/8 + ((x(k+1) >> 16) mod N/4), with x as in lcg_symbols: every value's top three bits are
    011 or 100."""
    n_points = 1 << sf
    x = seed
    result = []
    for _ in range(count):
        x = (1103515245 * x + 12345) % (1 << 32)
        result.append(3 * n_points // 8 + (x >> 16) % (n_points // 4))
    return result


# Long clean bursts whose carrier drifts linearly, each alone on channel 0 from a fresh search base: SF,
# SEARCH.RATE_STEP, offset at the first up-chirp in bins, drift in rate steps a symbol, data symbols. A rate step
# moves a tone by N^2 / 2^24 bin a symbol.
DRIFT_STEP8_DOWN = (9, 8, -0.136, -8, lcg_symbols(22680, 24, 9))
DRIFT_STEP8_UP = (9, 8, 1.943, 4, lcg_symbols(45413, 40, 9))
DRIFT_STEP1_MID = (9, 1, 0.940, -1, mid_wrap_symbols(31112, 60, 9))
DRIFT_STEP2_MID = (9, 2, 2.903, 1, mid_wrap_symbols(16397, 60, 9))
DRIFT_SF8_MID = (8, 1, -2.952, 1, mid_wrap_symbols(26359, 200, 8))

# Input spacing while search looks for a drifting burst, by SF
DRIFT_SEARCH_SPACING = {8: 32, 9: 34}


class DriftPart:
    def __init__(self, burst, enable_op, track_op):
        self.burst = burst
        self.enable_op = enable_op
        self.track_op = track_op


def drift_part(case, channel, setting, channels_on):
    """Appends one drifting burst on `channel`, after turning off the channels in `channels_on` ({channel: SF})."""
    sf, rate_step, offset, drift, symbols = setting
    n_points = 1 << sf
    row = 4 * channel

    # The burst starts 170.375 chips after the search base, so the ring count must sit on a word boundary when the
    # channel is enabled. The channel's earlier stream is silent by now and is padded to the next word.
    case.stimulus.spacing(DRIFT_SEARCH_SPACING[sf])
    earlier = case.streams.get(channel)
    if earlier is not None:
        case.feed_to_chip(channel, -(-earlier.chips // 4) * 4)
    for other, other_sf in channels_on.items():
        case.write(REG_CHAN + other, chan_word(False, other_sf))
    case.write(REG_CTRL, 0x3)
    case.write(REG_SEARCH, (rate_step << 8) | 4)
    case.write(REG_TRACK, track_word(7, len(symbols)))
    enable_op = len(case.stimulus.entries)
    case.write(REG_CHAN + channel, chan_word(True, sf))
    case.idle(32)
    burst = signal.Burst(sf, start=170.375, symbols=symbols, preamble=6, offset=offset, amplitude=1000,
                         rate=drift * 2.0 ** (2 * sf - 24))
    stream = case.stream(channel, [burst])
    case.feed_to_chip(channel, int(burst.data_start) + n_points // 2)
    case.idle(6000)

    probe = case.probe()
    enabled = [text for _, index, text in probe.trace if index == enable_op and text.startswith('CHAN %d' % channel)]
    base = int(enabled[0].split('level=')[1])
    require(base % 4 == 0 and probe.count[channel] == base + stream.chips,
            '%s: channel %d enabled at level %d, ring count %d' % (case.name, channel, base,
                                                                   probe.count[channel] - stream.chips))
    require(row in opened_rows(probe), '%s: the burst at %.3f bin does not open' % (case.name, offset))

    # Search pauses and the data symbols come at spacing 8
    track_op = len(case.stimulus.entries)
    case.write(REG_CTRL, 0x1)
    case.stimulus.spacing(8)
    case.feed_to_chip(channel, int(burst.end) + 2 * n_points)
    case.idle(3000)
    case.stimulus.wait(RECORD_WAIT)
    return DriftPart(burst, enable_op, track_op)


def row_bursts(expected, row):
    """A row's bursts in order, each as the values of its symbol records and its close word."""
    bursts = []
    values = []
    for _, word, _ in records_of(expected, row):
        if word >> 30 == 1:
            bursts.append((values, word & 0xFFFFFFFF))
            values = []
        else:
            values.append((word >> 14) & 511)
    return bursts


def check_drift_parts(case, models, expected, row, parts, earlier_bursts):
    """Every drifting burst decodes in full and closes by MAX_SYMBOLS. Each opens once, in `row`, and both of its
    refinement jobs end with a result before search pauses."""
    bursts = row_bursts(expected, row)
    require(len(bursts) == earlier_bursts + len(parts), '%s row %d holds %d bursts' % (case.name, row, len(bursts)))
    for part, (values, close) in zip(parts, bursts[earlier_bursts:]):
        sent = part.burst.symbols
        require(values == sent, '%s drifting burst at %.3f bin decodes %s, sent %s'
                % (case.name, part.burst.offset, values, sent))
        require(close == (1 << 30) | (row << 25) | (3 << 23) | len(sent), '%s drifting burst at %.3f bin closes %s'
                % (case.name, part.burst.offset, hex(close)))
    for model in models:
        for part in parts:
            texts = [text for _, index, text in model.trace if part.enable_op <= index <= part.track_op]
            opens = [text for text in texts if text.startswith('open row')]
            refinements = [text.split(' offset')[0] for text in texts if text.startswith('row %d refinement' % row)]
            require(len(opens) == 1 and opens[0].startswith('open row %d ' % row)
                    and refinements == ['row %d refinement 1' % row, 'row %d refinement 2' % row],
                    '%s drifting burst at %.3f bin under %s: %s %s'
                    % (case.name, part.burst.offset, model.timing.name, opens, refinements))


def case_sf9_sweep(channels=4):
    # The five-channel case sends the burst on channel 4
    channel = 2 if channels == 4 else channels - 1
    row = 4 * channel
    case = Case(five_channel('sf9_sweep', channels), 21, 'One SF 9 burst on channel %d with a frequency offset of '
                '-6.82 bins and three data symbols, so that every transform dechirps over a full 512-sample sweep; '
                'closes by MAX_SYMBOLS. '
                'RATE_STEP is 8. '
                'The channel is enabled 194 chips before the down-chirps with RUN_MIN 1, so the first search window '
                'finds the preamble and the up refinement window, which starts before the search base, is dropped '
                '(JOB_DROPS reads 1) and the burst keeps the search\'s opening. '
                'Search is turned off once the burst is open, and the data symbols come at spacing 8. '
                'Then a long clean SF 9 burst on channel 0 (40 data symbols, -1.47 bin, 0.375 of a chip off the '
                'chip grid) with RATE_STEP at one step. Then, on channel 1, a clean SF 9 burst at RATE_STEP 8 (12 '
                'data symbols, 1.554 bin) and a clean SF 9 burst at RATE_STEP one step whose 48 data symbols all '
                'wrap within N/8 of the window\'s middle (2.216 bin), both 0.375 of a chip off the grid. Each of the '
                'three opens at h = 0, with rate 0, and must decode every data symbol and close by MAX_SYMBOLS. '
                'Last, a clean SF 9 burst on channel 0 at RATE_STEP 8 whose carrier starts at -0.136 bin and drifts '
                'down 8 rate steps a symbol (24 data symbols). It is found from a fresh search base with samples at '
                'spacing 34, search is paused once it has opened and both refinement jobs are done, and it must '
                'decode every data symbol and close by MAX_SYMBOLS.'
                % channel,
                options='samples at spacing 8 after search is off', channels=channels)

    # The burst opens at h = 0, rate 0, and keeps the search's frequency, a multiple of 2^14, so its oscillator
    # phases fall on the sine table's steps. An odd-sample frequency that runs 8 (of 2^24) a pair too fast shows in
    # the long burst after it (SF9_LONG_PHASE).
    case.write(REG_SEARCH, 0x000801)
    case.write(REG_TRACK, track_word(3, 3))
    case.idle(32)
    burst = signal.Burst(9, start=194.25, symbols=[511, 256, 1], preamble=3, offset=SF9_SWEEP_OFFSET, amplitude=600,
                         phase=SF9_SWEEP_PHASE)
    case.stream(channel, [burst], noise=200.0, seed=31)
    case.feed_to_chip(channel, SF9_SWEEP_BASE)
    case.idle(64)
    case.write(REG_CHAN + channel, chan_word(True, 9))
    case.feed_to_chip(channel, int(burst.data_start) + 256)
    case.write(REG_CTRL, 0x1)
    case.stimulus.spacing(8)
    case.feed_to_chip(channel, int(burst.end) + 8)
    case.idle(200)
    case.read(REG_MERGED)
    case.read(REG_JOB_DROPS)
    case.stimulus.wait(RECORD_WAIT)

    # Without drift the burst opens at h = 0, whose down job runs first, at rate 0
    case.stimulus.spacing(21)
    case.write(REG_CHAN + channel, chan_word(False, 9))
    case.write(REG_CTRL, 0x3)
    case.write(REG_SEARCH, 0x000104)
    case.write(REG_TRACK, track_word(7, SF9_LONG_SYMBOLS))
    case.write(REG_CHAN, chan_word(True, 9))
    case.idle(32)
    long_burst = signal.Burst(9, start=170.375, symbols=lcg_symbols(SF9_LONG_SEED, SF9_LONG_SYMBOLS, 9), preamble=6,
                              offset=-1.47, amplitude=1000, phase=SF9_LONG_PHASE)
    case.stream(0, [long_burst])
    case.feed_to_chip(0, int(long_burst.data_start) + 256)
    case.idle(6000)
    require(0 in opened_rows(case.probe()), '%s: the long burst does not open' % case.name)
    case.write(REG_CTRL, 0x1)
    case.stimulus.spacing(8)
    case.feed_to_chip(0, int(long_burst.end) + 2 * 512)
    case.idle(3000)
    case.stimulus.wait(RECORD_WAIT)

    # Two more clean bursts on channel 1, each opened from a fresh search base: at RATE_STEP 8, where an opening at
    # h = -1 would walk the tone 1/8 bin a symbol, and at RATE_STEP one step with every data symbol mid-wrap, which
    # leaves the loop without an error signal, so the burst must open at its own rate
    def long_part(rate_step, symbols, offset):
        case.stimulus.spacing(21)
        case.write(REG_CHAN, chan_word(False, 9))
        case.write(REG_CHAN + 1, chan_word(False, 9))
        case.write(REG_CTRL, 0x3)
        case.write(REG_SEARCH, (rate_step << 8) | 4)
        case.write(REG_TRACK, track_word(7, len(symbols)))
        case.write(REG_CHAN + 1, chan_word(True, 9))
        case.idle(32)
        burst = signal.Burst(9, start=170.375, symbols=symbols, preamble=6, offset=offset, amplitude=1000)
        case.stream(1, [burst])
        case.feed_to_chip(1, int(burst.data_start) + 256)
        case.idle(6000)
        case.write(REG_CTRL, 0x1)
        case.stimulus.spacing(8)
        case.feed_to_chip(1, int(burst.end) + 2 * 512)
        case.idle(3000)
        case.stimulus.wait(RECORD_WAIT)
        return burst

    step8_burst = long_part(8, lcg_symbols(SF9_STEP8_SEED, SF9_STEP8_SYMBOLS, 9), 1.554)
    mid_burst = long_part(1, mid_wrap_symbols(SF9_MID_SEED, SF9_MID_SYMBOLS, 9), 2.216)

    # A drifting burst at RATE_STEP 8 on channel 0
    drift_parts = [drift_part(case, 0, DRIFT_STEP8_DOWN, {1: 9})]

    def check(models, expected):
        long_values, long_close = row_bursts(expected, 0)[0]
        require(long_values == long_burst.symbols, '%s long burst decodes %s, sent %s'
                % (case.name, long_values, long_burst.symbols))
        require((long_close >> 23) & 3 == 3, '%s long burst close %s' % (case.name, hex(long_close)))
        check_drift_parts(case, models, expected, 0, drift_parts, 1)
        for model in models:
            opens = [text for _, index, text in model.trace if text.startswith('open row 0 ')
                     and index < drift_parts[0].enable_op]
            require(len(opens) == 1, '%s long burst opens %s' % (case.name, opens))
            found = [text for _, _, text in model.trace if text.startswith('preamble found: channel 0 ')]
            require(' h 0 ' in found[0], '%s long burst found %s under %s' % (case.name, found[0], model.timing.name))
        # The two bursts on channel 1 take row 4 in turn
        channel_one = records_of(expected, 4)
        closes = [index for index, entry in enumerate(channel_one) if entry[1] >> 30 == 1]
        require(len(closes) == 2, '%s channel 1 closes %s' % (case.name, closes))
        for burst, records in ((step8_burst, channel_one[:closes[0] + 1]),
                               (mid_burst, channel_one[closes[0] + 1:closes[1] + 1])):
            values = [(entry[1] >> 14) & 511 for entry in records[:-1]]
            require(values == burst.symbols, '%s channel 1 burst decodes %s, sent %s'
                    % (case.name, values, burst.symbols))
            require((records[-1][1] >> 23) & 3 == 3, '%s channel 1 close %s' % (case.name, hex(records[-1][1])))
        for model in models:
            # Every hypothesis finds each preamble; the first to find it, which opens the row, is h = 0
            found = [text for _, _, text in model.trace if text.startswith('preamble found: channel 1 ')]
            first = {}
            for text in found:
                first.setdefault(text.split(' start ')[1].split()[0], text)
            require(len(first) == 2 and all(' h 0 ' in text for text in first.values()),
                    '%s channel 1 found %s under %s' % (case.name, found, model.timing.name))
        words = [entry[1] & 0xFFFFFFFF for entry in records_of(expected, row)]
        values = [(w >> 14) & 511 for w in words[:-1]]
        require(values == [511, 256, 1] and words[-1] >> 30 == 1, '%s records %s'
                % (case.name, [hex(w) for w in words]))
        drops = [entry[1] & 0xFFFFFF for entry in expected if (entry[1] >> 30) & 3 == 3
                 and (entry[1] >> 24) & 63 == REG_JOB_DROPS]
        require(drops == [1], '%s JOB_DROPS %s' % (case.name, drops))
        for model in models:
            ends = [text for _, _, text in model.trace if text.startswith('row %d refinement' % row)]
            require(ends == ['row %d refinement 1 ends (missed)' % row], '%s refinement under %s: %s'
                    % (case.name, model.timing.name, ends))
    case.expect(check)
    return case


def in_flight_point(case, channel, row, symbol, sf):
    """Level at which the window of `symbol` of the burst in `row` becomes ready."""
    start = opened_rows(case.probe())[row]
    return ready_level(start + symbol * (1 << sf), 1 << sf)


# clk_smp cycles from the end of a clk_smp reset to a sample that the front end must ignore. Writes open 10 cycles
# after the reset ends, and the model's front end takes samples from 8 to 12 cycles on.
SETTLING_SAMPLE = 5

# Search window of channel 1 that reset_smp's restart takes first, exactly 1,020 chips behind the level
RESET_SMP_TAKEN = 2


def kept_level_records(entries, spacing, channels=4):
    """Records of a nominal run in which the last channel to give a chip keeps its normalizer level through a
    reset. A normalizer that wrote the level in the cycles without a sample instead of those with one would
    restore it from its stage registers once the reset ends."""
    take = system.FrontEndChannel.take
    resets = (system.Demod.sample_reset, system.Demod.core_reset)
    last = {}

    def counting_take(channel, i, q):
        chip = take(channel, i, q)
        if chip is not None:
            last['channel'] = channel
            last['level'] = channel.level
        return chip

    def keeping(reset):
        def wrapped(model, cycles):
            reset(model, cycles)
            if last.get('channel') in model.front:
                last['channel'].level = last['level']
        return wrapped

    system.FrontEndChannel.take = counting_take
    system.Demod.sample_reset = keeping(resets[0])
    system.Demod.core_reset = keeping(resets[1])
    try:
        model = system.run(entries, system.NOMINAL, spacing, channels)
    finally:
        system.FrontEndChannel.take = take
        system.Demod.sample_reset, system.Demod.core_reset = resets
    return [record.word for record in model.delivered]


# clk_smp edge after the release of a clk_smp reset at which the first sample is taken (interface specification,
# Sample input)
FIRST_SAMPLE_EDGE = 10


def restart_records(entries, spacing, channels, restart):
    """Records and read responses of a nominal run whose front end takes its first sample `restart` model cycles
    after a clk_smp reset ends, instead of the specified 9 (the tenth edge)."""
    specified = system.SMP_RESTART
    system.SMP_RESTART = restart
    try:
        model = system.run(entries, system.NOMINAL, spacing, channels)
    finally:
        system.SMP_RESTART = specified
    return [record.word for record in model.delivered]


def case_reset_smp(channels=4):
    # The five-channel case times the first samples after the reset to the edge. Its bursts stay on channel 3,
    # whose weak burst after the reset catches a normalizer that updates that channel's level in the wrong cycles.
    channel = 3
    row = 4 * channel
    if channels == 4:
        settling = 'a full-scale sample %d clk_smp cycles after the reset is ignored' % SETTLING_SAMPLE
    else:
        settling = ('a full-scale sample at the ninth clk_smp edge after the reset is ignored and a sample tagged 7 '
                    'at the tenth, the first that the front end takes, is counted in INPUT_DROPS')
    case = Case(five_channel('reset_smp', channels), 14, 'clk_smp reset alone while the tracked job of symbol 3 of '
                'a burst on channel %d is in the engine and the last chip may still be in the sample FIFO. The '
                'burst closes with reason 2 and count 3 as its last record, %s, INPUT_DROPS restarts at 0, and '
                'MERGED keeps its value. A weak second burst with a '
                'single up-chirp starts 34 chips after the reset and is found with RUN_MIN 1 while the normalizer '
                'level builds up from 0, and it decodes exactly. Channel 1 has one chip in its ring at the reset, '
                'so that its search restarts at 4. The engine is then stopped while channel 1 alone gets samples, '
                'and JOB_DROPS counts its windows more than 1,020 chips behind the level at the restart but not '
                'the one exactly 1,020 behind.' % (channel, settling),
                options='samples padded to 20 clk_smp cycles, the last one before the reset not padded, spacing 8 '
                'while the engine is stopped', channels=channels)
    pad = 6
    case.write(REG_SEARCH, SEARCH_RUN_MIN_2)
    case.write(REG_TRACK, track_word(3, 5))
    case.write(REG_CHAN + 1, chan_word(True, 7))
    case.write(REG_CHAN + channel, chan_word(True, 7))
    case.idle(32)
    case.stream(1, [], noise=30.0, seed=43)
    case.feed([1], 2, pad)
    first = signal.Burst(7, start=48.0, symbols=[9, 19, 29, 39, 49, 59, 69, 79], preamble=3, offset=1.0,
                         amplitude=900, phase=0.4)
    case.stream(channel, [first], noise=100.0, seed=41)
    case.feed_to_chip(channel, int(first.data_start) - 64, pad)
    case.stimulus.sample(7, 0, 0)
    case.idle(pad)
    level = in_flight_point(case, channel, row, 3, 7)
    case.feed_to_chip(channel, level - 8, pad)
    case.read(REG_INPUT_DROPS)
    case.feed_to_chip(channel, level, pad)
    case.feed_to_chip_bare(channel, level + 2, pad)
    case.stimulus.smp_reset(6)

    # A full-scale sample while the write side is still settling after the reset must be ignored
    if channels == 4:
        case.idle(SETTLING_SAMPLE)
        case.stimulus.sample(channel, 2047, -2048)
    else:
        # The sample after n idle cycles meets edge n + 1. The tagged sample follows the full-scale one at the next
        # edge, and only the tagged one may count.
        case.idle(FIRST_SAMPLE_EDGE - 2)
        case.stimulus.spacing(1)
        case.stimulus.sample(channel, 2047, -2048)
        case.stimulus.spacing(case.spacing)
        case.stimulus.sample(7, -1000, 1000)
    case.idle(16)
    case.write(REG_TRACK, track_word(3, 3))
    case.write(REG_SEARCH, 0x000101)

    # The up refinement window keeps chips 48 to 111 of the up-chirp, 82 to 145 chips after the reset, while the
    # level builds up from 0. Had the level started from the first burst's instead of 0, those chips would be
    # scaled down more, and the refinement would move the start by an eighth of a sample and change the data
    # symbols' eps.
    base = ((level + 2 + 3) // 4) * 4
    second = signal.Burst(7, start=base + 34.0, symbols=[120, 7, 64], preamble=1, offset=-2.0, amplitude=90,
                          phase=1.5)
    case.stream(channel, [second], chip_base=base, noise=30.0, seed=42)
    case.feed_to_chip(channel, int(second.end) + 8, pad)
    case.idle(2000)
    case.write(REG_SEARCH, SEARCH_RUN_MIN_2)

    # Channel 1 walks windows 4 + 64 j since the reset. Its samples stop 1,020 chips ahead of window
    # RESET_SMP_TAKEN, which is then the first that search runs after the restart, and every older one is dropped.
    # A walk from 0, as a level that kept the last whole word at the reset would start it, drops one more.
    case.write(REG_CTRL, 0x2)
    channel_base = 4
    restart_level = channel_base + 64 * RESET_SMP_TAKEN + 1020
    case.stream(1, [], chip_base=channel_base, noise=30.0, seed=44)
    case.stimulus.spacing(8)
    case.feed_to_chip(1, restart_level)
    case.idle(40)
    case.write(REG_CTRL, 0x3)
    case.idle(150)
    case.read(REG_JOB_DROPS)
    case.write(REG_CTRL, 0x1)
    case.idle(3000)
    case.read(REG_INPUT_DROPS)
    case.read(REG_MERGED)
    case.stimulus.wait(RECORD_WAIT)
    entries = list(case.stimulus.entries)

    def check(models, expected):
        records = records_of(expected, row)
        words = [entry[1] & 0xFFFFFFFF for entry in records]
        closes = [index for index, word in enumerate(words) if word >> 30 == 1]
        require(len(closes) == 2 and closes[0] == 3, '%s records %s' % (case.name, [hex(w) for w in words]))
        require(words[3] == (1 << 30) | (row << 25) | (2 << 23) | 3, '%s close 0x%08x' % (case.name, words[3]))
        values = [(word >> 14) & 511 for word in words[4:7]]
        require(values == [120, 7, 64], '%s second burst %s' % (case.name, values))
        drops = [entry[1] & 0xFFFFFF for entry in expected if (entry[1] >> 30) & 3 == 3
                 and (entry[1] >> 24) & 63 == REG_JOB_DROPS]
        require(drops == [RESET_SMP_TAKEN], '%s JOB_DROPS %s' % (case.name, drops))
        delivered = [record.word for record in models[0].delivered]
        require(kept_level_records(entries, case.spacing, channels) != delivered,
                '%s: a normalizer level kept through the reset changes no record' % case.name)
        if channels != 4:
            input_drops = [entry[1] & 0xFFFFFF for entry in expected if (entry[1] >> 30) & 3 == 3
                           and (entry[1] >> 24) & 63 == REG_INPUT_DROPS]
            require(input_drops == [1, 1], '%s INPUT_DROPS %s' % (case.name, input_drops))
            for restart in (system.SMP_RESTART - 1, system.SMP_RESTART + 1):
                require(restart_records(entries, case.spacing, channels, restart) != delivered,
                        '%s: a first sample taken %d edges after the reset changes nothing' % (case.name, restart + 1))
    case.expect(check)
    return case


NOISE_LOSS_LIMIT = 7


def case_reset_core(channels=4):
    # The five-channel case sends its bursts on channel 4
    channel = 3 if channels == 4 else channels - 1
    row = 4 * channel
    case = Case(five_channel('reset_core', channels), 14, 'clk_core reset alone while the tracked job of symbol 2 of '
                'a burst on channel %d is in the engine. The first packet after the reset (a read of CHAN %d) is '
                'accepted in the first cycle cfg_ready is high and returns the reset value. The old burst leaves no '
                'close record, and a new burst after the reset decodes exactly in the same row at the reset ALPHA. '
                'With LOSS_LIMIT 7 its signal then stops while the noise goes on. The seven noise windows are weak '
                'and close the burst by LOSS_LIMIT (reason 0), and search opens nothing on the noise alone.'
                % (channel, channel),
                options='samples padded to 20 clk_smp cycles, the last one before the reset not padded',
                channels=channels)
    pad = 6
    case.write(REG_ALPHA, 0x60)
    case.write(REG_SEARCH, SEARCH_RUN_MIN_2)
    case.write(REG_CHAN + channel, chan_word(True, 7))
    case.idle(32)
    first = signal.Burst(7, start=48.0, symbols=[3, 33, 63, 93, 123, 25, 50], preamble=3, offset=-3.0,
                         amplitude=900, phase=0.9)
    case.stream(channel, [first], noise=100.0, seed=51)
    case.feed_to_chip(channel, int(first.data_start), pad)
    level = in_flight_point(case, channel, row, 2, 7)
    case.feed_to_chip(channel, level, pad)
    case.feed_to_chip_bare(channel, level + 2, pad)
    case.stimulus.core_reset(8)
    case.read(REG_CHAN + channel)
    case.read(REG_ALPHA)

    # Seven noise windows after the burst's signal stops, every one of which the reset ALPHA must judge weak
    case.write(REG_TRACK, track_word(NOISE_LOSS_LIMIT, 0))
    case.write(REG_SEARCH, SEARCH_RUN_MIN_2)
    case.write(REG_CHAN + channel, chan_word(True, 7))
    case.idle(16)
    second = signal.Burst(7, start=49.0, symbols=[66, 1, 127], preamble=3, offset=2.0, amplitude=900, phase=0.1)
    case.stream(channel, [second], chip_base=0, noise=100.0, seed=52)
    case.feed_to_chip(channel, int(second.end) + (NOISE_LOSS_LIMIT + 1) * 128 + 8, pad)
    case.idle(100)
    case.read(REG_MERGED)
    case.read(REG_ROWS)
    case.stimulus.wait(RECORD_WAIT)

    def check(models, expected):
        words = [entry[1] & 0xFFFFFFFF for entry in records_of(expected, row)]
        require([w >> 30 for w in words].count(1) == 1 and words[-1] >> 30 == 1, '%s closes' % case.name)
        symbols = words[:-1]
        counts = [w & 127 for w in symbols]
        require(counts == [0, 1] + list(range(3 + NOISE_LOSS_LIMIT)), '%s symbol counts %s' % (case.name, counts))
        values = [(w >> 14) & 511 for w in symbols[:5]]
        require(values == [3, 33, 66, 1, 127], '%s values %s' % (case.name, values))
        weak = [(w >> 24) & 1 for w in symbols[2:]]
        require(weak == [0] * 3 + [1] * NOISE_LOSS_LIMIT, '%s weak flags %s' % (case.name, weak))
        close = words[-1]
        require((close >> 23) & 3 == 0 and close & 255 == 3 + NOISE_LOSS_LIMIT,
                '%s close reason %d count %d' % (case.name, (close >> 23) & 3, close & 255))
        rows = [entry[1] & 0xFFFFFF for entry in expected if (entry[1] >> 30) & 3 == 3
                and (entry[1] >> 24) & 63 == REG_ROWS]
        require(rows == [0], '%s rows open at the end %s' % (case.name, rows))
    case.expect(check)
    return case


# Start of the SF 8 burst that sf_change sends after the SF change, and the fraction of an SF 8 transform at which
# the CHAN 1 write lands in its up refinement job in the nominal run
SF_CHANGE_SECOND_START = 1800.0
SF_CHANGE_WRITE_POINT = 0.4


def refine_issue_time(model, row, step, after):
    """Time of a run's first issue of a refinement step of a row after a given time, or None."""
    for when, _, text in model.trace:
        if when > after and text.startswith('issue row %d ' % row) and text.split()[6] == str(step):
            return when
    return None


def case_sf_change(channels=4):
    # The five-channel case sends its bursts on channel 4
    channel = 1 if channels == 4 else channels - 1
    row = 4 * channel
    case = Case(five_channel('sf_change', channels), 20, 'A write to CHAN %d that changes the SF from 7 to 8 while '
                'the tracked job of symbol 3 is in the engine. The job\'s record is discarded and the close record '
                '(reason 1, count 3) is the burst\'s last. Search restarts at SF 8 and opens nothing until a second '
                'burst, at SF 8, opens the same row. A write that turns channel %d off lands in that row\'s up '
                'refinement job (about 40%% into the transform in the nominal run), so the row closes when the job '
                'ends, with reason 1 and count 0, and the refinement\'s result is discarded. The channel\'s input '
                'stops before the burst\'s first data window is complete, so under every timing estimate the write '
                'lands between the open and the first data job and the close record is the same. '
                'Then two clean bursts on channel 0 with drifting carriers, each from a fresh search base and tracked '
                'with search paused once it has opened and both refinement jobs are done: SF 8 at RATE_STEP 1 '
                '(-2.952 bin, drifting up one rate step a symbol, 200 data symbols that all wrap within N/8 of the '
                'window\'s middle, search at spacing 32) and SF 9 at RATE_STEP 8 (1.943 bin, drifting up 4 rate steps '
                'a symbol, 40 data symbols, search at spacing 34). Each must decode every data symbol and close by '
                'MAX_SYMBOLS.' % (channel, channel),
                channels=channels)
    case.write(REG_SEARCH, SEARCH_RUN_MIN_2)
    case.write(REG_CHAN + channel, chan_word(True, 7))
    case.idle(32)
    burst = signal.Burst(7, start=48.0, symbols=[100, 50, 25, 12, 6, 3], preamble=3, offset=4.0, amplitude=900,
                         phase=2.2)
    second = signal.Burst(8, start=SF_CHANGE_SECOND_START, symbols=[30, 160, 222], preamble=3, offset=-2.0,
                          amplitude=900, phase=0.3)
    case.stream(channel, [burst, second], noise=100.0, seed=61)
    case.feed_to_chip(channel, int(burst.data_start), 0)
    level = in_flight_point(case, channel, row, 3, 7)
    case.feed_to_chip(channel, level, 0)
    case.idle(80)
    case.write(REG_CHAN + channel, chan_word(True, 8))
    case.feed_to_chip(channel, int(burst.end) + 256, 0)
    case.idle(100)
    case.read(REG_ROWS)
    case.read(REG_CHAN + channel)

    # The input stops once the search window that finds the second burst is ready, so neither its down refinement
    # window nor any data window becomes ready, and the write that turns the channel off is placed in the nominal
    # run's up refinement job
    entries = list(case.stimulus.entries)
    stream = case.streams[channel]
    taken = (stream.next_input, stream.block, stream.block_start)
    case.feed_to_chip(channel, int(second.data_start) + 128, 0)
    found = [int(text.split()[5]) for _, _, text in case.probe().trace
             if text.startswith('preamble found: channel %d' % channel)
             and int(text.split()[5]) > SF_CHANGE_SECOND_START]
    case.stimulus.entries = list(entries)
    stream.next_input, stream.block, stream.block_start = taken
    case.feed_to_chip(channel, ready_level(found[0], 256), 0)
    entries = list(case.stimulus.entries)
    # A write of CTRL's present value marks in the probe's trace when the input stops
    case.idle(1)
    case.write(REG_CTRL, 0x3)
    probe = case.probe()
    written = [when for when, _, text in probe.trace if text.startswith('CTRL')][-1]
    issue = refine_issue_time(probe, row, 1, written)
    require(issue is not None, 'sf_change: the second burst opens before the input stops')
    target = issue + SF_CHANGE_WRITE_POINT * system.NOMINAL.transform_cycles(8) * T_CORE
    case.stimulus.entries = entries
    case.idle(1 + int(round((target - written) / system.T_SMP)))
    case.write(REG_CHAN + channel, chan_word(False, 8))
    case.idle(3000)
    case.read(REG_ROWS)
    case.stimulus.wait(RECORD_WAIT)

    # Drifting bursts on channel 0: 200 SF 8 data symbols, all within N/8 of the window's middle, then SF 9 at
    # RATE_STEP 8
    drift_parts = [drift_part(case, 0, DRIFT_SF8_MID, {})]
    drift_parts.append(drift_part(case, 0, DRIFT_STEP8_UP, {0: 8}))

    def check(models, expected):
        check_drift_parts(case, models, expected, 0, drift_parts, 0)
        words = [entry[1] & 0xFFFFFFFF for entry in records_of(expected, row)]
        require(len(words) == 5 and words[3] == (1 << 30) | (row << 25) | (1 << 23) | 3
                and words[4] == (1 << 30) | (row << 25) | (1 << 23),
                '%s records %s' % (case.name, [hex(w) for w in words]))
        require(symbol_values(expected, row) == [burst.symbols[:3], []], '%s decodes %s'
                % (case.name, symbol_values(expected, row)))
        issued = [text for _, _, text in models[0].trace
                  if text.startswith('issue row %d ' % row) or text.startswith('CHAN %d' % channel)]
        require(issued[-2].split()[6] == '1' and issued[-1].startswith('CHAN %d enable=0' % channel),
                '%s: the write that turns channel %d off follows %s' % (case.name, channel, issued[-2]))
        require('row %d closing (reason 1, job in flight)' % row in [text for _, _, text in models[0].trace],
                '%s: no row closes with its job in flight' % case.name)
    case.expect(check)
    return case


def case_output_full(channels=4):
    # The five-channel case sends its burst on channel 4
    channel = 0 if channels == 4 else channels - 1
    row = 4 * channel
    case = Case(five_channel('output_full', channels), 20, 'sym_ready held low while a 10-symbol SF 7 burst on '
                'channel %d goes on. '
                'Records fill the output FIFO, two back-to-back reads and a third read arrive while symbol '
                'records come in, the later symbols are dropped and counted, the close record waits for room, '
                'and every read response arrives. Search is turned off once the burst is open, and the data '
                'symbols come at spacing 8.' % channel, options='samples at spacing 8 after search is off',
                channels=channels)
    case.write(REG_SEARCH, SEARCH_RUN_MIN_2)
    case.write(REG_TRACK, track_word(3, 10))
    case.write(REG_CHAN + channel, chan_word(True, 7))
    case.idle(32)
    burst = signal.Burst(7, start=52.875, symbols=[(53 * k + 11) % 128 for k in range(10)], preamble=3,
                         offset=-1.0, amplitude=900, phase=0.6)
    case.stream(channel, [burst], noise=100.0, seed=71)
    case.feed_to_chip(channel, int(burst.data_start) + 128)
    case.write(REG_CTRL, 0x1)
    case.stimulus.spacing(8)
    case.feed_to_chip(channel, int(burst.data_start) + 2 * 128)
    start = opened_rows(case.probe())[row]
    case.stimulus.sym_ready(0)
    # Two reads about when symbol 5's record arrives, a third about when symbol 7's does
    case.feed_to_chip(channel, ready_level(start + 5 * 128, 128) + 6)
    case.read(REG_ID)
    case.read(REG_ROWS)
    case.feed_to_chip(channel, ready_level(start + 7 * 128, 128) + 6)
    case.read(REG_ALPHA)
    case.feed_to_chip(channel, int(burst.end) + 8)
    case.idle(400)
    case.stimulus.sym_ready(1)
    case.idle(64)
    case.read(REG_RECORD_DROPS)
    case.read(REG_ROWS)
    case.stimulus.wait(RECORD_WAIT)

    def check(models, expected):
        words = [entry[1] & 0xFFFFFFFF for entry in records_of(expected, row)]
        require(len(words) == 7 and words[-1] >> 30 == 1 and (words[-1] & 255) == 10,
                '%s records %s' % (case.name, [hex(w) for w in words]))
        require(symbol_values(expected, row) == [burst.symbols[:6]], '%s decodes %s'
                % (case.name, symbol_values(expected, row)))
        require(models[0].record_drops == 4, '%s drops %d records' % (case.name, models[0].record_drops))
    case.expect(check)
    return case


def case_overrun(channels=4):
    # The five-channel case sends its burst on channel 4
    channel = 0 if channels == 4 else channels - 1
    row = 4 * channel
    case = Case(five_channel('overrun', channels), 20, 'CTRL.engine_run held at 0 for 1,150 chips of an SF 7 burst '
                'on channel %d, '
                'so that the oldest tracked and search windows are overwritten. At the restart the two oldest '
                'tracked windows are reported as missed, and JOB_DROPS counts every dropped window. Search is '
                'turned off again once the restart has judged its windows, and the burst goes on decoding at '
                'spacing 8 and closes by MAX_SYMBOLS.' % channel, options='samples at spacing 8 while the engine is '
                'stopped and after search is off', channels=channels)
    case.write(REG_SEARCH, SEARCH_RUN_MIN_2)
    case.write(REG_TRACK, track_word(3, 12))
    case.write(REG_CHAN + channel, chan_word(True, 7))
    case.idle(32)
    burst = signal.Burst(7, start=48.0, symbols=[(29 * k + 3) % 128 for k in range(12)], preamble=3, offset=2.0,
                         amplitude=900, phase=0.5)
    case.stream(channel, [burst], noise=100.0, seed=81)
    # RUN_MIN 15 once the burst is found, so that no search slot on the data symbols can become a candidate. How
    # many search jobs run after the restart depends on timing.
    case.feed_to_chip(channel, int(burst.data_start))
    case.write(REG_SEARCH, 0x00010F)
    case.feed_to_chip(channel, int(burst.data_start) + 2 * 128 + 40)
    case.idle(2000)
    case.write(REG_CTRL, 0x2)
    case.stimulus.spacing(8)
    stop_level = case.streams[channel].chips
    case.feed_to_chip(channel, stop_level + 1150)
    # Tracked windows go first, so search judges its old windows only once the tracked backlog is done
    case.write(REG_CTRL, 0x3)
    case.idle(4000)
    case.write(REG_CTRL, 0x1)
    case.idle(3000)
    case.read(REG_JOB_DROPS)
    case.feed_to_chip(channel, int(burst.end) + 8)
    case.idle(200)
    case.stimulus.wait(RECORD_WAIT)

    def check(models, expected):
        words = [entry[1] & 0xFFFFFFFF for entry in records_of(expected, row)]
        missed = [w for w in words if w >> 30 == 0 and (w >> 23) & 1]
        require(len(missed) == 2, '%s missed %d' % (case.name, len(missed)))
        wrong = [(w & 127, (w >> 14) & 511) for w in words if w >> 30 == 0 and not (w >> 23) & 1
                 and (w >> 14) & 511 != burst.symbols[w & 127]]
        require(not wrong, '%s decodes (count, value) %s, sent %s' % (case.name, wrong, burst.symbols))
        require(words[-1] >> 30 == 1 and (words[-1] >> 23) & 3 == 3, '%s close' % case.name)
        require(models[0].job_drops > 2, '%s drops no search window' % case.name)
    case.expect(check)
    return case


LONG_DROPS = 31000


def case_input_drops(channels=4):
    # The five-channel case sends its burst on channel 4, and tags 5 to 7 are the ones dropped
    channel = 0 if channels == 4 else channels - 1
    unused = 8 - channels
    case = Case(five_channel('input_drops', channels), 5, 'Every sample of an SF 7 burst on channel %d is followed 5 '
                'clk_smp cycles later by a sample that must be dropped: alternately one tagged %d to 7 and one on '
                'channel %d that comes too soon. The burst decodes exactly and INPUT_DROPS counts every dropped '
                'sample. Then %d samples tagged %d to 7, one in every clk_smp cycle, take the count past 2^15.'
                % (channel, channels, channel, LONG_DROPS, channels),
                options='samples padded to 19 clk_smp cycles, spacing 1 for the tagged ones at the end',
                channels=channels)
    case.write(REG_SEARCH, SEARCH_RUN_MIN_2)
    case.write(REG_TRACK, track_word(3, 4))
    case.write(REG_CHAN + channel, chan_word(True, 7))
    case.idle(32)
    burst = signal.Burst(7, start=48.0, symbols=[11, 22, 33, 44], preamble=3, offset=3.0, amplitude=900,
                         phase=0.8)
    stream = case.stream(channel, [burst], noise=80.0, seed=91)
    junk = 0
    while stream.chips < int(burst.end) + 8:
        i, q = stream.take()
        case.stimulus.sample(channel, i, q)
        if junk % 2:
            case.stimulus.sample(channel, 2047, -2048)
        else:
            case.stimulus.sample(channels + (junk // 2) % unused, -1000, 1000)
        junk += 1
        case.idle(9)
    case.idle(64)
    case.read(REG_INPUT_DROPS)

    # Tagged samples in every clk_smp cycle take INPUT_DROPS past 2^15, so that every bit of the counter rises
    case.stimulus.spacing(1)
    for index in range(LONG_DROPS):
        case.stimulus.sample(channels + index % unused, -1000, 1000)
    junk += LONG_DROPS
    case.idle(64)
    case.read(REG_INPUT_DROPS)
    case.stimulus.wait(RECORD_WAIT)

    def check(models, expected):
        require(models[0].input_drops == junk and junk > 1 << 15,
                '%s counts %d of %d' % (case.name, models[0].input_drops, junk))
        values = [(entry[1] >> 14) & 511 for entry in records_of(expected, 4 * channel)[:4]]
        require(values == [11, 22, 33, 44], '%s decodes %s' % (case.name, values))
    case.expect(check)
    return case


WORKLOAD_STAGGER = 2.75
WORKLOAD_PREAMBLE = 3
WORKLOAD_SETTLE = 128

# First burst's start on every channel. Its down-chirps begin 100 chips past a search window, those of the next
# burst 228 chips past one, so the later window of each burst's down-chirps starts 156 or 28 chips into them.
WORKLOAD_FIRST = 100

# Input pause at each group's opening level, in clk_smp cycles. An SF 9 up refinement window starts 1,344 chips
# before the data, so it is intact only while the level stays at most 700 chips past the down-chirps' start. The
# search lags the input by up to about 420 chips here under the slow estimates, so the input stops there until
# every estimate has opened the group and taken its refinement windows (20,000 cycles were not enough for the slow
# estimates, 30,000 were).
WORKLOAD_PAUSE = 40000

# Acquisition spacing by ring count: the engine has fewer tracked rows to serve early on, so the samples can come
# faster then. The slow timing set must still drop no window (see the check).
WORKLOAD_RAMP = ((0, 16), (2600, 18), (4000, 20), (5400, 21))

# Five channels ask the engine for a quarter more work a chip and give it a quarter more time a chip at the same
# spacing, so the five-channel case keeps the ramp and the pause
WORKLOAD_RAMP_5CH = WORKLOAD_RAMP
WORKLOAD_PAUSE_5CH = WORKLOAD_PAUSE

# Chips at the nominal rate before figure point 1 in the five-channel case. With 128, one search job that the
# acquisition left was still waiting at figure point 1 in the nominal run (81 transforms in the window); from 176
# on every estimate has worked off the acquisition by then.
WORKLOAD_SETTLE_5CH = 192

# Channel 4's bursts start this many chips after those of the other channels. An open request is tested against
# copies of the channel's rows, and with every channel's k-th burst at the same start, a copy left from another
# channel's test would match as well as a fresh one. Down-chirps 92 and 220 chips past a window start keep delta
# away from N/2, and the pause still comes at most 996 chips past the up refinement windows.
WORKLOAD_SHIFT_5CH = -8

# clk_smp cycles of one input sample on every channel at the nominal rate of 500 ksample/s a channel
NOMINAL_ROUND = 128


def nominal_pads(channels):
    """Idle cycles after each channel's sample in a round at the nominal rate, with a spacing of
    NOMINAL_ROUND // channels. Five channels take 26, 25, 26, 25 and 26 cycles."""
    extra = NOMINAL_ROUND % channels
    return [int((channel * extra) % channels < extra) for channel in range(channels)]


def case_workload(channels=4):
    ramp_steps = WORKLOAD_RAMP if channels == 4 else WORKLOAD_RAMP_5CH
    pause = WORKLOAD_PAUSE if channels == 4 else WORKLOAD_PAUSE_5CH
    settle = WORKLOAD_SETTLE if channels == 4 else WORKLOAD_SETTLE_5CH
    shifts = [0, 0, 0, 0, WORKLOAD_SHIFT_5CH][:channels]
    rows = 4 * channels
    nominal = NOMINAL_ROUND // channels
    pads = nominal_pads(channels)
    if any(pads):
        rate = 'the nominal rate (spacing %d, and one idle cycle more after channels %s, %d clk_smp cycles a round)' % (
            nominal, ', '.join(str(c) for c in range(channels) if pads[c]), NOMINAL_ROUND)
    else:
        rate = 'the nominal spacing of %d' % nominal
    ramp = ', '.join('%d from chip %d' % (spacing, chip) for chip, spacing in ramp_steps)
    if any(shifts):
        alignment = ('the k-th burst of channels 0 to 3 starts at the same ring count and that of channel 4 %d chips '
                     'earlier, so that a row copy left from another channel\'s open test does not match' % -shifts[4])
    else:
        alignment = 'the k-th burst of every channel starts at the same ring count'
    case = Case(five_channel('workload', channels), nominal, 'SF 9 on all %s channels, continuous search, and four '
                'staggered bursts per channel (%d tracked rows), each burst about 0.4 dB stronger than the one '
                'before on its channel. The bursts are acquired faster than the nominal rate (spacing %s), and the '
                'input is back at %s for the %d chips before figure point 1, which is placed when all %d rows '
                'are in their data symbols. Figure point 2 follows exactly one SF 9 symbol (512 samples per '
                'channel) later. SEARCH.RUN_MIN is 2 so that the preambles (three up-chirps) can be staggered by '
                '%.2f symbols, and %s. The input pauses '
                'for %d clk_smp cycles once the later search window of each group\'s down-chirps is ready, so that '
                'under every timing estimate the search opens the group\'s %s bursts and their up refinement '
                'windows, which start 1,344 chips before the data, are taken while still intact. Without the pause '
                'the search lags the input by up to about 420 chips under the slow estimates, and whether a '
                'refinement window is dropped would depend on the transform time.'
                % (('four', 'five')[channels - 4], rows, ramp, rate, settle, rows, WORKLOAD_STAGGER, alignment, pause,
                   ('four', 'five')[channels - 4]),
                options='stagger %.2f symbols, preamble %d, acquisition spacing %s, pause %d clk_smp cycles a group'
                % (WORKLOAD_STAGGER, WORKLOAD_PREAMBLE, ramp, pause), channels=channels)
    n_points = 512
    case.write(REG_SEARCH, SEARCH_RUN_MIN_2)
    for channel in range(channels):
        case.write(REG_CHAN + channel, chan_word(True, 9))
    case.idle(32)
    generator = np.random.default_rng(2024)
    data_starts = []
    for channel in range(channels):
        bursts = []
        for k in range(4):
            start = WORKLOAD_FIRST + k * WORKLOAD_STAGGER * n_points + shifts[channel]
            symbols = [int(value) for value in generator.integers(0, n_points, 40)]
            burst = signal.Burst(9, start=start, symbols=symbols, preamble=WORKLOAD_PREAMBLE,
                                 offset=[3, -11, 20, -30][k] + 7 * channel, amplitude=1000 + 50 * k, phase=k)
            bursts.append(burst)
            data_starts.append(burst.data_start)
        case.stream(channel, bursts, noise=150.0, seed=100 + channel)
    ramp_left = list(ramp_steps)

    def acquire(chip):
        while ramp_left and ramp_left[0][0] < chip:
            threshold, spacing = ramp_left.pop(0)
            case.feed(range(channels), 2 * max(0, threshold - case.streams[0].chips))
            case.stimulus.spacing(spacing)
        case.feed(range(channels), 2 * max(0, chip - case.streams[0].chips))

    def feed_nominal(inputs):
        for _ in range(inputs):
            for channel in range(channels):
                case.feed([channel], 1, pads[channel])

    # Pause once each group's later down window is ready, before the level passes 1,020 chips beyond its up
    # refinement windows
    for k in range(4):
        down_start = int(WORKLOAD_FIRST + k * WORKLOAD_STAGGER * n_points) + WORKLOAD_PREAMBLE * n_points
        level = ready_level(down_start + (-down_start) % (n_points // 2), n_points)
        refine_window = down_start + min(shifts) + 2 * n_points - 21 * n_points // 8
        require(level - refine_window <= 1012, '%s group %d pauses %d chips past its refinement windows'
                % (case.name, k, level - refine_window))
        acquire(level)
        case.idle(pause)

    # Every row's first data window must become ready inside the measured window
    acquire(int(max(data_starts)) + 64)
    starts = opened_rows(case.probe()).values()
    require(len(starts) == rows, '%s opens %d rows' % (case.name, len(starts)))
    acquire(max(starts) + 64 - settle)

    # Back at the nominal rate long enough for the engine to work off what the acquisition left
    case.stimulus.spacing(nominal)
    feed_nominal(2 * settle)

    # One symbol exactly, so that every search and tracked window recurs once inside it
    case.stimulus.figure(1)
    feed_nominal(2 * n_points)
    case.stimulus.figure(2)
    case.stimulus.wait(RECORD_WAIT)

    def check(models, expected):
        for model in models:
            opens = opened_rows(model)
            require(len(opens) == rows, '%s opens %d rows under %s' % (case.name, len(opens), model.timing.name))
            require(model.job_drops == 0, '%s drops %d windows under %s' % (case.name, model.job_drops,
                                                                          model.timing.name))
        # The four-channel case's slow estimate is still working off the acquisition at figure point 1
        for model in models if channels != 4 else models[:1]:
            figures = {code: transforms for code, _, _, transforms in model.figures}
            require(figures[2] - figures[1] == 16 * channels, '%s window holds %d transforms under %s'
                    % (case.name, figures[2] - figures[1], model.timing.name))
        closes = [entry for entry in expected if entry[1] >> 30 & 3 == 1]
        require(not closes, '%s closes %d bursts' % (case.name, len(closes)))

        # Every symbol decodes to the value sent unless its window meets a stronger burst's up- or down-chirps, or
        # straddles two equal data symbols of a stronger burst, which are one continuous chirp as its preamble is
        def repeated(other, window):
            boundaries = [other.data_start + (index + 1) * n_points for index in range(len(other.symbols) - 1)
                          if other.symbols[index] == other.symbols[index + 1]]
            return any(window < boundary < window + n_points for boundary in boundaries)

        wrong = []
        repeats = []
        for row, start in opened_rows(models[0]).items():
            bursts = case.streams[row // 4].bursts
            burst = [candidate for candidate in bursts if candidate.data_start == start]
            require(len(burst) == 1, '%s row %d opens at %d, no burst has its data there' % (case.name, row, start))
            burst = burst[0]
            for _, word, _ in records_of(expected, row):
                count = word & 127
                value = (word >> 14) & 511
                window = start + count * n_points
                stronger = [other for other in bursts if other.amplitude > burst.amplitude]
                covered = any(window < other.data_start and window + n_points > other.start for other in stronger)
                if value != burst.symbols[count] and not covered:
                    if any(repeated(other, window) for other in stronger):
                        repeats.append((row, count))
                    else:
                        wrong.append((row, count, value, burst.symbols[count]))
        require(not wrong, '%s decodes (row, count, value, sent) %s' % (case.name, wrong))
        case.repeats = repeats
    case.expect(check)
    return case


# Half-bin pairing. Each burst is (channel, SF, start, offset, phase, data symbols, opening pair), and the opening
# pair is (k_u, k_d, down peak's right neighbour the larger) as the nominal run finds it.
HALF_BIN_BURSTS = (
    (0, 7, 157.0, 3.5, 0.035, (62, 115, 8), (103, 32, True)),
    (0, 7, 1368.25, -1.3, 0.306, (73, 52, 16), (103, 23, False)),
    (0, 7, 2475.25, 7.5, 6.113, (0, 120, 38), (28, 115, False)),
    (1, 8, 290.75, -5.5, 2.173, (148, 130, 177), (216, 29, True)),
    (1, 8, 2512.25, 0.5, 1.739, (185, 41, 82), (176, 81, False)),
    (1, 8, 4692.25, 1.7, 0.18, (124, 37, 102), (174, 86, False)),
    (2, 9, 46.75, -0.5, 5.829, (75, 280, 36), (465, 46, True)),
    (3, 9, 197.25, -7.5, 2.173, (95, 296, 261), (307, 190, False)),
    (3, 9, 4476.25, 7.7, 1.189, (102, 91, 297), (396, 132, False)),
)


# Bursts timed a fraction of a sample off the grid, with fractional offsets, one on each channel after its half-bin
# bursts: (channel, SF, start, offset, phase, data symbols). Release 1.2 opened such bursts a fraction of a sample
# and up to half a bin off, and the refinement at burst open must place them. Channel 3's burst starts 1,284 chips
# after the one before ends. Closer, a search candidate left from that burst's tail, with pu 0, pairs with the new
# burst's down-chirps and opens a row at a wrong start.
FRACTION_BURSTS = (
    (0, 7, 3616.375, 2.3, 0.4, (17, 99, 64)),
    (1, 8, 6848.5, -3.7, 1.3, (5, 200, 131)),
    (2, 9, 4480.625, 5.4, 2.6, (300, 45, 499)),
    (3, 9, 9856.7, -2.6, 0.9, (77, 410, 256)),
)


# Channel 4's bursts in the five-channel case, at SF 7: a pair with t odd and the up peak rounded up, the kind that
# release 1.0 placed a sample early, and a fraction burst that release 1.2's opening decodes as 20, 77 and 124
HALF_BIN_BURSTS_5CH = ((4, 7, 157.0, -4.5, 0.035, (90, 3, 111), (95, 24, True)),)
FRACTION_BURSTS_5CH = ((4, 7, 1368.5, -3.7, 1.3, (21, 77, 125)),)


# A burst on channel 0 after its fraction burst, whose last up-chirp is lost to a fade: (channel, SF, start, offset,
# phase, data symbols). It opens in row 0, which the fraction burst left with a start fraction of 3. Its up
# refinement window holds only noise, so the refinement ends at its first step and the data windows must start at
# a fraction of 0 again.
FADED_BURST = (0, 7, 4800.0, 3.0, 1.1, (40, 90, 7))


def opening_pairs(entries, spacing, channels=4):
    """(channel, k_u, k_d, down peak's right neighbour the larger) of every pair that opens a row in a nominal
    run."""
    # The trace gives only start and nu2, so the down job is wrapped to see the bins of each pair
    found = []
    down_job = search.down_job

    def recording_down_job(slot, peak, window, sf):
        k_u = slot.bin
        result = down_job(slot, peak, window, sf)
        if result is not None:
            found.append((k_u, peak.bins[0], peak.right[0] > peak.left[0]))
        return result

    search.down_job = recording_down_job
    try:
        model = system.run(entries, system.NOMINAL, spacing, channels, trace=True)
    finally:
        search.down_job = down_job

    # Every found preamble is noted once, followed by its open or merge
    pairs = iter(found)
    last = None
    opened = []
    for _, _, text in model.trace:
        if text.startswith('preamble found'):
            last = (int(text.split()[3]),) + next(pairs)
        elif text.startswith('open row'):
            opened.append(last)
    return opened


def half_bin_kind(k_u, k_d, right_larger):
    if (k_u + k_d) % 2 == 0:
        return 't even'
    if right_larger:
        return 't odd, up peak rounded up'
    return 't odd, up peak rounded down'


def case_half_bin(channels=4):
    half_bin_bursts = HALF_BIN_BURSTS if channels == 4 else HALF_BIN_BURSTS + HALF_BIN_BURSTS_5CH
    fraction_bursts = FRACTION_BURSTS if channels == 4 else FRACTION_BURSTS + FRACTION_BURSTS_5CH
    sfs = {burst[0]: burst[1] for burst in half_bin_bursts}
    pairs = []
    kinds = set()
    for channel, sf, start, offset, _, _, (k_u, k_d, right_larger) in half_bin_bursts:
        require(sfs[channel] == sf, 'half_bin channel %d has two SFs' % channel)
        n_points = 1 << sf
        kind = half_bin_kind(k_u, k_d, right_larger)
        kinds.add((sf, kind))
        pairs.append('channel %d at %.2f, k_u %d and k_d %d (t %d, %s neighbour larger)'
                     % (channel, start, k_u, k_d, (k_u + k_d) % n_points, 'right' if right_larger else 'left'))
    require(len(kinds) == 9, 'half_bin covers %s' % sorted(kinds))
    fractions = []
    for channel, sf, start, offset, _, _ in fraction_bursts:
        require(sfs[channel] == sf, 'half_bin fraction burst on channel %d is not at SF %d' % (channel, sf))
        require(0.25 <= start % 1 <= 0.75, 'half_bin burst at %.3f is not a fraction of a sample off' % start)
        fractions.append('channel %d at %.3f with %.1f bins' % (channel, start, offset))
    if channels == 4:
        layout = ('Nine bursts with three data symbols each, found with RUN_MIN 2 and closed by MAX_SYMBOLS. Channel 0 '
                  'carries three at SF 7, channel 1 three at SF 8, and channels 2 and 3 one and two at SF 9.')
    else:
        layout = ('Ten bursts with three data symbols each, found with RUN_MIN 2 and closed by MAX_SYMBOLS. Channel 0 '
                  'carries three at SF 7, channel 1 three at SF 8, channels 2 and 3 one and two at SF 9, and channel '
                  '4 one at SF 7 whose pair has t odd and the up peak rounded up.')
    case = Case(five_channel('half_bin', channels), 21, layout + ' At each SF one burst opens from a pair with t odd '
                'and the up peak rounded up, one from a pair with t odd and the up peak rounded down, and one from a '
                'pair with t even. With t odd the down peak was rounded the other way, so its right neighbour is the '
                'larger exactly when the up peak was rounded up. Release 1.0 places the three bursts of that kind one '
                'sample early and decodes every data symbol of them one bin low. Every data symbol must decode to the '
                'value sent, and the generator checks that the nominal run opens the bursts from these pairs: %s. The '
                'bursts with t odd are exactly on a half-bin offset and those with t even 0.2 bin off it, because at '
                'the half bin itself an even t leaves the first data symbol on a bin edge whatever the rounding. After '
                'them each channel '
                'carries a burst timed a fraction of a sample off the sample grid with a fractional offset (%s), '
                'which the refinement at burst open must place for its data symbols to decode. Last, a burst on '
                'channel 0 whose last up-chirp is lost to a fade opens in row 0, which the fraction burst left '
                'with a start fraction of 3. Its up refinement window holds only noise, so the refinement ends at '
                'step 1 and its data windows start at a fraction of 0 again.'
                % ('; '.join(pairs), '; '.join(fractions)), channels=channels)
    case.write(REG_SEARCH, SEARCH_RUN_MIN_2)
    case.write(REG_TRACK, track_word(3, 3))
    for channel, sf in sorted(sfs.items()):
        case.write(REG_CHAN + channel, chan_word(True, sf))
    case.idle(32)

    sent = {}
    ends = {}
    for channel, sf in sorted(sfs.items()):
        bursts = [signal.Burst(sf, start=start, symbols=symbols, preamble=3, offset=offset, amplitude=900,
                               phase=phase)
                  for burst_channel, _, start, offset, phase, symbols, _ in half_bin_bursts if burst_channel == channel]
        bursts += [signal.Burst(sf, start=start, symbols=symbols, preamble=3, offset=offset, amplitude=900,
                                phase=phase)
                   for burst_channel, _, start, offset, phase, symbols in fraction_bursts if burst_channel == channel]
        if channel == FADED_BURST[0]:
            _, _, start, offset, phase, symbols = FADED_BURST
            bursts.append(signal.Burst(sf, start=start, symbols=symbols, preamble=4, offset=offset, amplitude=900,
                                       phase=phase, silent=1))
        case.stream(channel, bursts, noise=100.0, seed=120 + channel)
        sent[channel] = [burst.symbols for burst in bursts]
        ends[channel] = int(bursts[-1].end) + 8

    # Channels whose bursts are over are no longer fed
    active = sorted(sfs)
    while active:
        case.feed(active, 1)
        active = [channel for channel in active if case.streams[channel].chips < ends[channel]]
    case.idle(3000)
    case.read(REG_NO_ROW)
    case.read(REG_ROWS)
    case.stimulus.wait(RECORD_WAIT)

    def check(models, expected):
        for model in models:
            require(model.job_drops == 0, '%s drops %d windows under %s' % (case.name, model.job_drops,
                                                                           model.timing.name))
        wrong = []
        for channel in sorted(sfs):
            decoded = [[]]
            for _, word, _ in records_of(expected, 4 * channel):
                if word >> 30 == 1:
                    require((word >> 23) & 3 == 3, '%s channel %d closes with reason %d'
                            % (case.name, channel, (word >> 23) & 3))
                    decoded.append([])
                else:
                    decoded[-1].append((word >> 14) & 511)
            if decoded[:-1] != sent[channel]:
                wrong.append('channel %d decodes %s, sent %s' % (channel, decoded[:-1], sent[channel]))
        require(not wrong, '%s: %s' % (case.name, '; '.join(wrong)))
        opened = opening_pairs(case.stimulus.entries, case.spacing, channels)
        intended = [(burst[0],) + burst[6] for burst in half_bin_bursts]
        require(len(opened) == len(half_bin_bursts) + len(fraction_bursts) + 1
                and all(pair in opened for pair in intended),
                '%s opens from pairs %s, intended %s among them' % (case.name, opened, intended))

        # The faded burst reuses row 0 after a fraction of 3 and ends its refinement at step 1
        for model in models:
            texts = [text for _, _, text in model.trace if text.startswith(('open row 0 ', 'issue row 0 ',
                                                                             'row 0 refinement'))]
            last_open = max(i for i, text in enumerate(texts) if text.startswith('open row 0 '))
            before = [text for text in texts[:last_open] if text.startswith('issue row 0 ')]
            after = texts[last_open + 1:]
            require(before[-1].endswith('fraction 3') and after[1] == 'row 0 refinement 1 ends (weak)'
                    and all(text.endswith('fraction 0') for text in after if text.startswith('issue row 0 ')),
                    '%s: row 0 under %s after its last open: %s' % (case.name, model.timing.name, after))
    case.expect(check)
    return case


OPENING_HALF_SYMBOL = dict(start=903.294, offset=-1.948, noise=300.0, seed=OPENING_HALF_SYMBOL_SEED,
                           symbols=[220, 4, 101, 170, 35, 251, 198, 67, 130, 12, 243, 89])
OPENING_MID_WRAP = dict(start=414.19, offset=2.608, symbols=[64, 26, 122, 113, 24, 32, 98, 123, 112, 28, 77, 5])


CASE_FUNCTIONS = {
    'sf7_basic': case_sf7_basic,
    'preamble_phases': case_preamble_phases,
    'back_to_back': case_back_to_back,
    'sf9_sweep': case_sf9_sweep,
    'reset_smp': case_reset_smp,
    'reset_core': case_reset_core,
    'sf_change': case_sf_change,
    'output_full': case_output_full,
    'overrun': case_overrun,
    'input_drops': case_input_drops,
    'workload': case_workload,
    'half_bin': case_half_bin,
}

# The five-channel derivative's cases, each the four-channel case's with channel 4 in use
for name, function in list(CASE_FUNCTIONS.items()):
    CASE_FUNCTIONS[five_channel(name, 5)] = lambda function=function: function(5)


def sample_count(entries):
    """Samples of a stimulus. The word after a configuration op is data, whose top bits are 0 for a read of
    addresses below 0x10, so the ops are walked."""
    count = 0
    index = 0
    while index < len(entries):
        op = entries[index] >> 28
        count += op == 0
        index += 2 if op == 1 else 1
    return count


def build(name):
    case = CASE_FUNCTIONS[name]()
    entries = case.stimulus.entries
    started = time.time()
    models = casefile.run_variants(entries, case.spacing, case.channels)
    expected = casefile.expected_records(models)
    optional = sum(1 for entry in expected if entry[1] & casefile.FLAG_OPTIONAL)
    if optional > case.max_optional:
        raise casefile.CaseError('%s: %d optional records, %d allowed' % (name, optional, case.max_optional))
    samples = sample_count(entries)
    cycles = models[0].end_time / T_CORE
    summary = {
        'samples': samples,
        'expected': len(expected),
        'optional': optional,
        'cycles': cycles,
        'transforms': models[0].transforms,
        'seconds': time.time() - started,
    }
    for check in case.checks:
        check(models, expected)
    return case, models, expected, summary


def notes_text(case):
    return ('Generated by model/gen_cases.py (case %s%s), run with +case=%s +spacing=%d.\n%s'
            % (case.name, (', ' + case.options) if case.options else '', case.name, case.spacing, case.summary))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('cases', nargs='*')
    parser.add_argument('--list', action='store_true', help='print the expected records')
    parser.add_argument('--check', action='store_true', help='compare with the committed files, write nothing')
    parser.add_argument('--trace', action='store_true', help='print the nominal run\'s trace')
    arguments = parser.parse_args()
    names = arguments.cases or list(CASE_FUNCTIONS)
    status = 0
    for name in names:
        case, models, expected, summary = build(name)
        directory = os.path.join(CASES, name)
        if arguments.trace:
            for when, index, text in models[0].trace:
                print('%12.0f %6d  %s' % (when / T_CORE, index, text))
        if arguments.list:
            for when, entry, text in expected:
                print('%12.0f  %016x  %s' % (when / T_CORE, entry, text))
        stimulus = case.stimulus.entries
        if arguments.check:
            same = (casefile.read_hex(os.path.join(directory, 'stimulus.hex')) == stimulus
                    and casefile.read_hex(os.path.join(directory, 'expected.hex')) == [e[1] for e in expected])
            print('%-20s %s' % (name, 'same' if same else 'DIFFERS'))
            status |= 0 if same else 1
            continue
        casefile.write_case(directory, stimulus, expected, notes_text(case))
        print('%-20s %6d samples %5d expected (%d optional) %6.2f M cycles %5d transforms  %.1f s'
              % (name, summary['samples'], summary['expected'], summary['optional'], summary['cycles'] / 1e6,
                 summary['transforms'], summary['seconds']))
    return status


if __name__ == '__main__':
    sys.exit(main())
