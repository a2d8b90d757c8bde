Glacier-DEMOD specification
===========================

Glacier-DEMOD demodulates chirp-spread bursts on the four uplink channels of one beam. The channelizer delivers
each channel at 500 ksample/s (2x oversampled) on clk_smp. We halfband-decimate to one sample per chip
(250 ksample/s), normalize to 8-bit I/Q and cross into clk_core, where a ring writer keeps the last 1,024 samples of
every channel in a single-port SRAM. Everything after that runs on clk_core around one radix-2 FFT engine. The
scheduler hands the engine windows for preamble search on every channel and one window per symbol for each tracked
burst. The replay unit reads the window out of its ring, dechirps it with the table oscillator and fills the FFT
banks. The peak detector watches the last FFT stage, and its result goes either to the preamble search, which opens
bursts, or to the burst tracker, which updates the burst and emits a symbol record. Records and register read
responses leave on the 32-bit sym stream to the packet processor. The packet processor configures the block over
the 32-bit cfg stream.

The block is one flat level, ``glacier_demod``, in IHP SG13G2 at 144 MHz. A five-channel derivative,
``glacier_demod_5ch``, is the same design at CHANNELS = 5 (Five-channel derivative). What the ports and registers
show is specified in the interface specification. The arithmetic given below is shared bit for bit by the reference
model and the RTL.

Sizes and rates
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Channels (CHANNELS)
     - 4 (3 to 5 accepted)
   * - Input rate per channel
     - 500 ksample/s, 12-bit I and Q
   * - Chip rate, sample rate after decimation
     - 250 ksample/s per channel
   * - clk_core
     - 144 MHz (6.944 ns), 576 cycles per sample
   * - clk_smp
     - 64 MHz (15.625 ns), 32 cycles per input sample on average (all channels)
   * - Spreading factor SF, symbol length N
     - 7, 8, 9; N = 2^SF = 128, 256, 512 samples
   * - Tracked bursts
     - 4 per channel, burst-state rows 0 to 4 x CHANNELS - 1
   * - Search slots
     - one per channel, window phase and rate hypothesis, rows 4 x CHANNELS onwards

A symbol at SF 9 lasts 512 x 576 = 294,912 clk_core cycles.

Front end (clk_smp)
-------------------

Input samples are accepted when ``smp_valid`` is high. A sample whose tag is CHANNELS or above, or which arrives
fewer than 8 clk_smp cycles after the previous accepted one, is dropped and counted in INPUT_DROPS. The channelizer
sends one every 32 cycles on average, so the 8-cycle rule only catches a broken source.

Halfband decimator
~~~~~~~~~~~~~~~~~~

Each channel has a 15-entry delay line for I and one for Q, d[0] the newest. After every second input of a channel
(when its input count becomes even) the decimator computes, separately for I and Q::

    acc = 2048*d[7] + 1223*(d[6]+d[8]) - 241*(d[4]+d[10]) + 45*(d[2]+d[12]) - 3*(d[0]+d[14])
    y   = (acc + 2048) >>> 12

``>>>`` is an arithmetic shift (floor). The coefficients are a Blackman-windowed halfband quantized to 12
fractional bits with a DC gain of exactly 4096. It is down 0.1 dB at an eighth of the input rate and 39 dB at
three eighths, and reaches -40 dB from about 0.377 of the input rate. y fits 13 bits signed. The delay lines start
at zero after either reset. One multiply-accumulate for I and one for Q are time-shared over the five folded
terms. An output then takes about 8 cycles, well inside the 64 cycles that a channel allows.

