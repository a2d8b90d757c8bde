clk_smp skew at five channels: the drop counter's place
=======================================================

The derivative's first full pass read 0.828 ns of clk_smp skew at the slow corner in every mode, against the
0.6 ns limit, with the normalizer's registers earliest (1.565 ns) and the decimator's far delay lines latest
(2.393 ns). Its clock tree stage had found every local clk_smp tap 0.76 to 0.84 ns ahead of a remote tap at the
east end and given each of them 6 or 7 balance buffers.

Cause
-----

Every clk_smp register but 16 lies in columns A and B, at x = 12 to 1,225 um. The other 16, after global
placement of the freeze commit, stood at x = 2,527 to 2,566 um beside the output unit::

  2527.335 596.092 {u_config_output.g_drops_sync[0].u_sync.d$_DFF_PN0_}
  ...
  2565.695 653.311 {u_config_output.g_drops_sync[14].u_sync.d$_DFF_PN0_}

They are the front end's Gray-coded drop counter. Synthesis names them after the synchronizer input they drive,
and each drives only its increment logic and the first stage of one INPUT_DROPS synchronizer in the output unit.
The output unit sits at the east end, beside ring 4 and the streams' pins, and the placer pulled the counter
after it. The tree then took those 16 registers more than smp_reach (800 um) from the middle
of the domain onto a feed of their own, the remote tap, which arrived about 0.8 ns after the local taps. The
balance buffers that the local taps got made up most of that, but they moved every local arrival, and the spread
across the local taps was left over. With the fence, the tree no longer balances 2.4 mm of strip.

Fix
---

The floorplan fences the 16 counter registers in four rows under the samples' pins, 240 um wide about the channel
between columns A and B (689.76 to 929.76 um by 831.60 to 846.72 um), among the front end's input registers
(beae99f, setting drop_counter_fence, derivative only). The counter's Gray code now crosses the strip
on the wire from the counter to the synchronizers' first stages. That wire lies on the crossing, which the
constraints bound to one clk_core period by ``set_max_delay -ignore_clock_latency 6.944``, so its length is timed
and repaired like any path. The floorplan check holds the fence and fails on a counter register moved out of it.

Clock arrivals at the clock tree stage, slow corner, placement estimates, read by scripts/clock_arrivals.tcl on
the two databases. Top: freeze commit's flow. Bottom: the same RTL with the fence. Blue is 1.661 ns and red
2.636 ns, one scale for both, and the 16 red dots at the top right are the drop counter.

.. image:: figures/clk-smp-arrivals-fence.png

.. list-table::
   :header-rows: 1

   * - Clock tree stage, placement estimates
     - Freeze commit's flow
     - With the fence
   * - clk_smp arrivals behind the controller
     - 1.769 to 2.636 ns (0.867 ns)
     - 1.661 to 1.936 ns (0.275 ns)
   * - clk_smp remote tap
     - the 16 counter registers, east
     - 2 sample-crossing registers in the west corner
   * - clk_core arrivals
     - 2.498 to 2.852 ns
     - 2.533 to 2.821 ns
   * - Setup, slow corner; hold, fast corner
     - +0.253 ns; +0.030 ns
     - +0.265 ns; +0.042 ns

The fence moved global placement enough to take placement's worst slack from -0.016 to -0.274 ns (a path from the
sample crossing's read select to ``level[119]`` through two weak gates on long wires), which the tree stage's
repair took back to +0.265 ns.

Not run or left alone
---------------------

- The arrivals above are placement estimates at the clock tree stage. The routed figures of
  ``make check_clock_tree_5ch`` come from the release run.
- The probe of the clock tree stage ran on the RTL before the scheduler's channel index change (c18a38c), which
  changes no clk_smp register.
- The other clk_smp registers that feed a clk_core synchronizer (the sample crossing's write pointer and run flag)
  sit next to their synchronizers in the west and were not fenced.
