Glacier-DEMOD interface
=======================

The block has three clocked interfaces. Samples come from the channelizer on clk_smp, and the packet processor
exchanges a configuration stream and a symbol stream with the block on clk_core. Test access (scan and the two
clock controllers) is described in "Clock controllers and the test controller protocol".

The five-channel derivative, ``glacier_demod_5ch``, has the same ports, the same packet and record formats and the
same registers, with channel 4 added wherever a port value, register or record field is per channel. Those places
give the four-channel block's form first and the derivative's beside it. Everything else holds for both as written,
and every four-channel behaviour is exactly that of release 1.3.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - 144 MHz core clock from the chip clock pad
   * - clk_smp
     - in
     - 1
     -
     - 64 MHz sample clock, shared with the channelizer
   * - clk_scan
     - in
     - 1
     -
     - 25 MHz shift clock from the test controller
   * - rst_core_n, rst_smp_n
     - in
     - 1 each
     - asynchronous
     - active-low reset of each domain
   * - smp_i, smp_q
     - in
     - 12 each
     - clk_smp
     - two's complement sample
   * - smp_chan
     - in
     - 3
     - clk_smp
     - channel tag, 0 to 3 valid (0 to 4 in the five-channel derivative)
   * - smp_valid
     - in
     - 1
     - clk_smp
     - sample present, no backpressure
   * - cfg_data
     - in
     - 32
     - clk_core
     - configuration packet
   * - cfg_valid, cfg_ready
     - in, out
     - 1 each
     - clk_core
     - handshake of cfg_data
   * - sym_data
     - out
     - 32
     - clk_core
     - symbol, close or read-response record
   * - sym_valid, sym_ready
     - out, in
     - 1 each
     - clk_core
     - handshake of sym_data
   * - scan_mode
     - in
     - 1
     - static
     - test mode
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 8, 8
     - clk_scan
     - scan enable and the eight chains
   * - scan_trig_core, scan_trig_smp
     - in
     - 1 each
     - asynchronous
     - capture trigger of each clock controller

A transfer takes place on a rising clock edge at which valid and ready are both high. Once sym_valid is asserted,
the block holds it and sym_data until the transfer. cfg_ready does not depend on cfg_valid.

Sample input
------------

A sample is taken at every clk_smp edge with smp_valid high, outside reset, at most one every 8 clk_smp cycles
(nominally one every 32, or every 25.6 in the five-channel derivative). A sample with ``smp_chan >= CHANNELS`` (4 to
7 in the four-channel block, 5 to 7 in the derivative) or one that comes too soon is dropped and counted in
INPUT_DROPS. Within a channel, samples are taken in order, and each second input gives one decimated chip sample in
the ring of that channel.

Samples are ignored while clk_smp or clk_core is in reset and in the burst-state sweep after a clk_core reset. The
front end restarts after either reset, with its delay lines and levels at zero and the next input of each channel
the first of a pair. After a clk_smp reset the first sample taken is the one at the tenth clk_smp edge after
rst_smp_n rises (two edges in the reset synchronizer, then eight). After a clk_core reset, samples from the third
clk_smp edge after cfg_ready rises are taken. Whether those at the first two edges are taken depends on the phase of
the two clocks.

Configuration packets
---------------------

One 32-bit word per access.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 write, 0 read
   * - 30
     - reserved, 0
   * - 29:24
     - register address
   * - 23:0
     - write data (ignored on a read)

A write takes effect in the cycle after it is accepted. A read is answered by one read-response record in the
sym stream, after every record that was already in the output FIFO.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x474430 (0x474435 in the five-channel derivative)
     - block identifier
   * - 0x01
     - CTRL
     - RW
     - 0x3
     - [0] engine_run, [1] search_run
   * - 0x02
     - ALPHA
     - RW
     - 0xD1
     - [7:0] threshold factor, 4.4 fixed point (13.0625 at reset)
   * - 0x03
     - SEARCH
     - RW
     - 0x000104
     - [3:0] RUN_MIN (0 acts as 1), [23:8] RATE_STEP (signed)
   * - 0x04
     - TRACK
     - RW
     - 0x000003
     - [2:0] LOSS_LIMIT (0 acts as 1), [15:8] MAX_SYMBOLS (0: no limit)
   * - 0x08 + c
     - CHAN c (c < CHANNELS), 0x08 to 0x0B (0x08 to 0x0C in the five-channel derivative)
     - RW
     - 0x4
     - [0] enable, [2:1] SF code (0: SF 7, 1: SF 8, 2: SF 9; a write of 3 stores 2)
   * - 0x10
     - INPUT_DROPS
     - RO
     - 0
     - [15:0] samples dropped at the input, wrapping
   * - 0x11
     - JOB_DROPS
     - RO
     - 0
     - [15:0] windows dropped because the ring overran them, and refinement windows that start before their
       channel's search base
   * - 0x12
     - RECORD_DROPS
     - RO
     - 0
     - [15:0] symbol records dropped at the output FIFO
   * - 0x13
     - NO_ROW
     - RO
     - 0
     - [15:0] preambles found with no free row
   * - 0x14
     - MERGED
     - RO
     - 0
     - [15:0] preambles discarded as duplicates of an open burst
   * - 0x15
     - ROWS
     - RO
     - 0
     - [19:0] valid tracked rows, bit r for row r. Bits 15:0 are used and 19:16 read 0 (all 20 bits in the
       five-channel derivative)
   * - 0x18
     - TRANSFORM_CYCLES
     - RO
     - 0
     - [15:0] cycles of the last transform, from job issue to peak result
   * - 0x19
     - BUSY_CYCLES
     - RO
     - 0
     - [23:0] cycles in which the engine had a job, wrapping

