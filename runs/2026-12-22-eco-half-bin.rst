Release 1.1 ECO: the half-bin rounding on the routed release 1.0 database
=========================================================================

The release 1.1 change (specification, Preamble search, Rounding of delta) goes into the routed database of release
1.0 as a functional ECO (specification, Functional ECOs). The trials below ran flow/functional_eco.tcl on the final
database of the release 1.0 run at 8323ea4 (a build that the release run at b0a0596 reproduced to the last digit),
each on a version of the script or the patch as it stood then. The release run at the end of this record is the one
whose figures the README gives.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added, removed
     - Nets routed again
     - Setup after routing (ns)
     - What it showed
   * - whole cones copied, no old gate taken
     - 526, 129
     - not routed
     - not routed
     - The cones of ``pair_value`` repeat logic that the database has, and the ECO grew by 400 cells net.
   * - old gates taken anywhere
     - 199, 97
     - 323
     - -6.180
     - Three old inverters 1.1 mm away had the right values. A nor4_1 drove a 1 mm wire to them with a 2.92 ns
       edge (``max slew ... eco__127558_/Y 2.51 2.92 -0.41 (VIOLATED)``). Old gates are now taken only within
       800 um of a changed register.
   * - old gates within 800 um
     - 200, 97
     - 324
     - -1.214
     - The comparison ran from the detector's result registers through the tracker's comparison gates, which the
       ECO takes, and into the delta adder: 7.6 ns against 6.39 ns. The RTL now registers the comparison in
       MATCH (design review, row E.1).
   * - comparison registered
     - 163, 95
     - 295
     - -0.007 (the new register)
     - The placement estimate read +2.23 ns at the new register. A SPEF of the start read after the estimates had
       cleared the estimates of the changed nets, so they were timed with no wire. Round 0 now times every net
       with placement estimates, and later rounds start from an extraction.
   * - in rounds
     - 163, 95
     - 295
     - +0.089 (hold +0.012 at the fast corner)
     - One round and no miss in the flow's timing. Sign-off on this database (files copied into a scratch
       build) then failed two checks: ``parasitics`` (``19 of 82909 loaded nets have no or partial parasitics
       ... clk_core_branch_3_5_out``), because the router had rerouted the clock trunk nets that it had not been
       asked to and left segments out of them, and ``electrical`` (``fanout ... eco__130860_/Y 16 (at most 8),
       _129949_/Y 15``). Its frozen check passed with the 95 removed cells and the added flop listed.
   * - trunk nets routed again, fanout split
     - 170, 95
     - see the release run
     - see the release run
     - The clock trunk nets lose their wires in every round, the router is stopped on any path of one point,
       and changed nets over the fanout limit get buffers (7 in round 0 of this trial, stopped after placement).

Nets whose wires start off the grid
-----------------------------------

The ECO stage of release 1.0 destroys the wires of the 2,545 nets whose paths hold an extended point (2,399 SRAM pin
nets, 120 port nets and 26 clock trunk nets), because the detailed router once stopped on them with DRT-1010. None
of the trials above destroyed them, and the router never stopped. The router reads back the wires that it wrote
itself. DRT-1010 comes only after odb has put a wire in order in the same session, which extract_parasitics and
read_def do to every wire, and it names the extended point after a turn::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(36, 129.99) end=(35.52, 131.88), layer Metal2 on net net16983

The ECO extracts in a session of its own, so its routing session never holds wires in order, and the script stops
if it ever does. The clock trunk nets are the exception: read back without their rule's tapers, they showed 145
spacing markers on an unedited database and came back with segments missing, which no router count showed. They are
now routed again in every round. On the same database, an ECO round of the 1.0 kind with this rule routed 217 nets
again instead of 2,686, and rewired 103 untouched nets (4 SRAM nets) instead of 938 (808 SRAM nets), with the same
setup and hold (0.174 and 0.017 ns against 0.174 and 0.018 ns). The release 1.0 ECO stage is left as it is, so
that ``make signoff`` rebuilds release 1.0 unchanged.

Release 1.1 run
---------------

``make signoff THREADS=8`` of 5b85377 in a clean clone beside the locked limits, with an empty build folder, started
at 09:15 and alone on the machine. The release 1.0 flow took 115 minutes to its views (synthesis 110 s, placement
167 s, clock tree 219 s, global routing 680 s, detailed routing 3,089 s, ECO stage 1,945 s, final stage 172 s); the
two routing stages took about twice as long as in the earlier run below, with the same results.

Release 1.0 part: ``SIGNOFF PASS glacier_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with
the lock and the record among the passed checks, so every recorded figure of the release run at 8323ea4 came out
again (setup +0.17275 ns, hold +0.017996 ns, 76.686 mW, 4.1369e+06 um of wire). The mutant check left the same
survivors, 4 of 30 and 1 of 20. Every project check passed with its failing input (``CHECK FLOORPLAN PASS``,
``CLOCKING PASS``, ``CONTROLLER CHECKS PASS``, ``RESET FOUR-STATE PASS``, ``CHECK CLOCK TREE PASS``, ``SCAN SHIFT
PASS``, ``CHECK VIEWS PASS``), and the target ended ``make signoff_release: every check passed``.

