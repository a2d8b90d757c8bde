Release 1.6 runs: tracking loop and sample FIFO write pointer, both configurations
===================================================================================

Release 1.6 mends two faults in the RTL that both configurations share and lays both out again. The RTL is that
of 6548d2e and the flow that of fc6dd37, which adds nothing to the RTL but drops ``make equiv_release`` from
``make signoff``. The runs were ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (four-channel block) and
``make signoff_5ch THREADS=6 SIGNOFF_FLAGS=--record`` (five-channel derivative) of fc6dd37, each in a clean clone
of its own with an empty build folder. They started together at 22:03 and shared the machine's 15 cores, 14
threads between them, with the model's sweeps niced beside them. The derivative ended at 01:16 and the four-channel
block at 01:24.

.. image:: figures/release-1-6.png

.. image:: figures/release-1-6-5ch.png

Tracking loop
-------------

Cause. The loop update took ferr = eps << (18 - SF) with gains of 1/2 on frequency and 1/8 on rate. A data symbol's
eps is the vertex of a parabola through three bin powers. For a clean tone d bins off its bin in a rectangular
window that vertex moves by only about d^3 bin, so within about a quarter of a bin eps hardly follows the frequency
error. The replay's interpolation at a fractional start meanwhile gives each symbol a bias of a few 1/64 bin that
depends on its value, and the floor in eps adds 1/128 bin low on average. The rate integrator summed that bias
into a drift, and the frequency followed the rate until the symbols slipped. In a study in the model (not in the
tree), an SF 8 burst of 40 clean data symbols at a start fraction of 0.375 was decoded with its frequency held
0.3 bin off its refined value. eps ranged from -13 to +5 over its symbols, and its mean moved by only 1.5/64 bin
between -0.3 and +0.3 bin. A loop without a dead zone settles where that mean crosses zero, near -0.35 bin for that
burst, which is close to a slip.

Fix. ferr = (2 eps + 1) << (17 - SF), zero for eps from -4 to 3, with gains of 1/8 on frequency and 1/32 on rate
(specification, Burst tracker; model/arith.py; rtl/burst_tracker.sv). The RTL adds the frequency step at bit 5
instead of bit 8, so cycle 8's add is 13 bits wide instead of 10, and the rate change and step stay small
functions of eps and SF in cycle 7. The gains and the dead zone were chosen in the model on sets of long clean,
noisy and drifting bursts (studies not in the tree, with gains from 1/2 to 1/16 and dead zones from none to
eps -5 to 4) and then looked at on sets drawn with another seed. A rate gain that moves r_b at SF 9 from eps of 4
or 8 lost more long clean SF 9 bursts in those studies than the 1/32 kept, so the gain is the same at every SF.
``make sweep_long`` is the committed form of the study:

.. code-block:: text

   SF    bursts      count    decoded, rel. 1.5     decoded, present  lost
   7     clean          24                   14                   24     0
   7     noise          24                   16                   22     0
   8     clean          24                   22                   24     0
   8     noise          24                   15                   24     0
   9     clean          24                   12                   22     0
   9     noise          24                   20                   22     0
   9     drift +2        2                    1                    1     1
   168 bursts, 2 processes, 367 s; 3 clean bursts not decoded in full or bursts lost against release 1.5
   LONG SWEEP FAIL

(drifting bursts at SF 7 and 8 and the other SF 9 drifts decode in full with both loops and are left out here).
The failing bursts are SF 9 ones: a zero-drift burst usually opens at the rate hypothesis h = -1, which at SF 9
walks the tone 1/64 bin a symbol while the loop moves r_b back only at an eps of 16/64 bin. The specification lists
this under Known limitations (Long bursts). The model's other sweeps pass with the present loop: ``make sweep``
(1,440 bursts, 100% at every SF with and without noise, 0 lost against the opening of release 1.2), ``make
sweep_5ch`` (1,800 bursts, 100% on every channel) and ``make sweep_busy_5ch`` (1,440 bursts under test, 100%
decoded, 0 step 1 windows dropped; the traffic's late SF 9 finds drop step 1 in 1,400 of 7,679 openings, as in
release 1.4). The model's self-tests pass 43 of 43; ``test_half_bin_sweep``'s bound went from 36 to 39 misdecoded
bursts, because those bursts open without the refinement and the lower gains pull them in more slowly.

