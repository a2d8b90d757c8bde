Second route on the current RTL
===============================

This run took the RTL of d9e8f0a (unchanged since) through the whole flow again, with the fixes that the first
route called for: every clock port buffered, slew and capacitance repaired after the tree, hold repaired against
both references of scan_in and of the data ports, and hold repaired again with global-route parasitics. It ran
from the working tree between 48b2a95 and bc83a11, before the clock-net split and the 0.4 ns setup margin, on 8
threads. Its sign-off run was stopped with the session after the routing check, so rtl, ir, gatesim and mutants
did not run on it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - cts
     - slow setup WNS -0.020 ns, hold +0.022 ns slow and -0.024 ns fast (placement parasitics)
   * - route_global
     - no overflow (27.70% of the resources), 50 hold buffers, 161 diodes, slow WNS -0.396 ns, hold +0.148 ns
       slow and +0.051 ns fast
   * - route
     - 0 router violations, no net over the antenna ratio after the repair rounds
   * - final
     - slow WNS -0.093 ns with the flow's nominal extraction, hold +0.064 ns slow and +0.021 ns fast

Sign-off
--------

Sign-off passed lock, design, size, placement, structure, grid, bench, antenna, crossings, coverage, equivalence,
macros, parasitics, corners, constrained, exceptions, clocks, sdc, LVS, DRC (main rules, 7 minutes), power and
routing. Hold was met in every mode and corner. Three things stayed open::

    fail setup/func/slow_1p08V_125C: -0.41944 ns (at least 0), u_config_output.push_count[1]$_DFF_PN0_/Q to
         _234580_/GATE; 108 of 21269 endpoints miss, by 19.14 ns in all
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0__116452_/X 16 (at most 8)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst g_ring[2].u_ring.u_macro/A_ADDR[5] 0.608 ns (at most 0.5952)

The setup miss ends at a clock gate's enable. The launching register sits 2.86 ns behind clk_core, seven tree
buffers below its tap, while the gate on the same tap is clocked at 2.06 ns, so the gate's enable loses 0.8 ns
to the tree on top of a long decode from the output unit's push count. Sign-off also read setup about 0.33 ns
worse than the flow's own extraction, since it takes the maximum RC (capacitance times 1.12). The two clock
buffers with 16 loads are small gated nets that the tree builder gave one buffer. The SRAM address pin is 13 ps
over the slow-corner slew limit.

Fixes taken into bc83a11: setup is repaired after the tree with a 0.4 ns margin, every clock buffer left with more
than eight loads gets its loads split by location behind buffers of their own, and the final report reads the SPEF
for each corner. The 0.8 ns between the registers' and the gates' branches, and insertion delays of about 2.9 ns
against the specification's 2.7, are the clock trees' own problem and are taken up in the next record.

What was not checked
--------------------

The rtl, ir, gatesim and mutants checks did not run on this layout. The insertion delay and skew targets were read
off single paths in the timing reports, not measured over every clock pin.

The routed layout of this run is runs/figures/second-route.png.
