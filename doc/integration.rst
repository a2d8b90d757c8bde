Glacier-DEMOD integration notes
===============================

Glacier-DEMOD is one hard block, ``glacier_demod``, in IHP SG13G2. It is a 4:1 strip between the channelizer on
its north edge and the packet processor on its south edge, and its clocks, resets and test ports come in at the
west end. What the ports and registers do is specified in the interface specification, and the internal
operation, the floorplan and the budgets in the Glacier-DEMOD specification. A five-channel derivative,
``glacier_demod_5ch``, is built from the same sources, and its differences for the chip are given at the end
(Five-channel derivative).

Release 1.11 is the current release of both configurations. It mends two faults of the burst opening in the RTL:
near delta = N/2 a burst could be placed a symbol early or late, and a mid-wrap first data symbol at a fractional
start could set a wrong rate (specification, Changes since release 1.0). The ports, their order and edges, the supply
straps, the spare islands, the record format, the registers and the interface's timing are release 1.10's; the
netlist, the scan chain order, the clock tree and its arrivals (Clocks, below), the timing figures and the views are
new, so the chip must take all of the views again, of both configurations. Both sign-offs ended SIGNOFF OPEN, with
every item passed but the mutant check, which stays open on its row (README, Release 1.11). The four-channel views
are in ``build/views/`` of a ``make signoff THREADS=8`` build of commit 0db212f: power at the workload 44.17 mW with
16.34 mW in the clock network, setup +0.164 ns and hold +0.055 ns. The derivative's are in
``build/glacier_demod_5ch/views/`` of a ``make signoff_5ch`` build (6 threads) of cd8c9f6: 50.22 mW with 20.26 mW in
the clock network, setup +0.120 ns and hold +0.061 ns (release 1.11 runs). The port budget sections below still give
earlier releases' figures where they name them.

Release 1.10 was a new layout of release 1.9's four-channel function whose clock tree has buf_8 taps and buf_4 group
buffers, so that its clock network met the 18 mW goal, built from commit f9d6f4b.

Release 1.9 took the tracking loop's error from the peak bin's neighbour products and gave the first data symbol after
the refinement the gains that take a burst's own rate (specification, Changes since release 1.0). SEARCH.RATE_STEP
keeps its meaning; the loop follows a burst whose own rate lies anywhere in the hypotheses' span for RATE_STEP up to 8
at SF 9, 32 at SF 8 and 128 at SF 7 (specification, Known limitations, Long bursts). Its four-channel layout, built
from commit 7dcfef9, failed the clock network's power goal (18.341 mW). The derivative's release 1.9 layout is built by
7dcfef9 (``make signoff_5ch THREADS=6``); its sign-off verdict was not recorded (README, Release 1.9).

Release 1.8 had the opening at the centre rate hypothesis and the SF 9 rate gain of 1/8, four channels only, built
from commit 2dbeb23; the derivative's release 1.8 layout stopped in its ECO stage.

Release 1.7 had release 1.5's outline with the loop that holds the rate in 1/32 steps and leaves mid-wrap symbols
out, built from commit 191ca61 in both configurations.

Release 1.6 had release 1.5's outline with the loop update and the sample FIFO write pointer of that release, built
from commit fc6dd37.

Release 1.5 had release 1.3's function and netlist in that outline, with 59 islands of spare cells for metal-only
ECOs (Spare cells below), built from commit ee8ab86.

Release 1.2 had release 1.1's outline and pins, with a new layout that took less power (48.96 mW against 76.7 mW).
Releases 1.3 and 1.4 are in the README.

Release 1.1 is a functional ECO of Release 1.0 (a change in the preamble search, specification, Changes since
release 1.0). Its ports, pins, outline, supplies and clock tree cells are those of Release 1.0, and only its netlist,
its timing figures and scan chain 4 differ. Releases 1.0 and 1.1 are built from commit 289876d, the views of
release 1.1 in ``build/eco_half_bin_rounding/views/`` there.

Figures name the run that made them. The outline, pins, supply straps and spare cells are release 1.5's, from the
floorplan to placement stages of the release 1.5 run at ee8ab86. The release 1.11 run at 0db212f built them from the
same floorplan settings, and sign-off's frozen item and the floorplan check passed on it; its pin positions were not
compared with release 1.5's one by one. The scan chains and the clock arrivals are release 1.11's. The power figures come
from the release 1.2 run at 7d1ab54, and the others from the release run at c13b64d, carried on from its ECO stage
at 8323ea4 (called the release run at 8323ea4 below), which is Release 1.0.

