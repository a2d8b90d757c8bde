First route and sign-off run
============================

This run took the placed database of the working tree after commit a29bcfb (before the pipelined scheduler and
output units) through the new stages: clock trees with the designed clk_core trunk, timing repair, global and
detailed routing, fill, GDS, and a full ``signoff run signoff/glacier_demod.toml`` in all three modes. It was
meant to prove the stage sequence, not to close timing, and it ran on 8 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - cts (trunk, leaf trees, setup and hold repair)
     - 7 min
     - slow WNS -1.572 ns, TNS -189.2 ns, hold +0.040 ns slow and +0.021 ns fast (placement parasitics)
   * - route_global (with antenna repair)
     - 15 min
     - no overflow, 27.6% of the routing resources used, 44 diodes, slow WNS -1.729 ns
   * - route (detailed routing, antennas, fill)
     - 65 min
     - 0 router violations after 5 passes, 48 more diodes, 5 nets still over the antenna ratio
   * - final, GDS
     - 2 min, 20 s
     - GDS streamed with the kit's cell and SRAM layouts

Global routing was judged with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. It had no
overflow on any layer, so detailed routing ran once on it. Its slack was the placement figure again, about 1.7 ns
short, which this run did not try to recover.

Clock tree
----------

The trunk follows the plan: a feed on the middle of the central band from the core controller to the middle of the
strip with three buf_16, then two, four and eight branches to taps at 240, 698, ... 3,450 um, with double width and
spacing on every trunk net. The tree builder built only the leaf trees (cluster size 8) from the taps, the gated
nets and smp_clk. The taps carry 78 to 1,081 sinks, because most of the logic lies east of the middle.

Sign-off's reports show the extracted trunk at 2.10 ns from clk_core to a tap output at the slow corner and the
registers at about 2.8 ns, against the specification's 2.7 ns. Three faults showed up:

- The controllers' input nets (13 flops and the gate on each port) were given to the tree builder, which balanced
  them against the whole tree behind the gate with a chain of 32 delay buffers. The controller flops were clocked
  3.4 ns late and the removal checks in the controller failed by 0.69 ns at global route. Fix: the flow now puts
  the flops behind two buffers of their own and leaves these nets out of the tree builder.
- A clock gate's registers spread up to 1.7 mm along the strip (one gate drove registers from x = 1,166 to
  2,877 um), so some gated branches had seven buffer levels below the gate. Fix: each gate is copied once for every
  further tap region of its registers and every gate moves to the middle of its registers. On the same placement
  this made 87 copies of the 130 gates and brought gated and free branches within 0.1 ns of each other.
- The mux of the controller drove the first 600 um of the feed itself (0.46 ns). Fix: the first feed buffer now
  sits beside the mux.

Timing at sign-off
------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Worst path
   * - func, slow
     - -1.900
     - -3.274
     - setup: job_channel to u_scheduler.search_next; hold: scan_in[7] to the first SCD of a chain
   * - func, fast
     - met
     - -1.268
     - scan_in[7] to the first SCD of a chain
   * - shift, fast
     - met
     - -0.031
     - cfg_data[20] to rate_step[12]
   * - capture
     - as func
     - as func
     -

The setup path is the old scheduler's window compare (since pipelined in the RTL) with two hold delay cells of
0.7 and 0.9 ns on it. Hold repair had been allowed to break setup (-allow_setup_violations). It no longer is.

The hold misses come from references that the flow SDC does not have. It times both modes at once, with scan_in
against clk_scan and the data ports against the functional clocks. Sign-off also times scan_in against the
functional clocks in func and capture (clk_scan then reaches no register, so the edge is ideal and the first flop
of each chain sees about 3.3 ns of clock insertion at the slow corner), and the data ports against clk_scan in
shift. The flow now adds both references as minimum input delays before hold repair, so repair sees them, and the
hold margin is 0.05 ns.

Verdict
-------

The run ended SIGNOFF FAIL with 21 checks passed, among them placement, macros, grid, routing, DRC (the main and
the extra rules, 2 h 40 min of the 2 h 50 min run), LVS, power (71.8 mW), IR drop, equivalence, gate simulation,
coverage and the goals. It failed rtl (the layout was older than the RTL), structure (cfg_data[30], the reserved
bit, not listed), crossings (an entry for scan_en that matched nothing, since [[inserted]] holds scan_en at 0),
antenna (5 nets), slack, clocks (one clock pin at 161.9 ps of slew at the typical corner, limit 150) and
electrical (10 pins over the slew limit and one net over 300 fF at the slow corner, and clk_scan without a port
buffer). The mutants stayed open as listed. The run recorded its figures in runs/signoff.csv.

The configuration now lists cfg_data[30] under [[allow]], drops the scan_en entry and leaves the extra DRC rules
out, as a release run of a block this size does. The flow now buffers every clock port and repairs slew and
capacitance after the tree and again at global route.

What was not checked
--------------------

Five nets stayed over the antenna ratio after one repair round, and the route stage now repeats repair and
detailed routing up to three rounds. The timing summary that flow/final.tcl wrote for this run (slow setup
+0.831 ns) was wrong: the parasitics extracted in that session reached only one of the two corners. It now writes
the SPEF and reads it once for each corner.
The picture of this run is runs/figures/route.png at commit 48b2a95.
