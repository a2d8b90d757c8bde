Sign-off's modes in the flow, and the ECO stage's routing rule
==============================================================

The flow repairs timing with its own constraints, which time func and shift together and hold clk_scan logically
exclusive with the functional clocks. Until now only sign-off read the three modes one by one. The clock tree stage
and every ECO round now read setup and hold in func, shift and capture at the slow and the fast corner, each mode and
corner in a session of its own with one corner loaded (specification, Timing modes in the flow), and mend hold
misses with delay cells. The ECO stage also stops routing the 2,545 nets whose wires start off the routing grid
(specification, ECO stage). Every run below used THREADS=4.

Test build
----------

``make route`` of dfd7edc (the tree before these changes) in a build folder of its own, sharing the machine with
the trials below: synthesis 64 s, floorplan 18 s, power grid 5 s, scan 57 s, global placement 28 s, placement
100 s, clock tree 142 s, global routing 513 s, detailed routing 2,046 s, with no router violation. The routed
database holds 2,545 nets with an extended point, the count that the release 1.0 ECO stage destroys.

Clock tree stage
----------------

flow/cts.tcl of ef96315 on the placed 1.1 database of the baseline build read no miss in any mode, and took about 4
minutes in all, 95 s of it for the six readings. The single-corner readings agree with the flow's two-corner
reading on hold (0.076 and 0.028 ns) and on setup at the slow corner (0.069 ns). At the fast corner a session with
func's constraints and both corners loaded read setup 2.196 ns, against 2.202 ns with the fast corner alone, which is
the mixed clock latency of a two-corner session.

To see the repair work, shift was read with 0.1 ns of extra hold uncertainty on every clock::

    shift    fast      4.023       0.000    -0.015      -0.036       0       6
    Mode holds: 6 endpoints, 6 delay cells, 0 left
    shift    fast      4.018       0.000     0.000       0.000       0       0

The misses were three ring SRAM data pins, two FFT bank data pins and one scan input. Setup at the slow corner went from 0.069
to 0.053 ns in the next reading. ``make modes_test`` (0.35 ns of hold uncertainty on clk_scan in shift, no repair
round) stopped the stage as it must::

    FLOW FAIL: 15962 mode misses left, see .../modes_test/cts/reports/modes.rpt

ECO stage
---------

Both versions of flow/eco.tcl ran on the same routed database, side by side. The routed database read one hold
miss in all three modes before the ECO, at the burst-state SRAM address::

    func     fast      2.362       0.000    -0.002      -0.002       0       1
    u_burst_state.u_macro/A_ADDR[1]

The new stage checked every wire before it routed (``Routed wires: 82451, 2466 of them with extended points, 0 in
order``), and the router reported no DRT-1010 and left no path of one point.

.. list-table::
   :header-rows: 1

   * - Figure
     - dfd7edc (release 1.0 rule)
     - ef96315
     - ad31047
   * - Rounds
     - 1
     - 1
     - 1
   * - Cells added, resized
     - 52, 7
     - 53, 7 (one a mode hold cell)
     - 52, 7
   * - Nets changed, nets destroyed and routed again
     - 194, 2,687
     - 196, 222
     - 194, 220
   * - Nets of the routed stage with other wires after the ECO
     - 1,311
     - 243
     - 246
   * - Of the 2,545 nets with an extended point
     - 1,138
     - 77
     - 76
   * - Antenna rounds, router violations left
     - 2, 0
     - 1, 0
     - 1, 0
   * - Stage time
     - 1,882 s
     - 1,651 s
     - 1,486 s

Slack after routing, one session a mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - dfd7edc setup, hold
     - ef96315 setup, hold
     - ad31047 setup, hold
   * - func, slow
     - +0.126, +0.177
     - +0.013, +0.178
     - +0.126, +0.178
   * - func, fast
     - +2.301, +0.047
     - +2.257, +0.047
     - +2.301, +0.047
   * - shift, slow
     - +1.151, +0.177
     - +1.152, +0.178
     - +1.151, +0.178
   * - shift, fast
     - +4.872, +0.047
     - +4.873, +0.047
     - +4.873, +0.047
   * - capture, slow
     - +0.126, +0.177
     - +0.013, +0.178
     - +0.126, +0.178
   * - capture, fast
     - +2.301, +0.047
     - +2.257, +0.047
     - +2.301, +0.047

The readings of the dfd7edc result come from read_modes run on its database and extraction afterwards. The wire
counts compare each net's wire path by path with the routed stage's.

In ef96315 the mode repair put a delay cell ahead of A_ADDR[1], which the flow's own hold repair had already
covered. ad31047 first compares the flow's hold slack of such a pin with its value when the modes were read, and
left it (``Mode hold at u_burst_state.u_macro/A_ADDR[1] (-0.002 ns): mended by the flow's own repair``).

ad31047 made the same edits as the release 1.0 rule and routed 220 nets again instead of 2,687, with the same
slack in every mode and corner within a millisecond. The first two runs overlapped in time, and the third ran beside
the short readings of this record only, so the stage times compare loosely.

Setup at the slow corner came out 0.11 ns lower in ef96315 than in the other two runs, on
``channel_changed[0]`` behind cfg_data[1]. The ECO moves the port's hold delay cell (hold17426, dlygate4sd3_1) 326
um to the port, so that it drives the wire to the rest of the logic. In ef96315 that wire came out at 0.126 pF
against 0.102 pF in the other two runs, and the cell's delay went from 1.058 to 1.161 ns::

     1    0.126    0.801    1.161    6.611 ^ hold17426/X (sg13g2_dlygate4sd3_1)
                                     0.013   slack (MET)

In ad31047 the path reads +0.161 ns. A port cell that drives a long
wire after its move is thus sensitive to how that one wire is routed, which the reading after routing catches only
once it misses.

Not run: sign-off on either ECO result, the final stage and the views, and a release run with the mode repair in the
clock tree stage. The clock tree stage was run only on the 1.1 placement of the baseline build, where it found no
miss without the extra uncertainty.
