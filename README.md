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
in release 1.1's interface. Release 1.3 refines each burst's timing and frequency to a fraction of a sample and of a
bin at burst open, which removes the loss of a third of the bursts at random timing, in the same interface.
Release 1.4 is the five-channel derivative `glacier_demod_5ch` of the same RTL, with eight SRAMs in a longer strip,
beside the four-channel block. Release 1.5 is a new layout of release 1.3's four-channel function in a die 13%
smaller, 3,462.24 x 865.62 um, with 59 islands of spare cells for metal-only ECOs, the same ports in the same order
on the same edges; the derivative stays as release 1.4 built it. Release 1.6 mends the tracking loop, which let
long bursts at a fractional start drift out of their bins, and the sample FIFO's write pointer, which a clk_smp reset
could leave broken, in both configurations, each laid out again in its own outline. Release 1.7 mends the tracking
loop again, for long SF 9 bursts that open a rate step off, in the RTL of both configurations, and lays both out
again in their own outlines, each built by 191ca61. Release 1.8 opens each burst at the centre rate hypothesis and
raises the loop's rate gain at SF 9, for long SF 8 and 9 bursts that opened off their own rate, in the RTL of both
configurations; its four-channel block was built by 2dbeb23, and the derivative's release 1.8 layout stopped in its
ECO stage. Release 1.9 takes the tracking loop's error from the peak bin's neighbour products and gives the first
data symbol after the refinement the gains that take a burst's own rate, for long SF 8 and 9 bursts whose rate lies
between the hypotheses or whose data all wrap near the window's middle, in the RTL of both configurations, and lays
both out again in their outlines, built by 7dcfef9 (Release 1.9). Release 1.10 is a new layout of release 1.9's
four-channel function whose clock tree has smaller taps and group buffers, so that its clock network meets its
power goal, built by f9d6f4b (Release 1.10); the derivative stays release 1.9's. Release 1.11 mends the burst opening
near half a symbol, where a burst could be placed a symbol early or late, and the first data symbol's gains after a
mid-wrap symbol at a fractional start, in the RTL of both configurations, and lays both out again in their outlines:
the four-channel block built by 0db212f and the derivative by cd8c9f6 (Release 1.11). Both sign-offs end SIGNOFF OPEN
on the mutant check alone.

![Routed layout of the release 1.11 run of the four-channel block at 0db212f](runs/figures/release-1-11.png)

![Routed layout of the release 1.11 run of the five-channel derivative at cd8c9f6](runs/figures/release-1-11-5ch.png)

![Routed layout of the release 1.10 run of the four-channel block at f9d6f4b](runs/figures/release-1-10.png)

![Routed layout of the release 1.9 run of the four-channel block at 7dcfef9](runs/figures/release-1-9.png)

![Routed layout of the release 1.8 run of the four-channel block at 2dbeb23](runs/figures/release-1-8.png)

![Routed layout of the release 1.7 run of the four-channel block at 191ca61](runs/figures/release-1-7-191ca61.png)

![Routed layout of the release 1.7 run of the five-channel derivative at 191ca61](runs/figures/release-1-7-5ch.png)

![Routed layout of the release 1.6 run of the four-channel block at fc6dd37](runs/figures/release-1-6.png)

![Routed layout of the release 1.6 run of the five-channel derivative at fc6dd37](runs/figures/release-1-6-5ch.png)

![Routed layout of the release 1.5 run at ee8ab86](runs/figures/release-1-5.png)

![Spare islands of release 1.5 (red, tie cells yellow) over its placement](runs/figures/release-1-5-spares.png)

![Routed layout of the release 1.3 run at b0ec83d](runs/figures/release-1-3.png)

![Routed layout of the release 1.4 run (five-channel derivative) at 049b350](runs/figures/release-1-4.png)