The reference documents use the same time-shared filter-and-decimate structure ("Detector de señales satelitales
en VHDL", section on the VHDL detection hardware).

Normalizer
~~~~~~~~~~

Each channel keeps a level L (17 bits, reset 0) and scales to 8 bits by a shift e::

    m = max(|yi|, |yq|)
    L = max(m << 4, L - (L >> 6))
    e = smallest e in 0..6 with (L >> (4 + e)) < 96
    i = sat8((yi + round) >>> e),  q = sat8((yq + round) >>> e),  round = e ? 1 << (e-1) : 0

sat8 saturates to -128..127. The level decays by 1/64 a sample. The gain therefore follows a burst within about 64
samples, and a sample that raised L is not clipped. The normalized sample {channel tag, I, Q} (19 bits) goes to the
sample crossing.

Sample crossing and resets
--------------------------

The crossing is an asynchronous FIFO of 8 entries of 19 bits. Pointers are 4-bit Gray codes, each bit through a
two-flop synchronizer. The difficult part is a reset of one domain alone, which must not clear flops of the other
domain asynchronously. The flops of a domain are therefore reset only by the reset synchronizer of that domain, and
each side learns of the state of the other through a synchronized level.

- ``smp_run`` (clk_smp) is 0 in reset and rises 4 clk_smp cycles after the reset releases. The front end pushes only
  while ``smp_run`` is 1 and waits 4 more cycles after it rises before its first push.
- ``core_run`` (clk_core) is 0 in reset and during the 256-cycle burst-state sweep that follows, then 1.
- The write side accepts a push only while ``smp_run`` and the synchronized ``core_run`` are both 1. While the
  synchronized ``core_run`` is 0 it clears the write pointer synchronously. The write pointer and the ``core_run``
  synchronizer are not reset by the clk_smp reset, because a reset-time jump of the pointer could otherwise reach
  the read side before the read side knows of the reset.
- The write pointer is held only as its Gray code. A push writes its entry at the accepting clk_smp edge, and the
  pointer steps at the next edge under ``write_step``, a flag that the clk_smp reset clears.
- The read side pops only while ``core_run`` and the synchronized ``smp_run`` are 1. In any cycle in which it may
  not pop, it sets its read pointer to the synchronized write pointer, which discards all entries written before
  the reset. Following the write pointer while ``core_run`` is low matters too. After a clk_core reset of a few
  cycles the read side is out of reset before the write side has cleared its pointer, and a read pointer frozen
  at the old value would replay up to 15 stale entries when the write pointer drops to 0.

When clk_smp is reset alone, the front end stops at once and the write pointer holds. The reset is asserted
asynchronously, so it can fall inside the setup and hold window of an edge at which a push is accepted, and the
accept signal then changes under that edge. The entry may be left half written, and ``write_step`` may be caught
either way, but the reset clears ``write_step`` before the next edge, so the pointer does not step and the read side
never shows that entry. When the reset falls around the stepping edge instead, the entry is whole and only the one
pointer bit that changes can be caught either way, so the pointer either steps or holds. Either way the read side
sees a pointer that moved by one entry at most.

The read side sees ``smp_run`` fall 2 to 3 clk_core cycles later and from then on discards what is in the FIFO. That falling edge is
the one sample reset event in clk_core. The ring writer drops all partial ring words and marks a gap, the search
restarts on all channels, and each tracked burst is closed with a close record (reason 2). A push after the reset
can only come 8 clk_smp cycles after ``smp_run`` rises, which the read side sees within 3 clk_core cycles, so no
new sample is discarded.

When clk_core is reset alone, everything on clk_core resets. The write side sees ``core_run`` fall within 3 clk_smp
cycles, clears its pointer and accepts nothing, and the front end is held in its reset state until the read side is
out of reset and has swept burst state. ``core_run`` stays low for at least 258 clk_core cycles, which makes even a
short reset pulse visible.

Samples that the read side popped before it saw a clk_smp reset are kept. A sample still in the FIFO then is
discarded. The FIFO never fills in operation (one pop a cycle against one push every 64 clk_core cycles at most in the
four-channel block, and one every 56 to 59 cycles at the five-channel derivative's nominal rate), and an assertion in
the crossing checks that no push meets a full FIFO.

Each reset is asserted asynchronously and released through a two-flop reset synchronizer, which is bypassed when
``scan_mode`` is high. A register without a reset that loads under an enable from registers that a reset clears
can be left in any state when that reset falls close to an edge. That is harmless wherever the register is written
again before it is read. The front end's delay lines and pipeline registers are cleared or reloaded while the write
side is closed. On clk_core it rests on the restart after a reset, in which every job loads its registers before
it reads them and burst state is swept. No test holds that to an arbitrary reset moment, because zero-delay
simulation cannot place a reset inside an edge's window. The sample FIFO's write pointer and entries, whose
contents outlive a clk_smp reset, load as described above.

After a clk_core reset, a sweep writes zeros into all 256 burst-state rows, one a cycle.
``cfg_ready`` stays low until the sweep is done, and no port accepts a transfer while the logic behind it is in
reset or in that sweep.

Ring writer
-----------

Each channel has a sample count ``count[c]`` (24 bits, wrapping, reset 0). A popped sample of channel c goes to ring
c at word address ``count[c][9:2]``, lane ``count[c][1:0]``, bits 16 x lane + 15 down to 16 x lane, with I in the
upper byte. When lane 3 is filled the word is written at the next ring write slot. The ring ports alternate. Even
clk_core cycles belong to the reads of the replay unit and odd cycles to the writes of the ring writer (a
free-running phase bit, reset to even), so reads and writes never meet. ``level[c]`` is the count up to which words
have landed in the ring, always a multiple of 4. The scheduler judges windows by ``level``.

On the sample reset event the partial word of each channel is dropped and ``count`` rounds up to the next multiple
of 4, which marks the gap. ``level`` then equals ``count``. No window that the search or a burst uses after the event
reaches back across the gap, because each search restarts at the new level and each burst closes.

Scheduler
---------

The engine runs one transform at a time. When it is idle and ``CTRL.engine_run`` is 1 the scheduler picks the next
job, tracked jobs first in round-robin order of rows, then search jobs in round-robin order of channels.

A window of channel c with start sample w is ready when ``level[c] - w >= N`` and still intact when
``level[c] - w <= 1020``, both differences read as signed 24-bit numbers (a window still ahead of the level is
not ready, not dropped). A ready window that is no longer intact is dropped and counted in JOB_DROPS.

Search jobs. An enabled channel with ``CTRL.search_run`` set walks windows ``w_j = base + j x N/2``, with
``base`` the channel's level at enable, at a SF change or at the sample reset event. Window j has phase
``p = j mod 2``. Each ready window gives six jobs in this order: up-chirp reference at rate hypotheses h = 0, -1, +1,
then down-chirp reference at h = 0, -1, +1. A dropped window drops all six and moves on. The centre hypothesis
comes first so that a preamble that it finds opens its burst at rate 0 (Preamble search, Open).

Tracked jobs. Row r (channel ``r / 4``) holds in flops: valid, pending, closing, close-pending, next start sample
(24 bits), SF, the opening frequency ``nu2`` (10 bits), the refinement step (2 bits), the start fraction (3 bits,
eighths of a sample) and the first-symbol flag, which an accepted down refinement sets and the row's next data job
carries to the tracker (Burst tracker). A valid, not pending, not closing row whose window is ready gets a job. At
issue the
scheduler reads the row from burst state for the frequency and rate, sets pending and advances the next start by
N. A dropped tracked window is not lost. It goes to the tracker as a missed symbol (see Burst tracker), and the
tracker writes back and clears pending.

Refinement jobs. A burst opens with the refinement step at 1, and its first two jobs measure the preamble's last
up-chirp and first down-chirp before any data symbol (Burst tracker, Refinement at burst open). The row's window is

.. list-table::
   :header-rows: 1

   * - Refinement step
     - Window start w
     - Reference
   * - 1
     - next start - 21N/8
     - up, with the row's f_b and r_b
   * - 2
     - next start - 2N
     - down, with the row's f_b and r_b
   * - 0
     - next start
     - up, with the row's f_b and r_b (data symbol)

The next start keeps pointing at the first data symbol, so the duplicate test of an open request (Preamble search,
Open) sees the same start during the refinement. A refinement job does not advance the next start. A data window
with a start fraction other than 0 needs one sample more, so it is ready when ``level[c] - w >= N + 1``. A
refinement window that starts before the channel's base (``w - base`` negative as a signed 24-bit number) is
dropped like a window that is no longer intact, because the ring may hold samples from before a gap there. The test
applies only until the level is more than 1,020 past the base. After that every intact window lies after the base,
and the signed difference, which wraps after 2^23 samples (33.6 s), would drop refinements in every other such
span. Step 1
starts at most 9N/8 before the window that found the preamble, so this happens only to a burst that the search
found in its first windows after the base.

Closing. A burst is closed by the sample reset event (reason 2), by a configuration write that changes the enable or
SF of its channel (reason 1), or by the tracker (lost, reason 0, or length, reason 3). A row closed while pending only
gets its closing bit. The tracker then discards that job's write-back and record and the row closes when the job
completes. A closed row sets close-pending. Close-pending rows are not free until their close record is in the
output FIFO, and close records are never dropped (interface specification, Output stream).

Oscillator parameters for a job of length N::

    up reference:    f0 = (2^23 >> SF) - 2^23 + f_b,   r = (2^24 >> SF) + r_b
    down reference:  f0 = 2^23 - (2^23 >> SF),          r = -(2^24 >> SF) + h * RATE_STEP
    tracked down:    f0 = 2^23 - (2^23 >> SF) + f_b,    r = -(2^24 >> SF) + r_b
    search up:       f_b = 0, r_b = h * RATE_STEP
    phase0 = 0

All values are 24-bit and wrap. f_b and r_b are the row's tracked frequency and rate.

Replay, oscillator and dechirp
------------------------------

The replay unit reads the N samples from ``w`` to ``w + N - 1`` out of ring c, one word on every even cycle (the
first word holds ``w`` at lane ``w[1:0]``, so it reads ``N/4 + 1`` words when w is not word aligned) and produces two
samples a cycle, n = 2m and 2m + 1.

A data window with a start fraction f (eighths, 1 to 7) starts f/8 of a sample after w. The replay then reads
``w`` to ``w + N``, which ``N/4 + 1`` words hold in every alignment, and interpolates each of I and Q::

    y(n) = ((8 - f) * x(w + n) + f * x(w + n + 1) + 4) >>> 3

which stays within 8 bits. A refinement job zeroes part of its window before the dechirp: step 1 keeps
``n < N/2`` and step 2 keeps ``N/8 <= n < 7N/8``.

Table oscillator. Three 24-bit accumulators, one add and a load-or-accumulate select each::

    start:      phase = phase0,  f = f0,  g = 2*f0 + r
    each cycle: phase += g,  f += 2*r,  g += 4*r
    theta(2m)   = phase(m)
    theta(2m+1) = phase(m) + f(m)     (added outside the loops)

so theta(n) = phase0 + f0*n + r*n*(n-1)/2. The sine table holds a quarter wave,
``T[i] = round(511 * sin(2*pi*(i + 0.5)/1024))`` for i = 0..255. With ``p = theta[23:14]``, ``q = p[9:8]`` and
``i = p[7:0]``::

    SIN(p) = T[i], T[255-i], -T[i], -T[255-i]   for q = 0, 1, 2, 3
    COS(p) = SIN(p + 256 mod 1024)

Dechirp multiplies the sample by exp(-j theta)::

    re = (xi*COS + xq*SIN) >>> 2
    im = (xq*COS - xi*SIN) >>> 2

Both fit 16 bits. The reference documents describe the same table oscillator ("Detector de señales satelitales en
VHDL", local oscillator block).

FFT engine
----------

Radix-2 decimation in time, in place, one butterfly a cycle, words of 16-bit real and imaginary parts (real in the
upper half). Element a (0..N-1) lives in bank ``parity(a)`` (XOR of its bits) at address ``a >> 1``, so the two
operands of every butterfly, which differ in one bit, lie in different banks.

Fill. Sample n is written to element ``bitrev_SF(n)``. Samples 2m and 2m + 1 go to elements that differ in their top
bit, so each bank takes one write a cycle on port B.

Stage s = 0 .. SF-1. Every pair ``(a, b = a + 2^s)`` with bit s of a clear is one butterfly, with twiddle index
``k = (a mod 2^s) << (8 - s)`` into the 512-point table (the N-point twiddle index
``(a mod 2^s) x N / 2^(s+1)`` scaled by 512/N)::

    tr = (Br*Wr + Bi*Ws + 2^14) >>> 15
    ti = (Bi*Wr - Br*Ws + 2^14) >>> 15
    A' = sat16((A + t) >>> 1),  B' = sat16((A - t) >>> 1)     (real and imaginary parts alike)

so that t = B x exp(-j 2 pi k / 512), with ``Wr = round(32767 * cos(2*pi*k/512))`` and
``Ws = round(32767 * sin(2*pi*k/512))``. The twiddle table holds the quarter wave
``Q[j] = round(32767 * cos(2*pi*j/512))``, j = 0..127, and for k in 0..255::

    k < 128:   Wr = Q[k],                                Ws = (k == 0) ? 0 : Q[128 - k]
    k >= 128:  Wr = (k == 128) ? 0 : -Q[256 - k],        Ws = Q[k - 128]

sat16 saturates to -32768..32767. Each stage halves the values, and the result is the DFT divided by N with rounding
toward minus infinity at each step. Stage s + 1 starts only after the last write of stage s has landed, a bubble of
D cycles (D = the butterfly pipeline depth from read request to write, at most 16). Within a stage the butterflies
issue in increasing order of a. In the last stage (s = SF - 1) that order is k = 0 .. N/2 - 1 and the two results
are bins k and k + N/2, which stream to the peak detector in natural order as they are written.

Cycle budget of one transform: N/2 fill cycles, SF stages of N/2 + D cycles, and the peak finish. We built the
butterfly with D = 7 (operand registers, Booth carry-save products, the upper add, the halved sum and difference,
then saturation into the write registers), so the stage bubble is 7 cycles. The last stage is not written back, only
streamed. From job start, with the replay's first fill pair 9 to 12 cycles in:

.. list-table::
   :header-rows: 1

   * - SF
     - job start to last bin streamed
     - job start to peak result
   * - 7
     - 570 to 573
     - 582 to 585
   * - 8
     - 1,217 to 1,220
     - 1,229 to 1,232
   * - 9
     - 2,632 to 2,635
     - 2,644 to 2,647

The 512-point figure leaves 253 cycles of the 2,900 required. The first estimate, made at D = 12, was 2,688.

Peak detector
-------------

For each streamed bin the detector forms ``P = re^2 + im^2`` (32 bits unsigned). It keeps the sum of P over all
N bins and the three largest bins by P (ties go to the lower bin number), each with the P of its two neighbours
``k - 1`` and ``k + 1`` modulo N. The neighbours are taken from the two streams, which wrap as follows.

- The left neighbour of bin 0 is bin N - 1, the last of the second stream.
- The right neighbour of bin N/2 - 1 is bin N/2, the first of the second stream.
- The left neighbour of bin N/2 is bin N/2 - 1.
- The right neighbour of bin N - 1 is bin 0.

The threshold is::

    mean = sum >> SF
    thr  = (ALPHA * mean) >> 4          (ALPHA in 4.4 fixed point)

A bin is above threshold when ``P > thr``. This is the periodogram peak search with a threshold set for a fixed
false-alarm rate (Neyman-Pearson) of "Detector de señales satelitales en VHDL" (section on the detection model).

For the tracker's eps the detector also forms the real parts of the largest bin k's products with its neighbours,
``Cm = Re(X(k-1) X(k)*)`` and ``Cp = Re(X(k+1) X(k)*)``, each re x re + im x im of the two bins' 16-bit parts
taken modulo 2^32 as a signed number, with the neighbours wrapping as above. The first slot of each list keeps the
words of its bin and of both neighbours, because a bin that leaves the first slot never returns to it and the
largest bin always ends in the first slot of its own stream's list. After the last bin one product-sum tree forms
Cm and then Cp of the winner, and the result carries ``num = Cm - Cp`` and ``den = (2 P0 - Cm - Cp) >> 1`` for the
tracker (Burst tracker). The words shift through a four-stage history per stream only while a stream's bins are in
flight, so their clocks are gated between transforms like the rest of the stream pipeline.

The result (three bins with powers, above-threshold flags, the largest bin's neighbour powers, num and den, and thr)
is ready a fixed number of cycles after the last bin streams, and that cycle is cycle 0 of the tracker's table.

Threshold at reset
~~~~~~~~~~~~~~~~~~

ALPHA resets to 0xD1 (13.0625), the smallest code that keeps the false-alarm rate on noise alone at or below 1e-3
per window at all three SFs. The reference detector was designed for that rate ("Detector de señales satelitales en
VHDL", section on the detection model), and it is also what the tracker needs. A burst that fades into noise closes
LOSS_LIMIT symbols later unless one of those noise windows passes the threshold, which happens with a probability of
about LOSS_LIMIT x 1e-3 (0.3% at the reset LOSS_LIMIT of 3). The former reset value of 5.0 let noise through in 59%
of SF 7 windows and 98% of SF 9 windows, so a faded burst seldom closed and kept its row from new bursts.

On noise alone the N bin powers of a window are independent and exponential with a common mean, because the dechirp
only rotates white noise and the FFT keeps it white. The mean in thr is estimated from the same N bins, peak
included. With S the sum of the bins, bin k is above threshold when ``P_k > (ALPHA / N) * S``. The ratio P_k / S
has a Beta(1, N - 1) distribution whatever the noise level, and j given bins are all above threshold with a
probability of ``(1 - j * ALPHA / N)^(N - 1)``. Inclusion and exclusion over the bins then give the exact rate,
which is the distribution of Fisher's g statistic::

    Pfa(ALPHA, N) = sum over j = 1 .. floor(N / ALPHA) of (-1)^(j + 1) * C(N, j) * (1 - j * ALPHA / N)^(N - 1)

The first term, ``N * (1 - ALPHA / N)^(N - 1)``, is within 0.1% of the sum near 1e-3. With a known mean the rate
would be ``1 - (1 - exp(-ALPHA))^N``, 15% higher at SF 9 and 84% higher at SF 7. Counting the peak in the mean
therefore makes the test stricter. ALPHA moves in steps of 1/16, and we take the smallest code that meets the target.
The two truncations lower thr by less than one part in the mean. For noise at the normalizer's output the mean is
above 50,000 in every window of the Monte-Carlo below, so they move the rate by far less than one step of ALPHA.

.. list-table::
   :header-rows: 1

   * - SF
     - Smallest code for 1e-3
     - Pfa at 0xD1
     - Pfa at 0x50
     - SNR per symbol for 90% detection at 0xD1
     - The same at 0x50
   * - 7
     - 0xB6 (11.375), 9.4e-4
     - 1.5e-4
     - 0.59
     - 13.4 dB (-7.7 dB per chip)
     - 9.8 dB
   * - 8
     - 0xC4 (12.25), 9.5e-4
     - 4.1e-4
     - 0.84
     - 13.2 dB (-10.9 dB per chip)
     - 9.7 dB
   * - 9
     - 0xD1 (13.0625), 9.4e-4
     - 9.4e-4
     - 0.98
     - 13.1 dB (-14.0 dB per chip)
     - 9.7 dB

SF 9 needs the largest value. A higher threshold only lowers the rate at SF 7 and 8, so one reset value serves all
three and ALPHA stays one register. At SF 7 the price is 0.55 dB against its own code of 0xB6, and a host that
wants it back can write 0xB6.

The model checks the rate by Monte-Carlo (``test_false_alarm_rate_of_reset_alpha`` in ``tests/model``). Complex
Gaussian noise of 100 per component at the 12-bit input goes through the model's halfband decimator and normalizer,
so the 8-bit levels and the normalizer's shift steps inside a window are those of the front end. Up-job windows
then go through the bit-exact dechirp and FFT, and the test counts the windows whose largest bin is above thr at
ALPHA 0x50, 0x90, 0xB6 and 0xD1. Every count must lie within four standard deviations (plus 2) of the exact rate.
The counts at 0xD1 below are those that ``python3 tests/model/run.py`` prints at the change that set the reset
value (see RTL freeze). The seeds of the test are fixed, and a rerun repeats the counts.

.. list-table::
   :header-rows: 1

   * - SF
     - Windows
     - Above thr
     - Expected from Pfa
   * - 7
     - 30,000
     - 7
     - 4.4
   * - 8
     - 30,000
     - 24
     - 12.2
   * - 9
     - 60,000
     - 41
     - 56.5

At SF 9 the 60,000 windows resolve a rate of 1e-3 to about 13%. The SF 8 count lies 3.4 standard deviations above
its expectation. The test does not explain it, though it is still below 1e-3. At 0x90, where each SF sees several
hundred false alarms, the counts agree with Pfa within 1%.

Detection cost. A tone on a whole bin, with SNR per symbol gamma (its bin's signal power over one bin's noise
power, which is N times the SNR per chip), passes when its bin X exceeds ``ALPHA * (X + Y) / N``, with X Rician and
the other bins' sum Y of Gamma(N - 1) distribution. The table above gives the gamma for 90% detection, computed by
``test_detection_cost_of_reset_alpha``. The new value costs about 3.4 dB against 5.0, and a tone halfway between
two bins needs up to 3.9 dB more at either value.

A strong signal raises the mean as well. A bin therefore passes only when it holds more than ALPHA / N of the
energy of the window, which is 10% at SF 7 and 2.6% at SF 9. A search window that straddles two chirps of a strong
burst passes at SF 7 only when one chirp fills about a third of it (a fifth at 5.0). ALPHA thus also decides which
windows of a preamble take part in its run.

Preamble search
---------------

A burst starts with at least RUN_MIN up-chirps, then two down-chirps, then data symbols. For an up window starting
at w, a burst with symbol boundary T and frequency offset nu (bins) peaks at ``k_u = (delta + nu) mod N``, with
``delta = (w - T) mod N``, and a down window dechirped with the down reference peaks at ``k_d = (nu - delta) mod N``.
Windows come every half symbol, so the two phases see peaks N/2 apart. A run therefore compares windows of one phase
only, one symbol apart.

Each slot (channel, phase p, hypothesis h) is a burst-state row in one of three states: IDLE, RUN (count, bin) or
CANDIDATE (bin, wait, the up power pu of the latest window). Two bins match when their circular distance modulo N is
at most 1.

Up job of window j:

- IDLE: if the largest bin is above threshold, RUN with count 1 and that bin.
- RUN: the first of the three bins (largest first) that is above threshold and matches the run's bin continues it:
  count + 1 and the bin becomes that bin. At a count of RUN_MIN or more the slot becomes CANDIDATE with wait 0 and
  pu = its P. If nothing matches, the slot restarts as in IDLE.
- CANDIDATE: a match sets the bin, pu = its P and wait 0. No match sets pu = 0 and wait + 1, and after the fourth
  window without a match the slot goes IDLE.

Down job of the same window, slot in CANDIDATE: when the largest bin k_d is above threshold and its P exceeds pu, the
preamble is found. With k_u the slot's bin::

    t     = (k_u + k_d) mod N
    nu2   = t > N/2 ? t - N : t                      (twice the offset, in bins)
    c     = (t odd and P(k_d + 1) > P(k_d - 1)) ? -1 : +1
    delta = ((2*k_u - nu2 + c) >>> 1) mod N          (>>> rounds towards minus infinity)
    up    = delta >= 9N/16 or (pu != 0 and delta >= N/4)
    T_d   = up ? w - delta + N : w - delta           (start of the down-chirps)
    start = T_d + 2N                                 (first data symbol)
    f_b   = nu2 << (23 - SF),  r_b = h * RATE_STEP

and the slot goes IDLE. up says that the window starts delta samples into the last up-chirp, so that the
down-chirps begin N - delta after w; otherwise it starts delta samples into the first down-chirp. pu is what the
same window's up job left in the slot, so it is not 0 exactly when that job continued the run.

Which window finds the preamble. A window that starts delta into the last up-chirp holds N - delta samples of it and
delta of the first down-chirp. Away from delta = N/2 its two peaks differ by several dB, and it finds the preamble
exactly when delta is above N/2. Otherwise the next window of the phase, which starts delta into the first
down-chirp and has no up-chirp, finds it. Near N/2 the two powers are nearly equal, and noise, peaks that fall
between bins and a burst's own rate decide which is the larger. The window that holds both chirps can then find the
preamble with delta just below N/2, or miss it with delta just above, and delta alone would place the burst a symbol
early in the first case and a symbol late in the second. The up job's match tells the two windows apart: a window
that holds nearly half an up-chirp gives an up peak about as strong as its down peak, so where its down peak passes
the threshold its up peak nearly always does too, and a window in the down-chirps continues the run only by chance.
Delta decides where the match says less. Below N/4 the window that holds both chirps has at most a ninth of its up
power in its down peak and does not find the preamble. From 9N/16 on its up part may fall below the threshold at a
weak signal, while its down peak exceeds the up peak by 2.2 dB or more, so it finds the preamble with or without a
match. What the rule leaves is listed under Known limitations, Timing near half a symbol.

Rounding of delta. A peak falls on the bin nearest to its true position, so the up peak lies at
``x_u = k_u - e_u`` and the down peak at ``x_d = k_d - e_d``, with rounding errors e_u and e_d of at most half a
bin. The true positions give ``x_u + x_d = 2 nu`` and ``x_u - x_d = 2 delta``. The tracker dechirps the first data
symbol at the found start with the frequency nu2 / 2, and since data symbols are up-chirps, their peaks lie
``r = (nu - nu2/2) + (delta_true - delta)`` bins from the symbol value. Putting the formula in gives ``r = -e_u``
when t is even and ``r = -e_u - c/2`` when t is odd. A symbol is read correctly when ``|r|`` is below half a bin. For
even t that holds unless the up peak lies exactly halfway between two bins, and for odd t it holds exactly when
c = -1 for an up peak that was rounded up (e_u > 0) and c = +1 for one rounded down. Release 1.0 used c = +1
always, so every burst with odd t and an up peak rounded up was placed one sample early and decoded one bin off.

The two peaks of a window with a whole-sample delta have the same fraction, that of nu, so they round the same
way and t is even, except near half a bin, where each may round either way. t is then odd exactly when they rounded
apart, ``e_u - e_d = +1`` or ``-1``, and the down peak's side tells which case it is. A down peak rounded down lies below its true
position, so its right neighbour P(k_d + 1) is the larger, and the up peak was the one rounded up. The neighbours
are those of the largest bin that the detector gives the tracker, from the down job's own window. The search
registers the comparison in the MATCH step of the down job, two steps before PAIR_DELTA, because the detector's
result registers lie up to 700 um from the search, and unregistered, the comparison and the delta adder took
7.6 ns in the first routing of the ECO (runs/2026-12-22-eco-half-bin.rst). We first tried
the up peak's side instead, kept in the search slot, and the model rejected it. The up job of the window that finds
the preamble sets the slot's bin from a window that holds less than half an up-chirp, whose peak and neighbours are
distorted, and in the bench's ``preamble_phases`` and ``sf9_sweep`` runs that variant placed bursts one sample late
that release 1.0 placed right.

A burst whose timing is not a whole number of samples is another matter. The two peaks then need not share a
fraction, t can be odd with both peaks rounded the same way, and the down peak's side no longer tells the case.
More often the up bin itself is off, because the up job of the window that finds the preamble takes it from that
window's short up-chirp tail, and a whole-sample start leaves the phase step at each data symbol's wrap that the
refinement's text describes. The model's sweep of 1,440 bursts (``make sweep_half_bin``, the full form of
test_half_bin_sweep in tests/model) draws the whole-sample timing over the whole symbol and the timing and offset
fractions evenly, and opens every burst from the pairing alone, with release 1.0's rounding and with the
down-neighbour rule. It gives the share of bursts with any data symbol wrong (run on the model of cd8c9f6, whose
search is release 1.11's for both roundings):

.. list-table::
   :header-rows: 1

   * - SF
     - Release 1.0
     - Release 1.1
     - Fixed by 1.1
     - Broken by 1.1
   * - 7
     - 29.0%
     - 23.1%
     - 34
     - 6
   * - 8
     - 33.3%
     - 28.3%
     - 27
     - 3
   * - 9
     - 31.2%
     - 27.5%
     - 28
     - 10

Release 1.1 fixes the bursts with odd t whose up peak was rounded up. The 19 bursts that it breaks are listed in
test_half_bin_sweep and were not examined one by one. With the draw that kept delta N/8 from N/2 in both window
phases, which the sweep used up to release 1.10, it broke 5, all with odd t and both peaks rounded down, and almost
all of the remaining loss lay at timing fractions from 0.25 to 0.75 of a sample, the same for both releases and for
release 1.2. The pairing's start and frequency are therefore only the
coarse values, and from release 1.3 on the tracker refines both before the first data symbol (Burst tracker,
Refinement at burst open). The table above compares the pairings with the refinement off, as release 1.2 opened.

For the example of N = 128, delta = 20 and an offset of 3.5 bins, the true peaks lie at 23.5 and 111.5, and the
four ways the two peaks can round give:

.. list-table::
   :header-rows: 1

   * - k_u
     - k_d
     - t
     - down peak's larger neighbour
     - delta, release 1.0
     - delta
     - r
   * - 23
     - 111
     - 6
     - 112
     - 20
     - 20
     - +0.5
   * - 24
     - 112
     - 8
     - 111
     - 20
     - 20
     - -0.5
   * - 23
     - 112
     - 7
     - 111
     - 20
     - 20
     - 0
   * - 24
     - 111
     - 7
     - 112
     - 21 (r = -1)
     - 20
     - 0

The two rows with even t leave the first data symbol on a bin edge in both releases, which is the half-bin case
that remains (Known limitations, Half-bin offsets). The same holds at SF 8 and 9, since nothing in the derivation
depends on N. A wrap of k_d changes nothing either: the neighbours are taken modulo N (Peak detector), so the
comparison at k_d = 0 is between P(1) and P(N - 1), and t, nu2 and delta are reduced modulo N as before.

What the comparison leaves. The two neighbours hold only a few percent of the peak's power when the peak is near
the middle of its bin, so noise can decide the comparison, and a wrong one with odd t decodes the burst one bin
off, as release 1.0 did. For an ideal peak in white noise at the SNR of 90% detection (13.1 dB a symbol at SF 9),
the comparison is wrong for 39% of peaks rounded by 0.2 bin and 11% at 0.4 bin, and the share of odd-t bursts
decoded one bin off falls from 30% in release 1.0 to 11%, while 5.6% of them that release 1.0 decoded well now come
out one bin off. At 20 dB the share falls to 2.9%. These figures come from an independent estimate with an ideal
spectrum, not from the model. Averaging the comparison over several windows would make it steadier, and release
1.1 does not do that.

Near delta = N/2 the rounding can move delta across N/2 (c only lowers delta, so this happens when
2*k_u - nu2 = N - 1 with c = -1). That moves T_d by a sample only, because the chirp comes from the up job's match
there. Up to release 1.10 delta alone picked the chirp, and such a rounding placed the burst a whole symbol early.

Open. The search asks the scheduler to open a burst on channel c. The request is a duplicate when a valid row of the
channel has ``(start - next_start) mod N`` within 2 samples of 0 (circularly) and an ``nu2`` within 4 of the new
one. A duplicate is discarded and counted in MERGED. This catches the second phase, the other hypotheses and the
other down window of one preamble. Otherwise the lowest free row of the channel is written (f_b, r_b, counts and q
0) and made valid with next start = start. With no free row the request is counted in NO_ROW.

The opening rate is that of the first request, h x RATE_STEP of the hypothesis whose down job asked first. A
hypothesis a few rate steps off a burst's own rate still finds its preamble: at SF 9 a step moves a tone by 1/64
bin a symbol (Rate resolution), so even eight steps smear a window's peak by only 1/8 bin. All three hypotheses
then find the preamble in the same window, and since the window's down jobs run h = 0 first (Scheduler), the
burst opens at rate 0, the centre of the span from -RATE_STEP to +RATE_STEP. Only a burst that the centre
hypothesis misses opens at -RATE_STEP or +RATE_STEP. The opening rate is therefore a start and not a
measurement. The first data symbol after the refinement measures how far the burst's own rate lies from it, and the
loop follows from there (Burst tracker).

Burst tracker
-------------

eps is the tone's offset from the largest bin k in 1/64 bin. It comes from the real parts of the neighbours'
products with bin k, from which the peak detector forms num and den with the peak (Peak detector)::

    Cm  = Re(X(k-1) X(k)*),  Cp = Re(X(k+1) X(k)*)     (32-bit signed)
    num = Cm - Cp                         (signed)
    den = (2*P0 - Cm - Cp) >> 1           (eps = 0 when den <= 0)
    e   = position of den's leading one
    idx = the 6 bits below it
    R[idx] = floor(2^20 / (64 + idx))
    eps = clamp((num * R[idx]) >>> (9 + e), -32, 31)     (in 1/64 bin)

For a tone d bins above bin k in the transform's rectangular window, Cm / P0 = d / (1 + d) and Cp / P0 =
-d / (1 - d), so num / (2 den) = d, and eps is 64 d floored, within the reciprocal table's 1.6%. The estimate is
linear through zero. Parabolic interpolation on the three powers, which releases 1.0 to 1.8 used, moves by only
about d^3 near zero (0.007 bin at d = 0.19), so the loop saw an error only from about 0.3 bin on. The products also
keep the reading of a mid-wrap symbol, one whose chirp wraps within N/8 of the window's middle. At a fractional start the replay's linear interpolation dips the gain and
bends the phase near the band edges, which lie at the symbol's wrap, and when the wrap falls near the middle of the
window the dip adds the same amount to both neighbours of the peak with the sign opposite to bin k. That turned the
power difference Pp - Pm against the error at start fractions of 3/8 to 5/8, but it cancels in Cm - Cp.

The symbol value is k. When P0 is not above threshold the symbol is weak, eps counts as 0 and the miss count goes
up. Otherwise the miss count is cleared. The loop holds the rate in 1/32 steps: r_b is its whole part and q, the
row word's five fraction bits, the rest, so rate = 32 r_b + q. The update is 24-bit in f_b and r_b and wraps::

    ferr  = 0                         for a weak or missed symbol
    ferr  = (2*eps + 1) << (17 - SF)  otherwise
    rate' = rate + (A * ferr >> SF)           (in 1/32 steps)
    r_b'  = rate' >>> 5,  q' = rate' mod 32
    f_b'  = f_b + (ferr >>> F) + (rate' << (SF - 5))

.. list-table::
   :header-rows: 1

   * - Symbol
     - A (rate)
     - F (frequency)
     - Gains on rate and frequency
   * - First data symbol after a completed refinement that is not mid-wrap at a fractional start
     - 12
     - 1
     - 3/8 a symbol, 1/2
   * - Any other, SF 7 and 8
     - 1
     - 3
     - 1/32, 1/8
   * - Any other, SF 9
     - 4
     - 3
     - 1/8, 1/8

f_b counts 2^(24-SF) to the bin, so ferr is the error in f_b's units. eps is floored, so 2 eps + 1 is its centre.
Every shift is exact: the rate change is 96 c, 24 c and 6 c at SF 7, 8 and 9 on the first symbol and 8 c, 2 c and 2 c
after it, in 1/32 steps, with c = 2 eps + 1.

The first symbol's gains take the burst's own rate. A burst opens at the rate of the hypothesis that asked first,
which is 0 for any burst that the centre hypothesis finds (Preamble search, Open), and refinement step 1 measures
its frequency on the middle of the last up-chirp, 2 7/8 symbols before the middle of the first data symbol. A burst
whose own rate lies d steps off its opening rate has walked its tone by 2 7/8 d N^2 / 2^24 bin by then (Rate
resolution), and that is the first symbol's error, so 3/8 of it a symbol is its rate within 8%. At SF 9 and RATE_STEP
8 a burst at the rate of an outer hypothesis has moved 0.36 bin, still inside its bin, and each further symbol at
the old rate adds 1/8 bin. The ordinary gains alone decode the reported bursts, but they lose such walks at SF 7
and 8, where their rate gain is 1/32 (run record of release 1.9). The scheduler marks a row for these gains when its
down refinement is accepted, and the mark goes with the row's next data job (track_acquire) and is cleared when that
job is done, unless the tracker keeps it.

The tracker keeps the mark for a mid-wrap symbol at a fractional start: a symbol whose value's three top bits are 011
or 100, so that its chirp wraps within N/8 of the window's middle, in a job whose start fraction is not 0. Such a
symbol takes the ordinary gains, and the mark goes with the row's next data job. At a fractional start the replay's
interpolation bends the phase near the band edges, which lie at the wrap, and the start's rounding to eighths of a
sample leaves a phase step of up to 1/16 of a cycle there, so such a symbol can be read up to about a quarter of a bin
off. The ordinary gains ride that out, but the first symbol's gains took it for a rate: a clean SF 7 burst 0.69 of a
sample off the grid whose first data symbol was N/2 read eps -18, went to r_b -105 (about 0.1 bin a symbol) and
decoded one high from its eighth data symbol on (``test_first_symbol_mid_wrap`` in tests/model, and the bench's
``preamble_phases`` case). A mark that waits k symbols meets a walk of 2 7/8 + k symbols, less what the ordinary
gains have taken of it, so the first-symbol gains then set the rate up to 3k/8 of the burst's own rate high, and the
ordinary gains take that back within the loop's reach, though not always beyond it (Known limitations, Long bursts). A burst whose data all wrap near the middle keeps the ordinary gains throughout. The
tracker returns the kept mark with its write-back (done_acquire) and the scheduler then leaves the row's mark set.

A burst whose refinement ended early keeps the search's frequency, up to half a bin off without any rate, and its
first symbol takes the ordinary gains: the first symbol's gains would read that offset as a rate. The ordinary
gains then hold the rate that the first symbol found and follow any error left. The rate gain is 1/8 at SF 9, where a
rate step moves a tone furthest, and 1/32 at SF 7 and 8. Held in 1/32 steps, the rate keeps each reading's share. A
tracked job's oscillator dechirps at r_b, the whole part. ``tests/model/long_sweep.py`` (``make sweep_long``) runs
long bursts with the present opening and loop and with those of releases 1.7 and 1.8.

A missed symbol (its window was dropped) takes eps = 0, counts as weak, and gives value 0 with the missed flag.
The symbol count goes up by one for each symbol. The tracker closes the burst when the miss count reaches
LOSS_LIMIT (reason 0) or when MAX_SYMBOLS is not 0 and the symbol count reaches it (reason 3), after that symbol's
record.

Cycle table, counted from cycle 0 (peak result ready):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - num, den, weak flag
   * - 2
     - leading one of den, idx
   * - 3
     - reciprocal table
   * - 4, 5
     - multiply (two pipeline stages)
   * - 6
     - shift and clamp, eps
   * - 7
     - ferr, rate change and frequency step (first-symbol gains when marked)
   * - 8
     - f_b', counts, close decision
   * - 9
     - row word and record formed
   * - 10
     - burst-state write request (the tracker has priority on the port after the sweep)
   * - 11
     - row written, pending cleared
   * - 12
     - spare

A symbol record is admitted to the output FIFO in cycle 11 and enters it in cycle 12.

The back_to_back run of the testbench decodes back-to-back symbols of one burst exactly, and an assertion in the
tracker checks that each write-back lands within 12 cycles.

Refinement at burst open
~~~~~~~~~~~~~~~~~~~~~~~~

The pairing of the search places a burst only to the nearest sample and its offset to half a bin (Preamble
search). That is not enough. A burst whose start lies a fraction a of a sample off the sample grid leaves every
data symbol with a phase step of a cycles at the sample where the chirp wraps: the chirp's frequency jumps by the
sample rate there, which is invisible at whole-sample times and a phase of a cycles at the others. A symbol of
value s wraps at sample N - s, so its two parts add with that step and its power spreads to the neighbouring bins.
Release 1.2 met such bursts with up to half a sample of step and up to half a bin of frequency error, and lost a
third of the bursts of the sweep below. The tracker therefore measures the burst once more when it opens and
starts the data symbols at a fraction of a sample.

The search's own windows cannot give that measurement, because each of them holds a wrap (or the change from up to
down) somewhere inside. With a step of only 0.1 cycle at the middle of a window, a three-bin estimate of its peak
is off by up to 0.2 bin, and by a whole bin at 0.5 cycle. The tracker takes two windows of its own instead,
placed on the found boundary so that no wrap falls inside. Let T be the found start of the down-chirps (next
start - 2N) and nu2/2 the found offset in f_b.

- Step 1, up: the window starts at T - 5N/8, 3N/8 into the last up-chirp, and keeps its first N/2 samples. They
  cover chirp frequencies from -1/8 to +3/8 of the sample rate.
- Step 2, down: the window starts at T, on the first down-chirp, and keeps samples N/8 to 7N/8, frequencies from
  +3/8 to -3/8.

Both keep away from the band edges on purpose. Near +-1/2 of the sample rate the halfband passes the chirp at half
amplitude, and the normalizer then lowers its shift and doubles the gain for a few samples at a time. In a study
of the sweep's bursts through the model's front end, with a floating-point transform (not committed), these steps
bent the peak of a whole down-chirp window by up to half a bin. Within the kept samples the halfband's gain is at
least 0.86 for a burst at the channel's centre and 0.80 at the example's offset of 3.3 bins below (an offset moves
the kept frequencies, see Known limitations), and in the same study the masked windows kept both estimates within
about 0.1 bin.

A kept part of fraction L of the window is a rectangle, so a tone that lies d bins above its largest bin k (d from
0 to 1/2) gives the larger neighbour a power ratio of::

    rho_L(d) = ( sin(pi L (1 - d)) * d / (sin(pi L d) * (1 - d)) )^2        rho_L(0) = ( sin(pi L) / (pi L) )^2

which rises from 0.405 to 1 for L = 1/2 and from 0.090 to 1 for L = 3/4. The fine position comes from a table of
its inverse, with the tracker's reciprocal table for the division::

    side  = +1 when P(k+1) > P(k-1), else -1;  Ps = the larger neighbour
    e     = position of P0's leading one,  idx = the 6 bits below it
    ratio = min(255, (Ps * R[idx]) >> (e + 6))          (about 256 * Ps / P0, up to 1/64 high)
    d     = D_L[ratio]                                  (1/64 bin, 0 to 32)
    x     = 64k + side * d, taken as a signed (SF + 6)-bit number (position modulo N in 1/64 bin)

The reciprocal takes P0 to seven significant bits, so the ratio can come out up to 1.6% above 256 Ps / P0, which
moves d by about 1/64 bin at most. ``D_L[i]`` is round(64 d) for the d at which ``rho_L(d) = (i + 0.5) / 256`` (0 where that is below rho_L(0)), one
table of 256 entries for each step, D_1/2 and D_3/4. Weighting the kept samples with the halfband's gain would move
no entry by more than about one step, so the tables leave it out. The model computes them (``model/arith.py``), and
``scripts/gen_refine_rom.py`` writes them into the RTL.

Step 1 dechirps with the found frequency, so its peak lies at 3N/8 plus the up-chirp's residual, which is the
frequency error less the timing error. Step 2 dechirps the down-chirp with the frequency that step 1 leaves, so its
peak lies at twice the timing error, because timing moves an up-chirp's peak one way and a down-chirp's the
other. In 1/64 bin, with all adds 24-bit and wrapping::

    step 1:   u  = x - 24N  (signed, SF + 6 bits);   f_b' = f_b + (u << (18 - SF))
    step 2:   t  = (x + 8) >>> 4                     (the timing error in eighths of a sample)
              f_b' = f_b + (t << (21 - SF));  next start' = next start + (t >>> 3);  fraction = t & 7

Step 2 moves the start by t/8 of a sample and adds the same t/8 bin to the frequency, so the data symbols'
up-chirp peaks stay where step 1 put them while the phase step at the wrap drops to the rounding of t. The tracker
returns the row's next refinement step, and after step 2 also t, with its write-back, and the scheduler moves the
row's start and fraction in the cycle in which it clears pending, so the row's next pick already sees them. An
open sets the step to 1 and the fraction to 0. A weak peak
(not above threshold), a missed window or an estimate out of its range (``|u| > 128``, two bins, or ``|t| > 15``)
ends the refinement. The burst then goes on from what it has: from the pairing alone when step 1 fails, with the
frequency of step 1 and a whole-sample start when step 2 fails. Neither job emits a record or moves a count. Both
run through the cycle table above: P0 in place of den in cycle 1, Ps in place of num in cycle 2, the ratio from the
same product with e + 6 in place of 9 + e and the table in cycle 6, the position and u in cycle 7, the range tests,
t and the frequency step in cycle 8, and the add into f_b while the row word is formed in cycle 9. The write-back
stays at cycle 10, so the 12-cycle bound holds for them too.

What is needed. With a timing residual a (samples) and a frequency residual r (bins) left after the refinement, a
noise-free data symbol keeps its power on its own bin by the following worst ratio against its larger neighbour,
taken over every symbol value and both signs of a and r. The samples pass the halfband and the replay's linear
interpolation at fraction f, so the table holds the interpolator's own error too (N = 128; fractions 5 to 7 mirror
3 to 1; ``test_refinement_margin`` in tests/model computes it):

.. list-table::
   :header-rows: 1

   * - f
     - a = 0, r = 0
     - a = 0.05, r = 0.06
     - a = 0.098, r = 0.061
     - a = 0.1, r = 0.2
   * - 0
     - 133
     - 23
     - 13
     - 3.9
   * - 1
     - 24
     - 8.4
     - 5.8
     - 2.2
   * - 2
     - 10
     - 4.8
     - 3.6
     - 1.6
   * - 3
     - 7.1
     - 3.9
     - 3.1
     - 1.6
   * - 4
     - 7.5
     - 4.3
     - 3.5
     - 2.0

A symbol is lost below 1, and noise needs some margin above it. The interpolator alone brings the ratio from 133
down to 7 at the middle fractions, because its gain and phase are uneven across the chirp's sweep. In the model's
sweep the refinement leaves at most 0.098 sample and 0.061 bin (0.037 to 0.039 and 0.011 to 0.016 rms by SF, of
which the start's rounding to eighths is up to 1/16 of a sample), where every fraction keeps a ratio of at least 3.0
(4.8 dB). At 0.1 sample
and 0.2 bin the middle fractions keep only 1.6, so the frequency is the tighter of the two. Release 1.2 left up to
half a sample and half a bin.

Example. SF 7, a burst whose up-chirps start at 300.5 with an offset of 3.3 bins (four up-chirps, no noise). The
search finds it in window 768 with start 1069 and nu2 = 6, so T = 813 and f_b = 393,216 (3 bins of 131,072).
The true down-chirps start at 812.5.

.. list-table::
   :header-rows: 1

   * - Step
     - Window
     - Peak k, P(k-1), P0, P(k+1)
     - ratio, d
     - Result
   * - 1
     - 733
     - 49; 7,644,085, 13,267,189, 3,327,410
     - 147, 12 (side -1)
     - x = 3,124, u = 52 (0.8125 bin), f_b = 499,712
   * - 2
     - 813
     - 127; 2,628,980, 29,814,889, 2,235,748
     - 22, 0 (side -1)
     - x = -64, t = -4, f_b = 434,176 (3.3125 bins), start 1068 and 4/8

The data symbols start at 1068.5, as sent, and decode as [64, 10, 100]. Release 1.2's opening, at 1069 and 3 bins,
decodes them as [64, 11, 101].

In the model's sweep (``make sweep``, jobs 0 to 59 of every SF, with and without noise, the whole-sample timing
drawn over the whole symbol, run on the model of cd8c9f6) the refinement decodes every data symbol of all 1,440
bursts, where release 1.2's opening decodes 1,061, and it loses none that release 1.2 decodes:

.. list-table::
   :header-rows: 1

   * - SF
     - Bursts
     - Release 1.2
     - Refinement
   * - 7
     - 480
     - 369 (76.9%)
     - 480 (100%)
   * - 8
     - 480
     - 344 (71.7%)
     - 480 (100%)
   * - 9
     - 480
     - 348 (72.5%)
     - 480 (100%)

With the draw that kept delta N/8 from N/2 in both window phases, which the sweep used up to release 1.10, release
1.2's opening decoded 977 and release 1.3's refinement all 1,440.

Burst-state memory
------------------

One single-port 256 x 64 macro. Port priority: sweep, tracker write-back, open write, scheduler row read, search
slot read and write.

.. list-table::
   :header-rows: 1

   * - Rows
     - Bits
     - Content
   * - tracked, 0 .. 4 x CHANNELS - 1
     - [63:40] f_b, [39:16] r_b, [15:8] symbol count, [7:5] miss count, [4:0] rate fraction q (Burst tracker)
     - one burst
   * - search slot, 4 x CHANNELS + (c x 2 + p) x 3 + (h + 1)
     - [63:62] state (0 IDLE, 1 RUN, 2 CANDIDATE), [61:58] count or wait, [57:49] bin, [48:17] pu, rest 0
     - one run

A search slot's state in the macro is trusted only while its valid flop is set. The flops clear at enable, SF
change and the sample reset event, so the slot then reads as IDLE.

Memories
--------

All seven are PDK macros behind wrappers that tie A_DLY (and B_DLY) to 1, the BIST inputs off and the bit masks to
all ones. Each read is captured in a register at the macro pins, and a read requested at one edge is available
after the second.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - g_ring[0..3].u_ring
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1,024 samples per channel, four a word
   * - u_bank_0, u_bank_1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - FFT banks, port A reads, port B writes
   * - u_burst_state
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - tracked rows and search slots

The 2P macro has no collision handling. In place, each address is read once and written once per stage, and the
stage bubble separates the stages. No cycle therefore reads and writes one address, which an assertion in the
engine checks.

Engine load
-----------

Per channel and SF 9 symbol the engine runs 4 tracked and 12 search transforms, 64 at CHANNELS = 4. At the budget of
2,900 cycles each that is 185,600 of 294,912 cycles, 63%. With the measured 2,647 cycles it is 57%, at SF 7
(585 cycles, 73,728 a symbol) 51%, and CHANNELS = 5 would give 72% at SF 9.

Each opening adds two refinement transforms (5,800 cycles at SF 9 at the budget). They fall between the burst's
finding and its first data window, 1.5 to 2.5 symbols in which the burst has no other tracked job, so on average
they keep to one tracked transform a symbol. A burst found at or after the start of its down-chirps has both
windows ready at once and runs them back to back, so openings bunch. If all 16 rows opened within one SF 9 symbol,
that symbol would carry 80 transforms, 79% of it at the budget and 72% at the measured 2,647 cycles.

Rules settled while building the units
--------------------------------------

These follow from the text above but were open in it, so we state them here.

- The scheduler judges windows (ready, intact, dropped, missed) only when it picks a job, that is with
  ``engine_run`` set and both the engine and the tracker idle. JOB_DROPS counts once per dropped window, also for a
  search window that becomes overrun partway through its six jobs. Clearing ``search_run`` freezes the walk of a
  channel, and on resume the stale windows are dropped one per pick.
- A search job whose channel restarts before its job start is not started, one that restarts later has its result
  discarded. An open request for a channel that restarted since its last delivered search result is discarded
  without moving a counter. No burst opens on data from before a gap.
- The duplicate test compares every valid row of the channel, pending and closing ones included. The start distance
  is taken modulo N within 2 samples and nu2 as a plain signed difference of at most 4.
- An open takes effect 20 to 21 cycles after the search result that asks for it. A pick made before then never
  serves the new row, and the first pick after it can. The search result's cycle counts as cycle 0. The row write
  is granted in cycle 18, or in cycle 19 when the tracker's write-back of a missed job picked in cycle 1 holds the
  burst-state port, and the row's ready flag follows two cycles after the grant.
- ``track_closing`` is the row's closing bit as it stood when the result reached the tracker. A close that arrives
  while the tracker works lets that symbol through, and the close record follows it. The close record's count is the
  number of symbol records the burst emitted. A second close keeps the first reason.
- The miss count saturates at 7. The tracker closes on a miss count of at least LOSS_LIMIT after the increment
  (reason 0), or on a symbol count equal to MAX_SYMBOLS after the increment (reason 3). Loss wins when both apply.
  A weak symbol's record carries eps = 0 and value k, a missed one value 0.
- A search candidate with no match for four windows goes to IDLE and starts no new run in that window. With
  RUN_MIN of 0 or 1 a new run is a candidate at once.
- On the burst-state port, open, schedule and search requests are granted at least one cycle after they are made
  and the tracker in the same cycle. Read data arrives two cycles after the grant. The macro pins come from flops.
- The read side of the sample crossing pops from the cycle after the sweep ends. INPUT_DROPS restarts at 0 after
  either reset.
- Records that enter the output FIFO in one cycle go in the order symbol, close, response.
- The scheduler keeps in each row's window flop the first sample of the row's next job, so during the refinement it
  holds next start - 21N/8 or next start - 2N. The duplicate test of an open request rebuilds the data start from it
  modulo N. The base test of the refinement windows is made once, when the row opens, which gives the same result
  as a test at each pick because a restart of the channel closes its rows.
- The search sets the open request's SF when its job starts, so the SF is stable for many cycles before the
  request. The scheduler forms a new row's first window from a copy of it taken a cycle earlier, because the search
  sits over a millimetre away, and an assertion holds the copy equal to the SF whenever a request is taken.
- After a refinement job's write-back the scheduler waits one cycle more before its next pick, because the row's
  window moves at that write-back and its ready flag follows a cycle later. Data jobs pick as before.
- Lane-indexed writes into a wider vector use constant slices (the ring writer does). Yosys turns a variable-offset
  part-select into a select at a negative offset, which Verilator 5.046 misreads, and the mutant and gate
  simulations of sign-off run the Yosys netlist in Verilator.

RTL freeze
----------

The RTL is frozen as it stands at commit 957d42e. From there on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason. Coverage joins continuous integration from the freeze on.

Changes since the freeze are listed below. A change that reworks logic is proven equal to the module it replaces by
Yosys's equivalence checker. A change of a reset value cannot be an equivalence, so its reason says what shows it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Module
     - Reason
   * - b843a43
     - preamble_search
     - Sign-off's rtl check (release run at bc83a11) found 57 registers whose next states differ from the RTL,
       because synthesis recoded the update select one-hot and merged a bit of the bin mask with the size
       register. The select is now four registered flags and the mask is decoded from the size.
   * - 4ee829b
     - burst_tracker
     - The bench took about 80 s against its budget of 40 s, half of it in the bit-level prefix adders of the
       tracker. They now work on whole words, and the bench takes 36.8 to 40.2 s of CPU time.
   * - 9625c35
     - config_output
     - ALPHA reset 0x50 (5.0) let noise alone pass in 59% of SF 7 windows and 98% of SF 9 windows, so a burst that
       faded into noise rarely closed by LOSS_LIMIT and held its row. The reset value is now 0xD1 (13.0625), set
       for 1e-3 per window in section "Threshold at reset". Nothing else changes. The bench's ``reset_core``
       reads 0xD1 back after a clk_core reset and closes a faded burst by LOSS_LIMIT over seven weak noise windows
       (it fails at 0x50), and the model's tests measure the rate.
   * - 5d0e8c2
     - scheduler
     - The bench's time (36.8 to 40.2 s of CPU time against 40 s). The row state is updated through one-hot row
       masks on whole words, the start, count and nu2 fields and the search walk are unpacked arrays, and the
       window-ready test has no case on SF. Proven equal (2,388 of 2,388 points).
   * - 5d0e8c2
     - burst_tracker
     - The bench's time. The leading-one searches smear an OR down the word and take each result bit from constant
       masks, and the Booth rows and their carry-save levels are unpacked arrays. Proven equal (3,340 of 3,340
       points).
   * - 5d0e8c2
     - dechirp
     - The bench's time. Rows and partial sums are kept in 32-bit words, of which only bits 17:0 reach the result.
       Proven equal (140 of 140 points). With the two changes above, the eleven runs execute 9.8% fewer
       instructions (callgrind, 123.85 to 111.75 G).
   * - 7623291
     - scheduler, burst_tracker
     - The four-state reset simulation in Icarus could not read 5d0e8c2 (an assignment pattern on an unpacked
       array, a packed-array parameter, a whole unpacked-array assignment). The resets loop over rows and
       channels, the masks are flat words, and product_rows is copied a row at a time. Proven equal to 5d0e8c2
       (2,676 and 3,177 points).

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is the routed database of the release run at 8323ea4. Release 1.1 was a functional ECO on that
database, with its RTL, model and test change as a patch in ``eco/`` that the Makefile applied to a copy of the
tree. Both are built from commit 289876d (``make signoff THREADS=8`` there builds release 1.0 and then the ECO).
Release 1.2 starts from release 1.1's function, with ``eco/half_bin_rounding.patch`` applied in the tree, and is a
new layout of it with the clock and register power changes below. The hand-off's interface stays that of release
1.1.

.. list-table::
   :header-rows: 1

   * - Release
     - Patch
     - Modules
     - Reason
   * - 1.1
     - ``eco/half_bin_rounding.patch``
     - preamble_search, glacier_demod
     - A burst was placed one sample early and every data symbol came out one bin off whenever t was odd and
       the up peak had been rounded up (Preamble search, Rounding of delta). With t odd, the pairing now rounds
       delta down when the down peak's right neighbour is the larger. The bench's ``half_bin`` run fails on
       release 1.0 and passes on 1.1.
   * - 1.2
     - none (in the tree)
     - halfband_decimator, burst_tracker, peak_detector, and the clock tree stage
     - Power. In the release 1.1 run of 289876d, sign-off's power/instances.tsv gave 34.44 mW to the 10,232 scan
       flops, 34.1 mW of it to the 6,845 registers clocked in every cycle, and 14.20 mW to the 852 clk_core leaf
       buffers (buf_8) of ungated clusters. The decimator's delay lines, the tracker's datapath and the peak
       detector's slots and threshold stages now load under an enable, which synthesis turns into a clock gate
       (Power, Register clock gating). The leaves are rebuilt with fewer, fuller clusters and buf_4 drivers
       (Clock trees). No port sees a change. The clk_core feed is cut into the fewest equal steps of at most
       1,000 um, since one repeater more had put the insertion delay over its limit (Clock trees).
   * - 1.3
     - none (in the tree)
     - scheduler, replay, burst_tracker, refine_rom (new), peak_detector, glacier_demod, constraints and flow
     - Function. Releases 1.0 to 1.2 lost a third of the bursts whose start lies off the sample grid (Known
       limitations, Timing at a fraction of a sample): in the model's sweep of 1,440 bursts release 1.2 decodes
       977. Each opening burst now gets two refinement jobs on its last up-chirp and first down-chirp, aligned to
       the found start with the band edges masked, and its data windows start at a fraction of a sample that the
       replay interpolates (Burst tracker, Refinement at burst open). The sweep then decodes all 1,440, and none
       that release 1.2 decodes is lost. Record format, registers and read responses stay as they are, and
       JOB_DROPS also counts a refinement window that starts before its channel's base. A data window with a
       start fraction waits for one sample more, and the start moves by up to two samples, so a burst's
       records can come up to one ring word (four samples) earlier or later than in release 1.2.
       Layout. The peak detector's stream pipeline loads under its tags (Power, Register clock gating), which
       pays for the new logic's clock power. The constraints set a 0.6 ns transition limit, hold repair at the
       ports uses the smallest delay cell that a miss needs, and setup must hold by +0.10 ns in func and capture
       (ECO stage), because release 1.2 held by 11 ps on a path with a 1.17 ns edge and a 0.63 ns hold cell.
   * - Five-channel derivative
     - none (in the tree)
     - glacier_demod, config_output, and the flow
     - A beam with five uplink channels. The define GLACIER_DEMOD_5CH names the top ``glacier_demod_5ch`` with
       CHANNELS = 5, which returns its own identifier, 0x474435. The flow gives it ring 4 in column D's south row
       with that ring's read register fenced at its macro, an outline sized from its own netlist, pins placed by
       the pin placer, and the removal of rebuffer chains after setup repair at placement and after the clock
       tree (Five-channel derivative). Without the define the top module, the identifier and the four-channel
       settings read as in release 1.3. The south pin span now starts past the last macro of the south row, which
       at four channels is bank 1 as before.
   * - 1.6
     - none (in the tree)
     - burst_tracker, sample_crossing, both configurations
     - Tracking. The loop update has a dead zone, a centred error and gains of 1/8 and 1/32 (Burst tracker),
       because a long clean burst at a fractional start drifted out of its bins. Records of a burst from its
       second data symbol on can differ from release 1.5's in eps and, where release 1.5 slipped, in value.
       Crossing. The sample FIFO's write pointer is held as its Gray code and steps one clk_smp edge after its
       entry is written (Sample crossing and resets), because a clk_smp reset that fell at an accepting edge
       could leave the pointer's bits disagreeing. Samples reach the rings one clk_smp cycle later.
   * - 1.7
     - none (in the tree)
     - burst_tracker, scheduler, both configurations
     - Tracking. The loop holds the rate in 1/32 steps, with the fraction in the row word's bits 4:0, and leaves
       out the eps of mid-wrap symbols at a fractional start (Burst tracker), because a long SF 9 burst that opened
       a rate step or more off walked out of its bins. Records of a burst whose eps leaves the dead zone can
       differ from release 1.6's in eps after that symbol and, where release 1.6 slipped, in value.
   * - 1.8
     - none (in the tree)
     - scheduler, burst_tracker, both configurations
     - Opening and tracking. Each search window's jobs run at h = 0, -1, +1 (Scheduler), so a burst that the
       centre hypothesis finds opens at rate 0 instead of -RATE_STEP (Preamble search, Open), and the loop's rate
       gain at SF 9 is 1/8 (Burst tracker), because long SF 8 and 9 bursts that opened off their own rate lost
       track. A burst's r_b and, from its first data symbol on, its eps and values can differ from release
       1.7's; MERGED counts the same duplicates.
   * - 1.9
     - none (in the tree)
     - peak_detector, burst_tracker, scheduler, glacier_demod, both configurations
     - Tracking. eps comes from the neighbours' products with the peak bin instead of parabolic interpolation on
       the powers, the loop acts on every eps (no dead zone, no mid-wrap rule), and the first data symbol after
       a completed refinement takes gains of 1/2 and 3/8 (Burst tracker), because long SF 8 and 9 bursts whose
       own rate lay between the hypotheses, or whose data all wrapped near the middle of the window, lost track.
       The peak detector gains one product-sum tree and the bin words of its first slots, and the scheduler one
       flag per row. Every data symbol's eps differs from release 1.8's, and so can the values of a burst that
       release 1.8 lost.
   * - 1.10
     - none (in the tree)
     - the clock tree stage, four channels
     - Layout. The four-channel block's taps are buf_8 and its group buffers buf_4 (Clock trees), because with
       release 1.9's peak detector its clock network took more than the 18 mW goal (Power, Targets). The
       function, the RTL and the derivative are release 1.9's; the four-channel block's clock tree, scan chain
       order, timing figures and views are new.
   * - 1.11
     - none (in the tree)
     - preamble_search, burst_tracker, scheduler, glacier_demod, both configurations
     - Opening. Between delta = N/4 and 9N/16 the pairing takes the chirp of the found window from that window's
       own up match instead of from delta (Preamble search), because near N/2 noise, peaks between bins or a
       rate placed a burst a symbol early or late. A mid-wrap first data symbol at a fractional start takes the
       ordinary gains and leaves the first-symbol gains to the row's next data symbol (Burst tracker), because
       its reading could be a quarter of a bin off and set a rate that lost the burst some symbols later. The
       search gains one flag, the tracker and scheduler two signals. Bursts placed a symbol off before now open
       at their start, and after a mid-wrap first symbol at a fractional start the eps of the later symbols, and
       the values of a burst that release 1.10 lost, differ from release 1.10's.

The floorplan that sized the core at the starting utilization of 53% gives this outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,719.52 x 929.88 um, 3.459 mm2
   * - Core
     - 3,699.36 x 907.20 um, 3.356 mm2
   * - Standard cells at the floorplan, scan flops included
     - 61,528 cells, 1,118,755 um2
   * - Macros (seven SRAMs)
     - 658,436 um2
   * - Utilization of the core
     - 52.95%

These figures are from the floorplan stage of the release 1.0 run at 8323ea4 (flow/floorplan.tcl, report
build/floorplan/reports/core_size.rpt). The outline was sized on the floorplan of the release run at bc83a11
(61,291 cells, 1,123,614 um2, 53.1%) and has been frozen since.

Floorplan and power grid
------------------------

The block is a 4:1 strip with the channelizer to the north, the packet processor to the south, and the clocks and
the test controller at the west end. The seven SRAMs sit in two rows along the north and south core edges, in four
columns from the west, with their pins facing the central band between the rows, which holds all the logic. The
north row is placed R0 and the south row MX, so both rows have their pins on the band side.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - North row
     - South row
   * - A
     - 10.08 to 794.56
     - ring 0
     - ring 1
   * - B
     - 824.64 to 1,609.12
     - ring 2
     - ring 3
   * - C
     - 1,639.20 to 2,342.03
     - FFT bank 0
     - FFT bank 1
   * - D
     - 2,371.68 to 3,156.16
     - burst state
     - none

The order follows the data. Samples come in at the north edge above the channel between columns A and B, which keeps
the front end, the sample crossing and the ring writer within about 800 um of all four rings. The replay unit reads
the rings and fills the FFT banks, which puts the rings in the two western columns and the banks in the third. The
butterfly reads both banks and writes both in each cycle, the heaviest memory traffic in the block. The banks
therefore face each other across the band, and the butterfly works between their pin rows, which are 633 um apart.
The peak detector, the preamble search and the burst tracker follow to the east. They share the burst-state macro
with the scheduler, and the macro therefore takes the north slot of column D. The south slot of column D stays free
for the configuration and output unit, whose pins start one channel east of bank 1. At four channels we set no
fences and leave the order of the units to the placer. The five-channel derivative has one fence, which holds ring
4's read register in five rows along that macro's pin edge (Five-channel derivative, Floorplan).

The longest memory path is a ring read from column A into the replay unit, which can cross about 1.6 mm. Each SRAM
output is captured in a register at the macro pins, and the channel select of the replay unit is the only logic
between that register and the next. The wire thus gets nearly a whole clk_core cycle.

Outline
~~~~~~~

The core holds the cells, scan flops included, and the macros at the specification's starting utilization of 53%,
and the die is four times as wide as it is high. At the freeze the floorplan counted 1,123,614 um2 of cells and
658,436 um2 of macros (release run at bc83a11), so the core needed 3,362,358 um2. The core margins are 10.08 um (21 sites)
at the ends and 11.34 um (three rows) at the edges. For a 4:1 die the core width is then 4h + 70.56 um for a core
height h, and 4h^2 + 70.56h = 3,362,358 gives h = 908.06 um. We round that to 240 rows of 3.78 um, 907.2 um, which
makes the core 3,699.36 um wide (7,707 sites) and the die 3,719.52 x 929.88 um, exactly 4:1. That outline is now
frozen in the flow settings for four channels, and a later netlist change no longer moves it. The netlist of
60c5dcd fills it to 53.04% at the floorplan (release run at 60c5dcd), and the floorplan check allows one point
either side of 53%.

The macros fit in both directions. Four columns take 784.48 + 784.48 + 702.83 + 784.48 = 3,056.27 um of macros and
three 30 um channels, 3,146.27 um of the 3,699.36 um core, which leaves 553 um of band at full height east of
column D. Across the strip the rings take 118.78 um and the banks 136.97 um at each edge, so the band is 669.64 um
high under columns A and B and 633.26 um under column C. With a core narrower than 3,146 um the floorplan moves the
burst-state macro into the band of column A, and with five channels the fifth ring takes column D.

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

Neighbouring columns are 30 um apart (29.65 to 30.08 um after the macros are put on the site grid). Each macro has
a keep-out of 15 um sideways, half a channel, and 5 um across its pin edge, and no row is made inside a keep-out.
The channels therefore hold wires only. The A-B channel carries the 28 sample wires from the north pins down to the
band. Across 30 um it has 62 vertical tracks on each of Metal2 and Metal4, and after the global router's capacity
adjustments (Metal2 0.65, Metal4 0.15) about 74 remain, more than twice the 28 needed.

Rows are also cut where a segment would be narrower than 77.8 um, a TopMetal1 pitch plus one strap. A segment of
that width always lies under a strap of each net, so its rails reach both supplies.

Pins
~~~~

The sample pins are on the north edge, over the A-B channel. Both packet-processor streams are on the south edge,
east of bank 1 and its channel, where the configuration and output unit sits. Clocks, resets and the test ports
are on the west edge between the tallest macros of the two rows, next to the clock controllers. Pins on the north
and south edges use Metal4 and those on the west edge Metal3, the layers that run across each edge. The spans of
positions are given in the integration notes (Pins).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Runs
     - Width (um)
     - Pitch of one net (um)
     - Position
   * - Metal1 rails
     - along the rows
     - 0.44
     - 7.56, two rows
     - every row edge, VDD and VSS alternating
   * - Metal5 core straps
     - west to east
     - 1.2
     - 60.48, 16 rows
     - VSS along the middle of row 4 and VDD along row 12 of every 16
   * - Metal5 SRAM straps
     - west to east
     - 2.0
     - 20.0
     - across each SRAM's Metal4 VDD!, VDDARRAY! and VSS! pins, with a 2 um halo
   * - TopMetal1 straps, the supply pins
     - south to north
     - 2.2
     - 75.6
     - first VSS strap 13.6 um east of the core edge, VDD 37.8 um east of each VSS strap

Every crossing of a rail with a TopMetal1 strap of its net gets a via stack from Metal1 to TopMetal1, and the
Metal5 straps of both grids join the TopMetal1 straps where they cross. The Metal5 core straps tie the TopMetal1
straps together along the strip. They are no wider than 1.2 um, because wider straps come too close to the via stacks
of the rails and pdngen then fails to connect the rails (PDN-0179). TopMetal2 belongs to the chip, and its straps
are expected to cross ours.

IR drop
~~~~~~~

The specification's 3% a rail covers the chip and the block together. Our sign-off feeds each rail over the whole
length of its TopMetal1 straps, and the figure for the block is the drop from TopMetal1 down to the cells. The
workload takes 87.6 mW at the typical corner (release run at 60c5dcd), 73 mA on each rail at 1.2 V, or 0.0218 uA per
um2 of core on average. We follow that current down from a strap.

- Stacks. A rail feeds the two rows beside it, 7.56 um of core, and meets a strap of its net every 75.6 um. Each
  stack then passes 7.56 x 75.6 x 0.0218 = 12.4 uA. pdngen gives it five cuts on each of Via1 to Via4 (20 ohm a
  cut) and two on TopVia1 (4 ohm), 4 x 4 + 2 = 18 ohm, and it drops 0.22 mV.
- Rails. Between two stacks a rail draws 0.164 uA a um and has 0.307 ohm a um (Metal1 at 0.135 ohm a square,
  0.44 um wide). Fed from both ends it drops i r L^2 / 8 = 0.036 mV at L = 75.6 um.

That is about 0.26 mV, 0.02% of 1.2 V, at the average current density. Sign-off reads 0.10% (release run at
60c5dcd), about five times as much. The estimate takes the average density everywhere and a stack at both ends of
each rail span, and we have not located the point that sign-off reports. Either way the block uses a thirtieth of
the 3%, and the chip keeps the other 2.90% for its own grid down to our TopMetal1 straps (integration notes,
Supplies). The sign-off figure is an estimate as far as the SRAMs go, because sign-off sees each SRAM through its
abstract.

Clock trees
-----------

Both fast domains get a designed trunk from their controller at the west end. clk_core runs a feed of buf_16
repeaters in the fewest equal steps of at most 1,000 um (two) along the middle of the central band to the
middle of the strip, then a balanced binary tree to eight branch ends. clk_smp gets a feed beside its mux, one
buffer at the middle of its registers and two branches. The sixteen clk_smp flops of the drop-count synchronizers in the output unit sit about 1.7 mm east of
the rest of their domain and get a separate feed. Below each branch end the registers are split in two
along the longer side, again and again, into at most eight taps of about 140 registers, and each tap buffer sits at
the centre of its registers. The trunk nets above the taps are routed on Metal4 and Metal5 with double width and
spacing.

Below each tap we build the tree ourselves, in three fixed levels. The registers of a tap are split by location
into the fewest clusters of at most eight, by cuts across the longer side in proportion to the clusters on each
side, so that the clusters come out nearly full. Each ungated cluster is driven by one buf_4 at its middle. A
cluster of gated registers gets a copy of their clock gate, on the same enable, with a buf_8 behind it, and each
SRAM clock pin gets a buf_8 of its own. The tap
then drives these cluster drivers through group buffers, at most eight a group, split the same way and
placed at the middle of their clusters. At four channels the taps are buf_8 and the group buffers buf_4; the
derivative's taps are buf_16 and its group buffers buf_8 (below). An ungated register therefore sits two cells below its tap (group
buffer, leaf driver) and a gated one three (group buffer, gate copy, leaf driver). A tap with at most eight cluster
drivers needs no group buffers. The tree builder did this part before release 1.0, with the gate copies as sinks,
and gave a tap two to five levels above its registers. After the tap balancing the deepest tap set the insertion
of the whole domain.

The leaf driver's size follows its load. Eight register clock pins take 23.5 fF (2.94 fF each at the typical
corner), and a cluster's wire about 0.145 fF a um of its length. Half the clusters span less than 80 um (half
perimeter), about 14 fF of wire, and 99% less than 280 um. A buf_4 (3.7 fF of input) keeps every register's clock
slew under 90 ps at the typical corner against sign-off's 150 ps, where a buf_2 made the latest clk_core register
0.2 ns later. A cluster that spans more than 200 um, along an SRAM's data pins say, carries up to 60 fF of wire and
keeps a buf_8. An SRAM clock pin in such a cluster read 154 ps, hence its own driver. Behind a gate copy a buf_4
made the gated registers the latest of clk_core, 33 ps later than with a buf_8, and those leaves switch only while
their gate is open, so they keep the buf_8. Up to release 1.1 every leaf driver and group buffer was a buf_8 (8.6 fF of input). A buf_8 leaf took
16.7 uW in the routed release 1.1 run, most of it the cell's own internal power, and the group buffers paid for the
larger inputs on their nets as well. Fuller clusters need about a fifth fewer drivers than halving did, which
left clusters of four to eight registers.

