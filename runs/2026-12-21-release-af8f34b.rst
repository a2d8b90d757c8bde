Release run at af8f34b
======================

``make signoff THREADS=8`` ran in a fresh clone of af8f34b with an empty build folder. It differs from the release
run at bc83a11 in the clock trees (designed trunks for both domains, taps at register groups, a gate copy for each
tap, tap balancing) and in a setup repair at global route with a 0.2 ns margin. Its clone was brought forward to
db6bed6 before sign-off started, which changed only documents and the pending list.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth to place
     - 16.3 min
     - as at bc83a11
   * - cts
     - 7.0 min
     - 69 taps, 372 clock gate copies, balance buffers on the early taps; slow WNS -0.337 ns (placement parasitics)
   * - route_global
     - 16.2 min
     - no overflow (28.11%), 44 setup buffers, 40 hold buffers, slow WNS -0.390 ns
   * - route
     - 69.3 min
     - 0 router violations after two antenna rounds
   * - final
     - 3.1 min
     - slow WNS -0.183 ns, hold -0.002 ns slow and +0.006 ns fast (the flow's nominal extraction)

Clock trees
-----------

``make check_clock_tree`` on this database, against the release run at bc83a11:

.. list-table::
   :header-rows: 1

   * - Domain, slow corner, func
     - Insertion at bc83a11
     - Insertion here
     - Skew at bc83a11
     - Skew here
   * - clk_core
     - 3.127 ns
     - 2.993 ns
     - 1.077 ns
     - 0.651 ns
   * - clk_smp
     - 3.644 ns
     - 2.008 ns
     - 0.492 ns
     - 0.445 ns

clk_smp now meets both limits in every mode and corner. clk_core misses insertion by 0.29 ns at the slow corner and
skew by 0.05 ns; at the fast corner it passes (1.167 ns, skew 0.245 ns). The check itself failed on this database
for a second reason, correctly: 63 clock nets had no parasitics (below).

Sign-off
--------

The tap balance buffers were created with output nets of the same names as the buffers. The written netlist then
has a wire and a cell of one name, and sign-off's netlist reader stops::

    error run: yosys exited with 1: .../layout/final.v:254601: ERROR: Cannot add cell `\clk_core_tap_0_0_delay_0'
          because a signal with the same name was already created at .../layout/final.v:66504.7-66504.31!

So rtl, structure, crossings, equiv, power and IR drop could not run, and the parasitics check found the same 63
nets without parasitics. The checks on the database ran::

    fail setup/func/slow_1p08V_125C: -0.39174 ns (at least 0), u_sample_crossing.read_select[0]$_DFF_PN1_/Q to
         _234629_/GATE; 14 of 21553 endpoints miss, by 1.256 ns in all
    fail hold/func/fast_1p32V_m40C: -0.006881 ns (at least 0), bank0_write_data[23]$_DFF_P_/Q to
         u_bank_0.u_macro/B_DIN[23]; 2 of 21523 endpoints miss, by 0.01226 ns in all
    fail slew/func/slow_1p08V_125C: 4 pins over; worst _134262_/A0 2.591 ns (at most 2.507)

Setup is 0.08 ns worse than at bc83a11 and now ends at clock gates' enables. With a gate copy for each tap, an
enable drives many more gates, and those gates are clocked about two tree levels ahead of their registers.
Antennas, routing, placement, grid, macros, bench, coverage and the SRAM pins that failed at bc83a11 pass.

Fix: the balance buffers' nets now get names of their own (flow/cts.tcl), and the ECO stage renames any net that
shares an instance's name, so that this database can be finished without a new tree. The ECO stage then takes the
setup, hold and slew misses.

The routed layout is runs/figures/release-af8f34b.png.

The run ended ``SIGNOFF FAIL`` with 18 checks passed, DRC, LVS, clocks, routing, antennas and mutants (26 of 30)
among them. gatesim, equiv, structure, crossings, power and IR drop failed because they could not read the netlist,
and parasitics on the 63 nets; rtl, slack, electrical and record stayed open on their rows.

ECO stage on this database
--------------------------

The ECO stage (with the net renaming) ran on this routed database in a scratch clone whose flow/cts.tcl was kept at
af8f34b, so that no earlier stage was rebuilt. It buffered three slew pins and the SRAM address pin, resized 29
cells, rerouted 2,642 nets with no router or antenna violation, and with its own extraction gave:

.. list-table::
   :header-rows: 1

   * - Slow corner, flow's own extraction at maximum RC
     - Before the ECO
     - After the ECO
   * - setup WNS, TNS
     - -0.392 ns, -1.252 ns
     - -0.439 ns, -0.583 ns
   * - hold WNS at the fast corner
     - -0.008 ns
     - -0.000 ns

TNS halved and hold was repaired, but the worst endpoint got worse: repair_timing judged resized cells without
their extracted wires, and the rerouted nets came out longer. A second ECO round, or a setup repair that keeps
the extracted parasitics, is the next step.

Sign-off after the ECO stage
----------------------------

In the same scratch clone (60d8c38 with flow/cts.tcl of af8f34b, and the pending list of 9c44b60), ``make signoff``
then built final, GDS and views from the ECO database and ran the full sign-off::

    SIGNOFF FAIL glacier_demod (not signed off): 25 passed; failed: electrical; open: rtl, slack, record

electrical failed only on its stale row: the ECO had cleared every slew and load miss. With the renamed nets,
structure, crossings, equiv, parasitics, gatesim (22 of 22), power (86.2 mW) and IR drop (0.11%) ran and passed,
as did DRC, LVS, routing, antennas, clocks and mutants (26 of 30). Open on their rows::

    fail setup/func/slow_1p08V_125C: -0.4387 ns (at least 0), u_sample_crossing.read_select[1]$_DFF_PN0_/Q to
         _234629_/GATE; 3 of 21553 endpoints miss, by 0.5829 ns in all
    fail hold/func/fast_1p32V_m40C: -0.000267 ns (at least 0), bank0_write_data[30]$_DFF_P_/Q to
         u_bank_0.u_macro/B_DIN[30]; 1 of 21523 endpoints miss, by 0.000267 ns in all
    fail registers: 57 of 10508 registers' next states differ from the RTL (the one-hot recoding, as at bc83a11)

The project's checks in the same make signoff: floorplan and scan targets, clocking (10,865 clock pins behind
their controllers), controller simulation and the four-state reset simulation passed, each failing input failed
as it must; scan shift passed on all eight chains. check_clock_tree failed on clk_core at the slow corner (func and
capture 3.010 ns insertion and 0.657 ns skew, shift 2.847 ns) and passed on clk_smp (2.010 ns, 0.447 ns) and at the
fast corner. Because make stopped at that failure, its failing-input test did not run in this invocation; the
Makefile now runs every project check on its own.

What was not checked
--------------------

The netlist checks did not run on the layout before the ECO stage. No release run from a clean clone has yet
included the ECO stage and the fixed tap balance names together.
