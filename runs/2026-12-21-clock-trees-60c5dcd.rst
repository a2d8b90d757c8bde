Clock trees of 60c5dcd, judged at global route
==============================================

clk_core missed its insertion limit by 0.31 ns and its skew limit by 0.06 ns at the slow corner in the release run
at 9e23b8e. We broke the latest and the earliest clock path into their parts on that routed database (func, slow
corner, late derate):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Delay (ns)
   * - port and input buffer (buf_8)
     - 1
     - 0.123
   * - controller gate (lgcp_1) and mux (mux2_2)
     - 2
     - 0.356
   * - feed: buf_16 beside the mux and three repeaters about 590 um apart
     - 4
     - 0.727
   * - branch levels 1 to 3 (buf_16)
     - 3
     - 0.618
   * - tap (buf_16)
     - 1
     - 0.195
   * - tree builder's tree above the gate copy (buf_8)
     - 3
     - 0.401
   * - gate copy (slgcp_1)
     - 1
     - 0.197
   * - tree builder's tree behind the gate (buf_8)
     - 3
     - 0.392
   * - latest pin, a gated register
     - 18
     - 3.010

The earliest pin, an ungated register, sits at 2.353 ns behind its tap and three buffers. Cells take all but about
0.21 ns, and the slews on the trunk are 0.05 to 0.16 ns. The tree builder put two or three buffer levels behind
every gate copy, even one with eight registers, and that 0.59 ns is most of both misses. The SRAM clock pins sat on
a shallower tree with the gates and arrived up to 0.34 ns ahead of their tap's registers.

Change
------

flow/cts.tcl now makes one gate copy for each group of at most eight registers of a tap, at the group's middle, with
one buf_8 that drives the group, and gives the tree builder only the taps. Each SRAM clock pin gets a balance buffer
for every 0.12 ns that it runs ahead of its tap's registers. The feed repeaters stand every 900 um instead of
800 um, and the trunk nets are routed on Metal4 and Metal5. The structure of the plan stays: the controller at the
root at the west end, the untapped feed to the middle, eight equal-depth branch ends, the tree builder only below
the taps.

Results
-------

The change was judged on the placed database of the af8f34b release (whose flow up to placement is that of
9e23b8e) with THREADS=3, by scripts/check_clock_tree.tcl on the tree and on global-route parasitics. Detailed
routing was not run there.

.. list-table::
   :header-rows: 1

   * - clk_core, slow corner
     - Before, global route
     - After, global route
   * - func and capture
     - 2.577 to 3.353 ns, skew 0.776 ns
     - 2.124 to 2.592 ns, skew 0.468 ns
   * - shift
     - 2.403 to 3.180 ns, skew 0.777 ns
     - 1.956 to 2.424 ns, skew 0.468 ns

clk_smp reads 1.522 to 1.974 ns with a skew of 0.452 ns at global route, and the fast corner passes for both
domains. The check reported ``CHECK CLOCK TREE PASS: 12 rows`` there. The clock buffers fell from 3,847 to 3,122,
with 627 gate copies instead of 372, no clock cell over a fanout of 8, and the worst clock-pin slew at typical at
76 ps. The estimate at global route ignores the trunk's double width, and in the 9e23b8e run the routed figure came
out 0.24 to 0.34 ns below the global-route estimate, so the routed figure still has to be read.

The release run at 60c5dcd (clean clone, THREADS=8, with the RTL changes b843a43 and 4ee829b) then built the
trees from scratch. After routing, clk_core reads 2.247 to 2.721 ns with a skew of 0.474 ns at the slow corner,
19 pins over the limit by up to 21 ps (runs/2026-12-21-release-60c5dcd.rst). Its flow reports at the tree and at
global route:

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - 9e23b8e
     - 60c5dcd
   * - cts, setup WNS (placement parasitics)
     - -0.337 ns
     - +0.027 ns
   * - route_global, setup WNS
     - -0.390 ns, TNS -0.710 ns
     - +0.196 ns, TNS 0
   * - route_global, hold WNS at the fast corner
     - +0.049 ns
     - +0.051 ns
   * - route_global, overflow
     - 0
     - 0
   * - design area
     - 2,035,983 um2
     - 2,029,765 um2

The flow's own cts report still reads clk_core against the limit with its placement estimate, which charges the
900 um feed segments at 2.49 ohm/um. The tap balancing is relative, so it does not depend on that estimate.
