Design review
=============

The specification was reviewed twice before the RTL was written, each time from the requirements and the
specification alone, by working concrete cases through it. Each finding below changed the specification or is
covered by a test or run. The tests named are testbench runs (``+case=...``), the project's scripts and the sign-off
checks. In the release run at 8323ea4 (the release run at c13b64d, carried on from its ECO stage) all testbench
runs named below pass, and so do the controller simulation, the clocking check, the floorplan and scan target check,
the scan shift simulation, the crossings check and setup and hold in all three modes.

Findings 9 and 10 and the skew part of 14 needed the clock tree and a routed database, and the release run at
8323ea4 shows all three. Behind each controller, with the flops of the controllers left out, clk_core arrives from
2.243 to 2.632 ns and clk_smp from 1.451 to 1.796 ns at the slow corner in func and capture, against 2.7 ns, with
skews of 0.389 and 0.345 ns (0.178 and 0.132 ns at the fast corner) against 0.6 ns. The release run at 60c5dcd had
met skew but missed the insertion limit by 21 ps, and the one at 9e23b8e had 0.657 ns of skew on clk_core. The
clock trees of f463c55 put every SRAM clock pin at or after the earliest register of its tap (cts stage, placement
parasitics), so no macro is clocked early; hold is met at both corners in the release run at 8323ea4 (+0.018 ns at
the fast corner).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Sample FIFO after a reset of one domain. A clk_core reset with write pointer 13 and read pointer 12 clears
       only the read pointer, and the read side sees 13 stale entries. A clk_smp reset pops stale entries the other
       way. Either moves each channel's sample count.
     - serious
     - Neither side is cleared by the other's reset. The read side discards the FIFO while clk_smp is down, the
       write side clears its pointer and accepts nothing while clk_core is down or sweeping (specification, Sample
       crossing and resets).
     - Bench runs reset_smp and reset_core (each reset alone, FIFO not empty, then a burst decoded exactly).
   * - 2
     - Output FIFO with one free slot. A read is accepted at t, a record is pushed at t+1, and the response at t+2
       finds the FIFO full. Held backpressure can also starve reads behind records.
     - serious
     - Reads only while occupancy plus outstanding is below 8, symbol records dropped from 7 (interface
       specification, Output stream).
     - Bench run output_full, in which all responses arrive and drops are counted.
   * - 3
     - Shift-mode constraints. scan_en held by case analysis in all modes leaves its fanout to the scan-enable
       pins untimed, and the functional ports had no shift budget.
     - serious
     - In shift, scan_en is free and timed at 20 ns, the select pins are held by case analysis with comments, and
       the functional ports are timed against clk_scan at 20 ns.
     - signoff early run in CI (shift mode), full run at sign-off.
   * - 4
     - A burst closed while its job is in flight. The write-back of the tracker restores the closed row, and a
       symbol record follows the close record.
     - serious
     - A close of a pending row only sets its closing bit. The tracker discards that job's write-back and record.
     - Bench runs reset_smp and sf_change.
   * - 5
     - scan_mode drives the gate enable and mux select directly and can cut a pulse. Leaving test with scan_en
       high moves the select under a running clk_scan.
     - serious
     - scan_mode, scan_en and the trigger are synchronized in the controller. The select changes only while the
       gate is closed (see case 5 of the second review).
     - Controller simulation (tests/controller), scan_mode changed at several phases.
   * - 6
     - Search windows half a symbol apart alternate their peaks between k and k + N/2, so no run forms. At a
       half-bin offset the peak also flips between k and k + 1.
     - serious
     - Runs compare windows of one phase one symbol apart, and bins within one (modulo N) match.
     - Model self-test and bench run preamble_phases (whole- and half-bin offsets, both phases).
   * - 7
     - Tracker update with neighbours read back from the banks, magnitude and a divider takes 13 to 16 cycles
       against 12.
     - serious
     - Neighbours held from the stream of the last stage, reciprocal table and one multiply (specification, Burst
       tracker).
     - Assertion in the tracker (write-back within 12 cycles) and bench run back_to_back.
   * - 8
     - A two-register oscillator cannot make the odd sample. An f recovered from g is wrong by half a cycle for
       half the samples of a full sweep.
     - serious
     - Third accumulator f, odd sample phase + f.
     - Model self-test (recurrence equals closed form over a full SF 9 sweep) and bench run sf9_sweep.
   * - 9
     - A serial clock trunk from the west end puts the east taps 0.9 to 1.2 ns after the west ones.
     - serious
     - Untapped feed to the middle of the strip and a balanced tree to eight taps.
     - Skew and insertion script after the clock tree, both corners, all modes, and signoff clocks. Both pass
       in the release run at 8323ea4 (above).
   * - 10
     - An early SRAM clock takes half of the skew budget and is not needed. DIN hold is 1.06 ns at the slow
       corner.
     - serious
     - No early macro clock. Delay cells budgeted on the write-side pins.
     - signoff slack (hold, slow and fast) after the clock tree. Met with balanced SRAM clocks in the release
       runs at 60c5dcd, f463c55 and 8323ea4.
   * - 11
     - Eight domain-pure chains balanced within 10% overall fit only narrow clk_smp shares.
     - minor
     - Balance within each domain; clk_smp chain count is the nearest whole number to 8 times its share.
     - Floorplan and scan target script in CI, scan shift simulation.
   * - 12
     - SF 7 figures: 616 cycles a transform at D = 12, and SF 7 limits D.
     - minor
     - Figures corrected, D at most 33 (we use at most 16).
     - Bench workload figures.
   * - 13
     - CHANNELS = 5 has no ring for channel 4 and its tracked rows run into the candidates.
     - minor
     - One ring per channel, tracked rows 0 to 4 x CHANNELS - 1, search slots after them.
     - Synthesis at the chosen CHANNELS.
   * - 14
     - The flops of the controllers run on the ungated clock and would spoil a skew set of all registers.
     - minor
     - Skew and insertion are measured behind each controller, with the flops of the controller left out.
     - Skew and insertion script and clocking check. Both measure behind the controllers in the release run at
       8323ea4, where both pass.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A clk_smp reset brought into clk_core through a reset synchronizer clears the FIFO read side
       asynchronously inside the setup window of the running ring writer, and the gap and the burst closes start
       from an unsynchronized edge. A clk_core reset does the same to the running front end.
     - serious
     - No flop is reset by the other domain's reset. Each side sees the other's state through a two-flop
       synchronizer and acts on both edges synchronously. Both levels stay low for many receiving-clock cycles, so
       a short reset is not missed (specification, Sample crossing and resets).
     - Bench runs reset_smp and reset_core, and signoff crossings.
   * - 2
     - A tracked job dropped for ring overrun leaves its pending bit set for good, so the burst gets no further
       job and four such drops end tracking on the channel.
     - serious
     - A dropped tracked window goes to the tracker as a missed symbol, which writes back and clears pending.
     - Bench run overrun.
   * - 3
     - Close records can be dropped when the output FIFO is full, so the packet processor can merge two bursts
       that use one row.
     - serious
     - Close records are never dropped. A row stays close-pending, and unavailable, until its close record is in
       the FIFO.
     - Bench run output_full.
   * - 4
     - One preamble opens two or more bursts, because both window phases and several rate hypotheses form
       candidates for the same transmission.
     - serious
     - An open request that matches a valid row of the channel in start (within 2 samples modulo N) and frequency
       (within 2 bins) is discarded and counted in MERGED.
     - Bench run preamble_phases.
   * - 5
     - The scan protocol lets the mux select change while functional pulses still pass, cutting a pulse to a
       fraction of a period, and scan_en may rise during the two capture pulses.
     - serious
     - The select changes only while the gate is closed and no capture is in progress. The controller description
       gives the minimum waits.
     - Controller simulation, including both timelines of the case.

