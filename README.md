# Glacier-DEMOD

Glacier-DEMOD is a four-channel chirp-spread burst demodulator for a low-orbit IoT gateway receiver. It takes the
channelizer's four 2x-oversampled channels on clk_smp, decimates, normalizes and stores them in per-channel sample
rings, and on clk_core (144 MHz) runs one radix-2 FFT engine for preamble search on every channel and for up to
four tracked bursts per channel. Symbol records leave on a 32-bit valid/ready stream to the packet processor,
which configures the block over a second 32-bit stream. The block is one flat level, `glacier_demod`, in IHP
SG13G2 with seven SRAM macros, three clocks (clk_core, clk_smp, clk_scan) and three modes (func, shift, capture).
Being flat, it has one level, so no flat-timing script is needed. Release 1.0 is the signed-off routed block;
Release 1.1 is a functional ECO on its routed database that fixes the rounding of the burst timing at half-bin
frequency offsets.

![Routed layout of the release run at 8323ea4](runs/figures/layout-small.png)

| Target | Specification | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Setup, every mode, slow corner | met | +0.173 ns (func and capture), +1.028 ns (shift) | +0.173 ns, +1.029 ns (shift); the changed endpoints +0.199 ns or more in the flow's reading |
| Hold, every mode, fast corner | met | +0.018 ns | +0.018 ns |
| Insertion delay, both fast domains, slow corner | at most 2.7 ns | clk_core 2.632 ns (2.472 ns in shift), clk_smp 1.796 ns (`make check_clock_tree`) | clk_core 2.628 ns (2.468 ns in shift), clk_smp 1.794 ns |
| Skew, both fast domains | at most 0.6 ns | clk_core 0.389 ns, clk_smp 0.345 ns at the slow corner; 0.178 and 0.132 ns at the fast corner | 0.388 and 0.344 ns; 0.177 and 0.131 ns |
| Slew, capacitance, fanout | within the Liberty limits | met; worst capacitance 53.19 fF against 64 fF at an SRAM output | met; the same worst pin, 53.19 fF |
| 512-point transform, fill included | at most 2,900 cycles | 2,644 cycles (`FIGURE fft512_cycles`) | 2,644 cycles |
| Engine load, SF 9, four channels, 16 tracked bursts | about two thirds | 57% (`FIGURE engine_load_pct`) | 57% |
| Placed cells | about 32,000 | 82,654 placed cells (61,526 logic cells, 10,323 registers), 7 macros | 82,729 (61,424 logic cells, 10,324 registers) |
| Utilization when the core is sized | 53% | 52.95% at the floorplan; 59.7% routed | the same floorplan; 59.7% routed |
| Die outline | at most 3,460,000 um2 | 3,719.52 x 929.88 um, 3,458,707 um2, frozen in the flow settings | the same (sign-off's frozen check) |
| Scan chains | 8, domain-pure, balanced in each domain | 6 on clk_core (1,371 flops each), 2 on clk_smp (1,007 and 1,008); all shift (`make scan_shift`) | chain 4 holds 1,372 flops; all shift |
| Bench | at most 12 runs, under 40 s together | 11 runs, all pass; 29.3 s of simulation time | 12 runs with `half_bin`, all pass; 49.1 s, over the target (see Closed and open) |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30 and 19 of 20 | 26 of 30 and 19 of 20 |
| Coverage by the bench's runs | 90% of lines and of branches | 98.99% of lines, 98.42% of branches | 99.00% of lines, 98.43% of branches |
| Power, static IR drop | IR drop at most 3% a rail | 76.7 mW, 0.085% | 76.7 mW, 0.085% |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | the same |
| Hand-off views | every model within 20 ps of the flat block | within 5 ps on every port, mode and corner (`make check_views`) | every model within 20 ps on every port, mode and corner (`make check_views` on the ECO's views) |
| ECO: cells added, 1.0 cells moved, nets routed again | at most 400, none and at most 800 (specification, Functional ECOs) | | 170 (95 removed), none, 477 |

Both columns come from the release 1.1 run (runs/2026-12-22-eco-half-bin.rst): `make signoff THREADS=8` of 5b85377
in a clean clone, which rebuilt release 1.0 and signed it off, and then, after the ECO's final stage had stopped on a
fault of the Makefile, `make signoff_eco THREADS=8` of baf4bc9 on the same build. Its release 1.0 part repeats the
release run at 8323ea4 (runs/2026-12-21-release-8323ea4.rst) in every timing, power, area and cell figure, and its
ECO part repeats the figures that an earlier release 1.1 run recorded at f23242a (sign-off's record check passed on
both). The bench, mutant and coverage figures of the release 1.0 column are new, because the bench gained tests for
the surviving mutants since. The bench's time is CPU time as sign-off reads it and varies with the machine's load. The
shift-mode setup slack in the README of 8323ea4 (+2.322 ns) was not sign-off's figure, which was +1.028 ns in that
run as well.

## Release 1.0

Release 1.0 is the build of 8323ea4, and it is signed off: the release run's sign-off ended SIGNOFF PASS with 28
checks passed, and every project check passed with its failing input; `signoff run signoff/glacier_demod.toml
--release` on the same build ended SIGNOFF PASS with 29 checks passed. `make signoff` still builds it from the
frozen RTL, and in the release 1.1 run its sign-off ended SIGNOFF PASS with 30 checks passed (the lock and the
record among them) and its project checks passed again.

The hand-off is built by `make signoff THREADS=8` (or `make views` after the flow) into build/views/: the GDS, the
abstract (LEF), the netlist, SPEF for the slow, typical and fast corners, SDC for func, shift and capture, a timing
model for each mode and corner, and the scan chains as a listing and as scan DEF, with a README.txt of what each
file is for. doc/integration.rst is the integration note for the chip team, and doc/test_controller.rst the
controller description for the chip's test controller. The views are not committed.

## Release 1.1

Release 1.0 placed a burst one sample early, and decoded every data symbol of it one bin off, whenever the pairing
of the preamble search had an odd sum of the up and down bins and the up peak had been rounded up, which happens at
frequency offsets near half a bin. Release 1.1 rounds delta down in that case, told by the down peak's larger
neighbour (specification, Preamble search, Rounding of delta). The bench's new `half_bin` run fails on release 1.0
and passes on 1.1. The model's sweep over random timing shows what remains: bursts that start near the middle
between two samples are still often lost, in both releases (specification, Known limitations, Timing at a fraction
of a sample).

The change is a functional ECO on the routed release 1.0 database. Its RTL, model and test changes are
eco/half_bin_rounding.patch, which make applies to a copy of the tree; the copy's RTL is synthesized with the frozen
settings, flow/eco_cones.py finds the endpoints whose logic changed (the nine bits of `pair_value` and one new
register, the registered neighbour comparison), and flow/functional_eco.tcl puts their cones into the database with
every release 1.0 cell in place and routes only the nets that changed. signoff/glacier_demod_eco.toml is its own
sign-off configuration, with the same locked limits, a frozen table whose start is the release 1.0 database and the
ECO plan's bounds as goals.

Verdicts of the release 1.1 run: the ECO's sign-off, `signoff run signoff/glacier_demod_eco.toml` in `make
signoff_eco` of baf4bc9, ended `SIGNOFF PASS glacier_demod_eco: 31 passed` (lock, frozen, goals, equiv, rtl, LVS,
DRC and record among them; not applicable: rebuilt, levels, faults), and `make signoff_eco: every check passed`
(floorplan and scan targets, clocking through the controllers, controller simulation, four-state reset, skew and
insertion delay, scan shift, views read back, each with its failing input except the four-state reset, whose
failing input is the same RTL test and ran in the release 1.0 part). `signoff run
signoff/glacier_demod_eco.toml --release` on the same build ended `SIGNOFF PASS glacier_demod_eco: 31 passed` (the lock, the frozen table, the goals and the
record among them). Release 1.1 is signed off. Release 1.0's sign-off in the same
run ended `SIGNOFF PASS glacier_demod: 30 passed` and `make signoff_release: every check passed`.

The hand-off of release 1.1 is built beside that of release 1.0, in build/eco_half_bin_rounding/views/ (`make
eco_views`), with the same files. Its ports, pins, outline, supplies and timing budgets are those of release 1.0;
scan chain 4 gains one flop (doc/integration.rst). `make signoff THREADS=8` builds release 1.0, then the ECO, and
signs off both, each with every project check.

## Closed and open

Closed: specification and interface (doc/plan.rst, doc/interface.rst), the design review rounds and the review of
release 1.1 with the tests and runs that cover them (doc/design_review.rst), the reference model and its cases,
the bench at full size with tests for the mutants that survived in the release 1.0 run, the RTL freeze and the
changes since with their reasons (doc/plan.rst, "RTL freeze" and "Changes since release 1.0"), the flow from
synthesis through the ECO stage to GDS and hand-off views with its stage checks, the functional ECO of release 1.1
with its own sign-off, and the project's own checks, each with a failing input: controller simulation, clocking
through the controllers, skew and insertion delay, scan shift through every chain, four-state reset simulation in
Icarus, floorplan and scan targets, the views read back (`make check_views`), and the ECO stage's stops on router
violations, antennas and misses after routing (`make eco_test`, outside CI and `make signoff` because each case
runs the stage for 20 to 50 minutes). Both configurations pass every sign-off check, and signoff/pending is absent.

Open: the bench's time. The bench's twelve runs took 49.1 s of CPU time in the ECO's sign-off of the release 1.1
run, over the specification's 40 s; sign-off passes the bench with the note "over 40 s makes gatesim and mutants
slow". Release 1.0's eleven runs took 29.3 s in the same run, and the twelve took 22.6 s in the earlier release 1.1
run. The reading moves with the machine's load (this run's routing took twice as long as the earlier one's), and no
run has measured the bench alone on an idle machine. Nothing else that sign-off or a project check measures is
open. The kit's extra DRC rules and density are not run by
sign-off at this size (decks.extra_rules is false), and the SRAMs are black boxes to DRC and LVS. Known limitations
of the design are listed with their causes in the specification ("Known limitations"); the loss of bursts timed
near the middle between two samples is the largest. Four mutants over all modules survive, each with a written
reason (runs/2026-12-20-mutants.rst), and the bar is met. The design is 2.6 times the planned cell count
(runs/2026-12-20-trial-synthesis.rst).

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
lock,design,bench,coverage,mutants`) of release 1.0 and, on the patched copy of the tree, of release 1.1, the model's
self-tests and case check of release 1.1, and the simulations (the model's self-tests, the controller simulation, the
four-state reset simulation and its failing input), all in the background, and beside them the flow through
detailed placement with its stage checks and their failing inputs, the floorplan and scan target check, the
clocking check on the synthesized netlist and `signoff run --early` on the placed database. It ends with CI PASS or
CI FAIL. In a clean clone with an empty HOME it took 8 min 11 s at a13abd9 and 9 min 24 s at 34dd4f4, before the
release 1.1 checks were added. The mutant runs, about 10 minutes for each release, are the longest part. `make
place` alone builds the placed database in build/.

## Sign-off

    make signoff THREADS=8

It rebuilds release 1.0 from a clean checkout to GDS and hand-off views, the ECO stage included (115 min on 8
threads in the release 1.1 run: detailed routing 51 min, the ECO stage 32 min; an earlier run on a less loaded
machine took about half that for both), and then, side by side, signs off release 1.0 and builds and signs off
release 1.1: the patched copy and its synthesis, the changed cones, the functional ECO (18 min), its final stage,
GDS and views. Each sign-off runs `signoff run` in all three modes (about 30 minutes) and then the project's own
checks on its database: floorplan and scan targets, clocking through the controllers, controller simulation,
four-state reset simulation, skew and insertion delay (`make check_clock_tree`), scan shift through every chain
(`make scan_shift`) and the views read back (`make check_views`), each with its failing input. Every check runs,
and the target fails if any failed. After a change that moves the main figures, `SIGNOFF_FLAGS=--record` (release
1.0) or `ECO_SIGNOFF_FLAGS=--record` (release 1.1) makes sign-off write them to runs/signoff.csv instead of
comparing them. Results are under build/ and build/eco_half_bin_rounding/, the hand-off views in build/views/ and
build/eco_half_bin_rounding/views/. `make eco_test` shows the release 1.0 ECO stage stopping on its three bad
inputs.

Every stage keeps a content stamp of its inputs, so a rerun rebuilds only what changed. From c13b64d on a build at
THREADS=8 repeats: the release 1.1 run rebuilt release 1.0 with every recorded figure of the release run at 8323ea4,
and the ECO with every recorded figure of the earlier release 1.1 run. The stamps include THREADS, and another
thread count gives another placement with figures of its own. No single `make signoff` has yet run from start to end
without a stop: the release 1.1 run of 5b85377 stopped at the ECO's final stage and went on at baf4bc9 with `make
signoff_eco` (runs/2026-12-22-eco-half-bin.rst).
