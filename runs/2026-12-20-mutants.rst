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