Release 1.1 review
------------------

The half-bin rounding change of release 1.1 and its ECO plan were reviewed from the requirements, the
specification and the RTL change alone, before the change was built into the routed database. The first review
read a variant that kept the up peak's rounding side in each search slot. Its findings 1, 3, 4, 5 and 7 carried
over to the revised change, finding 2 applies to the down peak's neighbours in the same way, and finding 6 no
longer applies: the revised change adds one register, and the ECO script puts an added register on a leaf clock
net of fewer than eight registers (row 1.6). The model then rejected that variant: it placed two
bench bursts (``preamble_phases`` and ``sf9_sweep``) one sample late that release 1.0 placed right, so the pairing
now takes the down window's own neighbours. The second review read the revised change. Severity here follows the
reviews' scale, in which high means a wrong function or a sign-off miss.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1.1
     - The example of the specification (N = 128, delta = 20, offset 3.5 bins), rows 23/111 and 24/112: t is even
       and the first data symbol lies half a bin from its value in both releases. The limitation named only the
       odd case.
     - medium
     - The example table gives r for each row, and "Half-bin offsets" states both marginal sets.
     - Model tests test_half_bin_residual and test_pairing_half_bin_example.
   * - 1.2
     - At the SNR of 90% detection, noise decides the neighbour comparison for a peak near the middle of its bin
       (39% wrong at 0.2 bin from the half bin for an ideal peak), and a wrong comparison with odd t decodes the
       burst one bin off.
     - medium
     - Documented with the reviewer's ideal-spectrum rates (Preamble search, Rounding of delta). Averaging the
       comparison over several windows is left out of release 1.1.
     - Model test test_half_bin_sweep measures the noisy and noise-free bursts together. No test measures the rate
       of wrong comparisons alone.
   * - 1.3
     - N = 128, true delta 63, offset 3.5, pair 67/68, the window that holds both chirps finds the preamble:
       release 1.0 placed the burst one sample early, release 1.1 places it a whole symbol early.
     - medium
     - From release 1.11 the chirp of T_d comes from the window's own up match between N/4 and 9N/16, so the
       rounding moves the start by a sample at most (Preamble search, Rounding of delta).
     - Model tests test_pairing_delta_near_half_symbol and test_opening_near_half_symbol, and the second part of
       the bench's preamble_phases case.
   * - 1.4
     - "Rounded apart" is not the condition: offset 3.3 with a timing fraction of 0.4 rounds both peaks up and
       gives odd t.
     - low
     - The specification states the condition as t odd with the up peak rounded up.
     - Model test test_half_bin_sweep (five bursts with odd t and both peaks rounded down).
   * - 1.5
     - The delta formula shifts a value that can be negative and odd: k_u = 0 and k_d = 2 give -1, which a floor
       shift takes to N - 1 and a truncating one to 0.
     - low
     - The formula writes the floor shift, as the RTL has it.
     - Model test test_pairing_bin_wraps.
   * - 1.6
     - An added register on a leaf clock net that already drives eight registers breaks the kit's fanout limit of
       8, and placed at the mean of its pins it can lie far from the leaf buffer while clk_core insertion held by
       68 ps in release 1.0.
     - low
     - flow/functional_eco.tcl puts an added register on the leaf net with the fewest registers among those of its
       clock gate or module, fails if all have eight, and places it at a register of that leaf.
     - ``make check_clock_tree`` and ``make scan_shift`` on the ECO database in ``make signoff``.
   * - 1.7
     - Offsets above N/4 bins alias with a delta N/2 away (N = 128, offset 32.5, delta 20, peaks 52 and 13 give
       nu2 = -63). This predates release 1.1.
     - low
     - New known limitation "Large frequency offsets".
     - None. The channels are specified to keep the carrier within a quarter of the band.
   * - 2.1
     - Bursts timed to a fraction of a sample: t can be odd with both peaks rounded the same way, and the
       reviewer's own emulation lost about 45% of such bursts with either rule.
     - high
     - Measured in the model: release 1.1 decodes 75%, 66% and 62% of the bursts at SF 7, 8 and 9 against 69%,
       65% and 61% for release 1.0, fixes 46 of 1,440 bursts and breaks 5 (odd t, both peaks rounded down). The
       loss is documented as "Timing at a fraction of a sample". A finer estimate of timing and frequency would be
       needed to remove it, and release 1.1 does not have one.
     - Model test test_half_bin_sweep (fixed-seed subset, with the five broken bursts listed), and the full sweep
       of 1,440 bursts behind it.
   * - 2.2
     - The ECO takes a new cone net from a 1.0 gate whose values equal it on the random patterns. A gate computing
       Pp >= Pm matches the new Pp > Pm unless some pattern has equal words, which about 22% of pattern sets lack.
     - medium
     - A quarter of the patterns now draws bit k of every word alike, so that equal words occur, and constant
       nets are never taken. Sign-off's equivalence check proves the result, and flow/eco_cones.py --copy-all
       copies whole cones if it fails.
     - Sign-off equiv on the ECO database.
   * - 2.3
     - Near N/2 the text missed two cases: a true delta of N/2 with a comparison that noise reverses (a symbol
       early where release 1.0 was right), and the window wholly in the down-chirps at a true delta of N/2 - 1
       (placed right where release 1.0 placed it a symbol late).
     - low
     - Both are now in Preamble search, Rounding of delta.
     - Model test test_pairing_delta_near_half_symbol.
   * - 2.4
     - The example of "Large frequency offsets" assumed peaks that move linearly with a timing fraction.
     - low
     - The example uses whole-sample timing.
     - None.
   * - 2.5
     - "e_d = -e_u" holds only exactly at half a bin. Rounding apart means e_u - e_d = +1 or -1.
     - low
     - Corrected.
     - None.
   * - E.1
     - Found by the ECO's first routing, not by a review. Unregistered, the neighbour comparison fed the delta adder
       in PAIR_DELTA directly, and from the detector's result registers, up to 700 um away, through the tracker's
       comparison gates that the ECO reuses and the adder, the path took 7.6 ns against 6.39 ns at the slow corner
       (-1.21 ns after routing, +0.61 ns in the placement estimate).
     - high
     - The comparison is registered in the MATCH step of the down job, two steps before PAIR_DELTA. The bundle
       holds until the next result, so the value is the same.
     - ECO run runs/2026-12-22-eco-half-bin.rst; bench and sign-off bench and equiv on the ECO database.

