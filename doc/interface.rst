=========
Interface
=========

The engine (``gme_top``) takes token indices and gradient beats on two AXI4-Stream inputs and
returns merged tiles on an AXI4-Stream output, all on ``core_clk``. Its registers sit on an
AHB-Lite slave on ``fab_clk``. The hardened slice (``gme_slice``) is placed four times inside
the top and is described at the end. What the engine does with the data is in
*Specification*. This document gives what is seen at the ports and registers, including the
outcome wherever two requests meet on one address or resource.

Top-level ports
===============

Ports are listed in the order of the module header. Inputs without a clock are asynchronous
or static as stated.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz. Also gives the capture pulses in test mode.
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 800 MHz, asynchronous to ``core_clk``. Not used in test mode, where it
       may run, stop at either level or start at any time.
   * - ``test_clk``
     - in
     - 1
     -
     - Test clock, 1.0 GHz. Runs in test mode, and with ``test_mode`` low before each rise of
       ``test_mode``. The shift phases are divided from it.
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core domain reset, active low. Asserted asynchronously, released inside through a
       synchronizer on ``core_clk``.
   * - ``fab_rst_n``
     - in
     - 1
     - asynchronous
     - Fabric domain reset, active low, released through a synchronizer on ``fab_clk``.
   * - ``idx_tvalid``
     - in
     - 1
     - ``core_clk``
     - Index stream valid.
   * - ``idx_tready``
     - out
     - 1
     - ``core_clk``
     - Index stream ready.
   * - ``idx_tdata``
     - in
     - 32
     - ``core_clk``
     - Token vocabulary ID, unsigned.
   * - ``idx_tlast``
     - in
     - 1
     - ``core_clk``
     - Last token of a batch.
   * - ``grad_tvalid``
     - in
     - 1
     - ``core_clk``
     - Gradient stream valid.
   * - ``grad_tready``
     - out
     - 1
     - ``core_clk``
     - Gradient stream ready.
   * - ``grad_tdata``
     - in
     - 512
     - ``core_clk``
     - 32 BF16 elements or 16 FP32 elements (`Gradient stream`_).
   * - ``grad_tuser``
     - in
     - 5
     - ``core_clk``
     - Bit 0 is the format (1 FP32, 0 BF16). Bits 4 to 1 are the tile sequence number.
   * - ``grad_tlast``
     - in
     - 1
     - ``core_clk``
     - Last beat of a tile.
   * - ``drain_tvalid``
     - out
     - 1
     - ``core_clk``
     - Drain stream valid.
   * - ``drain_tready``
     - in
     - 1
     - ``core_clk``
     - Drain stream ready. It may be low in any cycle.
   * - ``drain_tdata``
     - out
     - 512
     - ``core_clk``
     - 16 FP32 elements of a merged row (`Drain stream`_).
   * - ``drain_tlast``
     - out
     - 1
     - ``core_clk``
     - Last beat of a tile (beat 255).
   * - ``ahb_hsel``
     - in
     - 1
     - ``fab_clk``
     - Slave select. Taken with ``ahb_htrans[1]`` at each edge where ``ahb_hready`` is high.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fab_clk``
     - Write (1) or read (0). Registered at the pin with ``ahb_haddr`` and ``ahb_hsize``.
   * - ``ahb_hready``
     - in
     - 1
     - ``fab_clk``
     - Bus HREADY. It comes from the bus multiplexer and can be driven by another slave.
       No address phase is taken at an edge where it is low.
   * - ``ahb_haddr``
     - in
     - 12
     - ``fab_clk``
     - Byte address inside the engine's 4 KB window.
   * - ``ahb_htrans``
     - in
     - 2
     - ``fab_clk``
     - Transfer type. Only bit 1 is read, so SEQ is taken like NONSEQ and BUSY like IDLE.
   * - ``ahb_hsize``
     - in
     - 3
     - ``fab_clk``
     - Transfer size. Only 2 (32 bits) is accepted.
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fab_clk``
     - Write data, taken at the end of the transfer's wait state.
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fab_clk``
     - Read data, driven from a register. Valid in the last cycle of an OKAY read.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fab_clk``
     - The engine's HREADYOUT, driven from a register and forced low during fabric reset.
       Low in the wait state of each transfer and in the first cycle of an ERROR.
   * - ``ahb_hresp``
     - out
     - 1
     - ``fab_clk``
     - The engine's HRESP (0 OKAY, 1 ERROR), driven from a register and forced low during
       fabric reset.
   * - ``test_mode``
     - in
     - 1
     - asynchronous
     - 0 functional, 1 test. Synchronized inside, so it may change while the clocks run,
       under the tester's rules in *Specification*, section Test clocking.
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - Shift request, sampled through a synchronizer on ``test_clk``. Ignored when
       ``test_mode`` is 0, and held low while ``test_mode`` changes.
   * - ``scan_in``
     - in
     - 8
     - ``shift_ph0``
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 8
     - ``shift_ph3``
     - Scan chain outputs, one per chain.
   * - ``scan_ph0_out``
     - out
     - 1
     - forwarded
     - The top's gated ``shift_ph0``. Low except while the engine shifts.