Outline
-------

Release 1.5 puts the block in a smaller die, 3,462.24 um from west to east and 865.62 um from south to north
(2.997 mm2), with its origin at the south-west corner. The core is 3,442.08 x 842.94 um (223 rows), inset by
10.08 um at both ends and by 11.34 um at the north and south edges, so it runs from (10.08, 11.34) to (3,452.16,
854.28) um. These are the figures of the floorplan stage of the release 1.5 run at ee8ab86. The block is still a
4:1 strip, with the channelizer to the north, and the views describe it in R0. Every side named below is for R0.

Up to release 1.4 the four-channel die was release 1.1's, 3,719.52 x 929.88 um. Release 1.5 is 257.28 um shorter
at the east end and 64.26 um lower, so its outline is no longer release 1.1's. Sign-off's frozen table now keeps
only the ports and their order along each edge against release 1.1's interface. The flow settings fix the new
outline for four channels, so it does not move with the netlist.

Signals are routed on Metal2 to Metal5. Metal1 holds the cells' pins and the rails, and TopMetal1 the supply
straps. TopMetal2 is left to the chip, which can route over the whole block on it.

Pins
----

The ports, the edge of each port and the order of the pins along each edge are those of release 1.1. Since
release 1.2 the pin placer no longer chooses the positions of the four-channel block. The floorplan reads release
1.1's interface, which is kept beside the sign-off configuration, and puts every signal pin back with its shape and
layer. In release 1.5's smaller die each pin moves with its own corner of the die:

- Pins on the north and west edges keep their distance from the north-west corner, so they move down by 64.26 um
  (153 Metal3 tracks of 0.42 um). The north pins keep their x positions.
- Pins on the south edge keep their distance from the south-west corner and do not move.

A chip floorplan made for the four-channel block of releases 1.1 to 1.3 therefore keeps every south connection and
moves every north and west connection down by 64.26 um. The table gives the first and last pin of each group in the
floorplan stage of the release 1.5 run at ee8ab86, and every position of every pin is listed in "Glacier-DEMOD pin
positions, release 1.5". A position is the centre of the pin shape.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Side
     - Layer
     - First to last pin (um)
   * - Channelizer samples
     - smp_i[11:0], smp_q[11:0], smp_chan[2:0], smp_valid (28)
     - north
     - Metal4
     - x = 796.80 to 848.64
   * - Packet processor, both streams
     - cfg_data[31:0], cfg_valid, cfg_ready, sym_data[31:0], sym_valid, sym_ready (68)
     - south
     - Metal4
     - x = 2,373.12 to 2,501.76
   * - Clocks and resets
     - clk_core, clk_smp, clk_scan, rst_core_n, rst_smp_n (5)
     - west
     - Metal3
     - y = 395.22 to 409.92
   * - Test controller
     - scan_mode, scan_en, scan_in[7:0], scan_out[7:0], scan_trig_core, scan_trig_smp (20)
     - west
     - Metal3
     - y = 393.12 to 716.52
   * - Supplies
     - VDD (45 straps), VSS (46 straps)
     - top face
     - TopMetal1
     - see Supplies

The north pins lie over and just east of the channel between columns A and B (x = 794.56 to 824.64 um), through
which the sample wires reach the logic. The south pins start one channel east of the south FFT bank, where the
configuration and output unit sits. The 25 west pins lie in the band between the macros of column A (y = 130.12 to
735.50 um), next to the clock controllers. A signal pin is a 0.20 x 0.72 um rectangle on Metal4, or 0.72 x 0.20 um
on Metal3, at the die edge, and it is placed FIRM. Neighbouring pins are 1.92 um apart on the north and south edges
and at least 2.10 um apart on the west edge.

Each input drives a port buffer inside the block. The LEF is the abstract written by OpenROAD, which gives no
antenna area for a pin, and a router at chip level therefore cannot judge a long wire that ends on one of our
inputs. We ask for an sg13g2_antennanp diode beside each input pin on the chip side.

Supplies
--------