| Target | Specification | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 (five-channel derivative) | Release 1.5 | Release 1.6: four channels; five channels | Release 1.7: four channels; five channels | Release 1.8: four channels (the derivative stays release 1.7's) | Release 1.9: four channels; five channels | Release 1.10: four channels (the derivative stays release 1.9's) | Release 1.11: four channels; five channels |
|---|---|---|---|---|---|---|---| --- | --- | --- | --- | --- |
| Power at sign-off's workload (func, typical corner) | at most 60 mW | 76.69 mW | 48.96 mW | 45.32 mW | 48.60 mW (`workload_5ch`) | 45.12 mW | 44.73 mW; 48.79 mW | 44.86 mW; 48.81 mW | 45.06 mW | 46.08 mW; 50.16 mW (scripts/power_levels.py) | 43.84 mW | 44.17 mW; 50.22 mW |
| Clock network power | at most 18 mW | 29.59 mW | 17.90 mW | 17.70 mW | 18.97 mW (no goal at five channels) | 17.69 mW | 17.39 mW; 19.02 mW (no goal at five channels) | 17.44 mW; 19.04 mW (no goal at five channels) | 17.59 mW | 18.341 mW, over the goal (sign-off's goals item failed); 20.24 mW (no goal at five channels) | 16.09 mW | 16.34 mW; 20.26 mW (no goal at five channels) |
| Register power | | 34.99 mW | 19.02 mW | 16.65 mW | 17.52 mW | 16.64 mW | 16.62 mW; 17.69 mW | 16.69 mW; 17.73 mW | 16.71 mW | 16.88 mW (scripts/power_levels.py); 17.94 mW | 16.89 mW (scripts/power_levels.py) | 16.89 mW; 17.94 mW (scripts/power_levels.py) |
| Setup, every mode, slow corner | met | +0.173 ns, +1.029 ns (shift) | +0.011 ns, +1.474 ns (shift) | +0.172 ns, +2.021 ns (shift); at least +0.10 ns in func and capture (`make check_setup_margin`) | +0.210 ns, +3.246 ns (shift); at least +0.10 ns in func and capture (`make check_setup_margin_5ch`) | +0.158 ns, +1.868 ns (shift); at least +0.10 ns in func and capture (`make check_setup_margin`) | +0.191 ns, +1.967 ns (shift); +0.153 ns, +2.226 ns (shift); at least +0.10 ns in func and capture (`make check_setup_margin`, `make check_setup_margin_5ch`) | +0.183 ns, +1.330 ns (shift); +0.158 ns, +2.009 ns (shift); at least +0.10 ns in func and capture (`make check_setup_margin`, `make check_setup_margin_5ch`) | +0.156 ns, +1.896 ns (shift); at least +0.10 ns in func and capture (`make check_setup_margin`) | +0.128 ns; +0.245 ns on the final stage's reading; at least +0.10 ns in func and capture (`make check_setup_margin`, `_5ch`) | +0.128 ns, +1.685 ns (shift); at least +0.10 ns in func and capture (`make check_setup_margin`) | +0.164 ns, +1.918 ns (shift); +0.120 ns, +1.881 ns (shift); at least +0.10 ns in func and capture (`make check_setup_margin`, `_5ch`) |
| Hold, every mode, fast corner | met | +0.018 ns | +0.053 ns | +0.033 ns | +0.060 ns | +0.053 ns in every mode, over the 50 ps floor of the ECO stage | +0.059 ns (shift), +0.062 ns in func and capture; +0.062 ns in every mode | +0.058 ns (shift), +0.061 ns in func and capture; +0.055 ns (shift), +0.061 ns in func and capture | +0.059 ns in every mode | +0.060 ns; +0.062 ns on the final stage's reading | +0.040 ns (shift), +0.062 ns in func and capture | +0.055 ns in every mode; +0.061 ns in every mode |
| Insertion delay, both fast domains, slow corner | at most 2.7 ns | clk_core 2.628 ns, clk_smp 1.794 ns | clk_core 2.587 ns (2.423 ns in shift), clk_smp 1.771 ns (`make check_clock_tree`) | clk_core 2.531 ns (2.377 ns in shift), clk_smp 1.787 ns (`make check_clock_tree`) | clk_core 2.588 ns (2.422 ns in shift), clk_smp 1.788 ns (`make check_clock_tree_5ch`) | clk_core 2.424 ns (2.261 ns in shift), clk_smp 1.929 ns (`make check_clock_tree`) | clk_core 2.424 ns (2.260 ns in shift), clk_smp 1.754 ns; clk_core 2.598 ns (2.443 ns in shift), clk_smp 1.863 ns (`make check_clock_tree`, `_5ch`) | clk_core 2.478 ns (2.312 ns in shift), clk_smp 1.813 ns; clk_core 2.515 ns (2.346 ns in shift), clk_smp 1.763 ns (`make check_clock_tree`, `_5ch`) | clk_core 2.446 ns (2.287 ns in shift), clk_smp 1.891 ns (`make check_clock_tree`) | clk_core 2.484 ns (2.309 ns in shift), clk_smp 1.790 ns; not yet read (`make check_clock_tree`, `_5ch`) | clk_core 2.614 ns (2.453 ns in shift), clk_smp 1.772 ns (`make check_clock_tree`) | clk_core 2.556 ns (2.395 ns in shift), clk_smp 1.773 ns; clk_core 2.587 ns (2.437 ns in shift), clk_smp 1.847 ns (`make check_clock_tree`, `_5ch`) |
| Skew, both fast domains | at most 0.6 ns | 0.388 and 0.344 ns; 0.177 and 0.131 ns at the fast corner | 0.355 and 0.329 ns; 0.157 and 0.130 ns at the fast corner | 0.389 and 0.246 ns; 0.170 and 0.114 ns at the fast corner | 0.392 and 0.261 ns; 0.177 and 0.100 ns at the fast corner | 0.329 and 0.308 ns; 0.137 and 0.117 ns at the fast corner | 0.381 and 0.263 ns, 0.152 and 0.115 ns at the fast corner; 0.354 and 0.322 ns, 0.137 and 0.122 ns at the fast corner | 0.395 and 0.340 ns, 0.166 and 0.128 ns at the fast corner; 0.361 and 0.291 ns, 0.139 and 0.109 ns at the fast corner | 0.363 and 0.283 ns; 0.143 and 0.108 ns at the fast corner | 0.363 and 0.346 ns, 0.164 and 0.131 ns at the fast corner; not yet read | 0.422 and 0.312 ns; 0.159 and 0.123 ns at the fast corner | 0.324 and 0.306 ns, 0.140 and 0.126 ns at the fast corner; 0.428 and 0.465 ns, 0.157 and 0.164 ns at the fast corner |
| Slew, capacitance, fanout | within the Liberty limits | met | met; worst register clock-pin slew 71 ps at typical (limit 150 ps) | met; 0.6 ns transition limit in every mode | met; 0.6 ns transition limit in every mode | met; worst register clock-pin slew 72 ps; 0.6 ns transition limit in every mode | met; 0.6 ns transition limit in every mode | met; 0.6 ns transition limit in every mode, worst 0.589 ns; 0.599 ns at five channels | met; 0.6 ns transition limit in every mode, worst 0.596 ns | met in both (sign-off's electrical item); 0.6 ns transition limit in every mode | met (sign-off's electrical item); worst clock slew 76.84 ps; 0.6 ns transition limit in every mode | met in both (sign-off's electrical item); worst clock slew 73.61 ps and 69.66 ps; 0.6 ns transition limit in every mode |
| 512-point transform, fill included | at most 2,900 cycles | 2,644 cycles | 2,644 cycles | 2,644 cycles | 2,644 cycles | 2,644 cycles | 2,644 cycles | 2,644 cycles | 2,644 cycles | 2,644 cycles | 2,644 cycles | 2,644 cycles |
| Engine load, SF 9, four channels, 16 tracked bursts | about two thirds | 57% | 57% | 57% | 72% at five channels and 20 tracked bursts (model 73.2%) | 57% | 57%; 72% at five channels and 20 tracked bursts | 57%; 72% at five channels and 20 tracked bursts | 57% | 57%; 72% at five channels and 20 tracked bursts | 57% | 57%; 72% at five channels and 20 tracked bursts |
| Placed cells | about 32,000 | 82,729 (61,424 logic cells, 10,324 registers) | 79,831 (58,916 logic cells, 10,322 registers) | 86,658 (62,181 logic cells, 10,640 registers) | 94,075 (66,447 logic cells, 11,564 registers) | 88,164 (62,181 logic cells in synthesis, 10,640 registers), 1,357 spare cells and 413 tie cells among them | 87,916 (61,994 logic cells in synthesis, 10,636 registers), spares as in release 1.5; 94,411 (66,554 logic cells, 11,562 registers) | 88,207 (62,196 logic cells in synthesis, 10,716 registers), spares as in release 1.5; 94,848 (66,813 logic cells, 11,640 registers) | 88,172 (62,210 logic cells in synthesis, 10,715 registers), spares as in release 1.5 | 67,031 cells at the floorplan (139,264 in synthesis with its buffers), spares as in release 1.5; 71,538 at the floorplan | 94,630 placed cells (66,972 at the floorplan), spares as in release 1.5 | 94,877 placed cells, spares as in release 1.5; 101,232 |
| Registers behind a clock gate | | 3,387 of 10,232 scan flops in sign-off's power table | 7,762 of 10,322 flops in synthesis | 190 clock gates in synthesis, the peak detector's stream pipeline among their registers (not counted by flop) | 9,324 of 11,538 registers in sign-off's power table | as release 1.3 (the same netlist) | not counted | not counted | not counted | 9,411 of 11,618 registers in sign-off's power table at four channels | 9,411 of 11,618 registers in sign-off's power table | 9,422 of 11,630 registers in sign-off's power table; 10,196 of 12,440 |
| Die outline, pins | at most 3,460,000 um2; release 1.1's | 3,719.52 x 929.88 um | release 1.1's ports, pins, pin order and outline (sign-off's frozen table) | release 1.1's ports, pins, pin order and outline (sign-off's frozen table) | 3,931.20 x 982.80 um, 3,863,583 um2, within the derivative's goal of 3,865,000 um2; pins by the pin placer | 3,462.24 x 865.62 um, 2,996,984 um2, within the goal of 3,000,000 um2; release 1.1's ports and pin order (sign-off's frozen table), pins moved with their corners | release 1.5's outline, ports and pin order (sign-off's frozen table); release 1.4's outline and pins | release 1.5's outline, ports and pin order (sign-off's frozen table); release 1.4's outline and pins | release 1.5's outline, ports and pin order (sign-off's frozen table) | release 1.5's outline, ports and pin order (sign-off's frozen table); release 1.4's outline and pins, now kept by the flow | release 1.5's outline, ports and pin order (sign-off's frozen table) | release 1.5's outline, ports and pin order (sign-off's frozen table); release 1.4's outline and pins |
| Utilization at the floorplan | 53% at the freeze; 63% within one point for release 1.5 (specification, Release 1.5 layout) | not listed | not listed | 53.85% | 52.91% | 62.29%, 63.05% with the spares (`make check_floorplan`) | 62.20%, with the spares within one point of 63% (`make check_floorplan`); 52.99% | 62.42%, 63.19% with the spares (`make check_floorplan`); 53.15% | 62.39%, 63.16% with the spares (`make check_floorplan`) | 65.47%, 66.24% with the spares (`make check_floorplan`, target 66% from release 1.9 on); 55.46% (target 56%) | 65.47%, 66.24% with the spares (`make check_floorplan`) | 65.57%, 66.33% with the spares (`make check_floorplan`); 55.51% |
| Spare cells | none before release 1.5 | none | none | none | none | 59 islands of 21 gates and flops, 2 diodes and 7 tie cells; 1,239 spare gates and flops (1.99% of the synthesized logic cells); every point of the rows within 133.0 um of an island (limit 150 um) | release 1.5's 59 islands, 1,239 spare gates and flops, reach 133.0 um; none at five channels | release 1.5's 59 islands, 1,239 spare gates and flops, reach 133.0 um; none at five channels | release 1.5's 59 islands, 1,239 spare gates and flops, reach 133.0 um | release 1.5's 59 islands, 1,239 spare gates and flops, reach 133.0 um; none at five channels | release 1.5's 59 islands, 1,239 spare gates and flops, reach 133.0 um | release 1.5's 59 islands, 1,239 spare gates and flops, reach 133.0 um; none at five channels |
| Scan chains | 8, domain-pure, balanced in each domain | all shift (`make scan_shift`) | 6 on clk_core (1,370 or 1,371 flops), 2 on clk_smp (1,007 and 1,008); all shift (`make scan_shift`) | 6 on clk_core (1,423 or 1,424 flops), 2 on clk_smp (1,007 and 1,008); all shift (`make scan_shift`) | 6 on clk_core (1,514 or 1,515 flops), 2 on clk_smp (1,196 and 1,197); all shift (`make scan_shift_5ch`) | 6 on clk_core (1,423 or 1,424 flops), 2 on clk_smp (1,007 and 1,008), spare flops outside; all shift (`make scan_shift`) | 6 on clk_core (1,423 or 1,424 flops), 2 on clk_smp (1,006 and 1,007); 6 on clk_core (1,514 or 1,515), 2 on clk_smp (1,195 and 1,196); all shift (`make scan_shift`, `_5ch`) | 6 on clk_core (1,436 or 1,437 flops), 2 on clk_smp (1,006 and 1,007); 6 on clk_core (1,527 or 1,528), 2 on clk_smp (1,195 and 1,196); all shift (`make scan_shift`, `_5ch`) | 6 on clk_core (1,436 or 1,437 flops), 2 on clk_smp (1,006 and 1,007); all shift (`make scan_shift`) | 7 on clk_core (1,347 or 1,348 flops), 1 on clk_smp (2,013); 6 on clk_core (1,663 or 1,664), 2 on clk_smp (1,195 and 1,196); all shift at four channels (`make scan_shift`), the derivative's not yet run | 7 on clk_core (1,347 or 1,348 flops), 1 on clk_smp (2,013); all shift (`make scan_shift`) | 7 on clk_core (1,349 flops), 1 on clk_smp (2,013); 6 on clk_core (1,665 or 1,666), 2 on clk_smp (1,195 and 1,196); all shift (`make scan_shift`, `_5ch`) |
| Bench | at most 12 runs, under 40 s together | 12 runs; 49.1 s loaded | 12 runs, all pass; 18.2 s in that run, 20.2 s alone on an idle machine (`signoff run --only bench` at 160a1d8, the same RTL; 19.2 s for release 1.1's RTL) | 12 runs, all pass; 24.9 s in that run, 27.5 s alone on an idle machine (`signoff run --only bench` at b0ec83d, 19.0 s wall) | 12 runs, all pass; 41 s in that run, under load, and 38.3 s alone on an idle machine (`signoff run --only bench` at 049b350, 24 s wall) | 12 runs, all pass; 31.9 s in that run, the same RTL and testbench as release 1.3 | 12 runs, all pass in both configurations; 38.8 s and 39.6 s of CPU in the runs, beside each other, as sign-off read it | 12 runs, all pass in both configurations; 44 s and 41 s of CPU in the runs, beside each other, as sign-off read them, over the 40 s aim | 12 runs, all pass in both configurations (`signoff run --only bench` for the derivative); 48 s of CPU in the four-channel run, over the 40 s aim | 12 runs, all pass in both configurations; 67 s and 98 s of CPU in the runs, over the 40 s aim | 12 runs, all pass; 108 s of CPU in the run, beside CI, over the 40 s aim | 12 runs, all pass in both configurations; 63 s and 70 s of CPU in the runs, over the 40 s aim |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30 and 19 of 20 | 26 of 30 and 19 of 20 | 25 of 30 (bar 26, listed in signoff/pending) and 18 of 20 | 25 of 30 (bar 26, listed in signoff/pending) and 19 of 20 | 25 of 30 (bar 26, listed in signoff/pending) and 18 of 20, the survivors of release 1.3 | 25 of 30 (bar 26, listed in signoff/pending) and 18 of 20; 25 of 30 and 19 of 20, the same survivors as releases 1.5 and 1.4 | 25 of 30 (bar 26, listed in signoff/pending) and 18 of 20; 25 of 30 and 19 of 20, the survivors of release 1.6 | 25 of 30 (bar 26, listed in signoff/pending) and 18 of 20, the survivors of release 1.7 | 25 of 30 (bar 26, listed in signoff/pending) and 18 of 20; 25 of 30 and 19 of 20, the survivors of release 1.7 | 25 of 30 (bar 26, listed in signoff/pending) and 18 of 20, the survivors of release 1.7 | 25 of 30 (bar 26, listed in signoff/pending) and 18 of 20; 25 of 30 and 19 of 20, the survivors of release 1.7 |
| Coverage by the bench's runs | 90% of lines and of branches | 99.00% of lines, 98.43% of branches | 98.81% of lines, 98.30% of branches | 99.00% of lines, 98.58% of branches | 99.00% of lines, 98.48% of branches | 99.00% of lines, 98.58% of branches | 98.92% of lines, 98.49% of branches; 98.92%, 98.39% (the loop's borrow paths are not reached) | 99.01% of lines, 98.60% of branches; 99.01%, 98.50% | 98.83% of lines, 98.40% of branches (the tracker's rate borrow and negative quotient clamp are no longer reached) | sign-off's coverage item passed in both; 13 points unreached at four channels (percentages not computed) | 99.13% of lines, 98.74% of branches (sign-off's figures) | 99.13% of lines, 98.74% of branches; 99.13%, 98.65% (sign-off's figures) |
| Static IR drop | at most 3% a rail | 0.085% | 0.087% | 0.078% | 0.086% | 0.075% | 0.104%; 0.073% | 0.099%; 0.079% | 0.099% | 0.08%; 0.08% | 0.102% | 0.071%; 0.073% |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass, in both | 0 router violations, DRC and LVS pass, in both | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass, in both | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass, in both |
| Hand-off views | every model within 20 ps of the flat block | met (`make check_views`) | every model within 20 ps on every port, mode and corner (`make check_views`) | every model within 20 ps on every port, mode and corner (`make check_views`) | every model within 20 ps on every port, mode and corner (`make check_views_5ch`) | every model within 20 ps on every port, mode and corner, and the spare cell list read back (`make check_views`) | every model within 20 ps on every port, mode and corner in both, the spare cell list read back (`make check_views`, `_5ch`) | every model within 20 ps on every port, mode and corner in both, the spare cell list read back (`make check_views`, `_5ch`) | every model within 20 ps on every port, mode and corner (largest 0.004 ns), the spare cell list read back (`make check_views`) | every model within 20 ps on every port, mode and corner at four channels (largest 0.005 ns), the spare cell list read back (`make check_views`); the derivative's not yet read | every model within 20 ps on every port, mode and corner, the spare cell list read back (`make check_views`) | every model within 20 ps on every port, mode and corner in both (largest difference 0.004 ns and 0.006 ns), the spare cell list read back (`make check_views`, `_5ch`) |
| Model sweep of 1,440 bursts, share decoded in full at SF 7, 8, 9 | at least 95% at every SF, with and without noise | 75.2%, 65.8%, 62.5% | 75.2%, 65.8%, 62.5% | 100%, 100%, 100%, and 100% with and without noise (`make sweep` at 8ee8346, whose model is release 1.3's) | 100% at every SF, with and without noise, every channel busy at the nominal rate (`make sweep_busy_5ch` at af72391) | release 1.3's function, so release 1.3's sweep | 100% at every SF, with and without noise (`make sweep`); 100% on every channel (`make sweep_5ch`) and busy (`make sweep_busy_5ch`), on the model of fc6dd37 | 100% at every SF, with and without noise (`make sweep`); 100% on every channel (`make sweep_5ch`) and busy (`make sweep_busy_5ch`), on the model of 21ebaf4; `make sweep_long` decodes 170 of 170 long bursts (bc744c6); `make population_long` 128 of 128 clean and 92 of 96 drifting long SF 9 bursts (model of 191ca61; the four lost drift up two rate steps a symbol) | 100% at every SF, with and without noise (`make sweep`); 100% on every channel (`make sweep_5ch`) and busy (`make sweep_busy`, `make sweep_busy_5ch`), on the model of 8166c06; `make sweep_long` decodes 175 of 175 long bursts (seeds 1505, 77 and 4242); `make population_long` 128 of 128 clean and 96 of 96 drifting long SF 9 bursts, and of its span draws 170 of 180 with random data and 107 of 180 with mid-wrap data (model of 2dbeb23) | 100% at every SF, with and without noise (`make sweep`); 100% on every channel (`make sweep_5ch`) and busy (`make sweep_busy`, `make sweep_busy_5ch`); `make sweep_long` 180 of 180 in each of three draws; `make population_long` loses none of 128 clean, 96 drifting and 360 span bursts (model of e5ad626) | release 1.9's function, so release 1.9's sweep | 100% at every SF, with and without noise, each start drawn over the whole symbol (`make sweep`); 100% on every channel (`make sweep_5ch`) and busy (`make sweep_busy`, `make sweep_busy_5ch`); `make sweep_long` 180 of 180 in each of three draws; `make population_long` loses none of 128 clean, 96 drifting and 360 span bursts (model of cd8c9f6) |

The release 1.1 column comes from the release 1.1 run (runs/2026-12-22-eco-half-bin.rst, `make signoff THREADS=8` of
5b85377 and `make signoff_eco` of baf4bc9); a later clean `make signoff THREADS=8` of 289876d, which ran from start
to end without a stop in 117 minutes, gave the same figures to the last digit, and its sign-off's power table
gave the release 1.1 power figures and the breakdown in runs/2026-12-22-power-breakdown-1-1.rst. The release 1.2
column comes from the release 1.2 run of 7d1ab54 (runs/2026-12-22-release-1-2.rst, third run), and the release 1.3
column from the release 1.3 run of b0ec83d (runs/2026-12-23-release-1-3.rst), and the release 1.4 column from the
release 1.4 run of 049b350 (runs/2026-12-24-release-1-4.rst), with the model sweep named in its cell, and the
release 1.5 column from the release 1.5 run of ee8ab86 (runs/2026-12-24-release-1-5.rst), and the release 1.6
column from the release 1.6 runs of fc6dd37, one for each configuration (runs/2026-12-24-release-1-6.rst), and the
release 1.7 column from the release 1.7 runs of 191ca61, one for each configuration (runs/2026-12-25-release-1-7.rst),
and the release 1.8 column from the four-channel release 1.8 run of 2dbeb23 (runs/2026-12-25-release-1-8.rst), each
with the model figures named in its cell, and the release 1.10 column from the release 1.10 run of f9d6f4b
(runs/2026-12-27-release-1-10.rst), and the release 1.11 column from the release 1.11 runs of 0db212f (four channels)
and cd8c9f6 (the derivative) (runs/2026-12-27-release-1-11.rst), with the model figures named in its cell. The bench's time is CPU time as sign-off reads it and varies with the machine's
load.

## Release 1.11

Release 1.11 mends two faults of the burst opening, in the specification, the model and the RTL of both
configurations, and lays both configurations out again in their outlines. Ports, registers, record format, the row
word and the interface's timing stay as they were.

- Opening near half a symbol. The pairing took delta < N/2 to mean that the window that found the preamble starts in
  the first down-chirp. Near delta = N/2 the window that holds the last up-chirp and the first down-chirp has nearly
  equal powers, and noise, peaks between bins or a burst's own rate decided which was larger, so a burst was placed
  a symbol early or late and every data symbol came out wrong. Between N/4 and 9N/16 the chirp now comes from the
  window's own up match: the search registers pu != 0 and the start offset uses it (specification, Preamble search;
  Known limitations, Timing near half a symbol, for what is left).
- First data symbol. A mid-wrap symbol at a fractional start can be read up to a quarter of a bin off, and the
  first-symbol gains took that for a rate; a clean SF 7 burst lost every symbol from its eighth. Such a symbol now
  takes the ordinary gains and the first-symbol mark stays with the row for its next data symbol: the scheduler
  passes the job's fraction to the tracker and keeps the mark when the tracker returns it (specification, Burst
  tracker).
- Tests. preamble_phases (both configurations) gains a second part with an SF 8 burst in noise found 7.8 samples
  below delta = N/2 and a clean SF 7 burst 0.69 of a sample off the grid whose first data symbol is N/2. With release
  1.10's preamble search the bench fails preamble_phases on the first (its row 12 decodes the second down-chirp
  first), and with release 1.10's tracker and scheduler on the second (`signoff run --only design,bench` on
  scratch trees of 4fdcf41 with those files of 57b7e35). reset_smp's second burst moved to 34 chips after the
  reset, because its kept-level check had rested on the first fault. The model's tests test_opening_near_half_symbol
  and test_first_symbol_mid_wrap fail with the former rules. The model's sweeps draw each start's whole-sample part
  over the whole symbol: `make sweep` decodes 1,440 of 1,440, `make sweep_5ch` 100% on every channel, `make
  sweep_busy` 1,440 of 1,440 with every other channel busy, `make sweep_long` 180 of 180 in each of three draws, and
  `make population_long` loses none of 128 clean, 96 drifting and 360 span bursts, nor any burst of its limit draw
  within the loop's reach (model of cd8c9f6).
- Flow. The ECO stage runs a round that stops on GRT-0703 in its setup repair once more with sizing alone (the
  four-channel run's round 0 stopped so after a pin swap). `make NAME_5ch` takes 6 threads unless THREADS is given,
  so that a plain `make signoff_5ch` repeats the derivative's release run.

Verdicts of the release 1.11 runs, side by side in clean clones with empty build folders from 18:20
(runs/2026-12-27-release-1-11.rst): `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, started at cd8c9f6 and, after
its ECO stage stopped on GRT-0703, continued at 0db212f from that stage, and `make signoff_5ch THREADS=6
SIGNOFF_FLAGS=--record` of cd8c9f6. Four channels: `SIGNOFF OPEN glacier_demod (not signed off): 28 passed; open:
mutants` at 22:06, with goals 5 of 5 (clock network 16.34 mW against at most 18 mW) and gatesim 24 of 24 (5,286 s).
Five channels: `SIGNOFF OPEN glacier_demod_5ch (not signed off): 27 passed; open: mutants` at 21:53, gatesim 24 of 24
(5,943 s). The mutant checks caught 25 of 30 against 26 in both, with release 1.7's survivors (their rows in
signoff/pending). Each run's own `make signoff` then ran the project's checks on its build: the derivative's ended
`make signoff: every check passed` at 22:07, and the four-channel block's at 22:22, each check with its failing
input caught. runs/signoff.csv holds both runs' figures, so the record items of
a clean `make signoff` and `make signoff_5ch` compare with them.

| Figure | Four channels (0db212f) | Five channels (cd8c9f6) |
|---|---|---|
| Setup, slow corner: func and capture; shift | +0.164 ns; +1.918 ns | +0.120 ns; +1.881 ns |
| Hold, fast corner, every mode | +0.055 ns | +0.061 ns |
| Clock tree stage; global route (setup, hold at the fast corner) | -0.132 ns, +0.045 ns; +0.126 ns, +0.044 ns, no overflow | -0.127 ns, +0.037 ns; -0.218 ns, +0.054 ns, no overflow |
| ECO stage: rounds; run time | 2, round 0 twice (GRT-0703); 3,469 s | 2; 2,678 s |
| Power at the workload; clock network | 44.17 mW; 16.34 mW | 50.22 mW; 20.26 mW |
| clk_core insertion and skew, slow corner (fast) | 2.556 ns, 0.324 ns (1.022 ns, 0.140 ns) | 2.587 ns, 0.428 ns (1.051 ns, 0.157 ns) |
| clk_smp insertion and skew, slow corner (fast) | 1.773 ns, 0.306 ns (0.688 ns, 0.126 ns) | 1.847 ns, 0.465 ns (0.722 ns, 0.164 ns) |
| IR drop, worst rail | 0.071% | 0.073% |
| Bench's CPU in the run | 63 s (40 s aim) | 70 s |
| Run time to the sign-off verdict | 3 h 46 min, of which 8 min between the ECO stop and the restart | 3 h 33 min |

## Release 1.10

Release 1.10 is a new layout of release 1.9's four-channel function. Its clock tree has buf_8 taps and buf_4 group
buffers (specification, Clock trees). Taps and group buffers switch in every cycle, whatever the clock gates do, and
these cells take about half the internal energy and input of buf_16 taps and buf_8 group buffers, so the clock
network takes 16.09 mW against its goal of at most 18 mW. The RTL (release 1.9's, in b89d6bc's text), the ports,
pins, outline, spare islands, power grid, record format, registers and the interface's timing are release 1.9's; the
clock tree, the scan chain order, the timing figures and the views are new, and clk_core's registers arrive 71 to
130 ps later than in release 1.9 (insertion 2.614 ns against the 2.7 ns limit). The derivative's insertion (2.588 ns
in release 1.4) leaves no room for that step and it has no clock power goal, so its settings keep buf_16 taps and
buf_8 group buffers, and it stayed release 1.9's. runs/signoff.csv held this run's figures for the four-channel
block until release 1.11.

Verdict of the release 1.10 run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` of f9d6f4b in a clean clone with an
empty build folder, from 06:44 (runs/2026-12-27-release-1-10.rst): sign-off ended `SIGNOFF OPEN glacier_demod (not
signed off): 28 passed; open: mutants` at 11:21. Every limit and goal passed, gatesim 24 of 24 (4,871 s); the mutant
check caught 25 of 30 against 26 (18 of 20 in control logic) with release 1.7's survivors, which its row in
signoff/pending lists. The project's checks (floorplan and scan targets, clocking through the
controllers, controller simulation, four-state reset simulation, check_clock_tree, scan_shift, check_views,
check_setup_margin at +0.128 ns, setup_classes) passed with their failing inputs caught, and `make signoff` ended
`make signoff: every check passed` at 11:47.

| Figure | Release 1.10, four channels |
|---|---|
| Setup, slow corner: func and capture; shift | +0.128 ns; +1.685 ns |
| Hold, fast corner: shift; func and capture | +0.040 ns; +0.062 ns |
| Clock tree stage; global route (setup, hold at the fast corner) | +0.049 ns, +0.044 ns; +0.163 ns, +0.053 ns, no overflow |
| Routed before the ECO stage: setup; hold at the fast corner | +0.014 ns; +0.007 ns |
| ECO stage: rounds; cells added, resized, removed; run time | 3 (99 and 10; 32; 4 added and 23 removed); 6,109 s |
| Power at the workload; clock network | 43.84 mW; 16.09 mW (taps 1.35 mW, group buffers 4.53 mW by scripts/power_levels.py) |
| clk_core insertion and skew, slow corner (fast) | 2.614 ns, 0.422 ns (1.046 ns, 0.159 ns) |
| clk_smp insertion and skew, slow corner (fast) | 1.772 ns, 0.312 ns (0.681 ns, 0.123 ns) |
| IR drop, worst rail | 0.102% |
| Bench's CPU in the run | 108 s, beside a CI run (40 s aim) |
| Run time | 4 h 37 min to the sign-off verdict |

## Release 1.9

Release 1.9 mends the tracking loop's error signal and its start, in the specification, the model and the RTL of
both configurations, and lays both configurations out again in their outlines. Ports, registers, record format,
the row word and the interface's timing stay as they were.

- eps. Parabolic interpolation on the powers of the peak bin and its neighbours moved by about d^3 for a tone d bins
  off its bin, so the loop saw an error only from about 0.3 bin on, and at start fractions of 3/8 to 5/8 it turned
  against the error on symbols whose chirp wraps near the window's middle. eps now comes from the real parts of the
  neighbours' products with the peak bin, (Cm - Cp) / (2 P0 - Cm - Cp), which is linear through zero and in which
  that wrap's gain dip cancels (specification, Peak detector and Burst tracker). The loop acts on every eps: the
  dead zone and the mid-wrap rule are gone.
- Start. A burst opens at the rate of the hypothesis that asked first, rate 0 for the centre one, whatever its own
  rate. The first data symbol after an accepted down refinement measures the walk of the burst's own rate since the
  up refinement, 2 7/8 symbols earlier, and takes gains of 1/2 on frequency and 3/8 a symbol on rate; the
  scheduler carries a flag per row for it (track_acquire). A burst whose refinement ended early keeps the ordinary
  gains. The loop follows any rate within the hypotheses' span for RATE_STEP up to 2^21 / N^2 (8 at SF 9, 32 at SF
  8, 128 at SF 7; specification, Known limitations, Long bursts).
