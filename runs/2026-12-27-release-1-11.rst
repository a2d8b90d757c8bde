Release 1.11 runs: the burst opening near half a symbol and the first data symbol's gains
======================================================================================

Release 1.11 mends two faults of the burst opening in the RTL of both configurations (specification, Preamble
search and Burst tracker; Changes since release 1.0) and lays both configurations out again in their outlines. The
four-channel block is built by 0db212f and the derivative by cd8c9f6, whose RTL and flow are the same but for the
ECO stage's retry below, which the derivative's run did not need.

.. image:: figures/release-1-11.png

.. image:: figures/release-1-11-5ch.png

Causes
------

- Opening near half a symbol. The pairing's T_d took delta < N/2 to mean that the window that found the preamble
  starts in the first down-chirp. That window holds N - delta samples of the last up-chirp and delta of the first
  down-chirp, and near delta = N/2 its two powers are nearly equal, so noise, peaks between bins or a burst's own
  rate decided which was larger. A burst found there with delta just below N/2 was placed a symbol early (its first
  record carried the second down-chirp and each later one the data symbol before it), and one whose window missed
  it with delta just above N/2 was found by the next window and placed a symbol late. In the model, an SF 9 burst in
  noise of 300 per component at delta 253.7, an SF 9 burst drifting 8 rate steps a symbol at delta 248.7 and an SF 8
  burst in noise at delta 120.2 were all placed a symbol early by release 1.10's rule. The model's sweeps and the
  bench had kept delta N/8 (the bench N/12) from N/2, so they never met this.
- First data symbol. At a fractional start a symbol whose chirp wraps within N/8 of the window's middle can be read
  up to about a quarter of a bin off (the replay's interpolation bends the phase near the band edges, which lie at
  the wrap, and the start's rounding to eighths leaves up to 1/16 of a cycle of phase step there). Release 1.9's
  first-symbol gains (3/8 a symbol on rate) took that error for a rate. A clean SF 7 burst 0.69 of a sample off the
  grid whose first data symbol was N/2 refined to a fraction of 6/8, read eps -18 on that symbol, went to r_b -105
  (about 0.1 bin a symbol) and decoded one high from its eighth data symbol on.

Mends (cd8c9f6)
---------------

- Preamble search. Between delta = N/4 and 9N/16 the chirp of T_d comes from the window's own up job: a window
  whose up job continued the run (pu not 0) starts in the last up-chirp. Below N/4 and from 9N/16 on delta decides
  as before. The search registers pu != 0 in its MATCH step; the start offset uses it in PAIR_OFFSET.
- Burst tracker and scheduler. A data job marked for the first-symbol gains whose symbol is mid-wrap (value's top
  three bits 011 or 100) at a fractional start takes the ordinary gains, and the tracker returns the mark with its
  write-back (done_acquire), so that the scheduler keeps it for the row's next data job. The scheduler passes the
  job's fraction to the tracker (track_fractional).
- Model, cases and tests: model/search.py and model/system.py as above; preamble_phases' second part (an SF 8 burst
  found 7.8 samples below delta = N/2 in noise, and the SF 7 burst above); reset_smp's second burst 34 chips after
  the reset; the model's tests test_opening_near_half_symbol and test_first_symbol_mid_wrap; the sweeps draw each
  start's whole-sample part over the whole symbol (4fdcf41).

Checks of the mends before the layout runs: ``signoff run --only design,bench`` passed in both configurations (12
runs each). On scratch trees of 4fdcf41 the bench failed preamble_phases with release 1.10's preamble search
(57b7e35's rtl/preamble_search.sv: row 12 received 0x191c8000, a weak record, where the first data symbol was
expected) and with release 1.10's tracker, scheduler and top (row 0's second record, eps), and with all four files
of 57b7e35 also back_to_back, sf9_sweep, sf_change and half_bin, whose eps after a mid-wrap first symbol changed.
``python3 tests/model/run.py``: 46 of 46 passed.