The block has one supply pair, VDD and VSS. The VDD!, VDDARRAY! and VSS! pins of each SRAM are joined to them
inside. The supply pins are the TopMetal1 straps of the block, 45 for VDD and 46 for VSS in release 1.5 (power grid
stage of the release 1.5 run at ee8ab86). They are 2.2 um wide and run south to north over the core height, from
y = 11.12 to 854.50 um (some reach down to 10.71 um or up to 854.91 um). They repeat every 75.6 um for each net,
so VDD and VSS alternate every 37.8 um. Strap k is centred at x = 23.68 + 75.6 k um for VSS (k = 0 to 45, the last
at 3,425.68 um) and at x = 61.48 + 75.6 k um for VDD (k = 0 to 44, the last at 3,387.88 um). Every strap keeps its
release 1.1 x position, because the core still starts 10.08 um from the west edge, and the east end, 257.28 um
shorter, has three VSS and four VDD straps fewer than release 1.1's 49 of each.

We expect the chip's TopMetal2 straps to run east to west across the block and to drop TopVia2 wherever a strap
crosses a TopMetal1 strap of its own net. The block needs no other supply connection.

The specification's static IR-drop limit is 3% a rail, and it covers the drop in the chip and ours together,
because they add. Our sign-off feeds each rail over the full length of its TopMetal1 straps, so its figure is the
drop from TopMetal1 down to the cells. Release 1.3 read 0.078% at the workload (release 1.3 run at b0ec83d, typical
corner), under a thirtieth of the limit. Release 1.5's sign-off figure is given in the README. The limit leaves
about 2.9% to the chip for its pads or bumps, its grid, the TopVia2 arrays and the stretches of our TopMetal1
straps between two of its crossings. The figure is an estimate as far as the SRAMs go, because sign-off sees each
SRAM through its abstract, with the macro's current drawn at its supply pins.

The TopMetal1 stretches cost little if the crossings are dense. At 87.6 mW (release run at 60c5dcd; release 1.2
draws 48.96 mW, so the drops below shrink in proportion) each rail carries 73 mA at 1.2 V. Over release 1.5's 45 VDD
straps that is about 1.6 mA for each strap, spread over its 843 um, and TopMetal1 has 0.021 ohm a square. A strap
fed at crossings P apart drops i r P^2 / 8 in the middle of a stretch, with i the current per um and r the
resistance per um:

.. list-table::
   :header-rows: 1

   * - Crossings of one net, every
     - Drop along TopMetal1
     - Share of 1.2 V
   * - 150 um
     - 0.05 mV
     - 0.004%
   * - 300 um
     - 0.21 mV
     - 0.017%
   * - 843 um (one at each of the north and south edges)
     - 1.6 mV
     - 0.14%

TopVia2 has 2.2 ohm a cut. At a 150 um pitch a crossing passes about 0.29 mA, so a single cut adds 0.63 mV
(0.053%) and four cuts about a quarter of that.

Clocks
------

clk_core (144 MHz) and clk_smp (64 MHz) each pass a port buffer and their clock controller at the west end before
their trees. In shift, both controllers select clk_scan (25 MHz), which then clocks both domains. The specification
asks for at most 2.7 ns of insertion delay and 0.6 ns of skew in both fast domains in all modes, so that
neighbours on the same clocks can match us. The table gives the rising arrival at every register and SRAM clock pin
behind each controller, from the block's clock port with the controller included (``make check_clock_tree``
on the release 1.11 build of 0db212f). Late arrivals are taken at the slow corner and early ones at the fast corner, with the
SDC derates. The flops of the controllers are left out, because they run ahead of the gate.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock port
     - Mode
     - Corner
     - Earliest to latest (ns)
     - Skew (ns)
   * - clk_core
     - clk_core
     - func, capture
     - slow
     - 2.232 to 2.556
     - 0.324
   * - clk_core
     - clk_core
     - func, capture
     - fast
     - 0.882 to 1.022
     - 0.140
   * - clk_core
     - clk_scan
     - shift
     - slow
     - 2.071 to 2.395
     - 0.324
   * - clk_core
     - clk_scan
     - shift
     - fast
     - 0.820 to 0.959
     - 0.139
   * - clk_smp
     - clk_smp
     - func, capture
     - slow
     - 1.467 to 1.773
     - 0.306
   * - clk_smp
     - clk_smp
     - func, capture
     - fast
     - 0.562 to 0.688
     - 0.126
   * - clk_smp
     - clk_scan
     - shift
     - slow
     - 1.314 to 1.620
     - 0.306
   * - clk_smp
     - clk_scan
     - shift
     - fast
     - 0.501 to 0.628
     - 0.127

