Release 1.7 runs: tracking loop for long bursts that open a rate step off, both configurations
================================================================================================

Release 1.7 mends the tracking loop of both configurations, which let a long SF 9 burst that opened a rate step or
more off walk out of its bins. The four-channel block was first laid out by ``make signoff THREADS=8`` of 798b197
(the mended RTL and release 1.6's flow) in a clean clone with an empty build folder, from 03:31 to 06:20. The
derivative's runs stopped twice, once in global placement and once in the ECO stage, and the flow was mended at its
cause each time (d1c9e07, 9942b6f). Release 1.7 is then built by one commit, 191ca61, in both configurations: ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` and ``make signoff_5ch THREADS=6 SIGNOFF_FLAGS=--record``, each in a
clean clone with an empty build folder, side by side from 08:57 (Release 1.7 runs at 191ca61,
below). The 798b197 run stays in this record; its figures are superseded.

.. image:: figures/release-1-7-191ca61.png

.. image:: figures/release-1-7-5ch.png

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

Four-channel run at 798b197: verdicts
-------------------------------------

The routed layout of the 798b197 run:

.. image:: figures/release-1-7.png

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

Four-channel run at 798b197: stages
-----------------------------------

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

Four-channel run at 798b197: sign-off figures
---------------------------------------------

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

The third run was writing the views at 07:43, with sign-off and the project checks still to come, when the machine
stopped and ended it. It never reached sign-off. Its ECO and final figures above are the same, to the last digit
printed, as those of the derivative's run at 191ca61 (below), which built every stage again from an empty folder.

Release 1.7 runs at 191ca61
---------------------------

191ca61 holds release 1.7's RTL and model, the derivative's six-row fence (d1c9e07) and the ECO stage that sets the
nets' parasitics again after it moves port cells and ahead of each hold repair (9942b6f). Both configurations were
built by it, each in a clean clone with an empty build folder, side by side: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from 08:58 to 12:10 (3 h 12 min) and ``make signoff_5ch THREADS=6 SIGNOFF_FLAGS=--record``
from 08:58 to 12:27 (3 h 29 min). The load stayed near 14 during layout and rose to about 23 while both sign-offs
ran.

Verdicts:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1502 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 3729 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN glacier_demod (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record
   make signoff: every check passed

   OPEN  mutants      1 of 2 items passed, 2603 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN glacier_demod_5ch (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   make signoff: every check passed

Neither configuration is signed off: the mutant check catches 25 of 30 against 26 in both, with the survivors of
release 1.6 (four channels 7, 9, 11, 13 and 15, in control logic 94 and 97; five channels 7, 11, 13, 16 and 17, in
control logic 97), and the item stays open on its row in signoff/pending. Every other item passed, gatesim with
24 of 24 runs in each (3,729 s and 4,036 s), and every project check passed with its failing input. Both runs wrote their figures to
runs/signoff.csv (``--record``), which now holds the figures of these two runs. The bench's runs took 44 s of CPU in
all at four channels and 41 s at five as sign-off read them, over the 40 s that the bench aims for.

The four-channel stages up to detailed routing gave the figures of the 798b197 run to the last digit printed
(placement -0.028 ns; global route +0.192 ns, hold +0.046 ns at the fast corner, no overflow; routed before the
ECO -0.054 ns and -0.036 ns), since their inputs are the same; detailed routing took 1,519 s. The ECO stage is
9942b6f's: it took two rounds (51 cells added and 3 resized, then 17 added; no miss after routing, 0 router
violations, 3,165 s), against 66 added and 3 resized at 798b197. The derivative's stages up to detailed routing gave
the second run's figures of d1c9e07 (global route +0.057 ns, hold +0.051 ns, no overflow; 0 violations, 1,842 s),
and its ECO stage the third run's (71 added and 8 resized, then 12 added and 1 resized; final stage +0.308 ns and
+0.060 ns at the fast corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - Four channels
     - Five channels
   * - Placement, setup WNS
     - -0.028 ns
     - -0.206 ns
   * - Clock tree stage, setup; hold at the fast corner
     - +0.149 ns; +0.040 ns
     - +0.204 ns; +0.036 ns
   * - Global route, setup; hold at the fast corner; overflow
     - +0.192 ns; +0.046 ns; 0
     - +0.057 ns; +0.051 ns; 0
   * - Detailed route, violations; run time
     - 0; 1,519 s
     - 0; 1,842 s
   * - Routed, before the ECO: setup; hold at the fast corner
     - -0.054 ns; -0.036 ns
     - +0.178 ns; -0.003 ns
   * - ECO stage: rounds; cells added and resized; run time
     - 2; 68 and 3; 3,165 s
     - 2; 83 and 9; 3,201 s
   * - Sign-off setup, slow corner: func and capture; shift
     - +0.183 ns; +1.330 ns
     - +0.158 ns; +2.009 ns
   * - Sign-off setup, typical and fast corners, func
     - +1.603 ns; +2.367 ns
     - +1.583 ns; +2.298 ns
   * - Sign-off hold, slow, typical and fast corners: func and capture
     - +0.208, +0.110, +0.061 ns
     - +0.198, +0.111, +0.061 ns
   * - Sign-off hold, fast corner, shift
     - +0.058 ns
     - +0.055 ns
   * - Power at the workload; clock network; registers; SRAMs; logic
     - 44.86 mW; 17.44 mW; 16.69 mW; 6.43 mW; 4.31 mW
     - 48.81 mW; 19.04 mW; 17.73 mW; 6.98 mW; 5.07 mW
   * - IR drop, worst rail
     - 0.099% (1.19 mV, VDD)
     - 0.079% (0.94 mV, VDD)
   * - Synthesized cells; logic cells; registers
     - 129,611; 62,196; 10,716
     - 139,547; 66,813; 11,640
   * - Placed cells; utilization at the floorplan
     - 88,207; 62.42%, 63.19% with the spares
     - 94,848; 53.15%
   * - Wire length; vias
     - 4,183,180 um; 576,289
     - 5,354,494 um; 626,262
   * - Coverage, lines and branches
     - 99.01%, 98.60%
     - 99.01%, 98.50%
   * - Worst slew, slow corner (limit 0.6 ns)
     - 0.589 ns
     - 0.599 ns

``make check_clock_tree`` and ``make check_clock_tree_5ch`` (parasitics scaled from the typical SPEF of the views),
slow corner and fast corner:

.. code-block:: text

   clk_core  func     slow   clk_core    8674     2.083     2.478     0.395  pass
   clk_smp   func     slow   clk_smp     2025     1.473     1.813     0.340  pass
   clk_core  func     fast   clk_core    8674     0.843     1.009     0.166  pass
   clk_smp   func     fast   clk_smp     2025     0.580     0.708     0.128  pass
   clk_core  shift    slow   clk_scan    8674     1.917     2.312     0.395  pass
   clk_smp   shift    slow   clk_scan    2025     1.304     1.644     0.340  pass
   CHECK CLOCK TREE PASS: 12 rows, insertion at most 2.7 ns, skew at most 0.6 ns

   clk_core  func     slow   clk_core    9221     2.154     2.515     0.361  pass
   clk_smp   func     slow   clk_smp     2403     1.472     1.763     0.291  pass
   clk_core  func     fast   clk_core    9221     0.876     1.015     0.139  pass
   clk_smp   func     fast   clk_smp     2403     0.594     0.703     0.109  pass
   clk_core  shift    slow   clk_scan    9221     1.985     2.346     0.361  pass
   clk_smp   shift    slow   clk_scan    2403     1.322     1.613     0.291  pass
   CHECK CLOCK TREE PASS: 12 rows, insertion at most 2.7 ns, skew at most 0.6 ns

Scan chains: at four channels six on clk_core (1,436 or 1,437 flops) and two on clk_smp (1,006 and 1,007); at five
channels six on clk_core (1,527 or 1,528) and two on clk_smp (1,195 and 1,196); every chain shifts (``make
scan_shift``, ``make scan_shift_5ch``). Views read back within 20 ps on every port, mode and corner (largest
difference 0.006 ns at four channels, 0.005 ns at five), with the spare list at four channels. The outline, pins
and spare islands are release 1.5's at four channels (59 islands, 1,239 spare gates and flops, reach 133.0 um; the
frozen table and the die area goal passed) and release 1.4's at five.

Setup endpoint classes after the ECO stage (``make setup_classes``): at four channels register data 13, gate copy
enable 4, input port 3 (worst +0.183 ns, ``u_scheduler.search_ready[0]`` from ``level[3]``; the gate copy enables
at +0.211 ns); at five channels register data 12, gate copy enable 7, SRAM output 1
(worst +0.158 ns, the enable of a copy of the gate ``_253850_`` from ``u_config_output.write_pointer[2]``; the
gate copy enables of the output FIFO's clock gates hold 4 of the worst 5). At global route the worst 20 were all
register data in both configurations.

Long-burst populations
----------------------

``make population_long`` (tests/model/long_population.py, on the model of 191ca61, one process beside the two
layout runs) decoded populations of long bursts, all SF 9 and 0.375 of a chip off the grid,
with random data and offsets within 3 bins, with the present loop and with release 1.6's:

.. code-block:: text

   seed 40, clean: 64 bursts, 0 lost with the present loop, 1 with release 1.6's loop
   seed 41, clean: 64 bursts, 0 lost with the present loop, 1 with release 1.6's loop
   seeds 40, 41, 42, drift +1: 24 bursts, 0 lost with the present loop, 1 with release 1.6's loop
   seeds 40, 41, 42, drift -1: 24 bursts, 0 lost with the present loop, 0 with release 1.6's loop
   seeds 40, 41, 42, drift +2: 24 bursts, 4 lost with the present loop, 8 with release 1.6's loop
   seeds 40, 41, 42, drift -2: 24 bursts, 0 lost with the present loop, 2 with release 1.6's loop

(the drift lines sum the script's per-seed lines). The four bursts lost drift up two steps a symbol and lose 48 to
51 of their 60 data symbols; release 1.6's loop loses three of them too and decodes the fourth (seed 40, -2.57
bin). The model's draws here give release 1.6's loop 1 of 64 clean and 2, 6 and 3 of 32 drifting. No check holds these counts, and the
loop was not changed for the drift of two steps (specification, Long bursts).

The drifting SF 9 burst in the RTL
----------------------------------

The SF 9 burst drifting up one step a symbol from 0.49 bin, the second fixed SF 9 burst of ``make
sweep_long``, was run once through the RTL, as a bench case made for the purpose and not committed. The case
generator's own functions (model/gen_cases.py), called from a script outside the tree in a scratch clone of
0a9156a, wrote a case of that burst: SF 9 on channel 0, 0.49 bin at the first up-chirp drifting up one rate step a
symbol, 170.375 chips into the channel's stream, 60 data symbols from x(0) = 74379, TRACK with LOSS_LIMIT 7 and
MAX_SYMBOLS 60 (60 closes the burst after its last symbol), one input every 34 clk_smp cycles and
every 8 once search is paused. Its expected records come from the model, which decodes all 60 symbols. The
top-level testbench ran it in Icarus with the kit's cell and SRAM models, built as the four-state reset simulation
builds them:

.. code-block:: text

   RTL of 191ca61:
   case drift_report: 63 records, 61 matched, 0 optional skipped, 0 case reads, 2 own reads
   BENCH PASS                                                  (1,544 s)

   release 1.6's RTL (fc6dd37), the same testbench and case:
   BENCH FAIL: row 0: received 00160389, expected 00160309 (flags 0, expected entry 10) at clk_core cycle 883641

With the mended RTL the 60 symbols and the close arrive as sent. Release 1.6's RTL differs first at data symbol 9,
whose eps reads +7 where the mended loop reads +6 (the value, 88, is the same); the testbench stops at the first
difference, so the later slips (from data symbol 17 on in the model with release 1.6's loop) were not seen in
that run. A Verilator build of the same
sources with the kit's cell models did not bring cfg_ready up after reset, so Icarus was used. The case is not in
the bench, which holds 12 runs and is over its 40 s aim already.

Not run or not checked
----------------------

The 798b197 four-channel sign-off was not run again in full after its exceptions figures were renewed; the runs at
191ca61 supersede it, and their sign-offs wrote every recorded figure with ``--record``, so the record item was not
judged against a reference in them. ``signoff run --release`` was not run, because the mutant item is open and it
would fail on it. The databases of the runs at 191ca61 were not compared byte for byte with those of the earlier
runs: the stages' printed figures matched, nothing more was checked. No timing simulation puts a reset inside an
edge's window, so release 1.6's crossing mend stays argued. The loop studies' scripts are not in the tree; ``make
sweep_long`` with ``--seed`` and ``make population_long`` are their committed forms. No metal-only ECO was made on
the new layouts. The worst slow-corner slews (0.599 ns at five channels, 0.589 ns at four) pass the 0.6 ns limit by
1 and 11 ps; nothing was done to widen that margin.