Taps and group buffers switch in every cycle, whatever the gates do, so their size is paid for at the clock
network's power goal. A buf_8 has half a buf_16's internal energy and input, and a buf_4 half a buf_8's. On the
clock tree stage of 6f9906b's placement (four channels, typical corner, placement parasitics, every clock pin at
the clock's activity), buf_8 taps and buf_4 group buffers took the tree from 23.32 to 21.85 mW, and moved the
latest clk_core register from 2.65 to 2.76 ns in that reading (no derate); buf_8 taps alone moved it by 0.01 ns.
At four channels the sign-off reading of clk_core's insertion was 2.484 ns in release 1.9, which leaves room for
that step under the 2.7 ns limit, so the four-channel block takes both. The derivative's insertion was 2.588 ns in
release 1.4, too close to the limit, and it keeps buf_16 taps and buf_8 group buffers; it has no clock power
goal.

A tap that arrives early gets one buf_8 in front of it for every 0.12 ns, judged at the slow corner after the tree.
An SRAM clock pin gets the same against the earliest register of its tap, so that no macro is clocked early
(design review, finding 10). With our leaves the SRAM pins arrive with the ungated registers, and none needs one.

The trunk is a fixed cost. At the slow corner the port buffer and the controller take about 0.49 ns, the feed
0.56 ns, the branches 0.56 ns and the tap 0.18 ns. About 1.8 ns of the 2.7 ns insertion limit is thus spent before
the leaves. These figures are global-route estimates on the placed database of the af8f34b release run. Below the tap,
the leaves and a gate copy add about 0.35 to 0.55 ns. On one placement (commit e2bcd4f, global-route parasitics,
``make check_clock_tree`` read on them) the two leaf structures compare as follows.

