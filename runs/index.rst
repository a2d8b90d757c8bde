Runs
====

One row per run that decided something. Slack is setup at the slow corner (1.08 V, 125 C) with 5% derate and the
specification's uncertainty, hold with ideal clocks before the clock tree. Rows that reach sign-off give its
figures instead: the worst setup and hold slack over all modes and corners, with extracted parasitics and
propagated clocks. DRC is the detailed router's count. Area is the placed standard-cell and
macro area reported by OpenROAD.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - first placement, no timing repair
     - working tree after 0abbac5
     - detailed placement
     - -9.432
     - -6,810
     - -0.707
     - not routed
     - not routed
     - 1,781,366
   * - CI rehearsal, no timing repair
     - 065b1c1
     - detailed placement
     - -5.968
     - -4,762
     - -0.707
     - not routed
     - not routed
     - 1,875,258
   * - pipelined RTL, setup repair at placement
     - d9e8f0a
     - detailed placement
     - -0.033
     - -0.071
     - -0.715
     - not routed
     - not routed
     - 1,910,557
   * - CI rehearsal in a clean clone
     - 9a9311c
     - detailed placement
     - +0.022
     - 0.000
     - -0.707
     - not routed
     - not routed
     - 1,908,409
   * - first route, designed clk_core trunk, repair after the tree
     - working tree after a29bcfb
     - GDS and a full sign-off run
     - -1.900
     - -176.8
     - -3.274
     - 0
     - 0
     - 1,960,449

   * - second route, every clock port buffered, hold repaired at global route
     - working tree between 48b2a95 and bc83a11
     - GDS and sign-off up to the routing check
     - -0.419
     - -19.14
     - met
     - 0
     - 0
     - 2,003,652
   * - release run in a clean clone
     - bc83a11
     - GDS, views and a full sign-off run
     - -0.308
     - -1.104
     - +0.018
     - 0
     - 0
     - 2,006,303

   * - release run, designed trunks for both domains
     - af8f34b
     - GDS, views and sign-off; the netlist checks could not read its netlist
     - -0.392
     - -1.256
     - -0.007
     - 0
     - 0
     - 2,036,342

   * - ECO stage on the af8f34b routed database, scratch clone
     - 60d8c38 (flow/cts.tcl of af8f34b)
     - ECO, GDS, views and a full sign-off run
     - -0.439
     - -0.583
     - -0.0003
     - 0
     - 0
     - 2,036,514

   * - release run in a clean clone, old ECO stage
     - 9e23b8e
     - GDS, views, a full sign-off run and every project check; power and IR timed out
     - -0.439
     - -0.583
     - -0.00017
     - 0
     - 0
     - 2,036,498
   * - ECO stage of 9f8e881 on the 9e23b8e routed database, scratch clone
     - 9e23b8e (flow/eco.tcl of 9f8e881)
     - ECO, GDS, views, a full sign-off run and every project check
     - +0.134
     - 0
     - +0.031
     - 0
     - 0
     - 2,035,977
   * - release run in a clean clone, new clock trees, RTL changes and the new ECO stage
     - 60c5dcd
     - GDS, views, a full sign-off run and every project check
     - +0.146
     - 0
     - +0.025
     - 0
     - 0
     - 2,030,349
   * - release run in a clean clone: own clock leaves, ALPHA reset, bench-time RTL, frozen outline
     - 7623291
     - GDS, views, a full sign-off run and every project check
     - -0.225 (shift; func +0.153)
     - -0.225
     - +0.019
     - 0
     - 0
     - 2,003,296
   * - the same run carried on from its ECO stage, controller inputs sized
     - f463c55
     - ECO, GDS, views, a full sign-off run (recorded) and every project check
     - +0.153
     - 0
     - +0.019
     - 0
     - 0
     - 2,003,371
   * - ECO rounds on the 7623291 routed database, scratch folder (the stage's own timing after routing)
     - 34dd4f4
     - two ECO rounds, final, views and the views' check
     - +0.152
     - 0
     - +0.026
     - 0
     - 0
     - 2,003,503
   * - release run in a clean clone, stopped: placement differed from 7623291's (global-route figures)
     - a5e31b6
     - detailed routing, stopped
     - +0.192
     - 0
     - +0.054
     - 0
     - not routed
     - 2,002,010
   * - release run in a clean clone, scan tie cells in name order (the ECO stage's own timing)
     - c13b64d
     - ECO, GDS, views, stopped before sign-off
     - +0.171
     - 0
     - -0.001
     - 0
     - 0
     - 2,003,115
   * - the same run carried on from its ECO stage, slack read after routing, hold margin 0.06 ns
     - 8323ea4
     - ECO, GDS, views, a full sign-off run (recorded, SIGNOFF PASS) and every project check
     - +0.173
     - 0
     - +0.018
     - 0
     - 0
     - 2,003,523
   * - ECO trial, old gates taken anywhere, release 1.0 database
     - working tree after 22a4145
     - functional ECO, routed
     - -6.180
     - -51.069
     - +0.012
     - 0
     - 0
     - 2,004,499
   * - ECO trial, comparison not registered
     - working tree after 22a4145
     - functional ECO, routed
     - -1.214
     - -6.983
     - +0.012
     - 0
     - 0
     - 2,004,505
   * - ECO trial in rounds
     - 4834dc5
     - functional ECO, routed
     - +0.089
     - 0
     - +0.012
     - 0
     - 0
     - 2,004,198
   * - earlier release 1.1 run, release 1.0 part
     - 5452f35 (carried on to cf55994)
     - sign-off
     - +0.173
     - 0
     - +0.018
     - 0
     - 0
     - 2,003,523
   * - earlier release 1.1 run, ECO (recorded)
     - 5452f35 (carried on to cf55994)
     - sign-off
     - +0.173
     - 0
     - +0.018
     - 0
     - 0
     - 2,004,300
   * - release 1.1 run, release 1.0 part
     - 5b85377
     - sign-off
     - +0.173
     - 0
     - +0.018
     - 0
     - 0
     - 2,003,523
   * - release 1.1 run, ECO
     - 5b85377 (ECO from its final stage at baf4bc9)
     - sign-off and --release
     - +0.173
     - 0
     - +0.018
     - 0
     - 0
     - 2,004,300
   * - release 1.2, first run (crossings failed on chain 7's end)
     - a1aa76b
     - sign-off
     - +0.041
     - 0
     - +0.007
     - 0
     - 0
     - 1,986,016
   * - release 1.2 run (SIGNOFF PASS; clk_core insertion 2.730 ns in the project check)
     - fc2a8fe
     - sign-off
     - +0.107
     - 0
     - +0.061
     - 0
     - 0
     - 1,986,504
   * - release 1.2 run, feed in two steps (SIGNOFF PASS, every project check passed; release 1.2)
     - 7d1ab54
     - sign-off
     - +0.011
     - 0
     - +0.053
     - 0
     - 0
     - 1,986,070
   * - release 1.3 clock tree trial (refinement RTL and stream enables)
     - 253c65b
     - clock tree
     - -1.369
     - -11.849
     - +0.035
     - not routed
     - not routed
     - not read
   * - release 1.3 clock tree trial, open_sf copy and kept smear levels
     - a0ae39c
     - clock tree
     - +0.155
     - 0
     - +0.045
     - not routed
     - not routed
     - 2,088,555
   * - release 1.3, full run in the working tree (SIGNOFF FAIL: mutants, record; reset simulation did not compile)
     - a0ae39c
     - sign-off
     - +0.172
     - 0
     - +0.033
     - 0
     - 0
     - 2,093,278
   * - release 1.3 run (SIGNOFF OPEN: mutants pending; release 1.3)
     - b0ec83d
     - sign-off
     - +0.172
     - 0
     - +0.033
     - 0
     - 0
     - 2,093,278
   * - five-channel derivative, placement with rebuffer runs in place (rebuffer chain trials, same input)
     - 121505c
     - detailed placement
     - -0.108
     - -0.902
     - -0.707
     - not routed
     - not routed
     - 2,132,818
   * - five-channel derivative, rebuffer runs removed at placement (trial)
     - 5546b78
     - detailed placement
     - -0.049
     - -0.787
     - -0.707
     - not routed
     - not routed
     - 2,132,513
   * - five-channel derivative, first full pass (SIGNOFF FAIL: mutants, rtl; clk_smp skew)
     - 9e7c28e
     - sign-off
     - +0.149
     - 0
     - +0.042
     - 0
     - 0
     - 2,318,844
   * - five-channel derivative at its RTL freeze
     - f364fbf
     - global route
     - +0.078
     - 0
     - +0.057
     - 0
     - not routed
     - 2,316,943
   * - five-channel derivative, drop counter fenced (trial)
     - working tree after 5652ce5, the fence of beae99f
     - clock tree
     - +0.265
     - 0
     - +0.042
     - not routed
     - not routed
     - 2,313,338
   * - release 1.4 run, five-channel derivative (SIGNOFF OPEN: mutants pending; release 1.4)
     - 049b350
     - sign-off
     - +0.210
     - 0
     - +0.060
     - 0
     - 0
     - 2,318,224
   * - four-channel block at the release 1.4 commit (SIGNOFF FAIL: gatesim time-outs under load)
     - 049b350
     - sign-off
     - +0.172
     - 0
     - +0.033
     - 0
     - 0
     - 2,093,278
   * - release 1.5 trial, smaller strip and spare islands (global route; placement -0.063 ns, clock tree -0.043 ns)
     - working tree of ee8ab86
     - global route
     - +0.140
     - 0
     - +0.053
     - 0
     - not routed
     - 2,108,840
   * - release 1.5 run (SIGNOFF OPEN: mutants pending; release 1.5)
     - ee8ab86
     - sign-off
     - +0.158
     - 0
     - +0.053
     - 0
     - 0
     - 2,110,152
   * - release 1.6 run, four channels (SIGNOFF OPEN: mutants pending; release 1.6)
     - fc6dd37
     - sign-off
     - +0.191
     - 0
     - +0.059
     - 0
     - 0
     - 2,105,077
   * - release 1.6 run, five-channel derivative at THREADS=6 (SIGNOFF OPEN: mutants pending; release 1.6)
     - fc6dd37
     - sign-off
     - +0.153
     - 0
     - +0.062
     - 0
     - 0
     - 2,326,035
   * - release 1.7 run, four channels (SIGNOFF FAIL: record, then renewed with --only exceptions; mutants pending)
     - 798b197
     - sign-off
     - +0.183
     - 0
     - +0.061
     - 0
     - 0
     - 2,113,378
   * - release 1.7 run, five-channel derivative at THREADS=6 (stopped: GPL-0307, fence of ring 4's read register)
     - 798b197
     - global placement
     -
     -
     -
     -
     -
     -
   * - release 1.7 run, five-channel derivative at THREADS=6 (stopped: EST-0104 in ECO round 1); global route
     - d1c9e07
     - ECO stage
     - +0.057
     - 0
     - +0.051
     - 0
     - 0
     - 2,332,679
   * - release 1.7 run, five-channel derivative at THREADS=6, third run from the second's routed database (ended by
       the machine's stop while writing views); final stage
     - 9942b6f
     - views
     - +0.308
     - 0
     - +0.060
     - 0
     - 0
     - 2,334,022
   * - release 1.7 run, four-channel block at THREADS=8 with --record, clean clone
     - 191ca61
     - sign-off
     - +0.183
     - 0
     - +0.058
     - 0
     - 0
     - 2,113,423
   * - release 1.7 run, five-channel derivative at THREADS=6 with --record, clean clone
     - 191ca61
     - sign-off
     - +0.158
     - 0
     - +0.055
     - 0
     - 0
     - 2,334,022
   * - release 1.8 run, four-channel block at THREADS=8 with --record, clean clone
     - 2dbeb23
     - sign-off
     - +0.156
     - 0
     - +0.059
     - 0
     - 0
     - 2,111,300
   * - release 1.8 run, five-channel derivative at THREADS=6 with --record, clean clone; stopped in ECO round 1
       (RSZ-0074), figures of round 0's database before its edits
     - 2dbeb23
     - ECO round 1
     - -0.053
     - -0.102
     - -0.015
     - 0
     - 0
     - 2,332,022
   * - the same run restarted at its ECO stage, setup repair retried without buffering
     - d7b17f2
     - ECO round 1, the same stop
     - -0.053
     - -0.102
     - -0.015
     - 0
     - 0
     - 2,332,022
   * - trial of release 1.9's RTL with a product-sum tree per stream in the peak detector, four channels at
       THREADS=4, working tree on e5ad626; placement's setup repair stopped at its 70% cap (RSZ-0025)
     - e5ad626 and changes
     - placement
     - -0.801
     - -11.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.9 run, four-channel block at THREADS=8 with --record, clean clone; sign-off failed one goal
       (clock network power)
     - 7dcfef9
     - sign-off
     - +0.128
     - 0
     - +0.060
     - 0
     - 0
     - 2,219,898
   * - release 1.9 run, five-channel derivative at THREADS=6 with --record, clean clone
     - 7dcfef9
     - sign-off (running at this record); final stage
     - +0.245
     - 0
     - +0.062
     - 0
     - 0
     - 2,445,658
   * - trial clock tree stages on 6f9906b's placement (four channels): taps buf_16 or buf_8, group buffers buf_8
       or buf_4, THREADS=2; the buf_8 / buf_4 row
     - 6f9906b and changes (f9d6f4b's settings)
     - clock tree
     - +0.049
     - 0
     - +0.044
     - not routed
     - not routed
     - 2,211,909
   * - release 1.10 run, four-channel block at THREADS=8 with --record, clean clone; sign-off open on the mutant
       check
     - f9d6f4b
     - sign-off
     - +0.128
     - 0
     - +0.040
     - 0
     - 0
     - 2,216,287
   * - release 1.11 run, four-channel block at THREADS=8 with --record, clean clone, started at cd8c9f6 and
       continued from the ECO stage at 0db212f after GRT-0703; sign-off open on the mutant check
     - 0db212f
     - sign-off
     - +0.164
     - 0
     - +0.055
     - 0
     - 0
     - 2,221,235
   * - release 1.11 run, five-channel derivative at THREADS=6 with --record, clean clone; sign-off open on the
       mutant check
     - cd8c9f6
     - sign-off
     - +0.120
     - 0
     - +0.061
     - 0
     - 0
     - 2,442,124

The two placements of d9e8f0a and 9a9311c (whose only RTL change gates assertions with the reset) differ by 55 ps
of WNS at THREADS=4 because their netlists differ. Two builds of one commit at THREADS=8, run side by side, gave
byte-identical databases through detailed placement, but up to a5e31b6 the scan stage's database could differ
between runs, and the placement with it (2026-12-21-repeat-placement.rst).

Records:

- 2026-12-20-trial-synthesis.rst: cell counts at CHANNELS 3 and 4, and why we keep 4.
- 2026-12-20-placement.rst: from -9.4 ns to -0.03 ns at placement.
- 2026-12-20-mutants.rst: the mutant runs and their survivors.
- 2026-12-20-first-route.rst: the first pass through clock trees, routing, GDS and sign-off.
- 2026-12-20-second-route.rst: the second route on the current RTL, hold met.
- 2026-12-21-release-bc83a11.rst: the first release run from a clean clone, with the project's checks.
- 2026-12-21-release-af8f34b.rst: the release run with the new clock trees.
- 2026-12-21-release-9e23b8e.rst: the release run with the ECO stage and every project check, and the new ECO stage on
  its routed database.
- 2026-12-21-clock-trees-60c5dcd.rst: where clk_core's insertion went, the new gate copies, judged at global route.
- 2026-12-21-release-60c5dcd.rst: the release run with the new clock trees, the RTL changes and the new ECO stage.
- 2026-12-21-repeat-placement.rst: one commit placed twice at THREADS=8, byte-identical; a later run that did not
  repeat and the scan stage fix; why two earlier
  placements differed.
- 2026-12-21-release-7623291.rst: the release run with the own clock leaves and the RTL changes, carried on from its
  ECO stage at f463c55.
- 2026-12-21-eco-rounds.rst: the ECO stage in rounds, read again after routing, tried on the 7623291 routed
  database; the views' check within 5 ps.
- 2026-12-21-release-8323ea4.rst: the release run at c13b64d, carried on from its ECO stage at 8323ea4: SIGNOFF
  PASS and every project check.
- 2026-12-22-half-bin-rule.rst: the half_bin case failing on release 1.0, the rejected up-peak rule and the model's
  sweep over random timing.
- 2026-12-22-eco-half-bin.rst: the functional ECO of release 1.1, its trials, why the off-grid nets need not be
  routed again, and the release 1.1 run with both sign-offs.
- 2026-12-22-flow-modes.rst: sign-off's three modes read and mended in the clock tree stage and the ECO rounds, and
  the ECO stage routing only the nets it changed, tried on a routed 1.1 database.
- 2026-12-22-power-breakdown-1-1.rst: release 1.1's power by clock tree level and by module, and the plan of
  release 1.2 that follows from it.
- 2026-12-22-release-1-2.rst: the release 1.2 runs, the crossing failure of the first and its fix, the insertion
  miss of the second and the feed in two steps that closed it in the third, and the power by level of the tree.
- 2026-12-23-review-1-2-layout.rst: the release 1.2 review's thin setup path and clock power margin taken to their
  causes, the transition limit, hold at the ports and the stream enables judged at the clock tree stage.
- 2026-12-23-release-1-3.rst: the release 1.3 trials, the two paths fixed at their cause, the full run's reset
  simulation failure, and the release run.
- 2026-12-23-rebuffer-chains.rst: why setup repair strings runs of buf_1 rebuffer cells, and their removal at
  placement and after the clock tree, judged on the five-channel derivative.
- 2026-12-23-five-channel-first-pass.rst: the five-channel derivative's floorplan, ring 4's read register fence,
  its first full pass with sign-off and the project checks, and its RTL freeze.
- 2026-12-23-five-channel-reach.rst: refinement step 1's reach in the model's busy sweep at four and five channels,
  at the nominal rate with every channel busy; no burst of the sweep lost step 1, and the traffic's late finds did.
- 2026-12-23-five-channel-rtl-index.rst: the derivative's rtl failure found on the synthesized netlist, its cause
  (channel numbers past the open path's arrays) and the fix that keeps the four-channel netlist as released.
- 2026-12-23-clk-smp-drop-counter.rst: the derivative's clk_smp skew traced to the drop counter at the east end,
  and its fence at the front end.
- 2026-12-24-release-1-4.rst: the release 1.4 run of the five-channel derivative and the four-channel block's run
  at the same commit, with both sign-offs and the project checks.
- 2026-12-24-release-1-5-trial.rst: release 1.5's smaller strip and spare islands judged at placement, after the
  clock tree and at global route, with the congestion maps of release 1.3 and 1.5.
- 2026-12-24-release-1-5.rst: the release 1.5 run of the four-channel block in its smaller strip with spare
  islands, with sign-off, the project checks, the worst setup endpoints by class and the derivative's byte
  comparison.
- 2026-12-24-release-1-6.rst: the tracking loop's runaway on long bursts and the sample FIFO write pointer's reset
  race, their causes and mends, the cases that fail before the mend, and the release 1.6 runs of both
  configurations side by side, with sign-off, the project checks and the ECO stage's long port wire.
- 2026-12-25-release-1-7.rst: the tracking loop's loss of long SF 9 bursts that open a rate step off, its cause and
  mend (rate in 1/32 steps, mid-wrap symbols left out), the model studies and the case that fails before the mend,
  the first four-channel release 1.7 run (798b197), the derivative's stops in global placement and in the ECO stage,
  and the release 1.7 runs of both configurations at 191ca61 with sign-off and the project checks.
- 2026-12-25-release-1-8.rst: long SF 8 and 9 bursts that opened off their own rate, the mend (centre hypothesis
  first, SF 9 rate gain 1/8), the model studies, the cases that fail before the mend, the four-channel release 1.8
  run at 2dbeb23 with sign-off and the project checks, and the derivative's stop in its ECO stage.
- 2026-12-26-release-1-9.rst: long SF 8 and 9 bursts whose rate lies between the hypotheses or whose data wrap near
  the window's middle, the mend (eps from the neighbour products, the loop on every eps, first-symbol gains), the
  model studies, the cases that fail before the mend, the trial placement of a larger peak detector, and the release
  1.9 runs of both configurations at 7dcfef9 with sign-off and the project checks.
- 2026-12-27-release-1-10.rst: the four-channel clock network over its power goal and the record's mismatch after
  release 1.9, the trial of smaller taps and group buffers at the clock tree stage, and the release 1.10 run at
  f9d6f4b with sign-off and the project checks.
- 2026-12-27-release-1-11.rst: bursts placed a symbol off near delta = N/2 and a wrong rate after a mid-wrap first
  symbol, the mends, the cases and model tests that fail before them, the sweeps drawn over the whole symbol, the ECO
  stage's stop on GRT-0703, and the release 1.11 runs of both configurations with sign-off and the project checks.
