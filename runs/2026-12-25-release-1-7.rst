Release 1.7 runs: tracking loop for long bursts that open a rate step off, both configurations
================================================================================================

Release 1.7 mends the tracking loop of both configurations, which let a long SF 9 burst that opened a rate step or
more off walk out of its bins. The four-channel block was laid out again by ``make signoff THREADS=8`` of 798b197
(the mended RTL and release 1.6's flow) in a clean clone with an empty build folder, from 03:31 to 06:20. The
derivative's run is given below: it stopped twice, once in global placement and once in the ECO stage, and the
flow was mended at its cause each time.

.. image:: figures/release-1-7.png

Tracking loop
-------------

Cause. A burst without drift usually opens at h = -1, whose down job runs first (specification, Rate resolution),
and at SF 9 a rate one step off walks the tone 1/64 bin a symbol. Release 1.6's loop held the rate in whole steps
and moved it by round((2 eps + 1) / 64) steps at SF 9, so only a single eps of 16/64 bin or more moved it; every
smaller reading was dropped. The frequency path (gain 1/8, dead zone from -4 to 3) cannot hold a walk of 1/64 bin a
symbol on an error signal that hardly moves below 0.3 bin. Traced in the model with release 1.6's loop, the clean
SF 9 burst of the report (-1.47 bin, 0.375 of a chip off the grid) reads eps of -3 to +3 through data symbol 15
while its error grows to about 0.25 bin; from symbol 16 to 32, at errors of about 0.28 to 0.48 bin, symbols whose
value lies within N/8 of N/2 read -6 to -11 and symbols near 0 or N read +5 to +13. The mean is positive, but the
rate path sees no single reading of 16, and from symbol 33 the tone passes half a bin: the peak moves to the
neighbouring bin, the symbol decodes one bin high and eps reads -21 from that bin. A value near N/2 puts the chirp's
wrap, where the replay's linear interpolation bends phase and gain most (the band edges), in the middle of the
window, and that reads as a frequency error of the wrong sign once the true error passes a quarter of a bin.

Fix. The loop holds the rate in 1/32 steps, r_b whole and five fraction bits q in the row word's bits 4:0 (zero
until now), and the rate change is ferr >> SF cut toward zero, so each reading outside the dead zone moves the rate
by its share (specification, Burst tracker). At a start fraction other than 0 the eps of a symbol whose three top
bits are 011 or 100 is left out of the loop (its record keeps it). Gains (1/8, 1/32), dead zone and centring are
release 1.6's, and at SF 7 and 8 the new rate change equals the old one before rounding. In the RTL the scheduler
passes q and the fractional-start flag with the row, cycle 7 adds the mid-wrap test to the dead zone, and cycle 8's
adds widen to 15 bits (rate with fraction) and 14 bits (frequency, bits 15:4).

Study (model, scripts not in the tree; the committed form is ``make sweep_long``). On release 1.6's long sweep plus
the report's two SF 9 bursts (170 bursts), decoded in full:

.. list-table::
   :header-rows: 1

   * - Loop
     - Decoded in full
     - Notes
   * - release 1.6
     - 161
     - both report bursts lost
   * - error signal (Pp - Pm) / (Pp + Pm) instead of the parabola, dead zone 4 or none
     - 143 and 144
     - linear near zero, but the fractional start leaves about a tenth of P0 in each neighbour, so it reads up to
       -10 on a tone in its bin
   * - the refinement's ratio table on the larger neighbour (full window)
     - 86
     - the same leakage read as about 0.24 bin
   * - rate in 1/32 steps alone
     - 162
     - both report bursts decoded; loses a clean SF 7, a noisy SF 8 and an SF 9 burst drifting up a step that
       release 1.6 decodes
   * - rate in 1/32 steps, symbols within N/4 of N/2 left out
     - 168
     - loses an SF 9 burst drifting up two steps that release 1.6 decodes
   * - rate in 1/32 steps, symbols within N/8 of N/2 left out (release 1.7)
     - 170
     -
   * - rate in 1/32 steps, symbols within 3N/8 of N/2 left out
     - 161
     - too few readings left at SF 9

