Release run at c13b64d, carried on from its ECO stage at 8323ea4
================================================================

This run closes the two items that the release run at 7623291 left open: the SRAM output over its capacitance
limit after the ECO's rerouting, and cfg_data[2]'s timing models in the views' check. It ran as ``make signoff
THREADS=8`` in a clean clone of c13b64d with an empty build folder, alone on the machine, from 22:04 UTC. Its
ECO stage left one hold path at -0.001 ns in the stage's own timing after routing, so the run was stopped before
sign-off, the ECO stage got a fix (8323ea4), and the same clone went on from its ECO stage.

Before it, the release run at a5e31b6 was stopped at routing, because its placement differed from that of
7623291 with the same stage scripts; that led to the scan stage fix of c13b64d (2026-12-21-repeat-placement.rst).
The ECO rounds had been tried on the routed database of 7623291 first (2026-12-21-eco-rounds.rst).

First part: c13b64d from scratch
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime (s)
   * - synth, floorplan, pdn, scan, place_global, place
     - 65, 15, 4, 58, 32, 125
   * - cts, route_global, route
     - 137, 304, 1,432
   * - eco (one round), final, gds
     - 890, 87, 9

The scan database was the one that the three scan-stage runs of c13b64d had given. route_global read setup
+0.180 ns and hold +0.053 ns at the fast corner, with no overflow. The ECO stage (one round, no limit miss after
routing) repaired hold to 0.030 ns and read, after routing::

    slow  setup WNS    0.171 ns  TNS      0.000 ns  hold WNS    0.055 ns  TNS      0.000 ns
    fast  setup WNS    2.398 ns  TNS      0.000 ns  hold WNS   -0.001 ns  TNS     -0.001 ns

at u_burst_state.u_macro/A_DIN[18]. The stage then read only the limits after routing, not the slack. The run was
stopped while it wrote the views, before sign-off.

Fix and second part
-------------------

8323ea4 makes each ECO round read the setup and hold slack of every corner on its routed and extracted result as
well, and count a negative slack as a miss for the next round; it raises the ECO's hold margin from 0.03 to
0.06 ns, since routing took that pin 31 ps or more below what the round had repaired it to.

The clone was brought to 8323ea4 (``git pull``), and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran
nothing up to routing, because every content stamp matched, and then the ECO stage (837 s, one round), final
(86 s), GDS (8 s), the views, sign-off and the project checks, in 57 min 22 s. The ECO stage's round::

    cells added 39, resized 11, removed 0
    nets changed 191, routed again 2686
    router violations after the last pass: 0
    antenna rounds: 1
    cells moved to their input ports, diodes included: 68
    macro outputs buffered within the margin of their limit: 1
    misses after routing: 0
    slow  setup WNS    0.174 ns  TNS      0.000 ns  hold WNS    0.054 ns  TNS      0.000 ns
    fast  setup WNS    2.301 ns  TNS      0.000 ns  hold WNS    0.018 ns  TNS      0.000 ns

For the second part's ECO stage and views, ``make eco_test`` with the changed case (below) shared the machine at
THREADS=4; sign-off and the project checks ran alone. Sign-off gave (the notes on scan_en and scan_in being taken
as 0 left out)::

    PASS  electrical   28 of 28 items passed, 186 s
    PASS  slack        63 of 63 items passed, 194 s
    PASS  routing      6 of 6 items passed, 491 s
    PASS  mutants      2 of 2 items passed, 600 s
    PASS  lvs          11 of 11 items passed, 719 s
    PASS  drc          3 of 3 items passed, 818 s
    PASS  gatesim      22 of 22 items passed, 919 s
    PASS  power        4 of 4 items passed, 1043 s
    PASS  ir           2 of 2 items passed, 1123 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS glacier_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed as well (design, bench, placement, structure, size, antenna, grid, equiv, macros,
parasitics, corners, crossings, coverage, clocks, constrained, sdc, exceptions, rtl, goals). lock is not
applicable in a clone, which has no locked limits to compare with.

