Release run at bc83a11
======================

``make signoff THREADS=8`` ran in a fresh clone of bc83a11, with an empty build folder, from synthesis to GDS,
hand-off views and the full sign-off run. The RTL is that of d9e8f0a; the frozen RTL of 957d42e differs only in
three rewrites for Icarus whose netlist is byte for byte the same. The flow was the one of the second route plus
the clock-net split, the setup margin of 0.4 ns after the tree and the per-corner SPEF in the final report. The
project's own checks were run afterwards by hand on this run's database (the Makefile of bc83a11 did not call them
yet).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan, pdn, scan, place_global, place
     - 12.3 min
     - 61,289 logic cells, 53.1% at the floorplan, setup met at placement (WNS 0.000 ns)
   * - cts
     - 5.4 min
     - slow WNS +0.003 ns, hold +0.100 ns slow and +0.032 ns fast (placement parasitics)
   * - route_global
     - 21.7 min
     - no overflow (27.74% of the resources), 60 hold buffers, 189 diodes, slow WNS -0.153 ns
   * - route
     - 66.5 min
     - 0 router violations after the antenna rounds
   * - final, GDS, views
     - 4 min, 18 s, 10 min
     - slow WNS -0.079 ns with the flow's nominal extraction

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 20 checks passed: design, size, placement, grid, bench, equiv, macros,
parasitics, corners, coverage, exceptions, constrained, sdc, gatesim, routing, LVS, DRC (main rules), power
(78.3 mW), IR drop (0.09%) and goals. Hold was met in every mode and corner (worst +0.018 ns, func, fast). The
failures were of three kinds.

Stale rows and records. structure, crossings, antenna and clocks failed only because their pending rows from the
first route no longer matched anything, and record failed because runs/signoff.csv still held the first route's
figures. Mutants stayed at 25 of 30, since the case that raises them to 26 came after bc83a11.

Timing and electrical misses, all at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.30806 ns (at least 0), cfg_data[2] to channel_changed[3]$_DFF_PN0_/D;
         7 of 21269 endpoints miss, by 1.104 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst g_ring[2].u_ring.u_macro/A_ADDR[5] 0.623 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_ring[2].u_ring.u_macro/A_DOUT[49] 71.08 fF (at most 64)

The worst setup path starts at the cfg_data[2] port with the specification's 3.1 ns budget, passes a 0.92 ns hold
delay cell that hold repair put there for the shift-mode reference, and then a nand2_1 that drives 147 fF with
1.36 ns of slew. A resize of that gate and the two SRAM pins are small edits for an ECO on the routed database.

The rtl check::

    fail registers: 57 of 10508 registers' next states differ from the RTL: open_nu2[7], open_nu2[8], open_nu2[9],
         search_write_data[17], search_write_data[18] and 52 more

All of them lie in the preamble search. Synthesis re-encodes ``update_kind``, a 3-bit enum of five values, as a
one-hot state machine (synthesis log: "mapping auto encoding to one-hot"), and merges ``size[9]`` into ``mask[8]``,
since both load ``job_sf[1]`` every cycle. The check pairs registers by name, so it compares the RTL's binary
``update_kind[1:2]`` with one-hot bits of the same names, and from a random start with ``size[9]`` unequal to
``mask[8]`` the offset and frequency arithmetic differs in bits 7 and up. The search's slot register
(``search_write_data[17:63]``) goes through the one-hot decode in its update step.

From reset both behave alike. Induction on the RTL module shows that ``update_kind`` is at most TAKE_CLEAR whenever
the update step reads it, and that ``size[9]`` equals ``mask[8]`` from the second cycle on. A module-level
comparison that pairs the one-hot bits with their states and ``size[9]`` with ``mask[8]`` proves all 363 points
equal. The change for the next build is in the RTL: ``update_kind`` as four registered flags (all low for the
fresh case) and ``mask`` derived from ``size`` without a register of its own. On a copy this was shown equivalent
to the current RTL on all 626 registers and outputs of the module, and the checker-style comparison then proves
362 of 362 points. It was not built here, because the RTL is frozen and the change needs a full rebuild.

Project checks on this database
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan_shift
     - pass, all eight chains (1,371 to 1,372 flops on clk_core, 1,007 and 1,008 on clk_smp)
   * - check_clock_tree
     - fail: slow-corner insertion 3.127 ns (clk_core) and 3.644 ns (clk_smp) against 2.7, clk_core skew 1.077 ns
       against 0.6; the fast corner passes (1.223 and 1.237 ns, skew 0.410 and 0.173 ns)

clk_smp had no trunk in this flow. The tree builder moved its controller's mux 1 mm east, so the weak clock gate
drove a 1 mm wire, and nine binary levels followed. clk_core's taps held 79 to 1,098 registers each, and the gated
branches sat two to three levels deeper than the free ones. The clock trees of af8f34b answer both.

The routed layout is runs/figures/release-bc83a11.png.

What was not checked
--------------------

The reset simulation ran on the RTL, not on this run's netlist. The lock check printed N/A, since a clone outside
the project's usual place has no locked copy to compare with.
