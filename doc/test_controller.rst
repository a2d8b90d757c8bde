Clock controllers and the test controller protocol
==================================================

Glacier-DEMOD has two fast clock domains, clk_core (6.944 ns) and clk_smp (15.625 ns), and each has a clock
controller at the root of its tree. In functional mode the controller passes its functional clock, in scan shift it
selects clk_scan, and in capture it passes exactly two functional pulses when the chip's test controller raises
the trigger of that domain. Both controllers rely on the test controller to keep a few waits and rules.

Structure
---------

Each controller is an integrated clock gate (sg13g2_lgcp_1) followed by a 2:1 clock mux (sg13g2_mux2_2). The gate's
enable comes from the register ``enable_q`` and the mux select from ``select_q``. Both registers run on the ungated
functional clock ahead of the gate, together with two-flop synchronizers for scan_mode, scan_en and the trigger, and
a reset synchronizer for the domain's reset port. None of these flops is scanned.

The gate latches ``enable_q`` while the functional clock is low, and a new enable only takes effect from the next
full pulse. The mux moves only while the gated clock is low, and the test controller keeps clk_scan low at those
moments too. The clock at the registers of the domain therefore has no pulse or gap shorter than half a period.

The domain's registers get their reset through a second synchronizer, which is bypassed in scan mode so that the
test controller drives their reset pins directly. The reset synchronizer of the controller itself is not bypassed.

.. list-table:: Controller ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk_func
     - in
     - Functional clock (clk_core or clk_smp)
   * - clk_scan
     - in
     - Shift clock from the test controller, 40 ns
   * - rst_n
     - in
     - The domain's reset port (rst_core_n or rst_smp_n), active low, asserted asynchronously
   * - scan_mode
     - in
     - Test mode, synchronized on clk_func
   * - scan_en
     - in
     - Shift enable, synchronized on clk_func
   * - trigger
     - in
     - Capture trigger (scan_trig_core or scan_trig_smp), synchronized on clk_func
   * - clk_out
     - out
     - Clock of the domain (core_clk or smp_clk)

.. list-table:: Controller registers (all on clk_func)
   :header-rows: 1

   * - Register
     - Reset
     - Next value
   * - enable_q
     - 1 (open)
     - 1 while the synchronized scan_mode is low and select_q is low. In scan mode, 1 for the two cycles that follow
       a capture start, else 0.
   * - select_q
     - 0 (gated clock)
     - The synchronized ``scan_mode & scan_en``, taken only in a cycle in which enable_q is 0 and will stay 0, else
       held. A capture keeps enable_q at 1, so the select waits for it.
   * - armed_q
     - 0
     - Set while select_q is 1, cleared when a capture starts
   * - second_pulse_q
     - 0
     - Holds the gate open for the second capture cycle
   * - trigger_last_q
     - 0
     - Previous synchronized trigger, for the rising-edge detector

A capture starts on a rising edge of the synchronized trigger while the synchronized scan_mode is high, select_q is 0
and the controller is armed. A shift arms the controller and a capture disarms it, so every shift allows one
two-pulse capture and a second trigger without a shift in between is ignored. A trigger whose rising edge is seen
while select_q is still 1 is ignored as well, and it has to fall and rise again. Nothing but a capture or a reset
clears ``armed_q``, and it keeps its value through functional mode.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clock at the domain's registers
   * - func
     - 0
     - 0
     - clk_func through the open gate
   * - shift
     - 1
     - 1
     - clk_scan
   * - capture
     - 1
     - 0
     - two clk_func pulses per trigger, else none

Running a test
--------------

Waits are counted in periods of the slower functional clock, clk_smp (T = 15.625 ns). The clk_core controller reacts
faster, and the same waits serve both domains. A test starts in functional mode with both domain resets released and
runs as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Test controller
     - Before the next step
   * - 1
     - Raise scan_mode, with scan_en and clk_scan low and both resets released for at least 3T
     - 4T
   * - 2
     - Raise scan_en
     - 5T with clk_scan low
   * - 3
     - Shift with clk_scan at 40 ns, ending with clk_scan low
     -
   * - 4
     - Lower scan_en
     - 5T with clk_scan low, and at least 4T before the trigger
   * - 5
     - Raise one domain's trigger for at least 2T
     - 7T from the trigger's rising edge
   * - 6
     - Raise scan_en and continue at step 3, or go to step 7 after the last shift
     -
   * - 7
     - Lower scan_en, wait 5T with clk_scan low, then lower scan_mode
     - The functional clock is back within 5T

