Release 1.5 run: area recovery with spare islands, ee8ab86
==========================================================

Release 1.5 is release 1.3's function in a 13% smaller die with 59 spare islands for metal-only ECOs
(specification, Release 1.5 layout). The run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of ee8ab86 in a
clean clone with an empty build folder, started at 05:02 and ended by ``make equiv_release``. CI of a later commit
ran beside it during global and detailed routing. Nothing else ran during its sign-off.

.. image:: figures/release-1-5.png

Verdicts
--------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2218 s
   OPEN  mutants      1 of 2 items passed, 992 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN glacier_demod (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   make signoff_release: every check passed

The frozen table (ports and pin order against release 1.1's interface) passed, and so did the goals, among them
die_area_um2 at 2,996,984 um2 against 3,000,000. The mutant check drew the same 30 mutants as release 1.3's run and
left the same five survivors (7, 9, 11, 13, 15) and the same two in control logic (94, 97), which the specification
argues (Mutant survivors). Gatesim passed inside the run, with patience 3 and nothing else on the machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage, slow corner unless given
     - Release 1.3 (a0ae39c run)
     - Release 1.5 (ee8ab86)
   * - Utilization at the floorplan (with spares)
     - 53.85%
     - 62.29% (63.05%)
   * - Placement, setup WNS
     - -0.031 ns
     - -0.063 ns
   * - Clock tree stage, setup (func); hold at the fast corner
     - +0.155 ns; +0.045 ns
     - -0.043 ns; +0.033 ns
   * - Global route, setup and hold; overflow
     - +0.061 ns, +0.056 ns; 0
     - +0.140 ns, +0.053 ns; 0
   * - Detailed route, violations; run time
     - 0
     - 0; 2,222 s
   * - Routed, before the ECO: setup (func), hold at the fast corner
     - not kept
     - -0.153 ns, -0.020 ns
   * - ECO stage: rounds, cells added and resized, nets routed again
     - 
     - 1 round, 78 and 12, 314

The placement, clock tree and global route stages of this run are byte-equal to the trial's through placement,
and gave the same figures through global route (runs/2026-12-24-release-1-5-trial.rst).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typ
     - Setup, fast
     - Hold, slow
     - Hold, typ
     - Hold, fast
   * - func
     - +0.158 ns
     - +1.644 ns
     - +2.383 ns
     - +0.197 ns
     - +0.102 ns
     - +0.053 ns
   * - capture
     - +0.158 ns
     - +1.644 ns
     - +2.383 ns
     - +0.197 ns
     - +0.102 ns
     - +0.053 ns
   * - shift
     - +1.868 ns
     - +3.901 ns
     - +5.060 ns
     - +0.197 ns
     - +0.102 ns
     - +0.053 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (b0ec83d)
     - Release 1.5 (ee8ab86)
   * - Die, area
     - 3,719.52 x 929.88 um, 3,458,688 um2
     - 3,462.24 x 865.62 um, 2,996,984 um2
   * - Power at the workload; clock network; registers
     - 45.32 mW; 17.70 mW; 16.65 mW
     - 45.12 mW; 17.69 mW; 16.64 mW
   * - Wire length; vias
     - 4,396,030 um
     - 4,159,512 um; 574,774
   * - Placed cells (spares and their tie cells included)
     - 86,658
     - 88,164
   * - IR drop
     - 0.078%
     - 0.075% (0.896 mV)
   * - Coverage, lines and branches
     - 99.00%, 98.58%
     - 99.00%, 98.58%

``make check_clock_tree`` (project check, parasitics scaled from the typical SPEF of the views):

.. code-block:: text

   clk_core  func     slow   clk_core    8596     2.095     2.424     0.329  pass
   clk_smp   func     slow   clk_smp     2027     1.621     1.929     0.308  pass
   clk_core  func     fast   clk_core    8596     0.840     0.977     0.137  pass
   clk_smp   func     fast   clk_smp     2027     0.628     0.745     0.117  pass
   clk_core  shift    slow   clk_scan    8596     1.932     2.261     0.329  pass
   clk_smp   shift    slow   clk_scan    2027     1.452     1.760     0.308  pass
   clk_core  shift    fast   clk_scan    8596     0.777     0.914     0.137  pass
   clk_smp   shift    fast   clk_scan    2027     0.564     0.681     0.117  pass
   CHECK CLOCK TREE PASS: 12 rows, insertion at most 2.7 ns, skew at most 0.6 ns

Capture reads as func. clk_smp's latest pins are now the decimator's delay line at 1.929 ns (1.787 ns in release
1.3), and its skew 0.308 ns (0.246 ns). clk_core's insertion fell from 2.531 to 2.424 ns with the shorter strip.

Spares and the project's checks
-------------------------------

.. code-block:: text

   Spares: 59 islands, 0 off the mix {...}, 1357 spare cells (1239 gates and flops, 118 of them flops), 413 tie cells
   Spare share: 1239 spare gates and flops, 1.79% of 69223 logic cells
   Spare reach: largest distance 133.0 um, at 2675.79 729.54 to island 52, 138.3 um with the grid's 5.35 um, limit 150.0 um
   CHECK FLOORPLAN PASS
   CLOCKING PASS: 12239 clock pins, 37 excepted, 118 spare flops unclocked, every other one behind its controller
   CLOCKING FAIL: 2 offending of 12239 clock pins, 37 excepted, 117 spare flops unclocked
   check_clocking failed on the tied register clock, as it must
   CHECK VIEWS PASS: {lef netlist scan sdc timing spares}, modes {func shift capture}, corners {slow typ fast}, port slack within 0.020 ns
   check_views failed on every bad view, as it must
   CHECK SETUP MARGIN PASS: setup at least 0.10 ns in func and capture at the slow corner

Every other project check passed with its failing input as well: the floorplan cases (a rotated macro, a stream pin
west of bank 1, the removed island 31), the controller simulation, the four-state reset, the clock tree's delayed
macro clock and the scan shift through all eight chains with its two broken-chain cases.

Worst setup endpoints by class
------------------------------

``make setup_classes`` lists the 20 worst func endpoints at the slow corner.

.. code-block:: text

   route_global: register data 20 (worst +0.133 ns)
   eco:          register data 11 (worst +0.158 ns), gate copy enable 8 (+0.159 ns), SRAM output 1 (+0.226 ns)

   rank    slack  class                depth buffers start-end path wire   longest  endpoint <- startpoint
      1    0.158  register data           16      12     210.1    1030.9     131.5  job_sf[1]$_DFF_PN0_/D <- schedule_address[3]$_DFFE_PN0P_/Q
      2    0.159  gate copy enable        21      17     696.5    1047.1     174.5  _235972__clk_core_tap_2_7_0/GATE <- open_address[3]$_DFFE_PN0P_/Q
      3    0.170  register data           23       3     614.6    1614.3     360.1  u_scheduler.row_ready[1]$_DFF_PN0_/D <- level[3]$_DFF_PN0_/Q

After global route the scheduler's ready and window flags, the replay's adders and the ``level`` bits limit, all
register data paths. The gate copy enables read at least +0.312 ns there, but the routed database before the ECO
read -0.153 ns on ``_235972__clk_core_tap_2_7_0/GATE``, a 0.49 ns fall, and the ECO stage's setup repair brought it
back to +0.159 ns. After the ECO the two classes are tied. The gate copy enables of the scheduler's four gates
``_235963_``, ``_235964_``, ``_235965_`` and ``_235972_`` share one cause. Each gate's enable logic is a single
o21ai_1 that drives 5 to 7 clock gates through buf_2 wire buffers, and it sits 400 to 570 um from the critical
copies, because the clock tree stage splits a gate into copies at its registers' clusters long after the placer
put the enable logic beside the original gate. The copy's clock also arrives before its launching register's, so
the enable gets less than a cycle.

The fix at that cause was not made in release 1.5. It means either a copy of the last enable gate beside each
group of copies, or the enable logic placed at the middle of its copies, in the clock tree stage, and only a new
layout run can show it. The run's +0.158 ns meets the specification's +0.10 ns margin with both classes.

Four-channel netlist and the derivative
---------------------------------------

``make equiv_release`` at the end of the run compared this netlist with release 1.3's commit b0ec83d: the
netlists are identical text, and all 62,613 equivalence cells are proven (``NETLIST EQUIVALENCE PASS``, 884 s).
``make signoff`` then ended ``make signoff: every check passed``.

The derivative was not run through sign-off. ``make place_5ch THREADS=8`` of ee8ab86 in a clean clone gave a
synthesized netlist and floorplan, power grid, scan, global placement and placement databases that are byte-equal
to those of the release 1.4 run at the same thread count (md5 62c926f8 for the netlist, f3d94d25 for the placed
database).

``signoff run --release -j 8`` on the same build, started after sign-off's own part with the project checks and the
equivalence proof beside it, failed on the mutant check alone, since it counts no pending row:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3545 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL glacier_demod (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Not run or not checked
----------------------

No metal-only ECO was made on this layout, so the procedure in the specification is untried. The gate copy enable
class was analysed and not fixed. The kit's extra DRC rules and density are not run at this size, and the SRAMs are
black boxes to DRC and LVS, as in every release.
