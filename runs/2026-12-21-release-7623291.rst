Release run at 7623291, carried on from its ECO stage at f463c55
=================================================================

This run closes the clock-tree insertion delay and the bench's time that the release run at 60c5dcd left open, and
carries the ALPHA reset change. It ran as ``make signoff THREADS=8`` in a clean clone of 7623291 with an empty build
folder, alone on the machine, from 15:44 to 18:10 UTC. Its sign-off failed on one shift-mode setup path, so the ECO
stage got a fix (0842911) and the run went on from that stage in a second clone, as described below.

First part: 7623291 from scratch
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime (s)
   * - synth, floorplan, pdn, scan, place_global, place
     - 86, 21, 7, 94, 46, 161
   * - cts, route_global, route
     - 231, 477, 2,003
   * - eco, final, gds
     - 1,273, 147, 16

route_global read setup +0.104 ns, hold +0.051 ns at the fast corner and no overflow. Sign-off then gave::

    FAIL  slack        62 of 63 items passed, 344 s
            fail setup/shift/slow_1p08V_125C: -0.22513 ns (at least 0), scan_en to u_clock_ctrl_core.u_scan_en_sync.u_stage1/D
    FAIL  record       15 of 18 items passed, 0 s
            fail power_mw: 76.741, recorded as 86.179 (within 1.72)
    SIGNOFF FAIL glacier_demod (not signed off): 27 passed; failed: slack, record

Every project check passed: floorplan (52.95% at the floorplan), clocking (11,137 pins), controller simulation,
four-state reset, clock tree (clk_core 2.303 to 2.688 ns, skew 0.385 ns) and scan shift through all eight chains,
each with its failing input.

The setup miss runs from the scan_en port through the scan-enable fanout tree to the clk_core controller's scan_en
synchronizer, which the shift constraints bound to 26.944 ns. The tree had buf_1 stages driving up to 238 fF with
1.5 ns edges (1.33 ns in one stage). The flow's own constraints hold the functional clocks and clk_scan logically
exclusive, so no stage of the flow times that path, and at 60c5dcd it had passed with margin by chance. The
record check failed because the new clock leaves cut the power by 9.4 mW, which moved the figures of runs/signoff.csv.

Fix and second part
-------------------

0842911 makes the ECO stage walk back from each controller's scan_en, scan_mode and trigger synchronizer to its port
and give every buffer on the way stronger sizes until its output edge at the slow corner is under 0.3 ns (five
buffers, buf_1 and buf_2 to buf_2 up to buf_8). f463c55 lets ``make signoff`` pass ``SIGNOFF_FLAGS=--record``.

A second clone of 0842911 took the first build's stages up to route unchanged: their inputs are the same files, and
``make route THREADS=8`` in the clone ran nothing, because every content stamp matched. ``make signoff THREADS=8``
then ran the ECO stage (1,262 s), final, GDS and the views. Its sign-off was stopped as it started, the clone was
brought to f463c55 (the Makefile only), and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran the sign-off and
the project checks on the same database. The first part of this run was the machine's only job; the second part
shared it with the first part's project checks for its first half hour.

::

    PASS  slack        63 of 63 items passed, 231 s
    FAIL  electrical   25 of 28 items passed, 221 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_ring[3].u_ring.u_macro/A_DOUT[2] 65.68 fF (at most 64)
    PASS  power        4 of 4 items passed, 1862 s
    PASS  ir           2 of 2 items passed, 2014 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL glacier_demod (not signed off): 27 passed; failed: electrical

The ECO stage checks slew and capacitance before it routes the changed nets again. It routes about 2,580 nets
again, the macro-pin nets among them because the router cannot read their off-grid starts, and this SRAM output
came out 1.7 fF longer than before. The stage's report after the ECO (eco/reports/electrical_after.rpt) lists it,
but the stage does not stop on it. In the first part the same net met its limit. The fix, to read the limits
again on the routed result and mend them before fill, needs another ECO and sign-off run, which did not fit in
this session, so the miss stands in signoff/pending.