- Area. The peak detector keeps the words of its first slots' bins and neighbours and forms the two products on one
  product-sum tree after the stream, about 92,000 um2 more than release 1.8. The four-channel outline is frozen, so
  the floorplan's utilization rises from 62.39% to 65.47% (66.24% with the spares) and the floorplan check holds 66%
  within one point instead of 63%. The derivative keeps its RTL-freeze outline instead of sizing from the netlist,
  which its die area limit would not allow; it fills it to 55.46% and the check holds 56%. The placement stage's
  setup repair may fill 75% (70% stopped it). These targets are the specification's own derived figures (Release
  1.5 layout, Outline at five channels), not customer limits, and they move with the netlist; no limit changed.
- Bench. sf9_sweep, back_to_back and sf_change (both configurations) carry the five reported bursts, each from a
  fresh search base; each fails on release 1.8's RTL (first wrong values at data symbols 3, 6, 30, 28 and 119) and
  decodes in full now.
- Icarus. The four-state reset simulation did not elaborate 7dcfef9's peak detector (a loop variable indexing the
  word history inside an always_ff). b89d6bc writes the two shifts out; a Yosys equivalence proof of the peak
  detector of 7dcfef9 against b89d6bc's (30,820 equivalence cells, all proven; the same proof fails with one
  stream's shift fed from the other stream) shows the same logic, and `make reset_four_state` and `make
  reset_four_state_5ch` pass at b89d6bc. The layouts are 7dcfef9's; a synthesis of b89d6bc gives a netlist that
  differs in its cell naming and mapping, so the views are not b89d6bc's byte for byte.

Verdicts of the release 1.9 runs, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` and `make signoff_5ch THREADS=6
SIGNOFF_FLAGS=--record` of 7dcfef9, each in a clean clone with an empty build folder, side by side from 01:04
(runs/2026-12-26-release-1-9.rst). Four channels: sign-off ended `SIGNOFF FAIL glacier_demod (not signed off): 27
passed; failed: goals; open: mutants` at about 04:50. The failed goal is the clock network's power, 18.341 mW against
at most 18 mW (release 1.8: 17.59 mW): the peak detector's new registers, most of them behind clock gates, brought
clock gates and leaf and group buffers with them. Gatesim passed 24 of 24 runs (5,302 s), and every other limit
passed. The mutant check caught 25 of 30 against 26 (in control logic 18 of 20), with release 1.7's survivors. Of the
project's checks in `make signoff`, the four-state reset simulation failed at 7dcfef9 on Icarus's elaboration (above)
and passes at b89d6bc; check_floorplan, clocking, controller simulation, check_clock_tree, scan_shift, check_views
(largest difference 0.005 ns), check_setup_margin (+0.128 ns) and setup_classes (register data 14, gate copy enable 5
and SRAM output 1 among the worst 20 after the ECO stage) passed with their failing inputs caught, so `make signoff`
ended "some checks failed" on the reset simulation alone. Derivative: its layout, final stage and views were built
(final stage, extracted parasitics: setup +0.245 ns, hold +0.062 ns at the fast corner), and its sign-off had passed
25 items, none failed (power 50.16 mW, IR drop 0.08%), with the mutant check open at 25 of 30 (19 of 20 in control
logic) with release 1.7's survivors, and was still running gatesim (88 of 96 runs done) when this record was written,
so its verdict is open.

