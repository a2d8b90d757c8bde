Release run at 9e23b8e
======================

``make signoff THREADS=8`` ran in a fresh clone of 9e23b8e with an empty build folder, from synthesis through the
ECO stage, fill, GDS and hand-off views to the full sign-off in func, shift and capture and every project check.
It took 3 h 50 min. The flow up to routing is that of af8f34b, and its routed database came out identical to that
run's (same global-route and router reports), so this run adds the ECO stage and the netlist that sign-off can read.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth to place
     - 13.3 min
     - 128,491 cells after synthesis, 61,289 without ABC's buffers; 53.10% at the floorplan
   * - cts
     - 7.3 min
     - slow WNS -0.337 ns, hold +0.068 ns slow and +0.045 ns fast (placement parasitics)
   * - route_global
     - 17.8 min
     - no overflow (28.11%), slow WNS -0.390 ns, TNS -0.710 ns
   * - route
     - 71.5 min
     - 0 router violations
   * - eco
     - 25.7 min
     - 5 cells added, 29 resized, 2,640 nets routed again, 0 router violations, 0 antenna rounds
   * - final, gds, views
     - about 10 min
     - slow WNS -0.240 ns, hold +0.011 ns fast (the flow's nominal extraction)

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 24 checks passed: design, bench, coverage, mutants (26 of 30 and 15 of 20),
size, structure, crossings, equiv, gatesim, placement, grid, macros, antenna, routing, drc, lvs, parasitics,
corners, electrical, constrained, clocks, exceptions, sdc and goals. Open on their rows: rtl (the 57 preamble
search registers), slack and record. Failed: power and IR drop, both stopped by a time-out of the workload run on
the final netlist::

    error run: the workload case=workload,spacing=32 fails on the final netlist: no verdict after 40 minutes

That run takes about 27 minutes on an idle machine (1,593 s in the ECO run on the af8f34b database). Here it had
two other flow runs beside it, and the load average reached 33 on 15 cores. The sign-off configuration now sets
``patience = 2``. ``signoff run --only power,ir`` then ran again on this database in the same clone, with the
machine less loaded and the configuration of 9e23b8e (no patience), and both passed: 86.17 mW and 0.11% IR drop,
the power check taking 1,632 s in all.

Worst paths of each mode and corner, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - -0.439, u_sample_crossing.read_select[1] to _234629_/GATE (3 endpoints, TNS -0.583)
     - +0.051, g_ring[3].u_ring.write_data[11] to the SRAM's A_DIN[11]
   * - func, typical
     - +1.684, sym_ready to u_config_output.committed[1]
     - +0.021, the same SRAM data pin
   * - func, fast
     - +2.388, cfg_valid to u_config_output.committed[3]
     - -0.00017, bank0_write_data[30] to u_bank_0.u_macro/B_DIN[30]
   * - shift, slow
     - +1.709, scan_en to the core controller's scan-enable synchronizer
     - +0.051
   * - shift, fast
     - +4.892
     - -0.00017, the same SRAM pin
   * - capture
     - as func
     - as func

The setup misses are the three clock-gate enables that the old ECO stage left, and the hold miss is the SRAM
write-data pin that it repaired to a margin of 0.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check_floorplan
     - pass, 53.10% at the floorplan
   * - check_clocking
     - pass, 10,865 clock pins, 37 excepted (the controllers' own cells and the SRAMs' BIST clocks)
   * - controller simulation
     - pass at 6.944 and 15.625 ns; the bad select fails as it must
   * - reset_four_state
     - pass; the lost cfg_ready reset fails as it must
   * - check_clock_tree
     - fail: clk_core 2.353 to 3.010 ns, skew 0.657 ns at the slow corner in func and capture (2.847 ns in shift);
       clk_smp 1.563 to 2.010 ns, skew 0.447 ns; the fast corner passes. The delayed macro clock fails as it must
   * - scan_shift
     - pass, all eight chains (six of 1,371 or 1,372 flops on clk_core, 1,007 and 1,008 on clk_smp); the swapped
       and broken chains fail as they must

ECO stage of 9f8e881 on this database
-------------------------------------

The old stage upsized 16 buffers of rebuffer chains instead of removing them, and judged resized cells without
their wires. Every failing path ran through one of six chains of 13 to 27 single-load rebuffer cells that setup
repair at global route had strung within about 35 um, up to 3.2 ns of plain delay. The new stage (9f8e881)
removes chains of three or more on paths under the setup margin, times every net it leaves alone with its extracted
parasitics, and repairs hold to 0.03 ns. It ran on this routed database in a scratch clone of 9e23b8e whose
flow/eco.tcl was taken from 9f8e881, so that no earlier stage was rebuilt, and then ``make signoff THREADS=8``::

    Rebuffer chain of 27 after _124575_, slack -0.392 ns
    Rebuffer chains removed: 4, 90 buffers, setup WNS -0.219 ns
    cells added 18, resized 13, removed 90
    nets changed 82, routed again 2623
    router violations after the last pass: 0

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Old ECO stage (this run)
     - ECO stage of 9f8e881
   * - Setup, slow corner
     - -0.439 ns, 3 endpoints
     - +0.134 ns, u_config_output.write_pointer[0] to entries[123]
   * - Hold, fast corner
     - -0.00017 ns
     - +0.031 ns, smp_chan[0] to u_front_end.input_channel[0]
   * - Placed cells, cell area
     - 84,267, 1,378,062 um2
     - 84,190, 1,377,541 um2
   * - Power, IR drop
     - time-out; 86.17 mW, 0.11% when run again
     - 86.18 mW, 0.11%
   * - Checks passed
     - 24
     - 26

That run ended ``SIGNOFF FAIL`` with 26 checks passed. Its only failed check was slack, because the pending row
for slack matched nothing any more; rtl and record stayed open. The project checks gave the same results as above
(the clock trees are unchanged). The ECO's own timing agreed with sign-off to the picosecond.

The routed layouts are runs/figures/release-9e23b8e.png and runs/figures/eco-9f8e881.png.

Not checked here
----------------

The ECO stage's failure on router or antenna violations has not been seen on a bad input. The kit's extra DRC rules
and density were not run (sign-off configuration, decks).
