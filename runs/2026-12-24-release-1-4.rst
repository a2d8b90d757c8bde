Release 1.4: the five-channel derivative
========================================

Release 1.4 is the derivative ``glacier_demod_5ch`` at its frozen RTL, with the two causes of its first full pass's
misses fixed: the scheduler's open logic no longer reads past its arrays at five channels (c18a38c, run record
Five-channel rtl check), and the front end's drop counter is fenced at the front end (beae99f, run record clk_smp
skew at five channels). The ECO stage also mends mode hold slack under 50 ps. The release commit is 049b350. We
cloned it twice into empty folders with empty build folders and ran, side by side on 8 threads each, the
derivative's ``make signoff_5ch THREADS=8 SIGNOFF_FLAGS=--record`` and the four-channel block's ``nice -n 10 make
signoff THREADS=8 SIGNOFF_FLAGS=--record``, and on the derivative's build, once its views were written, sign-off's
``--release`` read beside the first.

.. image:: figures/release-1-4.png

Stages
------

Setup at the slow corner and hold at the fast corner, func mode unless named, from the flow's own reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.4 (049b350)
     - First full pass (9e7c28e)
   * - Floorplan
     - 3,931.20 x 982.80 um die, 52.91% utilization
     - the same outline, 52.89%
   * - Placement, setup WNS and TNS
     - -0.036 ns, -0.134 ns (206 s)
     - -0.108 ns, -0.902 ns
   * - Clock tree stage, setup func and capture; shift
     - +0.288 ns; +1.651 ns (416 s)
     - -0.037 ns; +1.792 ns
   * - Clock tree stage, hold slow; fast
     - +0.061 ns; +0.031 ns
     - +0.083 ns; +0.037 ns (shift)
   * - Global route, setup; hold fast; overflow
     - +0.113 ns; +0.053 ns; 0 (603 s)
     - -0.069 ns; +0.052 ns; 0
   * - Detailed routing
     - 0 violations (1,648 s)
     - 0 violations, 35 min
   * - ECO stage
     - two rounds (3,236 s): 112 cells added, 6 resized
     - one round: 56 cells added, 6 resized, 15 removed
   * - After the ECO stage, setup func and capture; shift
     - +0.210 ns; +2.272 ns
     - +0.149 ns; +2.343 ns
   * - After the ECO stage, hold fast; slow (every mode)
     - +0.060 ns; +0.197 ns
     - +0.042 ns