Insertion delay and skew are met in every mode and at both corners; the latest clk_core pins arrive 144 ps inside
the 2.7 ns limit. Release 1.10 read 2.192 to 2.614 ns for clk_core in func at the slow corner, so release 1.11's
clk_core registers arrive from 40 ps later to 58 ps earlier than a neighbour balanced to release 1.10 expects. A neighbour need not match our
latest pin, because the port budgets below count from the mean arrival at our registers.

Port budgets
------------

Port budgets count from the mean clock arrival at our registers, as sign-off measures them, so a neighbour whose
clock arrives with ours sees them unchanged. Minimum delays are 0 ns. Our hold checks assume that a neighbour's
data may change right at the clock edge, and our outputs change no earlier than that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input delay (ns)
     - Output delay (ns)
   * - smp_i, smp_q, smp_chan, smp_valid
     - clk_smp, 15.625 ns
     - func, capture
     - 7.0
     -
   * - cfg_data, cfg_valid, sym_ready
     - clk_core, 6.944 ns
     - func, capture
     - 3.1
     -
   * - cfg_ready, sym_data, sym_valid
     - clk_core, 6.944 ns
     - func, capture
     -
     - 2.8
   * - scan_in, scan_en, scan_mode, scan_trig_core, scan_trig_smp
     - clk_scan, 40 ns
     - all three
     - 20.0
     -
   * - scan_out
     - clk_scan, 40 ns
     - all three
     -
     - 20.0
   * - every smp, cfg and sym port
     - clk_scan, 40 ns
     - shift
     - 20.0
     - 20.0

The channelizer may therefore launch a sample up to 7.0 ns after the clk_smp edge. The packet processor may launch
up to 3.1 ns after the clk_core edge, and it gets our outputs 2.8 ns before the next edge. Inputs are taken as
driven by sg13g2_buf_4 (the clock ports by sg13g2_buf_8), and every output drives 20 fF. Setup uncertainty is 3%
of each period and the derates are 5%. The resets are asynchronous and are bounded to one clk_core period from
their ports. The capture triggers are bounded to 26.944 ns, their 20 ns input delay and one clk_core period.

In the release run at 8323ea4 the sdc and clocks checks of sign-off passed. Every budget is therefore the one in the
specification, and the registers on port paths arrive near the mean, as the clocks check requires. Setup is met by
+0.173 ns and hold by +0.018 ns over all paths, port paths included. At every corner the worst setup path of func
starts at a port: cfg_data[25] into channel_sf[1], +0.173 ns at the slow corner and +1.570 ns at the typical one.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a reset synchronizer. A
reset of one domain alone never clears flops of the other domain.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Sample input
     - cfg stream
     - sym stream
   * - rst_smp_n
     - Ignored while the reset is low. The first sample taken is the one at the tenth clk_smp edge after
       rst_smp_n rises.
     - Keeps working. Registers keep their values, INPUT_DROPS restarts at 0, and a read of it in the cycle of
       the reset may return any value.
     - Every tracked burst closes with a close record (reason 2), and the search restarts on every channel.
   * - rst_core_n
     - Samples are dropped until the 256-cycle burst-state sweep after the release has ended. Samples from the
       third clk_smp edge after cfg_ready rises are taken.
     - cfg_ready is low from the first clk_core edge of the reset and rises at the 259th clk_core edge after
       rst_core_n rises, or one edge later when the release falls close to an edge. A packet offered then is
       accepted in that cycle.
     - sym_valid is low over the same time. Records still in the output FIFO are lost, and bursts that were open
       end without a close record, because every register on clk_core resets.

While a reset is asserted, scan_mode, scan_en and clk_scan must be low. cfg_valid, cfg_data and sym_ready may be
unknown until cfg_ready first rises, and the sample inputs until the tenth clk_smp edge after rst_smp_n rises.
cfg_ready and sym_valid are known from the first clk_core edge of a reset on. In scan mode both resets must stay
high. The registers' reset synchronizers are bypassed then, and a controller's own reset would switch it back to
the functional clock and cut the shift.

Scan and test
-------------

The block has eight scan chains of rising-edge scan flops, each in one clock domain, so no chain needs a lockup
latch. Chain k runs from scan_in[k] to scan_out[k].

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0 to 6
     - clk_core
     - 1,349
   * - 7
     - clk_smp
     - 2,013

