# Glacier-DEMOD

Glacier-DEMOD is a four-channel chirp-spread burst demodulator for a low-orbit IoT gateway receiver. It takes the
channelizer's four 2x-oversampled channels on clk_smp, decimates, normalizes and stores them in per-channel sample
rings, and on clk_core (144 MHz) runs one radix-2 FFT engine for preamble search on every channel and for up to
four tracked bursts per channel. Symbol records leave on a 32-bit valid/ready stream to the packet processor,
which configures the block over a second 32-bit stream. The block is one flat level, `glacier_demod`, in IHP
SG13G2 with seven SRAM macros, three clocks (clk_core, clk_smp, clk_scan) and three modes (func, shift, capture).
Being flat, it has one level, so no flat-timing script is needed. Release 1.0 is the signed-off routed block;
release 1.1 was a functional ECO on its routed database that fixed the rounding of the burst timing at half-bin
frequency offsets; release 1.2 is a new layout of release 1.1's function that recovers clock and register power,
in release 1.1's interface.

![Routed layout of the release 1.2 run at 7d1ab54](runs/figures/release-1-2.png)

| Target | Specification | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Power at sign-off's workload (func, typical corner) | at most 60 mW | 76.69 mW | 48.96 mW |
| Clock network power | at most 18 mW | 29.59 mW | 17.90 mW |
| Register power | | 34.99 mW | 19.02 mW |
| Setup, every mode, slow corner | met | +0.173 ns, +1.029 ns (shift) | +0.011 ns, +1.474 ns (shift) |
| Hold, every mode, fast corner | met | +0.018 ns | +0.053 ns |
| Insertion delay, both fast domains, slow corner | at most 2.7 ns | clk_core 2.628 ns, clk_smp 1.794 ns | clk_core 2.587 ns (2.423 ns in shift), clk_smp 1.771 ns (`make check_clock_tree`) |
| Skew, both fast domains | at most 0.6 ns | 0.388 and 0.344 ns; 0.177 and 0.131 ns at the fast corner | 0.355 and 0.329 ns; 0.157 and 0.130 ns at the fast corner |
| Slew, capacitance, fanout | within the Liberty limits | met | met; worst register clock-pin slew 71 ps at typical (limit 150 ps) |
| 512-point transform, fill included | at most 2,900 cycles | 2,644 cycles | 2,644 cycles |
| Engine load, SF 9, four channels, 16 tracked bursts | about two thirds | 57% | 57% |
| Placed cells | about 32,000 | 82,729 (61,424 logic cells, 10,324 registers) | 79,831 (58,916 logic cells, 10,322 registers) |
| Registers behind a clock gate | | 3,387 of 10,232 scan flops in sign-off's power table | 7,762 of 10,322 flops in synthesis |
| Die outline, pins | at most 3,460,000 um2; release 1.1's | 3,719.52 x 929.88 um | release 1.1's ports, pins, pin order and outline (sign-off's frozen table) |
| Scan chains | 8, domain-pure, balanced in each domain | all shift (`make scan_shift`) | 6 on clk_core (1,370 or 1,371 flops), 2 on clk_smp (1,007 and 1,008); all shift (`make scan_shift`) |
| Bench | at most 12 runs, under 40 s together | 12 runs; 49.1 s loaded | 12 runs, all pass; 18.2 s in that run, 20.2 s alone on an idle machine (`signoff run --only bench` at 160a1d8, the same RTL; 19.2 s for release 1.1's RTL) |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30 and 19 of 20 | 26 of 30 and 19 of 20 |
| Coverage by the bench's runs | 90% of lines and of branches | 99.00% of lines, 98.43% of branches | 98.81% of lines, 98.30% of branches |
| Static IR drop | at most 3% a rail | 0.085% | 0.087% |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass |
| Hand-off views | every model within 20 ps of the flat block | met (`make check_views`) | every model within 20 ps on every port, mode and corner (`make check_views`) |

The release 1.1 column comes from the release 1.1 run (runs/2026-12-22-eco-half-bin.rst, `make signoff THREADS=8` of
5b85377 and `make signoff_eco` of baf4bc9); a later clean `make signoff THREADS=8` of 289876d, which ran from start
to end without a stop in 117 minutes, gave the same figures to the last digit, and its sign-off's power table
gave the release 1.1 power figures and the breakdown in runs/2026-12-22-power-breakdown-1-1.rst. The release 1.2
column comes from the release 1.2 run of 7d1ab54 (runs/2026-12-22-release-1-2.rst, third run). The bench's time is CPU time
as sign-off reads it and varies with the machine's load.

## Release 1.2

Release 1.2 recovers the power that release 1.1 spent on clocks that nothing used. In release 1.1 6,845 of the
10,232 registers were clocked in every cycle and took 34.1 mW, and a buf_8 drove every cluster of at most eight of
them (runs/2026-12-22-power-breakdown-1-1.rst). Release 1.2 makes three changes.

- Register enables. The decimator's delay lines, the burst tracker's datapath, the peak detector's slots and
  threshold stages, the replay and dechirp pipeline, the oscillator, and idle registers of the scheduler, ring
  writer and output unit load under an enable that the design already has, so that synthesis gives them a clock
  gate. Several had a load condition that synthesis could not use, because a synchronous clear had priority over
  it. 7,762 of 10,322 flops now sit behind a clock gate (3,815 in release 1.1). No port sees a change
  (specification, Power, Register clock gating, with the argument for each enable).
- Leaves. Each tap's registers are split into the fewest clusters of at most eight and at most 150 um, driven by
  a buf_4; gated clusters, SRAM clock pins and wide clusters keep a buf_8 (specification, Clock trees).
- Interface. The floorplan puts every pin back where release 1.1 has it (signoff/glacier_demod_1_1_interface.def,
  written by scripts/write_interface_start.tcl from release 1.1's power grid stage), and sign-off's frozen table
  keeps ports, pins, pin order and outline against it.

The flow also reads setup and hold in func, shift and capture at both corners in the clock tree stage and in
every ECO round, each mode with its own SDC, and repairs hold misses (specification, Timing modes in the flow),
and the ECO stage routes only the nets that it changed (runs/2026-12-22-flow-modes.rst).

Verdicts of the release 1.2 run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` of 7d1ab54 in a clean clone with
an empty build folder, alone on the machine: sign-off ended `SIGNOFF PASS glacier_demod: 30 passed` (the lock, the
frozen table, the goals, crossings, equivalence, DRC and LVS among them; not applicable: rebuilt, levels, faults,
record), every project check passed with its failing input, and `make signoff` ended `make signoff: every check
passed` after 133 minutes. `signoff run --release` on the same build ended `SIGNOFF PASS glacier_demod: 31 passed` (the record among
them). Power fell from 76.69 to
48.96 mW and the clock network from 29.59 to 17.90 mW, 96 uW under its goal; clk_core's insertion delay is 2.587 ns
(2.628 ns in release 1.1) with a skew of 0.355 ns (0.388 ns), clk_smp's 1.771 ns (1.794 ns) with 0.329 ns (0.344 ns).

Two earlier runs of release 1.2 did not close it (runs/2026-12-22-release-1-2.rst). The first, of a1aa76b, failed
sign-off's crossing check on the end of scan chain 7, which fc2a8fe fixed. The second, of fc2a8fe, ended SIGNOFF
PASS, but `make check_clock_tree` read clk_core's insertion delay at 2.730 ns on 65 pins, over the specification's
2.7 ns: the clk_core feed got a buf_16 for every 900 um or part of it, and the controller sat 20 um further west
than in release 1.1, so the feed had three repeaters instead of two. The feed is now cut into the fewest equal
steps of at most 1,000 um, two for any controller position along the west edge; on the fc2a8fe run's routed
database this moved the latest clk_core register from 2.730 to 2.603 ns (scripts/feed_probe.tcl), and the run of
7d1ab54, on a byte-identical placement, read 2.587 ns.

How to build each release:

| Release | Commit | Command |
|---|---|---|
| 1.0 | 289876d | `make signoff THREADS=8` there builds release 1.0, then its ECO |
| 1.1 | 289876d | the same run; release 1.1 is build/eco_half_bin_rounding/ |
| 1.2 | 7d1ab54 | `make signoff THREADS=8` |


## Release 1.0 and release 1.1

Release 1.0 is the build of 8323ea4, signed off (runs/2026-12-21-release-8323ea4.rst). Release 1.1 is a functional
ECO on its routed database: release 1.0 placed a burst one sample early, and decoded its data symbols one bin off,
when the pairing of the preamble search had an odd sum of the up and down bins and the up peak had been rounded up,
which happens at frequency offsets near half a bin. Release 1.1 rounds delta down in that case (specification,
Preamble search, Rounding of delta). Its sign-off, a configuration of its own with a frozen table against release
1.0, ended SIGNOFF PASS with 31 checks passed, and so did `--release` (runs/2026-12-22-eco-half-bin.rst). Both are
built from commit 289876d, where `make signoff THREADS=8` builds release 1.0, then the ECO, and signs off both; a
clean run of it went from start to end without a stop in 117 minutes, with both configurations ending SIGNOFF PASS
(30 and 31 checks passed) and `make signoff: every check passed`. Their hand-off views are in build/views/ and
build/eco_half_bin_rounding/views/ of that build. The ECO's patch, eco/half_bin_rounding.patch, is applied in the
tree since release 1.2; the functional ECO scripts stay for the next ECO (`make functional_eco ECO_NAME=...`).

## Closed and open

Closed: release 1.2, with every limit and both power goals met (above), specification and interface (doc/plan.rst, doc/interface.rst), the design review rounds and the reviews of
releases 1.1 and 1.2 with the tests and runs that cover them (doc/design_review.rst), the reference model and its
cases, the bench at full size, the changes since the RTL freeze with their reasons (doc/plan.rst, "Changes since
release 1.0"), the flow from synthesis through the ECO stage to GDS and hand-off views with its stage checks, and
the project's own checks, each with a failing input: controller simulation, clocking through the controllers, skew
and insertion delay, scan shift through every chain, four-state reset simulation in Icarus, floorplan and scan
targets, the views read back (`make check_views`), the clock tree stage's mode readings (`make modes_test`) and the
ECO stage's stops (`make eco_test`, outside CI and `make signoff` because each case runs the stage for 20 to 50
minutes).

Open: setup at the slow corner holds by 11 ps in release 1.2, on the input path from `cfg_data[29]` to
`channel_sf[0]`. In sign-off's report that path carries a hold delay cell at the port (0.63 ns) and a nand4_1 that
drives 64 fF in 1.02 ns with a 1.17 ns slew; no repair of it was tried, because it meets the limit and another
full run did not fit. The clock network's power is 96 uW under its 18 mW goal, so a small change of the tree can cross it.
The peak detector's stream pipeline (about 600 flops, 3.6 mW) holds its value in
most cycles and has no enable, because no argument for one could be made in time. The kit's extra DRC rules and
density are not run by sign-off at this size (decks.extra_rules is false), and the SRAMs are black boxes to DRC and
LVS. Known limitations of the design are listed with their causes in the specification ("Known limitations"); the
loss of bursts timed near the middle between two samples is the largest. Four mutants over all modules survive and
the bar is met. At 239b1c9 the check catches 25 of 30 over all modules, one short of its bar, and the
five survivors are argued in the specification (The project's checks, Mutant survivors). The design is 2.6 times the planned cell count (runs/2026-12-20-trial-synthesis.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases, model self-tests, controller simulation |
| constraints/ | SDC for the func, shift and capture modes and for the flow |
| flow/ | Yosys and OpenROAD stage scripts |
| scripts/ | table generators and the project's own checks |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface, design review, test controller description, integration notes |
| runs/ | the run table and a record of each deciding run |

## Tools

The project needs the `signoff` command (the sign-off; only SIGNOFF PASS counts as signed off), Yosys with
read_slang, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2 kit
in `$PDK_ROOT/ihp-sg13g2` with the OpenROAD flow scripts' platform in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

    make ci

It runs what CI runs: the locked limits, design description, bench, coverage and mutants (`signoff run --only
lock,design,bench,coverage,mutants`), the model's self-tests and case check, and the simulations (the controller
simulation, the four-state reset simulation and its failing input), all in the background, and beside them the
flow through detailed placement with its stage checks and their failing inputs, the floorplan and scan target
check, the clocking check on the synthesized netlist and `signoff run --early` on the placed database. It ends with
CI PASS or CI FAIL. In a clean clone with an empty HOME it took 6 min 56 s at 6db6bfa (CI PASS, alone on the machine) and 6 min 56 s at 24d7500 (CI PASS), beside a sign-off run, and 14 min 59 s at 289876d, with the release 1.1 checks of that commit. The mutant runs are the longest part. `make place` alone builds the placed database in
build/.

## Sign-off

    make signoff THREADS=8

It builds the block from a clean checkout to GDS and hand-off views, the ECO stage included (136 minutes on 8 threads in the release 1.2 run, on a machine shared for its first 40 minutes: detailed routing 29 min, the ECO stage 42 min in two rounds; the first release 1.2 run took 48 minutes), and
signs it off: `signoff run` in all three modes and then the project's own checks on its database (floorplan and
scan targets, clocking through the controllers, controller simulation, four-state reset simulation, skew and
insertion delay with `make check_clock_tree`, scan shift through every chain with `make scan_shift`, and the views
read back with `make check_views`), each with its failing input. Every check runs, and the target fails if any
failed. After a change that moves the main figures, `SIGNOFF_FLAGS=--record` makes sign-off write them to
runs/signoff.csv instead of comparing them. Results are under build/, the hand-off views in build/views/.

Every stage keeps a content stamp of its inputs, so a rerun rebuilds only what changed. The stamps include
THREADS, and another thread count gives another placement with figures of its own. The power estimate of a stage
database (tests/power/run.sh, then scripts/power_report.tcl) and the power by tree level from sign-off's table
(scripts/power_levels.py) are run by hand (runs/2026-12-22-power-breakdown-1-1.rst).
