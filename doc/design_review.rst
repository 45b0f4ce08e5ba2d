=============
Design review
=============

The plan was reviewed against the requirements before design work began, by readers who had
no part in it. Each row below is a fault that was shown with a concrete case, and each fix
is now part of *Specification*. Rows 1 to 10 are the review's findings. Rows A to D come from
a second reading of the plan. The stage in the last column is the one in which the test or
run first comes, as listed in *Verification*, section Stages.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The banks swapped only after a tile's last write-back, about 9 cycles after its last
       beat, and a drained bank had to be cleared. Two dense-only tiles back to back took 265
       cycles for 256 beats, and clearing needed 525 cycles per two tiles, so one beat per
       cycle was never sustained.
     - serious
     - Dense beats write their rows, so no bank is cleared. Tile n+1 starts in the other bank
       as soon as tile n's last beat issues, and its dense row r waits for the drain's read
       of row r. The spacing rule and the forwarding compare include the bank.
     - bench ``sustained`` (``distinct_beats_per_kcycle`` of 1000), tile and drain model
       (RTL)
   * - 2
     - A beat 5 cycles behind a beat of the same row samples its RAM read at the edge that
       writes the row and gets an unknown value, and no stage held the sum any more. It happens
       with a one-cycle ``grad_tvalid`` gap inside a duplicate run, or a tile whose first
       sparse row is 125 to 127.
     - serious
     - A hold register W1 after the write-back. The slice forwards from W and W1 by row and
       bank.
     - accumulate model and its counterexample, bench ``forwarding`` (RTL)
   * - 3
     - ``scan_en`` timed from ``shift_ph0`` with 1.6 ns of input delay reaches slice 1's SE
       pins, which capture at 1.0 ns, with about -1 ns of slack, and slice 2's with about
       -0.2 ns.
     - serious
     - The controller drives the internal scan enable and changes it only while all phases
       is stopped. Those paths are bounded on that reason.
     - sign-off shift mode, setup at both corners (placement), shift simulation (sign-off)
   * - 4
     - Clock muxes selected by ``scan_en`` make a rising edge at each switch back to shift,
       since two of the four phases are always high, so slices 2 and 3 shift one bit off.
     - serious
     - Each domain's test clock is the OR of a gated capture clock and a gated shift phase,
       selected by the static ``test_mode``. The phases are stopped low before any switch.
       The divider and controller flops are not scanned.
     - controller edge count across shift, capture and shift (RTL), shift simulation on the
       final netlist (sign-off)
   * - 5
     - With a tile count of 4, a token of ID 600 got a run but no tag. Its beat took the
       next chunk's first tag and all later beats slipped by one until reset. An ID of
       2\ :sup:`24` or more, a run of 2\ :sup:`14` tokens, a 2,049th run or a lost beat did
       the same.
     - serious
     - Every token yields one tag, a discard tag where it is out of range, out of order or
       not stored. Runs split at 16383 tokens. The issue stage resynchronizes at each tile
       on ``grad_tlast`` and writes missing dense rows as +0.0.
     - bench ``framing`` and ``long_run``, counters read over AHB-Lite and the next
       tile checked (RTL)
   * - 6
     - The fabric flops shifted on ``shift_ph0`` through a short tree (about 200 ps) while
       slice 3's ``shift_ph3`` landed at 440 to 560 ps, so the separation from ``shift_ph3``
       to ``shift_ph0`` was 620 to 760 ps, under 800 ps.
     - serious
     - The fabric root is delayed in shift to land with the core roots, the fabric flops
       count in the phase report, and the chains start on core flops.
     - phase-separation report over all flops at both corners (clock tree)
   * - 7
     - The slice boundary was budgeted 0.60 ns outside and 0.40 ns inside. A shift path from
       ``shift_ph0`` to ``shift_ph1``, or from ``shift_ph3`` to ``shift_ph0``, has 0.80 ns
       at the separation floor less 0.12 ns, so a path built to budget failed by up to
       0.32 ns.
     - serious
     - 0.40 ns outside and 0.25 ns inside, in every mode.
     - flat timing of both levels in shift at both corners (placement)
   * - 8
     - The shift IR case of one slice at four times its power and the rest at leakage missed
       the ``shift_ph0`` quarter, in which the top (about 8,000 to 10,000 flops) shifts with
       slice 0. RAM power was counted for all instances.
     - minor
     - The worst quarter is used, with all flops that shift in it at four times its
       average shift power. The RAMs are idle in shift and count at leakage.
     - shift IR at 1.25 times the power, each quarter (sign-off)
   * - 9
     - Placing each lane's broadcast bits over that lane is impossible for most of the 512
       bits, which feed one lane in BF16 and another, up to about 52 um away, in FP32. The
       review counted 384 such bits. Because one slice macro serves all four ``slice_id`` values, we
       count 448.
     - minor
     - Those pins sit between the two lanes that use them.
     - slice placement and timing at S1, floorplan check of pin sides (placement)
   * - 10
     - The slice clock tree was held to 180 ps, against about 200 to 230 ps with clock gates
       at SS. Sign-off also holds registers on port paths within 50 ps of their clock's mean.
     - minor
     - Insertion split as 350 ps of trunk and 220 ps of slice tree, and the port-register
       bar added to the skew budget.
     - flat insertion and skew report, sign-off clocks check (clock tree)
   * - A
     - An AHB-Lite transfer addressed to the engine during fabric reset was lost but answered
       OKAY. The bus is shared, so another slave can end its data phase (``ahb_hready``
       high) while the master presents a NONSEQ to the engine, which then owns a data phase
       it never performs.
     - serious
     - An address-phase tracker runs through fabric reset, and the engine answers such a
       transfer with the two-cycle ERROR once the reset ends. The same holds for a data
       phase under way when the reset asserts.
     - bench ``ahb`` and ``reset_traffic`` with ``ahb_hready`` driven as another
       slave's, four-state reset check (RTL)
   * - B
     - The test controller could not know when ``shift_ph0`` rises after ``scan_en`` or how
       many shift pulses occur, so a chain could be loaded a bit short or long.
     - serious
     - ``scan_ph0_out`` forwards the top's gated ``shift_ph0``. ``scan_en`` is sampled on
       ``test_clk`` with stated edge numbers, and the controller shifts in complete rounds.
     - controller edge count and bench ``scan_clock`` (RTL), shift simulation on the final
       netlist counting ``scan_ph0_out`` pulses (sign-off)
   * - C
     - One missing or extra ``grad_tlast`` misaligned all later tiles, because nothing in a
       beat said which tile it belonged to.
     - serious
     - A tile sequence number in ``grad_tuser[4:1]``, with the framing rules of
       *Specification*, section Framing.
     - bench ``framing`` with a missing and an extra ``grad_tlast`` and a stale sequence
       number (RTL)
   * - D
     - The sustained run barely contained the peak power case that functional IR sign-off
       needs. In steady state a tile's drain overlaps the next tile's dense beats, not its
       sparse adds.
     - serious
     - Part of the sustained run holds ``drain_tready`` low through one tile's dense beats,
       then sends 128 distinct sparse beats while the other bank drains. The power window is
       taken there.
     - bench ``sustained`` window between ``peak_start_ns`` and ``peak_end_ns`` (RTL),
       functional IR at 1.25 times the power (sign-off)

