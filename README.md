# Glacier-DEMOD

Glacier-DEMOD is a four-channel chirp-spread burst demodulator for a low-orbit IoT gateway receiver. It takes the
channelizer's four 2x-oversampled channels on clk_smp, decimates, normalizes and stores them in per-channel sample
rings, and on clk_core (144 MHz) runs one radix-2 FFT engine for preamble search on every channel and for up to
four tracked bursts per channel. Symbol records leave on a 32-bit valid/ready stream to the packet processor,
which configures the block over a second 32-bit stream. The block is one flat level, `glacier_demod`, in IHP
SG13G2 with seven SRAM macros, three clocks (clk_core, clk_smp, clk_scan) and three modes (func, shift, capture).
Being flat, it has one level, so no flat-timing script is needed.

![Routed layout, release run at af8f34b before the ECO stage](runs/figures/release-af8f34b.png)

## Status

Not signed off. The RTL is frozen at 957d42e (doc/plan.rst, "RTL freeze"). Two release runs, each `make signoff`
in a clean clone with an empty build folder, have built the block from synthesis to GDS and hand-off views and run
the full sign-off in all three modes (runs/index.rst):

- bc83a11 (runs/2026-12-21-release-bc83a11.rst): SIGNOFF FAIL with 20 checks passed. Routing, DRC, LVS, antennas,
  equivalence, gate simulation, power and IR drop pass, hold is met everywhere, setup misses by 0.308 ns on 7
  endpoints. The failures that were stale rows are gone from signoff/pending.
- af8f34b (runs/2026-12-21-release-af8f34b.rst), with designed clock trees for both domains: clk_smp now meets its
  insertion and skew limits, clk_core misses them by 0.29 ns and 0.05 ns. Its tap balance buffers' nets carried
  the buffers' own names, so sign-off could not read its netlist. The ECO stage (flow/eco.tcl, which also renames
  such nets) then ran on its routed database, and `make signoff` on the result gave SIGNOFF FAIL with 25 checks passed. Its only failed check was electrical, whose pending row no longer matched anything (the ECO had cleared the slew misses; the row is gone now); rtl, slack and record stayed open on their rows. Power is 86.2 mW and IR drop 0.11% there.

On the bc83a11 database the ECO stage took setup from -0.308 ns to -0.028 ns and cleared the SRAM slew and load
misses. The block is one flat level, so there is no partition and no flat-timing script.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, slow corner | met | -0.439 ns (func and capture, 3 endpoints, TNS -0.583 ns); shift met | release run af8f34b with the ECO stage of 60d8c38 |
| Hold, every mode, fast corner | met | -0.0003 ns on one SRAM write-data pin | release run af8f34b with the ECO stage of 60d8c38 |
| Insertion delay, both fast domains, slow corner | at most 2.7 ns | clk_core 3.010 ns, clk_smp 2.010 ns (`make check_clock_tree`) | release run af8f34b with the ECO stage of 60d8c38 |
| Skew, both fast domains | at most 0.6 ns | clk_core 0.657 ns, clk_smp 0.447 ns at the slow corner; 0.252 and 0.164 ns at the fast corner | release run af8f34b with the ECO stage of 60d8c38 |
| 512-point transform, fill included | at most 2,900 cycles | 2,644 cycles (`FIGURE fft512_cycles`) | release run, bc83a11 |
| Engine load, SF 9, four channels, 16 tracked bursts | about two thirds | 57% (`FIGURE engine_load_pct`) | release run, bc83a11 |
| Placed cells | about 32,000 | 84,268 placed cells (61,289 logic cells), 7 macros | release run af8f34b with the ECO stage of 60d8c38 |
| Utilization when the core is sized | 53% | 53.1% at the floorplan; 59.8% routed | release run, bc83a11 |
| Die outline | from 53% utilization | 3,719.52 x 929.88 um, 3.459 mm2 | release run, bc83a11 |
| Scan chains | 8, domain-pure, balanced in each domain | 6 on clk_core (1,371 to 1,372 flops), 2 on clk_smp (1,007 and 1,008); all shift (`make scan_shift`) | release run af8f34b with the ECO stage of 60d8c38 |
| Bench | at most 12 runs, under 40 s together | 11 runs, all pass; 80 s of simulation | release run, bc83a11 |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30 and 15 of 20 | signoff --only mutants, 4902bd3 |
| Coverage by the bench's runs | 90% of lines and of branches | 98.46% of lines, 97.62% of branches | release run, bc83a11 |
| Power, static IR drop | IR drop at most 3% a rail | 86.2 mW, 0.11% | release run af8f34b with the ECO stage of 60d8c38 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | release run af8f34b with the ECO stage of 60d8c38 |

## Closed and open

Closed: specification and interface (doc/plan.rst, doc/interface.rst), both design review rounds with their tests
(doc/design_review.rst), the reference model and its cases, the bench at full size, the RTL freeze, the flow from
synthesis to GDS and hand-off views with its stage checks, and the project's own checks: controller simulation,
clocking through the controllers, skew and insertion delay, scan shift through every chain, four-state reset
simulation in Icarus, floorplan and scan targets. Each project check has a failing input that CI or
`make signoff` runs.

Open (signoff/pending has each with its figure):
- Setup -0.439 ns on 3 clock-gate enable endpoints and hold -0.0003 ns on one SRAM pin after the ECO stage. The
  ECO halved TNS but made the worst endpoint worse, since repair judged resized cells without their extracted wires.
- Sign-off's rtl check finds 57 registers of the preamble search whose next states differ from the RTL. Synthesis
  re-encodes one selector one-hot and merges two registers that load the same bit, so the check pairs registers
  that hold different things; from reset both behave alike. An RTL rewrite that keeps the encoding is shown
  equivalent on the module and waits for the next build (runs/2026-12-21-release-bc83a11.rst).
- clk_core's insertion delay (3.01 ns) and skew (0.66 ns) at the slow corner. The controller and 3.6 mm of trunk
  take about 2 ns, which leaves about 0.7 ns below the taps.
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

It rebuilds the block from a clean checkout to GDS and hand-off views, the ECO stage included (about 2.5 hours on 8 threads), runs
`signoff run signoff/glacier_demod.toml` in all three modes (about 40 minutes), then the project's own checks on
the result: floorplan and scan targets, clocking through the controllers, controller simulation, four-state reset
simulation, skew and insertion delay (`make check_clock_tree`), scan shift through every chain (`make scan_shift`),
each with its failing input. Every check runs, and the target fails if any failed. Results are under build/;
the hand-off views (LEF, Liberty for each corner, SPEF, SDC for each mode, netlist, scan-chain listing and scan
DEF, GDS) are in build/views/. Stages keep content stamps, so a rerun rebuilds only what changed.