The routed database read -0.024 ns of hold at the fast corner in every mode before the ECO stage, on bank 0's
address pins, and 49 endpoints under 50 ps in func. The first round mended them and left one pin at 0.039 ns (ring
4's ``A_DIN[57]``), which sign-off's mode reading now counts as a miss, and its routing took setup to +0.097 ns on a
clock gate copy's enable (``_252661__clk_core_tap_2_3_0/GATE``). The second round resized one buffer on that path
(+0.210 ns), added three delay cells and a port hold buffer, and routed with no miss::

  mode     corner setup WNS   setup TNS  hold WNS    hold TNS   setup    hold
  func     slow      0.210       0.000     0.197       0.000       0       0
  func     fast      2.418       0.000     0.060       0.000       0       0
  shift    slow      2.272       0.000     0.197       0.000       0       0
  shift    fast      5.132       0.000     0.060       0.000       0       0
  capture  slow      0.210       0.000     0.197       0.000       0       0
  capture  fast      2.418       0.000     0.060       0.000       0       0

Sign-off
--------

``signoff run signoff/glacier_demod_5ch.toml --record`` (inside ``make signoff_5ch``) ended::

  SIGNOFF OPEN glacier_demod_5ch (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
  levels, faults, record
  figures: bench_fft512_cycles=2644 bench_engine_load_pct=72 synth_cells=1.3889e+05 die_area_um2=3.8636e+06
  power_mw=48.605 setup_slack_ns=0.21027 hold_slack_ns=0.059957

The rtl check, which failed the first full pass, passes on the final netlist (its line and two of its items in
report.json)::

  PASS  rtl          7 of 7 items passed, 2766 s
          registers: 11724 of 11726 registers' next states proved equal to the RTL
          random: 0 differences from the RTL in 64 random runs of 20000 cycles

Bench, gatesim on both netlists (24 runs), coverage (99.0% of lines, 98.48% of branches), equivalence with the
synthesized netlist, crossings, DRC, LVS, routing, IR drop (0.086% on VDD, 0.080% on VSS), power, every timing
group and the goals (die area 3,863,583 against 3,865,000 um2, power 48.605 against 60 mW, 2,644 cycles) passed.
The mutant check catches 25 of 30 against 26 (control logic 19 of 20), with the survivors that the specification
argues against this configuration's RTL (Mutant survivors), and its row in signoff/pending holds it open.

Sign-off's worst slack by mode and corner, and the power by part of the clock tree and the rest
(scripts/power_levels.py on sign-off's power table):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, typ
     - Hold, fast
   * - func
     - +0.210 ns
     - +0.197 ns
     - +0.116 ns
     - +0.060 ns
   * - shift
     - +3.246 ns
     - +0.197 ns
     - +0.116 ns
     - +0.060 ns
   * - capture
     - +0.210 ns
     - +0.197 ns
     - +0.116 ns
     - +0.060 ns

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.4
     - First full pass
   * - Clock network (controllers to leaf drivers)
     - 18.97 mW
     - 19.53 mW
   * - Registers
     - 17.52 mW
     - 17.69 mW
   * - SRAMs
     - 6.98 mW
     - 6.98 mW
   * - Other logic
     - 5.14 mW
     - 4.91 mW
   * - All
     - 48.60 mW
     - 49.10 mW

The clock network lost 0.56 mW with the clk_smp remote feed and its balance buffers.

Sign-off's ``--release`` read of the same build
(``signoff run signoff/glacier_demod_5ch.toml --release``), which counts no row of signoff/pending, ended::

  SIGNOFF FAIL glacier_demod_5ch (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt,
  levels, faults

Its record check passed with every figure equal to the one that the first run wrote, and the mutant check failed
with the same 25 of 30. The release bars therefore hold except the mutant bar, which the pending row names.

Project checks
--------------

Every project check passed on the derivative's build, each with its failing input caught:

- floorplan and scan targets, 52.91% at the floorplan, both fences with every register inside
  (``Fence drop_counter: EXCLUSIVE at 689.76 831.60 929.76 846.72, 16 of 16 counter registers found, 0 outside
  its box``), eight chains of 1,514 or 1,515 (clk_core) and 1,196 and 1,197 (clk_smp) flops;
- clocking through the controllers (13,173 clock pins, 38 excepted), and the controller simulation;
- four-state reset simulation;
- clock tree (``CHECK CLOCK TREE PASS: 12 rows, insertion at most 2.7 ns, skew at most 0.6 ns``);
- scan shift through all eight chains;
- the views read back (``CHECK VIEWS PASS: {lef netlist scan sdc timing}, modes {func shift capture}, corners
  {slow typ fast}, port slack within 0.020 ns``): GDS, LEF, Liberty for each of the three modes at the slow,
  typical and fast corners, netlist, SPEF of each corner, SDC of each mode and the scan chains as a list and as
  a DEF section, each view written in a session of its own for its mode and corner;
- setup margin (``CHECK SETUP MARGIN PASS``, +0.210 ns in func and capture).

``make signoff_5ch`` ended ``make signoff: every check passed`` (it counts SIGNOFF OPEN as passed, since the open
item is listed). The flow took 108 minutes to GDS and the views 12, sign-off 65 minutes on a machine shared with
the four-channel run and, for part of it, the ``--release`` read, and the project checks 17 minutes: 3 hours
24 minutes in all.

.. list-table::
   :header-rows: 1

   * - Domain, slow corner (fast)
     - func and capture
     - shift
   * - clk_core arrival
     - 2.196 to 2.588 ns, skew 0.392 ns (0.894 to 1.071 ns, 0.177 ns)
     - 2.030 to 2.422 ns, skew 0.392 ns (0.829 to 1.007 ns, 0.178 ns)
   * - clk_smp arrival
     - 1.527 to 1.788 ns, skew 0.261 ns (0.604 to 0.704 ns, 0.100 ns)
     - 1.375 to 1.636 ns, skew 0.261 ns (0.544 to 0.644 ns, 0.100 ns)

clk_smp's skew went from 0.828 to 0.261 ns and its insertion from 2.393 to 1.788 ns with the fence. clk_core keeps
112 ps to the insertion limit.

Four-channel block
------------------

The four-channel block's ``make signoff`` at the same commit reproduced release 1.3. Its synthesized netlist is
identical text to release 1.3's, every stage read release 1.3's figures (placement -0.031 ns and -0.108 ns, global
route +0.061 ns and +0.056 ns, after the ECO stage +0.172 ns, shift +2.021 ns and hold +0.033 ns), 86,658 cells
were placed, and sign-off's ``--record`` wrote to runs/signoff.csv exactly the four-channel figures that the
release 1.3 run had written (power 45.3158 mW, setup 0.171638 ns, hold 0.033018 ns, 129,598 synthesized cells).
Every project check passed, each with its failing input.

Its sign-off ended ``SIGNOFF FAIL glacier_demod (not signed off): 28 passed; failed: gatesim; open: mutants``.
Two of gatesim's 24 runs on the final netlist, ``workload`` and ``half_bin``, gave "no verdict after 20 minutes"
from every start. That run ran under ``nice -n 10`` beside the derivative's flow and two of its sign-off runs, at a
load of about 30 on 15 cores, and the same runs had passed in release 1.3's run of b0ec83d on the same netlist and
layout. The mutants end OPEN on their row, 25 of 30 as in release 1.3.

``make signoff`` then ran ``make equiv_release``::

  the netlists are identical text
  Found 62613 $equiv cells in equiv:
  runtime 1799 s
  NETLIST EQUIVALENCE PASS: build/synth/glacier_demod.v equal to the netlist of b0ec83d

``make signoff`` ended ``make signoff: some checks failed``, on the gatesim time-outs alone.

Not run or not met
------------------

- Both sign-offs end open on the mutant check, so neither configuration is signed off, and ``signoff run
  --release`` cannot pass while the row stands.
- The four-channel ``make signoff`` itself ends with those gatesim time-outs. A first rerun of gatesim alone was
  stopped after a few minutes to leave the machine to the derivative's ``--release`` read. Run again on the same
  build once the derivative's runs and CI had ended (``signoff run signoff/glacier_demod.toml --only gatesim``),
  it passed: ``PASS  gatesim  24 of 24 items passed, 1635 s``, the final netlist's ``half_bin`` runs taking up to
  1,265 s of wall time.
- The derivative's bench alone on an idle machine, after the runs (``signoff run --only bench`` at 049b350), read
  38.3 s of simulation (24 s wall), against 41 s in the loaded run and 29.7 s at 83f2c7d on an earlier machine.
  The four-channel bench was not timed alone.
- The first ``--release`` read, started beside the record run, was stopped at 01:49 when the machine reached a
  load of 30, so that the record run's gatesim would not time out, and started again at 02:07.
- No bench case measures refinement step 1's reach at the nominal rate (the model's busy sweep does, run record
  Refinement step 1's reach at five channels).