A test therefore opens and closes with a shift, and each trigger comes after a shift. On the way out, the
synchronized scan_mode falls, select_q returns to 0 while the gate is still closed, and ``enable_q`` opens the gate
only in a later cycle. The controller handles scan_mode falling during a shift in the same way, as long as clk_scan is
held low from that moment.

Besides the steps, the test controller keeps these rules:

* scan_en changes only while clk_scan is low, and it is low whenever scan_mode changes.
* clk_scan is held low outside shift.
* A trigger is low for at least 2T before it rises again. Only one domain's trigger is raised per capture pattern.
* rst_core_n and rst_smp_n are asserted only while scan_mode is low (see `Reset only in functional mode`_).
* No trigger comes before the first shift of a test (see `No trigger before the first shift`_).

Where the waits come from
-------------------------

The waits follow from the synchronizer latency. An input that changes at an arbitrary time is seen at the
synchronizer output after more than one and at most two periods. If the first stage goes metastable and settles to
the old value, it takes one period more, and we therefore count 3T. A register that reacts to it changes at the next
edge, within 4T. The release of a reset behaves the same way, and the reset of the controller itself is off within 3T
of rst_n rising.

.. list-table::
   :header-rows: 1

   * - Wait
     - Why it is enough
   * - 3T from a reset release to scan_mode rising
     - The controller's reset synchronizer has released by then, so scan_mode meets a running synchronizer and the
       4T that follows holds. See `Reset only in functional mode`_ for what a shorter wait does.
   * - 4T from a scan_mode change to the first scan_en edge
     - On entry the gate has closed within 4T, so the select then waits only for scan_en. On exit the synchronized
       scan_mode has fallen within 3T, before any new scan_en edge can be seen.
   * - 5T from a scan_en edge to the first clk_scan pulse
     - The synchronized scan_en arrives within 3T and select_q changes at the next edge, within 4T. One more period
       covers the register's clock-to-output and the mux delay. At 25 MHz this is two clk_scan periods.
   * - 7T from the trigger rising to scan_en rising
     - The capture starts within 4T and its pulses rise at most 5T and 6T after the trigger. scan_en reaches the scan
       flops directly, so it must stay low through the second capture edge and its hold time.
   * - 4T from scan_en falling to the trigger rising
     - select_q is back at 0 within 4T of scan_en falling. The trigger is seen no earlier than 1T after it rises, so
       3T would do, and we keep one period of margin.
   * - 2T trigger width
     - A pulse of 2T is caught by the synchronizer whatever its phase, even when the first stage goes metastable on
       the rising edge.

Reset only in functional mode
-----------------------------

rst_core_n and rst_smp_n must be asserted only while scan_mode is low, and released at least 3T before scan_mode
rises again.

In scan mode the domain's registers take the reset port straight through their bypassed synchronizer, while the
controller still resets through its own. A reset in the middle of a test therefore reaches the two at different
times, and the controller hands the domain the functional clock in between. The table follows a reset asserted during
a shift, with scan_en high, and counts clk_func edges from the release.

.. list-table::
   :header-rows: 1

   * - When
     - Controller
     - Clock at the domain's registers
   * - rst_n falls
     - The controller's reset is asserted at once. select_q goes to 0, enable_q to 1, and armed_q and the
       synchronizers clear.
     - The mux selects the gated clock, which is low, so a clk_scan pulse that is high at that moment is cut. The
       registers with a reset clear, and the loaded pattern is lost.
   * - rst_n low
     - The gate takes the open enable in the first low phase of clk_func.
     - clk_func, from the next full pulse. Registers without a reset and the memories are clocked, and the clk_scan
       pulses are lost.
   * - rst_n rises
     - Still in reset
     - clk_func. The domain's registers leave reset at once.
   * - Edges 1 and 2
     - The reset synchronizer releases after edge 2.
     - clk_func
   * - Edges 3 and 4
     - The scan_mode and scan_en synchronizers fill.
     - clk_func
   * - Edge 5
     - enable_q falls. The gate took the old enable before this edge, so its pulse still passes.
     - clk_func
   * - Edge 6
     - select_q rises, because scan_en is high.
     - clk_scan again