Release 1.7's loop was then run on two other draws of the random bursts (seeds 77 and 4242, 340 bursts, now
``make sweep_long`` with ``--seed``): 339 decoded in full. The one miss is an SF 9 burst drifting up two rate steps
a symbol that opens at h = -1, three steps off; release 1.6's loop loses it too (specification, Known limitations,
Long bursts).

Tests before the mend
---------------------

``sf9_sweep`` (both configurations) ends with the report's clean SF 9 burst on channel 0: 40 data symbols from the
LCG seed 38560, -1.47 bin, its first up-chirp 170.375 chips into the channel's stream, RATE_STEP back at one step,
found with search on and tracked with search off at spacing 8. Its expected records come from the mended model
(21ebaf4); the case check holds every data symbol to the one sent, the close to MAX_SYMBOLS, and the opening to
h = -1 under every timing variant. All 24 cases were generated again, and only sf9_sweep and sf9_sweep_5ch changed.
The RTL before the mend (6548d2e's, with these cases) fails that run in both configurations and passes the other
eleven:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 28 s
         fail run/case=sf9_sweep,spacing=21: BENCH FAIL: row 0: received 005d0091, expected 005d0011 (flags 0,
         expected entry 24) at clk_core cycle 1143069

(the long burst's data symbol 17 with eps 1 where the mended loop reads 0; the model with release 1.6's loop goes on
to decode symbols 33 to 39 one bin high). With the mended RTL (798b197) all 12 runs pass in both configurations.
The model's self-tests pass 44 of 44 (``test_loop_update`` rewritten, ``test_mid_wrap`` added) since de7fa25: they
had first been run before the case files were generated again, and a CI run of 9942b6f in a clean clone failed
``test_sf9_sweep_sees_frequency_error``, which expected sf9_sweep's run to deliver exactly the symbols 511, 256 and 1
and now got the long burst's 40 as well; the test now reads the first burst's row alone. And ``make sweep``
(100% at every SF, with and without noise), ``make sweep_5ch`` (100% on every channel) and ``make sweep_busy_5ch``
(100% decoded; the traffic's late SF 9 finds drop step 1 in 1,400 of 7,679 openings, as in release 1.6) pass on the
model of 21ebaf4. ``make sweep_long`` at bc744c6: 170 of 170 decoded in full (release 1.6's loop 161).

Four-channel verdicts
---------------------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 32 s
         note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 326 s
   OPEN  mutants      1 of 2 items passed, 1261 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 2495 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
         fail excepted_endpoints: 13828, recorded as 13784 (within 0.02)
   SIGNOFF FAIL glacier_demod (not signed off): 28 passed; failed: record; open: mutants; not applicable: lock, rebuilt, levels, faults
   make signoff_release: some checks failed, see above

The run was started without ``SIGNOFF_FLAGS=--record``, which the release procedure asks for after a change that
moves the main figures, and one figure moved: 13,828 endpoints under timing exceptions against release 1.6's 13,784
(the new flops of the loop). ``signoff run signoff/glacier_demod.toml --record --only exceptions --out
build/signoff/record_exceptions`` on the same build then renewed that check's three figures in runs/signoff.csv
(SIGNOFF PARTIAL, exceptions 3 of 3 passed). The other recorded figures stay release 1.6's; the run's own lie within
2% of them (record 17 of 18). The full sign-off was not run again, so its verdict stays FAIL on record, with every
other item passed or, for the mutants, open on its row in signoff/pending. Every project check passed, each with its
failing input; ``make signoff_release`` ended "some checks failed" on sign-off's exit alone.

The mutant check drew the survivors of releases 1.5 and 1.6 (7, 9, 11, 13 and 15; in control logic 94 and 97), none
in the tracker's loop or the scheduler's new fields. The bench's runs took 46 s of CPU in all as sign-off read them
(the sf9_sweep run 5.7 s alone with the long burst, against 2.1 s before), over the 40 s that the bench aims for;
gatesim passed in 2,495 s inside the run.

Four-channel stages
-------------------

.. list-table::
   :header-rows: 1

   * - Stage, slow corner unless given
     - Four-channel block
   * - Placement, setup WNS
     - -0.028 ns
   * - Clock tree stage, setup; hold at the fast corner
     - +0.149 ns; +0.040 ns
   * - Global route, setup; hold at the fast corner; overflow
     - +0.192 ns; +0.046 ns; 0
   * - Detailed route, violations; run time
     - 0; 1,652 s
   * - Routed, before the ECO: setup; hold at the fast corner
     - -0.054 ns; -0.036 ns
   * - ECO stage: rounds; cells added and resized; run time
     - 2; 66 and 3; 2,814 s

Four-channel sign-off figures
-----------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typ
     - Setup, fast
     - Hold, slow
     - Hold, typ
     - Hold, fast
   * - func and capture
     - +0.183 ns
     - +1.602 ns
     - +2.366 ns
     - +0.209 ns
     - +0.110 ns
     - +0.061 ns
   * - shift
     - +1.334 ns
     - +3.467 ns
     - +4.701 ns
     - +0.209 ns
     - +0.110 ns
     - +0.061 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (fc6dd37)
     - Release 1.7 (798b197)
   * - Power at the workload; clock network; registers; SRAMs; logic
     - 44.73 mW; 17.39 mW; 16.62 mW
     - 44.86 mW; 17.43 mW; 16.69 mW; 6.43 mW; 4.31 mW
   * - Synthesized cells; logic cells; registers
     - 129,281; 61,994; 10,636
     - 129,611; 62,196; 10,716
   * - Placed cells
     - 87,916
     - 88,206
   * - Wire length; vias
     - 4,151,002 um; 573,311
     - 4,183,206 um; 576,262
   * - IR drop
     - 0.104% (1.25 mV)
     - 0.099% (1.19 mV)
   * - Coverage, lines and branches
     - 98.92%, 98.49%
     - 99.01%, 98.60%

The outline, pins and spare islands are release 1.5's (3,462.24 x 865.62 um; the frozen table and the die area goal
passed; 59 islands, 1,239 spare gates and flops, reach 133.0 um). Coverage rose: the rate add's carry and borrow
selects in cycle 9 are now reached (the long SF 9 burst's rate crosses from -1 to 0 steps, across the boundary of
r_b's low byte). The frequency add's borrow select (burst_tracker.sv line 742) is still not reached, nor are the
clamp of a saturated quotient (lines 426 and 427) and the saturated miss count (line 705).

``make check_clock_tree`` (parasitics scaled from the typical SPEF of the views):

.. code-block:: text

   clk_core  func     slow   clk_core    8674     2.083     2.478     0.395  pass
   clk_smp   func     slow   clk_smp     2025     1.474     1.813     0.339  pass
   clk_core  func     fast   clk_core    8674     0.843     1.009     0.166  pass
   clk_smp   func     fast   clk_smp     2025     0.580     0.708     0.128  pass
   clk_core  shift    slow   clk_scan    8674     1.917     2.312     0.395  pass
   clk_smp   shift    slow   clk_scan    2025     1.305     1.644     0.339  pass
   CHECK CLOCK TREE PASS: 12 rows, insertion at most 2.7 ns, skew at most 0.6 ns

Scan chains: six on clk_core (1,436 or 1,437 flops) and two on clk_smp (1,006 and 1,007), 10,634 flops, every
chain shifting (``make scan_shift``). Views read back within 20 ps on every port (largest difference 0.005 ns).
Setup endpoint classes after the ECO: register data 13, gate copy enable 4, input port 3 (worst +0.183 ns,
``u_scheduler.search_ready[0]`` from ``level[3]``); the gate copy enables of the scheduler's clock gates, release
1.5's finding, are now at +0.211 ns and no longer the worst.

Five-channel derivative
-----------------------

First run, ``make signoff_5ch THREADS=6`` of 798b197, from 03:31: global placement stopped with GPL-0307
(divergence). The fenced region ``ring_4_read`` (64 flops in 785 x 18.9 um, 26% of its area) held an overflow of
about 0.15 from iteration 110 on, because the flops sit under the macro's data pins above the density target, while
the rest of the block was still spreading. When the design's wirelength had grown by more than a fifth over its
value at that region's lowest overflow and the region's overflow rose 0.02 over that minimum, the placer's
per-region divergence test fired, and with no snapshot saved (the regions' average overflow was still above 0.25)
it stopped. A smaller ``-max_phi_coef`` (1.03) only moved the stop to iteration 280, and
``-disable_revert_if_diverge`` does not change the test. With six rows (d1c9e07) the region converges at iteration 2
(overflow 0.099) and the global placement of the same netlist ends at iteration 360, worst slack before repair
-290 ps against release 1.6's -308 ps; seven rows behave the same.

Second run, of d1c9e07, from 03:50: placement, clock tree, global route (setup +0.057 ns, hold +0.051 ns at the
fast corner, no overflow) and detailed route (0 violations, 1,825 s) passed, and ECO round 1 stopped with EST-0104
(inconsistent parasitics state). The stage moves input port cells to their ports through the database after the
parasitics estimator is set up, and the estimator only marks those nets; a repair command that starts with marks
pending refuses. A limit or macro-margin buffer inserted ahead of the repairs had cleared the marks as a side effect
in every earlier round; that round had none. 5fd447f set the nets again after the moves (placement estimates, the
extracted parasitics read over them, placement estimates again for the moved cells' nets), and its round 1 stopped
at the first port hold buffer instead, after a setup repair that found nothing to do. The same round run by hand
with the nets set again just ahead of the port holds went on through the port holds, the hold repair and the mode
holds into routing, and 9942b6f sets them again ahead of each hold repair. The third run, of 9942b6f from the
routed database of the second (the stages before the ECO stage are unchanged), started at 06:46.

The third run's ECO round 0 (10 port hold buffers, 39 mode hold endpoints mended by the flow's own repair) and
round 1 (8 port hold buffers, 2 mode hold delay cells) both passed their repairs with the nets set again. The stage
ended at 07:36 after the two rounds: 83 cells added and 9 resized, no miss after routing, 0 router violations. The
final stage read, with extracted parasitics:

.. code-block:: text

   slow  setup WNS    0.308 ns  TNS      0.000 ns  hold WNS    0.200 ns  TNS      0.000 ns
   fast  setup WNS    2.268 ns  TNS      0.000 ns  hold WNS    0.060 ns  TNS      0.000 ns

.. image:: figures/release-1-7-5ch-unsigned.png

The run was writing the views at 07:43, with sign-off and the project checks still to come, when this record was
written. Its result is not in it, and the derivative's layout and views stay release 1.6's.

Not run or not checked
----------------------

The four-channel sign-off was not run again in full after the exceptions figures were renewed, so its verdict
stays FAIL on the record item. ``signoff run --release`` was not run, because the mutant item is open and it would
fail on it. The derivative's release 1.7 layout and sign-off are open (above); its RTL, bench (12 of 12 runs) and
model are release 1.7's. The ECO stage's parasitics step ran through the derivative's whole ECO stage in the third
run, and not yet on the four-channel block. No timing simulation puts a reset inside an edge's window, so release
1.6's crossing mend stays argued. The loop studies' scripts are not in the tree; ``make sweep_long`` with
``--seed`` is their committed form. No metal-only ECO was made on the new layout.