Bits outside a register's fields read 0, and writes to them are ignored. Writes to read-only or unused addresses are
accepted and ignored. Reads of unused addresses return 0. Addresses 0x0C to 0x0F are unused in the four-channel
block and 0x0D to 0x0F in the derivative. ID tells the two apart at any time, whatever has been written to the
channel registers, so a host needs no write to identify the block. The counters start from the clk_core reset.
INPUT_DROPS is counted on clk_smp and crosses as a Gray code, so it may lag by a few cycles. It restarts at 0 after
either reset, and a read in the cycle of a clk_smp reset may return any value.

Output stream
-------------

Records leave through an 8-entry output FIFO in the order in which they entered it. A record that enters an empty
FIFO is on sym_data, with sym_valid, from the cycle after it enters, so a read response can transfer four clk_core
edges after its read.

.. list-table::
   :header-rows: 1

   * - Record
     - [31:30]
     - Fields
   * - symbol
     - 00
     - [29:25] row, [24] weak, [23] missed, [22:14] value, [13:7] eps (signed, 1/64 bin), [6:0] symbol count, low seven bits
   * - close
     - 01
     - [29:25] row, [24:23] reason (0 lost, 1 configuration, 2 sample reset, 3 length), [7:0] symbol count
   * - read response
     - 11
     - [29:24] address, [23:0] data

A row is ``4 x channel + slot``, 0 to 15 in the four-channel block and 0 to 19 in the five-channel derivative, where
channel 4 has rows 16 to 19. The first symbol of a burst has symbol count 0, and the close record is the last
record of the burst. A row's next burst starts only after the close record has entered the FIFO.

Admission to the FIFO depends on its occupancy (the number of records in it) plus the number of outstanding reads
(accepted but not yet answered).

.. list-table::
   :header-rows: 1

   * - Entry
     - Admitted when occupancy plus outstanding is
     - Otherwise
   * - Read or write (cfg stream)
     - below 8, which keeps a slot for a read's response
     - not accepted (cfg_ready low)
   * - Symbol record
     - below 7
     - dropped and counted in RECORD_DROPS
   * - Close record
     - below 7, which keeps the slots of the responses
     - waits, and is not dropped

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to CHAN c that changes enable or SF while c is searching or tracking
     - Each tracked burst of c closes with reason 1 (a pending one when its job completes). Search results of c still
       in the engine are discarded. Search restarts at the next window after the write, with the new SF.
   * - Write to CHAN c that changes neither
     - No effect.
   * - Write to ALPHA, SEARCH or TRACK during a transform
     - The new value applies to results that complete more than 4 cycles after the write (ALPHA) or after it
       (the others).
   * - A read while records arrive
     - Admission as above. The response enters the FIFO three cycles after the read is accepted, behind any record
       that entered before it. When a symbol record and a close record are ready in the same cycle, the symbol
       record goes first.
   * - A job for a pending or closing burst
     - Not issued. A pending burst gets its next job only after its write-back.
   * - A close for a pending burst
     - Only the closing bit is set. The write-back and symbol record of the job are discarded, and the close record
       is the last record of the burst.
   * - A tracked window overwritten in the ring
     - The symbol is reported with the missed flag, and the burst goes on (or closes on LOSS_LIMIT).
   * - One of a burst's two refinement windows overwritten, or starting before the channel's search base
     - Counted in JOB_DROPS. No record; the burst goes on from the timing and frequency it has (specification,
       Burst tracker, Refinement at burst open).
   * - Ring read against ring write
     - Never in the same cycle. Reads take the even cycles and writes the odd cycles.
   * - FFT bank read and write at one address
     - Never in the same cycle (in-place schedule, stage bubble).
   * - clk_smp reset alone
     - Samples in the FIFO are discarded, the ring of each channel gets a gap, searches restart, and each tracked
       burst closes with reason 2. Registers and counters on clk_core keep their values (INPUT_DROPS restarts).
   * - clk_core reset alone
     - Everything on clk_core resets and the sample FIFO empties. cfg_ready and sym_valid are low until the
       256-cycle sweep ends. Samples that arrive meanwhile are dropped.
   * - First access after a reset
     - After a clk_core reset, cfg_ready rises at the 259th clk_core edge after rst_core_n rises (two
       synchronizer edges, 256 sweep cycles and one for cfg_ready), or one edge later when the release falls close
       to an edge. A packet offered then is accepted in that cycle. After a clk_smp reset, the first sample taken
       is at the tenth clk_smp edge after rst_smp_n rises.
   * - Inputs during and after reset
     - scan_mode, scan_en and clk_scan must be low while a reset is asserted. cfg_valid, cfg_data and sym_ready
       may be unknown until cfg_ready first rises, the smp inputs until the tenth clk_smp edge after rst_smp_n
       rises, and scan_in and the two capture triggers throughout functional mode. cfg_ready and sym_valid are
       known from the first clk_core edge of a reset on (the four-state reset simulation, tests/reset).
