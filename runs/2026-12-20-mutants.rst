Mutant runs
===========

``signoff run signoff/glacier_demod.toml --only mutants`` draws 30 mutants over all modules and 20 more in control
logic, and the bench runs of design.json must catch 85% and 70% of them.

First run. With no mutant on, every run failed on the RTL as Yosys reads it: symbol records came out with wrong
value and eps fields. The cause was a lane-indexed part-select write in the ring writer
(``ring_write_data[c][16 * lane +: 16] <= sample``). Yosys turns it into a select at a negative offset, which
Verilator 5.046 reads as lane 0, so lanes 1 to 3 of every ring word were zero in that simulation. Icarus simulates
the same netlist correctly, and real synthesis maps the shift correctly, so the RTL was not wrong, but sign-off's
mutant and gate simulations depend on it. Each lane is now written through a constant slice.

Second and third runs, on the RTL of the pipelining work and on two versions of the case list:

.. list-table::
   :header-rows: 1

   * - Case list
     - All modules
     - Control logic
     - Time
   * - before shortening
     - 23 of 30
     - 12 of 20
     - 33 min
   * - after shortening
     - 24 of 30
     - 13 of 20
     - 19 min

Survivors of the second list, all modules: the tracker's carry select in the interpolation
(``low_carry``), a lost reset of ``input_first`` in the peak detector, the replay's ring-select compare stuck at 1
(every ring is read, and only the selected one is used), bit 14 of the input drop counter, the core controller's
trigger edge register (scan-mode logic, not exercised by a functional run), and a lost reset of the FFT engine's
``tag``. Control logic: the normalizer's ``measured``, the ring writer's ``channel_busy`` and ``running_fell``, the
sample crossing's ``write_binary[2]`` and ``settle_count``, the scheduler's ``tracker_busy`` and the search's
``job_sf``.

Both bars were missed. The input_drops case was then extended to 33,416 drops so that every bit of INPUT_DROPS
rises, and the bench got three more checks:

- a capture run (``+capture`` on sf_change): after the case the bench queues three reads with sym_ready low, enters
  scan mode, raises and lowers scan_en, then raises sym_ready and scan_trig_core; the output head must move exactly
  at the fourth and fifth clk_core edges after the trigger, and the third response must arrive after scan mode
  ends;