These are the chains of release 1.11, 11,456 scan flops in all, from the scan stage of the release 1.11 run at
0db212f (the derivative's are below); release 1.11's search and tracker add 12 clk_core flops to release 1.10's. Release 1.9's peak detector adds clk_core flops, so clk_smp's share of the
scan flops fell to 0.176. clk_smp gets the whole number of the eight chains nearest to eight times its share, and
1.41 rounds to one chain instead of two. The longest chain is now the clk_smp one, and a full load of it takes 2,013 clk_scan cycles at 25 MHz,
80.52 us, against 57.48 us in release 1.8. The 82 flops of the
controllers, the synchronizers and the reset synchronizers are not scanned. The 118 spare flops (Spare cells) are
outside every chain too. They are placed after the scan stage, and their scan inputs, scan enable, clock and reset
are tied low, so a shift never reaches them and their faults cannot be tested. ``make signoff`` runs the scan shift
simulation (``make scan_shift``) on all eight chains, and its result for release 1.11 is given in the README.

In shift (scan_mode and scan_en high) both domains run on clk_scan. A capture (scan_mode high, scan_en low) gives
two at-speed pulses of one domain's functional clock when that domain's trigger rises, and only one trigger may be
raised per pattern. The test controller must keep the waits between scan_mode, scan_en, clk_scan and the
triggers, or a clock pulse can be cut. They are set out in the controller description (Clock controllers and the
test controller protocol, Running a test).

Release 1.1 changes the test view in one place: the ECO adds one scan flop,
``u_preamble_search.down_right_larger``, to chain 4, just ahead of ``u_preamble_search.found``, so chain 4 holds
1,372 flops and a full load of it takes 1,372 clk_scan cycles. The scan listing and scan DEF of release 1.1 give the
new order.

Spare cells
-----------

Release 1.5 carries spare gates and flops, so that a later change of the function can be made as a metal-only ECO,
in the wiring layers alone. They sit in 59 islands spread over the whole standard-cell area, so that every point of
the rows lies within 150 um of an island (specification, Release 1.5 layout, Spare cells). The floorplan check on
the placed database of the release 1.5 run at ee8ab86 found the farthest point 133.0 um from its nearest island.
Each island is a block of three rows, about 39 um wide and 11.34 um high, and every island holds the same cells. The
mix follows the gate types of release 1.3's netlist and of release 1.1's functional ECO.

.. list-table::
   :header-rows: 1

   * - Cell
     - Each island
     - Release 1.5, 59 islands
   * - sg13g2_nand2_1
     - 3
     - 177
   * - sg13g2_nor2_1
     - 2
     - 118
   * - sg13g2_inv_1
     - 2
     - 118
   * - sg13g2_o21ai_1
     - 2
     - 118
   * - sg13g2_a21oi_1
     - 2
     - 118
   * - sg13g2_xnor2_1
     - 2
     - 118
   * - sg13g2_xor2_1
     - 1
     - 59
   * - sg13g2_a22oi_1
     - 1
     - 59
   * - sg13g2_nor2b_1
     - 1
     - 59
   * - sg13g2_nand3_1
     - 1
     - 59
   * - sg13g2_buf_4
     - 1
     - 59
   * - sg13g2_dlygate4sd3_1 (delay cell)
     - 1
     - 59
   * - sg13g2_sdfrbpq_1 (scan flop with reset)
     - 2
     - 118
   * - sg13g2_antennanp (antenna diode)
     - 2
     - 118
   * - sg13g2_tielo (tie cell)
     - 7
     - 413

In all, release 1.5 holds 1,239 spare gates and flops (118 of them flops), 118 diodes and 413 tie cells, 22,159 um2
of cells. The place stage of the release 1.5 run at ee8ab86 reports the 59 islands, 1,357 spare cells (the gates,
flops and diodes) and 413 tie cells. The floorplan check passed on its placed database, with every island's mix,
tie-offs and placement status as described here.

Every input of a spare is tied low through a tie cell of its own island, at most eight inputs a tie cell, and every
output is left open, so no spare drives anything. A spare flop thus has its clock, data, scan inputs and reset low.
It is held in reset with Q at 0 and is never clocked, and the 118 spare clock pins are the only unclocked register
pins of the block. A spare diode's pin sits at ground. The spares and their tie cells are placed FIRM after global
placement, and the gates, diodes, tie cells and tie nets are dont_touch, so later placement, repair and routing
leave them as they are. The chip needs to make no connection to them. Their leakage is counted in sign-off's power
figure.

The hand-off includes the spare cell list, ``glacier_demod.spares`` (Views), which gives the position of every spare
and tie cell. Its first line names the database and commit that it was written from. After a line with the counts,
it gives one line for each island with its box (lower-left and upper-right corners) and its numbers of gates, flops
and tie cells, then one line for each cell with its instance name, master, island, lower-left corner, orientation
(R0 or MX, which DEF calls N and FS) and kind (gate, flop or tie). Positions are in um from the die's lower-left
corner. Note that the list counts the diodes as gates, which for release 1.5 makes 1,239 gates (1,121 logic gates
and 118 diodes), 118 flops and 413 tie cells. The cells are named spare_I_K and their tie cells spare_I_tie_K, with
I the island. ``make check_views`` reads the list back against the routed database.

A metal-only ECO on release 1.5 changes only Via1 to Via4 and Metal2 to Metal5 (specification, Release 1.5 layout,
Metal-only ECOs). Every layer up to and including Metal1 stays, because Metal1 carries the cells' pins and the
rails, and so do TopVia1, TopMetal1 and everything above, which hold the supply grid and the block's supply pins.
The placement, the fill cells, the ports and the pins do not move. Each new gate of a patch is mapped onto a spare
of its function in a nearby island, or onto two or three spares where the mix lacks the function, and a new
register takes a spare flop. A used spare's inputs are cut from their tie net next to the cell and routed to the
patch's nets, and only the changed nets are routed again. For the chip, such a change keeps the block's outline,
pins and supply straps and gives new masks for Via1 to Via4 and Metal2 to Metal5 over the block. No metal-only ECO
has been made on release 1.5, and the flow has no script for one yet. It comes with the first.

Views
-----

``make views`` writes every view of the routed block into ``build/views/`` (``make -j4 views`` runs four
sessions at once), and ``make check_views`` reads each one back with the tool that will use it. A
``README.txt`` beside the views says which database and commit they come from. Each view but the GDS states
in a header line which corner and mode it serves, and the names of the SPEF, SDC and model files carry them
too.

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Mode
     - Use
   * - ``glacier_demod.gds``
     - every
     - every
     - layout, streamed into the chip
   * - ``glacier_demod.lef``
     - every
     - every
     - abstract for placing and routing the block at the top
   * - ``glacier_demod.v``
     - every
     - every
     - netlist of the routed block without fill cells, for flat timing and gate-level simulation
   * - ``glacier_demod_slow.spef``, ``_typ``, ``_fast``
     - one each
     - every
     - parasitics for flat timing
   * - ``glacier_demod_func.sdc``, ``_shift``, ``_capture``
     - every
     - one each
     - the block's constraints as sign-off reads them, for flat timing of the block
   * - ``glacier_demod_MODE_CORNER.lib``
     - one each
     - one each
     - timing model, nine in all, for timing the top with the block as one cell
   * - ``glacier_demod.chains``, ``glacier_demod.scandef``
     - every
     - shift
     - the eight scan chains, scan_in[k] through its flops to scan_out[k], as a listing and as DEF
   * - ``glacier_demod.spares``
     - every
     - every
     - spare cell list for metal-only ECOs, every island's box and every spare and tie cell's master and position
       (Spare cells)

The slow corner is 1.08 V and 125 C with maximum RC, typ 1.2 V and 25 C with nominal RC, and fast 1.32 V and
-40 C (the SRAMs' -55 C) with minimum RC. We extract once with the OpenRCX rules of the PDK, as sign-off does, and
each SPEF carries its corner's capacitance scale in ``*C_UNIT``: 1.12 at slow, 1.0 at typ and 0.88 at fast. Resistance stays nominal.

For sign-off of the chip we expect flat timing, with the netlist, the SPEF of the corner and the SDC of the mode
read next to the netlist of the top. The SDC names inner register clock pins as ``-reference_pin`` of the port
delays, which is why it only reads on the flat netlist. The timing models are for planning the top and for timing it
quickly, within the accuracy below.

Timing models
~~~~~~~~~~~~~

Each model is written by the OpenSTA command ``write_timing_model`` in a session that loads one corner only, from the
SDC of the mode. With several corners loaded, a model gets the clock-to-output delays of the slow corner at the
fast corner too, and the top would miss hold. There is therefore one model for each mode and corner, and the top
loads the model of the mode that it times.

- func: scan_mode and scan_en are 0, the registers run on clk_core and clk_smp, and the ports are timed
  against those clocks.
- shift: scan_mode is 1, both clock controllers pass clk_scan to their registers, and every port, scan_in,
  scan_out and scan_en included, is timed against clk_scan.
- capture: scan_mode is 1 and scan_en 0, and the registers see the controllers' capture pulses of clk_core
  and clk_smp. scan_in and scan_out have arcs to those clocks.

The drivers set in the SDC are not in the models, because the top times its own driver of each port. A model that
kept them would count the buffer of the clock port twice in each arc. Each port gets the slew of its driver instead.
OpenSTA leaves the SDC's 5% on-chip variation out of a model, and a top cannot derate a setup or hold value, so
``flow/views.tcl`` measures each input's setup and hold values again with the derates, end by end as the writer
does, and puts them in the model. The same measure without the derates must give the values that the writer gives to
within 1 ps, or the session fails. The clock-to-output arcs are plain delays, and the top derates them with its own
derates. An output has one delay table for each edge, taken from the late path, and it serves for hold as well.

A model cannot hold a bound of ``set_max_delay -ignore_clock_latency``. It shows such a port as an ordinary
setup arc that counts the clock's latency. These ports are rst_core_n, rst_smp_n, scan_trig_core and
scan_trig_smp in every mode, scan_in and scan_out (setup) in func and capture, and scan_en into the
controllers' synchronizers in shift. The top must time them flat, or apply the SDC's bounds itself.

``make check_views`` puts each model into a wrapper netlist that has the block's ports, reads the mode's
constraints at the boundary, and compares the worst setup and hold slack of every port with the flat block
at the same corner. Both count the port delays from the clock's edge at the port, because that is what a
model's arcs count from. The ports above are listed as not compared. We allow 20 ps, because the top keeps
the specification's 50 ps of hold uncertainty for the clocks between the blocks, and the error of a model
may take 20 ps of it. The faults the comparison is there to catch are larger. In the trial run below, a model without
on-chip variation was off by 80 to 260 ps at the slow corner, and one written from an SDC with
``-reference_pin`` port delays had every clock-to-output arc about 30 ps late.

A model lumps a port's whole net into its pin capacitance, and a neighbour's driver then sees all of it at once,
while in the flat block part of it lies behind the wire's resistance. Where a port's first cell stands far from the
port, the model is off by that wire. In the release run at f463c55 cfg_data[2]'s first cell stood 580 um from its
port, and its models were off by 22 to 31 ps. The ECO stage now moves the first cell of every input port that
stands more than 25 um away to the port. In the release run at 8323ea4 cfg_data[2]'s first cell stands 30 um from
its port (legalization spreads the cells of neighbouring ports along the edge), and the sample ports' buffers 140
to 154 um, in the first free rows below the SRAMs under those ports. On the release database (release run at 8323ea4, ``make check_views``) the
models of every mode and corner came within 5 ps of flat timing on every port (largest: smp_i[4], +0.005 ns hold
at the slow corner). A trial on the global-route database of e2bcd4f had found 13 inputs over 20 ps.

Abstract, netlist and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract is OpenROAD's ``write_abstract_lef -bloat_occupied_layers``: the outline, every pin with its
shapes, and an obstruction over the block on each routing layer that holds a shape, Metal1 to Metal5 and
TopMetal1. ``make check_views`` reads it with the technology LEF of the PDK and holds its size, pins,
directions, pin shapes and obstruction layers to the routed database. It links the netlist against the PDK
standard cells and the SRAMs' Liberty, finds every instance and port of the database in it, reads each
mode's SDC on it without a warning, and follows each chain from scan_in[k] through buffers to every flop's
SCD pin and on from its Q to scan_out[k], in the order that the listing and the scan DEF give.

Five-channel derivative
-----------------------

``glacier_demod_5ch`` is the same block at five channels for a beam with five uplink channels (specification,
Five-channel derivative). Its ports, pin sides and layers, pin shapes, supply rules, port budgets, resets, test
protocol and set of views are those of the four-channel block, with ``glacier_demod_5ch`` in the names of the views.
smp_chan accepts tag 4, and the ID register reads 0x474435 (interface specification). ``make signoff_5ch`` builds
it in ``build/glacier_demod_5ch`` and writes its views to ``build/glacier_demod_5ch/views/``.

The derivative's release 1.11 layout (run of cd8c9f6) keeps this outline, and the pin placer placed its pins again;
they were not compared with the table below, whose outline, spans and straps are release 1.7's. The four-channel
column gives release 1.3 (release run of b0ec83d), whose outline, pins and straps are those of release 1.1. The
derivative's scan chains and power are release 1.11's. Its release 1.11 sign-off ended SIGNOFF OPEN with one listed
item, the mutant check (25 of 30 mutants caught, 83.3% against at least 85%), so the derivative is not signed off,
though its layout meets every limit. Every project check passed, each with its failing input caught, and ``make
check_views_5ch`` read every view back and found every timing model within 0.020 ns of flat timing (largest
difference 0.006 ns).

.. list-table::
   :header-rows: 1

   * - Item
     - Four-channel block
     - Five-channel derivative
   * - Die, origin at the south-west corner
     - 3,719.52 x 929.88 um, 3.459 mm2
     - 3,931.20 x 982.80 um, 3.864 mm2
   * - Core inset
     - 10.08 um at the ends, 11.34 um at the north and south edges
     - the same
   * - Samples, north edge, Metal4
     - x = 769.56 to 849.56 um
     - x = 769.56 to 849.56 um
   * - Both packet-processor streams, south edge, Metal4
     - x = 2,372.03 to 3,709.44 um
     - x = 3,186.16 to 3,921.12 um
   * - Clocks, resets and test controller, west edge, Metal3
     - y = 148.31 to 781.57 um
     - y = 148.31 to 834.49 um
   * - TopMetal1 supply straps
     - 49 for each net, y from about 11 to 919 um
     - 52 for each net, y from about 11 to 972 um
   * - Scan chains 0 to 5 (clk_core), 6 and 7 (clk_smp) of the derivative; the four-channel block's are above
     - 1,423 (chain 0) or 1,424 flops each, 1,007 and 1,008 (release 1.3)
     - 1,665 or 1,666 flops each, 1,195 and 1,196
   * - Power at the workload, typical corner
     - 45.32 mW, 17.70 mW of it in the clock network (release 1.3)
     - 50.22 mW, 20.26 mW of it in the clock network

The derivative's pins are not fixed from an earlier release. The pin placer places them within the spans at each
build, and the exact places are those in the LEF of the build that the chip takes. The north span is the
four-channel one, centred on the A-B channel. The south span starts one channel east of ring 4, the last macro of
the south row, and runs to the east end of the core. The west span runs between the tallest macros of the two rows,
which the taller core moves 52.92 um up (floorplan stage of the release 1.4 run). The straps keep their positions,
strap k centred at 23.68 + 75.6 k (VSS) or 61.48 + 75.6 k (VDD) for k = 0 to 51, and sign-off's IR-drop check fed
each rail over its 52 TopMetal1 shapes and read 0.073% on the worse rail at the workload (release 1.11 run), under a
fortieth of the 3% that the chip and the block share.

Power comes from sign-off's power check on the derivative's workload run (``workload_5ch``, SF 9 on all five
channels and 20 tracked bursts), in func mode at the typical corner: 50.22 mW against the limit of 60 mW, of which
20.26 mW in the clock network, 17.94 mW in registers (scripts/power_levels.py), 6.98 mW in the SRAMs and 4.89 mW in
combinational logic (release 1.11 run, sign-off's power figures). The same run measured an engine load of 72% and
2,644 cycles for a 512-point transform.

``make check_clock_tree_5ch`` on the derivative's routed block (release 1.11 run) reads these arrivals, from the block's
clock port with the controller included and the controllers' own flops left out:

.. list-table::
   :header-rows: 1

   * - Domain
     - Mode
     - Corner
     - Earliest to latest (ns)
     - Skew (ns)
   * - clk_core
     - func, capture
     - slow
     - 2.159 to 2.587
     - 0.428
   * - clk_core
     - func, capture
     - fast
     - 0.894 to 1.051
     - 0.157
   * - clk_core
     - shift
     - slow
     - 2.008 to 2.437
     - 0.429
   * - clk_core
     - shift
     - fast
     - 0.835 to 0.991
     - 0.156
   * - clk_smp
     - func, capture
     - slow
     - 1.382 to 1.847
     - 0.465
   * - clk_smp
     - func, capture
     - fast
     - 0.558 to 0.722
     - 0.164
   * - clk_smp
     - shift
     - slow
     - 1.219 to 1.683
     - 0.464
   * - clk_smp
     - shift
     - fast
     - 0.495 to 0.659
     - 0.164

Insertion delay and skew are met everywhere, and the latest clk_core pins arrive 113 ps inside the 2.7 ns limit.
clk_smp's registers all lie at the front end now, its drop counter included, so its tree spans columns A and B only.
Port budgets count from the mean arrival at the registers on port paths, as for the four-channel block. In the
release 1.11 run it is 2.329 ns for clk_core and 1.695 ns for clk_smp at the slow corner (sign-off's clock arrival
figures).