.. list-table::
   :header-rows: 1

   * - Slow corner, func
     - Tree builder below the taps
     - Own leaves
   * - clk_core arrival
     - 2.107 to 2.564 ns, skew 0.457 ns
     - 2.036 to 2.368 ns, skew 0.332 ns
   * - clk_smp arrival
     - 1.511 to 2.017 ns, skew 0.506 ns
     - 1.571 to 1.818 ns, skew 0.247 ns

Routed, in the release run at f463c55, clk_core reads 2.292 to 2.678 ns with a skew of 0.386 ns and clk_smp 1.445
to 1.793 ns with 0.348 ns (slow corner, func). The global-route estimate came out 0.31 ns low there, against 0.13 ns
in the release run at 60c5dcd, mostly in the trunk: routed, the feed takes 0.74 ns and the branches 0.63 ns. The
insertion limit holds by 22 ps. In the release run at 8323ea4 clk_core reads 2.243 to 2.632 ns
(skew 0.389 ns) and clk_smp 1.451 to 1.796 ns (0.345 ns), and the limit holds by 68 ps.

Release 1.2 keeps the trunk and the taps. In its second release run, at fc2a8fe, clk_core read 2.270 to 2.730 ns
(skew 0.460 ns) and missed the insertion limit by 30 ps on 65 pins. The leaves were not the cause: on the same
function the new leaves put the latest register at 2.703 ns and the old ones at 2.747 ns (clock tree stage,
placement parasitics). The feed was. It got a repeater for every 900 um or part of it, and with release 1.2's
placement the controller's mux sits at x = 42.7 um instead of 62.9 um, so the feed ran 1,817 um and got three
repeaters instead of two. The feed is now cut into the fewest equal steps of at most 1,000 um. With the controller
anywhere along the west edge it runs 1,800 to 1,860 um, so it keeps two steps of about 910 um. Routed on Metal4 and
Metal5 at double width, a step of 606 um took 22 ps of wire at the slow corner and ended with a slew of 63 ps; one
of 909 um takes 37 to 44 ps and ends at 94 to 111 ps, which costs less than a third buf_16 (about 0.13 ns). A single
step of 1,817 um has four times the wire RC of one of 909 um, and was not tried. On the fc2a8fe run's routed database, with
the feed cut to two steps and routed again (scripts/feed_probe.tcl), the latest register moved from 2.730 to
2.603 ns. The placement estimate cannot judge this, because the platform's estimate gives a clock wire
2.49 ohm/um: on it two steps look 75 ps slower than three.

In the release run at 7d1ab54, whose placement is byte-identical to that of fc2a8fe, clk_core reads 2.232 to
2.587 ns (skew 0.355 ns) and clk_smp 1.442 to 1.771 ns (0.329 ns) at the slow corner in func, and the insertion
limit holds by 113 ps.

Power
-----

Sign-off measures power on the bench's workload run (SF 9 on every channel), simulated on the final netlist
with extracted parasitics, in func mode at the typical corner. In the release 1.1 run of 289876d it read
76.69 mW: 34.99 mW in registers, 29.59 mW in the clock network, 7.50 mW in the SRAMs and 4.61 mW in logic.
Summed by cell from that run's power/instances.tsv:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power
   * - Scan flops (sdfrbpq_1)
     - 10,232
     - 34.44 mW, of which 34.1 mW in the 6,845 ungated ones
   * - clk_core leaf buffers of ungated clusters (buf_8)
     - 852
     - 14.20 mW
   * - clk_core group buffers (buf_8)
     - 280
     - 6.45 mW
   * - clk_core tap buffers (buf_16)
     - 51
     - 2.07 mW
   * - clk_smp taps, group and leaf buffers
     - 290
     - 2.59 mW
   * - Clock gates and their copies (slgcp_1)
     - 791
     - 1.87 mW
   * - clk_core leaf buffers behind a gate copy (buf_8)
     - 568
     - 0.90 mW
   * - Trunks, branches and feeds (buf_16)
     - 24
     - 1.12 mW

A register behind a closed gate takes under 1 uW, and an ungated one on clk_core about 5 uW, most of it in its
clock pin. A leaf behind a gate copy costs a tenth of an ungated one.

Targets
~~~~~~~

The block must take at most 60 mW at sign-off's workload, and its clock network at most 18 mW (goals of the
sign-off configuration). They follow from the table. Sizing the leaf drivers to their load and filling the
clusters takes the ungated leaves and the group buffers (20.65 mW) to about a third, which saves about 13 mW of
the clock network and leaves about 16.6 mW. Gating the registers that hold their value in most workload cycles
saves at least a fifth of the ungated registers' 34.1 mW, about 6 mW. That gives about 57.7 mW in all. The
targets leave about 2 mW and 1.4 mW for the estimates.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Synthesis gives every enable that at least eight flops share a clock gate (Yosys ``clockgate``, sg13g2_slgcp_1,
with its test enable joined to scan_en by the scan stage). A register is gated when its RTL loads it under an
enable. Yosys finds no enable in a register whose synchronous clear has priority over its load
(``if (clear) ... else if (load) ...``), so such a register is written with the load condition outside
(``if (clear || load)``), which is the same logic.

A workload simulation of the release 1.1 RTL counted, for each register, the share of its clock's cycles in which
it took a new value. The decimator's delay lines (1,440 clk_smp flops) load in 5.1% of the cycles, the tracker's
datapath (1,275 clk_core flops) in 0.1%, the peak detector's slots and threshold stages (about 500) in under 8%,
the replay pipeline (411) in 7.2%, and the scheduler's, ring writer's and output unit's idle registers (about 280)
almost never. Each now loads under an enable that the design already has. Synthesis puts 7,762 of the 10,322
flops behind a clock gate, against 3,815 of 10,324 in release 1.1. The rest load in most cycles (the FFT engine's
pipeline, about two thirds), sit behind an SRAM wrapper or a port, or could not be shown to keep the function
(the peak detector's stream pipeline, about 600 flops).

Release 1.3 gates the peak detector's stream pipeline as well (578 flops: the input registers, the squares, the
halves, the power registers and the two history stages). The engine moves ``stream_low`` and ``stream_high``
only in a cycle with ``stream_valid`` (both load from the same ``done_stream``), and every later stage loads when
the stage before it has just loaded, so a stage skips only loads that would give it the value that it already
holds. Each register therefore holds release 1.2's value in every cycle, except after a clk_core reset that
lands while bins stream: the reset clears the tags at once and the stages keep what they hold, so until the next
stream word has passed through them they may hold other values than release 1.2's. None of those values
reaches a result: every stage is read only under its own tag, except that bin 0 takes ``earlier_power`` as its
left neighbour, which is marked pending and replaced by the last bin's power. No port sees a change. With these
enables on release 1.2's RTL, synthesis puts 8,328 of 10,325 flops behind a clock gate.

