Release 1.2: clock and register power
=====================================

Release 1.2 is a new layout of release 1.1's function with register clock enables and a rebuilt clock tree
(specification, Power and Clock trees), in release 1.1's interface. It was built three times with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder. The third run, of
7d1ab54, is release 1.2.

First run, a1aa76b
------------------

The flow took 48 minutes to GDS (synthesis 52 s, scan 37 s, placement 102 s, clock tree 260 s, global route
305 s, detailed route 994 s, ECO stage 1,027 s, final stage 82 s), against about 100 in release 1.1, mostly
because detailed routing took 17 minutes against 51. Two single-thread workload simulations of the power estimate
ran beside it. Sign-off ended ``SIGNOFF FAIL glacier_demod (not signed off): 29 passed; failed: crossings``:

::

  FAIL  crossings    16 of 17 items passed, 229 s
          fail qualified/u_sample_crossing.entries: scan_out[7] takes u_sample_crossing.entries with no select,
          enable or clock gate that follows from a listed synchroniser out of clk_smp

The scan stage orders each chain by location, and chain 7 (clk_smp) ended on a word of the sample FIFO, whose
output then reached scan_out[7] past the FIFO's qualifying select. Release 1.1's placement had ended that chain
elsewhere. The scan stage now moves the last register that starts a crossing behind the nearest one that starts
none (fc2a8fe); on this run's power grid database chain 7 then ends on ``push_data[2]``. Every other check passed,
and so did every project check (floorplan and scan targets, clocking, controller simulation, four-state reset,
clock tree, scan shift, views, each with its failing input).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First 1.2 run (a1aa76b)
   * - Power at sign-off's workload
     - 76.69 mW
     - 48.97 mW
   * - Clock network
     - 29.59 mW
     - 17.92 mW (goal 18)
   * - Registers
     - 34.99 mW
     - 19.03 mW
   * - SRAMs, logic
     - 7.50, 4.61 mW
     - 7.50, 4.52 mW
   * - Setup, slow corner (func and capture; shift)
     - +0.173 ns; +1.029 ns
     - +0.041 ns; +1.135 ns
   * - Hold, fast corner
     - +0.018 ns
     - +0.007 ns
   * - clk_core insertion and skew, slow corner
     - 2.628 ns, 0.388 ns
     - 2.669 ns, 0.434 ns
   * - clk_smp insertion and skew, slow corner
     - 1.794 ns, 0.344 ns
     - 1.780 ns, 0.245 ns
   * - Worst register clock-pin slew, typical corner
     -
     - 76 ps (at most 150)
   * - Placed cells
     - 82,729
     - 79,854 (58,916 logic cells)
   * - Flops behind a clock gate in synthesis
     - 3,815 of 10,324
     - 7,762 of 10,322
   * - Static IR drop
     - 0.085%
     - 0.089%

By level of the tree, from sign-off's power/instances.tsv and the final netlist (scripts/power_levels.py):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Power (mW)
   * - Clock controllers and port buffers
     - 39
     - 0.24
   * - Trunk feeds and branches
     - 25
     - 1.15
   * - Taps and balance buffers
     - 69 + 24
     - 2.28
   * - Group buffers (buf_8)
     - 253
     - 5.31
   * - Clock gates and gate copies
     - 1,338
     - 2.85
   * - Leaf drivers of ungated clusters (buf_4, buf_8 for SRAM pins and wide clusters)
     - 441
     - 5.06
   * - Leaf drivers behind a gate copy (buf_8)
     - 1,338
     - 1.18
   * - Registers clocked in every cycle
     - 2,534
     - 15.85
   * - Registers behind a gate
     - 7,762
     - 3.03
   * - SRAMs
     - 7
     - 7.50
   * - Other logic
     -
     - 4.52

The clock network sits 77 uW under its goal, so a small change of the tree can cross it. The clock tree stage's
estimate on this run's clock tree database read 49.44 mW and 18.35 mW of clock network (scripts/power_report.tcl
on the activity of the workload run simulated on the synthesized netlist), about 2% over the routed figures, as
in release 1.1. Of the 2,534 registers still clocked in every cycle, the FFT engine's pipeline takes 6.17 mW and
loads in about two thirds of the cycles. The peak detector's stream pipeline (3.61 mW) is the largest group that
holds its value in most cycles and has no enable yet.