The review also checked these and found them sound: the column-to-bit mapping in both formats,
the disjoint slices of the two dense halves, the drain order and pin split, the 39-bit run
word with single-port run RAMs, lockup latch timing, cross-phase hold of at least 1 ns, the
540 by 180 um outline with slice heights of 93 to 107 um, pin counts against edge lengths,
the RAM read path, a three-stage FP32 add at SS, and the IR split adding to 3.0%.

One point was left open. The north and south strips carry about 800 and 770 wires at their
busiest cuts, which leaves under 10 um of the height spare (*Specification*, section Strips
and channels). The strips are sized again from the first placement.

AHB-Lite wait state
===================

The AHB-Lite slave was changed after the RTL freeze so that every transfer gets one wait
state (*Specification*, section RTL freeze). The change was reviewed in the same way, from the
requirements and the changed text of *Interface* (section AHB-Lite transfers and the ``ahb_*``
port rows) and *Specification* (sections Resets and RTL freeze). The RTL and the bench were
not read. Edges are numbered as in *Interface*, section AHB-Lite transfers, so the address
phase is taken at edge 0 and edge R is the edge at which the slave leaves fabric reset.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A fabric reset asserted in cycle 3 of an ERROR forces ``ahb_hreadyout`` and
       ``ahb_hresp`` low. The master has seen ``ahb_hresp`` high with ``ahb_hready`` low at
       edge 2, and now sees both low at edge 3, although AHB-Lite requires the next cycle to
       end the transfer with ``ahb_hresp`` still high. After the reset it sees the first ERROR
       cycle again at edge R+1. An assertion late in cycle 2, too late for the forced levels
       to reach edge 2, gives the same sequence, and so does a second reset asserted in cycle
       R+2 of the ERROR that follows a reset.
     - minor
     - Documented as a departure from AHB-Lite, with the RTL unchanged. *Interface*, section
       AHB-Lite transfers, and *Integration*, sections Resets and Register bus, state it and
       require the fabric to assert ``fab_rst_n`` only while the bus is idle towards the
       engine or together with the bus's own reset.
     - bench ``ahb``: fabric reset asserted in cycle 3 of an ERROR, with both outputs low
       until edge R and the whole ERROR in cycles R+1 and R+2 (RTL)
   * - 12
     - A transfer taken at edge R-1 or R, after ``fab_rst_n`` has risen, for example while
       another slave drives ``ahb_hready`` high. *Interface* gives the ERROR after reset to a
       transfer taken "while the reset was asserted" or under way when it asserted, and
       serves transfers from edge R+1 on, so read alone it covers neither of these two.
       *Specification*, section Resets, counts them as taken during the reset.
     - minor
     - Reworded. *Interface*, section AHB-Lite transfers, gives the ERROR to a transfer taken
       at any edge from the fall of ``fab_rst_n`` up to and including edge R, with edges R-1
       and R as the examples. Its response table and section Ports in reset say the same.
     - bench: address phases taken at edge R-1 and at edge R each see ``ahb_hreadyout`` low
       and ``ahb_hresp`` high in cycle R+1 and both high in cycle R+2, and one taken at edge
       R+1 gets OKAY after one wait state (RTL)
   * - 13
     - ``fab_rst_n`` driven by the bus's own reset, which no document rules out. The engine
       then holds ``ahb_hreadyout`` low through every bus reset, while the AMBA 3 AHB-Lite
       Protocol Specification (section Reset) requires every slave to keep HREADYOUT high
       during reset. A protocol checker at the engine's port fails in each reset.
     - minor
     - Documented as a departure from AHB-Lite, with the RTL unchanged. *Integration*,
       section Register bus, allows ``fab_rst_n`` to be the bus reset only if the bus
       multiplexer does not select the engine's response while the bus is in reset, and
       tells a protocol checker at the port to leave HREADYOUT unchecked during a fabric
       reset.
     - bench: ``ahb_hreadyout`` in every cycle of a fabric reset with and without a data
       phase held, as the chosen fix states (RTL)
   * - 14
     - An AHB-Lite access while ``test_mode`` is high. The reset gate is off in test mode and
       the response flops are scan flops, so ``ahb_hreadyout`` and ``ahb_hresp`` follow the
       scan data. *Interface* does not say so, nor that the fabric must leave the engine
       unselected, so a bus left running in scan test with its multiplexer on the engine
       sees wait states and ERRORs that no transfer caused. No transfer in capture mode is
       defined either, which is correct because ``fab_clk`` is not used in test mode.
     - minor
     - Documented. *Interface*, section Test ports, states that no transfer is served while
       ``test_mode`` is high, that the AHB-Lite outputs then follow the scan data, and that
       the fabric must leave the engine unselected until ``test_mode`` is low again.
     - no test, because the statement only limits use

We also worked the following cases through the changed text and found them consistent:
a write of ``SCRATCH`` followed at once by a read of it (new value) and a read followed by a
write (old value), two writes in a row, the next address phase presented in the wait state
and in the first ERROR cycle (taken only at the edge that ends the transfer), a transfer to
another slave that holds ``ahb_hready`` low and one with ``ahb_hsel`` low, IDLE and BUSY with
no wait state, each refused transfer (size, alignment, unmapped address, write to a read-only
register) with OKAY in its wait state and then the two-cycle ERROR, a fabric reset asserted in
cycle 1 or 2 of an OKAY transfer and early in cycle 1 or 2 of an ERROR, a reset released with
no transfer pending, the first transfer after reset at edge R+1, and ``ahb_hrdata`` valid only
in a cycle with ``ahb_hreadyout`` high. A write that lands at edge 1 and is then cut by a reset
in cycle 2 has no lasting effect, because the reset clears every writable register.
