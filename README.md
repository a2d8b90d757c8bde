# Glacier-DEMOD

Glacier-DEMOD is a four-channel chirp-spread burst demodulator for a low-orbit IoT gateway receiver. It takes the
channelizer's four 2x-oversampled channels on clk_smp, decimates, normalizes and stores them in per-channel sample
rings, and on clk_core (144 MHz) runs one radix-2 FFT engine for preamble search on every channel and for up to
four tracked bursts per channel. Symbol records leave on a 32-bit valid/ready stream to the packet processor,
which configures the block over a second 32-bit stream. The block is one flat level, `glacier_demod`, in IHP
SG13G2 with seven SRAM macros, three clocks (clk_core, clk_smp, clk_scan) and three modes (func, shift, capture).
Being flat, it has one level, so no flat-timing script is needed.

![Routed layout, release run at 60c5dcd](runs/figures/release-60c5dcd.png)

## Status

Not signed off. The RTL was frozen at 957d42e (doc/plan.rst, "RTL freeze"), and two changes have followed with
reasons from sign-off reports (b843a43, 4ee829b). The latest release run, at 60c5dcd (runs/2026-12-21-release-60c5dcd.rst),
was `make signoff` in a clean clone with an empty build folder: synthesis through the ECO stage to GDS and
hand-off views, the full sign-off in func, shift and capture, and every project check with its failing input. Its
sign-off passed 26 checks, with setup (+0.146 ns) and hold (+0.025 ns) met in every mode and corner and the rtl
check clean. It ended SIGNOFF FAIL only because the pending list of its clone still held rows for slack and rtl that
nothing failed under any more; those rows are gone now. Open items are clk_core's insertion delay, 21 ps over its
limit on 19 pins, and the bench's time, which sits at the 40 s limit.

The release run at 9e23b8e (runs/2026-12-21-release-9e23b8e.rst) before it had the old ECO stage and clock trees,
and the ECO stage of 9f8e881 was first tried on its routed database. The block is one flat level, so there is no
partition and no flat-timing script.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, slow corner | met | +0.146 ns (func and capture; shift +1.330 ns) | release run 60c5dcd |
| Hold, every mode, fast corner | met | +0.025 ns | release run 60c5dcd |
| Insertion delay, both fast domains, slow corner | at most 2.7 ns | clk_core 2.721 ns (19 of 8,279 pins over; 2.561 ns in shift), clk_smp 2.001 ns (`make check_clock_tree`) | release run 60c5dcd |
| Skew, both fast domains | at most 0.6 ns | clk_core 0.474 ns, clk_smp 0.483 ns at the slow corner; 0.174 and 0.181 ns at the fast corner | release run 60c5dcd |
| 512-point transform, fill included | at most 2,900 cycles | 2,644 cycles (`FIGURE fft512_cycles`) | release run 60c5dcd |
| Engine load, SF 9, four channels, 16 tracked bursts | about two thirds | 57% (`FIGURE engine_load_pct`) | release run 60c5dcd |
| Placed cells | about 32,000 | 83,748 placed cells (61,279 logic cells), 7 macros | release run 60c5dcd |
| Utilization when the core is sized | 53% | 53.04% at the floorplan; 60.5% routed | release run 60c5dcd |
| Die outline | from 53% utilization | 3,719.52 x 929.88 um, 3.459 mm2 | release run 60c5dcd |
| Scan chains | 8, domain-pure, balanced in each domain | 6 on clk_core (1,371 flops each), 2 on clk_smp (1,007 and 1,008); all shift (`make scan_shift`) | release run 60c5dcd |
| Bench | at most 12 runs, under 40 s together | 11 runs, all pass; 39.0 s of CPU time on a loaded machine (36.8 to 40.2 s in other runs; 80.6 s before 4ee829b) | release run 60c5dcd |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30 and 15 of 20 | release run 60c5dcd |
| Coverage by the bench's runs | 90% of lines and of branches | 98.47% of lines, 97.61% of branches | release run 60c5dcd |
| Power, static IR drop | IR drop at most 3% a rail | 87.6 mW, 0.10% | release run 60c5dcd |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | release run 60c5dcd |

## Closed and open

Closed: specification and interface (doc/plan.rst, doc/interface.rst), both design review rounds with their tests
(doc/design_review.rst), the reference model and its cases, the bench at full size, the RTL freeze, the flow from
synthesis to GDS and hand-off views with its stage checks and the ECO stage, and the project's own checks:
controller simulation, clocking through the controllers, skew and insertion delay, scan shift through every chain,
four-state reset simulation in Icarus, floorplan and scan targets. Each project check has a failing input that CI
or `make signoff` runs. Setup, hold, the rtl check, power, IR drop, DRC and LVS pass in the release run at 60c5dcd.

Open: the two items that the release run at 60c5dcd left open are addressed by later commits, and no release run
has shown them yet, so signoff/pending is empty and the block is not signed off until one does.
- clk_core's insertion delay was 2.721 ns against 2.7 ns on 19 of 8,279 pins, behind one tap whose tree-builder tree
  was a level deeper than the rest. The taps now get our own three-level leaves (213d7ff); on one placement at
  global route clk_core reads 2.036 to 2.368 ns, skew 0.332 ns (doc/plan.rst, "Clock trees").
- The bench took 36.8 to 40.2 s of CPU time against 40 s. The scheduler, tracker and dechirp now work on whole
  words (5d0e8c2), 9.8% fewer instructions; the ALPHA change (9625c35) adds about 0.6 s.

Known and accepted:
- Four mutants over all modules survive (runs/2026-12-20-mutants.rst); the bar is met.
- The design is 2.6 times the planned cell count (runs/2026-12-20-trial-synthesis.rst).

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
| doc/ | specification, interface, design review, test controller description |
| runs/ | the run table and a record of each deciding run |

## Tools

The project needs the `signoff` command (the sign-off; only SIGNOFF PASS counts as signed off), Yosys with
read_slang, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2 kit
in `$PDK_ROOT/ihp-sg13g2` with the OpenROAD flow scripts' platform in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

    make ci

It runs what CI runs: the locked limits, design description, bench, coverage and mutants (`signoff run --only
lock,design,bench,coverage,mutants`, in the background), the model's self-tests, the controller simulation, the flow
through detailed placement with its stage checks and their failing inputs, the clocking check on the synthesized
netlist, the four-state reset simulation and its failing input, `signoff run --early` on the placed database,
and the floorplan and scan target check. It ends with CI PASS or CI FAIL. `make place` alone builds the placed
database in build/.

## Sign-off

    make signoff THREADS=8

It rebuilds the block from a clean checkout to GDS and hand-off views, the ECO stage included (about 2.7 hours on 8 threads), runs
`signoff run signoff/glacier_demod.toml` in all three modes (about 50 minutes), then the project's own checks on
the result: floorplan and scan targets, clocking through the controllers, controller simulation, four-state reset
simulation, skew and insertion delay (`make check_clock_tree`), scan shift through every chain (`make scan_shift`),
each with its failing input. Every check runs, and the target fails if any failed. Results are under build/;
the hand-off views (LEF, Liberty for each corner, SPEF, SDC for each mode, netlist, scan-chain listing and scan
DEF, GDS) are in build/views/. Stages keep content stamps, so a rerun rebuilds only what changed.