- a falling-edge check: cfg_ready, sym_valid and sym_data must not change between the falling and the next rising
  edge of clk_core (shown failing on a copy of the RTL with the gate's clock inverted);
- sf7_basic's burst now has a frequency offset and phase for which the first data symbol's neighbour powers differ
  by only 5, so the tracker's carry select decides eps; reset_smp sends a full-scale sample 5 clk_smp cycles after
  the reset, which the front end must ignore.

Fourth run, on the working tree just before commit d9e8f0a: 25 of 30 over all modules and 15 of 20 in control
logic. The control bar is met; the other stands in signoff/pending. Survivors over all modules:

- the oscillator's rate bit 2 stuck at 1: it moves the odd samples' phase by at most 2,048 of 2^24 over an SF 9
  window, an eighth of a sine-table step, and changed no record of any case nor of 131 phase variants of sf9_sweep
  in the model;
- lost resets of the FFT engine's ``tag`` and the peak detector's ``input_first``: both are reloaded while the
  clock runs during reset, so only a reset shorter than the pipeline, landing at the end of a transform, could show
  them;
- the replay reading every ring at once: the extra reads' data is never used;
- the burst-state port letting a search access win over a tracker write: only a tracker write and a search request
  in the same cycle show it, and no run places them so.

Random start states (Verilator's +verilator+rand+reset+2) were tried: two RTL assertions that were not gated by
reset fired at the first clock edge, and are now gated. Random starts are not in the run list.

Fifth run: the oscillator's rate bit
-------------------------------------

The draw does not change from run to run. signoff takes each mutant from its expression's own text with the
default seed, and a run on the committed tree (bc83a11) drew the same 50 mutants as the fourth run, with the same
verdicts (25 of 30 and 15 of 20). Only the run that catches a mutant first can differ.

Of the five survivors over all modules, only the oscillator's rate bit was turned into a failing run. The stuck
bit makes the frequency accumulator, which sets the odd samples' phase, gain an extra 8 (of 2^24) per sample pair,
but only in jobs whose rate has bit 2 at 0. In the cases as they were, it moved the peak powers of some transforms
by a few thousand in 10^7 and changed no record. In sf9_sweep the reset RATE_STEP of 1 opened the burst with
r_b = -1, so its tracked rates ended in ...fff and the error touched only the search jobs of hypothesis +1.
sf9_sweep now sets RATE_STEP to 8, so that its burst opens with r_b = -8. We then ran 600 random offsets, phases
and noise seeds of the case through the reference model, with the error added to the model's oscillator, and
looked for one in which a record changes. The chosen one (offset -6.816457 bins, phase 0.631015, the old noise
seed) puts the first data symbol so nearly between bins 511 and 510 that their powers differ by 0.02%, and with the
error it decodes 510. The mutant run fails at the first record:

::

    BENCH FAIL: row 8: received 107f8f80, expected 107ff000 (flags 0, expected entry 1) at clk_core cycle 296793

A copy of the RTL with the bit forced failed in the same way before the run. The model self-test
``test_sf9_sweep_sees_frequency_error`` keeps this property when the cases are regenerated, and it fails on the
previous sf9_sweep stimulus. The case has the same 8,596 samples as before, so the runs take as long as they did.

.. list-table::
   :header-rows: 1

   * - Tree
     - All modules
     - Control logic
     - Bench runs
   * - committed (bc83a11)
     - 25 of 30
     - 15 of 20
     - 84 s
   * - with the new sf9_sweep
     - 26 of 30
     - 15 of 20
     - 80 s

Both bench times come from ``--only bench`` on the same loaded machine, one after the other, and differ by noise.
Both are still over the specification's 40 s. The pending row for the all-modules bar now matches nothing that
fails, and signoff asks for it to be removed.

The four survivors left over all modules change nothing that the bench can see:

- The burst-state port letting a search request win beside a tracker write. A search job asks for the port only
  in its READ and WRITE steps, and its last request is granted at most 10 cycles after the search result that
  starts it. Nothing holds it back for more than a cycle, because the only other requests are the scheduler's
  reads and the open that the search job itself asks for after its last access. The tracker writes 10 cycles after
  track_valid. A tracked result cannot fall inside a search job, because the engine runs one transform at a time
  and an SF 7 transform takes about 580 cycles. A missed window is picked only once the engine is idle, so its
  write comes at least 17 cycles after the search result. A monitor on the port, in a scratch build of every run,
  found no cycle with both requests, search requests at most 11 cycles after a search result, and tracker
  requests no earlier than 1,178 cycles after one. The mutant would show only in the port on its own.
- The replay reading every ring at once. Ring reads and ring writes use opposite phases of ``ring_phase``, so the
  extra reads never meet a write, and their data is never selected.
- The lost reset of the peak detector's ``input_first``. It is reloaded from ``stream_valid``, which has a reset,
  at every clock edge, so it holds 0 after the first edge of any reset. Only a reset with no clock edge at all,
  which needs scan_mode to bypass the synchronizer, landing in the one cycle after bin 0 of a transform, could
  leave it set.
- The lost reset of the FFT engine's ``tag``. A clk_core reset of one cycle lasts three edges inside the block and
  leaves four of the seven tags. We placed such a reset in the last stage of reset_core's tracked job, on a copy of
  the RTL without the tag reset. The four stale bins entered the peak lists after the reset, but they carry the
  last bank read, and the first transform after the reset still returned the same peaks. The peak detector's
  stream assertion fired, but the mutant runs leave assertions out. A case that turns the stale bins into a
  different record was not built.

The control-logic bar was met before and after, and its five survivors were not worked on, except the
normalizer's ``measured``. That mutant starts a channel's level from its value before a reset. In the model, weaker
second bursts in reset_smp, down to an amplitude of 3, still decoded the same with it, so reset_smp was left as it
was.

Release run: the nine survivors
-------------------------------

The mutant check of the release run at 8323ea4 met both bars with 26 of 30 and 15 of 20 and left nine survivors.
We looked each one up in the check's mutated netlist before working on it, because a mutant of an expression
inside a loop over channels, or of one field of a register array, changes that one copy only. Our first tests for
96 and 109 used channel 2, as reset_smp did, and caught neither. That is how we found it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Outcome
   * - 9
     - tag[5].index of the FFT engine loses its reset (the other fields and tags keep theirs)
     - equivalent, reason below
   * - 11
     - the peak detector's input_first loses its reset
     - shows only with a reset that the interface excludes, reason below
   * - 14
     - ring 2 is read in every read slot of the replay unit
     - equivalent, reason below
   * - 16
     - a search request wins the burst-state port beside a tracker write
     - unreachable, reason below
   * - 96
     - channel 3's normalizer level is written in the cycles without a sample instead of those with one
     - caught by reset_smp
   * - 97
     - the replay unit loads start_r in every cycle
     - equivalent, reason below
   * - 99
     - channel 0 never counts as busy in the ring writer
     - caught by sf7_basic
   * - 101
     - bit 2 of the sample FIFO's write pointer is 1 where the pointer is incremented
     - caught by sf7_basic
   * - 109
     - channel 1's level is not rounded up at the sample reset event
     - caught by reset_smp

Sample FIFO and ring writer (101, 99). With 101 the write pointer runs 0, 5, 6, 7, 8, 13, 14, 15, so entries 1 to 4
are never written and the FIFO reads full after four chips. The read side still steps through all eight. In the
mutant runs the entries that are never written start as all ones, which is tag 7, and the ring writer drops them.
With 99 channel 0 takes a chip while its full word still waits for its write slot, and the chip is lost. In
operation neither shows, because a chip comes at most every 8 clk_smp cycles (18 clk_core cycles) and is popped
within 3, and a full word waits at most 2 cycles. Several chips wait in the FIFO only while clk_core stands still and
clk_smp runs, which the test controller protocol allows in scan mode: each trigger of scan_trig_smp gives two capture
pulses on clk_smp and none on clk_core. A spacing op with bit 16 set now sends the samples after it through such
patterns, four per sample, each an empty shift and a trigger, with the sample on the ports at the first capture
edge. sf7_basic sends 12 samples this way halfway through its second data symbol, so six chips wait when clk_core
runs again. The model takes them as ordinary samples at a spacing of 8, and the records do not change.

::

    99:  BENCH FAIL: row 0: received 00104001, expected 00100001 (flags 0, expected entry 29) at clk_core cycle 111476
    101: BENCH FAIL: row 0: received 00100301, expected 00100001 (flags 0, expected entry 29) at clk_core cycle 111386

Normalizer level (96). In operation the mutant writes the same level one cycle late, because the first-stage
registers hold until the next sample, at least 8 clk_smp cycles on. Once the clear after a reset ends, though, it
writes channel 3's level back from those registers, so the channel starts from its level before the reset (14,740
after reset_smp's first burst) instead of 0 and shifts its first 140 or so chips down by up to 4 more bits.
Search compares peaks with the mean bin power, so a window scaled down as a whole still finds its peak. The one
absolute comparison is the pairing, in which the down-chirp peak must beat the candidate's up-chirp peak of the
same window. reset_smp's bursts are now on channel 3, and the second one has a single up-chirp 4 chips after the
reset, found with RUN_MIN 1, at an amplitude of 90 over noise of 30. Its phase-1 window at base + 64 holds 68 chips
of the up-chirp and 60 of the down-chirp. In the model the up peak is the larger there (12.8 M against 12.0 M at
h = -1), so the window does not pair and the burst opens one window later. With the level kept, the up-chirp
chips are scaled down more (4.4 M against 7.4 M), the window pairs and the burst opens a symbol early. The
generator reruns the case in the model with the level kept through the reset and stops if no record changes.

::

    96:  BENCH FAIL: row 12: received 19198000, expected 181e3f80 (flags 0, expected entry 6) at clk_core cycle 144507

Level at the sample reset event (109). At the event the search of each channel restarts at its level, which the
ring writer has just rounded up past the dropped partial word. The mutant leaves channel 1's level at its last
written word, 4 chips lower, so channel 1's search walks its windows 4 chips earlier until the next restart. No
record depends on where the windows lie, but JOB_DROPS does, because a window is dropped once it is more than 1,020
chips behind the level. reset_smp now enables channel 1 and gives it one chip before the reset, so its walk restarts
at 4. After the second burst the engine is stopped while channel 1 alone gets samples up to 1,152 chips, which is
1,020 ahead of window 2 (4 + 2 x 64), and then restarted. Windows 0 and 1 are dropped and JOB_DROPS reads 2. A walk
from 0 has its window 2 at 128, 1,024 behind the level, and drops it too.

::

    109: BENCH FAIL: read responses: received d1000003, expected d1000002 (flags 0, expected entry 10) at clk_core cycle 225236

The other five change nothing that a port sequence allowed by the specification can show:

- 9. Despite its text, the mutant removes the reset of one field, the index of tag[5], from which the write-back
  address is formed a cycle ahead (in the mutated netlist the eight-bit register between tag[4].index and
  tag[6].index). An index is used in three places: the twiddle index (tag[0] only), the bank write address, which is
  loaded only when tag[6] is valid and a write-back, and stream_index, which the peak detector takes into its lists
  and into input_first only for a valid bin. Every valid bit keeps its reset, so a stale index after a reset always
  travels with a valid bit of 0 and is never used, even after a reset without a clock edge.
- 11. input_first is loaded in every cycle from ``stream_valid && stream_index == 0``, and stream_valid is held at 0
  in reset. Its only load, square_first, has a reset. The mutant therefore matches the design from the first clock
  edge inside a clk_core reset on, and nothing sees the difference before that edge. In functional mode every
  clk_core reset spans at least two edges of core_clk, because the controller holds its gate open in reset and the
  reset synchronizer releases the domain two edges after rst_core_n rises. A reset without an edge needs scan_mode
  high, where the synchronizer is bypassed. "Glacier-DEMOD interface" (section "Where requests meet", inputs during
  and after reset) and "Clock controllers and the test controller protocol" (section "Reset only in functional
  mode") allow a reset only while scan_mode is low.
- 14. The extra reads of ring 2 fall in read slots, the even cycles of ring_phase, and ring writes take the odd
  ones, so they never meet a write of ring 2 and leave its contents as they are. The replay unit takes a word only
  from the ring of its job's channel, two cycles after the read that it issued for that job. The extra read data
  reaches nothing unless the job is on channel 2, and then the design reads ring 2 in the same slots anyway.
- 16. The mutant acts only in a cycle in which the tracker requests while a search request is eligible. Counting
  from a search result in cycle s: the search reads its slot at s + 2 and wins, because the scheduler's read for its
  next job comes at s + 3 at the earliest and no open is pending. It asks for its write-back at s + 10 (s + 6
  without a read) and can lose one cycle there to a scheduler read, so its last request is at s + 11. The tracker
  requests exactly 10 cycles after track_valid. A tracked result comes more than 500 cycles after a search result,
  because the engine runs one job at a time and the scheduler picks none while the tracker is busy. A missed window
  reaches the tracker through a pick at s + 1 at the earliest and the steps S_SELECT, S_READ, S_WAIT, S_CAPTURE
  and S_MISS, so track_valid comes at s + 7 and the tracker request at s + 17 or later. A capture pattern only
  pauses this sequence. A monitor on the port in a scratch build of the bench found no cycle with both requests in
  any of the 11 runs, and the closest pair 592 cycles apart (reset_smp). The count holds for the scheduler and the
  search as they are, and a change to either one's steps needs it again.
- 97. start_r reaches only the oscillator, which takes r at its load, two cycles after job_start, and at every
  advance of the fill. The mutant loads start_r from job_r in every cycle, so it differs only if job_r changes between
  job_start and the last advance. The scheduler writes job_r only in S_PARAMS, two cycles before job_start, and
  reaches S_PARAMS only through a pick, which waits for in_flight to fall. in_flight rises after job_start and falls
  with the job's result, after the fill. A clk_core reset clears job_r but also the replay unit and the engine, and
  both designs load start_r at the next job_start.

Results of ``signoff run signoff/glacier_demod.toml --only design,bench,mutants -j 4`` on the changed tree, and
``--only coverage`` after it:

::

    PASS  bench        16 of 16 items passed, 41 s
    PASS  mutants      2 of 2 items passed, 464 s
        all:     86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
        control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 25 s

.. list-table::
   :header-rows: 1

   * - Check
     - Release run (8323ea4)
     - Changed tree
   * - Mutants, all modules
     - 26 of 30
     - 26 of 30, the four survivors equivalent as above
   * - Mutants, control logic
     - 15 of 20
     - 19 of 20, survivor 97 equivalent as above
   * - Coverage, lines / branches
     - 98.84 / 98.30 %
     - 98.99 / 98.42 %
   * - Bench runs, CPU (best of three, one after the other on the same machine)
     - 13.0 s
     - 13.4 s (reset_smp 0.52 s to 0.62 s)

The first coverage run on the changed tree failed before it simulated anything:

::

    ERROR coverage     1 of 2 items passed, 11 s
        error run: make exited with 2: Vbench___024root__0.cpp:2074:79: error: '__Vfork_1__sync' was not declared in this scope

With line coverage on, Verilator 5.046 split the bench's main sequence, now longer, between the declaration of the
fork that releases the first resets and its join. The bench now starts the two branches with ``join_none`` and
waits for both resets to be high, which releases them at the same times as before.

Two of the new tests rest on tuned stimulus. The catch of 96 depends on one window whose up peak beats its down
peak by about 7%, found for the noise seed of the case. The generator check keeps it, but a change of that burst
needs a new search. The catch of 101 and 99 depends on the capture path, since in operation the FIFO never holds
more than one chip. The bench's capture edges (the fourth and fifth clk_smp edges after the trigger) follow the
controller as it is. The mutant runs start every register at all ones. From another start, 101's four unwritten
entries could hold the tags of real channels, and the mutant would show in operation too, but no run checks that.
