# Glacier-DEMOD

Glacier-DEMOD is a four-channel chirp-spread burst demodulator for a low-orbit IoT gateway receiver. It takes the
channelizer's four 2x-oversampled channels on clk_smp, decimates, normalizes and stores them in per-channel sample
rings, and on clk_core (144 MHz) runs one radix-2 FFT engine for preamble search on every channel and for up to
four tracked bursts per channel. Symbol records leave on a 32-bit valid/ready stream to the packet processor,
which configures the block over a second 32-bit stream. The block is one flat level, `glacier_demod`, in IHP
SG13G2 with seven SRAM macros, three clocks (clk_core, clk_smp, clk_scan) and three modes (func, shift, capture).
Being flat, it has one level, so no flat-timing script is needed.

![Routed layout of the release run at 8323ea4](runs/figures/layout-small.png)

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, slow corner | met | +0.173 ns (func and capture), +2.322 ns (shift) | release run 8323ea4 |
| Hold, every mode, fast corner | met | +0.018 ns | release run 8323ea4 |
| Insertion delay, both fast domains, slow corner | at most 2.7 ns | clk_core 2.632 ns (2.472 ns in shift), clk_smp 1.796 ns (`make check_clock_tree`) | release run 8323ea4 |
| Skew, both fast domains | at most 0.6 ns | clk_core 0.389 ns, clk_smp 0.345 ns at the slow corner; 0.178 and 0.132 ns at the fast corner | release run 8323ea4 |
| Slew, capacitance, fanout | within the Liberty limits | met; worst capacitance 53.19 fF against 64 fF at an SRAM output | release run 8323ea4 |
| 512-point transform, fill included | at most 2,900 cycles | 2,644 cycles (`FIGURE fft512_cycles`) | release run 8323ea4 |
| Engine load, SF 9, four channels, 16 tracked bursts | about two thirds | 57% (`FIGURE engine_load_pct`) | release run 8323ea4 |
| Placed cells | about 32,000 | 82,654 placed cells (61,526 logic cells, 10,323 registers), 7 macros | release run 8323ea4 |
| Utilization when the core is sized | 53% | 52.95% at the floorplan; 59.7% routed | release run 8323ea4 |
| Die outline | at most 3,460,000 um2 | 3,719.52 x 929.88 um, 3,458,707 um2, frozen in the flow settings | release run 8323ea4 |
| Scan chains | 8, domain-pure, balanced in each domain | 6 on clk_core (1,371 flops each), 2 on clk_smp (1,007 and 1,008); all shift (`make scan_shift`) | release run 8323ea4 |
| Bench | at most 12 runs, under 40 s together | 11 runs, all pass; 13.5 s of CPU time (26.2 s at f463c55 on a busier machine, 39.0 s at 60c5dcd) | release run 8323ea4 |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30 and 15 of 20 | release run 8323ea4 |
| Coverage by the bench's runs | 90% of lines and of branches | 98.84% of lines, 98.30% of branches | release run 8323ea4 |
| Power, static IR drop | IR drop at most 3% a rail | 76.7 mW, 0.085% | release run 8323ea4 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | release run 8323ea4 |
| Hand-off views | every model within 20 ps of the flat block | within 5 ps on every port, mode and corner (`make check_views`) | release run 8323ea4 |

The release run is `make signoff THREADS=8` of c13b64d in a clean clone with an empty build folder, carried on in
the same clone from its ECO stage at 8323ea4 after that stage left a 1 ps hold miss in its own timing
(runs/2026-12-21-release-8323ea4.rst). Every figure above comes from that run.

## Release 1.0

Release 1.0 is the build of 8323ea4, and it is signed off: the release run's sign-off ended SIGNOFF PASS with 28
checks passed (lock, frozen, rebuilt, levels, faults and record not applicable; the figures were recorded), and
every project check passed with its failing input. `signoff run signoff/glacier_demod.toml --release` on the same
build, after the recorded figures were committed (51b77bc), ended SIGNOFF PASS with 29 checks passed, the record
among them (lock, frozen, rebuilt, levels and faults not applicable).

