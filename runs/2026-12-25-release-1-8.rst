Release 1.8 runs: opening rate and SF 9 loop gain for long bursts, both configurations
======================================================================================

Release 1.8 mends the opening rate of a burst and the tracking loop's rate gain at SF 9, in the specification, the
model and the RTL of both configurations, for long SF 8 and 9 bursts that opened off their own rate and lost track.
The four-channel block is built by 2dbeb23 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone with
an empty build folder, 15:02 to 17:51). The derivative's run of the same commit, beside it, stopped in its ECO stage,
and so did a retry; its release 1.8 layout is open (Release 1.8 runs at 2dbeb23 and The derivative's stop, below).

.. image:: figures/release-1-8.png

Cause
-----

Traced in the model with release 1.7's opening and loop, on the four reported bursts (all 0.375 of a chip off the
grid, no noise): a clean SF 9 burst at RATE_STEP 8 (12 data symbols, 1.554 bin) decodes wrong from data symbol 4, a
clean SF 9 burst at RATE_STEP 3 (40, -0.711 bin) from 12, an SF 9 burst drifting up a step a symbol at RATE_STEP 2
(30, -0.044 bin) from 10, and clean bursts at RATE_STEP one step whose data all wrap within N/8 of the window's
middle from 32 (SF 9, 48 data symbols, 2.216 bin) and 127 (SF 8, 160, -0.167 bin), as reported.

- Opening. Every hypothesis within a few rate steps of a burst's own rate finds its preamble in the same window,
  because at SF 9 a step smears a window's peak by only 1/64 bin. Release 1.7 ran the down jobs h = -1, 0, +1, so
  h = -1 asked first and the others were merged as duplicates: a burst opened at -RATE_STEP whatever its drift, so
  RATE_STEP plus its drift off its own rate.
- Loop. eps leaves the dead zone only from about 0.3 bin of error, and a burst k steps off at SF 9 reaches half a
  bin about 13/k symbols later. At a rate gain of 1/32 the rate moved by about eps/32 step a reading, which turns
  one or two steps in that time, not three or eight.
- Mid-wrap rule. At a fractional start the loop leaves out the eps of symbols whose top three bits are 011 or 100,
  so a burst whose data all lie there has no loop and walks at its opening rate.

Fix
---

- The scheduler runs each search window's up and down jobs at h = 0, -1, +1 (sub-jobs 0 and 3 at h = 0), so a
  burst that the centre hypothesis finds opens at rate 0 at any RATE_STEP (specification, Scheduler; Preamble
  search, Open). The search slots and the opening rate are keyed on the hypothesis, not on the order, so nothing
  else changes. A clean burst then opens at its own rate and needs no loop, which covers the clean bursts with
  mid-wrap data too.
- The tracker's rate change at SF 9 is ferr >> (SF - 2) = 2 (2 eps + 1) in 1/32 steps (gain 1/8), with the
  frequency step 4 (2 eps + 1); SF 7 and 8 keep ferr >> SF (gain 1/32). In the RTL, cycle 7's SF 9 branch becomes
  two shifts (specification, Burst tracker).

Ports, registers, record format, the row word and the interface's timing are unchanged.

Study (model, scripts not in the tree; the committed forms are ``make sweep_long`` and ``make population_long``):

- The hypothesis order alone, on 180 bursts of 100 data symbols (SF 7 to 9, RATE_STEP 1, 2, 3, 8, drift 0,
  +-RATE_STEP and RATE_STEP / 2, random and mid-wrap data, one draw): 42 lost against 58 with release 1.7's order. It
  decodes the four reported bursts and the SF 8 one.
- The SF 9 rate gain, with the centre first, on the 90 bursts of such a draw with random data: 6 lost at 1/32, 5 at
  1/16, 1 at 1/8, 3 at 1/4; with noise of 150 on an amplitude of 1,000 (two draws) 8 and 8 at 1/32, 1 and 3 at 1/8,
  2 and 0 at 1/4. At 1/8 on every SF the noisy draws lost 1 and 4, one more than at SF 9 alone (an SF 8 burst with
  one symbol wrong), so SF 7 and 8 keep 1/32. At 1/4 a burst drifting two steps down at RATE_STEP 2 was lost. On
  release 1.7's long sweep (170 bursts) every gain from 1/32 to 1/8 decoded all 170.
