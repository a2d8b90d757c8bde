Five-channel rtl check: channel numbers past the arrays
=======================================================

The derivative's first full pass failed sign-off's rtl check on 1,232 of 11,727 registers, all on the
scheduler's open path, while equivalence of the final netlist with the synthesized one and gate-level simulation
passed, and the four-channel block passed rtl with the same recoded state machine. We ran the check on the
synthesized netlist as well, to find the step that brings the difference in, and then on netlists of changed
RTL.

Which step
----------

The synthesized netlist of the freeze commit (5652ce5, synthesis only, read into a database by read_verilog and
link_design, and given to ``signoff run --only rtl`` through a scratch copy of the configuration) fails exactly as
the final netlist did::

  FAIL  rtl          5 of 6 items passed, 406 s
          fail registers: 1232 of 11727 registers' next states differ from the RTL: merged, no_row,
          open_address[0], open_address[1], open_address[2] and 1227 more
          note: 3 registers of the final netlist have no partner: open_ready, open_request, u_scheduler.open_state[3]

So synthesis brings it in, and the later stages only carry it. points.txt lists 115 differing registers (merged,
no_row, open_address, open_window and the row copies of the four g_open_test blocks), 1,117 unmatched ones that
read them (rows_valid, state_address, state_write_data and the like) and 33 undecided ones.

The check's own reading of the RTL recodes open_state to one-hot, as our synthesis does, and the five registers
are the same in both netlists: IDLE is open_state[0], TEST open_state[3], DECIDE open_state[2], WRITE
open_request and DONE open_ready. The names are the same at four channels, where the check passes. Renaming the
netlist's open_ready and open_request registers to open_state[1] and open_state[4] paired open_state[1] and left
1,233 registers differing, so the names are not the cause.

Cause
-----

At five channels CHANNEL_BITS is 3. The open path indexes its arrays with the search's 3-bit channel number:
``channel_base``, ``channel_fresh``, ``open_blocked`` and ``restart_now`` have five entries, and the row arrays
20, which ``{open_channel, k}`` indexes up to 31. For channel numbers 5 to 7 the reads fall past the arrays, and
the RTL leaves their value undefined. Our synthesis and the check's reading of the RTL fill those values in
differently, so from start states with such a channel number the next states differ. At four channels the 2-bit
slice and the 4-bit row number always index in range, which is why the four-channel block passes. No search
reports a channel above 4 (the scheduler takes it from a loop over its five channels or from a tracked row's channel, and the search copies it), so the difference
lies only in states that the block never reaches. It is still an elaboration difference of our RTL at
CHANNELS = 5, and we fixed it there.

Fix
---

With the derivative's define, the open path takes a channel index that reads channel 0 for numbers 5 to 7, and
an assertion in the scheduler checks that no open request carries such a number (c18a38c). Without the define the
code is the released text, because any change to the elaborated logic, even one that folds away at four channels,
changed every ABC result of the four-channel netlist (129,598 cells against 129,158 for a clamp written with a
parameter test), and the four-channel block keeps release 1.3's netlist.

.. list-table::
   :header-rows: 1

   * - Netlist
     - rtl check
   * - Freeze commit, synthesized
     - FAIL, 1,232 of 11,727 registers differ (406 s)
   * - Freeze commit, synthesized, two registers renamed
     - FAIL, 1,233 of 11,728 registers differ (371 s)
   * - c18a38c, synthesized (the same text, by md5, as the trial of the same change)
     - PASS, 7 of 7 items (341 s); 2 of 37,222 compare points rest on 20,000 random cycles
       (``u_burst_tracker.digit_two[7]``, ``u_scheduler.step_to_data[11]``)

The four-channel netlist synthesized at c18a38c is byte-identical to release 1.3's (md5 bb4ff26f...), and
``signoff run --only bench`` passes 12 of 12 runs for both configurations with the new assertion in
(figures 2,644 cycles and 57% at four channels, 2,644 and 72% at five).

Not run or left alone
---------------------

- The final netlist of the fixed RTL is checked by the release run, not here.
- The scheduler's job path indexes ``search_next``, ``search_overrun``, ``restart_now`` and others with the
  scheduler's own 3-bit job channel in the same way. The check passes there, so both readings fill those values
  in alike; we did not clamp them.
- The renaming and the trial clamp were made in scratch copies outside the repository and are not committed.