| Figure | Four channels | Five channels |
|---|---|---|
| Setup, slow corner, every mode (sign-off) | +0.128 ns | +0.245 ns (final stage's reading; sign-off's still running) |
| Hold, fast corner, every mode (sign-off) | +0.060 ns | +0.062 ns (final stage's reading) |
| Placement; clock tree stage; global route (setup WNS, slow) | -0.081 ns; +0.044 ns; +0.165 ns, no overflow | -0.047 ns; +0.087 ns; +0.106 ns, no overflow |
| Detailed route, violations | 0 | 0 |
| Routed before the ECO stage: setup; hold at the fast corner | -0.064 ns; -0.015 ns | +0.064 ns; -0.012 ns |
| ECO stage: rounds; cells added and resized; run time | 2; 94 and 16; 3,948 s | 2; 103 and 12; 5,034 s |
| Power at the workload; clock network | 46.08 mW; 18.341 mW (goal at most 18 mW: failed) | 50.16 mW; 20.24 mW (scripts/power_levels.py on sign-off's power table; no clock goal at five channels) |
| Synthesized cells; placed cells at the floorplan | 139,264; 67,031 (65.47%, 66.24% with spares) | not read for this record; 71,538 (55.46%) |
| Scan chains | 7 on clk_core (1,347 or 1,348 flops), 1 on clk_smp (2,013) | 6 on clk_core (1,663 or 1,664), 2 on clk_smp (1,195 and 1,196) |
| Bench's CPU in the run | 67 s (40 s aim) | 98 s |
| IR drop, worst rail | 0.08% | 0.08% |
| Run time | about 3 h 50 min to the sign-off verdict | sign-off still running at this record |

## Release 1.8

Release 1.8 mends how a burst opens and how fast the tracking loop turns its rate at SF 9, in the specification, the
model and the RTL of both configurations, and lays the four-channel block out again in its outline; the derivative's
layout stopped in its ECO stage (below). Ports, registers, record format, the row word and the interface's timing
stay as they were.

- Opening. Every rate hypothesis within a few steps of a burst's own rate finds its preamble in the same window,
  and the first down job to ask opens the burst. Release 1.7 ran h = -1 first, so it opened a clean burst at
  -RATE_STEP, which at SF 9 walks the tone RATE_STEP/64 bin a symbol: a clean SF 9 burst at RATE_STEP 8 decoded
  wrong from data symbol 4. Each window's jobs now run at h = 0, -1, +1, so a burst that the centre hypothesis
  finds opens at rate 0 (specification, Scheduler; Preamble search, Open). A clean burst then needs no rate
  correction at all, which also covers clean bursts whose data all wrap near the window's middle, whose eps the
  loop leaves out at a fractional start.
- Loop. The rate gain at SF 9 is 1/8 instead of 1/32 (rate change 2 (2 eps + 1) in 1/32 steps), so a burst that
  opens a few steps off its drift is turned before its tone reaches half a bin; SF 7 and 8 keep 1/32
  (specification, Burst tracker).
- The bench's sf9_sweep run ends with two of the reported bursts, a clean SF 9 burst at RATE_STEP 8 and a clean one
  at the reset RATE_STEP whose 48 data symbols are all mid-wrap; release 1.7's RTL fails both (at data symbols 2 and
  1, on eps). `make sweep_long` (175 bursts, now with the report's five) decodes all 175 in full, release 1.7's
  opening and loop 170; `make population_long` loses none of 128 clean and 96 drifting SF 9 bursts at the reset
  RATE_STEP (release 1.7: 4 drifting), and of its span draws across SF, RATE_STEP 1 to 8 and drift, 10 of 180 with
  random data (release 1.7: 28) and 73 of 180 with mid-wrap data (91).
- Not all that release 1.7 decodes: bursts drifting at exactly -RATE_STEP opened at their own rate in release 1.7
  and now open RATE_STEP off; 34 of the span draws' 96 such bursts are lost now (6 of 48 with random data, all SF 9,
  and 28 of 48 with mid-wrap data). Still lost: a drift of four steps or more at SF 9 (RATE_STEP 8), and drifting
  bursts whose data all wrap near the middle (Known limitations, Long bursts).
- Derivative layout. `make signoff_5ch THREADS=6 SIGNOFF_FLAGS=--record` of 2dbeb23 stopped in ECO round 1: the
  setup repair, on its one endpoint under the stage's 0.15 ns margin (+0.028 ns), failed at once with RSZ-0074 on a
  net whose route in the incremental global router reached one of its four pins. A retry without buffering
  (d7b17f2) failed the same way and was taken out again (0e5f9b2). The derivative's release 1.8 RTL, model and
  bench are in the tree (bench 12 of 12); its layout, views and sign-off stay release 1.7's, built by 191ca61, with
  release 1.7's function.

Verdicts of the four-channel release 1.8 run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` of 2dbeb23 in a
clean clone with an empty build folder, from 15:02 to 17:51 (2 h 49 min), beside the derivative's runs: sign-off
ended `SIGNOFF OPEN glacier_demod (not signed off): 28 passed; open: mutants`, with gatesim passing 24 of 24 runs
(2,679 s), and `make signoff: every check passed`, every project check with its failing input. It is not signed
off: the mutant check catches 25 of 30 against 26, with the survivors of release 1.7.

| Figure | Four channels |
|---|---|
| Setup, slow corner: func and capture; shift | +0.156 ns; +1.896 ns |
| Hold, fast corner: func and capture; shift | +0.059 ns; +0.059 ns |
| Routed before the ECO stage: setup; hold at the fast corner | +0.106 ns; -0.025 ns |
| ECO stage: rounds; cells added and resized | 2; 93 and 4 |
| Power; clock network | 45.06 mW; 17.59 mW |
| Worst 20 func setup endpoints after the ECO stage | register data 18, gate copy enable 2 |
| Coverage, lines and branches | 98.83%, 98.40% |
| Bench's CPU in the run | 48 s |
| Run time | 2 h 49 min |

The worst setup endpoint is register data from the output unit's close flag to its FIFO room flags (+0.156 ns);
the scheduler's gate copy enables are at +0.285 ns. The worst slow-corner slew is 0.596 ns (a logic input) against
the 0.6 ns limit. The bench no longer reaches the rate add's borrow in the tracker (line 737) or the quotient's
negative clamp (line 430), which release 1.7's bench reached; coverage fell from 99.01% and 98.60%.

## Release 1.7

Release 1.7 mends the tracking loop of both configurations in the specification, the model and the RTL, and lays
both out again in their own outlines. Ports, registers, record format and the interface's timing stay as they were;
the row word of the burst-state memory uses its five spare bits. Both configurations of release 1.7 are built by
191ca61. A first four-channel run at 798b197 came before the ECO stage's parasitics step (9942b6f, below) and is
superseded; it stays in the run record.

- Tracking loop. A burst without drift usually opens at the rate hypothesis h = -1, and at SF 9 a rate one step off
  walks its tone 1/64 bin a symbol. Release 1.6's loop held the rate in whole steps and moved it at SF 9 only on a
  single eps of 16/64 bin or more, and at a start fraction other than 0 the eps of a symbol whose chirp wraps near
  the middle of its window reads the wrong way once the error passes a quarter of a bin. A long clean SF 9 burst
  therefore walked out of its bins (the example: -1.47 bin, 0.375 of a chip off the grid, data symbols 33 on one
  bin high). The loop now holds the rate in 1/32 steps, with the fraction in the row word's bits 4:0, and leaves the
  eps of such mid-wrap symbols out at a fractional start (specification, Burst tracker). The bench's sf9_sweep run
  ends with that burst (40 data symbols) and fails on release 1.6's RTL. `make sweep_long` (170 long bursts at
  fractional starts, clean, noisy and drifting, at every SF) decodes all 170 in full against 161 with release 1.6's
  loop, and two other draws (`--seed 77`, `--seed 4242`) 339 of 340; the miss is an SF 9 burst drifting two rate
  steps a symbol that opens three steps off, which release 1.6 loses too (Known limitations, Long bursts). On
  populations of long SF 9 bursts, all at 0.375 of a chip off the grid (`make
  population_long`, a measurement without a verdict), the loop decodes 128 of 128 clean bursts of 100 data symbols
  (release 1.6's loop 126) and 92 of 96 bursts of 60 data symbols drifting one or two steps a symbol either way
  (release 1.6's loop 85). The four it loses all drift up two steps a symbol, 4 of the 24 such bursts; the
  specification's Long bursts gives the table. The burst drifting up one step a symbol from 0.49 bin (the second fixed SF 9
  burst of `make sweep_long`), run once through the RTL of 191ca61 as a case outside the bench (Icarus, 1,544 s), decodes all 60 data symbols; release 1.6's RTL
  fails the same case at data symbol 9 (run record).
- Derivative floorplan. The fence of ring 4's read register is six rows high instead of five: with release 1.7's
  netlist the global placer stopped on its divergence test in that region, whose 64 flops sat above the density
  target under their pins (specification, Five-channel derivative, Floorplan).

Verdicts of the release 1.7 runs, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` and `make signoff_5ch THREADS=6
SIGNOFF_FLAGS=--record` of 191ca61 in two clean clones with empty build folders, side by side: sign-off ended
`SIGNOFF OPEN glacier_demod (not signed off): 28 passed; open: mutants` and `SIGNOFF OPEN glacier_demod_5ch (not
signed off): 27 passed; open: mutants`, with gatesim passing 24 of 24 runs in each, and both ended `make signoff:
every check passed`, every project check with its failing input. Neither configuration is signed off: the mutant
check catches 25 of 30 against 26 in both, with the survivors of release 1.6.

| Figure | Four channels | Five channels |
|---|---|---|
| Setup, slow corner: func and capture; shift | +0.183 ns; +1.330 ns | +0.158 ns; +2.009 ns |
| Hold, fast corner: func and capture; shift | +0.061 ns; +0.058 ns | +0.061 ns; +0.055 ns |
| Routed before the ECO stage: setup; hold at the fast corner | -0.054 ns; -0.036 ns | +0.178 ns; -0.003 ns |
| ECO stage: rounds; cells added and resized | 2; 68 and 3 | 2; 83 and 9 |
| Power; clock network | 44.86 mW; 17.44 mW | 48.81 mW; 19.04 mW |
| Worst 20 func setup endpoints after the ECO stage | register data 13, gate copy enable 4, input port 3 | register data 12, gate copy enable 7, SRAM output 1 |
| Run time | 3 h 12 min | 3 h 29 min |

- ECO stage parasitics (9942b6f). The stage moves input port cells to their ports through the database after the
  parasitics estimator is set up, which only marks those nets, and a repair that starts with marks pending stops
  with EST-0104. A limit buffer inserted ahead of the repairs had cleared them in every earlier round; the
  derivative's first release 1.7 ECO round had none and stopped. The stage now sets the moved cells' nets again
  after the moves and ahead of each hold repair. The four-channel block's run at 191ca61 is the first to use it
  there: 68 cells added against 66 at 798b197, setup the same, hold at the fast corner 3 ps lower in shift.
- The four-channel stages up to detailed routing gave the 798b197 run's figures to the last digit printed, and the
  derivative's stages those of its earlier stopped runs (the second run of d1c9e07 through detailed routing, the
  third of 9942b6f through the final stage): as far as those figures show, the stops did not change the layout.