The project checks on this database: floorplan and scan targets pass (52.95% at the floorplan), clocking passes
(11,137 clock pins, 37 excepted), the controller simulation and the four-state reset simulation pass with their
failing inputs, ``make check_clock_tree`` passes (clk_core 2.292 to 2.678 ns, skew 0.386 ns; clk_smp 1.445 to
1.793 ns, skew 0.348 ns; slow corner, func and capture) and fails on its delay chain, and scan shift passes through
all eight chains (6 x 1,371 and 1,007, 1,008 flops) and fails on its bad listing and netlist.

``make check_views`` ran here for the first time on a routed database. Inside ``make signoff`` its layout session
stopped on a Tcl error (no odb::dbWireShapeItr in OpenROAD's Tcl), and its LEF bad input then did not fail as it
must. With the wire layers read through dbWireDecoder (4a28c8b) both were run again on the same views with
``make -o build/views/done check_views check_views_test``::

    func     slow    118 ports, largest difference -0.031 ns (cfg_data[2] setup)
    func     fast    118 ports, largest difference -0.022 ns (cfg_data[2] setup)
    CHECK VIEWS FAIL: 15 misses

Every miss is cfg_data[2], whose models are 22 to 31 ps off the flat block in setup and 23 to 28 ps in hold against
the 20 ps allowed. The LEF, netlist, SDC and scan parts pass. ``make check_views_test`` then printed ``check_views failed on every bad view, as
it must``, the LEF case with ``MISS: LEF: pin sym_valid of the database is missing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 60c5dcd
     - 7623291
     - f463c55
   * - setup, slow (func / shift)
     - +0.146 / +1.330 ns
     - +0.153 / -0.225 ns
     - +0.153 / +1.650 ns
   * - hold, fast
     - +0.025 ns
     - +0.019 ns
     - +0.019 ns
   * - clk_core insertion, slow func
     - 2.721 ns (19 pins over)
     - 2.688 ns
     - 2.678 ns
   * - clk_core / clk_smp skew, slow
     - 0.474 / 0.483 ns
     - 0.385 / 0.348 ns
     - 0.386 / 0.348 ns
   * - power, IR drop
     - 87.6 mW, 0.10%
     - 76.7 mW, 0.086%
     - 76.7 mW, 0.084%
   * - bench CPU time
     - 39.0 s
     - 25.0 s
     - 26.2 s
   * - coverage, lines / branches
     - 98.47 / 97.61%
     - 98.84 / 98.30%
     - 98.84 / 98.30%
   * - electrical
     - pass
     - pass
     - 1 pin, 65.68 fF against 64 fF
   * - cell area, placed cells
     - 1,371,910 um2, 83,748
     - 1,344,860 um2, 82,617
     - 1,344,935 um2, 82,623

Clock leaves at global route and routed
---------------------------------------

The own three-level leaves of 213d7ff were judged on the placement of e2bcd4f at global route, where
``make check_clock_tree`` on global-route parasitics read clk_core 2.036 to 2.368 ns. Routed, this run reads 2.292
to 2.678 ns (f463c55), so the global-route estimate came out 0.31 ns low, against 0.13 ns in the release run at
60c5dcd. The worst path's trunk reads 0.74 ns for the feed and 0.63 ns for the branches routed, where the plan's
global-route estimate had 0.56 ns for each. The limit holds by 22 ps. The run is deterministic at THREADS=8, so a
rerun of this commit keeps that margin, but any change ahead of the clock tree moves it.

What was not run or failed
--------------------------

- SIGNOFF FAIL on electrical, listed in signoff/pending.
- ``signoff run signoff/glacier_demod.toml --release`` on the same build, with the pending list of 4a28c8b, ended
  ``SIGNOFF FAIL glacier_demod (not signed off): 28 passed; failed: electrical`` (1,767 s). The record check passed
  against the figures that the recorded run wrote.
- ``make eco_test`` ran on the routed database of the first part, outside ``make signoff``
  (tests/cases/README.rst).
- The kit's extra DRC rules and density were not run (decks.extra_rules = false).