The slack items: setup +0.173 ns at the slow corner in func and capture (cfg_data[25] to
channel_sf[1]$_DFFE_PN1P_/D) and +2.322 ns in shift; hold +0.018 ns at the fast corner in every mode
(g_ring[3].u_ring.write_data[61] to the SRAM's A_DIN[61]). The worst capacitance is 53.19 fF at
g_ring[3].u_ring.u_macro/A_DOUT[48] against 64 fF.

Project checks, each with its failing input (``make signoff: every check passed``):

- floorplan and scan targets: 52.95% at the floorplan; 6 chains of 1,371 flops on clk_core, 1,007 and 1,008 on
  clk_smp; CHECK FLOORPLAN PASS.
- clocking: CLOCKING PASS, 11,134 clock pins, 37 excepted; controller simulation at 6.944 and 15.625 ns passes and
  catches its five bad inputs.
- four-state reset: RESET FOUR-STATE PASS, and it fails on the lost cfg_ready reset.
- ``make check_clock_tree``: clk_core 2.243 to 2.632 ns (skew 0.389 ns), clk_smp 1.451 to 1.796 ns (0.345 ns) at
  the slow corner in func and capture; 2.083 to 2.472 ns in shift; 0.178 and 0.132 ns of skew at the fast corner.
  It fails on its delay chain ahead of the burst-state SRAM's clock.
- ``make scan_shift``: all eight chains shift (1,499 cycles, margin 128), and the short chain and swapped links
  fail on exactly the broken chains.
- ``make check_views``: every mode and corner within 5 ps of the flat block (largest: smp_i[4], +0.005 ns hold at
  the slow corner), CHECK VIEWS PASS; every bad view is caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - f463c55
     - 8323ea4
   * - setup, slow (func / shift)
     - +0.153 / +1.650 ns
     - +0.173 / +2.322 ns
   * - hold, fast
     - +0.019 ns
     - +0.018 ns
   * - clk_core insertion, slow func
     - 2.678 ns
     - 2.632 ns
   * - clk_core / clk_smp skew, slow
     - 0.386 / 0.348 ns
     - 0.389 / 0.345 ns
   * - power (clock share), IR drop
     - 76.7 mW, 0.084%
     - 76.7 mW (29.6 mW), 0.085%
   * - bench, sign-off's CPU time of the simulations
     - 26.2 s
     - 13.5 s (a lighter machine; the same runs)
   * - coverage, lines / branches; mutants
     - 98.84 / 98.30%; 26 of 30, 15 of 20
     - 98.84 / 98.30%; 26 of 30, 15 of 20
   * - electrical
     - 1 pin, 65.68 fF against 64 fF
     - pass, worst 53.19 fF
   * - views, largest port difference
     - 31 ps (cfg_data[2]), fail
     - 5 ps, pass
   * - cell area, placed cells
     - 1,344,935 um2, 82,623
     - 1,345,087 um2, 82,654

The ECO's failing inputs
------------------------

``make eco_test`` with only the changed case, on this run's routed database at THREADS=4: a 2 pF load on cfg_ready
and a minimum input delay of -3 ns on cfg_data[5], put in after routing, with one round allowed::

    Case: 2 pF on output port cfg_ready
    Case pin: output9351/X
    Case: minimum input delay of -3 ns on cfg_data[5]
    Case pin: alpha[5]$_DFF_PN0_/D
    FLOW FAIL: 4 misses left after routing, see build/eco_test/eco_routed_load/eco/round_0.misses
    the ECO failed on eco_routed_load after 1301 s, as it must, and its report lists output9351/X alpha[5]$_DFF_PN0_/D

The list held the slew and the capacitance at output9351/X, and hold at alpha[5]$_DFF_PN0_/D at the slow
(-4.520 ns) and fast (-3.803 ns) corners. After the release bars, the other two cases ran again on the same
routed database, side by side at THREADS=4 each, with the ECO stage in rounds::

    FLOW FAIL: 3 router violations left, see build/eco_test/eco_blocked_pins/eco/reports/round_0/drc.rpt
    the ECO failed on eco_blocked_pins after 1537 s, as it must, and its report lists _039301_ u_config_output.committed\[2\]
    FLOW FAIL: 18 nets break the antenna rule, see build/eco_test/eco_removed_diodes/eco/reports/round_0/antennas.rpt
    the ECO failed on eco_removed_diodes after 805 s, as it must, and its report lists net10151

The antenna report lists one of the four nets whose diodes the case removed; the check asks for at least one.

What was not run or failed
--------------------------

- The first part's ECO stage met every limit after routing but left hold at -0.001 ns in the flow's timing; it
  was not taken to sign-off, so whether sign-off would have failed it is not known.
- The kit's extra DRC rules and density were not run (decks.extra_rules = false), as in every run before.
- No full build of c13b64d or later was repeated; the expected repeatability is shown for the scan stage only.

Release bars
------------

With the recorded figures committed (51b77bc) and the clone brought to that commit, ``signoff run
signoff/glacier_demod.toml --release --out build/signoff/release`` on the same build, alone on the machine (20 min
7 s)::

    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS glacier_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.0 is this build.
