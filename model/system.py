"""Transaction model of the block, driven by a case's stimulus."""

import heapq
from collections import deque

from . import arith
from . import search
from .arith import signed24, wrap24

T_CORE = 1000.0 / 144.0
T_SMP = 15.625

ID_VALUE = 0x474430
ID_VALUE_5CH = 0x474435

REG_ID = 0x00
REG_CTRL = 0x01
REG_ALPHA = 0x02
REG_SEARCH = 0x03
REG_TRACK = 0x04
REG_CHAN = 0x08
REG_INPUT_DROPS = 0x10
REG_JOB_DROPS = 0x11
REG_RECORD_DROPS = 0x12
REG_NO_ROW = 0x13
REG_MERGED = 0x14
REG_ROWS = 0x15
REG_TRANSFORM_CYCLES = 0x18
REG_BUSY_CYCLES = 0x19

REASON_LOST = 0
REASON_CONFIG = 1
REASON_SAMPLE_RESET = 2
REASON_LENGTH = 3

OUTPUT_DEPTH = 8

# The first sample taken after a clk_smp reset is the one at the tenth clk_smp edge after the release. This is not
# an estimate, because the bench drives the first sample after n idle cycles at edge n + 1, which is the model's
# cycle n after the release.
SMP_RESTART = 9


class Timing:
    """Durations that the RTL fixes and the model can only estimate.

    Time decides only which events overlap: a write during a transform, a reset with a job in
    the engine, a record that meets a read at the output FIFO. Cases are run under several sets,
    so that a result that depends on them shows up as a difference.
    """

    def __init__(self, name, front_latency=14, pop_latency=3, transform_scale=1.0, issue_cycles=4,
                 sample_overhead=0, tracker_cycles=10, search_cycles=6, smp_event_delay=2.5):
        self.name = name
        self.front_latency = front_latency          # clk_smp cycles, input to push
        self.pop_latency = pop_latency              # clk_core cycles, push to pop
        self.transform_scale = transform_scale
        self.issue_cycles = issue_cycles            # clk_core cycles, pick to job start
        self.sample_overhead = sample_overhead      # clk_smp cycles the bench adds per sample
        self.tracker_cycles = tracker_cycles        # clk_core cycles, peak result to write-back request
        self.search_cycles = search_cycles
        self.smp_event_delay = smp_event_delay      # clk_core cycles, reset assertion to sample reset event

    def transform_cycles(self, sf):
        half = 1 << (sf - 1)
        return self.transform_scale * (half + 8 + sf * (half + 12) + 20)


NOMINAL = Timing('nominal', pop_latency=5)
FAST = Timing('fast', front_latency=6, pop_latency=4, transform_scale=0.8, issue_cycles=2,
              tracker_cycles=9, search_cycles=3, smp_event_delay=2.0)
SLOW = Timing('slow', front_latency=24, pop_latency=7, transform_scale=1.3, issue_cycles=8,
              sample_overhead=1, tracker_cycles=11, search_cycles=12, smp_event_delay=3.0)
VARIANTS = [NOMINAL, FAST, SLOW]


class ModelError(Exception):
    pass


class Row:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.valid = False
        self.pending = False
        self.closing = False
        self.closing_reason = 0
        self.close_pending = False
        self.next_start = 0
        self.sf = 7
        self.nu2 = 0
        # Refinement step (0 data, 1 up job next, 2 down job next) and the start's fraction in eighths
        self.refine = 0
        self.fraction = 0
        # Set by a completed refinement, for the first data symbol's loop gains
        self.acquire = False
        # Burst-state word
        self.f_b = 0
        self.r_b = 0
        self.rate_fraction = 0
        self.symbol_count = 0
        self.miss_count = 0

    @property
    def free(self):
        return not self.valid and not self.close_pending


class FrontEndChannel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.delay_i = [0] * 15
        self.delay_q = [0] * 15
        self.inputs = 0
        self.level = 0

    def take(self, i, q):
        """One accepted input. Returns the normalized chip sample or None."""
        self.delay_i = [i] + self.delay_i[:14]
        self.delay_q = [q] + self.delay_q[:14]
        self.inputs += 1
        if self.inputs % 2:
            return None
        yi = arith.halfband_output(self.delay_i)
        yq = arith.halfband_output(self.delay_q)
        assert -4096 <= yi < 4096 and -4096 <= yq < 4096
        self.level, ni, nq, _ = arith.normalizer_step(self.level, yi, yq)
        return ni, nq