Model sweeps (model of cd8c9f6, each start's whole-sample part drawn over the whole symbol, one or two processes
each beside the layout runs): ``make sweep`` 1,440 of 1,440 decoded with the refinement (release 1.2's opening
1,061), largest residuals 0.098 sample and 0.061 bin; ``make sweep_5ch`` 100% on every channel; ``make
sweep_half_bin`` 449 and 379 misdecoded with release 1.0's pairing and the down-neighbour rule, 19 broken by the
latter; ``make sweep_busy`` and ``make sweep_busy_5ch`` every burst under test decoded with step 1 kept; ``make
sweep_long`` 180 of 180 at seeds 1505, 77 and 4242; ``make population_long`` none lost of 128 clean, 96 drifting and
360 span bursts, none in its limit draw up to 1.25 times the loop's reach, and 1, 4 and 1 of six at SF 9, 8 and 7 at
1.5 times (release 1.10's first-symbol rule on the same draw: 1, 1 and 0). The specification gives the tables.

Runs
----

Both runs started at 18:20 in clean clones with empty build folders, side by side:
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of cd8c9f6 and ``make signoff_5ch THREADS=6
SIGNOFF_FLAGS=--record`` of cd8c9f6. The machine also ran the model sweeps above on one or two processes, the
scratch bench runs and, from 18:53 to 19:23, a CI run under ``nice``.

ECO stop. The four-channel run stopped in its ECO stage at 19:18. Round 0's setup repair (repair_timing -setup,
the 0.15 ns margin, two endpoints at the gate copies of clk_core tap 7 at +0.105 ns) resized two gates and swapped
the inputs of two, and then ended with ``[ERROR GRT-0703] No segment was found in the routing that connects to the
pin position``. A session of the same round on the routed database with the repair limited to sizing
(ECO_SETUP_SEQUENCE=sizeup) resized the same two gates to +0.132 ns and went on into routing. 0db212f makes the
stage run such a round once more that way, as it already did for RSZ-0074, and the run went on at 0db212f from the
ECO stage at 19:26 (its earlier stages' inputs did not change). Its ECO summary reads ``round 0 ran again with setup
repaired by sizing alone (GRT-0703)``.

.. code-block:: text

   four channels (0db212f)                                 five channels (cd8c9f6)
   PASS  design       14 of 14 items passed, 2 s           PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 46 s          PASS  bench        17 of 17 items passed, 40 s
   PASS  placement    3 of 3 items passed, 50 s            PASS  placement    3 of 3 items passed, 33 s
   PASS  size         2 of 2 items passed, 57 s            PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 80 s            PASS  structure    7 of 7 items passed, 45 s
   PASS  grid         7 of 7 items passed, 99 s            PASS  antenna      1 of 1 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 114 s           PASS  grid         7 of 7 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 192 s           PASS  equiv        6 of 6 items passed, 150 s
   PASS  crossings    17 of 17 items passed, 230 s         PASS  macros       11 of 11 items passed, 221 s
   PASS  macros       11 of 11 items passed, 254 s         PASS  parasitics   3 of 3 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 256 s           PASS  electrical   28 of 28 items passed, 265 s
   PASS  electrical   28 of 28 items passed, 257 s         PASS  corners      15 of 15 items passed, 272 s
   PASS  corners      15 of 15 items passed, 266 s         PASS  slack        63 of 63 items passed, 272 s
   PASS  slack        63 of 63 items passed, 272 s         PASS  crossings    17 of 17 items passed, 272 s
   PASS  frozen       2 of 2 items passed, 304 s           PASS  coverage     3 of 3 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 307 s           PASS  clocks       21 of 21 items passed, 416 s
   PASS  clocks       21 of 21 items passed, 493 s         PASS  constrained  26 of 26 items passed, 417 s
   PASS  constrained  26 of 26 items passed, 494 s         PASS  exceptions   3 of 3 items passed, 417 s
   PASS  exceptions   3 of 3 items passed, 494 s           PASS  sdc          31 of 31 items passed, 417 s
   PASS  sdc          31 of 31 items passed, 494 s         PASS  routing      6 of 6 items passed, 601 s
   PASS  drc          3 of 3 items passed, 2412 s          PASS  drc          3 of 3 items passed, 1422 s
   PASS  lvs          11 of 11 items passed, 3445 s        PASS  lvs          11 of 11 items passed, 3126 s
   PASS  routing      6 of 6 items passed, 3492 s          PASS  power        4 of 4 items passed, 3868 s
   PASS  power        4 of 4 items passed, 3554 s          OPEN  mutants      1 of 2 items passed, 4120 s
   PASS  ir           2 of 2 items passed, 3812 s          PASS  ir           2 of 2 items passed, 4132 s
   OPEN  mutants      1 of 2 items passed, 4307 s          PASS  rtl          7 of 7 items passed, 4286 s
   PASS  rtl          7 of 7 items passed, 4377 s          PASS  gatesim      24 of 24 items passed, 5943 s
   PASS  gatesim      24 of 24 items passed, 5286 s        PASS  goals        3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN glacier_demod (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels,
   faults, record
   SIGNOFF OPEN glacier_demod_5ch (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
   rebuilt, levels, faults, record

The four-channel verdict came at 22:06, the derivative's at 21:53. Both runs wrote their 16 figures to
runs/signoff.csv (the record item), and those rows are in the tree now.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four channels (0db212f)
     - Five channels (cd8c9f6)
   * - Sign-off verdict
     - SIGNOFF OPEN: 28 passed, mutants open
     - SIGNOFF OPEN: 27 passed, mutants open
   * - Setup, slow corner: func and capture; shift
     - +0.164 ns; +1.918 ns
     - +0.120 ns; +1.881 ns
   * - Hold, fast corner, every mode
     - +0.055 ns
     - +0.061 ns
   * - Power at the workload; clock network
     - 44.17 mW; 16.34 mW (goal at most 18 mW)
     - 50.22 mW; 20.26 mW (no clock goal at five channels)
   * - IR drop, worst rail
     - 0.071% (0.85 mV)
     - 0.073% (0.88 mV)
   * - Worst clock slew (sign-off's clock_slew_ps)
     - 73.61 ps
     - 69.66 ps
   * - Synthesized cells; placed cells; cell area
     - 139,468; 94,877; 1,562,799 um2
     - 148,744; 101,232; 1,690,507 um2
   * - Clock tree stage (setup, hold at the fast corner; placement parasitics)
     - -0.132 ns, +0.045 ns
     - -0.127 ns, +0.037 ns
   * - Global route (setup, hold at the fast corner); overflow
     - +0.126 ns, +0.044 ns; 0
     - -0.218 ns, +0.054 ns; 0
   * - Detailed route: violations; run time
     - 0; 1,553 s
     - 0; 2,247 s
   * - ECO stage: rounds; cells added and resized; run time
     - 2 (77 and 10, then 21 and 1); 3,469 s, round 0 twice (GRT-0703)
     - 2 (98 and 8, then 4 added and 18 removed); 2,678 s
   * - Final stage, extracted parasitics (setup, hold at the fast corner)
     - +0.266 ns, +0.065 ns
     - +0.295 ns, +0.063 ns
   * - Gatesim
     - 24 of 24, 5,286 s
     - 24 of 24, 5,943 s
   * - Bench's CPU in the run
     - 63 s (40 s aim)
     - 70 s
   * - Mutants
     - 25 of 30, 18 of 20 in control logic; survivors 7, 9, 11, 13, 15; 94, 97
     - 25 of 30, 19 of 20; survivors 7, 11, 13, 16, 17; 97
   * - Coverage (sign-off's figures)
     - 99.13% of lines, 98.74% of branches
     - 99.13% of lines, 98.65% of branches
   * - Scan chains
     - 7 on clk_core (1,349 flops each), 1 on clk_smp (2,013)
     - 6 on clk_core (1,665 or 1,666), 2 on clk_smp (1,195 and 1,196)
   * - Stage run times (s): synth, floorplan, pdn, scan, place_global, place, cts, route_global
     - 55, 12, 4, 35, 27, 105, 246, 449
     - 55, 16, 4, 40, 30, 161, 306, 547

By clock tree level at four channels (scripts/power_levels.py on the run's power/instances.tsv and final netlist):
controllers 0.17 mW, port buffers 0.07 mW, trunk feeds and branches 1.04 mW, taps 1.36 mW (74), balance buffers
0.24 mW (20), group buffers 4.58 mW (279), clock gates and gate copies 3.38 mW (1,586), ungated leaf drivers 4.24 mW
(375), leaf drivers behind a gate copy 1.40 mW (1,586); ungated registers 13.28 mW (2,208). The clock network takes
0.25 mW more than release 1.10's 16.09 mW, within its goal.

Project checks
--------------

Five channels: the run's own ``make signoff_5ch`` ran the project checks after sign-off and ended ``make signoff:
every check passed`` at 22:07. check_floorplan (55.51%, fences of ring 4's read registers and the drop counter),
check_clocking on the final netlist (14,221 clock pins, 38 excepted), the controller simulation, the four-state reset
simulation (Icarus), check_clock_tree (table below), scan_shift (eight chains, 1,794 shift cycles), check_views
(within 0.020 ns on every port, mode and corner; largest difference 0.006 ns), check_setup_margin (+0.120 ns in func
and capture, at u_scheduler.row_window[454] from done_shift[4]) and setup_classes (register data 20 among the worst
20 endpoints at global route; register data 19 and gate copy enable 1 after the ECO stage) passed, and each caught
its failing input.

.. list-table::
   :header-rows: 1

   * - Five channels, ``make check_clock_tree_5ch``
     - func and capture, slow
     - func and capture, fast
     - shift, slow
     - shift, fast
   * - clk_core earliest to latest (skew)
     - 2.159 to 2.587 ns (0.428)
     - 0.894 to 1.051 ns (0.157)
     - 2.008 to 2.437 ns (0.429)
     - 0.835 to 0.991 ns (0.156)
   * - clk_smp earliest to latest (skew)
     - 1.382 to 1.847 ns (0.465)
     - 0.558 to 0.722 ns (0.164)
     - 1.219 to 1.683 ns (0.464)
     - 0.495 to 0.659 ns (0.164)

Four channels: the run's own ``make signoff`` ran the project checks after sign-off and ended ``make signoff: every
check passed`` at 22:22. check_floorplan (65.57%, 66.33% with the spares; 59 islands, reach 133.0 um), check_clocking
on the final netlist (13,262 clock pins, 37 excepted, 118 spare flops unclocked), the controller simulation, the
four-state reset simulation (Icarus), check_clock_tree (table below), scan_shift (eight chains, 2,141 shift cycles),
check_views (within 0.020 ns on every port, mode and corner; largest difference 0.004 ns), check_setup_margin
(+0.164 ns in func and capture, at u_scheduler.row_ready[2] from level[0]) and setup_classes (register data 17 and
gate copy enable 3 among the worst 20 endpoints at global route; register data 18 and gate copy enable 2 after the
ECO stage) passed, and each caught its failing input.

.. list-table::
   :header-rows: 1

   * - Four channels, ``make check_clock_tree``
     - func and capture, slow
     - func and capture, fast
     - shift, slow
     - shift, fast
   * - clk_core earliest to latest (skew)
     - 2.232 to 2.556 ns (0.324)
     - 0.882 to 1.022 ns (0.140)
     - 2.071 to 2.395 ns (0.324)
     - 0.820 to 0.959 ns (0.139)
   * - clk_smp earliest to latest (skew)
     - 1.467 to 1.773 ns (0.306)
     - 0.562 to 0.688 ns (0.126)
     - 1.314 to 1.620 ns (0.306)
     - 0.501 to 0.628 ns (0.127)

clk_core's latest register is 144 ps inside the 2.7 ns limit (release 1.10: 86 ps).

CI
--

``.ci/run`` in a clean clone of 68f3894 (the RTL, model, cases and tests of this release, before the ECO stage's
retry and the derivative's thread default) with an empty HOME and a bare environment, under ``nice`` beside the two
layout runs, passed in 1,850 s (30 min 50 s): the shared part in 1,038 s, the four-channel block in 1,789 s and the
derivative in 1,850 s. After the runs, ``.ci/run`` in a clean clone of 9c8418a (this record's commit) with an empty
HOME and a bare environment, alone on the machine, passed in 894 s (14 min 54 s): the shared part in 264 s, the
four-channel block in 853 s and the derivative in 894 s, with both mutant checks open at 25 of 30.

Not run or not checked
----------------------

- A clean ``make signoff`` and ``make signoff_5ch`` of the final commit were not run; their record items compare
  with the rows these runs wrote.
- Near delta = N/2 the search's rule leaves two cases (specification, Known limitations, Timing near half a
  symbol): a window that holds both chirps whose up part misses the threshold between N/2 and 9N/16 at a weak
  signal, and a window in the down-chirps whose up job matches by chance. Neither was met in the sweeps or cases,
  and neither is measured.
- Beyond the loop's reach the limit draw loses more bursts than with release 1.10's first-symbol rule (6 against 2
  of 18 at 1.5 times the reach). Within the reach nothing is lost.
- An SF 9 burst of the scratch populations at an offset of 2.534 bin was paired a sample early and a bin off
  (refinement step 1 ended at u = -131) and decoded none of its symbols, with either rule. That is the pairing's
  reach (Known limitations, Half-bin offsets), not one of these faults, and it was left alone.
- The bench's CPU in the runs (63 s and 70 s) stays over its 40 s aim; preamble_phases grew from 0.37 M to 1.41 M
  clk_core cycles.