The gate copy enables of the scheduler's clock gates, the worst endpoints of releases 1.5 and 1.6, are at
+0.211 ns at four channels, behind register data paths from the search (+0.183 ns). At five channels the worst
endpoint is a gate copy enable of the output FIFO's clock gates (+0.158 ns, from its write pointer), the same
class of path. The worst slow-corner slew at
five channels is 0.599 ns on the 0.6 ns limit (u_burst_tracker.marked[76], a register data pin), and 0.589 ns at
four channels (a clock gate's enable); both pass, with little margin.

## Release 1.6

Release 1.6 mends two faults that both configurations had, in the specification, the model and the RTL, and lays
both out again in their own outlines (release 1.5's strip with its spare islands, and release 1.4's derivative).
Ports, registers, record format and the interface's timing stay as they were.

- Tracking loop. The loop update had gains of 1/2 and 1/8 on a floored eps and integrated a data symbol's small
  bias into a rate, so a long clean burst starting at a fraction of a sample drifted until its symbols came out a
  bin high (the example: an SF 7 burst 0.375 of a chip off the grid decoded data symbols 12 to 39 one bin high).
  The update now centres eps, leaves the loop alone for eps from -4 to 3, and has gains of 1/8 and 1/32
  (specification, Burst tracker). The bench's back_to_back run decodes that burst in full, and fails on the former
  RTL. `make sweep_long` (168 long bursts) decodes 161 in full against 118 with the former loop, and fails on two
  clean SF 9 bursts and one drifting SF 9 burst that the former loop decodes: at SF 9 a burst that opens a rate step
  off walks until eps reaches 16/64 bin (Known limitations, Long bursts).
- Sample FIFO write pointer. The pointer's bits loaded under an enable that the clk_smp reset clears
  asynchronously, so a reset at an accepting edge could leave its binary and Gray copies apart and replay stale
  samples. The pointer is now its Gray code alone and steps one clk_smp edge after its entry is written, under a
  flag the reset clears, so a reset at any moment moves it by one whole entry at most (specification, Sample
  crossing and resets). Samples reach the rings one clk_smp cycle later. No simulation reaches the race; the run
  record gives the argument.

Verdicts of the release 1.6 runs, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` and `make signoff_5ch THREADS=6
SIGNOFF_FLAGS=--record` of fc6dd37 in two clean clones with empty build folders, side by side: sign-off ended
`SIGNOFF OPEN glacier_demod (not signed off): 28 passed; open: mutants` and `SIGNOFF OPEN glacier_demod_5ch (not
signed off): 27 passed; open: mutants`, with gatesim passing 24 of 24 runs in each, and both ended `make signoff:
every check passed`, every project check with its failing input. Neither configuration is signed off: the mutant
check catches 25 of 30 against 26 in both, with the survivors of releases 1.5 and 1.4. `make equiv_release` no
longer runs in `make signoff`, because the netlist is no longer release 1.3's; it stays in the tree for release 1.5
and runs at ee8ab86.

| Figure | Four channels | Five channels |
|---|---|---|
| Setup, slow corner: func and capture; shift | +0.191 ns; +1.967 ns | +0.153 ns; +2.226 ns |
| Hold, fast corner, every mode | +0.059 ns | +0.062 ns |
| Routed before the ECO stage: setup; hold at the fast corner | +0.193 ns; -0.018 ns | +0.003 ns; -0.005 ns |
| ECO stage: rounds; cells added and resized | 3; 90 and 3 | 2; 88 and 11 |
| Power; clock network | 44.73 mW; 17.39 mW | 48.79 mW; 19.02 mW |
| Worst 20 func setup endpoints after the ECO stage | gate copy enable 10, register data 8, input port 1, SRAM output 1 | register data 14, gate copy enable 3, SRAM output 2, clock gate enable 1 |
| Run time | 3 h 21 min | 3 h 13 min |

The four-channel ECO stage took three rounds for one net: moving cfg_data[0]'s input cell to its port left a
1.4 mm wire whose loads read 0.61 ns against the 0.60 ns transition limit, and the stage's buffers at the load pins
came under the limit only in the second try (runs/2026-12-24-release-1-6.rst). The gate copy enables of the
scheduler's clock gates are again the worst endpoints at four channels, now at +0.191 ns with no miss before the
ECO; their cause stays as release 1.5 found it.

## Release 1.5

Release 1.5 recovers area and makes room for late changes. Its synthesized netlist is release 1.3's, byte for
byte, and the layout is new (specification, Release 1.5 layout, with its independent review in
doc/design_review.rst).

- Outline. A 4:1 die of 3,462.24 x 865.62 um (2,996,984 um2, 13% under release 1.3's 3,458,688), which release
  1.3's cells and macros fill to 62.29% at the floorplan and 63.05% with the spares. The macros keep their columns
  and rows. The global placer's density target is 0.70, and the trial through global route had no overflow
  (runs/2026-12-24-release-1-5-trial.rst, with the congestion maps of releases 1.3 and 1.5).
- Pins. The ports, their order and their edges are release 1.1's. The floorplan moves each pin with its corner of
  the die: north and west pins 64.26 um down, south pins unchanged. doc/pins.rst lists every position, generated
  by scripts/pin_table.py, and sign-off's frozen table keeps the ports and the pin order.
- Spare cells. 59 islands over the whole standard-cell area, fixed after global placement by flow/spares.tcl,
  each with 18 gates, a delay cell, two scan flops, two antenna diodes and seven tie cells (the mix is derived from
  release 1.3's netlist and release 1.1's ECO). Inputs are tied low, outputs open, gates dont_touch, flops free
  and outside the chains. The floorplan check holds their count, mix, tie-offs and reach, and fails on a removed
  island; the clocking check lists the 118 spare flops as unclocked; the hand-off has a spare cell list that
  `make check_views` reads back. The specification gives the metal-only ECO procedure; its script comes with the
  first such ECO.
- Flow. Rebuffer chains are removed and the ECO stage mends mode hold slack under 50 ps in both configurations.

Verdicts of the release 1.5 run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` of ee8ab86 in a clean clone with
an empty build folder: sign-off ended `SIGNOFF OPEN glacier_demod (not signed off): 29 passed; open: mutants` (the
frozen table, crossings, equivalence, rtl, DRC, LVS, gatesim with 24 of 24 runs and the goals, die area among them,
passed), every project check passed with its failing input (`make signoff_release: every check passed`), and
`make equiv_release` found the netlists identical text and proved all 62,613 equivalence cells (`NETLIST
EQUIVALENCE PASS`, 884 s), after which `make signoff` ended `make signoff: every check passed`. Release 1.5 is therefore not signed off: the mutant check catches 25 of 30
against 26, the same survivors as release 1.3. `signoff run --release -j 8` on the same build, started once sign-off's own part had ended and run beside the project
checks and the equivalence proof, ended `SIGNOFF FAIL glacier_demod (not signed off): 30 passed; failed: mutants`:
it takes no pending row, its record check found all 18 figures equal to the recorded ones, and its gatesim passed
24 of 24 in 3,545 s.

| Figure | Release 1.5 (ee8ab86) |
|---|---|
| Setup, slow corner: func and capture; shift | +0.158 ns; +1.868 ns |
| Setup, typical and fast corners, func | +1.644 ns; +2.383 ns |
| Hold, every mode: slow, typical, fast corner | +0.197 ns, +0.102 ns, +0.053 ns |
| clk_core insertion and skew, slow corner (fast), func and capture | 2.424 ns, 0.329 ns (0.977 ns, 0.137 ns) |
| clk_core in shift, slow corner (fast) | 2.261 ns, 0.329 ns (0.914 ns, 0.137 ns) |
| clk_smp insertion and skew, slow corner (fast), func and capture | 1.929 ns, 0.308 ns (0.745 ns, 0.117 ns) |
| clk_smp in shift, slow corner (fast) | 1.760 ns, 0.308 ns (0.681 ns, 0.117 ns) |
| Power; clock network | 45.12 mW; 17.69 mW |
| Spares: islands, gates and flops, diodes, tie cells; largest distance | 59, 1,239 (118 flops), 118, 413; 133.0 um |
| Worst 20 func setup endpoints after global route; after the ECO stage | register data 20; register data 11, gate copy enable 8, SRAM output 1 |

The worst setup endpoints after the ECO stage are the scheduler's register paths and the copies of four of its
clock gates, whose enable logic sits 400 to 570 um from the copies; routed before the ECO they read -0.153 ns, and
the ECO's repair brought them to +0.159 ns. That cause is not fixed in this release (runs/2026-12-24-release-1-5.rst).

The derivative was not run again. Its synthesized netlist and its floorplan, power grid, scan, global placement and
placement databases at ee8ab86 are byte-equal to release 1.4's at THREADS=8 (`make place_5ch` in a clean clone).

### Release procedure

A release run has the machine to itself. The release 1.4 run's four-channel gatesim timed out with two of its
gate-level runs (half_bin and workload on the final netlist) because it ran under `nice` beside the derivative's
run, at a load of about 30 on 15 cores. Sign-off runs up to 15 simulations at once, whatever THREADS is. A
gatesim run gets 20 minutes for each unit of patience, and half_bin took 1,265 s of CPU alone at four channels and
1,500 s at five, so patience is now 3 (signoff/glacier_demod.block.toml). Patience cannot cover a niced run beside
another release, so the procedure is one release run at a time, never under `nice`, with THREADS and sign-off's
`-j` together no more than the cores. The release 1.5 run's gatesim passed inside the run, 24 of 24 in 2,218 s.
Release 1.6 broke the first rule to fit both configurations into one session: its two runs went side by side,
neither under `nice`, at 8 and 6 threads, and their sign-offs overlapped at loads of up to about 30. Gatesim passed
in both (3,135 s and 3,060 s), inside patience 3, but the margin is smaller than alone. Release 1.7's first
four-channel run (798b197) went beside the derivative's runs in the same way, and its gatesim passed in 2,495 s. It
was started without `SIGNOFF_FLAGS=--record`, so its sign-off failed the record item on the one figure that moved; a
release run after a change of the RTL takes `SIGNOFF_FLAGS=--record`. Release 1.7's runs at 191ca61 went side by
side with each other, at 8 and 6 threads, at loads of up to about 24 while both signed off; gatesim passed in both (3,729 s
and 4,036 s). Release 1.8's four-channel run at 2dbeb23 went beside the derivative's runs, which stopped in their
ECO stage, and beside model measurements on two processes; its gatesim passed in 2,679 s. Release 1.11's two runs
went side by side at 8 and 6 threads, beside model sweeps on up to four processes and, for 31 minutes, a CI run under
`nice`, at loads of up to about 33; gatesim passed in both (5,286 s and 5,943 s).

## Release 1.3

Up to release 1.2 the search found a burst's start only to the nearest sample and its offset only to half a bin,
and the tracker followed frequency but not timing. In the model's sweep of 1,440 bursts at random timing and
offset fractions, release 1.2 decodes every data symbol of only 977 (75% at SF 7, 66% at SF 8, 62% at SF 9), and
of the bursts that start 0.25 to 0.75 of a sample off the grid it decodes 47.5%. Signal strength is not the cause.
Release 1.3 makes these changes.

- Refinement at burst open. Each opened burst gets two refinement jobs, one on its last up-chirp and one on its
  first down-chirp, with the band edges masked. The larger neighbour of each peak gives the fine offset through a
  table, step 1 folds the frequency into the oscillator and step 2 the remaining frequency and a start fraction in
  eighths of a sample, which the replay interpolates (specification, Burst tracker, Refinement at burst open). The
  sweep decodes all 1,440 bursts, loses none that release 1.2 decodes, and leaves at most 0.093 sample of timing
  and 0.059 bin of frequency. Record format, registers and read responses stay as release 1.1 has them.
- Clock power. The peak detector's stream pipeline (578 flops) now loads under its tags and gets clock gates, which
  pays for the new logic's clock power. `make equiv_stream` proves the FFT engine and peak detector equal to release
  1.2's (with the squarer replaced by a stand-in on both sides), and fails on a copy without the drain.
- Timing margin. Release 1.2 held setup by 11 ps on `cfg_data[29]` to `channel_sf[0]`, through a 0.63 ns hold cell
  and a 1.17 ns edge. Every mode's constraints now set a 0.6 ns transition limit, hold repair at the ports uses
  the smallest delay cell that a miss needs, and `make signoff` holds setup to +0.10 ns in func and capture
  (`make check_setup_margin`, specification, ECO stage).
- Two paths that the first clock tree trial missed by 1.37 and 0.62 ns were fixed at their cause: the scheduler
  forms a new row's window from a local copy of the search's SF, and the tracker's leading-one search keeps its
  levels (runs/2026-12-23-release-1-3.rst).

Verdicts of the release 1.3 run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` of b0ec83d in a clean clone with
an empty build folder, alone on the machine: sign-off ended `SIGNOFF OPEN glacier_demod (not signed off): 29 passed;
open: mutants` (the frozen table, crossings, equivalence, DRC, LVS and the goals among the passed), every project
check passed with its failing input, and `make signoff` ended `make signoff: every check passed` after 112
minutes. Release 1.3 is therefore not signed off: the mutant check catches 25 of 30 against 26 (Closed and open).
Power is 45.32 mW and the clock network 17.70 mW (48.96 and 17.90 mW in release 1.2), setup +0.172 ns at the
slow corner (+0.011 ns), hold +0.033 ns, clk_core's insertion 2.531 ns with a skew of 0.389 ns and clk_smp's
1.787 ns with 0.246 ns. `signoff run --release` was started on the same build; it cannot pass while an item is
open.

How to build each release:

| Release | Commit | Command |
|---|---|---|---|
| 1.0 | 289876d | `make signoff THREADS=8` there builds release 1.0, then its ECO |
| 1.1 | 289876d | the same run; release 1.1 is build/eco_half_bin_rounding/ |
| 1.2 | 7d1ab54 | `make signoff THREADS=8` |
| 1.3 | b0ec83d | `make signoff THREADS=8` |
| 1.4 | 049b350 | `make signoff_5ch THREADS=8` (five-channel derivative) |
| 1.5 | ee8ab86 | `make signoff THREADS=8` |
| 1.6 | fc6dd37 | `make signoff THREADS=8`; `make signoff_5ch THREADS=6` (five-channel derivative) |
| 1.7 | 191ca61 | `make signoff THREADS=8`; `make signoff_5ch THREADS=6` (five-channel derivative) |
| 1.8 | 2dbeb23 | `make signoff THREADS=8` (four channels; the derivative's release 1.8 layout is open, so it stays 1.7's) |
| 1.9 | 7dcfef9 | `make signoff THREADS=8`; `make signoff_5ch THREADS=6` (five-channel derivative); b89d6bc has the same logic (below) |
| 1.10 | f9d6f4b | `make signoff THREADS=8` (four channels; the derivative stays release 1.9's) |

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

## Release 1.4: five-channel derivative

`glacier_demod_5ch` is the same RTL at CHANNELS = 5, for a beam with five uplink channels: five rings, five
channels of front end, ring writer, search and configuration state, and 20 tracked rows in the burst-state memory,
with eight SRAMs. Its ports are the four-channel block's, `smp_chan` 0 to 4 is valid, and address 0x00 returns
0x474435 (doc/interface.rst). The design file `design_5ch.json` sets the define that names the top and its channel
count, and the same bench, flow scripts and checks build it with `make NAME_5ch` in build/glacier_demod_5ch
(`make signoff_5ch` for the whole run). The specification's section "Five-channel derivative" gives the sizes,
floorplan and budgets, doc/design_review.rst the independent review of that section with the test or run that
covers each finding, and doc/integration.rst both configurations side by side.

Release 1.4 is the derivative built from 049b350. Its RTL is the freeze of f364fbf with one change, c18a38c,
which the rtl check's failure in the first full pass called for: at five channels the scheduler's open logic read
past its five-entry channel arrays and its 20 rows for channel numbers 5 to 7, which no search reports but which
the RTL left undefined, and synthesis filled them in otherwise than sign-off's reading of the RTL. The change is
taken with the derivative's define only (runs/2026-12-23-five-channel-rtl-index.rst). Two flow changes, for the
derivative only, go with it: the front end's drop counter is fenced at the front end, because at the east end it
had put a remote tap on clk_smp and 0.828 ns of skew (runs/2026-12-23-clk-smp-drop-counter.rst), and the ECO stage
mends sign-off's mode hold slack under 50 ps.

The four-channel block stays as release 1.3 built it. Its synthesized netlist at 049b350 is byte-identical to
release 1.3's, and `make signoff` at 049b350 reproduced release 1.3's stages and figures to the last digit (setup
+0.172 ns, hold +0.033 ns, power 45.32 mW, 86,658 placed cells); it now ends with `make equiv_release`, which
proved all 62,613 equivalence cells of the two netlists equal (`NETLIST EQUIVALENCE PASS`, 1,799 s under load).
That run's sign-off ended SIGNOFF FAIL on gatesim alone: two of its 24 runs gave no verdict within sign-off's 20
minutes while it ran under `nice -n 10` beside the derivative's run at a load of about 30, runs that passed on the
same netlist in release 1.3's run. Run again alone on the same build after the derivative's runs (`signoff run
--only gatesim` of 049b350), gatesim passed all 24 runs in 1,635 s.

The release 1.4 run ended SIGNOFF OPEN glacier_demod_5ch, 28 checks passed with the mutant check open on its row,
and every project check passed (`make signoff: every check passed`). The derivative's outline is its RTL freeze's,
3,931.20 x 982.80 um (3,863,583 um2 against the locked goal of 3,865,000 um2) at 52.91% utilization, with ring 4 in
column D's south row under the burst-state memory and the streams' pins east of it. After the ECO stage every mode
keeps at least +0.060 ns of hold at the fast corner (+0.197 ns at the slow corner), over the 50 ps of clock
uncertainty that the limits add.

| Figure | Release 1.4 (049b350) | First full pass (9e7c28e) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF OPEN: 28 passed, mutants open | SIGNOFF FAIL: mutants, rtl |
| rtl check | PASS, 7 of 7 items (2 of 37,222 points on random cycles) | FAIL, 1,232 of 11,727 registers |
| Setup, slow corner: func and capture; shift | +0.210 ns; +3.246 ns | +0.149 ns; +2.343 ns |
| Hold, fast corner, every mode | +0.060 ns | +0.042 ns |
| clk_core insertion and skew, slow corner (fast) | 2.588 ns, 0.392 ns (1.071 ns, 0.177 ns) | 2.620 ns, 0.407 ns (1.073 ns, 0.162 ns) |
| clk_smp insertion and skew, slow corner (fast) | 1.788 ns, 0.261 ns (0.704 ns, 0.100 ns) | 2.393 ns, 0.828 ns (0.936 ns, 0.318 ns) |
| Power at the workload; clock network | 48.60 mW; 18.97 mW | 49.10 mW; 19.53 mW |
| Synthesized cells (without ABC buffers); placed cells | 138,893 (66,447); 94,075 | 138,174 (66,077) |
| IR drop; router violations; DRC and LVS | 0.086%; 0; pass | 0.079%; 0; pass |
| Mutants | 25 of 30 (bar 26), 19 of 20 | 25 of 30, 19 of 20 | 25 of 30 (bar 26, listed in signoff/pending) and 18 of 20, the survivors of release 1.3 |

Open for the derivative: the mutant check catches 25 of 30 against 26, with five survivors that are argued against
this configuration's RTL in the specification (The project's checks, Mutant survivors); the row stands in
signoff/pending. `signoff run --release` on the same build, which takes no pending row, ended SIGNOFF FAIL: 29
passed (its record check among them, every figure equal to the recorded one), with mutants failed.

## Closed and open

Figures here are from the release 1.11 runs of 0db212f (four channels) and cd8c9f6 (the derivative) unless another
run is named.

Closed: release 1.11's opening (the chirp of T_d from the finding window's own up match between delta = N/4 and
9N/16, and the first-symbol gains held back from a mid-wrap symbol at a fractional start) in the specification, the
model and the RTL of both configurations, with a bench case for each fault in preamble_phases (both configurations),
each failing on release 1.10's RTL, and a model test for each failing on release 1.10's rules; the model's sweeps with
each start drawn over the whole symbol (`make sweep`, `make sweep_5ch`, `make sweep_busy`, `make sweep_busy_5ch`,
`make sweep_long` in three draws, `make population_long`), every burst within the loop's reach decoded in full, on the
model of cd8c9f6; both configurations laid out again with every sign-off limit and goal passed, the four-channel
clock network's power goal among them (16.34 mW against at most 18 mW), gatesim 24 of 24 inside both runs, and both
runs' figures in runs/signoff.csv, the derivative's among them for the first time since release 1.7; the ECO stage's
retries for RSZ-0074 (with sizing and pin swaps) and GRT-0703 (with sizing alone), the second needed by the release
1.11 four-channel run; release 1.5's outline, pins, power grid and spare islands with their specification and
review (doc/plan.rst, doc/design_review.rst, rows 6.1 to 6.13); release 1.6's sample FIFO write pointer; release
1.3's function (refinement at burst open, fractional replay); the flow from synthesis through the ECO stage to GDS
and hand-off views with its stage checks; and the project's own checks, each with a failing input: controller
simulation, clocking through the controllers (spare flops listed), skew and insertion delay, scan shift through
every chain, four-state reset simulation in Icarus, floorplan and scan targets (spares included), the views read
back (`make check_views`, spare list included), the setup margin (`make check_setup_margin`), the worst setup
endpoints by class (`make setup_classes`), the clock tree stage's mode readings (`make modes_test`) and the ECO
stage's stops (`make eco_test`, outside CI and `make signoff` because each case runs the stage for 20 to 50
minutes). Releases 1.0 to 1.10 stay as built by their commits. No ECO or metal change is needed by the release 1.11
layouts: the release 1.1 patch (eco/half_bin_rounding.patch) and the functional ECO scripts stay in the tree, outside
`make signoff` and CI, and run at 289876d (Release 1.0 and release 1.1).

Open: the mutant check catches 25 of 30 mutants over all modules against a bar of 26 in both configurations (18 of
20 in control logic against 14 at four channels, 19 of 20 at five), so neither configuration is signed off; the
survivors are argued in the specification (The project's checks, Mutant survivors), and three attempts at a test for
them failed. `signoff run --release` can't pass while an item is open. Near delta = N/2 the search's rule leaves two
cases, neither met in the sweeps or cases and neither measured: a window that holds both chirps whose up part misses
the threshold between N/2 and 9N/16 at a weak signal (placed a symbol early), and a window in the down-chirps whose up
job matches the run by chance between N/4 and N/2 (placed a symbol late) (specification, Known limitations, Timing
near half a symbol). The loop's reach is stated, not unbounded: it follows a burst whose rate lies within the
hypotheses' span for RATE_STEP up to 8 at SF 9, 32 at SF 8 and 128 at SF 7; at 1.5 times that the model's limit draw
loses 6 of 18 bursts (2 with release 1.10's first-symbol rule, because a first symbol that waits for one that is not
mid-wrap meets a longer walk) and at twice it all (Known limitations, Long bursts). A burst that only an outer
hypothesis finds while its own rate lies at the other end of the span is not covered. The peak detector grew by about
92,000 um2 of cells in release 1.9, so the four-channel outline is 65.57% full at the floorplan and the floorplan
check's targets are 66% and 56% (the derivative keeps its RTL-freeze outline); these are the specification's derived
figures, and no limit changed. clk_smp has one scan chain of 2,013 flops at four channels, by the chain rule, so a
full load takes 80.52 us. The bench's runs took 63 s and 70 s of CPU in the release 1.11 runs, over the 40 s they aim
for (preamble_phases grew from 0.37 M to 1.41 M clk_core cycles of simulated time); gatesim took 5,286 s and 5,943 s.
The fault test's record in sf9_sweep rests on a near-tie found by a phase search (SF9_LONG_PHASE), which a later
change of eps or the loop will probably lose again. Coverage: 99.13% of lines and 98.74% of branches at four channels,
99.13% and 98.65% at five, by sign-off's figures; 13 points stayed unreached in release 1.9 (the quotient's saturated
clamp, the saturated miss count, three output-FIFO branches, the butterfly's saturation, a search cancel, a scheduler
default and two open paths), and the list was not read again. The worst slow-corner data slews of release 1.8
(0.596 ns) were not read again; sign-off's electrical item passed in both. The crossing mend of release 1.6 is argued,
not simulated, because zero-delay simulation cannot put a reset inside an edge's window, and the claim that clk_core's
registers without a reset are written again before use rests on reading the RTL. The ECO stage mends a slow edge at a
load pin with a buffer at the pin, which cannot shorten a long wire from a port cell that the stage moved to its
port. GRT-0703 in the ECO stage's setup repair is met by a retry without pin swaps; its cause inside the incremental
global route was not traced. The gate copy enables of the scheduler's clock gates were at +0.285 ns at four channels
in release 1.8; their cause, enable logic far from the copies, is found and not fixed (Release 1.5). No metal-only ECO
has been made, so that procedure and review rows 6.6 to 6.10 are untried. The spare mix's ECO figures cover 160 of
the 163 cells that release 1.1's ECO added. The stream proof holds the reset inactive and replaces the squarer. The
refinement's base rule after 1,020 samples is covered by a model test only. The kit's extra DRC rules and density are
not run by sign-off at this size (decks.extra_rules is false), and the SRAMs are black boxes to DRC and LVS. Known
limitations of the design are listed with their causes in the specification ("Known limitations"): the largest left
are symbols under a stronger preamble, refinement steps that fail at the detection limit, and the long bursts' reach
above. The design is 2.6 times the planned cell count (runs/2026-12-20-trial-synthesis.rst).

For the five-channel derivative two points stay open as well: the scheduler's job path still indexes five-entry
arrays with a 3-bit channel number, the pattern that failed the rtl check on the open path (the rtl check passes on
it, and nothing bounds the index). The background bursts of its busy sweep at SF 9 lose refinement step 1 in 1,313
of 7,678 openings when a window that starts after their down-chirps finds them; their decoding was not scored.

## Layout of the repository

| Folder | Contents |
|---|---|---|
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

It runs what CI runs, for the four-channel block and the five-channel derivative at once. For each configuration
sign-off's function checks (`signoff run --only lock,design,bench,coverage,mutants -j 5`) run in the background,
beside the four-state reset simulation and the flow through detailed placement. On the placed database
`signoff run --early` runs beside the flow's stage checks, the floorplan and scan target check and the clocking
check on the synthesized netlist. The reset, stage and floorplan checks also run their failing inputs, and the
clocking check's run with the controller simulation. The model's self-tests, the case check and the controller
simulation read neither top level, so they run once. Each part writes its log
to build/ci/ (the derivative's checks to build/glacier_demod_5ch/ci/), and the run ends with each part's time and
CI PASS or CI FAIL. `make ci_configuration` and `make ci_configuration_5ch` run one configuration alone, and
`make place` and `make place_5ch` build the placed databases.

Both configurations stay in CI and run at the same time. In a clean clone of 9c8418a (release 1.11 with its record)
with an empty HOME and a bare environment, `.ci/run` passed in 14 min 54 s (894 s) alone on the machine: the shared
part in 264 s, the four-channel block in 853 s and the derivative in 894 s, both mutant checks open at 25 of 30 with
release 1.7's survivors. Before it, a clean clone of 68f3894 (release 1.11's RTL, model, cases and tests, before the
ECO stage's retry and the derivative's thread default) passed in 30 min 50 s (1,850 s) under `nice` beside the two
release 1.11 layout runs. In a clean clone of b89d6bc (release 1.9's RTL and flow,
before its documents) with an empty HOME and a bare environment, `.ci/run` passed in 18 min 22 s (1,102 s) beside
the two release 1.9 runs: the shared part in 335 s, the four-channel block in 1,035 s and the derivative in
1,102 s, with the bench's runs at 67 s and 80 s of CPU and both mutant checks open at 25 of 30 with release 1.7's
survivors. A clean clone of 7dcfef9 before it failed in both configurations on the four-state reset simulation,
which Icarus could not elaborate (mended in b89d6bc). In a clean clone of 0e5f9b2 (release 1.8's RTL and flow,
before its documents) with an empty HOME and a bare environment, `.ci/run` passed in 11 min 41 s (701 s), after the
release 1.8 run had ended and beside a scratch ECO run of the derivative: the shared part in 230 s, the
four-channel block in 644 s and the derivative in 701 s, whose function checks read the derivative's release 1.8
RTL with bench 12 of 12 and the mutant check open at 25 of 30 with release 1.7's survivors. In a clean clone of 0a9156a (release 1.7's commit 191ca61
with the records of its runs and the long-burst measurement on top) with an empty HOME and a bare environment,
`.ci/run` passed in 11 min 57 s (717 s), with one Icarus simulation running beside it: the shared part in 225 s, the
four-channel block in 639 s and the derivative in 717 s. In a clean clone of de7fa25 (release 1.7's RTL with the
ECO stage's parasitics step and the mended model test) with an empty HOME and a bare environment, `.ci/run` passed
in 12 min 43 s (763 s) while the derivative's release run held 6 threads in its ECO stage: the shared part in 255 s,
the four-channel block in 708 s and the derivative in 763 s. The clean clone of 9942b6f before it failed on the
model's self-tests (test_sf9_sweep_sees_frequency_error, mended in de7fa25). In a clean clone of 7ba8f9b (release
1.6's RTL and flow with its specification) with an empty HOME and a bare environment, `.ci/run` passed in 11 min
42 s (702 s), just after the release 1.6 runs had ended: the shared part in 270 s, the four-channel block in 649 s and the derivative in
702 s. In a clean clone of 56e57db (release 1.5's commit ee8ab86
with documents on top) with an empty HOME, `.ci/run` passed in 17 min 21 s (1,041 s) while the release 1.5 run routed
beside it: the shared part in 395 s, the four-channel block in 970 s and the derivative in 1,041 s. In a clean clone of 800b046 (the release 1.4 commit
049b350 with documents on top) with an empty HOME, `.ci/run` passed in 13 min 30 s (810 s): the shared part in
346 s, the four-channel block in 737 s and the derivative in 810 s, whose mutant check ended OPEN on its row. For
its first few minutes the machine also ran the end of the derivative's `--release` read, at a load of about 17.
Before that, in a clean clone of daf3481, on the whole machine with nothing else running, it passed in 11 min 8 s
(668 s): the shared part in 245 s, the
four-channel block in 596 s and the derivative in 668 s, whose mutant check ended OPEN on its row in
signoff/pending. The clean clone of b72d6a5 before it failed on the derivative's four-state reset simulation, which
still expected the four-channel identifier. An earlier run of b125bc4, held to 4 cores of a loaded machine, took
34 min 28 s. If CI goes past 20 minutes, the derivative's mutants are the part to move to `make signoff_5ch`,
because the derivative is the same RTL with a fifth channel and the four-channel mutants still run at every
landing. Before the derivative, the four-channel CI alone took 6 min 56 s to 7 min 47 s in clean clones (af1b48e,
6db6bfa and 24d7500).

## Sign-off

    make signoff THREADS=8

It builds the block from a clean checkout to GDS and hand-off views, the ECO stage included (112 minutes on 8 threads in the release 1.3 run of b0ec83d, alone on the machine; 3 hours 21 minutes in the release 1.6 run of fc6dd37, sign-off included, beside the derivative's run; 2 hours 49 minutes in the first release 1.7 run of 798b197, beside the derivative's runs; 3 hours 12 minutes in the
release 1.7 run of 191ca61, beside the derivative's run; 2 hours 49 minutes in the release 1.8 run of 2dbeb23,
beside the derivative's stopped runs; about 3 hours 50 minutes to the sign-off verdict in the release 1.9 run of
7dcfef9, beside the derivative's run, with gatesim at 5,302 s; 4 hours 37 minutes to the sign-off verdict in the
release 1.10 run of f9d6f4b, alone but for a CI run in its first 23 minutes, with an ECO stage of three rounds in
6,109 s and gatesim at 4,871 s; 3 hours 46 minutes to the sign-off verdict in the release 1.11 run, started at
cd8c9f6 and continued at 0db212f after 8 minutes stopped in its ECO stage, beside the derivative's run, with gatesim
at 5,286 s), and
signs it off: `signoff run` in all three modes and then the project's own checks on its database (floorplan and
scan targets, clocking through the controllers, controller simulation, four-state reset simulation, skew and
insertion delay with `make check_clock_tree`, scan shift through every chain with `make scan_shift`, and the views
read back with `make check_views`), each with its failing input. Every check runs, and the target fails if any
failed. After a change that moves the main figures, `SIGNOFF_FLAGS=--record` makes sign-off write them to
runs/signoff.csv instead of comparing them. Results are under build/, the hand-off views in build/views/.

`make signoff_5ch` does the same for the five-channel derivative in build/glacier_demod_5ch/, with
signoff/glacier_demod_5ch.toml and the same project checks (3 hours 24 minutes in the release 1.4 run of 049b350,
beside the four-channel run; 3 hours 29 minutes in the release 1.7 run of 191ca61, beside the four-channel run;
the release 1.8 run of 2dbeb23 stopped in its ECO stage, see Release 1.8; 3 hours 33 minutes to the sign-off verdict
in the release 1.11 run of cd8c9f6, beside the four-channel run, with gatesim at 5,943 s). The derivatives from
release 1.6 on are built with THREADS=6, so that the two runs fit the machine's 15 cores together, and the
derivative's targets take 6 threads unless THREADS is given, so `make signoff_5ch` rebuilds their databases. `make equiv_release`, which
proves the four-channel synthesized netlist equal to release 1.3's, belongs to release 1.5 and runs at ee8ab86.

Every stage keeps a content stamp of its inputs, so a rerun rebuilds only what changed. The stamps include
THREADS, and another thread count gives another placement with figures of its own. The power estimate of a stage
database (tests/power/run.sh, then scripts/power_report.tcl) and the power by tree level from sign-off's table
(scripts/power_levels.py) are run by hand (runs/2026-12-22-power-breakdown-1-1.rst).