# Order of a window's three up jobs and of its three down jobs, by rate hypothesis h
SEARCH_HYPOTHESES = (0, -1, 1)


class SearchChannel:
    def __init__(self):
        self.enabled = False
        self.sf = 9
        self.epoch = 0
        self.base = 0
        # Set while the ring may still hold samples from before the base
        self.fresh = True
        self.window_index = 0
        self.sub_job = 0
        self.slots = {}
        for phase in range(2):
            for hypothesis in (-1, 0, 1):
                self.slots[(phase, hypothesis)] = search.Slot()

    def restart(self, base):
        self.epoch += 1
        self.base = base
        self.fresh = True
        self.window_index = 0
        self.sub_job = 0
        for slot in self.slots.values():
            slot.clear()


class Job:
    def __init__(self, kind, channel, window, sf, f0, r, row=None, phase=0, hypothesis=0, down=False,
                 epoch=0, refine=0, fraction=0, acquire=False):
        self.kind = kind
        self.channel = channel
        self.window = window
        self.sf = sf
        self.f0 = f0
        self.r = r
        self.row = row
        self.phase = phase
        self.hypothesis = hypothesis
        self.down = down
        self.epoch = epoch
        self.refine = refine
        self.fraction = fraction
        self.acquire = acquire
        self.peak = None
        self.issue_time = 0.0
        self.done_time = 0.0


class Record:
    def __init__(self, word, kind, row=None, note=''):
        self.word = word
        self.kind = kind          # 'symbol', 'close', 'read', 'bench'
        self.row = row
        self.note = note
        self.enter_time = None
        self.leave_time = None