Release 1.2 review
------------------

The clocking and power change of release 1.2 (the register enables, the new leaves and the held interface) was
reviewed from the requirements, the specification and the change against release 1.1 alone, before the first full
run. The review read the change with the first round of enables and the leaves with buf_8 behind each gate copy
and on each SRAM clock pin. It found the enables' arguments sound, the cluster split within the fanout limit,
and the scan, controller and reset logic untouched.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 3.1
     - The floorplan put the 121 signal pins back from the release 1.1 interface as PLACED, and the scan stage's
       rough placement then ran the pin placer again, which would have moved them all from the new netlist's
       placement. A frozen check at the floorplan alone could not see it.
     - high
     - The scan stage places no pins when the floorplan took them from the interface file, and the floorplan
       marks them FIRM.
     - Sign-off's frozen table on the clock tree database of the release 1.2 RTL: 0 pin and 0 order changes; on
       the release 1.1 function with the pin placer, 121 and 110. The release 1.2 run's frozen check: 4 of 4.
   * - 3.2
     - The 18 mW clock target does not follow from the breakdown as written. A buf_4 has about half a buf_8's
       internal energy, not a third, the leaf nets' own switching does not change with the driver, and the
       derivation leaves out what the new gating takes off the tree. The review's own estimate came to 18 to
       19 mW.
     - medium
     - Measured, not derived again: the release run's power check gives the clock network's figure against the
       goal.
     - The release 1.2 run's power and goals checks: 17.90 mW against 18 mW, 96 uW of margin (run of 7d1ab54;
       17.93 mW in the run of fc2a8fe; specification, Power).
   * - 3.3
     - On a driver of its own each SRAM clock pin arrives 50 to 95 ps ahead of its tap's registers, and the
       balance rule adds a buffer only for a whole 0.12 ns step, so no macro got one.
     - low
     - An SRAM pin more than 20 ps early gets a balance buffer for each step or part of one.
     - Clock tree stage of the release 1.2 runs at fc2a8fe and 7d1ab54 (reports/balance.rpt, the same SRAM
       lines in both): all nine SRAM pins 24 to 70 ps early, one buffer each; hold met in sign-off (+0.061 ns and
       +0.053 ns).
   * - 3.4
     - The gating table listed the decimator's folded sums under the delay lines' enable; they loaded every cycle.
     - low
     - They are now gated under their own enable, and the table lists them apart.
     - Bench and coverage.
   * - 3.5
     - A settings comment gave a leaf's load as 25 fF; pins and wire of a median cluster give about 37 fF.
     - low
     - Corrected.
     - None.
   * - 3.6
     - The second round of enables (scheduler, ring writer, output push stages, replay, dechirp and oscillator
       pipeline, decimator pre-add and multiply) was reviewed the same way, from the requirements, the
       specification's Register clock gating and the RTL change alone. The review found no fault; it also ran
       each changed unit's old and new RTL side by side in Verilator on the same random stimulus (2 to 4 million
       cycles each) and found no difference at the ports, the replay's fill words apart outside ``fill_valid``.
       Those harnesses are not in the repository.
     - none
     - None needed.
     - Bench, coverage and mutants in the release 1.2 run; sign-off's equivalence check.