- eps of mid-wrap symbols, traced with the loop frozen on 32 SF 9 bursts drifting a step a symbol either way (four
  at each start fraction, 70 data symbols), mean eps in 1/64 bin by the error d of the symbol:

  .. list-table::
     :header-rows: 1

     * - Start fraction (eighths)
       - Other symbols, d from -0.45 to -0.25, -0.25 to -0.1, 0.1 to 0.25, 0.25 to 0.45 bin
       - Mid-wrap symbols, the same
     * - 0
       - -5.8, -0.9, -0.1, +4.8
       - -7.3, -1.2, +0.1, +6.2
     * - 1
       - -7.4, -1.8, -0.1, +4.8
       - -3.7, -0.1, -0.9, +6.3
     * - 2
       - -8.4, -3.1, -0.3, +5.1
       - -1.3, +0.1, -2.9, +1.1
     * - 3
       - -9.7, -4.0, -0.1, +5.6
       - +1.7, +1.2, -4.8, -6.5
     * - 4
       - -9.3, -3.0, +1.6, +7.5
       - +5.6, +2.8, -3.9, -7.1
     * - 5
       - -6.6, -1.4, +2.4, +8.7
       - +5.1, +3.6, -2.4, -2.3
     * - 6
       - -6.3, -1.1, +1.7, +7.4
       - -1.2, +1.7, -1.0, +1.3
     * - 7
       - -6.3, -1.1, +0.5, +5.4
       - -5.5, +0.0, -0.8, +3.7

  At fractions 3 to 5 a mid-wrap symbol's eps takes the sign against the error at every error; at 0, 1 and 7 it
  follows the error about as the other symbols' does, and at 2 and 6 it is weak and mixed. The loop still leaves all
  of them out at a fractional start, so a burst whose data all lie there keeps its opening rate (Not done, below).

Tests before the mend
---------------------

``sf9_sweep`` (both configurations) ends with two of the reported bursts on channel 1, each from a fresh search
base, its first up-chirp 170.375 chips into the channel's stream: the clean SF 9 burst at RATE_STEP 8 (12 data
symbols from the LCG seed 86356, 1.554 bin) and the clean SF 9 burst at the reset RATE_STEP whose 48 data symbols
(seed 70998) all lie between 3N/8 and 5N/8 (2.216 bin). Its expected records come from the mended model (8166c06);
the case check holds every data symbol to the one sent, the close to MAX_SYMBOLS, and the hypothesis that finds each
of the three long bursts first to h = 0. All 24 case files were generated again; records changed in back_to_back,
half_bin, sf_change, workload and sf9_sweep.

