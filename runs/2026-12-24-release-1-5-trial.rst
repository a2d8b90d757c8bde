Release 1.5 trial: the smaller strip and the spare islands through global route
=============================================================================

The outline of release 1.5 (specification, Release 1.5 layout) was judged at placement, after the clock tree and
at global route before any detailed routing, with ``make route_global THREADS=8`` in the working tree that became
ee8ab86. The netlist is release 1.3's (md5 bb4ff26f of the synthesized netlist, as in the release 1.4 run).

.. image:: figures/release-1-5-trial-placement.png

The floorplan stage reports the new outline, and the place stage the islands:

.. code-block:: text

   core um                               3442.08 x 842.94
   die um                                3462.24 x 865.62
   utilization                           0.6229
   Spares: 59 islands (59 on the lattice), 1357 spare cells and 413 tie cells, 413 tie nets, island 39.36 um x 3 rows
   Constraints: every endpoint constrained, every register clocked but 118 spare flops, no loops

.. image:: figures/release-1-5-spares.png

The picture above shows the spare cells in red and their tie cells in yellow (scripts/spare_picture.py on a DEF of
the placed database). Three lattice rows cross the band, and the outer rows add six islands in the free south slot
of column D and two at the east end. The floorplan check on the placed database read:

.. code-block:: text

   Spares: 59 islands, 0 off the mix {...}, 1357 spare cells (1239 gates and flops, 118 of them flops), 413 tie cells
   Spare share: 1239 spare gates and flops, 1.79% of 69223 logic cells
   Spare reach: largest distance 133.0 um, at 2675.79 729.54 to island 52, 138.3 um with the grid's 5.35 um, limit 150.0 um
   CHECK FLOORPLAN PASS

Its failing input, island 31 removed from the middle of the band, gave ``MISS: 58 spare islands, the
specification's 59`` and ``MISS: largest distance from the rows to a spare island 185.2 um at 1726.13 430.92``.

Congestion
----------

Global route ended with no overflow after three extra iterations, and the wire got 4% shorter than in release
1.3 while every layer filled more.

.. list-table::
   :header-rows: 1

   * - Global route
     - Release 1.3 (release 1.4 run, 049b350)
     - Release 1.5 trial
   * - Metal2, Metal3, Metal4, Metal5 usage
     - 63.40%, 54.23%, 19.82%, 11.61%
     - 67.09%, 59.33%, 22.80%, 15.75%
   * - Total usage, overflow
     - 29.78%, 0
     - 33.71%, 0
   * - Wire length
     - 5,829,559 um
     - 5,597,596 um
   * - GCells from 80 to 90%, from 90 to 100%
     - 4,799 (7.21%), 713 (1.07%)
     - 5,687 (9.87%), 810 (1.41%)

The GCells at 100% are the macros (22% of the die, and 22.03% of the GCells). The maps below come from
scripts/congestion_picture.tcl, which runs the global router again on the database and writes the GUI's
congestion heat map, and scripts/congestion_picture.py, which draws it (blue empty, green half, yellow 80%, red
100%). The hot spots lie in the band between columns B and C and east of bank 0, where the butterfly and the peak
detector sit, as in release 1.3, and none reaches 100%. The spare islands in the band are not visible in the map.

.. image:: figures/release-1-5-trial-congestion.png

Release 1.3 for comparison:

.. image:: figures/release-1-3-congestion.png

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage, slow corner unless given
     - Release 1.3 (a0ae39c run)
     - Release 1.5 trial
   * - Placement, setup WNS and TNS
     - -0.031 ns, -0.108 ns
     - -0.063 ns, -0.371 ns
   * - Clock tree stage, setup (func; shift)
     - +0.155 ns; +1.306 ns
     - -0.043 ns; +1.357 ns
   * - Clock tree stage, hold at the fast corner
     - +0.045 ns
     - +0.033 ns
   * - Global route, setup and hold; overflow
     - +0.061 ns, +0.056 ns; 0
     - +0.140 ns, +0.053 ns; 0

The clock tree stage's one miss is ``level[17]`` (-0.043 ns in func and capture), on a path from
``u_sample_crossing.read_select[3]`` whose gate ``_157621_`` also feeds ``u_ring_writer.count[0]``. Hold repair
put a 0.707 ns delay cell (``hold20036``) on that gate's output for the short path, which now reads +0.520 ns of
hold at the fast corner, far more than it needs. The setup repair at global route took the path back, and global
route reads +0.140 ns, 0.079 ns better than release 1.3 at that stage.

``make setup_classes STAGE=route_global`` lists the 20 worst func endpoints at the slow corner, from +0.133 ns, as
register data paths only: the scheduler's ``row_window`` bits from ``done_shift_valid`` (11 of them, with a 410 um
net after a rebuffer), ``level`` bits from the sample crossing's read select and into the scheduler's ready flags,
and the replay's lane-to-sample adders (29 to 38 cells deep). No clock gate enable is among them.

What was not judged here
------------------------

The trial was not routed in detail. The clock power, the insertion and skew in every mode and the setup margin at
sign-off come from the release run. The delay cell on ``level``'s path shows that hold repair can leave a long
cell where a short one would do. The flow was not changed for it, because global route recovered the path.