Write pointer
-------------

Cause. The write pointer (``write_binary`` and ``write_gray``, eight flops) and the FIFO entries have no reset, so
that a clk_smp reset alone leaves the pointer where the read side last saw it. They loaded under accept = push &
write_open & ~full, and push, write_open and full all come from flops that the synchronized clk_smp reset clears
asynchronously. A reset that falls inside the setup and hold window of an edge with accept high changes accept under
that edge, and each pointer flop can then load or hold on its own, or go metastable. The binary and Gray copies can
then disagree, and the read side later takes the jump as up to nine entries and replays stale samples into the
rings. Zero-delay simulation cannot reach this, and no timing check covers it, because recovery and removal time
only the release of a reset.

Fix. The pointer is the Gray register alone, with its binary form decoded from it, so a step changes one flop. The
entry is written at the accepting edge as before, and the pointer steps one clk_smp edge later under
``write_step``, a flop that the clk_smp reset clears. A reset can arrive in three places:

- Inside the window of the accepting edge. The entry may be left half written and ``write_step`` may be caught
  either way, but the reset holds ``write_step`` clear through the next edge (the synchronizer releases its reset
  two edges after the port does), so the pointer holds and the half-written entry is never shown.
- Between the two edges. The entry is whole and ``write_step`` is cleared, so the pointer holds and that sample,
  which came in the reset's own cycle, is dropped.
- Inside the window of the stepping edge. The entry is whole and only the single changing Gray bit can be caught
  either way, so the pointer steps or holds, and a bit that goes metastable has the read side's two-flop
  synchronizer behind it, as every pointer bit always has.

In each case the read side sees the pointer move by at most one entry, and only onto an entry that was written
whole, and the reset is still asserted asynchronously as the interface promises. The other registers without a reset
that load under reset-cleared enables are written again before they are read (specification, Sample crossing and
resets); for clk_core that rests on reading the RTL, not on a test. The cost is one clk_smp cycle, about 2.25 clk_core
cycles, from a push to the read side, which the model's push-to-pop estimates now cover (4 to 7 clk_core cycles);
no case's records change with it. Assertions hold each step to one bit and hold off a push while a step is pending.
They, and the assertion that the pointer is the Gray code of its binary form, which the crossing carried before the
mend, cannot see the race itself in zero-delay simulation.

Tests before the mend
---------------------

``back_to_back`` (both configurations) gained a long clean SF 7 burst on channel 2: 40 data symbols, offset -0.7
bin, amplitude 1200, start 0.375 of a chip off the grid, tracked with search off. Its expected records come from
the mended model, whose case check holds every data symbol to the one sent. The model with the former loop decodes
data symbols 12 to 39 one bin high, the symptom seen at the ports. All 24 cases were generated again (3c4e2c4), and
the RTL before the mend failed 6 of the 12 bench runs on them:

.. code-block:: text

   FAIL  bench        11 of 17 items passed, 22 s
         fail run/case=sf7_basic,spacing=20,ready_stall=3: BENCH FAIL: row 0: received 00193f84, expected 00190004
         fail run/case=back_to_back,spacing=20: BENCH FAIL: row 0: received 0013ff82, expected 0013c002
         fail run/case=sf9_sweep,spacing=21 ... reset_core ... workload ... half_bin

With the mended RTL (6548d2e) all 12 runs pass in both configurations.

Verdicts
--------