Second run, fc2a8fe
-------------------

Started at 23:53 in a fresh clean clone, with the first run's sign-off and project checks still running beside it
for its first 40 minutes, and the power estimate's simulation for 12 minutes. ``make signoff`` took 136 minutes
and ended with exit 2 (synthesis 54 s, scan 57 s, placement 103 s, clock tree 230 s, global route 303 s, detailed
route 1,756 s, ECO stage 2,533 s in two rounds, final stage 78 s). The ECO's first round read one setup miss after
routing (-0.022 ns at ``channel_changed[1]``, behind a port cell that the round moves to its port), and the second
round ended with none: setup +0.107 ns and hold +0.061 ns in the flow's own reading.

Sign-off ended ``SIGNOFF PASS glacier_demod: 30 passed; not applicable: rebuilt, levels, faults, record`` (crossings
17 of 17, frozen 4 of 4, goals 4 of 4), and wrote its figures with ``--record`` to runs/signoff.csv. Every project
check passed with its failing input, except the skew and insertion check:

::

  clk_core  func     slow   clk_core    8278     2.270     2.730     0.460  fail
  clk_smp   func     slow   clk_smp     2027     1.440     1.766     0.326  pass
  clk_core  shift    slow   clk_scan    8278     2.100     2.559     0.459  pass
  MISS: clk_core func slow: insertion 2.730 ns over 2.7 ns at u_config_output.entries[250]$_DFF_P_/CLK, 65 of 8278 pins over
  CHECK CLOCK TREE FAIL: 2 misses

The latest pins hang on a gate copy and its buf_8 below tap 5_2. In both release 1.2 runs the clk_core feed has
three repeaters where release 1.1 had two: the feed gets one for every 900 um or part of it, and the controller's
mux now sits at x = 42.7 um against 62.9 um, which puts the feed at 1,817 um, past 1,800. The extra buf_16 costs
about 0.13 ns. The first run still met the limit (2.669 ns), the second missed it by 30 ps. Two repeaters, as in
release 1.1, would give about 2.60 ns. The third run makes that change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (fc2a8fe)
   * - Power at sign-off's workload
     - 76.69 mW
     - 48.99 mW (goal 60)
   * - Clock network
     - 29.59 mW
     - 17.93 mW (goal 18)
   * - Registers
     - 34.99 mW
     - 19.02 mW
   * - SRAMs, logic
     - 7.50, 4.61 mW
     - 7.50, 4.54 mW
   * - Setup, slow corner (func and capture; shift)
     - +0.173 ns; +1.029 ns
     - +0.107 ns; +1.482 ns
   * - Hold, fast corner
     - +0.018 ns
     - +0.061 ns
   * - clk_core insertion and skew, slow corner
     - 2.628 ns, 0.388 ns
     - 2.730 ns (over 2.7), 0.460 ns
   * - clk_smp insertion and skew, slow corner
     - 1.794 ns, 0.344 ns
     - 1.766 ns, 0.326 ns
   * - Skew at the fast corner, clk_core and clk_smp
     - 0.177, 0.131 ns
     - 0.195, 0.126 ns
   * - Worst register clock-pin slew, typical corner
     -
     - 70 ps (at most 150)
   * - Placed cells
     - 82,729
     - 79,860 (58,916 logic cells)
   * - Static IR drop
     - 0.085%
     - 0.087%
   * - Bench, CPU time in sign-off
     - 49.1 s
     - 19.1 s

