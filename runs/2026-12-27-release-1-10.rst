Release 1.10 run: the four-channel clock tree's taps and group buffers
======================================================================

Release 1.10 is a new layout of release 1.9's four-channel function with buf_8 taps and buf_4 group buffers in
the clock tree (specification, Clock trees), for the clock network's power goal of at most 18 mW. It is built by
f9d6f4b (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder, from 06:44).
The derivative's flow settings give it release 1.9's cells, and it stays release 1.9's.

.. image:: figures/release-1-10.png

Cause
-----

``make signoff`` of 6f9906b from a clean checkout failed two items: the clock network's power (18.416 mW, at most
18 mW) and the record's excepted_endpoints (14,196 against 14,204 in runs/signoff.csv).

- Clock network. By tree level in the release 1.9 run of 7dcfef9 (scripts/power_levels.py), the taps took 2.24 mW and
  the group buffers 5.78 mW of the 18.341 mW. Both switch in every cycle, whatever the clock gates do, and a buf_16 tap drives at
  most eight group buffers or cluster drivers near it, a buf_8 group buffer eight gate copies or leaf drivers.
- Record. runs/signoff.csv held the figures of the release 1.9 run of 7dcfef9, while the tree synthesizes b89d6bc's
  peak detector text. Its synthesis has the same cell and flop counts (139,264 and 11,526, the same flop names) but
  another mapping (1,764,134 um2 of cells in synthesis against 1,769,346 um2 at 7dcfef9), so a run of the tree gives
  other figures. Which endpoints moved in and out of the exceptions was not traced; the release 1.10 run, on the
  same netlist, reads 14,196 as the report did.

Trial
-----