class Demod:
    def __init__(self, timing=NOMINAL, channels=4, trace=False, refine=True):
        self.timing = timing
        self.refine_on = refine
        self.channels = channels
        self.trace_on = trace
        self.trace = []
        self.events = []
        self.sequence = 0
        self.time = 0.0
        self.core_generation = 0
        self.delivered = []
        self.transforms = 0
        self.busy_time = 0.0
        self.op_index = -1

        # clk_smp side
        self.front = [FrontEndChannel() for _ in range(channels)]
        self.input_drops = 0
        self.last_accept_cycle = None
        self.front_closed_until = 0.0
        self.smp_reset_until = -1.0
        self.smp_epoch = 0
        self.front_epoch = 0

        self.reset_core_state()
        self.sweep_done_time = 0.0

    # Core reset

    def reset_core_state(self):
        self.core_generation += 1
        self.engine_run = True
        self.search_run = True
        self.alpha = 0xD1
        self.run_min_field = 4
        self.rate_step = 1
        self.loss_limit_field = 3
        self.max_symbols = 0
        self.chan_enable = [False] * self.channels
        self.chan_sf_code = [2] * self.channels
        self.job_drops = 0
        self.record_drops = 0
        self.no_row = 0
        self.merged = 0
        self.transform_cycles = 0
        self.count = [0] * self.channels
        self.level = [0] * self.channels
        self.ring = [dict() for _ in range(self.channels)]
        self.rows = [Row(r) for r in range(4 * self.channels)]
        self.search = [SearchChannel() for _ in range(self.channels)]
        self.engine_busy = False
        self.engine_job = None
        self.row_pointer = 0
        self.channel_pointer = 0
        self.fifo = deque()
        self.outstanding = []
        self.close_queue = []
        self.sym_ready = True
        self.last_leave = -1e18

    # Event queue

    def at(self, when, action, *args, core=True):
        self.sequence += 1
        generation = self.core_generation if core else None
        heapq.heappush(self.events, (when, self.sequence, generation, action, args))

    def run_until(self, when):
        while self.events and self.events[0][0] <= when:
            event_time, _, generation, action, args = heapq.heappop(self.events)
            self.time = max(self.time, event_time)
            self.advance_output(self.time)
            if generation is not None and generation != self.core_generation:
                continue
            action(*args)
        self.time = max(self.time, when)
        self.advance_output(self.time)

    def note(self, text):
        if self.trace_on:
            self.trace.append((self.time, self.op_index, text))

    # Registers

    @property
    def run_min(self):
        return self.run_min_field or 1

    @property
    def loss_limit(self):
        return self.loss_limit_field or 1

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE_5CH if self.channels == 5 else ID_VALUE
        if address == REG_CTRL:
            return int(self.engine_run) | (int(self.search_run) << 1)
        if address == REG_ALPHA:
            return self.alpha
        if address == REG_SEARCH:
            return self.run_min_field | ((self.rate_step & 0xFFFF) << 8)
        if address == REG_TRACK:
            return self.loss_limit_field | (self.max_symbols << 8)
        if REG_CHAN <= address < REG_CHAN + self.channels:
            c = address - REG_CHAN
            return int(self.chan_enable[c]) | (self.chan_sf_code[c] << 1)
        if address == REG_INPUT_DROPS:
            return self.input_drops & 0xFFFF
        if address == REG_JOB_DROPS:
            return self.job_drops & 0xFFFF
        if address == REG_RECORD_DROPS:
            return self.record_drops & 0xFFFF
        if address == REG_NO_ROW:
            return self.no_row & 0xFFFF
        if address == REG_MERGED:
            return self.merged & 0xFFFF
        if address == REG_ROWS:
            return sum(1 << row.index for row in self.rows if row.valid)
        if address == REG_TRANSFORM_CYCLES:
            return self.transform_cycles & 0xFFFF
        if address == REG_BUSY_CYCLES:
            return int(self.busy_time / T_CORE) & 0xFFFFFF
        return 0

    def write_register(self, address, data):
        data &= 0xFFFFFF
        if address == REG_CTRL:
            self.engine_run = bool(data & 1)
            self.search_run = bool(data & 2)
            self.note('CTRL engine_run=%d search_run=%d' % (self.engine_run, self.search_run))
            self.try_schedule()
        elif address == REG_ALPHA:
            self.alpha = data & 0xFF
        elif address == REG_SEARCH:
            self.run_min_field = data & 15
            self.rate_step = arith.signed((data >> 8) & 0xFFFF, 16)
        elif address == REG_TRACK:
            self.loss_limit_field = data & 7
            self.max_symbols = (data >> 8) & 0xFF
        elif REG_CHAN <= address < REG_CHAN + self.channels:
            c = address - REG_CHAN
            enable = bool(data & 1)
            code = min((data >> 1) & 3, 2)
            changed = enable != self.chan_enable[c] or code != self.chan_sf_code[c]
            was_active = self.chan_enable[c]
            self.chan_enable[c] = enable
            self.chan_sf_code[c] = code
            if changed:
                self.note('CHAN %d enable=%d sf=%d level=%d' % (c, enable, 7 + code, self.level[c]))
                if was_active:
                    for row in self.rows[4 * c:4 * c + 4]:
                        self.close_row(row, REASON_CONFIG)
                self.search[c].restart(self.level[c])
                self.search[c].enabled = enable
                self.search[c].sf = 7 + code
                self.try_schedule()

    # Sample side

    def sample(self, tag, i, q, cycle):
        """An input sample at clk_smp cycle `cycle` (its time is cycle * T_SMP)."""
        when = cycle * T_SMP
        if when < self.front_closed_until or when < self.smp_reset_until:
            self.note('input ignored (front end closed)')
            return
        if tag >= self.channels:
            self.input_drops += 1
            return
        if self.last_accept_cycle is not None and cycle - self.last_accept_cycle < 8:
            self.input_drops += 1
            return
        self.last_accept_cycle = cycle
        chip = self.front[tag].take(i, q)
        if chip is None:
            return
        push_time = when + self.timing.front_latency * T_SMP
        self.at(push_time, self.push, tag, chip[0], chip[1], self.front_epoch, core=False)

    def push(self, tag, i, q, front_epoch):
        # A reset of either side between the input and its push loses the chip
        if front_epoch != self.front_epoch:
            return
        self.at(self.time + self.timing.pop_latency * T_CORE, self.pop, tag, i, q, self.smp_epoch)

    def pop(self, tag, i, q, epoch):
        if epoch != self.smp_epoch:
            self.note('chip discarded in the crossing at the sample reset')
            return
        if self.time < self.sweep_done_time:
            return
        c = tag
        index = self.count[c]
        self.ring[c][index] = (i, q)
        self.count[c] = wrap24(index + 1)
        if index % 4 == 3:
            self.at(self.time + 2 * T_CORE, self.level_update, c, wrap24(index + 1))

    def level_update(self, c, level):
        if signed24(level - self.level[c]) > 0:
            self.level[c] = level
            channel = self.search[c]
            if channel.fresh and signed24(level - channel.base) > 1020:
                channel.fresh = False
            self.try_schedule()

    # Scheduler

    def window_state(self, c, window, n_points, extra=0):
        distance = signed24(self.level[c] - window)
        if distance < n_points + extra:
            return 'wait'
        if distance > 1020:
            return 'drop'
        return 'ready'

    def try_schedule(self):
        if self.engine_busy or not self.engine_run:
            return
        total_rows = len(self.rows)
        for offset in range(total_rows):
            r = (self.row_pointer + offset) % total_rows
            row = self.rows[r]
            while row.valid and not row.pending and not row.closing:
                c = r // 4
                n_points = 1 << row.sf
                window = self.row_window(row)
                state = self.window_state(c, window, n_points, int(row.fraction != 0))
                # A refinement window that starts before the channel's base would read the ring across a gap.
                # Once the level is more than 1,020 past the base, every intact window lies after it, and the
                # signed difference, which wraps after 2^23 samples, is no longer consulted.
                channel = self.search[c]
                if row.refine and channel.fresh and signed24(window - channel.base) < 0:
                    state = 'drop'
                if state == 'wait':
                    if row.fraction and signed24(self.level[c] - window) == n_points:
                        self.note('row %d window %d waits for the sample after it' % (r, window))
                    break
                if state == 'drop':
                    self.job_drops += 1
                    row.pending = True
                    if not row.refine:
                        row.next_start = wrap24(row.next_start + n_points)
                    self.note('row %d window %d dropped (missed)' % (r, window))
                    job = Job('track', c, window, row.sf, 0, 0, row=r, refine=row.refine, acquire=row.acquire)
                    self.at(self.time + T_CORE, self.tracker, job, True)
                    break
                self.issue_tracked(row)
                self.row_pointer = (r + 1) % total_rows
                return
        if not self.search_run:
            return
        for offset in range(self.channels):
            c = (self.channel_pointer + offset) % self.channels
            channel = self.search[c]
            while channel.enabled:
                n_points = 1 << channel.sf
                window = wrap24(channel.base + channel.window_index * n_points // 2)
                state = self.window_state(c, window, n_points)
                if state == 'wait':
                    break
                if state == 'drop':
                    self.job_drops += 1
                    self.note('channel %d search window %d dropped' % (c, window))
                    channel.window_index += 1
                    channel.sub_job = 0
                    continue
                self.issue_search(c, window)
                self.channel_pointer = (c + 1) % self.channels
                return

    @staticmethod
    def row_window(row):
        """First sample of the row's next job: 21N/8 and 2N before the data for the two refinement jobs."""
        n_points = 1 << row.sf
        if row.refine == 1:
            return wrap24(row.next_start - 21 * n_points // 8)
        if row.refine == 2:
            return wrap24(row.next_start - 2 * n_points)
        return row.next_start

    def issue_tracked(self, row):
        c = row.index // 4
        sf = row.sf
        reference = 'down' if row.refine == 2 else 'up'
        f0, r = arith.oscillator_parameters(sf, reference, f_b=row.f_b, r_b=row.r_b, tracked=True)
        window = self.row_window(row)
        job = Job('track', c, window, sf, f0, r, row=row.index, refine=row.refine, fraction=row.fraction,
                  acquire=row.acquire)
        self.note('issue row %d window %d refine %d fraction %d' % (row.index, window, row.refine, row.fraction))
        row.pending = True
        if not row.refine:
            row.next_start = wrap24(row.next_start + (1 << sf))
        self.start_job(job)

    def issue_search(self, c, window):
        channel = self.search[c]
        sub = channel.sub_job
        # The centre hypothesis first, so that a burst that it finds opens at rate 0 (specification, Scheduler)
        hypothesis = SEARCH_HYPOTHESES[sub % 3]
        down = sub >= 3
        sf = channel.sf
        if down:
            f0, r = arith.oscillator_parameters(sf, 'down', hypothesis=hypothesis, rate_step=self.rate_step)
        else:
            f0, r = arith.oscillator_parameters(sf, 'up', r_b=wrap24(hypothesis * self.rate_step))
        job = Job('search', c, window, sf, f0, r, phase=channel.window_index % 2, hypothesis=hypothesis,
                  down=down, epoch=channel.epoch)
        channel.sub_job += 1
        if channel.sub_job == 6:
            channel.sub_job = 0
            channel.window_index += 1
        self.start_job(job)

    def start_job(self, job):
        self.engine_busy = True
        self.engine_job = job
        n_points = 1 << job.sf
        length = n_points + int(job.fraction != 0)
        samples = [self.ring[job.channel].get(wrap24(job.window + n)) for n in range(length)]
        if any(s is None for s in samples):
            raise ModelError('window %d of channel %d reads a sample that was never written'
                             % (job.window, job.channel))
        if job.fraction:
            samples = arith.fractional_samples(samples, job.fraction)
        if job.refine == 1:
            samples = [sample if n < n_points // 2 else (0, 0) for n, sample in enumerate(samples)]
        elif job.refine == 2:
            samples = [sample if n_points // 8 <= n < 7 * n_points // 8 else (0, 0)
                       for n, sample in enumerate(samples)]
        job.samples = samples
        job.issue_time = self.time
        duration = self.timing.issue_cycles + self.timing.transform_cycles(job.sf)
        job.done_time = self.time + duration * T_CORE
        self.transforms += 1
        self.at(job.done_time, self.job_done, job)

    def job_done(self, job):
        self.engine_busy = False
        self.engine_job = None
        self.busy_time += job.done_time - job.issue_time
        self.transform_cycles = int(round((job.done_time - job.issue_time) / T_CORE))
        samples_i = [s[0] for s in job.samples]
        samples_q = [s[1] for s in job.samples]
        job.peak = arith.transform(samples_i, samples_q, job.sf, job.f0, job.r, self.alpha)
        if job.kind == 'track':
            self.at(self.time + self.timing.tracker_cycles * T_CORE, self.tracker, job, False)
        else:
            self.at(self.time + self.timing.search_cycles * T_CORE, self.search_result, job)
        self.try_schedule()

    # Preamble search

    def search_result(self, job):
        channel = self.search[job.channel]
        if job.epoch != channel.epoch:
            self.note('search result of channel %d discarded (restart)' % job.channel)
            return
        slot = channel.slots[(job.phase, job.hypothesis)]
        n_points = 1 << job.sf
        if not job.down:
            search.up_job(slot, job.peak, n_points, self.run_min)
            return
        found = search.down_job(slot, job.peak, job.window, job.sf)
        if found is None:
            return
        start, nu2 = found
        self.note('preamble found: channel %d window %d phase %d h %d start %d nu2 %d'
                  % (job.channel, job.window, job.phase, job.hypothesis, start, nu2))
        self.open_burst(job.channel, start, nu2, job.sf, wrap24(job.hypothesis * self.rate_step))

    def open_burst(self, c, start, nu2, sf, r_b):
        n_points = 1 << sf
        for row in self.rows[4 * c:4 * c + 4]:
            if not row.valid:
                continue
            distance = (start - row.next_start) % n_points
            near = distance <= 2 or distance >= n_points - 2
            if near and abs(nu2 - row.nu2) <= 4:
                self.merged += 1
                self.note('open merged into row %d' % row.index)
                return
        for row in self.rows[4 * c:4 * c + 4]:
            if row.free:
                row.reset()
                row.valid = True
                row.next_start = start
                row.sf = sf
                row.nu2 = nu2
                row.f_b = wrap24(nu2 << (23 - sf))
                row.r_b = r_b
                row.refine = 1 if self.refine_on else 0
                self.note('open row %d start %d nu2 %d' % (row.index, start, nu2))
                self.try_schedule()
                return
        self.no_row += 1
        self.note('open on channel %d found no row' % c)

    # Burst tracker

    def tracker(self, job, missed):
        row = self.rows[job.row]
        if row.closing:
            self.note('row %d result discarded (closing)' % row.index)
            row.pending = False
            row.closing = False
            self.finish_close(row, row.closing_reason)
            self.try_schedule()
            return

        if job.refine:
            self.refine_update(row, job, missed)
            self.at(self.time + T_CORE, self.tracker_written, row.index, None)
            return

        if missed:
            value = 0
            eps = 0
            weak = True
        else:
            peak = job.peak
            value = peak.bins[0]
            weak = not peak.above[0]
            eps = 0 if weak else self.symbol_eps(peak)
        count_before = row.symbol_count
        row.miss_count = min(row.miss_count + 1, 7) if weak else 0
        row.symbol_count = (row.symbol_count + 1) & 0xFF
        # A mid-wrap symbol at a fractional start takes the ordinary gains, and the first-symbol gains wait for the
        # row's next data symbol (specification, Burst tracker)
        first = job.acquire and not (not missed and arith.mid_wrap(value, row.sf, job.fraction))
        row.f_b, row.r_b, row.rate_fraction = self.loop_update(row, None if weak else eps, value, first)
        row.acquire = job.acquire and not first
        word = ((row.index << 25) | (int(weak) << 24) | (int(missed) << 23) | ((value & 511) << 14)
                | ((eps & 127) << 7) | (count_before & 127))
        self.note('row %d symbol %d value %d eps %d weak %d missed %d' % (row.index, count_before, value, eps,
                                                                         weak, missed))
        self.enter_symbol(Record(word, 'symbol', row=row.index, note='window %d' % job.window))

        reason = None
        if row.miss_count >= self.loss_limit:
            reason = REASON_LOST
        elif self.max_symbols and row.symbol_count == self.max_symbols:
            reason = REASON_LENGTH
        self.at(self.time + T_CORE, self.tracker_written, row.index, reason)

    @staticmethod
    def symbol_eps(peak):
        return arith.interpolate_cross(peak.powers[0], peak.cross_left[0], peak.cross_right[0])

    @staticmethod
    def loop_update(row, eps, value, first):
        return arith.loop_update(row.f_b, row.r_b, row.rate_fraction, eps, row.sf, first)

    def refine_update(self, row, job, missed):
        """Folds a refinement job's peak into the row. A weak, missed or implausible peak ends the refinement."""
        sf = row.sf
        step = job.refine
        row.refine = 0
        if missed or not job.peak.above[0]:
            self.note('row %d refinement %d ends (%s)' % (row.index, step, 'missed' if missed else 'weak'))
            return
        if step == 1:
            # The up job's window starts 3N/8 into the last up-chirp
            offset = arith.signed(arith.refine_position(job.peak, arith.REFINE_UP_TABLE, sf) - 24 * (1 << sf),
                                  sf + 6)
            if abs(offset) > 128:
                self.note('row %d refinement 1 ends (offset %d)' % (row.index, offset))
                return
            row.f_b = wrap24(row.f_b + (offset << (18 - sf)))
            row.refine = 2
            self.note('row %d refinement 1 offset %d' % (row.index, offset))
            return
        offset = arith.refine_position(job.peak, arith.REFINE_DOWN_TABLE, sf)
        shift = (offset + 8) >> 4
        if abs(shift) > 15:
            self.note('row %d refinement 2 ends (shift %d)' % (row.index, shift))
            return
        row.f_b = wrap24(row.f_b + (shift << (21 - sf)))
        row.next_start = wrap24(row.next_start + (shift >> 3))
        row.fraction = shift & 7
        row.acquire = True
        self.note('row %d refinement 2 offset %d shift %d' % (row.index, offset, shift))

    def tracker_written(self, index, reason):
        row = self.rows[index]
        row.pending = False
        if reason is not None:
            if row.closing:
                reason = row.closing_reason
            row.closing = False
            self.finish_close(row, reason)
        elif row.closing:
            # A close that came during the last cycle of the write-back
            row.closing = False
            self.finish_close(row, row.closing_reason)
        self.try_schedule()

    def close_row(self, row, reason):
        if not row.valid or row.closing:
            return
        if row.pending:
            row.closing = True
            row.closing_reason = reason
            self.note('row %d closing (reason %d, job in flight)' % (row.index, reason))
            return
        self.finish_close(row, reason)

    def finish_close(self, row, reason):
        row.valid = False
        row.close_pending = True
        word = (1 << 30) | (row.index << 25) | (reason << 23) | (row.symbol_count & 0xFF)
        self.note('row %d closed reason %d count %d' % (row.index, reason, row.symbol_count))
        self.close_queue.append((row.index, Record(word, 'close', row=row.index, note='reason %d' % reason)))
        self.close_queue.sort(key=lambda entry: entry[0])
        self.advance_output(self.time)

    # Output FIFO

    def occupancy(self):
        return len(self.fifo) + len(self.outstanding)

    def advance_output(self, when):
        while True:
            candidates = []
            if self.outstanding:
                candidates.append((self.outstanding[0][0], 0))
            if self.sym_ready and self.fifo:
                head = self.fifo[0]
                candidates.append((max(head.enter_time, self.last_leave) + T_CORE, 1))
            if not candidates:
                break
            event_time, kind = min(candidates)
            if event_time > when:
                break
            if kind == 0:
                _, record = self.outstanding.pop(0)
                record.enter_time = event_time
                self.fifo.append(record)
            else:
                record = self.fifo.popleft()
                record.leave_time = event_time
                self.last_leave = event_time
                self.delivered.append(record)
            self.admit_closes(event_time)
        self.admit_closes(when)

    def admit_closes(self, when):
        while self.close_queue and self.occupancy() < OUTPUT_DEPTH - 1:
            index, record = self.close_queue.pop(0)
            record.enter_time = max(when, self.time)
            self.fifo.append(record)
            row = self.rows[index]
            row.close_pending = False
            self.try_schedule()

    def enter_symbol(self, record):
        self.advance_output(self.time)
        if self.occupancy() >= OUTPUT_DEPTH - 1:
            self.record_drops += 1
            self.note('symbol record of row %d dropped' % record.row)
            return
        record.enter_time = self.time
        self.fifo.append(record)

    def read(self, address, kind='read'):
        """Returns True when the read was accepted now."""
        self.advance_output(self.time)
        if self.occupancy() >= OUTPUT_DEPTH:
            return False
        value = self.read_register(address)
        word = (3 << 30) | ((address & 63) << 24) | (value & 0xFFFFFF)
        record = Record(word, kind, note='address 0x%02x' % address)
        self.outstanding.append((self.time + 2 * T_CORE, record))
        return True

    # Resets

    def sample_reset(self, cycles):
        """clk_smp reset asserted now for `cycles` clk_smp cycles."""
        start = self.time
        release = start + cycles * T_SMP
        self.smp_reset_until = release
        self.front_epoch += 1
        self.front_closed_until = release + SMP_RESTART * T_SMP
        for channel in self.front:
            channel.reset()
        self.input_drops = 0
        self.last_accept_cycle = None
        self.at(start + self.timing.smp_event_delay * T_CORE, self.sample_reset_event)

    def sample_reset_event(self):
        self.smp_epoch += 1
        self.note('sample reset event')
        for c in range(self.channels):
            partial = self.count[c] % 4
            if partial:
                self.count[c] = wrap24(self.count[c] + 4 - partial)
            self.level[c] = self.count[c]
        for row in self.rows:
            self.close_row(row, REASON_SAMPLE_RESET)
        for c in range(self.channels):
            self.search[c].restart(self.level[c])
        self.try_schedule()

    def core_reset(self, cycles):
        """clk_core reset asserted now for `cycles` clk_core cycles."""
        start = self.time
        self.advance_output(start)
        for record in list(self.fifo) + [entry[1] for entry in self.outstanding]:
            self.note('record lost in the clk_core reset: 0x%08x' % record.word)
        release = start + cycles * T_CORE
        self.reset_core_state()
        self.sweep_done_time = release + (2 + 256 + 1) * T_CORE
        self.front_closed_until = self.sweep_done_time + 4 * T_SMP
        self.front_epoch += 1
        for channel in self.front:
            channel.reset()
        # The front end, its drop counter included, is held cleared while the core side is down
        self.input_drops = 0
        self.last_accept_cycle = None
        self.time = release


class Stimulus:
    """Op list in the case file format."""

    def __init__(self):
        self.entries = []
        self.labels = {}

    def sample(self, tag, i, q):
        assert -2048 <= i < 2048 and -2048 <= q < 2048
        self.entries.append((0 << 28) | ((tag & 7) << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF))

    def write(self, address, data):
        self.entries.append(1 << 28)
        self.entries.append((1 << 31) | ((address & 63) << 24) | (data & 0xFFFFFF))

    def read(self, address):
        self.entries.append(1 << 28)
        self.entries.append(((address & 63) << 24))

    def idle(self, cycles):
        assert 0 < cycles < (1 << 24)
        self.entries.append((2 << 28) | cycles)

    def smp_reset(self, cycles):
        self.entries.append((3 << 28) | cycles)

    def core_reset(self, cycles):
        self.entries.append((4 << 28) | cycles)

    def sym_ready(self, level):
        self.entries.append((5 << 28) | int(level))

    def wait(self, cycles):
        self.entries.append((6 << 28) | cycles)

    def figure(self, code):
        self.entries.append((7 << 28) | code)

    def spacing(self, cycles):
        assert 0 < cycles < (1 << 16)
        self.entries.append((8 << 28) | cycles)

    def label(self, name):
        self.labels[name] = len(self.entries)


def run(entries, timing=NOMINAL, spacing=32, channels=4, trace=False, refine=True):
    """Applies the stimulus as the bench does and returns the model after the last op.

    refine=False gives release 1.2, which opens a burst straight at the search's start and frequency."""
    model = Demod(timing, channels, trace, refine)
    model.sweep_done_time = (10 + 2 + 256 + 1) * T_CORE
    model.front_closed_until = model.sweep_done_time + 4 * T_SMP
    cycle = 0
    index = 0
    model.figures = []
    while index < len(entries):
        entry = entries[index]
        op = entry >> 28
        model.op_index = index
        now = cycle * T_SMP
        model.run_until(now)
        if op == 0:
            tag = (entry >> 24) & 7
            i = arith.signed((entry >> 12) & 0xFFF, 12)
            q = arith.signed(entry & 0xFFF, 12)
            model.sample(tag, i, q, cycle)
            cycle += spacing + timing.sample_overhead
        elif op == 1:
            index += 1
            data = entries[index]
            when = max(now, model.sweep_done_time)
            model.run_until(when)
            is_write = bool(data >> 31)
            address = (data >> 24) & 63
            if is_write:
                model.write_register(address, data)
                when += T_CORE
            else:
                waited = 0
                while not model.read(address):
                    if not model.sym_ready or waited > 100000:
                        raise ModelError('read at entry %d is never accepted (output FIFO full)' % index)
                    when += T_CORE
                    waited += 1
                    model.run_until(when)
                when += T_CORE
            cycle = int(-(-when // T_SMP))
        elif op == 2:
            cycle += entry & 0xFFFFFF
        elif op == 3:
            model.sample_reset(entry & 0xFFFF)
            cycle += entry & 0xFFFF
        elif op == 4:
            model.core_reset(entry & 0xFFFF)
            if index + 1 >= len(entries) or entries[index + 1] >> 28 != 1:
                raise ModelError('a core reset must be followed by a configuration entry')
            cycle = int(-(-model.time // T_SMP))
        elif op == 5:
            model.sym_ready = bool(entry & 1)
            model.advance_output(model.time)
            cycle += 1
        elif op == 6:
            limit = now + (entry & 0xFFFFFF) * T_SMP
            while model.events and model.events[0][0] <= limit:
                model.run_until(model.events[0][0])
            model.run_until(model.time + 20 * T_CORE)
            cycle = int(-(-model.time // T_SMP))
        elif op == 7:
            busy = model.busy_time
            if model.engine_busy:
                busy += model.time - model.engine_job.issue_time
            model.figures.append((entry & 15, model.time, busy, model.transforms))
            model.read(REG_TRANSFORM_CYCLES, kind='bench')
            model.read(REG_BUSY_CYCLES, kind='bench')
            cycle += 4
        elif op == 8:
            spacing = entry & 0xFFFF
        index += 1
    model.run_until(cycle * T_SMP)
    # Let every record still on its way arrive, as the bench's final wait does
    while model.events:
        model.run_until(model.events[0][0])
    model.run_until(model.time + 20 * T_CORE)
    model.end_time = max(cycle * T_SMP, model.time)
    return model
