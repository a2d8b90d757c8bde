Release 1.1 power by clock tree level and by module
===================================================

Release 1.1 took 76.69 mW at sign-off's workload (func, typical corner) in the clean ``make signoff THREADS=8``
of 289876d: 34.99 mW in registers, 29.59 mW in the clock network, 7.50 mW in the SRAMs and 4.61 mW in logic.
Sign-off's power/instances.tsv of that run, summed by cell, gave the first table. This record breaks the same
power down by level of the tree and by module, to find where release 1.2 can recover it.

Sign-off's figures by cell
--------------------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power
   * - Scan flops (sdfrbpq_1)
     - 10,232
     - 34.44 mW, 3.37 uW each
   * - clk_core leaf buffers of ungated clusters (buf_8)
     - 852
     - 14.20 mW, 16.7 uW each
   * - clk_core group buffers (buf_8)
     - 280
     - 6.45 mW
   * - clk_core tap buffers (buf_16)
     - 51
     - 2.07 mW
   * - clk_smp taps, leaf and group buffers
     - 290
     - 2.59 mW
   * - Clock gates and their copies (slgcp_1)
     - 791
     - 1.87 mW
   * - clk_core leaf buffers behind a gate copy (buf_8)
     - 568
     - 0.90 mW
   * - Trunks, branches and feeds (buf_16)
     - 24
     - 1.12 mW

The 3,387 gated registers took 0.32 mW together, and the other 6,845 took 34.1 mW.

By level of the tree
--------------------

The routed database of 289876d is not on this machine, so the levels come from an estimate on the clock tree
database of the same function and flow: ``make cts THREADS=8`` of dfd7edc, which has release 1.1's RTL and
release 1.1's tree (its pins came from the pin placer and differ from release 1.1's, so its placement differs a
little). scripts/power_report.tcl read it with placement parasitics at the typical corner, in func mode, with the
activity of the bench's workload run simulated on its synthesized netlist (tests/power/run.sh, the whole run,
10,396 of 10,396 register outputs annotated). Each gate copy takes the simulated GCLK activity of its original,
since OpenSTA's own estimate on the copies was up to 1.5 times too high, and the 9,269 tie cells are held at
their constants. The estimate's totals lie within 2% of sign-off's routed figures, and its figures per cell
within 5% (a leaf buffer 16.97 against 16.7 uW, a group buffer 22.8 against 23.0 uW, a tap 42.4 against 40.6 uW).
The simulation and its build took 749 s and the report 43 s.

.. list-table::
   :header-rows: 1

   * - Group
     - Estimate (mW)
     - Sign-off, routed (mW)
   * - Total
     - 77.84
     - 76.69
   * - Registers
     - 35.00
     - 34.99
   * - Clock network
     - 30.55
     - 29.59
   * - SRAMs
     - 7.47
     - 7.50
   * - Logic
     - 4.82
     - 4.61

.. list-table::
   :header-rows: 1

   * - Level
     - clk_core cells, mW
     - clk_smp cells, mW
   * - Clock controllers
     - 15, 0.12
     - 15, 0.05
   * - Port buffers
     - 3, 0.05
     - 3, 0.02
   * - Trunk feed and branches
     - 17, 1.11
     - 7, 0.16
   * - Taps (buf_16) and their balance buffers
     - 52 + 4, 2.26
     - 17 + 18, 0.34
   * - Group buffers (buf_8)
     - 292, 6.66
     - 50, 0.56
   * - Clock gates and copies (slgcp_1)
     - 679, 1.72
     - 73, 0.08
   * - Leaf buffers behind a gate copy (buf_8)
     - 679, 1.04
     - 73, 0.02
   * - Leaf buffers of ungated clusters (buf_8)
     - 867, 14.72 (16.97 uW each)
     - 216, 1.79
   * - Registers behind a gate
     - 3,390, 2.30 (0.68 uW each)
     - 425, 0.06
   * - Registers clocked in every cycle
     - 4,881, 29.03 (5.95 uW each)
     - 1,602, 3.46 (2.16 uW each)
   * - SRAMs
     - 7, 7.47
     -

