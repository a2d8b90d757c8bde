# Glacier-DEMOD

Glacier-DEMOD is a four-channel chirp-spread burst demodulator for a low-orbit IoT gateway receiver. It takes the
channelizer's four 2x-oversampled channels on clk_smp, decimates, normalizes and stores them in per-channel sample
rings, and on clk_core (144 MHz) runs one radix-2 FFT engine for preamble search on every channel and for up to
four tracked bursts per channel. Symbol records leave on a 32-bit valid/ready stream to the packet processor,
which configures the block over a second 32-bit stream. The block is one flat level, `glacier_demod`, in IHP
SG13G2 with seven SRAM macros, three clocks (clk_core, clk_smp, clk_scan) and three modes (func, shift, capture).
Being flat, it has one level, so no flat-timing script is needed.

![Routed layout, release run at bc83a11](runs/figures/release-bc83a11.png)

## Status

Not signed off. The RTL is frozen at 957d42e (doc/plan.rst, "RTL freeze"). The last release run, `make signoff`
in a clean clone of bc83a11 (runs/2026-12-21-release-bc83a11.rst), built the block from synthesis to GDS and
hand-off views and ran the full sign-off in all three modes: SIGNOFF FAIL, with 20 checks passed and every miss
now listed in signoff/pending. Routing, DRC, LVS, antennas, equivalence, gate simulation, power and IR drop pass,
and hold is met in every mode and corner. The misses are a setup shortfall of 0.308 ns on 7 endpoints, one SRAM
pin's slew and another's load, 57 registers that sign-off's rtl check finds different from the RTL, the clock
trees' insertion delay and skew, and the bench's simulation time. The block is one flat level, so there is no
partition and no flat-timing script.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, slow corner | met | -0.308 ns (func and capture, 7 endpoints, TNS -1.104 ns); shift +1.248 ns | release run, bc83a11 |
| Hold, every mode, fast corner | met | +0.018 ns (func, capture), +0.021 ns (shift) | release run, bc83a11 |
| Insertion delay, both fast domains, slow corner | at most 2.7 ns | clk_core 3.127 ns, clk_smp 3.644 ns (`make check_clock_tree`) | release run, bc83a11 |
| Skew, both fast domains | at most 0.6 ns | clk_core 1.077 ns, clk_smp 0.492 ns at the slow corner; 0.410 and 0.173 ns at the fast corner | release run, bc83a11 |
| 512-point transform, fill included | at most 2,900 cycles | 2,644 cycles (`FIGURE fft512_cycles`) | release run, bc83a11 |
| Engine load, SF 9, four channels, 16 tracked bursts | about two thirds | 57% (`FIGURE engine_load_pct`) | release run, bc83a11 |
| Placed cells | about 32,000 | 82,919 placed cells (61,289 logic cells), 7 macros | release run, bc83a11 |
| Utilization when the core is sized | 53% | 53.1% at the floorplan; 59.8% routed | release run, bc83a11 |
| Die outline | from 53% utilization | 3,719.52 x 929.88 um, 3.459 mm2 | release run, bc83a11 |
| Scan chains | 8, domain-pure, balanced in each domain | 6 on clk_core (1,371 to 1,372 flops), 2 on clk_smp (1,007 and 1,008); all shift (`make scan_shift`) | release run, bc83a11 |
| Bench | at most 12 runs, under 40 s together | 11 runs, all pass; 80 s of simulation | release run, bc83a11 |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30 and 15 of 20 | signoff --only mutants, 4902bd3 |
| Coverage by the bench's runs | 90% of lines and of branches | 98.46% of lines, 97.62% of branches | release run, bc83a11 |
| Power, static IR drop | IR drop at most 3% a rail | 78.3 mW, 0.09% | release run, bc83a11 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | release run, bc83a11 |

## Closed and open

Closed: specification and interface (doc/plan.rst, doc/interface.rst), both design review rounds with their tests
(doc/design_review.rst), the reference model and its cases, the bench at full size, the RTL freeze, the flow from
synthesis to GDS and hand-off views with its stage checks, and the project's own checks: controller simulation,
clocking through the controllers, skew and insertion delay, scan shift through every chain, four-state reset
simulation in Icarus, floorplan and scan targets. Each project check has a failing input that CI or
`make signoff` runs.

Open (signoff/pending has each with its figure):
- Setup: -0.308 ns on 7 endpoints at the slow corner, from the cfg_data port through a hold delay cell and an
  undersized gate. Two SRAM pins are over the slow-corner slew and capacitance limits. These are meant for a
  scripted ECO on the routed database, which is not part of a release run yet.
- Sign-off's rtl check finds 57 registers of the preamble search whose next states differ from the RTL. Synthesis
  re-encodes one selector one-hot and merges two registers that load the same bit, so the check pairs registers
  that hold different things; from reset both behave alike. An RTL rewrite that keeps the encoding is shown
  equivalent on the module and waits for the next build (runs/2026-12-21-release-bc83a11.rst).
- Insertion delay at the slow corner is over 2.7 ns in both fast domains, and clk_core's skew is over 0.6 ns. The
  clock trees of af8f34b bring clk_smp within both limits and clk_core's skew to about 0.7 ns at global route;
  clk_core's insertion stays about 3.1 ns, because the controller and 3.6 mm of trunk take about 2 ns.
- The bench's eleven runs take about 80 s against the specification's 40 s. Most of it is the tracker's bit-level
  parallel-prefix adders, which Verilator evaluates gate by gate.
- Four mutants over all modules survive (runs/2026-12-20-mutants.rst); the bar is met.
- The design is 2.6 times the planned cell count (runs/2026-12-20-trial-synthesis.rst).
- runs/signoff.csv still holds the first route's figures, so sign-off's record check fails until it is renewed.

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

It rebuilds the block from a clean checkout to GDS and hand-off views (about 2 hours on 8 threads), runs
`signoff run signoff/glacier_demod.toml` in all three modes (about 40 minutes), then the project's own checks on
the result: floorplan and scan targets, clocking through the controllers, controller simulation, four-state reset
simulation, skew and insertion delay (`make check_clock_tree`), scan shift through every chain (`make scan_shift`),
each with its failing input. Every check runs, and the target fails if any failed. Results are under build/;
the hand-off views (LEF, Liberty for each corner, SPEF, SDC for each mode, netlist, scan-chain listing and scan
DEF, GDS) are in build/views/. Stages keep content stamps, so a rerun rebuilds only what changed.