Stream ports
============

The three streams follow AXI4-Stream with only the signals listed, and all beats are full width.

Index stream
------------

Each beat carries one token's vocabulary ID in ``idx_tdata``. The tokens of a batch are sent
in ascending order, and ``idx_tlast`` is set on the last token of the batch. A batch holds at
least one token. Tokens that break the order, lie outside the vocabulary or do not fit are
discarded and counted as described in *Specification*, section Error handling. A discarded
token still needs its gradient beat on the gradient stream.

Gradient stream
---------------

The gradient beats follow the replay order of *Specification*, section Replay order. For each
tile the host sends 256 dense beats (FP32) and then one sparse beat (BF16) per token whose ID
falls in the tile, with ``grad_tlast`` on the tile's last beat and the tile's sequence number
on each beat.

.. list-table:: ``grad_tuser``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [0]
     - 1 for an FP32 beat (16 elements, one half of a row), 0 for a BF16 beat (32 elements,
       one token's row).
   * - [4:1]
     - Tile sequence number, the tile number modulo 16. Tiles are numbered from 0 at core
       reset and counted over all tiles of all chunks and batches.

.. list-table:: ``grad_tdata`` layout
   :header-rows: 1
   :widths: 25 35 40

   * - Beat
     - Element e (bits)
     - Column of the tile
   * - BF16
     - ``grad_tdata[16e +: 16]``, e = 0 to 31
     - e
   * - FP32, half h
     - ``grad_tdata[32e +: 32]``, e = 0 to 15
     - 16h + e

The k-th dense beat of a tile (k = 0 to 255) carries row k/2, half k%2, so beat 0 holds
columns 0 to 15 of row 0 and beat 1 holds columns 16 to 31 of row 0. A sparse beat adds into
row ID mod 128.

Drain stream
------------

Each tile leaves as 256 beats, two per row for rows 0 to 127 in order, with ``drain_tlast``
on beat 255. Tiles leave in the order in which they were issued.

.. list-table:: ``drain_tdata`` layout
   :header-rows: 1
   :widths: 20 30 50

   * - Beat
     - Columns
     - Bits of column c
   * - 2r
     - 0 to 15 of row r
     - ``drain_tdata[32c +: 32]``
   * - 2r + 1
     - 16 to 31 of row r
     - ``drain_tdata[32(c-16) +: 32]``

For example, column 9 of row 3 is in beat 6 at bits [319:288], and column 20 of row 3 is in
beat 7 at bits [159:128]. All elements are FP32 values. A row that received no sparse beat
drains bit for bit as its dense beat was written.

Throughput
----------

The figures below are measured at the ports by the testbench's sustained run with
``drain_tready`` held high.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Traffic
     - Required
     - Bench figure
   * - Beats of distinct rows, back-to-back tiles
     - 1000 beats per 1000 cycles
     - ``distinct_beats_per_kcycle``
   * - Run of sparse beats to one row
     - 4 cycles per beat (at most 5)
     - ``duplicate_cycles_per_beat``

``grad_tready`` is low only for these reasons: the domain is in reset, the beat's tag has not
yet been replayed, the spacing rule holds back a beat of the same row and bank, a stalled
drain holds back the dense rows of the next tile, or a short tile's remaining dense rows are
being zero-filled and its remaining tags dropped. The issue stage takes no beat during the
fill, so once its two-beat input buffer is full, ``grad_tready`` stays low until the fill
ends. ``idx_tready`` is low during core reset and until the core has a configuration after
it. Otherwise only the first token of a batch waits, while both run RAMs hold batches whose
replay has not ended. The tokens of an open batch are never held back. The host must not make
either input stream wait for the other, because a batch is only replayed once its last token
is in, and a third batch is only taken once the first has replayed.

Register interface
==================

AHB-Lite transfers
------------------

The engine takes an address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
all high at a rising edge of ``fab_clk``. NONSEQ and SEQ transfers are treated alike, one
word each, and every transfer taken gets exactly one wait state. The engine registers the
address phase at its pins, decodes it in the wait state, and drives ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` from registers. IDLE and BUSY transfers are not taken, so
they get OKAY with no wait state. Outside its own data phases and outside fabric reset,
``ahb_hreadyout`` is high and ``ahb_hresp`` is low. The responses are:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Transfer
     - Response
   * - IDLE or BUSY
     - OKAY, no wait state
   * - Read or write of a mapped register, ``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0
     - OKAY after one wait state
   * - ``ahb_hsize`` other than 2
     - ERROR after one wait state, no effect
   * - ``ahb_haddr[1:0]`` not 0
     - ERROR after one wait state, no effect
   * - Address not in the register map
     - ERROR after one wait state, no effect
   * - Write to a read-only register
     - ERROR after one wait state, no effect
   * - Address phase taken at any edge from the fall of ``fab_rst_n`` up to and including
       edge R (below), or data phase under way when ``fab_rst_n`` falls and held by the
       engine (``ahb_hready`` low) up to edge R
     - ERROR with no wait state once the reset has ended, no effect

We number the edges of ``fab_clk`` from the one at which the address phase is taken (edge 0),
and cycle n is the cycle that ends at edge n. The data phase then looks like this:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - OKAY
     - ERROR
   * - 1
     - ``ahb_hreadyout`` low, ``ahb_hresp`` low (wait state)
     - ``ahb_hreadyout`` low, ``ahb_hresp`` low (wait state)
   * - 2
     - ``ahb_hreadyout`` high, ``ahb_hresp`` low, read data on ``ahb_hrdata``
     - ``ahb_hreadyout`` low, ``ahb_hresp`` high
   * - 3
     -
     - ``ahb_hreadyout`` high, ``ahb_hresp`` high

An OKAY transfer ends at edge 2 and an ERROR at edge 3, and the next address phase can be taken
at that same edge. Back to back, the engine completes one transfer every two cycles.

A write takes ``ahb_hwdata`` at edge 1, at the end of the wait state, and the register holds
the new value from edge 1 on. AHB-Lite already requires the master to hold the write data
valid through the whole data phase. A read samples the register at edge 1 and drives it on
``ahb_hrdata`` in cycle 2, the only cycle in which ``ahb_hrdata`` is valid. A refused transfer
writes nothing. Unused register bits read 0, and bits written to them are ignored.

For example, a write of ``SCRATCH`` followed at once by a read of it runs as below. The read
returns the new value, because the write lands two edges before the read samples the
register. A read followed at once by a write of the same register returns the old value for
the same reason.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Taken at the edge
     - In the cycle that follows
   * - 0
     - address phase of the write
     - ``ahb_hreadyout`` low
   * - 1
     - ``ahb_hwdata`` into ``SCRATCH``
     - ``ahb_hreadyout`` high
   * - 2
     - end of the write, address phase of the read
     - ``ahb_hreadyout`` low
   * - 3
     - ``SCRATCH`` into the read data register
     - ``ahb_hreadyout`` high, the new value on ``ahb_hrdata``
   * - 4
     - end of the read
     -

After a fabric reset the slave leaves reset at edge R, the second rising edge of ``fab_clk``
after ``fab_rst_n`` rises. A transfer whose address phase is taken at any edge from the fall
of ``fab_rst_n`` up to and including edge R gets the ERROR. This includes edges R-1 and R,
although ``fab_rst_n`` is already high at both. For example, another slave can end its data
phase at edge R-1 with ``ahb_hready`` high while the master presents a NONSEQ to the engine,
and that transfer gets the ERROR. A transfer whose data phase is under way when ``fab_rst_n``
falls gets the ERROR if the engine holds it, with ``ahb_hready`` low, up to edge R. If an edge
with ``ahb_hready`` high comes during the reset instead, as when the bus's own reset moves the
multiplexer to another slave, the data phase ends at that edge and no ERROR follows. The ERROR
starts at once after edge R, with ``ahb_hreadyout`` low and ``ahb_hresp`` high in cycle R+1
and both high in cycle R+2, and the transfer ends at edge R+2. If no such transfer is pending,
``ahb_hreadyout`` rises at edge R, and a transfer taken from edge R+1 on is served as above.

A fabric reset in the second cycle of an ERROR departs from AHB-Lite. The reset forces
``ahb_hreadyout`` and ``ahb_hresp`` low, so a master that has seen the first ERROR cycle then
sees a cycle with both low, where AHB-Lite requires the second ERROR cycle. The transfer gets
the whole two-cycle ERROR again after the reset, in cycles R+1 and R+2. The same happens when
``fab_rst_n`` falls late in the first ERROR cycle, too late for the forced levels to reach the
edge that ends it, and when a second reset falls in cycle R+2 of the ERROR that follows a
reset. The fabric must therefore assert ``fab_rst_n`` only while the bus is idle towards the
engine (no data phase of a transfer to the engine under way), or together with the bus's own
reset as described in *Integration*, section Register bus.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 9 22 8 13 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x474D4501
     - [31:0] identification
   * - 0x004
     - ``TILES``
     - RW
     - 0
     - [16:0] tile count minus one (1 to 131072 tiles)
   * - 0x008
     - ``CHUNKS``
     - RW
     - 0
     - [15:0] chunk count minus one (1 to 65536 chunks)
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] ``CORE_READY``, the core is out of reset and has a configuration. [1] ``BUSY``, a
       batch is being built or replayed, a gradient beat waits in the issue stage, or a tile
       is in the pipeline, draining, or not yet closed (`Crossing to the core`_).
   * - 0x010
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free for software
   * - 0x020
     - ``DISCARD_RANGE``
     - RO
     - 0
     - tokens discarded for their ID
   * - 0x024
     - ``DISCARD_ORDER``
     - RO
     - 0
     - tokens discarded for breaking the order
   * - 0x028
     - ``DISCARD_FULL``
     - RO
     - 0
     - tokens discarded because the batch's run words were used up
   * - 0x02C
     - ``RUN_SPLITS``
     - RO
     - 0
     - run words opened because a run reached 16383 tokens
   * - 0x030
     - ``BEATS_FORMAT``
     - RO
     - 0
     - beats whose format bit disagreed with their tag
   * - 0x034
     - ``BEATS_EXTRA``
     - RO
     - 0
     - beats dropped after their tile's last tag
   * - 0x038
     - ``BEATS_STALE``
     - RO
     - 0
     - beats dropped for a sequence number of neither the current nor the next tile
   * - 0x03C
     - ``TILES_SHORT``
     - RO
     - 0
     - tiles closed with tags left
   * - 0x040
     - ``TILES_UNTERMINATED``
     - RO
     - 0
     - tiles closed by a beat of the next tile
   * - 0x044
     - ``TILES_DRAINED``
     - RO
     - 0
     - tiles whose last drain beat has been accepted
   * - 0x048
     - ``BATCHES``
     - RO
     - 0
     - batches whose last token has been accepted

The event behind each counter is defined in *Specification*, section Error handling. The
counters are 32 bits wide, wrap, and are cleared by core reset only. ``ID``, ``STATUS`` and
the counters are read-only. The offsets 0x014 to 0x01C and 0x04C to 0xFFC are unmapped.

Crossing to the core
--------------------

The registers live in the fabric domain. A request and acknowledge loop runs all the time
between the two domains. Each round carries ``TILES`` and ``CHUNKS`` to the core together and
brings back a snapshot of ``BUSY`` and the counters, taken at one ``core_clk`` edge. With
``core_clk`` at 1.0 GHz and ``fab_clk`` at any rate up to 800 MHz, the timing seen by
software is:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Bound
   * - A write of ``TILES`` or ``CHUNKS`` reaches the core
     - within 64 ``fab_clk`` cycles
   * - Age of a value read from ``STATUS`` or a counter, counted from the edge at which
       ``BUSY`` or the counter takes its event (below)
     - at most 64 ``fab_clk`` cycles
   * - Reads of ``STATUS`` and counters are unpredictable
     - from the assertion of either reset until 64 ``fab_clk`` cycles after its release

The core samples its configuration when a batch's first token is accepted. A new value
applies from the first batch whose first token is accepted after the value has reached the
core. Software that changes ``TILES`` or ``CHUNKS`` therefore writes both and waits 64
``fab_clk`` cycles before it sends the first token of the batch that must use them. The core
always holds a configuration that the fabric side held at some time, never a mix of bits from
two values.

The counters and ``BUSY`` take their events at these ``core_clk`` edges, counted from the
event's own edge as edge 0:

.. list-table::
   :header-rows: 1
   :widths: 34 52 14

   * - Register
     - Event at edge 0
     - Taken at edge
   * - ``DISCARD_RANGE``, ``DISCARD_ORDER``, ``DISCARD_FULL``, ``RUN_SPLITS``, ``BATCHES``
     - handshake of the token on the index stream
     - 4
   * - ``BEATS_FORMAT``, ``BEATS_EXTRA``, ``BEATS_STALE``, ``TILES_SHORT``,
       ``TILES_UNTERMINATED``
     - the issue stage takes the beat from its two-beat input buffer, or closes the tile on
       a beat of the next tile at the head of that buffer
     - 2
   * - ``TILES_DRAINED``
     - handshake of the tile's last drain beat
     - 2
   * - ``BUSY``
     - handshake on the index or gradient stream
     - 1

The issue stage can take a beat at any time after its handshake, for example only once a zero
fill that waits for a stalled drain has ended, so the counts of the issue stage have no fixed
delay from the port. ``BUSY`` stays 1 until every count of the work has been taken, and falls
at the earliest at the edge that takes the last one. For example, when the last drain beat of
the last tile is accepted at edge 0 with nothing else in the engine, ``TILES_DRAINED`` counts
it and ``BUSY`` falls at edge 2. A snapshot that shows ``BUSY`` = 0 therefore holds in every
counter every event of the tokens and beats accepted at least two ``core_clk`` edges before
the snapshot is taken. Software that starts a read of ``STATUS`` at least 64 ``fab_clk``
cycles after its last token and gradient beat were accepted, and gets ``BUSY`` = 0, reads
exact counts from then on until it sends more.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write to a register, then a read of it in the next transfer (the read's address phase
       overlaps the write's data phase)
     - The read returns the new value.
   * - Two writes to one register in consecutive transfers
     - The second value stays.
   * - Read, then a write of the same register in the next transfer
     - The read returns the old value.
   * - Write of ``TILES`` or ``CHUNKS`` while the engine is busy
     - The register reads back the new value at once. Batches whose first token was already
       accepted keep the configuration they sampled. The new value applies as described in
       `Crossing to the core`_.
   * - Write of ``SCRATCH`` while the engine is busy
     - Takes effect at once. The engine does not use it.
   * - Write to a counter, ``STATUS`` or ``ID``
     - ERROR. The counter keeps counting.
   * - A sparse beat and an earlier beat of the same row and bank that reach a common slice
     - The later beat waits for the spacing rule of *Specification*, section Forwarding loop,
       with ``grad_tready`` low as needed. The drained row is the dense value plus the sparse
       beats added one at a time in arrival order.
   * - The two dense halves of one row
     - They reach disjoint slices and issue on consecutive cycles.
   * - A dense write of row r into a bank and the drain read of row r of the previous tile in
       that bank
     - The drain read comes first and returns the previous tile's value, because the write
       waits for it.
   * - A read and a write of one RAM row at the same edge
     - Never used. The RAM returns an unknown value for such a read, so the slice takes the
       value from its hold register instead (*Specification*, section Forwarding loop), and
       the drain does not read a row that can be written on the same edge.
   * - An accumulate read and a drain read of one bank at the same edge
     - Does not happen. The drain reads the bank of the previous tile. A tile's sparse beats
       follow its dense beats, which wait for the drain, and the drain's last read of the
       bank comes before the first sparse read (*Specification*, section Tile overlap and
       drain).
   * - Core reset during a stream transfer
     - See `Ports in reset`_. Beats, tags and tiles in flight are lost, and the host restarts
       with a new batch and tile sequence number 0.
   * - Fabric reset during an AHB-Lite transfer
     - No effect. The transfer gets the ERROR after the reset if the engine holds its data
       phase (``ahb_hready`` low) up to edge R, and ends with no ERROR at an edge with
       ``ahb_hready`` high during the reset otherwise (`AHB-Lite transfers`_).

Ports in reset
==============

No port accepts a transfer while the logic behind it is in reset. The ready and valid
outputs are forced low as soon as the reset port is asserted, without waiting for a clock
edge, so no handshake completes at any edge at which the reset is low. They stay low until
the logic behind the port, the slices included, has left reset.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Port
     - While its domain is in reset
     - After release
   * - ``idx_tready``
     - low
     - Stays low until the core has received a configuration (``STATUS.CORE_READY``).
   * - ``grad_tready``
     - low
     - High. Once the issue stage's two-beat input buffer is full, low until the tile's first
       tags have been replayed.
   * - ``drain_tvalid``
     - low. A drain beat that was offered but not accepted is withdrawn, so the consumer
       must not rely on it.
     - Low until a tile has been merged.
   * - ``ahb_hreadyout``
     - low, with ``ahb_hresp`` low
     - High, after the two-cycle ERROR if a transfer was taken from the fall of
       ``fab_rst_n`` up to and including edge R, or was under way when it fell and held by
       the engine (``ahb_hready`` low) up to edge R (`AHB-Lite transfers`_).
   * - ``scan_ph0_out``
     - not affected
     - not affected

A reset of one domain leaves the other running. During a core reset alone the registers stay
accessible, ``CORE_READY`` reads 0 from the third ``fab_clk`` edge after the assertion, through
a synchronizer of the core reset, and the configuration is kept on the fabric side and sent
to the core again after release. During a fabric reset alone the core keeps running with the
configuration it has. The minimum length of each reset
and what it clears are given in *Specification*, section Resets. In test mode the
``test_mode`` pin holds both resets inactive inside, so the scan chains control all flops and
the port gates above are off. Both resets are asserted before ``test_mode`` falls, so the
outputs are forced low again from the fall.

Test ports
==========

``test_mode`` selects the test clocks for all domains. It may change while ``core_clk``,
``fab_clk`` and ``test_clk`` run, and the roots follow it a few edges of their own clock late.
With ``test_mode`` high, a rise of ``scan_en`` starts shifting and a fall ends it and triggers
one capture of two ``core_clk`` pulses. The sequence, the edge numbers, the waits and the
tester's rules, among them that every port is idle from before ``test_mode`` rises until both
resets have been released after it falls, are given in *Specification*, section Test
clocking. ``scan_in`` is sampled on ``shift_ph0`` and ``scan_out`` changes after
``shift_ph3``. ``scan_ph0_out`` pulses once per shift round, so the tester can count shifts
and align its strobes to it. Chain counts, lengths and lockups are in *Integration*, section
Test controller.

No AHB-Lite transfer is served while ``test_mode`` is high. The response flops are scan flops
and the reset gate is off, so ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` show the
state of those flops, which is scan data after a shift and what the captures left otherwise,
and can show wait states and ERRORs that no transfer caused. The fabric must start no
transfer to the engine and ignore those outputs, with the bus multiplexer on another slave,
from before ``test_mode`` rises until ``fab_rst_n`` has been released after it falls. The
stream ports' ready and valid outputs behave in the same way, so ``idx_tvalid`` and
``grad_tvalid`` stay low, and the drain's sink holds ``drain_tready`` low or ignores every
beat offered, until ``core_rst_n`` has been released.

Slice ports
===========

Each slice has one clock port and registers each input in its first stage next to the pin.
Each output comes straight from a register. The top has a register on its side of each
slice port, so each crossing of the slice boundary is a single register-to-register path.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ``core_clk`` in functional and capture modes, the slice's shift phase in shift
       (``shift_ph`` k for slice k)
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, already synchronized by the top
   * - ``test_mode``
     - in
     - 1
     - The top's ``test_mode`` pin
   * - ``scan_en``
     - in
     - 1
     - The controller's internal scan enable. Drives all SE pins and clock-gate test enables
       of the slice.
   * - ``scan_in``
     - in
     - 8
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - Chain outputs
   * - ``slice_id``
     - in
     - 2
     - Strap, tied to k in the top for slice k
   * - ``bcast_valid``
     - in
     - 1
     - A beat is present
   * - ``bcast_data``
     - in
     - 512
     - The gradient beat as received
   * - ``bcast_row``
     - in
     - 7
     - Row of the tile
   * - ``bcast_fp32``
     - in
     - 1
     - 1 for a dense FP32 beat, 0 for a sparse BF16 beat
   * - ``bcast_half``
     - in
     - 1
     - Half of the row for a dense beat
   * - ``bcast_bank``
     - in
     - 1
     - Accumulator bank
   * - ``drain_req_valid``
     - in
     - 1
     - Drain read request
   * - ``drain_req_row``
     - in
     - 7
     - Row to read
   * - ``drain_req_bank``
     - in
     - 1
     - Bank to read
   * - ``drain_rsp_valid``
     - out
     - 1
     - High exactly 3 cycles after ``drain_req_valid`` was high at the pin
   * - ``drain_rsp_data``
     - out
     - 256
     - Columns 8s to 8s+7 of the row, column 8s+j at ``[32j +: 32]``

Lane j of slice s holds column 8s+j and takes these bits:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Lane j of slice s takes
   * - BF16
     - ``bcast_data[128s + 16j +: 16]``
   * - FP32, half equal to ``slice_id[1]``
     - ``bcast_data[256(s%2) + 32j +: 32]``
   * - FP32, other half
     - nothing, the beat is ignored

A dense beat therefore reaches two slices and a sparse beat all four. The top keeps these
rules at the slice pins:

* A beat keeps the spacing rule (*Specification*, section Forwarding loop) from an earlier
  beat with the same row and bank that the slice also takes.
* A drain read and a sparse read of the same bank are not sampled by the RAM at the same
  edge. The edges follow from the stage timing in *Specification*, section Forwarding loop.
* A drain read of a row is sampled by the RAM at an earlier edge than any write of that row
  and bank by a later tile, and after the last write of its own tile.

While ``scan_en`` is high the RAM read and write enables are held low. ``rst_n`` clears all
valid and control bits. Data registers and bank contents are not reset.