The ECO's synthesis gave the netlist of the earlier run (sha256 c71490b6...), and the ECO stage the same edits in
1,088 s. The ECO's final stage then stopped at once on ``== final: build/eco_half_bin_rounding holds an ECO``: the
guard that cf55994 had put into every stage, so that no release stage would run in the ECO's folder again, took in
the ECO's own final stage too, which the earlier run had passed before the guard was written. baf4bc9 lets the
final stage through, and ``make signoff_eco THREADS=8`` ran at baf4bc9 on the same build: the ECO's final stage,
GDS and views, its sign-off and its project checks. No figure was recorded in this run; the record check compares
them with the figures that the earlier run recorded at f23242a.

An earlier release 1.1 run, ``make signoff THREADS=8 ECO_SIGNOFF_FLAGS=--record`` of 5452f35, shared the machine
with trials in its first two hours and was carried on twice after faults of the Makefile's ECO targets: no target
made the ECO's design description (fixed at 25f2e8a), and the checks' own makes, which the ``-o`` of the calling
make does not reach, began to build the release flow inside build/eco_half_bin_rounding and overwrote the ECO's
synthesized netlist and scan listing (fixed at cf55994; the netlist was synthesized again byte-identical and the
scan files restored from the ECO's views). Its ECO sign-off at cf55994 ended ``SIGNOFF PASS glacier_demod_eco: 29
passed`` and wrote the figures of f23242a, and its machine was shut down before ``--release``.

The ECO stage's own lines, one round::

    ECO netlist: 163 cells added, 95 removed, 163 nets added, 103 removed
    ECO round 0: 7 limit fixes, 1 cells sized up, 0 delay cells; changed endpoints setup 0.380 ns, hold 0.433 ns before routing
    ECO round 0: 328 nets routed again, 0 router violations, 0 antenna rounds, 0 limit misses and 0 slack misses after routing

Sign-off on the ECO's database (``make signoff_eco THREADS=8`` of baf4bc9, 66 minutes with its project checks)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        17 of 17 items passed, 49 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       7 of 7 items passed, 583 s
            note: clock_tree: frozen.except allows 1 changes
            note: placement: frozen.except allows 95 changes
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  lvs          11 of 11 items passed, 1564 s
    PASS  drc          3 of 3 items passed, 1611 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS glacier_demod_eco: 31 passed; not applicable: rebuilt, levels, faults
    CHECK FLOORPLAN PASS
    CLOCKING PASS: 11135 clock pins, 37 excepted, every other one behind its controller
    CONTROLLER CHECKS PASS: bench at 6.944 and 15.625 ns, five bad inputs caught, SRAM wrappers, clock-tree check passes and catches both bad clocks
    RESET FOUR-STATE PASS
    CHECK CLOCK TREE PASS: 12 rows, insertion at most 2.7 ns, skew at most 0.6 ns
    SCAN SHIFT PASS
    CHECK VIEWS PASS: {lef netlist scan sdc timing}, modes {func shift capture}, corners {slow typ fast}, port slack within 0.020 ns
    make signoff_eco: every check passed

Each project check also failed on its bad input as it must (the delayed macro clock, the short and the swapped
chains, every bad view, the controller's five bad inputs and the two bad clocks). The four-state reset's failing
input, a change of the same RTL test, ran in the release 1.0 part only. The record check compared every recorded
figure with those of f23242a and passed, so this run's ECO has the recorded figures. The bench's time, 49.1 s of
CPU time in this sign-off against the specification's 40 s, is over its target (29.3 s for release 1.0's eleven
runs in the same run, 22.6 s for the twelve in the earlier run); sign-off passes the bench with the note above.

``signoff run signoff/glacier_demod_eco.toml --release`` on the same build, started while the ECO's project checks
ran, ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        17 of 17 items passed, 50 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       7 of 7 items passed, 580 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS glacier_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

Its bench read 48.96 s, again over 40 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, slow corner (func and capture / shift)
     - +0.173 / +1.028 ns
     - +0.173 / +1.029 ns
   * - Hold, fast corner
     - +0.018 ns
     - +0.018 ns
   * - clk_core insertion and skew, slow corner
     - 2.632 ns, 0.389 ns
     - 2.628 ns, 0.388 ns
   * - clk_smp insertion and skew, slow corner
     - 1.796 ns, 0.345 ns
     - 1.794 ns, 0.344 ns
   * - Power, static IR drop
     - 76.69 mW, 0.085%
     - 76.70 mW, 0.085%
   * - Worst capacitance
     - 53.19 fF (SRAM output)
     - 53.19 fF, the same pin
   * - Placed cells, logic cells, registers
     - 82,654, 61,526, 10,323
     - 82,729, 61,424, 10,324
   * - Cells added, removed, resized, moved
     -
     - 170, 95, 0, 0
   * - Nets routed again (sign-off's count)
     -
     - 477
   * - Wire length
     - 4,136,862 um
     - 4,147,819 um

The worst setup path of both releases is release 1.0's own path into ``channel_sf[1]``; the changed endpoints read
+0.199 ns (the new register) and +0.755 ns or more (``pair_value``) in the flow's reading after routing. Hold of the
changed endpoints is +0.40 ns or more. The SRAM pin nets were not routed again, and the worst capacitance, at an
SRAM output, is the same pin with the same value.

.. image:: figures/eco-half-bin.png

The picture (scripts/eco_picture.py on the DEFs of both releases of the release 1.1 run, byte-identical to the one
that the earlier run's DEFs gave) shows the release 1.0 placement in grey, the SRAMs
in blue, the 170 added cells in red and the 95 removed ones in orange. Most of the new cells sit beside the
``pair_value`` registers, with the comparison's cells near the detector's result registers at the east end;
figures/eco-half-bin-area.png shows the area around them.