Release 1.3 review
------------------

The function change of release 1.3, the refinement at burst open, was reviewed from the requirements, the
specification and the change to the specification and interface alone (at 48e54ca). The review recomputed the
refinement tables and their end points, the worked example and the margin table, and worked each case below
through the text. It ran while the RTL of the change was being written; every fix below went into the
specification, the model and the RTL before they were merged.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 4.1
     - The base test reads ``w - base`` as a signed 24-bit number. From 2^23 samples (33.6 s) after an enable it
       reads every refinement window as before the base, so no burst is refined for 33.6 s in every 67 s.
     - high
     - The test applies only while the channel is fresh, until the level is 1,020 past the base (256 words in
       the RTL). The same fault was found in the model while the RTL was written and fixed at 5b3758b.
     - Model: test_refine_base_test_ends (fails when the flag never clears). The bench cannot reach 2^23 samples, so the RTL's flag is
       exercised only in its fresh state (sf9_sweep drops its step 1 before the base).
   * - 4.2
     - The margin table left out the interpolator. With the halfband and the linear interpolation, the sweep's
       largest residuals keep a ratio of about 2 to 2.5 in the review's own computation, not the 3 that the text
       set, and the corner of 0.1 sample and 0.2 bin falls to 1.2 to 1.4.
     - medium
     - The table now holds the halfband and the interpolator for fractions 0 to 4, from a committed computation.
       It gives at least 3.2 at the sweep's largest residuals and 1.6 at the corner, and the text says that the
       frequency is the tighter budget. The two computations differ in how the chirp is filtered; the committed
       one is the specification's.
     - ``test_refinement_margin`` (tests/model), which fails at a residual of 0.25 sample.
   * - 4.3
     - No rule clears the start fraction when a row opens, so a reused row whose step 1 fails would read its data
       windows at the previous burst's fraction.
     - medium
     - An open sets the step to 1 and the fraction to 0 (model: the row's reset; RTL: the open's write).
     - The bench runs pass with rows reused; no case has a reused row whose step 1 fails.
   * - 4.4
     - Which unit moves the start, and when, was open. A start or step that lands a cycle after pending clears
       lets the row's next pick reissue step 2 or start the data at the old start.
     - medium
     - The tracker returns the step and t with its write-back, and the scheduler moves the row's window and
       fraction in the cycle in which it clears pending, then waits one cycle before its next pick (Rules
       settled while building the units). An assertion in the scheduler accepts only legal step changes.
     - Bench: every run's bursts refine in both steps and decode; removing the extra pick cycle fails six runs.
   * - 4.5
     - "Records come later by the two refinement transforms" is wrong. The refinement jobs run in the symbols
       before the first data window, while the N + 1 readiness and the start's shift of -2 to +1 samples move
       a burst's records by up to one ring word.
     - medium
     - The change row says so.
     - None needed; the bench compares records in order, not their cycle.
   * - 4.6
     - The interpolator's loss counted amplitude only, and the text said that it filters the noise less.
     - low
     - The coherent loss against a perfect fractional delay, 0.14, 0.45, 0.78 and 0.91 dB at fractions 1 to 4.
     - None (a closed form).
   * - 4.7
     - The masks keep the chirp off the band edges only for small offsets. At N/4 the kept parts reach 5/8 of the
       sample rate, where the halfband passes 0.14.
     - low
     - The claim names the offset, and Known limitations gives the case.
     - None. A probe of 124 noisy bursts with offsets between N/8 and N/4 (not committed) decoded all of them.
   * - 4.8
     - The refinement's range was given as two bins and two samples. Step 1 limits the frequency error less the
       timing error, and step 2 corrects at most 1.875 samples.
     - low
     - Restated.
     - None.
   * - 4.9
     - The engine-load claim holds on average only. A burst found in its down-chirps runs both refinements back
       to back, and 16 openings in one SF 9 symbol would take 79% of it at the budget.
     - low
     - Engine load gives the cost per opening and that peak.
     - The workload run (bench): engine load 57% at SF 9.
   * - 4.10
     - The ratio is not exactly the floor of 256 Ps / P0, because the reciprocal takes P0 to seven bits.
     - low
     - Restated: up to 1.6% high, about 1/64 bin at most.
     - Model unit test of the ratio quotient against the RTL's form; bench.
   * - 4.11
     - The base rule cannot fire at RUN_MIN of 3 or more, and after an enable or an SF change it gives up good
       samples.
     - low
     - Known limitations says both.
     - Bench: sf9_sweep opens with RUN_MIN 1 and drops its step 1 before the base (JOB_DROPS reads 1).
   * - 4.12
     - u named both step 1's estimate and the start fraction, and the change row did not mention JOB_DROPS.
     - low
     - The fraction is f in the replay's text, and the change row names JOB_DROPS.
     - None.
   * - 4.13
     - Found while the cases were written, not by the review: at SF 9 step 1's window lies 1,344 samples before
       the data, so it is intact only while the level is at most 188 samples past the end of the first
       down-chirp. A burst found late, by the window in the down-chirps or under a busy engine, loses its
       refinement and opens as in release 1.2. The workload case lost up to 13 refinements this way under the
       model's slow timing.
     - medium
     - Known limitations gives the case. The workload case paces its input so that every burst is found in time,
       which its description says.
     - The workload run: 0 refinement windows dropped, no optional record.

