Placement of one commit, twice
==============================

The run table once noted 55 ps of WNS between two placements, at THREADS=4, of d9e8f0a and 9a9311c, two commits
whose only RTL change gates four assertions in the peak detector and one in the replay unit with the reset. We
wanted to know whether a run repeats exactly at a fixed thread count, because the release run is compared with the
README's figures.

We built commit e2bcd4f twice from synthesis through detailed placement with ``make place THREADS=8``, once in
build/ and once in a second build folder, at the same time and so under a different load for each stage. Then we
compared every stage's output byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime, first and second build (s)
     - Output
   * - synth
     - 90, 90
     - netlist identical
   * - floorplan
     - 22, 21
     - database identical
   * - pdn
     - 7, 7
     - database identical
   * - scan
     - 104, 109
     - database identical
   * - place_global
     - 43, 49
     - database identical
   * - place
     - 168, 155
     - database identical

So a run repeats exactly at a fixed thread count, whatever else the machine is doing. We then synthesized
d9e8f0a and 9a9311c again with the flow of each commit. Their netlists are not the same: 128,790 and 128,491 cell
instances, 2,303,291 and 2,301,765 um2. Gating the assertions with the reset changes what Yosys builds around
them before it drops them, so the two placements started from different netlists, and their 55 ps says nothing
about repeatability.

What a rerun reproduces: the same commit, THREADS value, tools and kit give the same databases, so ``make signoff
THREADS=8`` in a clean clone gives the same figures as the release run of that commit. A different thread count
gives another placement and its own figures (the stage stamps include THREADS, so a change of thread count rebuilds
every stage). Only the cts stage and later were not compared twice here.