With these cases, the RTL before the mend (2955e5f's) fails sf9_sweep in both configurations at its first burst,
whose opening rate changed:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 30 s
         fail run/case=sf9_sweep,spacing=21: BENCH FAIL: row 8: received 107ff000, expected 107fff80 (flags 0,
         expected entry 1) at clk_core cycle 296941

Scratch cases holding only the two new bursts, generated the same way and not committed, fail that RTL at data
symbol 2 of the RATE_STEP 8 burst (value 432, eps +5 against -1) and at data symbol 1 of the mid-wrap burst (value
207, eps -2 against -1), in both configurations. With the mended RTL (2dbeb23) all 12 runs pass in both
configurations (``signoff run --only bench``: 17 of 17 items, 45 s and 52 s of CPU on a loaded machine).

``test_sf9_sweep_sees_frequency_error`` failed with the mended model: the first burst now opens at rate 0 and keeps
the search's frequency, a multiple of 2^14, so every oscillator phase falls on a step of the sine table and an odd-
sample frequency 8 (of 2^24) a pair too fast moves none of them. A search over the first burst's offset and phase
with a drift of eight steps a symbol found no near-tie of its first two symbols that the error turns. The test now
asks that some record of the run changes under the error; two eps of the long burst on channel 0 do.

Model
-----

On the model of 8166c06 (2dbeb23 has the same model):

- 44 of 44 self-tests (``test_loop_update`` holds the SF 9 rate change); ``gen_cases.py --check`` 24 of 24 same.
- ``make sweep`` 100% at every SF with and without noise, ``make sweep_5ch`` 100% on every channel (run on the
  working tree before the commit, with the same model).
- ``make sweep_busy`` and ``make sweep_busy_5ch`` (two processes each): 100% decoded, every burst under test found by
  h = 0; at SF 9 the finding window's down results at most 88, 120 and 144 samples after readiness for h = 0, -1
  and +1 at four channels (112, 156 and 184 at five), step 1 at most 92 (116); the traffic's late SF 9 finds drop
  step 1 in 861 of 5,759 openings (1,400 of 7,679 at five), as before.
- ``make sweep_long`` (175 bursts, seed 1505): all decoded in full; release 1.7's opening and loop 170, all but the
  five reported bursts. Seeds 77 and 4242: 175 of 175 each; release 1.7's opening and loop 169 and 170.
- ``make population_long``: clean SF 9, 0 of 128 lost (release 1.7's 0); drifting SF 9 at RATE_STEP one step, 0 of
  96 (release 1.7's 4, all drifting up two steps); the span draws (seeds 50 and 51, 360 bursts), 10 of 180 lost with
  random data (release 1.7's 28) and 73 of 180 with mid-wrap data (91). The specification's Long bursts gives the
  table by drift. 34 of those bursts are decoded by release 1.7 and lost now, all drifting at -RATE_STEP, which
  release 1.7 opened at their own rate.

Release 1.8 runs at 2dbeb23
---------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and ``make signoff_5ch THREADS=6 SIGNOFF_FLAGS=--record`` of
2dbeb23, each in a clean clone with an empty build folder, started side by side at 15:02, with the model
measurements above on two processes beside them. The four-channel run ended at 17:51 (2 h 49 min). The derivative's
run stopped in its ECO stage (The derivative's stop, below).

Four-channel verdicts:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 43 s
         note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 376 s
   OPEN  mutants      1 of 2 items passed, 1559 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 2679 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN glacier_demod (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record
   make signoff: every check passed

It is not signed off: the mutant check catches 25 of 30 against 26, with the survivors of release 1.7 (7, 9, 11, 13
and 15; in control logic 94 and 97, 18 of 20), and the item stays open on its row in signoff/pending. Every other
item passed, and every project check passed with its failing input. runs/signoff.csv now holds this run's figures
for the four-channel block; the derivative's rows stay those of its release 1.7 run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four channels
   * - Placement, setup WNS
     - -0.075 ns
   * - Clock tree stage, setup; hold at the fast corner
     - -0.016 ns; +0.044 ns
   * - Global route, setup; hold at the fast corner; overflow
     - +0.144 ns; +0.052 ns; 0
   * - Detailed route, violations; run time
     - 0; 1,709 s
   * - Routed, before the ECO: setup; hold at the fast corner
     - +0.106 ns; -0.025 ns
   * - ECO stage: rounds; cells added and resized; run time
     - 2 (82 added and 4 resized, then 11 added); 2,876 s
   * - Sign-off setup, slow corner: func and capture; shift
     - +0.156 ns; +1.896 ns
   * - Sign-off setup, typical and fast corners, func
     - +1.698 ns; +2.421 ns
   * - Sign-off hold, slow, typical and fast corners: func and capture
     - +0.194, +0.110, +0.059 ns
   * - Sign-off hold, fast corner, shift
     - +0.059 ns
   * - Power at the workload; clock network; registers; SRAMs; logic
     - 45.06 mW; 17.59 mW; 16.71 mW; 6.43 mW; 4.32 mW
   * - IR drop, worst rail
     - 0.099% (1.19 mV, VDD)
   * - Synthesized cells; logic cells; registers
     - 129,608; 62,210; 10,715
   * - Placed cells; utilization at the floorplan
     - 88,172; 62.39%, 63.16% with the spares
   * - Wire length; vias
     - 4,188,204 um; 574,770
   * - Coverage, lines and branches
     - 98.83%, 98.40%
   * - Worst slew, slow corner (limit 0.6 ns)
     - 0.596 ns (_137202_/A1)

The worst setup endpoint is u_config_output.room_one from close_valid (+0.156 ns, 20 cells, 505 um on its longest
net); ``make setup_classes`` after the ECO stage reads register data 18 and gate copy enable 2 among the worst 20
(the gate copy enables from +0.285 ns), and at global route register data 20. The bench reaches two tracker lines
fewer than release 1.7's: the rate add's borrow (burst_tracker.sv line 737) and the quotient's negative clamp (430).
No bench burst now turns its rate down across a byte of the rate word, since every burst opens at rate 0.

``make check_clock_tree`` (parasitics scaled from the typical SPEF of the views), slow and fast corner:

.. code-block:: text

   clk_core  func     slow   clk_core    8673     2.083     2.446     0.363  pass
   clk_smp   func     slow   clk_smp     2025     1.608     1.891     0.283  pass
   clk_core  func     fast   clk_core    8673     0.831     0.974     0.143  pass
   clk_smp   func     fast   clk_smp     2025     0.627     0.735     0.108  pass
   clk_core  shift    slow   clk_scan    8673     1.924     2.287     0.363  pass
   clk_smp   shift    slow   clk_scan    2025     1.459     1.741     0.282  pass
   CHECK CLOCK TREE PASS: 12 rows, insertion at most 2.7 ns, skew at most 0.6 ns

Scan chains: six on clk_core (1,436 or 1,437 flops) and two on clk_smp (1,006 and 1,007), every chain shifts (``make
scan_shift``). Views read back within 20 ps on every port, mode and corner (largest difference 0.004 ns), with the
spare list. The outline, pins and spare islands are release 1.5's (59 islands, 1,239 spare gates and flops, reach
133.0 um; the frozen table and the die area goal passed).

The derivative's stop
---------------------

The derivative's stages up to detailed routing ended normally: placement -0.191 ns, clock tree stage +0.057 ns and
+0.032 ns at the fast corner, global route +0.058 ns and +0.056 ns with no overflow, detailed routing 0 violations
in 1,984 s; routed before the ECO -0.053 ns and -0.015 ns at the fast corner. ECO round 0 added 68 cells and resized
13, and its reading after routing left seven mode hold endpoints under the floor (the worst rate_step[15] at -0.004
ns in shift). Round 1 stopped at its setup repair, on its one endpoint under the stage's 0.15 ns margin
(u_scheduler.open_down_early, +0.028 ns):

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout11260/X' and net 'net11252' at grid
   (1760400, 514800): found route to 1 pins, expected 4
   Error: eco.tcl, 465 RSZ-0074

net11252 is a fanout buffer's net with four loads (three buffers and an o21ai) that no round had edited; its guides
in round 0's database cover the grid cell of each of its five pins, and the driver shares its cell with one load.
Three attempts failed on the same net and the same error:

- d7b17f2: the setup repair caught RSZ-0074 and ran again with -skip_buffering. The first attempt had already moved
  the endpoint to +0.055 ns; the second stopped the same way. The stage ran again from the routed database in a
  clean restart of the run, 16:44 to 17:30. 0e5f9b2 takes the retry out again.
- Scratch run of round 1 on round 0's database, not committed: a full global route ahead of the incremental
  session, so that every net's route is the router's own. The same error, at the same place.
- Scratch run of round 1, not committed: the setup repair without buffer removal (-skip_buffer_removal). It got
  further, to +0.091 ns on the endpoint after ten iterations (two cells resized, seven pin swaps), while
  RSZ-0075 (makeBufferedNet failed) named 13 other drivers, and then stopped with RSZ-0074 on another net
  (net11634, fanout11642/X, 1 of 2 pins reached).

- Scratch run of round 1, not committed: the setup repair by sizing and pin swaps alone (-sequence sizeup,swap),
  which builds no tree from a route. It ended without an error: the endpoint at +0.126 ns on placement estimates
  (two cells resized, nine pin swaps), the hold repair 7 cells, 93 nets changed and 117 routed again with 0
  violations, and no miss after routing, so the stage would have ended there. Its reading after routing is
  +0.034 ns of setup at the slow corner and +0.057 ns of hold at the fast corner, and +0.034 ns is under the
  +0.10 ns that ``make check_setup_margin`` asks in func and capture, which the stage does not count as a miss.

So in a round that starts from an ECO round's database the router's routes of many nets in that part of the block
do not reach their pins, and a full global route ahead of the session does not change that; round 0, on the routed
stage's database, has no such stop. The cause was not found. The next place to look is what the incremental
global router takes from a database that an earlier ECO round wrote (DRT-0245, "skipped writing guide updates to
database", is printed in round 0).

The derivative's release 1.8 layout, views and sign-off are therefore open, and its release 1.7 layout and views
(191ca61) stand, with release 1.7's function. Its release 1.8 RTL, model and bench are in the tree and pass (bench
12 of 12, ``signoff run --only bench``).

Not run or not checked
----------------------

- The four-channel block was not laid out again at 0e5f9b2, whose flow is 2dbeb23's; the commits after 2dbeb23
  change only the ECO stage (and back) and documents.
- The derivative's layout and sign-off at release 1.8 (above).
- No RTL simulation runs the reported SF 9 case 2 (RATE_STEP 3) or case 3 (drift at RATE_STEP 2); the model
  decodes them (``make sweep_long``).
- The bench's coverage of the tracker's rate borrow and negative quotient clamp (above); no case was added for them.
- The populations are measurements without a verdict; no check holds their counts.
- The mid-wrap eps table comes from a scratch trace, not from a committed script.