Five-channel derivative review
------------------------------

The five-channel derivative was reviewed from the requirements, the specification's section Five-channel derivative
with the five-channel forms of the interface specification (at cf0c94f), and the change that configures the
derivative (its design file, sign-off configuration, flow settings, Makefile and top level) alone, before any RTL
change for the derivative was made. The review worked the cases below through the text and recomputed the register
table, the burst-state map, the engine load, the outline and the insertion budget. It found no fault for channel
tags 4 to 7, writes to CHAN 4 and to address 0x0D, the round robin with rows 15, 16 and 19 ready and its wrap, rows
16 to 19 in records and in ROWS, the map of 20 rows and 30 slots, either reset alone with traffic on channel 4, or
INPUT_DROPS at the nominal rate. The figures in 5.8 come from a probe of the pick rules as the specification states
them, which is not committed. The last column gives what has covered each finding since, with the commit or run of
each figure. The derivative's first full pass is ``make signoff_5ch`` at 9e7c28e, which ended in SIGNOFF FAIL
(specification, Five-channel derivative, Open points).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 5.1
     - The derivative's design file runs the four-channel bench cases with their arguments, and the workload run
       keeps a spacing of 32 clk_smp cycles, the four-channel nominal rate, where the derivative's is 25.6. Read as
       the spacing between samples of all channels, five channels then get 400 ksample/s each, an SF 9 symbol
       lasts 368,640 clk_core cycles, and the run would measure 80 x 2,647 / 368,640 = 57% against the derived
       72%. Sign-off's power figure comes from the same run and would see four fifths of the traffic.
     - serious
     - The derivative's workload case drives all five channels at the nominal rate (spacings of 26 and 25 in the
       ratio 3 to 2) with SF 9 bursts on every channel, and the section says so. The model states the load for
       that case, and the bench's load and sign-off's power are read from it.
     - The derivative's bench runs its own cases (``NAME_5ch``). ``workload_5ch`` runs at ``+spacing=25`` with 20
       rows (26, 25, 26, 25 and 26 cycles a round) and measured engine_load_pct 72 and fft512_cycles 2644 in
       sign-off's bench check on the derivative from 417f1e2 on, again in the first full pass (``make
       signoff_5ch`` at 9e7c28e). Sign-off's power on that run: 49.10 mW (same pass), and 48.60 mW in the release
       1.4 run (049b350), with the same 72% and 2,644 cycles.
   * - 5.2
     - The four-channel block must stay as released, and nothing shows that it does. Any later change for the
       derivative in the common RTL (a register on ring 4's paths, an identifier, a cut for size) can move the
       four-channel netlist, and a passing four-channel bench would not show it.
     - serious
     - Every change for the derivative is either selected by CHANNELS = 5 or proven equal at CHANNELS = 4 by
       Yosys's equivalence checker against release 1.3 (b0ec83d), as ``make equiv_stream`` proves the stream
       pipeline, with a failing copy. The project's checks lists it.
     - ``make equiv_release`` (5ea29f4): at 6d6c5c9 the two netlists were identical text and 62,424 equivalence
       cells were proven in 701 s. ``make equiv_release_test`` fails on a NAND2 turned into a NOR2 (one unproven
       cell, at cad009c). After the identifier change the netlist is again identical text, and all 62,613 cells
       are proven (b72d6a5, 784 s). The scheduler's change for the derivative (c18a38c) is taken with the
       derivative's define only, because a change written with a parameter test gave the four-channel netlist
       129,158 cells against release 1.3's 129,598. At the release commit 049b350 the four-channel netlist is
       identical text to release 1.3's, ``make signoff`` reproduces release 1.3's figures to the last digit and
       ends with ``make equiv_release``: "NETLIST EQUIVALENCE PASS", all 62,613
       cells proven (1,799 s under load).
   * - 5.3
     - The open points call the first synthesis 79 cells over the derivative's limit of 66,000. Sign-off reads that
       setting as the planned count and bars 1.5 times it, and the release 1.3 run reads "62181 cells (at most
       96000), buffers and ties aside; 64000 planned". The derivative's bar is 99,000, which its 66,079 cells meet
       by a third. A cut to 66,000 is not needed for sign-off, and in the common RTL it would risk 5.2.
     - minor
     - The section states the size bar as sign-off applies it and drops the open point. The RTL is not cut for
       size. A project goal of 66,000 would need a reason of its own.
     - Sign-off's size check in the first full pass: "66077 cells (at most 99000), buffers and ties aside;
       66000 planned". The open point is dropped. Release 1.4 run (049b350): "66447 cells (at most 99000)".
   * - 5.4
     - Both configurations return ID 0x474430, and the interface specification tells them apart by 0x0C, which
       reads 0x000004 after reset only in the derivative. After a write of 0 to CHAN 4 (channel 4 off at SF 7) the
       derivative reads 0 there, as the four-channel block does from an unused address, and a test write would
       change channel 4's enable or SF and close its bursts.
     - minor
     - The derivative returns an identifier of its own, 0x474435, selected by CHANNELS = 5 so that the
       four-channel value stays, and the interface specification gives both.
     - The derivative returns 0x474435 (f364fbf), and ``sf7_basic_5ch`` and ``output_full_5ch`` expect it while
       ``sf7_basic`` expects 0x474430. Both benches pass 12 of 12 on f364fbf's RTL (83f2c7d), and so does the
       four-state reset simulation, which reads 0x00 (daf3481). ``sf7_basic_5ch`` now writes 0 to CHAN 4, reads
       0 back and then reads 0x474435 from 0x00, each against the model's response. Sign-off's bench check on
       5652ce5 with that case passes all 12 runs (``signoff run signoff/glacier_demod_5ch.toml --only bench``):
       "PASS  bench  17 of 17 items passed, 46 s". The first full pass predates f364fbf. The release 1.4 run
       (049b350) passes the bench and gatesim with that case on the final netlist.
   * - 5.5
     - The scan shift simulation shifts for 1,500 clk_scan cycles (The project's checks). The derivative's clk_core
       chains hold 1,514 and 1,515 flops in its first scan stage (6d6c5c9), against 1,424 at four channels, so a
       pattern shifted for 1,500 cycles does not reach scan_out.
     - minor
     - The simulation shifts for the longest listed chain plus the pattern's length, and the specification states
       that rule.
     - The shift is sized from the chain listing (longest chain plus 128). On a netlist written from the
       derivative's placed database it passes on all eight chains (six of 1,514 and 1,515 clk_core flops, 1,196
       and 1,197 clk_smp) and both broken copies fail on their chains (dbcbfc8). On the routed netlist of the
       first full pass ``make scan_shift_5ch`` passes with 1,643 shift cycles, and ``make scan_shift_test_5ch``
       sees both broken copies fail on exactly their chains. The release 1.4 run (049b350) reads the same.
   * - 5.6
     - Only the four-channel block is in continuous integration and in ``make signoff``. CI runs ``make ci``, which
       takes the four-channel configuration, and the four-state reset simulation reads the four-channel design
       file without the define, so it never elaborates ``glacier_demod_5ch``. The project's checks says nothing
       of the derivative.
     - minor
     - ``make ci`` runs both configurations, ``make signoff_5ch`` builds and checks the derivative, and the reset
       simulation reads the design file of its configuration. The project's checks says which check runs for
       which top.
     - ``make ci`` runs both configurations side by side (c1a8f17, 2e6cfa3), the reset simulation reads the
       configuration's design file (4ced083, 21 of 21 reads), and the scan shift (dbcbfc8), floorplan check
       (6291da2), controller simulation and clocking check cover the derivative. In the first full pass the
       floorplan, clocking, controller and reset checks pass. The release 1.4 run (``make signoff_5ch`` at
       049b350) ran every project check on the derivative and all passed, each with its failing input. CI with both
       configurations passed in 810 s in a clean clone of 800b046 with an empty HOME.
   * - 5.7
     - The section says that ring 4's read data leaves the register at the macro pins, and Floorplan and power grid
       says that we set no fences. The flow at 121505c fences ring 4's read register in five rows along its
       macro's pin edge, because the placer, left free, took it to column C about 1,000 um from the macro with
       0.054 ns of setup on the macro's read (+0.665 ns fenced). The specification gives neither the fence nor its
       reason.
     - minor
     - The section describes the fence and its reason, the four-channel sentence says that it holds for four
       channels, and the floorplan check fails when the fence or its registers are missing.
     - Fence at 121505c: the macro's read went from +0.054 to +0.665 ns at placement, and the path on to the
       replay's lane register keeps 2.601 ns. The specification now gives the fence. The floorplan check holds
       it, with the region exclusive, its box on the five rows along the macro's pin edge and all 64 read
       registers in its group and inside the box. On the derivative's placed database built at 5652ce5
       ``make check_floorplan_5ch`` passes with 64 of 64 read registers in the region and none outside its box.
       ``make check_floorplan_test_5ch`` moves one register a row above the box and reports "check_floorplan
       failed on the read register moved out of ring 4's fence, as it must", after CHECK FLOORPLAN FAIL with that
       one miss. The drop counter's fence (beae99f) is held the same way, and ``make check_floorplan_test_5ch``
       also fails on a counter register moved out of it. In the release runs of 049b350 the derivative reads both
       fences with every register inside, and the four-channel check passes with "Ring fences: none set" and "Drop counter fence: none set".
   * - 5.8
     - At SF 9 step 1 of a burst must be picked within 188 + d samples of its finding window becoming ready, for a
       window that starts d samples before the down-chirps (Known limitations). Five channels enabled together
       have their windows ready in one cycle. In the probe the h = +1 down result came up to 190 samples after
       that (147 at four channels) and the h = -1 result up to 180 when a channel runs its six jobs together or
       138 when channels take turns by job (138 and 111). Step 1 follows about one job later. A burst found by
       h = +1 with d under about 6 samples loses its refinement at five channels, where four channels keep about
       37 samples of margin. The specification does not say whether turns pass by job or by window.
     - minor
     - The section states the search order that the RTL has and this reach at five channels, and the model's
       five-channel workload counts the refinement windows dropped. The workload case's pacing (4.13) is checked
       again at five channels.
     - The search order (turns by job) and the reach are stated under Known limitations. The model's busy sweep
       (run record, Refinement step 1's reach at five channels), ``make sweep_busy_5ch`` on the working tree after
       5652ce5, runs the sweep's 1,440 bursts on channel 4 at the nominal rate while channels 0 to 3 track four
       bursts each. All decode in full at SF 7, 8 and 9 with and without noise and no step 1 window is dropped. At
       SF 9 the h = +1 down result came at most 184 samples after its window was ready (144 at four channels) and
       step 1 at most 116. Every burst of the sweep is found by h = -1 with d of 64 or more, so a burst found by
       h = +1 with a small d is not in it, and by the same figures it would lose step 1 for d below about 1
       sample. Not run: no bench case measures the reach at the nominal rate, because ``workload_5ch`` pauses its
       input at each group's opening so that every refinement window is taken.
   * - 5.9
     - The derivative's first placement (121505c) has its worst slack, -0.108 ns, on a reset recovery path at the
       east end. The synchronized clk_core reset now reaches about 3.9 mm from its synchronizer at the west end,
       and the specification plans neither its distribution nor its recovery timing.
     - minor
     - The specification gives the reset's distribution (no trunk of its own, the synchronized reset repaired
       like any net) and states its release as a recovery check timed with setup (Reset distribution).
     - First full pass: setup in func and capture at the slow corner +0.149 ns after routing and the ECO stage
       over every path group, recovery included, and sign-off's recovery slack +1.861 ns (func, slow). The
       -0.108 ns path of the first placement ends at the data pin of ``sample_reset_event`` through 16 rebuffer
       cells, not at a reset pin. Release 1.4 run (049b350): setup +0.210 ns in func and capture after the ECO
       stage, placement at -0.036 ns.
   * - 5.10
     - The integration notes give the four-channel outline, pins and supplies only. The derivative's pins are
       placed by the pin placer in new spans (south x = 3,186.16 to 3,921.12 um, west along a band 53 um higher),
       and the specification's Pins refers to the integration notes for the spans.
     - minor
     - The integration notes give the derivative's outline, pin spans, clock insertion and power beside the
       four-channel figures.
     - Integration notes, Five-channel derivative, from the first full pass (outline, pin spans from its
       floorplan, straps, chains, clock arrivals and power). ``make check_views_5ch`` in that pass: every
       view read back, and every model within 0.020 ns of flat timing. ``make check_views_test_5ch`` fails on every
       bad view. The notes now give release 1.4's figures (release 1.4 run of 049b350).
   * - 5.11
     - Power at five channels gives no estimate against 60 mW. Release 1.3's 45.32 mW scaled by about 5% for the
       clock network, about 15% for the registers and 72/57 for the SRAMs and logic gives about 50 to 53 mW, so no
       failing case is seen, but the margin is not derived.
     - editorial
     - The section derives its estimate, marks it as one and names the run that measures it.
     - Estimate about 52 mW in the specification. Sign-off's power on ``workload_5ch`` in the first full pass:
       49.10 mW, 19.53 mW of it in the clock network. Release 1.4 run (049b350): 48.60 mW, 18.97 mW of it in the
       clock network.
   * - 5.12
     - With the tags in turn, every channel's input count turns even on the same five consecutive inputs, so
       decimator outputs come 25 or 26 clk_smp cycles apart, not the 51 that the section gives (8 still fits).
       The sample crossing's push every 64 clk_core cycles at most becomes one every 57.6, though one pop a cycle
       still keeps the FIFO from filling. The core also grows 52.92 um in height, not only to the east.
     - editorial
     - The bound is given as one input's spacing, the push figure is marked as the four-channel one, and the
       outline's growth is stated in both directions.
     - None needed.