By level of the tree (scripts/power_levels.py on this run's power table): trunk 1.16 mW, taps and balance
buffers 2.28 mW, group buffers 5.33 mW, gates and copies 2.86 mW, 432 ungated leaf drivers 5.05 mW, 1,340 leaf
drivers behind a gate copy 1.17 mW, the 2,534 registers clocked in every cycle 15.85 mW and the 7,762 behind a gate
3.03 mW. The clock network sits 72 uW under its goal.

``signoff run signoff/glacier_demod.toml --release`` on the same build ended ``SIGNOFF PASS glacier_demod: 31
passed; not applicable: rebuilt, levels, faults`` in 1,580 s, with the record check comparing the recorded figures
(18 of 18). CI (``.ci/run`` in a clean clone of 24d7500 with an empty HOME) ran beside it for its last 7 minutes
and ended CI PASS. The bench alone on the idle machine afterwards (``signoff run --only bench`` at 160a1d8, the
same RTL) took 20.2 s of simulation time.

Third run, 7d1ab54: the feed in two steps
------------------------------------------

The clk_core feed now runs in the fewest equal steps of at most 1,000 um (trunk_feed_reach in flow/settings.tcl)
instead of one buf_16 for every 900 um or part of it. Before the run, scripts/feed_probe.tcl took the routed
database of the fc2a8fe run, removed ``clk_core_feed_2``, put ``clk_core_feed_1`` halfway, routed the changed
nets and the trunk again incrementally (0 router violations) and extracted the result. At the slow corner in func,
with the extraction's capacitance times 1.12 as ``make check_clock_tree`` reads it, the latest clk_core register
moved from 2.730 to 2.603 ns:

::

  three steps of 606 um (fc2a8fe, routed)          two steps of 909 um (probe)
  clk_core_feed_0/X   0.142   0.630                clk_core_feed_0/X   0.148   0.637
  clk_core_feed_1/A   0.022   0.651  slew 0.063    clk_core_feed_1/A   0.037   0.674  slew 0.094
  clk_core_feed_1/X   0.133   0.784                clk_core_feed_1/X   0.159   0.833
  clk_core_feed_2/A   0.022   0.806  slew 0.065    clk_core_feed_3/A   0.044   0.877  slew 0.111
  clk_core_feed_2/X   0.133   0.939
  clk_core_feed_3/A   0.058   0.997  slew 0.125
  latest register     2.730                        latest register     2.603

The clock tree stage with the new rule on that run's placement built two steps (reports/trunk.rpt), and its
placement estimate put the latest register later, not earlier: the platform's estimate gives a clock wire
2.49 ohm/um, and the trunk is routed on Metal4 and Metal5 at double width. The estimate therefore cannot judge the
feed, and the probe on the routed database did. The probe stops on a database whose feed has not three steps: on this
run's final database it ended ``FLOW FAIL: ... has no clk_core feed of three steps``.

The run started at 03:06 in a clean clone of 7d1ab54 with an empty build folder, alone on the machine, and
``make signoff`` ended at 05:19 with ``make signoff: every check passed`` (133 minutes; synthesis 70 s, scan 58 s,
placement 123 s, clock tree 289 s, global route 448 s, detailed route 1,920 s, ECO stage 1,849 s in one round,
final stage 85 s). The synthesized netlist and the scan and placement databases are byte-identical to the fc2a8fe
run's (the controller's mux again at x = 42.72 um), and the feed has two steps. The ECO's first round ended with no miss after routing (setup +0.033 ns, hold +0.050 ns in the flow's
own reading).

Sign-off ended ``SIGNOFF PASS glacier_demod: 30 passed; not applicable: rebuilt, levels, faults, record``
(crossings 17 of 17, frozen 4 of 4, goals 4 of 4) and wrote its figures with ``--record`` to runs/signoff.csv. Every
project check passed with its failing input, the skew and insertion check among them:

::

  domain    mode     corner clock       pins  min (ns)  max (ns) skew (ns)  result
  clk_core  func     slow   clk_core    8278     2.232     2.587     0.355  pass
  clk_smp   func     slow   clk_smp     2027     1.442     1.771     0.329  pass
  clk_core  func     fast   clk_core    8278     0.914     1.071     0.157  pass
  clk_smp   func     fast   clk_smp     2027     0.561     0.691     0.130  pass
  clk_core  shift    slow   clk_scan    8278     2.069     2.423     0.354  pass
  clk_smp   shift    slow   clk_scan    2027     1.284     1.614     0.330  pass
  CHECK CLOCK TREE PASS: 12 rows, insertion at most 2.7 ns, skew at most 0.6 ns

The worst setup path, from the input port ``cfg_data[29]`` to ``channel_sf[0]`` at the slow corner in func and
capture, has 11 ps left (+0.107 ns in the fc2a8fe run, whose 20 worst paths in sign-off's report do not include
it). Sign-off's report shows where its time goes:

