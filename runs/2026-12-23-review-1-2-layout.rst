Release 1.2 review: thin setup at a port and the clock power margin, judged at the clock tree stage
==================================================================================================

Release 1.2 (7d1ab54) signed off with +0.011 ns of setup on the input path from ``cfg_data[29]`` to
``channel_sf[0]`` and its clock network 96 uW under the 18 mW goal. This record takes both to their causes and
judges the fixes at the clock tree stage of the layout13 branch (``make cts THREADS=8``). Nothing here was routed.

Setup at the port
-----------------

Two cells took 1.65 ns of that path. The nand4_1 drove 64 fF with a 1.17 ns edge, which the Liberty's 2.5 ns
allowed, and on the clock tree database of release 1.2 the slowest output edge was already 1.96 ns (routed, 1,178
output pins were over 0.6 ns at the slow corner). The dlygate4sd3_1 ahead of the port's input buffer came from the
ECO stage's hold repair, which works to a 0.06 ns margin::

  [INFO RSZ-0046] Found 22 endpoints with hold violations.
  ...
  [INFO RSZ-0032] Inserted 19 hold buffers.

One of the 22 was ``u_config_output.read_address[5]``, fed from ``cfg_data[29]`` through the input buffer and a
mux. On the routed result the cell gives it 0.239 ns at the fast corner and leaves +0.323 ns of hold, so the
endpoint had been a few ps under the margin, and the repair, whose only delay cell is dlygate4sd3_1, put 0.63 ns
at the slow corner ahead of every endpoint of the port. The clock tree stage does the same at the ports: the
release 1.2 database has 27 dlygate4sd3_1 on port nets, each worth 0.25 to 0.38 ns where the configuration
inputs missed by about 0.05 ns at most and the scan inputs by up to 0.18 ns.

Fixes (specification, ECO stage: Transition limit, Hold at the ports, Setup margin): every mode's constraints and,
from the tree on, the flow's set a 0.6 ns transition limit; each hold repair first gives each endpoint that a
port path leaves under the margin the smallest of buf_1, dlygate4sd1_1, dlygate4sd2_1 and dlygate4sd3_1 that
lifts it, ahead of that pin alone; and ``make check_setup_margin`` holds sign-off's setup to +0.10 ns in func and
capture. On release 1.2's sign-off tables the check fails as it should::

  MISS: func     slow  setup +0.011 ns at channel_sf[0]$_DFFE_PN0P_/D from cfg_data[29], under 0.10 ns
  MISS: capture  slow  setup +0.011 ns at channel_sf[0]$_DFFE_PN0P_/D from cfg_data[29], under 0.10 ns
  CHECK SETUP MARGIN FAIL: 2 misses

On fc2a8fe's tables it passes (+0.107 ns), and ``make check_setup_margin_test`` on a copy of them with the func
slack edited to 0.050 ns ended ``check_setup_margin failed on the edited slack, as it must``.