Release 1.5 review
------------------

The plan of release 1.5's layout, the specification's section Release 1.5 layout (outline, macros, pins, power
grid, spare cells and metal-only ECOs), was reviewed from that specification and the requirements alone, before
any layout of it was judged. The review recomputed the outline, the utilization, the band heights, the pin shift,
the island mix, the tie count and the spare count, and found them right. It found the lattice's origin unstated
(6.3) and the strap count and the IR scaling wrong (6.12). The last column gives what has covered each finding
since, with the commit or run of each figure. Findings 6.6 to 6.10 concern the metal-only ECO procedure, whose
script comes with the first metal-only ECO, so their tests are open.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 6.1
     - Routability at 63% is claimed and not shown. The row area falls 17% and the band under column C to 569 um,
       and buffers, the tree, hold cells and 59 islands all come after the 63% figure. Zero overflow and no router
       violation are limits.
     - high
     - Judge the outline at placement and global route with the islands in: overflow by layer, the congestion map
       and the layout picture, before detailed routing.
     - Trial of ee8ab86's tree to global route (runs/2026-12-24-release-1-5-trial.rst): 0 overflow at the first
       global route, 33.71% usage (29.78% in release 1.3), Metal2 67.09%, no GCell outside the macros at 100%,
       setup +0.140 ns, hold +0.053 ns, with the congestion maps of both releases. Release run at ee8ab86 (runs/2026-12-24-release-1-5.rst): 0 router violations, DRC and LVS pass.
   * - 6.2
     - Nothing estimates the new layout's clock power (release 1.3: 17.70 mW against 18 mW) or setup margin, and the
       four-channel flow still kept rebuffer chains for the sake of release 1.3's layout.
     - high
     - Take the clock tree stage's estimates beside release 1.3's, and remove rebuffer chains in the new layout.
     - Rebuffer chains are removed in both configurations from ee8ab86 on. Clock tree stage of the trial: setup
       -0.043 ns on one path through a 0.7 ns hold cell (+0.155 ns in release 1.3), recovered at global route
       (+0.140 ns). scripts/power_report.tcl on the trial's clock tree database with the workload of the synthesized
       netlist: 45.25 mW, clock group 17.87 mW (release 1.3's estimate 45.68 and 18.03 mW, sign-off 45.32 and 17.70
       mW). Release run at ee8ab86: 45.12 mW, clock network 17.69 mW, setup +0.158 ns in func and capture, clk_core
       2.424 ns and 0.329 ns of skew.
   * - 6.3
     - The lattice's origin along the strip is not given, and with another origin an island could fall off the
       core or onto a keep-out, with islands added to fill the gap. The south slot island of column D lies about
       47 um above the stream pins, where the port logic sits.
     - medium
     - The origin is stated (columns centred on the core), and an island that does not fit moves up to 80 um
       along the strip and six rows across. The congestion map is read at the stream pins.
     - The flow places all 59 islands at their lattice points (place stage of the trial and of the release run).
       The trial's congestion map shows no hot spot at the stream pins.
   * - 6.4
     - The islands are not said to be fixed, detailed placement could move them, and the functional ECO's sweep of
       dead logic would remove cells that drive nothing. The island check runs on the placed database only.
     - medium
     - Spares and tie cells are FIRM from the moment they are placed, the ECO sweep leaves every ``spare_`` cell, and
       the hand-off's spare list is read back against the final database.
     - ``make check_views`` reads the spare list back against the final database and holds every island to the
       settings' mix. That mix check failed as it must on a database with one spare removed from island 3 and from
       the list alike (run by hand at ee8ab86, not kept as a case). ``views_spares_moved_cell`` is the kept case.
       Release run at ee8ab86: ``CHECK VIEWS PASS`` with the spares part, and the case failed as it must.
   * - 6.5
     - Spare flops with tied clocks meet the flow's constraint check, the clocking check, sign-off's rtl and
       equivalence checks and the chain checks, and the plan does not say how each treats them.
     - medium
     - The flow's constraint check accepts exactly the spare flops' clock pins as unclocked, by name. The clocking
       check lists them and passes. The specification says how sign-off's checks see a cell that drives nothing.
     - Place stage of the trial: "every register clocked but 118 spare flops". ``make check_floorplan`` on the trial:
       59 islands, none off the mix, 1.79% of the placed logic cells, largest distance 133.0 um. ``make
       check_clocking_test`` fails on a register moved onto a tie net. ``signoff run --early`` on the trial's placed
       database passed (lock, exceptions, constrained, sdc). Release run at ee8ab86: sign-off's structure, equiv, rtl,
       crossings, frozen, clocks and LVS passed with the spares in, and the clocking check listed the 118 spare
       flops and passed.
   * - 6.6
     - The metal-only layer rule may be unusable: a tie net inside an island could be routed on Metal1, and Metal5
       and Via1 to Via4 also carry grid shapes. The procedure is not tried.
     - medium
     - Signal routing is on Metal2 to Metal5, so Metal1 holds only the cells' own pins. The procedure keeps every
       shape of the supply grid on every layer. The script and its trial come with the first metal-only ECO.
     - Open: no metal-only ECO has been run on release 1.5.
   * - 6.7
     - A long patch wire into a spare's gate can break the antenna rule, and the islands hold no diode, which a
       metal-only change cannot add.
     - medium
     - Two antenna diodes in every island, tied low until used, and layer hops otherwise.
     - The mix in the flow settings and the floorplan check's mix (SPARE_CHECKS). Their use is open with the first
       metal-only ECO.
   * - 6.8
     - "Every other net held" conflicts with the clock trunk nets, which the router reads back without their rule
       and routes again.
     - medium
     - The procedure names the trunk nets: either their rule is restored on read-back, or they are routed again on
       purpose and the clock tree check is run again.
     - Open with the first metal-only ECO.
   * - 6.9
     - The patch reach is understated: release 1.1's 13 xor2 cells need 13 islands at one each, the islands used
       lie 400 um apart, spares are single drive and no island holds a delay cell for hold.
     - medium
     - The island gets a buf_4 in place of the buf_1 and a delay cell, the specification states the islands that
       release 1.1's change would use, and a patch larger than that or one that misses timing falls back to a
       base-layer ECO.
     - The mix in the flow settings (SPARE_CHECKS). Open with the first metal-only ECO.
   * - 6.10
     - A spare flop's clock from the nearest leaf adds up to about 22 fF of wire to a leaf driver, which moves
       its slew near the limit.
     - medium
     - The spare flop is clocked from its island's spare buf_4 as a leaf driver of its own, fed from the group
       buffer of its tap, and the clock tree check is run again.
     - Open with the first metal-only ECO.
   * - 6.11
     - The pins come from release 1.1's interface, which the reviewer could not see in the plan, so a clean
       checkout might not build.
     - low
     - The interface is committed beside the sign-off configuration as the frozen table's start, and the
       specification says so.
     - CI from a clean clone of 56e57db with an empty HOME: CI PASS in 1,041 s, beside the release run.
   * - 6.12
     - The plan counted 46 VDD straps where pdngen makes 45, leaving the last 65 um of each VDD rail fed from one
       end, and it scaled the current density by the core area rather than the row area.
     - low
     - Strap counts from pdngen's grid, and the density scaled by the row area (1.208).
     - Power grid stage of the release run: 46 VSS and 45 VDD TopMetal1 straps. Sign-off's IR drop
       0.075% (release run at ee8ab86).
   * - 6.13
     - The checks table still gives 53% at the floorplan, "byte for byte" is claimed of an equivalence proof, and
       nothing shows that the derivative keeps release 1.4's layout.
     - low
     - The floorplan check holds each configuration's figure, ``make equiv_release`` compares the netlists as text
       before proving them, and the derivative's netlist and databases are compared byte for byte with release
       1.4's.
     - ``make equiv_release`` in the release run at ee8ab86: the netlists are identical text and all 62,613 equivalence cells are proven (884 s). The derivative at ee8ab86 (``make place_5ch THREADS=8`` in a clean clone): synthesized netlist
       and floorplan, power grid, scan, global placement and placement databases byte-equal to release 1.4's.