The domain thus gets five functional pulses after the release, six if the first stage of the reset synchronizer goes
metastable, while it is out of reset and in the middle of a test. With scan_en high they move the chains by five
places at the functional rate, and with scan_en low they act as five captures. Either way the next unload does not
match the pattern. The cut clk_scan pulse lasts only from its rising edge to the reset (2 ns in the testbench
below), and a pulse that short can leave chain flops without a reset metastable. Because armed_q is clear
afterwards, a trigger before the next shift is ignored. A reset asserted in scan mode while clk_scan is low cuts no
pulse, but the domain still runs on clk_func until the gate closes again.

The 3T wait covers the release. The controller's scan_mode synchronizer only starts once its own reset is off, so if
scan_mode rises together with rst_n, the gate closes up to 6T after the release instead of within 4T of scan_mode. For
example, with the clk_smp controller, rst_n released 0.25T after an edge, scan_mode 1 ns later and scan_en 4T after
that, the gate still passes the pulse at the fifth edge, 0.69T (10.7 ns) after scan_en has risen. That pulse shifts
the chains by one place before the first clk_scan pulse. The clk_core controller closes its gate within 6 of its own
periods (41.7 ns), well inside the 4T, so the wait matters only for clk_smp. We ask it of both resets to keep one
rule.

No trigger before the first shift
---------------------------------

After scan_mode rises, the test controller must not raise a trigger until the first shift of the test has ended
(step 4).

The previous test ended with a shift, which armed the controller, and functional mode leaves that arm in place. So a
trigger before the new test's first shift captures. The table counts clk_func edges from the trigger's rising edge,
with no metastability (each stage that goes metastable adds one edge).

.. list-table::
   :header-rows: 1

   * - Edge
     - Controller
     - Clock at the domain's registers
   * - 1 and 2
     - The trigger synchronizer fills.
     - none
   * - 3
     - The capture starts. enable_q rises and armed_q clears.
     - none
   * - 4
     - second_pulse_q keeps enable_q high.
     - first capture pulse
   * - 5
     - enable_q falls.
     - second capture pulse
   * - 6
     -
     - none

The domain's registers take two functional clocks from whatever state functional mode left in them, and the
memories are clocked as well. After a reset the controller is not armed, so the same trigger gives no pulse at all,
and the first unload of the test then depends on what the chip did before the test. If the test controller also
raises scan_en less than 7T after such a trigger, scan_en is high at the scan flops during the two pulses (the select
waits for the capture to end), and the chains move by two places at the functional rate before the first clk_scan
pulse. A second trigger before the shift is ignored, and the first shift arms the controller again as usual.

Example
-------

Take the clk_smp controller with clk_smp rising at 0, 15.625 and 31.25 ns, and say the test controller raises
scan_mode at 1 ns and then scan_en at 21 ns with clk_scan low. That breaks the 4T wait, but no pulse is cut.

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 1
     - scan_mode rises
   * - 21
     - scan_en rises
   * - 31.25
     - Synchronized scan_mode is high
   * - 46.875
     - enable_q falls. The pulse at 46.875 ns still passes in full, because the gate latched the enable before this
       edge.
   * - 62.5
     - Synchronized scan_en has been high since 46.875 ns and the gate has stayed closed for a whole cycle, so
       select_q rises. The gated clock has been low since 54.69 ns.
   * - 99.1
     - First clk_scan pulse allowed (21 ns plus 5T)

In a second case the controller is armed, the trigger rises at 1 ns and scan_en rises at 41 ns. The capture starts
at 46.875 ns and its pulses rise at 62.5 and 78.125 ns. Although the synchronized scan_en is high from 62.5 ns,
select_q waits until the cycle after the second pulse and rises at 93.75 ns. Both capture pulses are whole. Note
that 41 ns is well short of the 7T wait, so the second capture edge would find scan_en already high at the scan
flops. The controller protects the clock in that case, not the pattern.

Verification
------------

The controller testbench (tests/controller/clock_controller_tb.sv) runs in Icarus with the PDK cell models for the
gate, the mux and the synchronizer flops, and judges only the clk_out waveform. tests/controller/run.sh runs it once
with clk_func at 6.944 ns and once at 15.625 ns, with clk_scan at 40 ns. Every high and low phase of clk_out is
measured against half the shorter of the two clock periods, and each capture must give exactly two pulses one
clk_func period apart, each high for half a period.