::

     1    5.4695    0.0694    0.6306    6.1685 v hold17445/X (sg13g2_dlygate4sd3_1)
     2  109.4935    0.1568    0.2339    6.4024 v input9201/X (sg13g2_buf_4)
     1   64.0909    1.1672    1.0176    7.8684 v _165790_/Y (sg13g2_nand4_1)
     7   78.8310    0.1091    0.4526    8.3210 v wire9871/X (sg13g2_buf_8)
                                        0.0114   slack (MET)

A hold delay cell at the port and a nand4_1 that drives a long wire take 1.65 ns of it. The capture register
arrives 0.26 ns before the register that sign-off takes as the port's reference. The path was not repaired,
because it meets the limit and another full run did not fit in the time left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (7d1ab54)
   * - Power at sign-off's workload
     - 76.69 mW
     - 48.96 mW (goal 60)
   * - Clock network
     - 29.59 mW
     - 17.90 mW (goal 18)
   * - Registers
     - 34.99 mW
     - 19.02 mW
   * - SRAMs, logic
     - 7.50, 4.61 mW
     - 7.50, 4.52 mW
   * - Setup, slow corner (func and capture; shift)
     - +0.173 ns; +1.029 ns
     - +0.011 ns; +1.474 ns
   * - Hold, fast corner
     - +0.018 ns
     - +0.053 ns
   * - clk_core insertion and skew, slow corner
     - 2.628 ns, 0.388 ns
     - 2.587 ns, 0.355 ns
   * - clk_smp insertion and skew, slow corner
     - 1.794 ns, 0.344 ns
     - 1.771 ns, 0.329 ns
   * - Skew at the fast corner, clk_core and clk_smp
     - 0.177, 0.131 ns
     - 0.157, 0.130 ns
   * - Worst register clock-pin slew, typical corner
     -
     - 71 ps (at most 150)
   * - Placed cells
     - 82,729
     - 79,831 (58,916 logic cells)
   * - Static IR drop
     - 0.085%
     - 0.087%
   * - Bench, CPU time in sign-off
     - 49.1 s
     - 18.2 s

By level of the tree (scripts/power_levels.py on this run's power table): controllers and port buffers 0.24 mW,
trunk 1.14 mW (24 cells, one buf_16 fewer), taps 2.07 mW and balance buffers 0.21 mW, group buffers 5.33 mW,
gates and copies 2.86 mW, 432 ungated leaf drivers 5.05 mW, 1,340 leaf drivers behind a gate copy 1.17 mW, the
2,534 registers clocked in every cycle 15.84 mW and the 7,762 behind a gate 3.03 mW. The clock network sits 96 uW
under its goal.

``signoff run signoff/glacier_demod.toml --release`` on the same build ended ``SIGNOFF PASS glacier_demod: 31
passed; not applicable: rebuilt, levels, faults`` in 1,640 s, with the record check comparing the recorded figures
(18 of 18). Nothing else ran on the machine during ``make signoff``; beside ``--release`` ran the power by level
(scripts/power_levels.py) and the two pictures below, about two minutes of one core. CI (``.ci/run`` in a clean clone of 6db6bfa,
the commit that records this run, with an empty HOME) ran alone afterwards and ended CI PASS in 416 s.

.. image:: figures/release-1-2.png

The routed layout of the third run.

.. image:: figures/leaves-1-2.png

The leaves of the third run's final database (scripts/clock_leaves_picture.py): 432 ungated clusters (orange)
and 1,340 behind a gate copy (blue), against 1,083 and 752 in release 1.1's tree
(runs/2026-12-22-power-breakdown-1-1.rst, figures/leaves-1-1.png). The pictures of the second run were replaced
by these.

Not run or not measured
-----------------------

The kit's extra DRC rules stay out of sign-off (decks.extra_rules is false), and the SRAMs are black boxes to DRC
and LVS, as in release 1.1. The functional ECO scripts (flow/eco_cones.py, flow/functional_eco.tcl) were not run
on the release 1.2 database; their shared procedures moved into flow/common.tcl.
