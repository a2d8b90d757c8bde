Release 1.3: timing and frequency to a fraction at burst open
=============================================================

Release 1.3 adds the refinement at burst open (specification, Burst tracker, Refinement at burst open) and the
fractional replay to release 1.2's design, gates the peak detector's stream pipeline, and sets a 0.6 ns
transition limit with hold repair at the ports that uses only the delay that a miss needs (specification, ECO
stage). The layout was judged at placement and at the clock tree stage with ``make cts THREADS=8``, then built
once in full in the working tree, and released from a clean clone.

Clock tree trial, 253c65b
-------------------------

With the refinement's RTL and the stream enables together, placement read -1.340 ns and the clock tree stage
-1.369 ns at the slow corner, against -0.031 and +0.171 ns in release 1.2::

  func     slow     -1.369     -11.849     0.064       0.000      29       0
  func     slow  setup   -1.369  u_scheduler.open_window[7]$_DFF_P_/D
  func     slow  setup   -0.620  u_burst_tracker.index[4]$_DFF_PN0_/D

Two paths were at fault. ``open_sf`` comes from the search's job register, which the placer put 1.2 mm east of
the scheduler (x = 2,628 um against 1,447 um for ``open_window``), and the scheduler formed a new row's first
window from it in one cycle: 2.6 ns of wire and buffers before a 24-bit subtraction. The search sets the SF when
its job starts, long before it asks to open, so the scheduler now takes a copy of it a cycle earlier, and an
assertion holds the copy equal to the SF whenever a request is taken (a copy of the RTL whose copy inverts the SF
fails the bench at that assertion in every run). The second path, from the tracker's denominator to its index
flops, ran through a chain of 33 OR gates: synthesis maps the leading-one smear as a ripple because it meets the
cycle without wires. Its five levels are now kept as wires (a0ae39c). Both changes leave the function as it was
(bench 17 of 17).

Repair at placement and at the tree also left chains of up to 30 single-load ``rebuffer`` buffers on both paths,
which the ECO stage removes. Taken out of the placed database by the ECO stage's own code, they moved the worst
path by only 27 ps, so the chains were a symptom and the logic the cause.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - 253c65b
     - a0ae39c
   * - Placement, setup WNS and TNS
     - -1.340 ns, -7.517 ns
     - -0.031 ns, -0.108 ns
   * - Utilization at the floorplan (target 53% within one point)
     - 53.75%
     - 53.85%
   * - Clock tree stage, setup (func; shift)
     - -1.369 ns; +0.973 ns
     - +0.155 ns; +1.306 ns
   * - Clock tree stage, hold at the fast corner
     - +0.035 ns
     - +0.045 ns
   * - Global route, setup and hold; overflow
     - not run
     - +0.061 ns, +0.056 ns; 0

The power estimate of the a0ae39c clock tree database (scripts/power_report.tcl with the workload simulated on its
synthesized netlist, typical corner, placement parasitics) gave 45.68 mW in all and 18.03 mW for the clock group.
Release 1.2's estimate read 2.5% over its sign-off figure, which put release 1.3 at about 17.6 mW.

Full run in the working tree, a0ae39c
-------------------------------------

``make signoff THREADS=8`` continued from that global route in the working tree, with a power estimate and a
mutant run beside it, so it is not a release run. Sign-off ended ``SIGNOFF FAIL glacier_demod (not signed off): 29
passed; failed: mutants, record`` (record because the run compared figures that release 1.2 had recorded). Setup
was +0.172 ns in func and capture at the slow corner, hold +0.033 ns, power 45.32 mW and the clock network 17.70
mW. ``make check_clock_tree`` passed with clk_core at 2.531 ns and a skew of 0.389 ns. One project check failed::

  rtl/scheduler.sv:566: error: A reference to a net or variable (`c') is not allowed in a constant expression.
  RESET FOUR-STATE FAIL: Icarus compile failed, see build/reset_four_state/compile.log

8ee8346 had taken the channel base as ``level[c][12:0]`` inside a loop, which Verilator and Yosys read and Icarus
does not. A cast takes its place (3c32ddd), and the reset simulation passes again, its failing copy still failing.

The mutant check caught 25 of 30 mutants over all modules, one short of its bar, with the same five survivors as
before the new cases. Each is explained in the specification (Mutant survivors), and the miss stands in
signoff/pending.

Release run, b0ec83d
--------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of b0ec83d in a clean clone with an empty build folder, alone on
the machine, ended sign-off with::

  OPEN  mutants      1 of 2 items passed, 799 s
  SIGNOFF OPEN glacier_demod (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Every other check passed, the frozen table, crossings, equivalence, DRC, LVS and the goals among them. The RTL
since a0ae39c changed only by the cast of 3c32ddd, and the layout's figures came out equal to the a0ae39c run's to
the last digit. The thinnest setup path is a clock gate's enable::

  func     slow  setup +0.172 ns at _236008__clk_core_tap_5_2_0/GATE from u_config_output.push_count[1]$_DFF_PN0_/Q, pass
  CHECK SETUP MARGIN PASS: setup at least 0.10 ns in func and capture at the slow corner

Every project check passed, each with its failing input (floorplan and scan targets, clocking through the
controllers, the controller simulation, the four-state reset, ``make check_clock_tree``, ``make scan_shift``,
``make check_views`` and ``make check_setup_margin``), and the run ended ``make signoff: every check passed`` after
112 minutes. ``make signoff`` counts SIGNOFF OPEN as passed, since the open item is listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (7d1ab54)
     - Release 1.3 (b0ec83d)
   * - Model sweep, bursts decoded in full (SF 7, 8, 9)
     - 75.2%, 65.8%, 62.5% (977 of 1,440)
     - 100%, 100%, 100% (1,440; none lost)
   * - Power at sign-off's workload
     - 48.96 mW
     - 45.32 mW
   * - Clock network
     - 17.90 mW
     - 17.70 mW
   * - Registers
     - 19.02 mW
     - 16.65 mW
   * - Setup, slow corner (func; shift)
     - +0.011 ns; +1.474 ns
     - +0.172 ns; +2.021 ns
   * - Hold, fast corner
     - +0.053 ns
     - +0.033 ns
   * - clk_core insertion and skew, slow corner
     - 2.587 ns, 0.355 ns
     - 2.531 ns, 0.389 ns
   * - clk_smp insertion and skew, slow corner
     - 1.771 ns, 0.329 ns
     - 1.787 ns, 0.246 ns
   * - Placed cells (logic cells, registers)
     - 79,831 (58,916, 10,322)
     - 86,658 (62,181, 10,640)
   * - Mutants, all modules and control
     - 26 of 30, 19 of 20
     - 25 of 30, 18 of 20
   * - Coverage, lines and branches
     - 98.81%, 98.30%
     - 99.00%, 98.58%

.. image:: figures/release-1-3.png

Not run or not measured
-----------------------

``signoff run --release`` was started on the same build after the run; it cannot pass while an item is open, and
its verdict was not read before this record was written. The bench was not timed alone on an idle machine at the release commit; its time in the run is CPU
time as sign-off reads it. The sweep was run with ``make sweep`` at 8ee8346 (2 processes, 240 s), whose model
equals release 1.3's for the sweep (later changes to the model add a trace note and a silent up-chirp option that
the sweep does not use). The mutant check misses its bar by one, and the miss stands in signoff/pending.