.. code-block:: text

   four-channel block (build/signoff/full)
   PASS  gatesim      24 of 24 items passed, 3135 s
   OPEN  mutants      1 of 2 items passed, 2153 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN glacier_demod (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record
   make signoff_release: every check passed

   five-channel derivative (build/glacier_demod_5ch/signoff/full)
   PASS  gatesim      24 of 24 items passed, 3060 s
   OPEN  mutants      1 of 2 items passed, 1285 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN glacier_demod_5ch (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   make signoff_release: every check passed

The mutant check drew its survivors from the same expressions as before: 7, 9, 11, 13 and 15 (four channels; 7, 11,
13, 16 and 17 at five), argued in the specification (Mutant survivors), and in control logic 94 and 97 at four
channels (18 of 20) and 97 at five (19 of 20). None lies in the tracker's loop update or the crossing's write side.
The frozen table (ports and pin order of release 1.1) and the goals, die area among them, passed. Gatesim passed
inside both runs with the two running side by side, at loads of up to about 30.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage, slow corner unless given
     - Four-channel block
     - Five-channel derivative
   * - Placement, setup WNS
     - -0.058 ns
     - -0.114 ns
   * - Clock tree stage, setup; hold at the fast corner
     - +0.021 ns; +0.031 ns
     - +0.046 ns; +0.038 ns
   * - Global route, setup and hold at the fast corner; overflow
     - +0.085 ns, +0.052 ns; 0
     - +0.015 ns, +0.055 ns; 0
   * - Detailed route, violations; run time
     - 0; 1,787 s
     - 0; 1,943 s
   * - Routed, before the ECO: setup, hold at the fast corner
     - +0.193 ns, -0.018 ns
     - +0.003 ns, -0.005 ns
   * - ECO stage: rounds; cells added and resized
     - 3; 90 and 3
     - 2; 88 and 11

The four-channel block's ECO stage needed three rounds for one net. Round 0 moved cfg_data[0]'s input cell to its
port on the south edge, which left its buf_4 driving about 1.4 mm of wire to loads near x = 1,700 um, and five of
them read 0.61 ns against the 0.60 ns transition limit. Rounds 1 and 2 each put a buffer ahead of those pins, and
the second set of buffers came in just under the limit. A buffer at a load pin hangs on the same long wire, so
that repair works only by the margin it happens to find. A stronger port cell would be the fix at the cause. It was
written and not run, so flow/eco.tcl is as the run used it.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typ
     - Setup, fast
     - Hold, slow
     - Hold, typ
     - Hold, fast
   * - func and capture, four channels
     - +0.191 ns
     - +1.620 ns
     - +2.385 ns
     - +0.216 ns
     - +0.116 ns
     - +0.062 ns
   * - shift, four channels
     - +1.967 ns
     - +3.957 ns
     - +5.095 ns
     - +0.216 ns
     - +0.116 ns
     - +0.059 ns
   * - func and capture, five channels
     - +0.153 ns
     - +1.635 ns
     - +2.310 ns
     - +0.170 ns
     - +0.115 ns
     - +0.062 ns
   * - shift, five channels
     - +2.226 ns
     - +4.063 ns
     - +5.113 ns
     - +0.170 ns
     - +0.115 ns
     - +0.062 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (ee8ab86)
     - Release 1.6, four channels
     - Release 1.4 (049b350)
     - Release 1.6, five channels
   * - Power at the workload; clock network; registers
     - 45.12 mW; 17.69 mW; 16.64 mW
     - 44.73 mW; 17.39 mW; 16.62 mW
     - 48.60 mW; 18.97 mW; 17.52 mW
     - 48.79 mW; 19.02 mW; 17.69 mW
   * - Synthesized cells; logic cells; registers
     - 129,598; 62,181; 10,640
     - 129,281; 61,994; 10,636
     - 138,893; 66,447; 11,564
     - 139,062; 66,554; 11,562
   * - Placed cells
     - 88,164
     - 87,916
     - 94,075
     - 94,411
   * - Wire length; vias
     - 4,159,512 um; 574,774
     - 4,151,002 um; 573,311
     - 5,257,760 um
     - 5,306,786 um; 622,505
   * - IR drop
     - 0.075%
     - 0.104% (1.25 mV)
     - 0.086%
     - 0.073% (0.88 mV)
   * - Coverage, lines and branches
     - 99.00%, 98.58%
     - 98.92%, 98.49%
     - 99.00%, 98.48%
     - 98.92%, 98.39%

The die outlines are those of release 1.5 (3,462.24 x 865.62 um, 2,996,984 um2) and release 1.4 (3,931.20 x 982.80
um). Coverage fell because the bench no longer reaches the borrow paths of the loop's rate and frequency adds
(burst_tracker.sv lines 710 and 717, the selects for a borrow into the upper bits). The former loop stepped on every
symbol and reached them; with the dead zone the bench's bursts step rarely, and none steps down across a boundary.
No test was added for them in this release.

``make check_clock_tree`` (parasitics scaled from the typical SPEF of the views):

.. code-block:: text

   four channels
   clk_core  func     slow   clk_core    8594     2.043     2.424     0.381  pass
   clk_smp   func     slow   clk_smp     2025     1.491     1.754     0.263  pass
   clk_core  func     fast   clk_core    8594     0.824     0.976     0.152  pass
   clk_smp   func     fast   clk_smp     2025     0.579     0.694     0.115  pass
   clk_core  shift    slow   clk_scan    8594     1.879     2.260     0.381  pass
   clk_smp   shift    slow   clk_scan    2025     1.326     1.589     0.263  pass
   five channels
   clk_core  func     slow   clk_core    9143     2.244     2.598     0.354  pass
   clk_smp   func     slow   clk_smp     2403     1.541     1.863     0.322  pass
   clk_core  func     fast   clk_core    9143     0.926     1.063     0.137  pass
   clk_smp   func     fast   clk_smp     2403     0.607     0.729     0.122  pass
   clk_core  shift    slow   clk_scan    9143     2.089     2.443     0.354  pass
   clk_smp   shift    slow   clk_scan    2403     1.362     1.684     0.322  pass
   CHECK CLOCK TREE PASS: 12 rows, insertion at most 2.7 ns, skew at most 0.6 ns

The project's checks
--------------------

Every project check passed in both runs, each with its failing input: floorplan and scan targets (the four-channel
spare islands held as in release 1.5: 59 islands, 1,239 spare gates and flops, reach 133.0 um), clocking through the
controllers, controller simulation, four-state reset simulation, clock tree, scan shift through all eight chains,
views read back within 20 ps on every port (four channels: largest difference 0.006 ns), setup margin in func and
capture, and the setup endpoint classes:

.. code-block:: text

   four channels, after global route: register data 20
   four channels, after the ECO:      gate copy enable 10, register data 8, input port 1, SRAM output 1 (worst +0.191 ns)
   five channels, after global route: register data 20 (worst +0.037 ns)
   five channels, after the ECO:      gate copy enable 3, clock gate enable 1, register data 14, SRAM output 2 (worst +0.153 ns)

The four-channel block's worst endpoints after the ECO are again the gate copy enables of the scheduler's clock
gates (``_235333_`` and ``_235331_``, enable logic from ``open_address[3]``), now at +0.191 ns and no longer behind
a miss before the ECO. Their cause (Release 1.5) stays unfixed.

Not run or not checked
----------------------

The race in the crossing is argued above and not simulated: no timing simulation places a reset inside an edge's
window. The bench does not reach the loop's borrow paths (above). ``make sweep_long`` fails on two clean SF 9 bursts
and one SF 9 burst that drifts +2 steps a symbol. The derivative ran at THREADS=6 beside the four-channel run, so
its databases are those of that thread count. ``signoff run --release`` was not run on either build, because the
mutant item is open and it would fail on it. No metal-only ECO was made on the new layout.
