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

Both builds ran side by side, and this alone did not show that a run repeats: see "A run that did not repeat"
below. We then synthesized
d9e8f0a and 9a9311c again with the flow of each commit. Their netlists are not the same: 128,790 and 128,491 cell
instances, 2,303,291 and 2,301,765 um2. Gating the assertions with the reset changes what Yosys builds around
them before it drops them, so the two placements started from different netlists, and their 55 ps says nothing
about repeatability.

A run that did not repeat
-------------------------

The release run at a5e31b6 (stopped at routing) had the same stage scripts up to routing as the release run at
7623291; only a variable for the ECO stage had been added to flow/settings.tcl. Both gave the same netlist and
byte-identical floorplan and power-grid databases, but their scan databases differed in 39 bytes, although the
DEF written from each was the same. Global placement then came out differently from its 20th iteration (HPWL
2.289139e+06 against 2.289142e+06), and so did every later stage.

The scan stage removed the tie cells that had held scan_out low in the order of ``lsort -unique`` over their object
handles, that is in an order that follows memory addresses. We take this to be the cause, without having traced
it inside OpenROAD: the database keeps the slots that it frees in that order, cells that later stages add take
those slots, and global placement reads the cells in the database's order. On the power-grid database of the
a5e31b6 run:

.. list-table::
   :header-rows: 1

   * - Scan stage
     - Runs
     - Databases (first 16 hex digits of SHA-256)
   * - a5e31b6 (handle order)
     - the release runs at 7623291 and at a5e31b6; two more side by side, with the settings of each commit
     - 43644e49b14c9967, 1b5db156198c7366, and 26b1aae8ebc30c05 for both of the pair
   * - c13b64d (name order)
     - two side by side, with the settings of each commit, and one alone a few minutes later
     - 9074309d7d129e6c for all three

Runs side by side may share their memory layout, which would explain why the builds above, and the pair here,
matched with the old stage.

What a rerun reproduces: from c13b64d on, the same commit, THREADS value, tools and kit are expected to give the
same databases, so that ``make signoff THREADS=8`` in a clean clone gives the same figures as the release run of
that commit. This has been shown for the scan stage only; no full build of c13b64d or later was repeated. Builds
before c13b64d need not repeat from the scan stage on. A different thread count gives another placement and its
own figures (the stage stamps include THREADS, so a change of thread count rebuilds every stage).