From the placed database of 6f9906b (``make cts THREADS=8`` in a clean clone), the clock tree stage was run again
at THREADS=2 with three settings, and each database read for clock power (typical corner, placement parasitics,
propagated clocks, every clock pin at its clock's activity, so gated leaves count as ungated here) and for clock
latency at the slow corner (placement parasitics, no derate). Scratch scripts, not in the tree.

.. list-table::
   :header-rows: 1

   * - Taps; group buffers
     - Clock tree cells (mW)
     - Taps; group buffers (mW)
     - Latest clk_core register (ns)
     - Setup WNS; hold WNS at the fast corner (ns)
   * - buf_16; buf_8 (6f9906b)
     - 23.32
     - 1.41; 3.57
     - 2.65
     - +0.043; +0.041
   * - buf_8; buf_8
     - 22.87
     - 1.00; 3.56
     - 2.66
     - +0.051; +0.043
   * - buf_16; buf_4
     - 22.33
     - 1.25; 2.76
     - 2.76
     - +0.056; +0.044
   * - buf_8; buf_4
     - 21.85
     - 0.84; 2.75
     - 2.76
     - +0.049; +0.044

The latest clk_smp register stayed at 1.77 ns in all four. The four-channel block takes buf_8 taps and buf_4 group
buffers: sign-off read clk_core's insertion at 2.484 ns in release 1.9, so about 0.11 ns more stays under the
2.7 ns limit. The derivative's insertion was 2.588 ns in release 1.4 and it has no clock power goal, so its cells
stay.

Release 1.10 run at f9d6f4b
---------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of f9d6f4b in a clean clone with an empty build folder, from 06:44;
a CI run beside it in its first 23 minutes. The stages (seconds): synth 101, floorplan 25, pdn 7, scan 109,
place_global 85, place 205, cts 547, route_global 785, route 2,337, eco 6,109, final 108, gds 11, views about 1,000;
sign-off from about 09:55 to 11:21. The placed database equals the trial's (``cmp``), and the clock tree stage read
the same summary figures as the trial's buf_8 / buf_4 database.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 44 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  grid         7 of 7 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  parasitics   3 of 3 items passed, 216 s
   PASS  electrical   28 of 28 items passed, 219 s
   PASS  corners      15 of 15 items passed, 230 s
   PASS  slack        63 of 63 items passed, 250 s
   PASS  macros       11 of 11 items passed, 308 s
   PASS  crossings    17 of 17 items passed, 312 s
   PASS  frozen       2 of 2 items passed, 313 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  clocks       21 of 21 items passed, 388 s
   PASS  sdc          31 of 31 items passed, 389 s
   PASS  constrained  26 of 26 items passed, 389 s
   PASS  exceptions   3 of 3 items passed, 389 s
   PASS  lvs          11 of 11 items passed, 1263 s
   PASS  routing      6 of 6 items passed, 1917 s
   PASS  drc          3 of 3 items passed, 3048 s
   OPEN  mutants      1 of 2 items passed, 3220 s
   PASS  power        4 of 4 items passed, 3328 s
   PASS  ir           2 of 2 items passed, 3483 s
   PASS  rtl          7 of 7 items passed, 3540 s
   PASS  gatesim      24 of 24 items passed, 4871 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN glacier_demod (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.10 (f9d6f4b)
     - Release 1.9 (7dcfef9)
   * - Sign-off verdict
     - SIGNOFF OPEN: 28 passed, mutants open
     - SIGNOFF FAIL: 27 passed, goals failed (clock power), mutants open
   * - Power at the workload; clock network
     - 43.84 mW; 16.09 mW
     - 46.08 mW; 18.341 mW
   * - Taps; group buffers (scripts/power_levels.py)
     - 1.35 mW (74 buf_8); 4.53 mW (275 buf_4)
     - 2.24 mW (buf_16); 5.78 mW (buf_8)
   * - Setup, slow corner: func and capture; shift
     - +0.128 ns; +1.685 ns
     - +0.128 ns
   * - Hold: fast corner, shift; func and capture
     - +0.040 ns; +0.062 ns
     - +0.060 ns
   * - clk_core insertion and skew, slow corner (fast), func and capture (``make check_clock_tree``)
     - 2.614 ns, 0.422 ns (1.046 ns, 0.159 ns); 2.453 ns in shift
     - 2.484 ns, 0.363 ns; 2.309 ns in shift
   * - clk_smp insertion and skew, slow corner (fast)
     - 1.772 ns, 0.312 ns (0.681 ns, 0.123 ns)
     - 1.790 ns, 0.346 ns
   * - Worst clock slew (sign-off's clock_slew_ps)
     - 76.84 ps
     - not read
   * - Clock tree stage: setup; hold at the fast corner
     - +0.049 ns; +0.044 ns
     - +0.044 ns; +0.014 ns
   * - Global route: setup; hold at the fast corner; overflow
     - +0.163 ns; +0.053 ns; 0
     - +0.165 ns; +0.034 ns; 0
   * - Detailed route: violations; run time
     - 0; 2,337 s
     - 0; 1,953 s
   * - Routed, before the ECO stage: setup; hold at the fast corner
     - +0.014 ns; +0.007 ns
     - -0.064 ns; -0.015 ns
   * - ECO stage: rounds; cells added, resized, removed; run time
     - 3 (99 and 10; 32; 4 added and 23 removed); 6,109 s
     - 2 (79 and 15, then 15 and 1); 3,948 s
   * - Gatesim
     - 24 of 24, 4,871 s
     - 24 of 24, 5,302 s
   * - Bench's CPU in the run
     - 108 s (40 s aim)
     - 67 s
   * - IR drop, worst rail
     - 0.102% (1.23 mV)
     - 0.08%
   * - Mutants
     - 25 of 30, 18 of 20 in control logic; survivors 7, 9, 11, 13, 15; 94, 97
     - the same
   * - Coverage (sign-off's figures)
     - 99.13% of lines, 98.74% of branches
     - not read

By clock tree level (scripts/power_levels.py on the run's power/instances.tsv and final netlist): controllers 0.17 mW,
port buffers 0.07 mW, trunk feeds and branches 1.04 mW, taps 1.35 mW, balance buffers 0.21 mW (17), group buffers
4.53 mW, clock gates and gate copies 3.33 mW (1,569), ungated leaf drivers 4.19 mW (374), leaf drivers behind a gate
copy 1.35 mW (1,569); registers 16.89 mW (13.28 mW in the 2,207 ungated ones, 3.61 mW in the 9,411 behind a gate),
SRAMs 6.42 mW, other logic 4.29 mW, 43.84 mW in all. The tree levels add to 16.24 mW against sign-off's 16.09 mW:
the script groups cells by name, and sign-off's figure is its own clock group; the difference was not traced. The smaller taps and group buffers took
2.14 mW off their levels, and the trunk, whose branch ends now drive buf_8 inputs, 0.10 mW. The registers take
16.89 mW, as in release 1.9 (16.88 mW), so the 2.24 mW of total power that the run saves is the tree's.

The ECO stage ended with one hold endpoint under its own 50 ps floor: shift, fast corner, rate_step[9]/D at
+0.040 ns, which sign-off passes (its bar is 0 with the 50 ps hold uncertainty already in the slack). The
+0.128 ns setup at the slow corner in func and capture is at u_scheduler.row_ready[3]/D from level[1].

Project checks. The same checks that ``make signoff`` runs after sign-off were run from 10:05 on a copy of this
run's build in a second clean clone of f9d6f4b (the check_setup_margin pair after sign-off's timing tables were
copied in); the copy's make rebuilt the views from the same databases because the clone's sources were newer than
the copied stamps. All passed, and each caught its failing input: check_floorplan (65.47%, 66.24% with the spares;
59 islands, reach 133.0 um), check_clocking on the final netlist (13,233 clock pins, 37 excepted, 118 spare flops),
the controller simulation, the four-state reset simulation (Icarus), check_clock_tree (12 rows, above), scan_shift
(eight chains, 2,141 shift cycles), check_views (within 0.020 ns on every port, mode and corner; largest difference 0.005 ns in the release run), check_setup_margin
(+0.128 ns in func and capture) and setup_classes (among the worst 20 endpoints, register data 16, clock gate enable
1 and gate copy enable 3 at global route; register data 14, gate copy enable 4 and SRAM output 2 after the ECO
stage). The release run's own ``make signoff`` then ran the same checks on its build after sign-off and ended ``make
signoff: every check passed`` at 11:47.

CI: ``.ci/run`` in a clean clone of f9d6f4b with an empty HOME passed in 1,406 s (23 min 27 s) beside the release
run's first stages: the shared part in 407 s, the four-channel block in 1,312 s and the derivative in 1,406 s, with
the bench at 109 s and 112 s of CPU and both mutant checks open at 25 of 30 with the survivors above.

Not run or not checked
----------------------

- The derivative was not laid out again: its settings give it release 1.9's cells, and its sign-off at this tree
  was not run. Its runs/signoff.csv rows are still release 1.7's, so ``make signoff_5ch`` will fail its record
  until a run of the derivative writes them.
- The trial's power readings count every clock pin at its clock's activity; only sign-off's workload counts the
  gates. The trial was read at placement parasitics only.
- Which endpoints moved in and out of the exceptions between 7dcfef9's and b89d6bc's netlists was not traced.
- The bench's CPU (108 s in the run, beside CI) stays over its 40 s aim.