The wire of a net is counted with its driver (switching power). Of the leaf buffers' 14.72 mW, 9.15 mW is the
cell's own internal power and 5.56 mW the switching of the leaf net, pins and wire. The registers' power is almost
all internal power at the clock pin.

By module
---------

Load share is the share of its clock's cycles in which an ungated register took a new value, counted per RTL
register in a Verilator run of the workload on the release 1.1 RTL (2,783,754 clk_core and 1,237,145 clk_smp
cycles). Gated and ungated are read from the synthesized netlist (a flop is gated when its clock pin hangs on a
clock gate's output).

.. list-table::
   :header-rows: 1

   * - Module (clock)
     - Registers
     - Gated
     - Ungated
     - Ungated, under 10% of cycles
     - Largest ungated registers (flops, load share)
   * - decimator (clk_smp)
     - 1,592
     - 50
     - 1,542
     - 1,449
     - line_i and line_q (720 each, 5.1%), product_i and product_q (25 each, 13.4%)
   * - burst tracker
     - 1,276
     - 1
     - 1,275
     - 1,275
     - symbol (445, 0.1%), marked (66, 0.0%), write data (59, 0.0%)
   * - peak detector
     - 1,867
     - 724
     - 1,143
     - 1,103
     - power, previous_power, earlier_power (64 each, 7.3%), slot_power (64, 0.9%)
   * - FFT engine
     - 1,077
     - 255
     - 822
     - 7
     - tag (106, 66%), digits_entry and digits_inverted (77 each, 66%)
   * - replay
     - 670
     - 259
     - 411
     - 411
     - fill_even, fill_odd, even_digits, odd_digits (32 each, 7.2%)
   * - scheduler
     - 1,422
     - 1,077
     - 345
     - 345
     - search_step (96, 0.0%), row_reason (32, 0.0%), advanced_row_start (24, 0.0%)
   * - config and output
     - 640
     - 334
     - 306
     - 250
     - sym_data, push_first, push_second (32 each, 0.0%)
   * - ring wrappers
     - 516
     - 256
     - 260
     - 260
     - read_data (4 x 64, 0.9%)
   * - burst-state port and memory wrapper
     - 140
     - 8
     - 132
     - 132
     - write and read data (59 each)
   * - ring writer
     - 295
     - 224
     - 71
     - 71
     - count_high_up (64, 0.0%)
   * - others (search, front end top, crossing, normalizer, banks, controllers, resets)
     - 829
     - 627
     - 202
     - 82
     -
   * - all
     - 10,324
     - 3,815
     - 6,509
     - 5,385
     -

In the same estimate the clock gates of the search were open in 47.5% of the cycles, those of the FFT engine in
13.3%, of the scheduler in 8.8% and of the front end in 4.2%; the gates of every other module in under 4%.

What it showed
--------------

Two things cost most of the power, and neither does any work. First, 5,385 registers that take a new value in
under a tenth of the cycles are clocked in every cycle, about 6 uW each on clk_core and 2 uW on clk_smp, and their
leaf buffers with them. Half of them (the decimator's delay lines, the tracker's stages, the peak detector's slots)
already had a load condition in the RTL, which synthesis could not use because a synchronous clear had priority
over it. Second, every leaf and group buffer was a buf_8, whose own internal power is most of a leaf's 17 uW, for
loads that a buf_4 drives within the slew limit, and halving the registers of a tap into clusters left many
clusters of four to six. The plan of release 1.2 follows: load conditions that synthesis can gate, in the modules
with the most idle registers (specification, Power, Register clock gating), and leaves with fewer, fuller
clusters and drivers sized to their load (specification, Clock trees). The trunk, taps, SRAMs and logic, about
13 mW together, are left as they are.

Not done: the routed release 1.1 database was not read, so the levels are the clock tree stage's estimate. The
per-module load shares come from the RTL, not from the netlist.

.. image:: figures/leaves-1-1.png

The leaves of release 1.1 on that database: orange the ungated clusters, blue those behind a gate copy
(scripts/clock_leaves_picture.py).
