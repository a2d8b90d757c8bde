Refinement step 1's reach at five channels
==========================================

Refinement step 1 reads a window that starts 5N/8 before the down-chirps, so at SF 9 it must be picked within
188 + d samples of its finding window becoming ready (specification, Known limitations, Refinement reach at five
channels). The design review's probe put the five-channel case at the edge of that reach (design review, finding
5.8). We measured it with the reference model at the nominal input rate, with every channel enabled and busy. Both
runs were made with the model and sweep of the working tree after 5652ce5. Nothing in the model changed for them.
The sweep gained a mode, ``--busy``, and a target, ``make sweep_busy`` (``make sweep_busy_5ch`` for the derivative).

What the model times
--------------------

The model's scheduler keeps the RTL's order (module scheduler). Whenever the engine falls idle it picks a tracked
row first, in round robin of rows, and otherwise a search job, in round robin of channels with the turn passing
after every job. A window is ready once the ring writer has landed the word that completes it, and the level moves
in words of four samples as the RTL's does. Durations are the model's nominal estimates: 2,700 clk_core cycles for
a 512-point job from pick to result (the bench measures 2,644 from job start), a search result 6 cycles later and
the open at once. Two differences from the RTL remain. The RTL waits for the tracker's write-back before it picks
again after a tracked job, so it takes step 2 straight after step 1, where the model runs one other job between
them. The model's transform is also about 2% longer, which makes its lateness slightly larger than the RTL's.

The busy sweep
--------------

Each of the sweep's 1,440 bursts (jobs 0 to 59 of SF 7, 8 and 9, with and without noise, four bursts a job) runs
alone on the last channel. Its inputs are those it has in the four-channel sweep, after 12 symbols of its
channel's noise, so its windows keep their alignment. Every other channel carries four bursts at the same SF,
2.75 symbols apart and each 3 dB above the one before, which open before the burst under test arrives and last
past its end (the table gives the rows that were busy at its open). All channels are enabled together, so their search windows become ready
within one round of inputs and the last channel is served last in every turn. The inputs come 26, 25, 26, 25 and
26 clk_smp cycles apart, 128 cycles a round, which is 500 ksample/s a channel (32 cycles apart at four channels).
RUN_MIN is 2, LOSS_LIMIT 3 and MAX_SYMBOLS 0, and a burst counts as decoded when its first three symbol records
carry the values sent. By contrast, ``make sweep_5ch`` puts one three-symbol burst on each channel at 105 clk_smp
cycles a round, so each channel tracks one burst.

Lateness is the level at step 1's pick past the level at which the finding window became ready, and the margin is
what the ring's reach of 1,020 samples still held of step 1's window at the pick. ``make sweep_busy_5ch`` ended::

  SF        h -1/0/+1   least d   step 1 most   least margin   down -1/0/+1 most    busy rows
  7           480/0/0        16            24            804            24/36/40    14, 15.85
  8           480/0/0        32            56            584            52/72/88    15, 16.00
  9           480/0/0        64           116            137         112/156/184    15, 16.00
  4 processes, 1180 s, 4657 s of CPU
  SWEEP PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Five channels (``make sweep_busy_5ch``)
     - Four channels (``make sweep_busy``)
   * - Bursts decoded in full, SF 7, 8, 9, with and without noise
     - 100% in all six (1,440)
     - 100% in all six (1,440)
   * - Step 1 windows dropped
     - 0
     - 0
   * - Rows busy on the other channels at the open, least and mean (of 16 or 12)
     - 14 and 15.85 (SF 7), 15 and 16.00 (SF 8 and 9)
     - 9 and 11.87 (SF 7), 11 and 12.00 (SF 8 and 9)
   * - SF 9: step 1 picked after the finding window became ready, at most
     - 116 samples
     - 92 samples
   * - SF 9: least margin at step 1's pick
     - 137 samples
     - 161 samples
   * - SF 9: the finding window's down results at h = -1, 0, +1, at most
     - 112, 156, 184 samples
     - 88, 120, 144 samples
   * - The design review's probe, h = -1 and +1
     - 138, 190 samples
     - 111, 147 samples
   * - Wall time (CPU time)
     - 1,180 s (4,657 s)
     - 876 s (3,482 s)

Both runs shared the machine with a flow run, so their times are not those of an idle machine.

Why no burst under test missed
------------------------------

Every burst under test was found by h = -1, the first down job of its window. The sweep's bursts have no frequency
drift, so that job pairs them before h = 0 and +1 come. Their down-chirps start N/8 to 3N/8 after a window start (64 to 192 samples at SF 9), since the
sweep keeps delta N/8 away from N/2 in both window phases. The reach at SF 9 was therefore at least 252 samples,
against at most 116 used. The case of finding 5.8, a burst found by h = +1 with d under about 6 samples, does not
occur in the sweep. From the figures above, step 1 follows the finding result by about one job (2,700 cycles, 4.7
samples at 576 cycles a sample), so a burst found by h = +1 at five channels would get step 1 about 189 samples
after the window became ready and lose it for d below about 1 sample. At four channels that is about 149 samples,
which leaves 39 + d. These two figures are derived from the run and were not measured on such bursts.

The traffic's openings
----------------------

The bursts of the other channels lost step 1 at SF 9 when they were found late:

.. list-table::
   :header-rows: 1

   * - Configuration
     - SF 9 openings
     - Step 1 dropped
     - d of the dropped ones
     - d of the kept ones
   * - Five channels
     - 7,679
     - 1,400
     - -255 to -70
     - -102 to 256
   * - Four channels
     - 5,759
     - 861
     - -254 to -91
     - -120 to 256

None was dropped at SF 7 or 8, where the reach is 812 + d and 604 + d samples. A negative d means that the window
that found the burst starts after its down-chirps do. We traced one such opening (SF 9 clean, job 0, burst 0, the
second burst of channel 1). Its three up-chirps overlapped the windows that found the channel's first burst, and
that find cleared the phase 0 slot at window 2048, so phase 0 had only one more whole up window (2560) and never
reached RUN_MIN. Phase 1 then found the burst at window 3328, 125 samples past its down-chirps' start, and step 1
was already out of reach.
This is the late finding that Known limitations (Timing at a fraction of a sample) names, and the sweep's own
bursts, one to a channel, are not found that way.

Failing inputs
--------------

The new mode was run twice on a bad input, on job 0 of each SF and noise setting only. With the inputs twice as fast as the nominal rate
(``--round 64``) step 1 was dropped for all 16 bursts under test at SF 8 and 9, 10 of those 16 still decoded, and
the run ended ``SWEEP FAIL`` on the four shares below 95%. With the traffic taken out (the number of bursts a
channel set to 0 for that run) every burst decoded, and the run ended ``miss: 24 bursts opened while another
channel tracked no burst`` and ``SWEEP FAIL``. The sweep's existing modes gave the same rows and tables as before
for SF 7 jobs 45 to 59, at four and five channels.

Not run
-------

- No bench run measures this reach. The RTL was not run at this load, and ``workload_5ch`` still pauses its input
  at each group's opening.
- No burst under test had a frequency drift, so none was found by h = 0 or +1, and none had d below N/8.
- Only the last channel in the turn carried the burst under test, and all channels ran at one SF.
- Only the model's nominal timing estimates were used, not its fast and slow sets.
- The traffic's decoding was not scored.