``make equiv_stream`` (tests/equiv/run.sh) proves this with Yosys's equivalence checker on the FFT engine and the
peak detector together, wired as in the block, against release 1.2 (7d1ab54): every register and port is paired
by name, equiv_simple proves what four cycles settle, and equiv_induct the rest by induction over 12 cycles, more
than the eight from the engine's stream registers to the last history stage. The engine is in the proof because
the argument rests on its stream registers. The butterfly and the twiddle table are black boxes shared by both
sides, and the squarer is replaced on both sides by a small stand-in function, since the argument needs each stage
only to be a function of the stage before and the SAT steps do not get through two copies of a multiplier in
different cycles (with the squarer in, equiv_simple had not ended after five minutes). The reset is held inactive,
so the reset case above rests on the argument and not on the proof. The proof pairs 4,750 signals and takes about
20 s. ``make equiv_stream_test`` takes the drain out of the low power registers' enable in a copy, and the proof
must fail on it (it leaves 64 of ``power_low``'s signals unproven).

.. list-table::
   :header-rows: 1

   * - Registers
     - Enable
     - Why the ports see no change
   * - Decimator delay lines (halfband_decimator)
     - clear or take
     - The same logic as before, with the load condition outside. Every register holds the same value in every cycle.
   * - Decimator pre-add and multiply (halfband_decimator)
     - ``stepping``, and the first select flag
     - The accumulator takes a product only under its multiply flag, and a clear drops the flags, so no step
       that the enable leaves out is ever read.
   * - Peak detector top-three slots (peak_detector)
     - clear, shift or a candidate that beats the slot
     - The same logic as before, with the load condition outside.
   * - Burst tracker datapath stages (burst_tracker)
     - ``advance``, a symbol in any stage
     - A stage reads only earlier stages and the inputs, and the enable holds from a symbol's first cycle until
       its last stage has loaded, so every symbol sees the values of release 1.1. Between symbols the stages may
       hold other values, and nothing reads them there (the scheduler, the output unit and the burst-state port
       take the tracker's outputs only under their valids).
   * - Scheduler search step and advanced row start (scheduler)
     - a search pick, and the read state
     - ``search_step`` is read only in the select state right after a search pick. ``advanced_row_start`` is read
       only on the grant, which comes at the earliest in the second read cycle, and its inputs change only in
       the select state.
   * - Ring writer high count (ring_writer)
     - a count write while count bits 7:2 are 0
     - Those bits step by at most one and pass through 0 before they carry, so the last load comes after the
       upper part last changed and before the next carry reads it.
   * - Output push stages (config_output)
     - a push in this cycle or the last
     - Without a push the stage would take ``response_data`` again, which has not moved. The stages now reset
       to 0, the reset value of ``response_data``, so they match release 1.1 from the first clock edge.
   * - Replay, dechirp and oscillator pipeline (replay, dechirp, table_oscillator)
     - a pair in the stage (``emit``, then the valid delay line), and the oscillator's ``advance``
     - Each stage takes the same value as before in the cycle that it holds a pair, and the FFT engine reads the
       fill words only under ``fill_valid``. The oscillator's phase keeps its old load condition, written
       outside its clear.
   * - Peak detector threshold stages (peak_detector)
     - ``summing``, a merged bin or a finishing step
     - ``level`` is read only in the seventh cycle after the last merged bin, and depends only on loads in the
       six cycles before, all under the enable.
   * - Peak detector input registers, squares and halves (peak_detector, release 1.3)
     - ``stream_valid``, ``input_valid`` and ``square_valid[0]``
     - Each tag is set in exactly the cycles after its stage's input moved: the engine's stream registers and
       ``stream_valid`` load from the same ``done_stream``. Every register holds the same value as before,
       outside a clk_core reset (see above).
   * - Peak detector power registers (peak_detector, release 1.3)
     - ``square_valid[1]``, on the low side also ``finish[4:1]``
     - The low side's select takes the high list's slots while ``finish[3:1]`` drains it and returns to the
       stream in the cycle of ``finish[4]``, so the low side also loads in those four cycles. The same values as
       before, outside a reset.
   * - Peak detector history, ``previous_power`` and ``earlier_power`` (peak_detector, release 1.3)
     - one and two cycles after a power register loaded: ``merge_valid`` or ``finish[5:2]``, and
       ``previous_valid`` (``merge_valid`` a cycle later) or ``finish[6:3]``
     - Each stage loads in every cycle after the one before it moved. The same values as before, outside a
       reset. ``previous_valid`` is the one register that the change adds.

The bench exercises every new enable both ways (coverage of both arms of each new condition), and sign-off's
equivalence check proves the final netlist against this RTL.

In the release 1.2 run at 7d1ab54 sign-off read 48.96 mW at the workload: 19.02 mW in registers, 17.90 mW in the
clock network, 7.50 mW in the SRAMs and 4.52 mW in logic. The 2,534 registers still clocked in every cycle take
15.84 mW, most of them the FFT engine's pipeline, which loads in two thirds of the cycles, and the peak detector's
stream pipeline. The clock network's saving (11.7 mW) is about what the targets assumed, but its parts differ from
the derivation: the ungated leaves fell from 14.20 mW (clk_core alone) to 5.05 mW (both domains), mostly because the gating took most of their
registers, and the group buffers only from 6.45 to 5.33 mW, while the gate copies and their leaves rose from 2.77
to 4.03 mW. The clock network's goal therefore holds by only 96 uW (72 uW in the fc2a8fe run, whose feed had one
buf_16 more).

Release 1.3's margin comes from the peak detector's stream pipeline, which is now gated (Register clock gating).
Its registers no longer need 74 of the 408 ungated clk_core leaf drivers, which outweighs the 64 gate copies and
their leaves that they need instead. The clock tree stage's estimate (scripts/power_report.tcl on the workload
run simulated on each synthesized netlist) put the clock network at 17.59 mW against 18.35 mW for release 1.2's
clock tree database, and the registers at 16.26 mW against 19.00 mW. In release 1.2 that estimate read 2.5% over
sign-off's figure, so release 1.3 should keep about 0.8 mW under the goal before its new logic. That logic (50 to
100 flops in the replay's interpolator and the tracker's refinement) costs about 0.15 mW of clock network even
if none of it is gated, one leaf driver (12 uW) for every eight ungated flops. These are estimates on the clock
tree database, not sign-off figures.

At four channels the taps are buf_8 and the group buffers buf_4 (Clock trees). The release 1.10 run at f9d6f4b read
43.84 mW at the workload and 16.09 mW in the clock network, of which 1.35 mW in the 74 taps and 4.53 mW in the 275
group buffers (scripts/power_levels.py), with release 1.9's peak detector and its 2,399 registers; release 1.9's
buf_16 taps and buf_8 group buffers took 2.24 and 5.78 mW in the run at 7dcfef9, and its clock network 18.341 mW.
The release 1.11 run at 0db212f read 44.17 mW and 16.34 mW, 1.36 mW in the 74 taps and 4.58 mW in the 279 group
buffers.

ECO stage
---------

The routed database gets scripted ECO rounds before GDS, each a session of its own on the database of the one
before. A round first removes chains of three or more single-load rebuffer cells that earlier setup repair left on
paths under the setup margin, because such a chain added up to 3 ns of plain delay. Setup repair strings these buf_1
runs because its rebuffer move takes its own earlier buffer for a plain load and keeps passes that gain nothing (run
record, Rebuffer chains at placement and after the clock tree). In the five-channel derivative the placement and
clock tree stages also remove every run of three or more right after their own setup repair, the clock tree stage
before its hold repair (setting ``remove_rebuffer_chains``, 0 for the four-channel release so that it builds as
released). The ECO round then moves the first cell on an input port's net to the port where the placer left it more
than 25 um away, since a timing model lumps the port's net into one pin capacitance (the views' check found
cfg_data[2] off by up to 31 ps with its cell 580 um from the port). It then fixes slew and capacitance misses,
buffers SRAM outputs loaded to more than 85% of their limit, sizes the buffers from the scan and trigger ports to
the controllers' synchronizers, repairs setup to a margin of 0.15 ns and hold to a margin of 0.06 ns, and routes the
changed nets again, together with the 26 clock trunk nets (see Functional ECOs). Every other net keeps its wires,
those that start off the routing grid at SRAM and port pins too. The router reads back the wires that it wrote, and
it stops on them (DRT-1010) only once odb has put them in order, which extraction does to every wire of its session.
Extraction therefore runs in a session of its own, and a round whose routing session holds a wire in order stops
before it routes. Nets that the round changes are timed with placement estimates and all other nets keep their
extracted parasitics, so the repair sees close to what sign-off will see.

A round ends with fill, a new extraction, and the slew and capacitance limits and the setup and hold slack of
every corner read on it. A round with no miss gives the stage's database; otherwise the next round starts from
its result, and after three rounds with misses the stage fails. The reading after routing is needed because the
rerouted SRAM pin nets come out with other lengths: in the release run at 7623291 one SRAM output met its limit
before the ECO's routing and was 1.7 fF over after it, and in the first ECO of the release run at c13b64d hold was
repaired to 0.03 ns and one SRAM data pin read -0.001 ns after routing, hence the hold margin of 0.06 ns.

Two stops inside a round's setup repair are met by running the round once more in a fresh session with fewer
moves. RSZ-0074 (a net whose incremental global route reached only some of its pins, the derivative's round 1 at
2dbeb23) reruns with sizing and pin swaps alone. GRT-0703 (no segment of the incremental global route at a pin's
position, right after the repair had swapped the inputs of two gates in the four-channel round 0 at cd8c9f6) reruns
with sizing alone, which resized the same two gates and went on. The stage's summary names each rerun. Neither
stop's cause inside the global router was traced.

Timing modes in the flow
~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own constraints time func and shift together, with the controllers' selects free and clk_scan
logically exclusive with the functional clocks, and every repair of the flow works on them. Sign-off reads func,
shift and capture each with its own constraints, and the shift tree (clk_scan through the controllers' muxes)
loads hold differently. So the clock tree stage, after its repair, and every ECO round read setup and hold in all
three modes at the slow and the fast corner, each mode and corner in a session of its own with only that corner
loaded, as sign-off reads them. With both corners loaded in one session a generated clock takes the slow corner's
latency at the fast corner too. On the placed 1.1 database a session with both corners read func setup at the
fast corner 6 ps lower than the session with that corner alone, and hold the same.

A hold miss in any mode gets a delay cell ahead of its endpoint, unless the flow's own setup reading of that pin
would then drop under 0.1 ns, and the modes are read again, for up to three rounds in the clock tree stage. A
miss that is left stops the stage. An ECO round reads the modes on its input, mends their hold misses after its
own repair, and reads them again after routing, where a miss counts like any other. The last reading of each
stage is in its reports/modes.rpt.

Transition limit
~~~~~~~~~~~~~~~~

No data or clock edge may take more than 0.6 ns at any corner. Every mode's constraints set it with
``set_max_transition``, so that sign-off checks it on the routed block, where only its extraction counts, and the
hand-off constraints carry it. The flow's constraints set it from the clock tree stage on, so that every repair
after the tree works to it. At placement, repair to it on the largest nets, not yet split, had not ended after
15 minutes. The Liberty allows
2.5 ns, the end of the cells' tables, whose input edges are characterized at 0.33, 0.64, 1.26 and 2.51 ns.
Beyond 0.64 ns a delay is read across a step twice as wide, and it grows quickly with the edge: at the slow
corner a nand4_1 takes 0.52 ns to make an edge of 0.6 ns and 0.94 ns to make one of 1.16 ns, and the gate that
it drives about 0.1 ns more again. A configuration input has 6.944 - 3.1 - 0.21 - 0.36 = 3.27 ns for its logic
(period, input delay, setup uncertainty and the scan flop's setup time at the slow corner), so a single edge at
the Liberty's limit can take a third of it, and one at 0.6 ns about a sixth. The limit is under a tenth of the
cycle (0.69 ns) and inside the tables' dense part. In the routed block of release 1.2 (7d1ab54, sign-off's
parasitics at the slow corner) 1,178 output pins were slower, the slowest at 2.49 ns.

Hold at the ports
~~~~~~~~~~~~~~~~~

An input path is short, and its minimum input delay of 0 counts from the registers' mean clock arrival, so at
the fast corner a capture register that sits later in the tree misses hold by some tens of ps. Up to release 1.2
hold repair had a single delay cell, sg13g2_dlygate4sd3_1 (0.27 ns at the fast corner, 0.6 ns at the slow one),
and put it on the port's net ahead of the input buffer, where every endpoint of the port pays for it. On the
clock tree database of release 1.2 the 27 such cells at ports gave 0.25 to 0.38 ns each, where the scan inputs
missed by up to 0.18 ns and the configuration inputs by about 0.05 ns at most. In the ECO stage of the release run at 7d1ab54, one went
ahead of the input buffer of ``cfg_data[29]`` for ``u_config_output.read_address[5]``, whose hold was under the
stage's 0.06 ns margin, and the port's path to ``channel_sf[0]`` then held setup by 11 ps.

So every stage that repairs hold first takes each endpoint that a port path leaves under the margin and puts,
ahead of that endpoint's pin alone, the smallest of sg13g2_buf_1, sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1 and
sg13g2_dlygate4sd3_1 (0.06, 0.10, 0.14 and 0.27 ns at the fast corner) that lifts it to the margin, unless the
flow's setup reading of that pin would drop under 0.1 ns. The general repair follows for everything else. The
two smaller delay cells serve only in this step. On the clock tree database of release 1.2, with its port delay
cells taken out, the step gave the 37 endpoints under 0.05 ns 16 buf_1, 16 dlygate4sd1_1, one dlygate4sd2_1 and
four dlygate4sd3_1, the last for scan inputs that missed by 0.09 to 0.17 ns.

Setup margin
~~~~~~~~~~~~

Sign-off's worst setup slack must be at least +0.10 ns in func and capture at the slow corner. A chip that times
the block through its hand-off models can see 20 ps less (the views' limit), and the flow's last reading on its
own extraction came within 22 ps of sign-off's on the same routed database in the release 1.2 runs (the ECO
stage's reading against sign-off's: 0.054 and 0.041 ns at a1aa76b, 0.108 and 0.107 ns at fc2a8fe, 0.033 and
0.011 ns at 7d1ab54). We keep twice the sum of the two, rounded up, because the spread rests on three runs.
``make check_setup_margin`` reads the worst setup slack from sign-off's timing table of each mode at the slow
corner and fails under the target. Release 1.2 held +0.011 ns and does not meet it.

Functional ECOs
~~~~~~~~~~~~~~~

A functional change after release 1.0 is made on the routed 1.0 database, which ``make signoff`` builds first
and leaves as it is. The change's patch is applied to a copy of the tree, and its RTL is synthesized by
flow/synth.tcl with the frozen settings. flow/eco_cones.py then finds the endpoints whose logic changed. It
simulates the 1.0 netlist and the new one on the same 8,192 random patterns, with every register output, macro
output and port drawn by its name, and compares each register input, macro input, clock gate enable and output
port. A quarter of the patterns is drawn uniform, a quarter each with one bit in eight and seven bits in eight
set, so that carries run through whole words and wide conditions come true, and in the last quarter bit k of every
word is drawn alike, so that comparisons meet equal words. Registers keep their names from the RTL in
both netlists. Clock gates have numbered names, so each new gate takes the name of the old gate that drives most
of its registers. Equal patterns prove nothing, and sign-off's equivalence check proves the edited database
against the new netlist. A changed endpoint that the patterns miss keeps its old logic and fails that check.

The script flow/functional_eco.tcl copies the changed endpoints' fan-in cones into the database as new cells, read
up to registers, macros, clock gates and ports, with buffers looked through. A net inside a cone whose values
equal those of a gate output of the 1.0 netlist is taken from that gate in the database, so only the logic that is
new is added. Only gates within 800 um of a changed register serve, because the peak detector's result registers
lie up to 700 um from the search's and a gate further away would bring a long wire. The endpoints move to the new
cones, and every cell that then drives nothing is removed. A new register becomes a scan flop on the leaf clock net
with the fewest registers among those of its clock gate (or of its module, on an ungated clock), placed at a
register of that leaf and entered in its chain just ahead of it, and the scan listing and scan DEF follow.

The new cells are put at the mean position of the pins that they connect and legalized with every 1.0 cell locked.
Timing repair may size the new cells and add buffers and delay cells, but never touches a 1.0 cell, and changed
nets over the Liberty fanout limit of 8 get buffers for groups of their loads. Only nets whose pins changed lose
their wires, together with the 26 clock trunk nets, whose tapered wires the router reads back without their rule
and would route again with segments missing. The router routes those and whatever it must move around them.
Antennas are repaired, the fill is put back, and the limits and the setup and hold slack are read on a new
extraction. The ECO runs in rounds: round 0 times every net with placement estimates, and a round with a miss after
routing hands its extraction to the next. The ECO's database then gets the final stage, GDS, views and every
project check of its own, ``make check_clock_tree`` and ``make scan_shift`` among them.

For release 1.1 the comparison finds the nine bits of ``pair_value`` that take delta and one new register, the
registered neighbour comparison, with its reset pin tied. Their cones hold 162 new cells and take 83 nets from
gates of the 1.0 netlist and 25 from registers and ports (flow/eco_cones.py on the netlists of the release 1.0 run
and of the patched RTL). The new register is clocked like the search's other ungated registers and enters the
chain of one of them. We bound the ECO by the sign-off configuration's goals: at most 400 cells added (the cones,
with room for buffers from timing repair and antenna diodes), no 1.0 cell moved, and at most 800 nets routed again
(about 170 new nets, the 108 edge nets, which gain loads, the nets of the removed cells' inputs, which lose them,
the 26 clock trunk nets and the neighbours that the router moves). The removed cells are listed in the
configuration's frozen table with the reason. The release 1.1 run added 170 cells (the 162 of the cones, the new
register and 7 buffers for fanout) and removed 95, moved and resized none of the 1.0 cells, and sign-off counted
477 nets routed again, of the 328 whose wires the script destroyed (runs/2026-12-22-eco-half-bin.rst).

Release 1.5 layout
------------------

Release 1.5 is a new layout of release 1.3's function in a smaller die, with spare cells for metal-only ECOs. The
synthesized netlist is release 1.3's, byte for byte, and ``make equiv_release`` proves it. The ports, their order
and their edges are release 1.1's. What changes is the outline, the pin positions along the edges, and the spare
islands placed after global placement. The five-channel derivative keeps the layout of release 1.4.

Outline
~~~~~~~

