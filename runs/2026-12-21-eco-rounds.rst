ECO rounds on the 7623291 routed database, scratch run
======================================================

This run tried the ECO stage of 34dd4f4 on the routed database of the release run at 7623291, before the next
release run. Nothing ahead of the ECO stage changed between 7623291 and 34dd4f4 (only flow/eco.tcl and
flow/views.tcl did), so the release run at a5e31b6 routes the same database, and at the same thread count its ECO
stage is expected to repeat this run. It ran at THREADS=8 in a scratch folder whose route/ was that build's, with
flow/eco.tcl run by hand, then flow/final.tcl, the views and ``make check_views`` (no GDS, no sign-off). The
make eco_test case of the new check ran beside it at THREADS=6, and CI of 34dd4f4 for its last ten minutes.

What changed in the stage
-------------------------

- The stage runs in rounds, each a session of its own on the database of the round before. A round ends with
  fill, a new extraction and the slew and capacitance limits read on it. A round with no miss gives the stage's
  database; after three rounds with misses the stage fails.
- An input port whose net has one cell besides antenna diodes, more than 25 um from the port, gets the cell and its
  diodes moved to the port, where legalization places them.
- SRAM outputs loaded to more than 85% of their capacitance limit get a buffer at the pin, like those over it.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Nets routed again
     - Limits after routing
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Time
   * - 0
     - 3 buffers at SRAM address pins (slew), 1 at g_ring[3]'s A_DOUT[32] (56.7 fF routed in the input, over 85%),
       8 hold cells, 10 resized (the controller inputs and setup repair), 66 cells moved to their ports
     - 2,627
     - 1 miss: g_ring[3].u_ring.u_macro/A_DOUT[2] over 64 fF
     - +0.152
     - +0.020
     - 20 min
   * - 1
     - 1 buffer at A_DOUT[2], 3 hold cells, 50 cells moved again (legalization had spread them along the edge)
     - 2,588
     - none
     - +0.152
     - +0.026
     - 12 min

Both rounds ended with no router violation and no antenna violation. The input read +0.035 ns of setup and
-0.029 ns of hold before the ECO, in the stage's own timing (placement estimates on the changed nets).

A first try of the same stage stopped on a script error after its first round, in the summary's last line. Its
reading after routing found no pin over its limit: A_DOUT[2] stayed under it there, although its round differed
from round 0 above only in the A_DOUT[32] buffer. Nets that the rounds route again come out with other lengths
from small changes elsewhere, which is why the stage reads the limits on the routed result.

Views
-----

After flow/final.tcl on round 1's database, the views of every mode and corner and ``make check_views``::

    # func     slow    118 ports, largest difference -0.005 ns (smp_i[3] setup)
    # shift    slow    118 ports, largest difference -0.005 ns (smp_i[3] setup)
    # capture  fast    118 ports, largest difference -0.003 ns (smp_i[3] setup)
    CHECK VIEWS PASS: {lef netlist scan sdc timing}, modes {func shift capture}, corners {slow typ fast}, port slack within 0.020 ns

In the release run at 7623291 cfg_data[2] was 22 to 31 ps off. Its net now ends at a hold cell 27 um from the
port; the sample ports' buffers stand about 140 to 155 um from their ports, which lie on the top edge over the
sample-ring SRAMs, in the first free rows below those SRAMs.

The check's failing input
-------------------------

``make eco_test`` with only the new case (THREADS=6), a 2 pF load put on the output port cfg_ready once round 0 has
routed, and one round allowed::

    Case: 2 pF on output port cfg_ready
    Case pin: output9351/X
    FLOW FAIL: 3 limit misses left after routing, see build/eco_test/eco_routed_load/eco/reports/round_0/electrical_after.rpt
    the ECO failed on eco_routed_load after 1473 s, as it must, and its report lists output9351/X

The three misses are the case's slew and capacitance at output9351/X and A_DOUT[2], as in round 0 above.

Not run here: GDS, sign-off, the other project checks and the other two eco_test cases; the release run at a5e31b6
runs all of them but the eco_test cases.