The hand-off is built by `make signoff THREADS=8` (or `make views` after the flow) into build/views/: the GDS, the
abstract (LEF), the netlist, SPEF for the slow, typical and fast corners, SDC for func, shift and capture, a timing
model for each mode and corner, and the scan chains as a listing and as scan DEF, with a README.txt of what each
file is for. doc/integration.rst is the integration note for the chip team, and doc/test_controller.rst the
controller description for the chip's test controller. The views are not committed.

## Closed and open

Closed: specification and interface (doc/plan.rst, doc/interface.rst), both design review rounds with the runs that
show them (doc/design_review.rst), the reference model and its cases, the bench at full size, the RTL freeze and
the changes since with their reasons (doc/plan.rst, "RTL freeze"), the flow from synthesis through the ECO stage to
GDS and hand-off views with its stage checks, and the project's own checks, each with a failing input: controller
simulation, clocking through the controllers, skew and insertion delay, scan shift through every chain, four-state
reset simulation in Icarus, floorplan and scan targets, the views read back (`make check_views`), and the ECO
stage's stops on router violations, antennas and misses after routing (`make eco_test`, outside CI and `make
signoff` because each case runs the stage for 20 to 50 minutes). Every sign-off check passes in the release run,
and signoff/pending is gone, because nothing is open.

Open: nothing that sign-off or a project check measures. The kit's extra DRC rules and density are not run by
sign-off at this size (decks.extra_rules is false), and the SRAMs are black boxes to DRC and LVS.

Known limitations of the design are listed with their causes in the specification ("Known limitations"). Four
mutants over all modules survive (runs/2026-12-20-mutants.rst), and the bar is met. The design is 2.6 times the
planned cell count (runs/2026-12-20-trial-synthesis.rst).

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
lock,design,bench,coverage,mutants`) and the simulations (the model's self-tests, the controller simulation, the
four-state reset simulation and its failing input) in the background, and beside them the flow through detailed
placement with its stage checks and their failing inputs, the floorplan and scan target check, the clocking check
on the synthesized netlist and `signoff run --early` on the placed database. It ends with CI PASS or CI FAIL. In a clean
clone with an empty HOME it took 8 min 11 s at a13abd9 and 9 min 24 s at 34dd4f4 (11 min 25 s at 03cecad on a busier machine, 16 min 45 s at
7623291 before the simulations ran beside the flow, and about 30 min before the bench-time changes). The mutant runs, about 10 minutes, are the longest part. `make place` alone builds the placed database in build/.

## Sign-off

    make signoff THREADS=8

It rebuilds the block from a clean checkout to GDS and hand-off views, the ECO stage included (about 1 h 15 min on
8 threads in the release run: routing 24 min, one ECO round 14 min; 1 h 50 min on a busier machine), runs `signoff
run signoff/glacier_demod.toml` in all three modes (19 minutes in the release run, up to 50 on a busier machine),
then the project's own checks on the result: floorplan and scan targets, clocking through the
controllers, controller simulation, four-state reset simulation, skew and insertion delay (`make check_clock_tree`),
scan shift through every chain (`make scan_shift`) and the views read back (`make check_views`), each with its
failing input. Every check runs, and the target fails if any failed. After a change that moves the main figures,
`SIGNOFF_FLAGS=--record` makes sign-off write them to runs/signoff.csv instead of comparing them. Results are under
build/, and the hand-off views in build/views/. `make eco_test` shows the ECO stage stopping on its three bad inputs.

Every stage keeps a content stamp of its inputs, so a rerun rebuilds only what changed. Up to a5e31b6 a build did
not always repeat: the scan stage removed its tie cells in an order that followed memory addresses, and the
placement of one netlist differed between runs (runs/2026-12-21-repeat-placement.rst). From c13b64d on the order
is by name, and three runs of the scan stage gave one database. A rerun of the release commit at THREADS=8 is
therefore expected to give the figures above to the last digit, except the bench's CPU time, which depends on the
machine's load; no full build has been repeated to show it. The stamps include THREADS, and another thread count
gives another placement with figures of its own. The release run itself was carried on from its ECO stage at a
later commit, so a rebuild of 8323ea4 from scratch runs the same stages with the same inputs and is expected to
give its figures.