The die must stay under 3,000,000 um2 (13% under release 1.3's 3,458,688 um2) and remain a 4:1 strip. With the
core margins of 10.08 um at the ends and 11.34 um at the edges, a 4:1 die of height H has an area of 4H^2, so H is
at most 866.03 um and the core at most 843.35 um high. That is 223 rows (842.94 um), which makes the die 865.62 um
high. Four times that is 3,462.48 um, and the core width of 3,442.32 um is half a site off the grid, so we take
7,171 sites (3,442.08 um). The die is then 3,462.24 x 865.62 um, 2,996,984 um2, with an aspect ratio of 3.9997.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.5
   * - Die (um)
     - 3,719.52 x 929.88
     - 3,462.24 x 865.62
   * - Die area (um2)
     - 3,458,688
     - 2,996,984
   * - Core (um), rows
     - 3,699.36 x 907.2, 240
     - 3,442.08 x 842.94, 223
   * - Core area (um2)
     - 3,356,060
     - 2,901,467
   * - Utilization at the floorplan, without spares
     - 53.85%
     - 62.29%
   * - Utilization at the floorplan, with the spares
     - none
     - 63.05%

Release 1.3's floorplan counts 1,148,767 um2 of standard cells (62,183 cells, scan flops included) and 658,436 um2
of macros (the four-channel floorplan of the release 1.4 run at 049b350, which synthesizes release 1.3's netlist
byte for byte). Over the new core that is 62.29%. The spare islands add 22,159 um2 (Spare cells, below), 0.76%
of the core, so the floorplan carries 63.05%.

Release 1.9 adds the peak detector's neighbour products (Peak detector), about 92,000 um2 of cells, in the same
outline. Its netlist puts 1,242,000 um2 of standard cells (67,031 cells) at the floorplan, 65.47% of the core and
66.24% with the spares (floorplan stage and ``make check_floorplan`` of the release 1.9 run at 7dcfef9), so the
floorplan check holds 66% within one point from release 1.9 on (63% before). The cells then fill 56.8% of the free
rows before placement adds its buffers, and the placement stage's setup repair
may fill the core to 75% (70% before).

The cells lose more room than the core does. Without the macros, their keep-outs and the channels, 2,186,615 um2
of rows remain (2,641,208 um2 in release 1.3), and the cells fill 52.5% of them before placement adds its buffers
(43.5% in release 1.3). The global placer pads every cell by a site on each side, about a fifth of the mean cell
width of 4.89 um, which brings the cells to about 63% of the rows, above release 1.3's density target of 0.62. The
target is raised to 0.70 for this outline, which still spreads the cells nearly evenly. Release 1.9's cells, at
56.8% of the rows, come to about 68% with the padding, still under the target.

Macros
~~~~~~

The macros keep their columns, rows and orientations (Floorplan and power grid, above). Because the columns are
packed from the west end, every macro keeps its x position, and the north row moves down with the die.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - North row (y, um)
     - South row (y, um)
   * - A
     - 10.08 to 794.56
     - ring 0 at 735.50
     - ring 1 at 11.34
   * - B
     - 824.64 to 1,609.12
     - ring 2 at 735.50
     - ring 3 at 11.34
   * - C
     - 1,639.20 to 2,342.03
     - FFT bank 0 at 717.31
     - FFT bank 1 at 11.34
   * - D
     - 2,371.68 to 3,156.16
     - burst state at 735.50
     - none

The four columns take 3,146.27 um of the 3,442.08 um core, which leaves 296 um of full-height band east of column
D (553 um in release 1.3), and the south slot of column D stays with the configuration and output unit. Across
the strip the band is 605.38 um high under columns A, B and D (669.64 um in release 1.3) and 569.00 um under
column C, where the banks' pin rows now face each other at that distance (633.26 um). The butterfly's reads and
writes therefore get about 32 um shorter on each side. The ring reads from column A into the replay unit keep
their length along the strip, which the outline does not change, and the clk_core feed and branches keep the
same reach to within the 257 um that the strip loses at its east end.

Pins
~~~~

The ports, their order along each edge and the edges are release 1.1's, and sign-off's frozen table keeps the
ports and the pin order against release 1.1's interface. That interface is committed beside the sign-off
configuration as the frozen table's start, written from release 1.1's power grid stage. The positions come from
flow/floorplan.tcl, which reads it and moves each pin with its own corner of the die:

- North and west edges keep their distance from the north-west corner, so their pins move down by 64.26 um,
  exactly 153 Metal3 tracks, and stay on the track grid.
- South edge pins keep their distance from the south-west corner and do not move.

The shapes and layers are unchanged (Metal4 on the north and south edges, Metal3 on the west edge).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Release 1.1 span (um)
     - Release 1.5 span (um)
   * - North, samples
     - 28
     - x 796.80 to 848.64, over the A-B channel (794.56 to 824.64 um) and the west end of column B
     - unchanged in x
   * - South, both streams
     - 68
     - x 2,373.12 to 2,501.76, east of bank 1
     - unchanged
   * - West, clocks, resets and test
     - 25
     - y 457.38 to 780.78
     - y 393.12 to 716.52, inside the band (130.12 to 735.50 um beside column A)

The west pins still lie between the macros of column A and face the clock controllers. The floorplan writes the
positions of every pin to its report (pins.rpt), and the integration notes list them.

Power grid
~~~~~~~~~~

The grid keeps the layers, widths, pitches and offsets of Floorplan and power grid (above), and pdngen fills the
new core with them. The TopMetal1 straps, the block's supply pins, start 13.6 um east of the core edge with a
pitch of 75.6 um. pdngen makes 46 VSS straps (centred at 23.68 to 3,425.68 um) and 45 VDD straps (61.48 to 3,387.88 um) over
the 3,442 um core, so the last 65 um of each VDD rail at the east end is fed from its west end only. The Metal5
core straps repeat every 16 rows, and 223 rows hold 13 full periods and a part.

The current sits in the rows, and the cells now fill 2,186,615 um2 of rows instead of 2,641,208, so the mean
current density rises by 1.208 to about 0.026 uA per um2 at the typical corner. The estimate of IR drop above then
gives about 0.31 mV, and a rail end fed from one side drops four times as much as one fed from both over the same
span, which still leaves it under 0.15 mV. Sign-off's release 1.3 reading of 0.078% would grow to about 0.094%, a
thirtieth of the 3% limit.

Spare cells
~~~~~~~~~~~

A metal-only ECO can change only wires and vias, so every gate that it needs must already be in the layout.
Release 1.5 places islands of spare gates and flops over the whole standard-cell area, the front end's clk_smp
rows under the A-B channel included, so that every point of the standard-cell area lies within 150 um of an
island. A change then finds its gates near the logic that it modifies, and no new wire of the patch is longer
than about 300 um.

Each island holds the same mix. It follows the gate types of the synthesized netlist of release 1.3 and the
cells that release 1.1's functional ECO added, the only functional change made so far.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each island
     - Share of release 1.3's gates and inverters
     - Share of release 1.1's ECO
   * - sg13g2_nand2_1
     - 3
     - 18.7%
     - 16.5%
   * - sg13g2_nor2_1
     - 2
     - 13.3%
     - 11.4%
   * - sg13g2_inv_1
     - 2
     - 14.2%
     - 12.0%
   * - sg13g2_o21ai_1
     - 2
     - 9.1%
     - 12.7%
   * - sg13g2_a21oi_1
     - 2
     - 8.9%
     - 11.4%
   * - sg13g2_xnor2_1
     - 2
     - 9.5%
     - 10.1%
   * - sg13g2_xor2_1
     - 1
     - 3.5%
     - 8.2%
   * - sg13g2_a22oi_1
     - 1
     - 4.3%
     - 3.8%
   * - sg13g2_nor2b_1
     - 1
     - 5.1%
     - 1.9%
   * - sg13g2_nand3_1
     - 1
     - 3.7%
     - 1.9%
   * - sg13g2_buf_4
     - 1
     - buffers
     - 7 fanout buffers (sg13g2_buf_4)
   * - sg13g2_dlygate4sd3_1
     - 1
     - hold repair only
     - none
   * - sg13g2_sdfrbpq_1
     - 2
     - 10,558 scan flops
     - 1 register
   * - sg13g2_antennanp
     - 2
     - antenna repair only
     - diodes of the ECO's antenna repair

Release 1.3's netlist has 51,351 gates and inverters once the buffers that the floorplan removes are left aside.
Release 1.1's cone step, run again on the two synthesized netlists of its commit, gives 160 of the 163 cells that
the ECO added (139 gates, 19 inverters, a tie cell and the new register). The three others could not be typed
without the routed release 1.0 database, which was not rebuilt. Each function got the mean of its shares in the
two sources, times 17 gates and inverters, rounded, which gives 16 cells. A nand3 was added because a three-input
term otherwise takes two or three cells. A buf_4, the cell that the release 1.1 ECO used for its fanout splits,
serves a net that a change pushes over the fanout limit of 8, a long new wire, or a spare flop's own leaf (Metal-only
ECOs, below). A delay cell, the flow's only hold cell, mends a hold miss that a patch brings, since no placement can
change to add one later. Two scan flops cover a new register, because a metal-only change cannot turn a plain flop
into a scan flop. Two antenna diodes serve a long patch wire, because a metal-only change cannot add a diode either.
Rarer functions (a21o, and2, nand2b, mux2 and others, each under a third of a cell an island) are built from two or
three cells of the mix. The release 1.1 change would use 8 to 10 islands for each of nand2, o21ai, a21oi, nor2, inv
and xnor2, and 13 for its xor2 cells at one an island, so it would take 13 islands, or about 10 with xor2 built as
xnor2 and an inverter where an island runs out.

An island is 21 gates and flops (18 gates, the delay cell and 2 flops), 2 antenna diodes and 7 sg13g2_tielo cells
for its 53 inputs, laid in three rows 39.36 um wide. Every input is tied low, at most 8 inputs a tie cell (the
kit's fanout limit), and every output stays open. A spare flop thus has its clock, data, scan inputs and reset all
low, so it is held in reset with Q at 0 and never clocked, and a spare diode's pin sits at ground. The spares and
tie cells are fixed (FIRM) where they are put, before detailed placement, which then legalizes the globally placed
cells around them. The gates, diodes and tie cells are dont_touch, so that repair and sizing leave them. The flops
are not, because a dont_touch flop stops the tree builder (ODB-0370), and they have no timing path for repair to
act on. The functional ECO's sweep of dead logic leaves every spare, although none drives anything.

The islands are placed after the scan stage, so the flops stay outside the chains. Their 118 clock pins are the
only unclocked register pins, which the flow's constraint check accepts by name and by no other rule, and the
clocking check lists them as unclocked, with that reason, and passes. Sign-off's function and logic checks compare
the layout with the RTL at the block's ports and registers, and a cell that drives nothing is outside every cone
that they compare. The spares' leakage is counted in sign-off's power figure.

The islands sit on a lattice 210 um apart along the strip and 190 um across it, with its middle row on the centre
of the band and its columns centred on the core, so that the first column is at 51.12 um and the last at 3,411.12 um. An
island that does not fit at its lattice point, across a keep-out or off the end of a row, moves up to 80 um along
the strip and six rows across it. Three lattice rows fall in the band and reach its edges: the band is 605 um high, so its edges lie at
most 113 um across the strip from an island's centre, and a point halfway between two islands is 105 um along it,
which leaves it hypot(105 - 18.2, 113 - 5.7) = 138 um from the nearer island's box. Lattice points off the rows are
dropped, and the flow then adds islands where rows remain farther than 150 um from every island, first where they
cover the most such points. With 17 lattice columns the band gets 51 islands, and the two outer lattice rows give 8
more in the east end and in the free south slot of column D, 59 in all, so that no island has to be added. The 59
islands hold 1,239 spare gates and flops, 1.99% of release 1.3's 62,181 logic cells, with 118 diodes and 413 tie
cells, 22,159 um2 in all.
The floorplan check holds the count, the mix of every island, the tie-offs, and the largest distance from a point
of the rows to an island, and it fails on a database with one island removed.

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO on release 1.5 keeps every layer up to and including Metal1 and changes only Via1 to Via4 and
Metal2 to Metal5. Metal1 stays, because it carries the cells' pins and the rails, and a Metal1 edit would cost a
mask that the signal routing does not otherwise need. TopVia1, TopMetal1 and everything above stay too, because
they hold the supply grid and the block's supply pins, which the chip has already joined to its TopMetal2. The
placement does not change, and the fill cells stay where they are.

A patch is mapped onto the spares as follows:

1. The changed RTL is synthesized with the frozen settings, and the changed cones are found as for a functional
   ECO (Functional ECOs, above).
2. Each new gate is mapped onto a spare of its function in the nearest island with one left, or onto two or three
   spares where the mix lacks the function (and2 as nand2 and inverter, mux2 as a22oi and two inverters). A new
   register takes a spare sdfrbpq_1.
3. A used spare's inputs are cut from their tie net (a Via1 or Metal2 edit next to the cell) and routed to the
   patch's nets. A register's clock pin joins the leaf net of the nearest leaf driver of its clock gate, its reset
   the domain's reset net, and its SCE scan_en. It stays out of the chains unless the patch itself restitches one.
4. Only the changed nets lose their wires. The router routes them with every other net held, and the netlist
   goes to sign-off with a frozen table that keeps base_layers, placement and the ports.

A spare flop clocked from a leaf adds a pin load of about 2 fF to a leaf that drives at most eight registers, which
moves that leaf's arrival by a few picoseconds, and the clock tree check is run again. The script comes with the
first metal-only ECO.

Five-channel derivative
-----------------------

The derivative serves a beam with five uplink channels. It is this design at CHANNELS = 5 under the top name
``glacier_demod_5ch``, which the define GLACIER_DEMOD_5CH in its design file selects. It is built from the same RTL,
testbench and flow scripts, with its own sign-off configuration and limits, and ``make NAME_5ch`` runs stage NAME in
build/glacier_demod_5ch. Without the define the top is the four-channel block's module, and the four-channel block
must stay exactly as released (The four-channel block as released, below). The arithmetic, the cycle tables, the
ports and the packet and record formats are the same. What grows is the state kept per channel and per tracked row
and the number of rings, and with them the outline, the floorplan and the clock trunk. Where the sections above
count seven SRAMs, four rings or 16 rows, they describe the four-channel block. The values that the derivative shows
at its ports and registers are given in the interface specification beside the four-channel ones.

.. list-table::
   :header-rows: 1

   * - Item
     - Four-channel block
     - Five-channel derivative
   * - Channels, accepted ``smp_chan`` tags
     - 4, tags 0 to 3
     - 5, tags 0 to 4
   * - Input rate, all channels
     - 2.0 Msample/s, 32 clk_smp cycles a sample
     - 2.5 Msample/s, 25.6 clk_smp cycles a sample
   * - Tracked rows in burst state
     - 16, rows 0 to 15
     - 20, rows 0 to 19
   * - Search slots in burst state
     - 24, rows 16 to 39
     - 30, rows 20 to 49
   * - SRAMs
     - 4 rings, 2 FFT banks, burst state
     - 5 rings, 2 FFT banks, burst state
   * - ID register (0x00)
     - 0x474430
     - 0x474435
   * - Planned cells in the limits, and sign-off's bar on synthesized cells
     - 64,000, at most 96,000
     - 66,000, at most 99,000

The decimator still needs about 8 clk_smp cycles an output. With the tags in turn, every channel's input count turns
even within the same five consecutive inputs, so at the nominal rate outputs can follow each other at one input's
spacing, 25 or 26 clk_smp cycles. That is still three times the 8 cycles, so the multiply-accumulate stays shared.

The four-channel block as released
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every difference between the two configurations is selected in the RTL by CHANNELS = 5 and the define
GLACIER_DEMOD_5CH, and in the flow by the configuration's settings. In the RTL these are the widths and counts that
CHANNELS sizes, the top's module name and the identifier. In the flow they are ring 4's slot, the outline sized from
the netlist, the pins placed by the pin placer, the fence of ring 4's read register (Floorplan below) and the
removal of rebuffer chains after setup repair at placement and after the clock tree (``remove_rebuffer_chains``, 1
for the derivative and 0 for the four-channel release).

``make equiv_release`` (tests/equiv/netlist.sh) shows that the four-channel block has not moved. It synthesizes
release 1.3's commit (b0ec83d) with that commit's own flow and proves this checkout's four-channel netlist equal to
it with Yosys's equivalence checker, with the SRAMs and the latch clock gates cut out alike on both sides and the
registers paired by name. At the RTL and flow of 6d6c5c9 the two netlists were identical text, and all 62,424
equivalence cells were proven in 701 s (commit 5ea29f4). ``make equiv_release_test`` turns one NAND2 of the netlist
into a NOR2 and must see the proof fail. The identifier was made to depend on CHANNELS after that run (f364fbf).
At CHANNELS = 4 it keeps its value: at b72d6a5 the netlists are again identical text and all 62,613 equivalence
cells are proven.

Units sized per channel
~~~~~~~~~~~~~~~~~~~~~~~

Only the state of a channel or of a row is replicated. The shared datapath (the decimator's multiply-accumulate, the
sample crossing, the replay unit, the oscillator, the FFT engine, the peak detector, the tracker and the output FIFO)
is built once and keeps its widths, because every channel tag, row number and burst-state address already has room for
five channels. Tags are 3 bits, rows 5 bits (the record's row field, bits 29:25) and burst-state addresses 8 bits. The
register bits that scale are these:

.. list-table::
   :header-rows: 1

   * - Unit
     - Per channel or per row
     - Bits at 4 channels
     - Bits at 5 channels
   * - Halfband decimator (clk_smp)
     - two delay lines of 15 x 12 bits and the input parity, 361 a channel
     - 1,444
     - 1,805
   * - Normalizer (clk_smp)
     - the level L, 17 a channel
     - 68
     - 85
   * - Ring writer
     - count (24), level (24), the count's upper part plus one (16), word (64), word address (8), word ready and
       write strobe (2), 138 a channel
     - 552
     - 690
   * - Ring wrappers
     - the read data register at the macro pins, 64 a ring
     - 256
     - 320
   * - Scheduler, channel state
     - search window (24), next window (24), base (13), window phase and job (4), fresh flags (2), ready and
       overrun flags (2), open block (1), 70 a channel
     - 280
     - 350
   * - Scheduler, row state
     - window (24), nu2 (10), symbol count (8), refinement step, SF and close reason (6), start fraction (3), valid,
       pending, closing and close-pending (4), early flags (2), ready and overrun flags (2), first-symbol flag (1),
       60 a row
     - 960
     - 1,200
   * - Preamble search
     - slot valid flags, 6 a channel
     - 24
     - 30
   * - Replay unit
     - ring read strobe, 1 a channel
     - 4
     - 5
   * - Configuration
     - CHAN c enable and SF code (3) and change strobe (1), 4 a channel
     - 16
     - 20
   * - All units
     - 901 a channel
     - 3,604
     - 4,505

The RTL of 6d6c5c9, elaborated with Yosys at both values of CHANNELS and its flops counted, grows by exactly these
amounts less the first-symbol flag, which release 1.9 adds, from 10,666 to 11,563 register bits (the release 1.9 RTL
was not counted again). The first synthesis (``make synth_5ch`` at 6d6c5c9) grows by 924 flops,
from 10,640 to 11,564. The other 27 lie in how synthesis maps the two netlists, which we have not traced. The logic
that scales with them is the replay unit's ring select (five words of 64 bits), the scheduler's window tests (one
24-bit difference a row and a channel) and its round-robin picks over 20 rows and five channels.

That synthesis gives 66,079 cells without the synthesis buffers (138,174 with the 72,095 buffers that the floorplan
drops), 213 clock gates and 8 macros, with 1,067,635.6 um2 of cells without buffers. The four-channel block has 62,183
cells, 190 clock gates and 995,432.7 um2. The limits give the planned cell count, 66,000 for the derivative and
64,000 for the four-channel block, and sign-off's size check allows 1.5 times that in the synthesized netlist, with
buffers and ties aside. The bar is therefore 99,000 cells for the derivative (96,000 for the four-channel block),
which its 66,079 cells meet by a third, so nothing is cut for size.

Burst state, scheduler and tracker at five channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The burst-state memory keeps its word formats (Burst-state memory). Its rows at five channels are:

.. list-table::
   :header-rows: 1

   * - Rows
     - Content
   * - 0 to 19
     - tracked bursts, row 4c + k for slot k of channel c (channel 4 has rows 16 to 19)
   * - 20 to 49
     - search slots, row 20 + (c x 2 + p) x 3 + (h + 1)
   * - 50 to 255
     - unused, cleared by the sweep after a clk_core reset like every row

The scheduler's round robin covers 20 rows and five channels. A pick takes the next eligible row after the last
picked one, wrapping from row 19 to row 0, before any search job, and search jobs go by channel in the same way,
wrapping from channel 4 to channel 0. The turn passes after every search job, not after a channel's whole window.
When all five channels have a window ready, as they do when they were enabled together, the engine runs the first
job of channels 0 to 4, then the second job of each, and so on, with tracked jobs taken first whenever one is ready.
The four-channel block does the same over four channels. Row r belongs to channel r / 4, and an open request of
channel c tests and fills only rows 4c to 4c + 3, so the open logic stays four rows wide. The open logic's channel
number has three bits at five channels, and numbers 5 to 7 would index past the five-entry channel arrays and the
20 rows. No search reports such a number, and an assertion checks that, but the RTL must not leave those reads
undefined: sign-off's rtl check and our synthesis filled them in differently, and 1,232 registers failed rtl in the
first full pass. So with the derivative's define the open logic reads channel 0 for them, and the four-channel
elaboration keeps its released text (run record, Five-channel rtl check). The tracker's cycle table,
the oscillator's one-cycle loops and the transform's cycle count do not depend on CHANNELS, so the 12-cycle tracked
update, the one-cycle accumulators and the 512-point transform of at most 2,647 cycles from job start (against 2,900
required) hold as they stand.

Engine load at five channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We derive the load as for four channels (Engine load). Per SF 9 symbol of 294,912 cycles the engine runs 4 tracked and
12 search transforms a channel, 80 at five channels.

.. list-table::
   :header-rows: 1

   * - Case
     - Transforms a symbol
     - At the 2,900-cycle budget
     - At the measured cycle count
   * - SF 9, four channels
     - 64
     - 63%
     - 57% (2,647 cycles)
   * - SF 9, five channels
     - 80
     - 79%
     - 72% (2,647 cycles)
   * - SF 7, five channels
     - 80
     - no budget set
     - 63% (585 cycles, 73,728 a symbol)
   * - SF 9, five channels, all 20 rows opening in one symbol
     - 100
     - 98%
     - 90%

The load is the engine's busy time from job start to peak result, as BUSY_CYCLES counts it. The cycles between jobs
(the scheduler's pick and row read, and the tracker's write-back after a tracked job) add under 1% and are not
counted. At four channels the bench's workload run measured 57% (bench_engine_load_pct) and 2,644 cycles for a
512-point transform (bench_fft512_cycles), which the derivation matches.

The derivative's design file runs its own cases, each a five-channel form of a four-channel case (Testbench cases,
Five-channel cases). Its workload run, ``+case=workload_5ch +spacing=25``, has SF 9 on all five channels, continuous
search and 20 tracked bursts. It sends the samples 26, 25, 26, 25 and 26 clk_smp cycles apart, 128 cycles a round of
five channels, which is the nominal 25.6 cycles a sample, so its measured symbol lasts 294,912 clk_core cycles as at
four channels. On this run the bench measured 72% (bench_engine_load_pct) and 2,644 cycles for a 512-point transform
(bench_fft512_cycles), in sign-off's bench check on the derivative from commit 417f1e2 on and again in the
derivative's first full pass (``make signoff_5ch`` at 9e7c28e). The model states 73.2% for the same window with its
nominal estimates (``test_engine_load_five_channels`` at 4acd54d). Sign-off's power figure for the derivative comes
from this run.

Each opening burst runs two refinement transforms in place of about one tracked transform (Engine load). When every
row opens within one SF 9 symbol the engine is busy for 98% of it at the budget and 90% at the measured count. It
still keeps up, but windows then wait longer for their turn, and one that waits past its ring's reach is dropped and
counted in JOB_DROPS (a tracked one as a missed symbol), as at four channels.

Floorplan
~~~~~~~~~

The derivative keeps the strip, the two macro rows and the four columns of the four-channel block. The core grows in
both directions, 211.68 um to the east and 52.92 um in height (Outline at five channels). Ring 4 takes the south row
of column D, under the burst-state macro, placed MX like the other south macros with its pins toward the band.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - North row
     - South row
   * - A
     - 10.08 to 794.56
     - ring 0
     - ring 1
   * - B
     - 824.64 to 1,609.12
     - ring 2
     - ring 3
   * - C
     - 1,639.20 to 2,342.03
     - FFT bank 0
     - FFT bank 1
   * - D
     - 2,371.68 to 3,156.16
     - burst state
     - ring 4
   * - east of D
     - 3,156.16 to 3,921.12
     - none
     - none

The fifth ring goes where the data flow leaves room. Columns A and B are full, and the banks must face each other in
column C for the butterfly. A ring in the central band of column A or B would sit among the front end, the ring writer
and the replay unit, the densest logic of the block, and split them into two rows. Column D's south slot is the one
free macro slot, which the four-channel block gives to the configuration and output unit. That unit moves to the band
east of column D, 765 um wide at full height, next to its pins. The placements in the table are those of the
derivative's first floorplan (flow/floorplan.tcl at 6d6c5c9), which finds every macro by its instance and master name
and puts it in the slot that CHANNELS selects, as for the four-channel block. Four columns take 3,146.27 um of the
3,911.04 um core. Across the strip the band is 722.56 um high under columns A, B and D and 686.18 um under column C.

Pin sides stay. The samples enter at the north edge over the A-B channel, both packet-processor streams leave at the
south edge east of ring 4 and its channel (x from 3,186.16 to 3,921.12 um, 735 um for 68 pins), and clocks, resets and
test ports are on the west edge between the tallest macros of the two rows (y from 148.31 to 834.49 um). The
derivative has no released interface to keep, so the pin placer places the pins within these spans. The integration
notes give them beside the four-channel ones (Five-channel derivative).

Ring 4's paths. Its write data, address and strobe start in the ring writer, which sits with the front end and the
sample crossing under the A-B channel, and cross the B-C and C-D channels to the macro pins, 1.6 to 2.3 mm away (the
data pins span the macro's width). Its read data is captured in the ring's own read register and crosses the C-D
channel to the replay unit's ring select, which the data flow puts at the west end of column C between the rings and
the banks, 0.8 to 1.5 mm away, and on to the replay's lane register. The replay's read address crosses the same
channel the other way. The write path holds no logic besides the address select in front of the macro, and the
placer can put channel 4's word register at either end of it.

The read register needs a fence. Left free at the first placement, the placer pulled ring 4's read register toward
the replay unit into column C, about 1,000 um from its macro, and the macro's read, which takes about 5.5 ns of the
cycle, kept only +0.054 ns of setup. So the floorplan fences the 64 bits of ring 4's read register
(``g_ring[4].u_ring.read_data``) in an exclusive region of six rows along the macro's pin edge, over the macro's
width (x from 2,371.68 to 3,156.16 um, y from 136.08 to 158.76 um since release 1.7; five rows, to 154.98 um, in the
derivative's first full pass and up to release 1.6). Fenced, the macro's read has +0.665 ns at placement, and the
path on from the read register across the columns to the replay's lane register keeps 2.601 ns (commit 121505c,
placement parasitics). The ring's read register and the replay's lane register are therefore the two registers of
the read path, and the columns are crossed between them with 2.6 ns to spare, so no pipeline register is added on
either path and ring 4 keeps the slot timing of the other rings. The fence is set for ring 4 in the derivative only.
The floorplan stage fails when it finds no register for a fence, and the floorplan check holds the placed database
to the fence (The project's checks). The sixth row came with release 1.7: in five rows the 64 flops gather under
their pins above the placement's density target, the region's overflow held at about 0.15 while the rest of the
block spread, and with release 1.7's netlist the global placer stopped on its divergence test (the region's overflow
0.02 over its minimum while the block's wirelength had grown by more than a fifth since that minimum). In six rows
the region meets the target within two iterations, and global placement ends normally (the derivative's global
placement of 798b197 with six rows, 360 iterations).

Outline at five channels
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is sized as the four-channel block's was (Outline), from the derivative's own netlist. At the floorplan
stage of the first five-channel build (6d6c5c9, report build/glacier_demod_5ch/floorplan/reports/core_size.rpt) the
standard cells, scan flops included, take 1,234,383.5 um2 and the eight macros 751,616.5 um2, so the core needs
1,986,000 / 0.53 = 3,747,170 um2. With the same margins the core of a 4:1 die is 4h + 70.56 um wide for a core height
h, and 4h^2 + 70.56h = 3,747,170 gives h = 959.10 um. That rounds to 254 rows of 3.78 um, 960.12 um, which makes the
core 3,911.04 um wide (8,148 sites) and the die 3,931.20 x 982.80 um, exactly 4:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Four-channel block (release 1.3)
     - Five-channel derivative (6d6c5c9)
   * - Die
     - 3,719.52 x 929.88 um, 3.459 mm2
     - 3,931.20 x 982.80 um, 3.864 mm2
   * - Core
     - 3,699.36 x 907.20 um, 3.356 mm2
     - 3,911.04 x 960.12 um, 3.755 mm2
   * - Standard cells at the floorplan, scan flops included
     - 62,183 cells, 1,148,767.4 um2
     - 66,079 cells, 1,234,383.5 um2
   * - Macros
     - 658,435.9 um2 (seven SRAMs)
     - 751,616.5 um2 (eight SRAMs)
   * - Utilization of the core
     - 53.85%
     - 52.89%

The four-channel outline is frozen, and release 1.3's netlist fills it to 53.85% (floorplan stage of the release run
of b0ec83d). The derivative's core was sized from the target at every floorplan until its own RTL freeze, when the
outline joined its limits (a die of at most 3,865,000 um2). From release 1.9 on the flow keeps that outline,
3,911.04 x 960.12 um of core, because release 1.9's netlist (1,332,396 um2 of standard cells, 71,538 cells, at
the floorplan of the release 1.9 run at 7dcfef9) sized at 53% would need a larger die. It fills the core to 55.46%,
and the floorplan check holds 56% within one point for the derivative (53% before).

Clock trees at five channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees keep their structure (Clock trees). The clk_core feed runs from the controller's mux along the middle of the
band to the middle of the strip, now at x = 1,965.60 um. With the mux anywhere along the west edge it runs 1,906 to
1,966 um, so it keeps two steps of at most 983 um, inside the reach of 1,000 um. The branches halve the strip three
times, so a branch end lies 7/16 of the strip, 1,711 um, from the middle (1,618 um at four channels), and each of the
eight branch ends serves 489 um of the strip. Below them the taps, groups and leaves are built as before. The cells
filled the core to the same 53% (55.5% from release 1.9 on), so the clusters and the leaf levels do not change.

The insertion budget follows the four-channel estimate (Clock trees) with the longer wires.

.. list-table::
   :header-rows: 1

   * - Part, slow corner
     - Four-channel block
     - Five-channel derivative
   * - Port buffer and controller
     - 0.49 ns
     - 0.49 ns
   * - Feed, two buf_16 steps
     - 1,840 um in steps of 920 um, 0.56 ns
     - 1,946 um in steps of 973 um, 0.58 ns
   * - Branches, three levels
     - 925, 462 and 231 um, 0.56 ns
     - 978, 489 and 244 um, 0.57 ns
   * - Tap
     - 0.18 ns
     - 0.19 ns
   * - Before the leaves
     - 1.79 ns
     - 1.83 ns
   * - Leaves and a gate copy
     - 0.35 to 0.55 ns
     - 0.35 to 0.55 ns

The delays of the four-channel column are the global-route estimates of the af8f34b release run, and the feed lengths
those of release 1.3's mux position (x = 19.68 um). The wire delay of a step grows with the square of its length. A
routed feed step of 909 um took 37 to 44 ps of wire and ended with a slew of 94 to 111 ps (Clock trees), so one of 973
um takes about 42 to 50 ps, and its slower edge costs the next buf_16 a few ps more. Each feed step and the first
branch level add about 8 ps and the two shorter levels about 2 ps together. The taps serve a band 53 um higher and
eighths 27 um wider, which adds under 10 ps to their wires. That is about 0.04 ns in all. Release 1.3 measured 2.531
ns with a skew of 0.389 ns on clk_core (release run of b0ec83d, ``make check_clock_tree``, slow corner), so the
derivative should reach about 2.57 ns, 0.13 ns inside the 2.7 ns limit, with a skew near 0.4 ns against 0.6 ns. These
are estimates made before placement from the four-channel measurements. The fast corner and shift, whose arrivals are
earlier, keep more margin.

clk_smp keeps its feed, middle buffer and two branches under the A-B channel, where its registers stay, and gains the
378 bits of channel 4's decimator and normalizer there. The estimate below took the sixteen clk_smp flops that feed
the output unit's drop-count synchronizers to move east with that unit, from about 1.7 mm to about 2.6 mm from the
rest of their domain, on a feed with a third repeater (one for every 900 um or part of it), about 0.15 ns later.
Release 1.3 read 1.787 ns and a skew of 0.246 ns on clk_smp, so even as the latest flops of their domain they were
expected near 1.95 ns and a skew of 0.4 ns. The first full pass showed otherwise, and the derivative now fences
those flops at the front end (below).

The derivative's first full pass (``make signoff_5ch`` at 9e7c28e, ``make check_clock_tree`` on its routed block)
measured these estimates.

.. list-table::
   :header-rows: 1

   * - Slow corner, func
     - Estimate
     - Measured
   * - clk_core arrival
     - up to about 2.57 ns, skew near 0.4 ns
     - 2.213 to 2.620 ns, skew 0.407 ns
   * - clk_smp arrival
     - up to about 1.95 ns, skew near 0.4 ns
     - 1.565 to 2.393 ns, skew 0.828 ns

clk_core holds the insertion limit by 80 ps, 50 ps later than estimated. clk_smp missed the skew limit of 0.6 ns at
the slow corner in every mode, and its latest pin was not in the output unit but in the decimator's delay lines
(``u_front_end.u_decimator.line_q[798]`` at 2.393 ns, the earliest ``u_front_end.u_normalizer.shifted_q[5]`` at
1.565 ns). At the fast corner clk_smp read 0.618 to 0.936 ns (skew 0.318 ns).

The sixteen flops are the front end's Gray-coded drop counter, which synthesis names after the synchronizer inputs
that it drives (``u_config_output.g_drops_sync[b].u_sync.d``). The tree put them on a remote feed, which arrived
about 0.8 ns after the local taps, and the balance buffers given to every local tap to meet it left the local taps
spread. The derivative's floorplan therefore fences the counter in an exclusive region of four rows under the
samples' pins, 240 um wide about the A-B channel (689.76 to 929.76 um by 831.60 to 846.72 um), so that no clk_smp
register leaves the front end's region. The counter's Gray code crosses the strip on the wire to the synchronizers'
first stages, which lies on the crossing and is bounded by its maximum delay of one clk_core period, like the
crossing's other paths. At the clock tree stage (placement estimates) clk_smp then reads 1.661 to 1.936 ns, a spread
of 0.275 ns, against 1.769 to 2.636 ns without the fence (run record, clk_smp skew at five channels). The fence is
set in the derivative only, and the floorplan check holds it. On the routed block of the release run (049b350,
``make check_clock_tree``) clk_smp reads 1.527 to 1.788 ns at the slow corner in func (skew 0.261 ns, 0.100 ns at
the fast corner) and clk_core 2.196 to 2.588 ns (skew 0.392 ns, 0.177 ns at the fast corner).

Reset distribution
~~~~~~~~~~~~~~~~~~

The clk_core reset leaves its reset synchronizer at the west end and reaches every clk_core flop with an
asynchronous reset, in the derivative up to about 3.9 mm away at the east end. It gets no trunk of its own, in
either configuration. The flow treats the synchronized reset as an ordinary net, so the repair at placement buffers
it for slew, capacitance and fanout like any other net, and setup repair works on its paths. Its release is timed as
a recovery check at every reset pin in the clk_core path group (OpenSTA checks recovery and removal by default, and
the flow leaves that on), so the release reaches every flop within the cycle in which the synchronizer lets it go.
The same holds for the clk_smp reset, whose flops all stay under the A-B channel, the fenced drop counter included.

In the derivative's first full pass (``make signoff_5ch`` at 9e7c28e) setup in func and capture at the slow corner
read +0.149 ns after routing and the ECO stage over every path group, recovery included (the ECO stage's mode
reading), and sign-off's recovery slack at the slow corner in func was +1.861 ns, from the clk_core reset
synchronizer to ``u_burst_tracker.stage_valid[9]``. The worst path of its placement, -0.108 ns, ends at the data pin
of ``sample_reset_event`` through a run of 16 rebuffer cells (run record, Rebuffer chains at placement and after the
clock tree), not at a reset pin.

Power at five channels
~~~~~~~~~~~~~~~~~~~~~~

The derivative's limit is the same 60 mW at sign-off's workload, which for the derivative is ``workload_5ch`` (Engine
load at five channels). Its clock network has no goal of its own. Most of the 897 added register bits are delay lines
and row state, which load under enables and so sit behind clock gates (213 gates against 190 in the first synthesis),
while ring 4's read data register is clocked in every cycle. The engine is busy for 72% of the workload instead of
57%, and the FFT engine's pipeline is the largest group of registers that load in most cycles. The power grid follows
the same rules along the longer strip, and the SRAM grid covers ring 4 like every other macro.

We estimate the derivative's power by scaling release 1.3's figure at the workload (45.32 mW, release run of b0ec83d)
part by part.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3
     - Scaled by
     - Derivative, estimate
     - Derivative, first full pass
   * - Clock network
     - 17.70 mW
     - about 1.05, for 9% more flops, most of them behind gates whose leaves cost a tenth of an ungated one
       (Power), and a trunk 6% longer
     - 18.6 mW
     - 19.53 mW
   * - Registers
     - 16.65 mW
     - about 1.15, for the added flops, which load under enables, and the engine's pipeline, which loads 72/57 as
       often
     - 19.1 mW
     - 17.69 mW
   * - SRAMs and logic
     - about 11.0 mW
     - 72/57, the engine's activity
     - 13.9 mW
     - 6.98 and 4.91 mW
   * - All
     - 45.32 mW
     -
     - about 52 mW
     - 49.10 mW

The estimate left about 8 mW to the 60 mW limit. Sign-off's power check on ``workload_5ch`` in the derivative's
first full pass (``make signoff_5ch`` at 9e7c28e, func mode, typical corner) then read 49.10 mW, 10.9 mW under the
limit. The clock network came out 0.9 mW above the estimate and the registers and the rest 3.4 mW below it. The
release run (049b350) read 48.60 mW, 18.97 mW of it in the clock network, which lost the clk_smp remote feed.

Open points
~~~~~~~~~~~

The derivative's release run (``make signoff_5ch`` at 049b350) ended SIGNOFF OPEN with one item, so the derivative
is not signed off:

- Sign-off's mutant check caught 25 of the 30 mutants drawn over all modules (83.3%, at least 85% required). The
  survivors are argued against this configuration's RTL (Mutant survivors).
- No testbench case measures the reach of refinement step 1 at five channels. The model's busy sweep does (Known
  limitations, Refinement reach at five channels).
