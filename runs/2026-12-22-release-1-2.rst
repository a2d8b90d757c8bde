Release 1.2: clock and register power
=====================================

Release 1.2 is a new layout of release 1.1's function with register clock enables and a rebuilt clock tree
(specification, Power and Clock trees), in release 1.1's interface. It was built twice with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder.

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

.. image:: figures/leaves-1-2.png

The leaves of the first run's final database (scripts/clock_leaves_picture.py): 441 ungated clusters (orange)
and 1,338 behind a gate copy (blue), against 1,083 and 752 in release 1.1's tree (runs/2026-12-22-power-breakdown-1-1.rst).

Second run, fc2a8fe
-------------------

The second run, of fc2a8fe, is under way.

Not run or not measured
-----------------------

The kit's extra DRC rules stay out of sign-off (decks.extra_rules is false), and the SRAMs are black boxes to DRC
and LVS, as in release 1.1. The functional ECO scripts (flow/eco_cones.py, flow/functional_eco.tcl) were not run
on the release 1.2 database; their shared procedures moved into flow/common.tcl.