Apart from the examples and the broken rules below, which break a wait or a rule on purpose, the tests follow the
steps above with the waits as given. The one exception is that scan_mode falls 4T after scan_en plus up to one
clk_func period, a little sooner than step 7 asks. They cover:

* functional operation through a reset, with scan_en and the trigger moving
* scan_mode changed in and out at 16 phases of clk_func, each time with a shift, a capture, a second shift and the
  return to functional mode, and once with a second trigger after the capture that must give nothing
* both examples above, scan_en and the trigger at the same instant, a trigger held high across a shift, and scan_mode
  falling during a shift
* a test with a reset released 3T before scan_mode rises and asserted again 1 ns after scan_mode falls
* a trigger in functional mode, then a test after an armed one that shifts first, with no clk_out pulse in the 7T
  between the end of the 4T wait and the first shift

Both rules are also broken on purpose, and the consequences given above are checked:

* A trigger before the first shift after a reset gives no pulse. A trigger before the first shift of a test that
  follows an armed one gives exactly two pulses, one period apart, and a second trigger then gives none.
* A reset asserted 2 ns into a clk_scan pulse during a shift cuts that pulse to exactly 2 ns, the only short phase.
  While the reset is held, clk_out follows clk_func for 8 periods as three clk_scan pulses are sent. After the
  release, exactly five pulses pass, and then a shift and a capture work again.

.. list-table:: Results of tests/controller/run.sh (controller RTL of 0abbac5, testbench of this revision)
   :header-rows: 1

   * - clk_func (ns)
     - scan_mode changes
     - Shifts
     - Captures
     - Shortest high (ns)
     - Shortest low (ns)
     - Limit (ns)
     - Result
   * - 6.944
     - 45
     - 47
     - 24
     - 3.4720
     - 3.4720
     - 3.4720
     - pass
   * - 15.625
     - 45
     - 47
     - 24
     - 7.8125
     - 7.8125
     - 7.8125
     - pass

The shortest phase in either run is half the period of the functional clock, which means that no mode change
produced a shorter one.
The cut pulse of the reset test is counted apart from these figures, because it is the expected result there. The
script also runs the testbench on five bad inputs, each a patch in tests/controller, and passes only if each fails
with the error given below. Both periods must fail, except for the late scan_mode, which only the clk_smp controller
can see.

.. list-table:: Bad inputs
   :header-rows: 1

   * - Patch
     - Change
     - 6.944 ns
     - 15.625 ns
     - Required error
   * - bad_select.patch
     - mux select driven straight from scan_en
     - fail, 12 errors, shortest high phase 0.168 ns
     - fail, 14 errors, shortest high phase 3.906 ns
     - a high phase shorter than the limit
   * - bad_reset_wait.patch
     - scan_mode raised 1 ns after the reset instead of 3T
     - pass
     - fail, 1 error
     - reset next to scan mode, gate closed before shift: 1 clk_out pulse
   * - bad_reset_bypass.patch
     - controller reset bypassed in scan mode
     - fail, 3 errors
     - fail, 4 errors
     - pulse not cut, clk_func not in place of clk_scan, and 0 instead of 5 pulses after the release
   * - bad_trigger_first.patch
     - trigger raised before the first shift of the test that shifts first
     - fail, 1 error
     - fail, 1 error
     - 2 clk_out pulses before the first shift
   * - bad_arm_cleared.patch
     - arm cleared in functional mode
     - fail, 1 error
     - fail, 1 error
     - 0 instead of 2 pulses for the trigger before the first shift of a new test

The simulation has zero delays and samples every asynchronous input deterministically, so it shows no
metastability. The extra period in each wait is there for it and is not exercised, and the pulse counts checked above
are those without it. The testbench sees only clk_out, so what the pulses do to the domain (chains moving, registers
leaving reset through the bypass) follows from the RTL and is not simulated. It also cannot tell a reset asserted just
after scan_mode falls from one asserted just before, because with select_q already at 0 both give clk_func on clk_out.
The flop models of the PDK keep their reset input behind a timing check that Verilator ignores. Verilator builds
the testbench but cannot run it, and the controller is simulated in Icarus only.