- The scheduler's job path still indexes five-entry arrays with a 3-bit channel number. That is the pattern that
  failed the rtl check on the open path, where channel numbers 5 to 7 left the read undefined and synthesis and the
  check filled it in differently. The rtl check passes on the job path in the release 1.4 run, but nothing bounds
  the index there. The derivative's RTL stays frozen at release 1.4, so the job path keeps it, and a change to the
  derivative should clamp it as the open path is clamped.
- The derivative's testbench takes 38.3 s of simulation alone on an idle machine (``signoff run --only bench`` at
  049b350), under the 40 s budget by 1.7 s. The testbench is locked while release 1.5 is laid out, so the margin
  stays as it is.

The first full pass's other misses are closed: the rtl check passes since the open logic's channel index was
fixed, and clk_smp's skew is 0.261 ns since the drop counter was fenced (Clock trees at five channels).

The project's checks
--------------------

These cover the targets that the sign-off command does not measure. Each has a failing input and runs for both
configurations: in ``make signoff`` for the four-channel block and in ``make signoff_5ch`` for the derivative, where
``make NAME_5ch`` runs check NAME on the derivative's build. ``make equiv_release`` concerns the four-channel block
alone and runs at the end of its ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - How it is measured
   * - ``make check_clock_tree``
     - skew at most 0.6 ns and insertion delay at most 2.7 ns, both fast domains, every mode, slow and fast corner
     - Rising clock arrival at every register and macro clock pin behind each controller, from the block's clock
       port (clk_scan in shift), one mode and corner a session. Late arrivals at the slow corner, early ones at the
       fast corner, with the SDC's derates. Skew is the latest minus the earliest arrival of a domain in one
       session. Capacitance from the flow's nominal extraction is scaled by 1.12 (slow) and 0.88 (fast). The
       controllers' own 13 flops each are left out, because they run on the ungated clock ahead of the gate.
   * - ``make scan_shift``
     - every chain shifts
     - Icarus on the routed netlist with four-state cell models. All eight chains shift a pseudo-random pattern
       after the documented entry into shift, for as many clk_scan cycles as the longest chain of the scan listing
       has flops, plus 128. Each scan_out must return the pattern after exactly the listed chain length with no
       unknown bit.
   * - ``make reset_four_state``
     - no control output unknown after reset
     - Icarus on the RTL of the configuration's design file, both resets held with every other input unknown,
       then register reads (one CHAN register a channel).
   * - ``make check_floorplan``
     - utilization at the floorplan (66% with the spares at four channels, 56% in the derivative, each within one
       point, 63% and 53% before release 1.9), keep-outs, pin sides, macro orientation, chains, routing layers,
       the four-channel block's spare islands, and in the derivative the fences of ring 4's read register and of the drop counter
     - The placed database and the flow's settings. The spare islands must number 59 (Release 1.5 layout, Spare
       cells), each with exactly the settings' mix, fixed, with every input on a tie-low net of at most 8 loads and
       no output connected. The gates, diodes and tie cells must be dont_touch and the flops not, the spare gates and
       flops must be 1 to 2% of the placed logic cells, and no point of the rows may lie farther than 150 um from an
       island's box (rows sampled every 10 um along and every three rows across, plus the 5.35 um that sampling can
       miss). A fenced ring's region must be exclusive, and each edge of its box
       must lie within two site widths (0.96 um) of the settings' rows along the macro's pin edge over the macro's
       width. Every read register of the ring must be in the region's group and placed inside the box. The drop
       counter's region must be exclusive and lie within the same tolerance of the settings' rows under ring 0 about
       the A-B channel, and the register that drives each of the 16 INPUT_DROPS synchronizers, found back through
       buffers, must be in its group and inside its box.
   * - ``tests/controller/run.sh`` and ``scripts/check_clocking.tcl``
     - the controllers' pulses, and every fast-domain flop clocked through its controller
     - Icarus on the controllers, OpenSTA on the netlist. On a layout netlist the spare flops are listed as
       unclocked, with the reason, and pass only where every input is tied by their own island's tie cells and
       every output is open. ``make check_clocking_test`` moves a register's clock onto a tie-low net and must fail.
   * - ``make setup_classes``
     - the 20 worst func setup endpoints at the slow corner by class, after global route and after the ECO stage
     - OpenSTA on the global-route database (parasitics from a global route of it) or on the ECO database with the
       ECO stage's slow-corner SPEF. ``make setup_classes_test`` gives it a missing database and constraints
       without a clock and must see it stop.
   * - ``make check_setup_margin``
     - setup at least +0.10 ns in func and capture at the slow corner (Setup margin)
     - The line ``worst max`` of sign-off's timing table of each mode at the slow corner
       (build/signoff/full/timing/MODE/slow_1p08V_125C/sta.tsv). A missing table or line fails.
   * - ``make equiv_release``
     - release 1.5's four-channel netlist equal to release 1.3's
     - Yosys's equivalence checker on this checkout's four-channel synthesized netlist against the one that release
       1.3's commit (b0ec83d) gives with its own flow. It holds at release 1.5's commit ee8ab86 and does not
       apply from release 1.6 on, whose RTL differs (not run there). ``make equiv_release_test`` turns one NAND2
       into a NOR2 and must see the proof fail.

Continuous integration (``make ci``) runs the four-channel block and the derivative side by side. For each it runs
sign-off's lock, design, bench, coverage and mutant checks, the four-state reset simulation, the flow through
detailed placement with sign-off's early checks on the placed database, the floorplan and scan target check and the
clocking check. The model, the case files and the controller simulation are common to both and run once. The scan
shift, the clock tree check, the views and the setup margin need the routed block and run in ``make signoff`` and
``make signoff_5ch`` only. ``make equiv_release`` runs in neither. The model's sweeps (``make sweep``, ``make
sweep_5ch``, ``make sweep_half_bin``, ``make sweep_busy``, ``make sweep_busy_5ch`` and ``make sweep_long``) and the
long-burst rates (``make population_long``, a measurement without a verdict) run by hand, outside both.

Mutant survivors
~~~~~~~~~~~~~~~~