The first try set the limit in the flow's constraints at placement too. repair_design then had not ended after
15 minutes, inside its repeater trees for the largest nets (gdb: ``RepairDesign::makeRegionRepeaters`` calling
``EstimateParasitics::updateParasitics`` and a Steiner tree of the whole net for each repeater); release 1.2's
placement stage takes two minutes. The flow's constraints now set the limit once the tree is built. Placement
then ended in 98 s at +0.010 ns (-0.019 ns in release 1.2's).

In the clock tree stage repair_design now fixed 2,284 slew violations (53 before), resizing 1,856 cells and adding
3,013 buffers (14 and 466), and the port step gave::

  Port holds: 42 endpoints under 0.050 ns, 42 cells (8 sg13g2_dlygate4sd3_1, 13 sg13g2_dlygate4sd1_1, 21 sg13g2_buf_1)

The eight dlygate4sd3_1 go to scan inputs and the sample ports' first flops. The general repair followed, and the
database holds 938 dlygate4sd3_1 against 920 in release 1.2's. With placement parasitics the path into
``channel_sf[0]`` now has +0.972 ns (+0.334 ns on release 1.2's clock tree database, through the nand4_1 at a
1.33 ns edge), and the slowest output edge is 0.50 ns.

Clock power
-----------

The peak detector's stream pipeline (578 flops) now loads only when the stage before it has just loaded
(specification, Power, Register clock gating), so every register holds release 1.2's value. The FFT pipeline is
left as it is: its stages read the bank read data, which the SRAMs do not hold between reads, so a gated stage
would hold other values than release 1.2's in idle cycles, the proof would have to be on the outputs, and at
two thirds load the gain is at most a third of its 6.17 mW less the gates.

``tests/equiv/run.sh HEAD`` (Yosys: equiv_make, equiv_struct, equiv_simple over 4 cycles, equiv_induct over 12)
compares the FFT engine and the peak detector together, wired as in the block, with the butterfly and the twiddle
table as shared black boxes, a stand-in function for the squarer on both sides and the reset held inactive.
With the squarer itself in, equiv_simple had not ended after five minutes, and ABC's dprove on a miter from an
all-zero state was undecided after 14 minutes (from that state the inverted copies do not correspond). With the
stand-in, ``make equiv_stream`` ended::

  Found 4750 $equiv cells in equiv:
  runtime 19 s
  EQUIVALENCE PASS: stream path equal to 7d1ab54

and ``make equiv_stream_test`` failed on the copy without the drain, as it must::

  ERROR: Found 64 unproven $equiv cells in 'equiv_status -assert'.
  EQUIVALENCE FAIL
  the proof failed on the enable without the drain, as it must

The bench (``signoff run --only bench``) passed 17 of 17 items with the same figures (2,644 cycles for a
512-point transform, 57% engine load, 17.0 s), and coverage passed with 98.82% of lines and 98.34% of branches
(98.81% and 98.30% in release 1.2), with no point of the peak detector uncovered, so both arms of every new enable
ran.

Power was estimated the way runs/2026-12-22-power-breakdown-1-1.rst does it: tests/power/run.sh on each
synthesized netlist, then scripts/power_report.tcl on each clock tree database (typical corner, placement
parasitics). Before is release 1.2's clock tree database of the 7d1ab54 run with the workload simulated afresh on
its netlist, after is layout13's.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Release 1.2 (7d1ab54)
     - layout13
   * - Power estimate, total
     - 49.44 mW
     - 46.42 mW
   * - Clock network (report_power's clock group)
     - 18.35 mW
     - 17.59 mW
   * - Registers
     - 19.00 mW
     - 16.26 mW
   * - Logic
     - 4.62 mW
     - 5.10 mW
   * - Peak detector registers
     - 3.94 mW
     - 1.22 mW
   * - Ungated clk_core leaf drivers
     - 408, 5.11 mW
     - 334, 4.09 mW
   * - clk_core gates and gate copies, their leaves
     - 1,045, 2.53 and 1.14 mW
     - 1,109, 2.70 and 1.28 mW
   * - Flops behind a clock gate in synthesis
     - 7,762 of 10,322
     - 8,328 of 10,325
   * - Setup, slow corner (flow constraints; func; shift)
     - +0.171; +0.185; +0.262 ns
     - +0.398; +0.397; +1.343 ns
   * - Hold, fast corner (flow constraints; func; shift)
     - +0.046; +0.050; +0.046 ns
     - +0.047; +0.047; +0.036 ns
   * - Output pins over 0.6 ns, slowest edge
     - (no limit); 1.96 ns
     - none; 0.50 ns
   * - Instances, area
     - 79,587, 1,984,242 um2 (59%)
     - 82,098, 2,031,461 um2 (61%)

Release 1.2's clock tree estimate read 2.5% over its sign-off figure (18.35 against 17.90 mW), so about 0.8 mW of
margin can be expected at sign-off before release 1.3's new logic. Logic power rises by 0.48 mW with the slew
repair's buffers and sizes. Synthesis also keeps two bits of the butterfly's ``real_sum_product`` that release
1.2's netlist did not have (10,325 flops: those two and ``previous_valid``); the butterfly's RTL is unchanged.

Not run
-------

Global and detailed routing, the ECO stage, the views and sign-off were not run, so neither the setup target of
+0.10 ns nor the clock network's figure is shown on a routed block; both are clock tree stage readings and
estimates. The mutants, CI and ``make modes_test`` were not run. The equivalence proof holds the reset inactive:
across a clk_core reset that lands while bins stream, the stream stages can hold other values than release
1.2's, and that nothing reads them before the next stream word reloads them rests on the argument in the
specification, not on the proof.
