Release run at 60c5dcd
======================

``make signoff THREADS=8`` ran in a fresh clone of 60c5dcd with an empty build folder. Against 9e23b8e it carries
the two RTL changes since the freeze (b843a43 in the preamble search, 4ee829b in the burst tracker), the new ECO
stage (9f8e881) and the new clock trees (60c5dcd). Its clone was brought forward to f52e6c8 before sign-off
started, which changed only the specification and the sign-off configuration's patience, so its pending list was
still that of 9e23b8e. It took 3 h 24 min, the project checks included.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth to place
     - 13.4 min
     - 128,469 cells after synthesis, 61,279 without ABC's buffers; 53.04% at the floorplan
   * - cts
     - 7.5 min
     - 69 taps, 667 gate copies; slow WNS +0.027 ns, hold +0.037 ns fast (placement parasitics)
   * - route_global
     - 28.8 min
     - no overflow (28.45%), slow WNS +0.196 ns, hold +0.051 ns fast
   * - route
     - 60.8 min
     - 0 router violations
   * - eco
     - 32.8 min
     - no rebuffer chain; 20 cells added (16 hold delay cells), 2 resized; 0 router violations after one antenna
       round; the flow's own timing after it: setup +0.146 ns, hold +0.025 ns fast
   * - final, gds, views
     - about 10 min
     - slow WNS +0.322 ns, hold +0.034 ns fast (the flow's nominal extraction)

Route and ECO ran beside other runs, so their times are longer than an idle machine gives.

Clock trees after routing
-------------------------

scripts/check_clock_tree.tcl on the final database (run by hand beside the sign-off run, and again by ``make
signoff``):

.. list-table::
   :header-rows: 1

   * - Domain, slow corner
     - 9e23b8e
     - 60c5dcd
   * - clk_core, func and capture
     - 2.353 to 3.010 ns, skew 0.657 ns
     - 2.247 to 2.721 ns, skew 0.474 ns
   * - clk_core, shift
     - 2.189 to 2.847 ns, skew 0.658 ns
     - 2.087 to 2.561 ns, skew 0.474 ns
   * - clk_smp, func and capture
     - 1.563 to 2.010 ns, skew 0.447 ns
     - 1.518 to 2.001 ns, skew 0.483 ns

Skew now passes in every mode and corner, and so does insertion except clk_core in func and capture at the slow
corner, where 19 of 8,279 pins exceed 2.7 ns by up to 21 ps::

    MISS: clk_core func slow: insertion 2.721 ns over 2.7 ns at u_scheduler.row_nu2[21]$_DFF_PN0_/CLK, 19 of 8279 pins over

The latest pin sits behind tap clk_core_tap_3_6, three levels of the tree builder's buf_8 tree, a gate copy
(slgcp_1) and its leaf buffer. The tap balancing aligns every tap to that latest tap, so the tree builder's depth
below this tap sets the whole domain's insertion. The fast corner passes (0.930 to 1.104 ns).

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 26 checks passed, DRC, LVS, routing, antennas, equivalence, gate simulation,
crossings, power (87.6 mW) and IR drop (0.10%) among them. slack and rtl failed only because the pending list of
9e23b8e still held their rows and nothing failed under them: setup and hold are met in every mode and corner, and
the rtl check finds no register of the preamble search differing any more. record stayed open on its row.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func and capture, slow
     - +0.146, open_grant to the clock gate _234524_/GATE
     - +0.077, g_ring[0].u_ring.write_data[0] to the SRAM's A_DIN[0]
   * - func and capture, typical
     - +1.718, sym_ready to u_config_output.room_two
     - +0.047
   * - func and capture, fast
     - +2.413
     - +0.025, ring_write_address[8] to g_ring[1].u_ring.u_macro/A_ADDR[0]
   * - shift, slow
     - +1.330, scan_en to the core controller's scan-enable synchronizer
     - +0.077
   * - shift, fast
     - +4.809
     - +0.025

.. list-table::
   :header-rows: 1

   * - Figure
     - 9e23b8e with the ECO of 9f8e881
     - 60c5dcd
   * - Placed cells, cell area
     - 84,190, 1,377,541 um2
     - 83,748, 1,371,913 um2
   * - Wire length
     - 4.135 m
     - 4.189 m
   * - Power (clock share), IR drop
     - 86.2 mW (38.9 mW), 0.11%
     - 87.6 mW (40.4 mW), 0.10%
   * - Bench, sign-off's CPU time
     - 82.3 s
     - 39.0 s
   * - Mutants, coverage
     - 26 of 30, 15 of 20; 98.5%, 97.6%
     - 26 of 30, 15 of 20; 98.5%, 97.6%

The routed layout is runs/figures/release-60c5dcd.png.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check_floorplan
     - pass, 53.04% at the floorplan
   * - check_clocking
     - pass, 11,159 clock pins, 37 excepted (the controllers' own cells and the SRAMs' BIST clocks)
   * - controller simulation
     - pass at 6.944 and 15.625 ns; the bad select fails as it must
   * - reset_four_state
     - pass; the lost cfg_ready reset fails as it must
   * - check_clock_tree
     - fail on clk_core insertion at the slow corner in func and capture (above); the delayed macro clock fails as
       it must
   * - scan_shift
     - pass, all eight chains (six of 1,371 flops on clk_core, 1,007 and 1,008 on clk_smp); the short and the
       swapped chains fail as they must

Record
------

``signoff run --only bench,size,placement,routing,slack,constrained,exceptions,goals --record`` on this database
wrote 15 figures to runs/signoff.csv. Power was left out of that run to save its 27 minutes of gate-level
simulation, so power_mw stays at the 86.18 mW of the ECO run on the 9e23b8e database, 1.6% under this run's.