Sign-off's mutant check at 239b1c9 (``signoff run signoff/glacier_demod.toml --only mutants -j 5``, 437 s) caught
25 of the 30 mutants drawn over all modules, one short of its bar of 26, and 18 of the 20 in control logic (bar
14, two more proved equivalent). The miss stands in signoff/pending. The five survivors over all modules change
nothing that a port sequence allowed by the interface specification can show, as far as we can tell from the RTL.
None of them has a test that kills it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no port sees it
   * - 7
     - The scheduler's ``job_refine`` is loaded in every state except S_SELECT.
     - It then holds the previous job's step in S_SELECT and the first S_READ cycle and follows the picked row's
       step from then on. Nothing reads it in those two cycles. The refinement step registers are loaded again in
       the grant cycle, which is at least the second S_READ cycle because a grant comes from a flop, and the
       grant's own row update needs the grant. The replay unit and the tracker take the step at job_start and at
       track_valid. After a write-back it follows the row's new step, but the scheduler picks nothing until both
       the engine and the tracker are idle, so no grant, start or done reads it before the next pick loads it.
   * - 9
     - The FFT engine's tag pipeline loses its reset.
     - A clk_core reset spans at least two core_clk edges inside the block, and each edge shifts an invalid tag in,
       so after a short reset the later tags still hold butterflies from before it. Their bank writes are
       rewritten by the next fill wherever that transform reads. Streamed bins restart nothing, because the peak
       detector starts its sums and lists again at bin 0, and a stale last bin gives a search result for channel
       0 during the sweep, which the enable of that channel clears. A scratch sweep of reset_core with a one-cycle
       reset at 141 points one clk_smp cycle apart around the end of the tracked job (the mutated netlist of that
       run) gave the same records as the design at every point.
   * - 11
     - The peak detector's ``input_first`` loses its reset.
     - It is loaded in every cycle from ``stream_valid``, which is reset, so it matches the design from the first
       core_clk edge inside a reset. A reset without an edge needs scan_mode high, where the interface
       specification allows no reset.
   * - 13
     - The replay unit reads every ring in each of its read slots.
     - The extra reads fall in read slots, which ring writes never use, and the replay takes a word only from its
       job's ring.
   * - 15
     - A search request wins the burst-state port beside a tracker write.
     - Counted from a search result in cycle s, the search's last port request comes at s + 11 at the latest and
       the tracker's first at s + 17 (a missed window picked at once), and a tracked result comes more than 500
       cycles after a search result.

The derivative's check at 5652ce5 with the identifier read that ``sf7_basic_5ch`` makes after CHAN 4 is written 0
(``signoff run signoff/glacier_demod_5ch.toml --only mutants -j 4``, 831 s on a shared machine) caught 25 of the 30
mutants over all modules, again one short of 26, and 19 of the 20 in control logic (bar 14, two more proved
equivalent). That miss stands in signoff/pending too. We looked each of its five survivors up in the run's mutated
netlist and read it against the RTL at CHANNELS = 5, because a mutant inside a loop over channels or on one field
of a register array changes that one copy only. For 11 and 17 the netlist shows a narrower change than the draw's
text. None of the five changes anything that a port sequence allowed by the interface specification can show, and
none has a test that kills it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes at five channels
     - Why no port sees it
   * - 7
     - The scheduler's ``job_refine`` is loaded in every state except S_SELECT, where it holds.
     - It keeps the previous job's step through S_SELECT and the first S_READ cycle and follows the picked row's
       step after that. Its readers are the grant's row update and the step registers in S_READ, S_PARAMS, the
       replay unit at job_start and the tracker at track_valid, and the scheduler again at done_valid. The grant
       comes from a flop, so no earlier than the second S_READ cycle, and every reader sees the design's value.
       After a write-back it follows the row's new step, and nothing reads it before the next job's S_READ. Twenty
       rows only widen the row select.
   * - 11
     - ``tag[4].index`` of the FFT engine loses its reset. Every valid bit, the other fields and the other tags
       keep theirs (in the mutated netlist the 8-bit register between ``tag[3].index`` and ``tag[5].index``).
     - It is loaded in every cycle from ``tag[3].index``, which is held at 0 in reset, and its only load,
       ``tag[5].index``, has a reset. It therefore matches the design from the first core_clk edge inside a
       clk_core reset on. In functional mode every such reset spans at least two edges, because the controller
       keeps its gate open in reset and the synchronizer releases the domain two edges after rst_core_n rises. A
       reset without an edge needs scan_mode high, and the interface specification allows a reset only while
       scan_mode is low.
   * - 13
     - The peak detector's ``input_first`` loses its reset.
     - It is loaded in every cycle from ``stream_valid && stream_index == 0``, and stream_valid is held at 0 in
       reset. Its only load, square_first, has a reset, so it matches the design from the first edge inside a
       reset, as 11 does. The peak detector has no channel parameter.
   * - 16
     - A search request wins the burst-state port beside a tracker write.
     - It acts only in a cycle in which the tracker requests while a search request is eligible. From a search
       result in cycle s the search reads its slot at s + 2 and asks for its write-back at s + 10 (s + 6 without a
       read). No open is pending then, and the one scheduler read that can come meanwhile delays it by a cycle at
       most, so its last request is at s + 11. The tracker requests 10 cycles after track_valid. A missed window
       reaches track_valid through a pick at s + 1 at the earliest and S_SELECT, S_READ, S_WAIT, S_CAPTURE and
       S_MISS, so the tracker requests at s + 17 or later, and a tracked result comes a whole transform after its
       job starts. None of these steps depends on the channel count.
   * - 17
     - Ring 2 alone is read in every read slot while the replay unit reads a window (``channel == 2`` stuck at 1
       in ring 2's read enable).
     - The extra reads fall in read slots, and ring writes take the other phase of ring_phase on every ring,
       ring 4 included, so ring 2's contents stay as they are. The replay unit takes a word only from its job's
       ring, two cycles after its own read, and nothing else reads ring 2's read data. For a job on channel 2 the
       design makes the same reads.

The control survivor, 97, loads the replay unit's ``start_r`` in every cycle instead of at job_start. Only the
oscillator reads it, from its load to the last advance of the fill. The scheduler writes job_r only in S_PARAMS,
and it reaches S_PARAMS again only through a pick, which waits for the result of the job in the engine. We have
not simulated any of these arguments at five channels. The one-cycle reset sweep of 9 above was made on the
four-channel block only.

Known limitations
-----------------

These follow from the arithmetic that this specification gives and that the model and the RTL share.

Symbols under a stronger preamble
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run of up-chirps is one continuous chirp, and a window at any alignment gathers all of its energy in one bin. A
data symbol of another burst is cut by the window boundary and splits its energy between two bins. While a
stronger burst on the same channel sends its up-chirps, its peak therefore wins in each window of a weaker tracked
burst. The tracker takes the largest bin and reports that peak as the symbol of the weaker burst. The record is not
marked weak, because the peak is above threshold.

The workload run of the testbench shows this. Each channel carries four SF 9 bursts staggered by 2.75 symbols, each
about 0.4 dB stronger than the one before, and 26 of the 80 symbol records carry a wrong value (release 1.3's case;
the bench gives the same records as the model). 23 of the 26 lie wholly under the up-chirps of a stronger burst.
On each channel the first burst loses its second and third data symbols and its fifth and sixth, and the second
burst its second and third (on one channel only its third). The other three, the first burst's eighth symbol on one
channel and its ninth on two, overlap a stronger burst's down-chirps. The case's check requires every wrong value to
lie under a stronger burst's up- or down-chirps. Wherever the run goes on, the burst decodes its next symbol
correctly.

Timing near half a symbol
~~~~~~~~~~~~~~~~~~~~~~~~~

A search window whose delta is close to N/2 holds nearly equal parts of the last up-chirp and the first
down-chirp, and noise decides which of its two powers is the larger. Between N/4 and 9N/16 the search takes the chirp
from the window's own up match (Preamble search), so the burst opens at its start whichever window of the phase
finds it. Two cases remain, and neither came up in the model's sweeps or in the cases below:

- Between N/2 and 9N/16, at a signal near the threshold, the window that holds both chirps can pass its down peak
  and not its up peak. Without a match it counts as a window in the down-chirps, and the burst is placed a symbol
  early: it reports the second down-chirp as its first symbol and each later symbol one record late.
- Between N/4 and N/2, a window in the down-chirps whose up job continues the run by chance (noise above the
  threshold within a bin of the run's bin) places the burst a symbol late, and its first data symbol is lost.

Up to release 1.10 delta alone picked the chirp, so that the bursts at risk were those with a window phase within a
few samples of N/2: within 8 samples, 32/N of all timings (6.25% at SF 9, 12.5% at SF 8). ``test_opening_near_half_symbol`` in tests/model runs an SF 9 burst in noise found at delta 253.7 and an SF 9
burst drifting 8 rate steps a symbol found at delta 248.7, and the bench's ``preamble_phases`` case an SF 8 burst in
noise found at delta 120.2. Each was placed a symbol early by release 1.10's rule and decodes in full now.

Half-bin offsets
~~~~~~~~~~~~~~~~

Release 1.0 placed a burst one sample early whenever t was odd and the up peak had been rounded up, which happens
at offsets near half a bin (Preamble search, Rounding of delta). Release 1.1 removed that where the down peak's
neighbour comparison was right, and left a marginal set in which the first data symbol lay close to a bin edge
whatever the rounding. From release 1.3 on the refinement sets the frequency to a small part of a bin before the
first data symbol (Burst tracker, Refinement at burst open), so the pairing's rounding decides only the coarse
start. A pairing that is off by more than the refinement's range still decodes the burst off, which the sweep does not
show. Step 1 ends when the frequency error less the timing error exceeds two bins (a sample counts as a bin), and
step 2 corrects at most 1.875 samples.

Timing at a fraction of a sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.2 the search found the start only to the nearest sample and the offset only to half a bin, and
the tracker followed frequency but not timing, so a third of the bursts at random timing were lost (Burst tracker,
Refinement at burst open, with the sweep's figures). Release 1.3 decodes all 1,440 bursts of the sweep. What is
left is what the sweep does not cover:

- A refinement step that fails leaves the burst with what it had (the pairing alone, or step 1's frequency with a
  whole-sample start). That happens when its peak is not above threshold, which at the sweep's strong signal never
  occurs but will at the detection limit, where the kept half or three quarters of a chirp give 3 dB and 1.2 dB
  less than a whole window. It also happens when its window is dropped: step 1 starts 5N/8 before the down-chirps, so at
  SF 9 it is still intact only while the level is at most 188 samples past the end of the first down-chirp, and a
  burst found late (by the second window phase, or under a full engine) loses it.
- A refinement window before the channel's base is dropped, so a burst found in the search's first windows after
  an enable, an SF change or a sample reset opens without it. The earliest window that can find a preamble is
  window 2(RUN_MIN - 1), so with RUN_MIN of 3 or more step 1 always lies after the base and the rule never fires.
  After an enable or an SF change the ring holds good samples before the base, and the rule gives them up to keep
  one rule for every restart.
- The tracker still follows frequency only. A drift of the burst's timing (a sample clock offset at the
  transmitter) moves the data symbols off the refined start, and nothing pulls them back.
- The interpolation is linear. Its gain and phase are uneven across the chirp's sweep (the gain falls to
  ``|1 - 2f/8|`` at half the sample rate), which costs 0.14, 0.45, 0.78 and 0.91 dB of a data symbol's SNR at
  fractions of 1 (or 7), 2 (6), 3 (5) and 4 eighths, against a perfect fractional delay.
- The masks keep the chirp away from the band edges only for small frequency offsets. An offset of nu bins moves
  the kept frequencies by nu/N of the sample rate, so toward the largest offset that the pairing resolves (N/4)
  the kept parts reach 5/8 of the sample rate, where the halfband passes 0.14, and the fine estimates lose
  accuracy there.

Refinement reach at five channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At SF 9 step 1 of a burst must be picked within 188 + d samples of its finding window becoming ready, where d is how
far that window starts before the down-chirps (Timing at a fraction of a sample). Channels that were enabled together
have their search windows ready in the same cycle, and since the turn passes after every search job (Five-channel
derivative, Burst state, scheduler and tracker at five channels), the last channel's down job at h = +1, the last
of its window, comes after the jobs of all the others.

The model's busy sweep gives the figures, from ``make sweep_busy_5ch`` and ``make sweep_busy`` on the model of cd8c9f6
(one process each, beside the release 1.11 layout runs), with each start's whole-sample part drawn over the whole
symbol. It runs each of the sweep's 1,440 bursts on the last channel at the nominal rate while every other channel
tracks four bursts, with every channel's windows ready at once. At SF 9 the finding window's down results came at
most 112, 160 and 184 samples after the window became ready for h = 0, -1 and +1 (the order in which they run) at
five channels, against 88, 120 and 144 at four, and step 1 came at most 116 and 92 samples after it. A burst found by
h = 0 therefore keeps its refinement with about 72 + d samples to spare at five channels (96 + d at four); the
least spare in the sweep was 52 and 80 samples, at d = -20, a window that starts 20 samples after the down-chirps.
One found by h = +1 would have step 1 picked about 189 samples after its window became ready, so at five channels it
loses its refinement when d is below about 1 sample and opens from the pairing alone, where four channels keep
about 39 + d samples. The sweep's bursts have no frequency drift, and all of them are found by h = 0. All decode in
full and none loses step 1, and the h = +1 case is derived from the figures, not measured. The bursts of the other
channels, found late by windows that start after their down-chirps, lose step 1 in 1,313 of 7,678 SF 9 openings at
five channels and 815 of 5,758 at four (with the draw that kept delta N/8 from N/2, and h = -1 first, 1,400 of 7,679
and 861 of 5,759). The design review's probe of the pick rules (finding
5.8), with h = -1 first, had given 190 and 147 samples for h = +1 and 138 and 111 for h = -1. No testbench case
measures this reach. The five-channel workload pauses its input at each group's opening, so that every refinement
window is taken under every timing estimate (Testbench cases, Five-channel cases).

Large frequency offsets
~~~~~~~~~~~~~~~~~~~~~~~

nu2 is taken in (-N/2, N/2], so the pairing resolves offsets of up to a quarter of the band, N/4 bins (62.5 kHz
at 250 ksample/s). A larger offset aliases with a delta N/2 away and places the burst half a symbol off. For
example, at N = 128 an offset of 32.5 bins with delta 20 can give peaks 52 and 13, t = 65 and nu2 = -63. The channelizer's channels
must therefore keep the carrier within a quarter of the band.

Long bursts
~~~~~~~~~~~

The loop follows a long burst whose own rate lies within the hypotheses' span, from -RATE_STEP to +RATE_STEP,
whichever hypothesis opened it, for any RATE_STEP up to 2^21 / N^2: 8 at SF 9, 32 at SF 8 and 128 at SF 7. That
is a walk of up to 1/8 bin a symbol, which takes a burst opened at the far end of the span 0.36 bin from its
refined frequency by its first data symbol (Burst tracker). Beyond it the first symbol comes too close to half a
bin. The limit draw of ``make population_long`` (tests/model/long_population.py limit, seed 70, on the model of
cd8c9f6) has six bursts of 40 data symbols at each RATE_STEP, three drifting at +RATE_STEP and three at -RATE_STEP,
with random data, start fractions and offsets. At the reach and at 1.25 times it none is lost (SF 9 RATE_STEP 8 and
10, SF 8 32 and 40, SF 7 128 and 160). At 1.5 times it 1, 4 and 1 of six are lost at SF 9, 8 and 7, and at twice the
reach all six. With release 1.10's first-symbol rule on the same draw 1, 1 and 0 of six are lost at 1.5 times: a
burst whose first data symbol is mid-wrap at a fractional start takes the first-symbol gains a symbol or more later,
on a longer walk, and beyond the reach that sets its rate too far off (Burst tracker). The
project's own cases use RATE_STEP 1, 2 and 8. A burst that only an outer hypothesis finds while its own rate
lies at the other end of the span is twice as far off, which the search's alike peaks make unlikely but do not
rule out.

``make sweep_long`` on the model of cd8c9f6 (180 bursts, seed 1505, each start's whole-sample part drawn over the
whole symbol) decodes every burst in full; release 1.7's opening and loop decode 172 and release 1.8's 175, as they
did on the model of e5ad626 with the draw that kept delta N/8 from N/2:

.. list-table::
   :header-rows: 1

   * - Bursts
     - Decoded in full
     - Release 1.7
     - Release 1.8
   * - Clean, 100 data symbols, SF 7, 8 (24 each), SF 9 (25), RATE_STEP one step
     - 24, 24, 25
     - 24, 24, 25
     - 24, 24, 25
   * - Noise of 120 on an amplitude of 800 to 1,200, 100 data symbols, SF 7, 8, 9 (24 each)
     - 24, 24, 24
     - 24, 24, 24
     - 24, 24, 24
   * - Drifting 1 or 2 rate steps a symbol, 60 data symbols, SF 7, 8 (8 each), SF 9 (9)
     - 8, 8, 9
     - 8, 8, 9
     - 8, 8, 9
   * - Fixed, 0.375 of a chip off the grid: clean SF 9 at RATE_STEP 8 (12 data symbols, 1.554 bin) and 3 (40,
       -0.711 bin); SF 9 drifting up a step a symbol at RATE_STEP 2 (30, -0.044 bin); clean, all data mid-wrap, SF 9
       (48, 2.216 bin) and SF 8 (160, -0.167 bin) at RATE_STEP one step
     - 5
     - 0
     - 5
   * - Fixed, 0.375 of a chip off the grid: SF 9 at RATE_STEP 8 drifting down 8 (24, -0.136 bin) and up 4 steps a
       symbol (40, 1.943 bin); mid-wrap data, SF 9 at RATE_STEP 1 drifting down a step (60, 0.940 bin) and at
       RATE_STEP 2 drifting up a step (60, 2.903 bin), SF 8 at RATE_STEP 1 drifting up a step (200, -2.952 bin)
     - 5
     - 2
     - 0

A mid-wrap symbol is one whose value's three top bits are 011 or 100, so that its chirp wraps within N/8 of the
window's middle. The SF 9 rows hold two further fixed bursts: the clean burst that the sf9_sweep run's channel 0
carries (-1.47 bin, 100 data symbols here) and one at 0.49 bin drifting up a step a symbol. Two other draws of the
random bursts (``--seed 77`` and ``--seed 4242``, on the model of cd8c9f6) decode 180 of 180 each, against 171 and
172 with release 1.7's opening and loop and 175 each with release 1.8's, the counts of the former draw as well.

The span population (``make population_long``, tests/model/long_population.py span, seeds 50 and 51, on the model
of cd8c9f6 with each start's whole-sample part drawn over the whole symbol) draws two bursts of 100 data symbols for
each SF (7, 8, 9), RATE_STEP (1, 2, 3, 8), drift (0, -RATE_STEP, +RATE_STEP and, from RATE_STEP 2 on, RATE_STEP / 2)
and kind of data, at random start fractions and carrier offsets within 3 bins, 360 in all. Bursts lost (any data
symbol wrong):

.. list-table::
   :header-rows: 1

   * - Drift
     - Random data
     - Release 1.7
     - Release 1.8
     - Mid-wrap data
     - Release 1.7
     - Release 1.8
   * - 0 (48 bursts each)
     - 0
     - 7
     - 0
     - 0
     - 31
     - 0
   * - -RATE_STEP (48)
     - 0
     - 0
     - 6
     - 0
     - 0
     - 28
   * - +RATE_STEP (48)
     - 0
     - 12
     - 2
     - 0
     - 36
     - 29
   * - RATE_STEP / 2 (36)
     - 0
     - 8
     - 2
     - 0
     - 24
     - 16
   * - All (180)
     - 0
     - 27
     - 10
     - 0
     - 91
     - 73

At the reset RATE_STEP, populations of SF 9 bursts that all start 0.375 of a chip off the chip grid, with random
data and carrier offsets within 3 bins (``make population_long``, clean and drift, on the model of cd8c9f6):

.. list-table::
   :header-rows: 1

   * - Bursts
     - Lost
     - Release 1.7
     - Release 1.8
   * - Clean, 100 data symbols, two draws of 64 (seeds 40 and 41)
     - 0 of 128
     - 0
     - 0
   * - Drifting up one step a symbol, 60 data symbols (8 in each of seeds 40, 41 and 42)
     - 0 of 24
     - 0
     - 0
   * - Drifting down one step a symbol
     - 0 of 24
     - 0
     - 0
   * - Drifting up two steps a symbol
     - 0 of 24
     - 5
     - 0
   * - Drifting down two steps a symbol
     - 0 of 24
     - 0
     - 0

These draws are measurements only: no check holds their counts. Bursts that open without the refinement, up to
half a bin off, are pulled in by the ordinary gains alone: 38 of the 160 SF 7 bursts of the model's half-bin sweep
are misdecoded (test_half_bin_sweep, its draw over the whole symbol). With the draw that kept delta N/8 from N/2 it
was 38 as well, against 39 with release 1.8's loop and 36 with release 1.5's.

Rate resolution
~~~~~~~~~~~~~~~

The oscillator phase has 24 bits a cycle and advances once a sample at the chip rate fs = 250 ksample/s. One step
of the rate term is then fs^2 / 2^24 = 3,725 Hz/s, about 3.7 kHz/s. The tracked rate r_b and RATE_STEP of the
search count in these steps. With RATE_STEP at its reset value of one step, the three hypotheses are -3.7, 0 and
+3.7 kHz/s. At SF 9 a rate of one step moves a tone by 1/64 bin a symbol.

No carrier frequency is given for the block, so we can only say what the step resolves. A burst opens at h x
RATE_STEP of the hypothesis that found its preamble, in whole steps of 3.7 kHz/s. Rates a few steps apart smear a
window's peak so little that all three hypotheses find a preamble alike, and the burst opens at rate 0, the centre
hypothesis's (Preamble search, Open). Its first data symbol after the refinement then measures its own rate, and
the loop holds the rate in 1/32 steps, 116 Hz/s, r_b whole and q below it (Burst tracker). A tracked job's
oscillator dechirps at r_b, the whole part; q enters only f_b from one symbol to the next. A burst d steps off its
opening rate walks its tone by d N^2 / 2^24 bin a symbol, d/64 at SF 9, d/256 at SF 8 and d/1024 at SF 7, and the
first symbol's reading holds that walk only while it stays inside the bin (Known limitations, Long bursts). For
orientation, a satellite passing straight overhead at 550 km changes its Doppler by at most about 0.32 ppm of the
carrier a second, which reaches one step only at carriers above about 12 GHz.
