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
       phase under way when the reset asserts and held by the engine until it ends.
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

Single-gate clock roots
=======================

The clock controller was changed after the RTL freeze so that the functional clock and the
capture pulses pass the same ICG and root cell at each core root. This section covers
*Specification*, section Test clocking and the second change listed in its section RTL
freeze, as changed for the single-gate roots, against the requirements. It was an independent
review of the documents, made from the requirements and the changed *Specification* alone,
which was read whole. The RTL, the constraints, the bench and the other documents were not
read. Counts of edges assume the nominal rates, and a synchronizer is taken to need two or
three edges of its own clock. Every row is open until the specification answers it.

.. list-table::
   :header-rows: 1
   :widths: 4 13 37 8 30 8

   * - No.
     - Section
     - Finding
     - Severity
     - Proposed fix
     - State
   * - 15
     - RTL freeze
     - The entry quotes 600.4 ps of functional and 650.9 ps of capture insertion against the
       600 ps limit. By its own table the functional path gains 7.6 ps at a slice root (74.4
       to 82.0 ps against the AO22x2 that was in the layout) and 7.5 ps at the top core root.
       The far slice sets the insertion with no delay cell to give back, so both modes come
       to about 608 ps (650.9 ps less 36.0 ps gives 615 ps). The change makes the two modes
       equal but leaves both over the limit, and neither the entry nor the trunk budget in
       section Insertion and skew (330 ps with the controller cells) gives the figure
       expected after it.
     - fault
     - Give the expected routed insertion in both modes and recover the 8 ps together with
       the 0.4 ps already over, for example with a stronger core gate ahead of each AO21x2
       or a trunk to slice 3 with one stage fewer. Update the trunk budget to match, and say
       that the limit is still missed until a clock report shows otherwise.
     - fixed in part. The RTL keeps RVT cells, since the kit has RVT simulation models only. The
       LVT twins of the gates and root cells (14.5 ps less) and a ``fab_clk`` port buffer are
       listed for the flow, and *Specification*, RTL freeze, gives about 595 to 602 ps in both
       modes, 550 to 557 ps once the near trunks lose their 45 ps, and the limit as unmet
       until a clock report shows it
   * - 16
     - Test clocking, Mode changes
     - The text says the roots follow a change of ``test_mode`` three edges late, or four
       when the change meets an edge of the synchronizer's clock, but the table and rules 3
       and 5 count three only. Failing case: ``fab_clk`` runs on, ``test_mode`` rises at a
       ``fab_clk`` edge, so the fabric gate's enable flop falls only at the fourth edge, and
       the tester stops ``fab_clk`` high just after that edge, as rule 3 allows after four
       cycles. The ICG's latch is closed while its clock is high and keeps the enable at 1,
       so the fabric root stays high and the fabric flops get no shift or capture edge for
       the whole session. In the same case a transfer on the fourth ``core_clk`` edge after
       the rise may or may not be taken, which rule 5 does not cover.
     - fault
     - Write "three or four" in the table and in rule 5. In rule 3, let ``fab_clk`` stop high
       only after at least five rising edges have followed the rise of ``test_mode``. Have
       the partners end their transfers before ``test_mode`` rises instead of relying on the
       functional edges after it.
     - fixed in the design. ``capture_ack`` moves one cycle after ``core_enable`` falls and
       ``fabric_block`` shuts ``fab_clk`` out of the fabric root in test mode, so no clock
       stopped at either level holds a root high and ``fab_clk`` is free. The table says three
       or four, and rule 2 ends all transfers before the rise. Test: the clock-edge test, with
       clocks stopped high on the edge at which a gate's enable falls
   * - 17
     - Test clocking, Roots
     - The test enables of the controller's gates are tied low, yet the next paragraph has
       ``scan_en_int`` driving all clock-gate test enables, and the modes table has the
       clock gates held open in shift. The core and fabric gates must be closed in shift,
       because an open core gate adds ``core_clk`` edges to every root through the OR input.
       A constraint or check written from the broader sentence would hold them open.
     - gap
     - Say that ``scan_en_int`` drives the test enables of the engine's clock gates, and that
       the core and fabric gates have theirs tied low and are closed in shift. Word the shift
       row of the modes table the same way.
     - fixed. Roots says which gates ``scan_en_int`` holds open and that the controller's seven
       are closed in shift, and so does the modes table
   * - 18
     - Test clocking, Roots, and RTL freeze
     - In capture the fabric flops share ``core_clk`` with the core flops. The fabric root's
       capture arrival (97.9 ps) is now 12.8 ps after the top core root's (85.1 ps), where
       both were 121.2 ps before, and 19.7 ps after its own functional arrival. That
       functional arrival rose 28.0 ps (50.2 to 78.2 ps), which the entry does not mention.
       No section says in which mode the fabric taps are delayed to the target, so the
       capture skew between fabric and core flops, the 20 ps skew margin that holds the top's
       own flops and the 50 ps port-register bar for the AHB-Lite registers in capture
       cannot be checked.
     - gap
     - State the mode in which the fabric taps are balanced, and give the capture skew
       between fabric and core flops and the AHB-Lite register spread in capture after the
       change. If they do not fit, speed up the fabric root's capture path (its core gate
       and pin B) rather than move the fabric taps, which would undo the functional match.
     - fixed. The fabric taps are balanced in functional mode. The fabric flops' capture offset
       is 33.0 ps before, 13.0 ps with the RVT cells and 0.3 ps with the flow items, with the
       capture pulses on pin C of an AO221 (RTL freeze). Changed since: routed, the fabric
       flops landed 37 to 43 ps ahead of the core in capture (run 121), and from tree design G
       on the fabric taps are balanced on ``core_clk`` through pin C (Clocking, Insertion and
       skew)
   * - 19
     - Test clocking, Roots, and Clocking, Phase separation
     - The shift path changed too. The OR2x2 ahead of the root is gone, the core roots take
       their phase on pin A1 of an AO21x2, and the fabric root on pin A1 of an AO211x2, a
       different cell. No shift arrival is given before or after, so neither the phase
       separation case (848 ps with about 48 ps left for the divider's output cells) nor the
       hold of chain hops between fabric and top core flops, which shift on ``shift_ph0``
       through different root cells, can be checked. The delay that brings the fabric root
       to the core roots in shift is not placed either. Behind the root it also moves the
       fabric's functional and capture clocks, and ahead of pin A1 it does not.
     - gap
     - Add the shift arrival at each root pin to the table in RTL freeze, give the mismatch
       between the AO211 and AO21 paths from pin A1 against the 48 ps, and say where the
       fabric root's shift delay sits.
     - fixed. RTL freeze gives the shift arrival at every root pin, and Phase separation says
       that the fabric delay sits behind the root in its taps and that the fabric flops land
       24.6 ps (9.6 ps with the flow items) after the top core flops, against the 48 ps
   * - 20
     - Test clocking, Shift and capture
     - The capture handshake is given only as a request synchronized into ``core_clk`` and an
       acknowledge back, with ``capture_ack`` high in functional mode and a rise taken once
       it has fallen. Whether it is a four-phase or a toggle handshake is not said, nor the
       level of ``capture_ack`` when the core side is idle in test mode. The bound of 22
       edges to an idle controller depends on it. A toggle handshake is idle by about edge
       20, while a four-phase one, which also waits for the acknowledge to fall, needs about
       26.
     - gap
     - Specify the handshake, with its signals, their levels in each state and the
       synchronizer depths, and derive the idle bound from the worst case of each crossing.
     - fixed. Shift and capture gives the four-phase handshake with its levels and
       synchronizers and derives the bounds. Idle is at most 18 ``test_clk`` plus 11
       ``core_clk`` cycles after the fall, 29 at the nominal rates, not 22
   * - 21
     - Test clocking, Mode changes, rule 1
     - Rule 1 clears the divider from its power-up state, but nothing is said of the core
       side. The capture sequencer, ``core_enable``, ``capture_enable`` and ``capture_ack``
       are reset by neither port, and no bound is given within which they reach idle in test
       mode. A tester that starts ``core_clk`` only after ``test_mode`` has risen cannot tell
       from the text whether a core gate can be open or a capture pulse can come that no
       request caused.
     - gap
     - Add to rule 1 a number of ``core_clk`` cycles with ``test_mode`` low before the first
       rise, or state the number of ``core_clk`` cycles within which the sequencer reaches
       idle in test mode from any state.
     - fixed. Rule 1 runs ``core_clk`` and ``test_clk`` for 4 cycles each with ``test_mode``
       low before each rise
   * - 22
     - Test clocking, Mode changes, the tester's rules
     - The rules set no minimum time for ``scan_en`` low between a fall and the next rise,
       although a new rise is taken only once the controller is idle, up to 22 edges after
       the fall, so a tester that counts edges from its own rise miscounts if it rises
       earlier. Rule 2 says ``core_clk`` must run in test mode, but not whether it may stop
       during shift, and nothing says when ``test_clk`` may stop. A ``test_clk`` stopped in
       the middle of a round leaves a phase high at its roots. The counts hold only at the
       nominal rates, and rule 2 adds ``core_clk`` cycles to ``test_clk`` cycles, which no
       longer holds if the tester runs ``core_clk`` slower for a stuck-at capture.
     - gap
     - Require ``scan_en`` to stay low for at least 22 ``test_clk`` cycles after a fall.
       State when each clock may stop (``test_clk`` with the controller idle, ``core_clk``
       with no capture pending, if the design allows that) and give the waits in time or for
       a stated range of rates.
     - fixed. Rule 3 gives the wait before the first rise and after each fall in cycles of both
       clocks. ``core_clk`` and ``test_clk`` may run slower or pause at either level at any
       point, and ``fab_clk`` is free
   * - 23
     - Test clocking, Shift and capture
     - The paths from ``scan_en_int`` to the SE pins, the clock-gate test enables and the
       slices' ``scan_en`` ports are said to be bounded, but no bound is given. The event
       table leaves 5 ``test_clk`` cycles from its rise to the first ``shift_ph0`` at the
       divider and at least 7.1 ns from its fall to the first capture edge, so the
       constraint and the shift simulation's check need one figure.
     - gap
     - Give the maximum delay from ``scan_en_int`` to every SE and TE pin and the slice
       ports, below the 5 ns less setup, with its reason, once and in this section.
     - fixed. Shift and capture gives the 4.88 ns bound from ``scan_en_int`` once, with its
       reason
   * - 24
     - Resets, and Test clocking, Mode changes, rule 5
     - The gates now pass no edge for three or four ``core_clk`` and ``fab_clk`` edges after
       a fall of ``test_mode``, and possibly after power-up while the enable flops settle,
       but the minimum reset lengths are counted at the ports. It is not said whether the
       resets are held off in test mode by the ``test_mode`` pin or by a synchronized copy.
       With the pin, a reset asserted when ``test_mode`` rises is released asynchronously
       within the edges that rule 5 calls functional. Rule 5 keeps the partners idle for
       three cycles after a fall only, but the flops that gate ``idx_tready``,
       ``grad_tready`` and ``drain_tvalid`` hold scan data until the root clocks them under
       reset, so a partner that starts earlier can meet a ready or a valid that no logic
       meant.
     - gap
     - Count each reset's minimum length in edges at the roots, from the first edge that
       passes. Say which copy of ``test_mode`` holds the resets off. In rule 5, have both
       resets asserted before ``test_mode`` falls and the partners idle from the fall until
       both resets have been released.
     - fixed. Resets counts the lengths at the roots (20 cycles from power-up or from a fall of
       ``test_mode``) and names the pin as what holds the resets off. Rules 2 and 5 assert both
       resets before the fall and keep the partners idle until they are released
   * - 25
     - Test clocking, Shift and capture
     - The divider and controller flops are not scanned and the test enables of the core and
       fabric gates are tied low, but nothing says how the new logic is covered or that it is
       left out. The shift and capture tests exercise the core gates, ``core_enable`` and
       pins A1 and B of every root, since a fault there stops or corrupts shift or capture.
       The fabric gate, its ``gme_sync`` and enable flop, pin C of the AO211 and the
       ``test_mode`` input of each root's AND are used only in functional mode or only to
       block, so no scan pattern observes them, and a fabric gate stuck closed passes the
       scan test.
     - gap
     - List the controller's cells as left out of the scan fault list, with the reason that
       they make the test clocks, name what the chain and capture tests cover of them, and
       state the test that covers the functional fabric clock path (for example an
       AHB-Lite write and read after test mode, in the bench and on the tester).
     - fixed. Testability of the controller lists what is left out of the fault list and what
       the chain and capture tests cover, with a ``SCRATCH`` write and read after test mode
       for the functional fabric clock path, in the testbench and on the tester
   * - 26
     - Test clocking, Roots
     - No section says which clocks each mode's timing defines at the roots. Before the
       change the root mux chose by mode, so a case value on ``test_mode`` removed
       ``fab_clk`` in capture and shift. Now ``fab_clk`` reaches the fabric root through pin
       C and a gate whose enable is a flop, which no case value on a port blocks, so a
       constraint set that defines ``fab_clk`` in capture times the fabric flops on both
       clocks. ``core_clk`` reaches every root in shift through the core gates, as it did
       through the capture gates before.
     - gap
     - State for each mode the clocks defined at the roots and how the others are removed,
       by leaving them undefined in that mode or by a case value on the gate's enable pin
       with its written reason.
     - fixed. The table Clocks at the roots gives each mode's clocks and the case values that
       remove the others, and the capture and shift constraints now hold B2 at 0
   * - 27
     - Test clocking, Roots and Mode changes
     - ``capture_enable`` is named but not defined. It is not said whether it is a flop,
       whether it is high in exactly the two cycles in which ``core_enable`` is high in test
       mode, or whether the ``test_mode`` that gates it is the pin or a synchronized copy. The
       sentence that every gate's enable follows ``test_mode`` through a synchronizer and one
       more flop does not hold for the fabric root's core gate. ``gme_clock_and`` is listed
       among the wrappers with no cell and no place in the text. The table of cells to each
       root leaves out the BUFx12f at the ``core_clk`` and ``test_clk`` pins, does not say
       whether ``fab_clk`` has one, and does not say that the top core root takes
       ``u_phase_buf_0``.
     - editorial
     - Define ``capture_enable`` in Roots, except the fabric root's core gate from the
       synchronizer sentence, give ``gme_clock_and`` its cell and use, and complete the
       table.
     - fixed. Roots defines ``capture_enable`` and ``fabric_block``, the synchronizer sentence
       leaves out the pins that follow ``test_mode`` directly, the wrapper list gives
       ``gme_clock_and`` its cell and use, and the cell table has the port buffers and
       ``u_phase_buf_0``
   * - 28
     - Test clocking
     - Some figures stand twice or in two forms. Shift and capture says the divider is
       cleared within 22 ``test_clk`` cycles, rule 1 after 4 cycles with ``test_mode`` low,
       and neither says which case the other covers. The 22 edges stand in the event table
       and again in rule 4, and the three-edge behaviour in the text, the table, rule 5 and
       the last paragraph of RTL freeze.
     - editorial
     - State each figure once with its condition (4 cycles with ``test_mode`` low, 22 edges
       in test mode once ``scan_en`` is low) and refer to it elsewhere. The last paragraph
       of RTL freeze can point to Mode changes.
     - fixed. The 4 cycles stand in rule 1, the bounds once in Shift and capture and the three or
       four edges once in Mode changes, and RTL freeze points there
   * - 29
     - Clocking, Insertion and skew, and Top size by unit
     - The lockup latch paragraph now says the two clock paths part at the root cell. Each
       slice has its own root cell and core gate, so in functional and capture modes the
       paths part at the ``core_clk`` pin buffer, ahead of the gates, and in shift at the
       ``test_clk`` pin buffer. The run 29 table still lists six capture gates and six root
       muxes in ``u_clock_reset``, which was right for that run but is no longer the design.
     - editorial
     - Say where the paths part, and mark the clock and reset row of the run 29 table as the
       controller before this change.
     - fixed. The lockup paragraph says where the paths part in each mode, and the run 29 row
       is marked as the controller before the change

The following cases were worked through the changed text and found consistent:

* each root through a rise and a fall of ``test_mode`` with all three clocks running, where
  the gates open and close between whole pulses and the AND input changes only while its
  phase is low,
* shift to capture and back, where the last ``shift_ph3`` pulse ends at the divider one edge
  before ``scan_en_int`` falls and the first capture edge comes at least 7.1 ns after it,
* the 8 ``test_clk`` cycles of rule 2, which cover four ``core_clk`` and three ``test_clk``
  cycles with about 2 ns to spare,
* a ``fab_clk`` held low through test mode, where the fabric gate stays open and passes
  nothing, and the fabric root's core gate, which is closed in functional mode,
* the pulse count floor((F - 6) / 4) + 1 and the differences quoted from the arrival table in
  RTL freeze.

The statement that the timer passes no rising edge through an ICG whose enable is held at 1
concerns the timing tool and could not be judged from the documents.

Single-gate clock roots, answers checked
========================================

The answers to rows 15 to 29 changed the controller again. The capture acknowledge now moves
one ``core_clk`` cycle after ``core_enable`` falls, a ``fabric_block`` flop of the shift
controller keeps ``fab_clk`` out of the fabric root in test mode, and the fabric root became
an AO221 with the capture pulses on pin C. This section covers *Specification*, section Test
clocking with its subsections and the second change listed in its section RTL freeze, as
changed for the single-gate roots after the answers to rows 15 to 29, against the
requirements. It was made from the requirements, the changed *Specification*, which was read
whole, and section Single-gate clock roots above. The RTL, the constraints, the bench and the
other documents were not read. Edges are counted and synchronizers taken as in
*Specification*, section Shift and capture, and counts at the nominal rates assume 1.0 ns
for both ``core_clk`` and ``test_clk``.

.. list-table:: Answers to rows 15 to 29
   :header-rows: 1
   :widths: 6 12 82

   * - No.
     - Holds
     - Note
   * - 15
     - in part, as stated
     - RTL freeze gives 609.9 and 615.8 ps with the RVT cells, 595.4 and 601.6 ps with the
       LVT twins and 550 to 557 ps once the near trunks are padded to the routed far trunk,
       and calls the limit unmet. These figures follow from the arrival table. The trunk
       budget in section Insertion and skew still reads 330 ps, and the capture figure stays
       over 600 ps until the third flow item is made (row 40).
   * - 16
     - yes
     - Mode changes says three or four edges in the text and in the table, and rule 2 ends
       every transfer before the rise. With the later acknowledge and ``fabric_block``, a
       clock stopped at either level no longer holds a root high once the controller acts. A
       ``fab_clk`` that starts during test mode is not covered by the text (row 35). The
       clock-edge test named in the state was not read.
   * - 17
     - yes
     - Roots and the modes table hold the engine's gates open and the controller's seven
       closed in shift. The fabric gate stays open while ``fab_clk`` is stopped, which row 35
       takes up.
   * - 18
     - yes
     - The fabric taps are balanced in functional mode. The capture offsets of 33.0, 13.0
       and 0.3 ps follow from the arrival table, and so does the expected gain of 20 to 33 ps
       at the AHB-Lite registers. The 0.3 ps is row 41.
   * - 19
     - yes
     - The arrival table has the shift arrival at every root pin. The 18.6 ps between the
       AO221 and AO21 paths from A1 and the shift offsets of 24.6 and 9.6 ps of the fabric
       flops follow from it. How the offset is set against the 48 ps is row 42.
   * - 20
     - yes
     - The handshake is four-phase, with its levels and synchronizers. From the stated rule
       (two or three edges, the first up to one period after the event, action at the next
       edge) the idle bound comes out as 10 ``test_clk``, 7 ``core_clk``, 4 ``test_clk``, 4
       ``core_clk`` and 4 ``test_clk`` edges, 18 plus 11 as given, and the entry bound as 5
       plus 3. The acknowledge row of the handshake table is row 37, and the sums are row 31.
   * - 21
     - yes
     - Rule 1 runs each clock for 4 cycles with ``test_mode`` low before every rise. Whether
       4 cycles bring the sequencer to its functional state from any power-up state rests on
       the RTL and was not judged.
   * - 22
     - yes
     - Rule 3 gives both waits, and Mode changes lets ``core_clk`` and ``test_clk`` run slow
       or pause and leaves ``fab_clk`` free. A pause of one clock while the other runs breaks
       the sums of the bounds (row 31).
   * - 23
     - yes
     - Shift and capture gives 4.88 ns once, from the 5 ``test_clk`` cycles between the rise
       of ``scan_en_int`` and the first ``shift_ph0`` less 120 ps. How the bound is split at
       the slice boundary is row 39.
   * - 24
     - yes
     - Resets counts the lengths at the roots, gives 20 cycles from power-up and from a fall
       of ``test_mode``, and names the pin as what holds the resets off. Rules 2 and 5 assert
       both resets before the fall and keep the ports idle until both are released. What
       idle means at the drain port is row 34.
   * - 25
     - yes
     - Testability of the controller lists what is left out of the fault list, what the
       chain and capture tests cover, and the ``SCRATCH`` write and read after test mode.
       It does not say whether any test covers the gate on ``scan_ph0_out``.
   * - 26
     - yes, except the flow row
     - The table Clocks at the roots gives the clocks and case values of each sign-off mode.
       Its flow row contradicts itself (row 36). The constraints were not read, so whether
       they hold B2 at 0 was not checked.
   * - 27
     - yes
     - Roots defines ``capture_enable`` and ``fabric_block``, the synchronizer sentence
       leaves out what follows the pin, the wrapper list gives ``gme_clock_and`` its cell,
       and the cell table has the port buffers and ``u_phase_buf_0``.
   * - 28
     - yes
     - The 4 cycles, the two bounds and the three or four edges each stand once. The rise of
       ``capture_req`` 4 edges after ``scan_en_int`` falls still stands in two tables
       (row 37).
   * - 29
     - yes
     - The lockup paragraph says where the clock paths part in each mode, and the run 29 row
       is marked as the controller before the change.

.. list-table:: New findings
   :header-rows: 1
   :widths: 4 13 37 8 30 8

   * - No.
     - Section
     - Finding
     - Severity
     - Proposed fix
     - State
   * - 30
     - Test clocking, Shift and capture
     - A ``scan_en`` window whose fall comes before edge 6 (F below 6) gives no shift pulse,
       and the rest of that window is not defined. The event table times the fall of
       ``scan_en_int`` from the last ``shift_ph0`` rise, which does not exist, and nothing
       says whether ``fabric_block`` still rises at edge 5 or whether a capture follows.
       Failing case: the first window of a session has F = 3, a capture follows, and
       ``fab_clk`` has stopped high with the fabric gate open. B2 is still 1, so the fabric
       root stays high through both capture pulses and the fabric flops take no capture
       edge. The capture constraints hold B2 at 0 because every capture follows a shift,
       which does not describe this capture, and no rule keeps the tester from such a window.
     - gap
     - Require in rule 3 that ``scan_en`` stays high until at least edge 6 of its rise, or
       define the window without pulses (when ``scan_en_int`` falls, whether a capture is
       requested) and raise ``fabric_block`` with ``scan_en_int`` at edge 1, so that it does
       not depend on the window's length.
     - fixed in the specification. The RTL already runs the whole sequence for any window: a
       window without pulses raises ``scan_en_int`` at edge 1 and ``fabric_block`` at edge 5,
       lowers ``scan_en_int`` at edge 7 and requests a capture. Shift and capture says so, and
       the capture case on B2 is reasoned from the first window of the session, not from a
       shift
   * - 31
     - Test clocking, Shift and capture, and Mode changes, rule 3
     - The entry and idle bounds add cycles of two clocks, while Mode changes lets either
       clock pause at any point and says the counts stay the same in edges of each clock. A
       sum does not fix the order in which the edges must come. Failing case: after a fall
       the tester gives 18 ``test_clk`` cycles with ``core_clk`` paused, then 11 ``core_clk``
       cycles with ``test_clk`` paused, then raises ``scan_en`` and shifts with ``core_clk``
       paused. The request has been high since edge 10 and the sequencer raises the
       acknowledge within the 11 cycles, but the controller sees it only at later
       ``test_clk`` edges and then waits for ``core_clk`` edges that do not come. The rise is
       not taken at its edge 1, or at all, and the window gives fewer pulses than rule 3
       promises. The idle bound is also counted from edge 0 of the fall (S + 1), where rule 3
       says only after each fall.
     - fault
     - Give each bound as segments that must pass in order, for the idle bound 10
       ``test_clk``, 7 ``core_clk``, 4 ``test_clk``, 4 ``core_clk`` and 4 ``test_clk`` edges
       and for the entry bound 5 ``core_clk`` edges and then 3 ``test_clk`` edges, or require
       both clocks to run without a pause through each wait. State in rule 3 that the idle
       bound counts from edge S + 1 of the fall.
     - fixed. Rule 3 and Mode changes require ``core_clk`` and ``test_clk`` both to run through
       the entry and idle waits, and allow pauses only outside them. The idle bound counts
       from edge 0 of the fall (S + 1). No change to the RTL
   * - 32
     - Test clocking, Shift and capture, and Mode changes, rules 1 and 3
     - ``scan_en`` is ignored in functional mode, and no rule says that it must be low when
       ``test_mode`` rises. Nor is it said whether the controller acts on a change of the
       synchronized ``scan_en`` or on its level. Failing case: ``scan_en`` is left high
       through functional mode and ``test_mode`` rises. If the controller acts on the level,
       it starts to shift once the synchronized acknowledge falls, at an edge that no rise
       set, and the edge numbers of rule 3 do not hold. If it acts on a change, nothing
       shifts until ``scan_en`` has fallen and risen again, and that first fall may request
       a capture.
     - gap
     - Add to rule 1 that ``scan_en`` is low through the 4 ``test_clk`` cycles before each
       rise of ``test_mode`` and stays low until rule 3 lets it rise, and say in Shift and
       capture what the controller takes as a rise.
     - fixed. Rule 1 holds ``scan_en`` low through the 4 cycles before each rise and until rule 3
       lets it rise. Shift and capture says that idle acts on the level of the synchronized
       ``scan_en``, and from which edge a rise already high at entry counts
   * - 33
     - Test clocking, Roots, and Shift and capture
     - B2 falls with ``fabric_block`` at edge 5, and the first ``shift_ph0`` reaches A1 of
       the fabric root one ``test_clk`` cycle later. Both test modes hold B2 at 0 in their
       constraints, so no timing check covers the path from the ``fabric_block`` flop
       through the NAND to B2, and no bound is given for it. Failing case: ``fab_clk`` has
       stopped high with the fabric gate open, and B2 falls after ``shift_ph0`` has reached
       A1. The fabric root stays high across the first ``shift_ph0`` rise, the fabric flops
       miss it, and they are one shift behind the rest of their chains for the whole load.
     - gap
     - Give a maximum delay from the ``fabric_block`` flop to B2 with its reason (the
       ``test_clk`` period less the shortest path from the divider to A1 and the root's
       minimum low time), bound it in the shift and flow constraints beside the
       ``scan_en_int`` tree, and have the shift simulation check that the fabric root is low
       before the first ``shift_ph0`` of a session.
     - fixed. The shift and flow constraints hold the path from ``fabric_block`` to B2 to
       500 ps, with its reason, and shift now holds B1 at 0 instead of B2, so the path stays
       timed (about 120 ps at SS in the synthesized controller). The shift simulation now
       stops ``fab_clk`` high with the fabric gate open before each test session and checks
       that the fabric root is low before every ``shift_ph0`` and carries no ``fab_clk``
       edge until ``test_mode`` falls. A netlist with B2 tied high fails it
   * - 34
     - Test clocking, Mode changes, rule 2
     - Rule 2 keeps every port idle until both resets are released after the fall and says
       that the ready, valid and response outputs follow scan data in test mode, but idle is
       defined only for AHB-Lite (the engine unselected). On the drain stream the engine
       drives ``drain_tvalid``. A sink that keeps ``drain_tready`` high accepts the beats
       that scan data offers, in test mode and after the fall until the core reset clears
       the port gate, which can be the fifth ``core_clk`` edge after the fall.
     - gap
     - Say for each port what its partner does: ``idx_tvalid`` and ``grad_tvalid`` low,
       ``drain_tready`` low or ``drain_tvalid`` ignored, and the engine unselected on
       AHB-Lite, from the end of the last transfer before the rise until both resets have
       been released.
     - fixed. Rule 2 and *Interface*, section Test ports, say what each partner does: both
       input valids low, ``drain_tready`` low or the drain's beats ignored, no transfer on
       AHB-Lite and its outputs ignored. The outputs show the flops' state, which is scan
       data after a shift and the captures' result otherwise
   * - 35
     - Test clocking, Roots and Mode changes
     - Mode changes says that the fabric gate's output is low whenever ``test_mode`` changes,
       and Roots that the controller's seven gates are closed in shift. Neither holds while
       ``fab_clk`` has not given its three or four edges in test mode, and ``fab_clk`` may
       start at any time. A ``fab_clk`` that starts after the rise passes its first edges to
       the fabric root at any rate and can have a pulse cut when B2 falls at edge 5. One that
       starts fewer than three edges before the fall leaves the gate open, so the fabric
       root rises with the fall while ``fab_clk`` is high and falls with it, a pulse that can
       be much shorter than half a period. The text names only a slower ``fab_clk`` at the
       rise and a stopped one at the fall. The effects land where the text already accepts
       them (before the first shift pulse, or under both resets), but the claim that every
       mode change is free of short pulses is wider than the design.
     - gap
     - State that the fabric gate is open in test mode until ``fab_clk`` has given three or
       four edges, word both sentences so that they leave out the fabric gate, and list for
       the fabric root the cut pulse at edge 5 and the short pulse at the fall with a running
       ``fab_clk``, each with the reason that it does no harm.
     - fixed. Roots says the fabric gate stays open until ``fab_clk`` has given three or four
       edges in test mode. Mode changes leaves the fabric gate out of both claims and lists
       the fabric root's cut and short pulses, each with the reason it does no harm
   * - 36
     - Test clocking, Roots, table Clocks at the roots
     - The flow row says that no clock is removed and, in the same cell, that the tree step
       builds with ``test_mode`` at 0, which removes every phase and the ``core_clk`` at the
       fabric root. It does not say which flow steps use which of the two, nor how
       ``core_clk`` and ``fab_clk`` are related at the fabric root where both are kept, so
       it cannot be told whether placement and repair also time the fabric flops against
       ``core_clk``.
     - editorial
     - Give the placement and repair constraints and the tree step as two rows, each with
       the clocks at every root and the clock groups between ``core_clk``, ``fab_clk`` and
       the phases.
     - fixed. The flow row is two rows, one with ``test_mode`` free (placement, repair, setup
       repair on global routes) and one for the tree step, each with the clocks at every root
       and the relation between ``core_clk``, ``fab_clk`` and the phases
   * - 37
     - Test clocking, Shift and capture, and Testability of the controller
     - The handshake table has ``capture_ack`` high for one cycle after test mode reaches
       the sequencer, while the text below it and the entry bound of 5 ``core_clk`` cycles
       have it move one cycle after ``core_enable`` falls, which is itself one cycle after
       the synchronizer. Read literally, the table gives an entry bound one cycle shorter.
       The rise of ``capture_req`` 4 edges after ``scan_en_int`` falls stands in both
       tables. In Testability, "pins B and C of the roots" takes in the fabric root's B1 and
       B2, which the next paragraph says no pattern observes.
     - editorial
     - Word the table row as one cycle after ``core_enable`` falls, keep the 4 edges in one
       table, and name the capture test's pins by cell (B of each AO21, C of the AO221).
     - fixed. The ``capture_ack`` row says one cycle after ``core_enable`` falls, the 4 edges
       stand in the event table only, and Testability names pin B of each AO21 and pin C of
       the AO221
   * - 38
     - Test clocking, Roots, and Mode changes, rule 1
     - The change from functional to test mode needs ``fabric_block`` low when
       ``test_mode`` rises. Otherwise B2 falls with the pin while the fabric gate is still
       open, and it cuts a ``fab_clk`` pulse long before the 5 ``core_clk`` and 9
       ``test_clk`` cycles that Mode changes gives for the fall of B2. The text says only
       that ``fabric_block`` stays high until test mode ends, not whether the pin clears it
       at once or ``test_clk`` edges clear it through a synchronizer, and rule 1 names the
       divider, the shift controller and the sequencer but not this flop.
     - editorial
     - Say how ``fabric_block`` clears after a fall of ``test_mode`` and in how many
       ``test_clk`` edges, and name it in rule 1.
     - fixed. Roots says ``fabric_block`` is cleared 3 or 4 ``test_clk`` edges after the fall
       through the controller's own synchronizer, while B2 follows the pin at once, and
       rule 1 names it
   * - 39
     - Test clocking, Shift and capture
     - The ``scan_en_int`` tree is held to 4.88 ns from its driver to every SE pin and test
       enable and to the slices' ``scan_en`` ports. The slices are hardened on their own, so
       the SE and test enable pins inside a slice lie beyond its port, and the specification
       gives no split of the 4.88 ns between the top (driver to slice port) and the slice
       (port to its pins). Neither level's constraints can be checked against the bound,
       and the flat timing across the hierarchy has no figure to meet.
     - gap
     - Give the top's share to the slice ports and the slice's share from its ``scan_en``
       port, with 4.88 ns as their sum, once, and say which constraint set of each level
       carries it.
     - answered. Shift and capture splits the 4.88 ns into 2.0 ns inside a slice,
       held by the slice's flow constraints, and 2.88 ns in the top. The top's constraints
       hold the whole 4.88 ns to every endpoint, and the slice's timing model keeps
       ``scan_en`` as a checked pin, with a setup time (675.3 ps at SS) that stands for the slice's
       own path from the pin,
       so the top checks its tree and the slice's inside together against 4.88 ns. The top's
       share is not checked apart: timed in shift at SS on run 121's routed top, the
       ``scan_en_int`` tree reaches the slices' ``scan_en`` pins at 207.7 to 1,073.4 ps,
       against its 2.88 ns
   * - 40
     - RTL freeze, and Clocking, Insertion and skew
     - With the flow as it stands (RVT cells, no ``fab_clk`` port buffer, near trunks padded
       to the estimate) the entry expects 609.9 ps of functional and 615.8 ps of capture
       insertion, and 601.6 ps of capture insertion with the first two flow items, against
       the 600 ps limit. Only the capture insertion is said to stay on the pending list. The
       trunk budget still reads 330 ps, against about 348 ps expected with the RVT cells
       (338.4 ps plus 9.5 ps) and 333 ps with the LVT twins. The first two flow items bring
       the functional insertion inside, and only the third brings the capture insertion and
       the trunk inside.
     - gap
     - List the functional insertion as pending as well, say that the third flow item is the
       one that brings the capture insertion under 600 ps, and give the trunk budget the
       figure it holds after that item, or the reason it stays at 330 ps.
     - fixed in the specification. RTL freeze says both insertions and the trunk are expected
       over their limits with the flow as it stands, that the first two flow items bring the
       functional insertion under 600 ps and only the third the capture insertion and the
       trunk, and why the trunk budget stays at 330 ps. The pending list is not changed here
   * - 41
     - RTL freeze
     - In the column with the LVT twins the slice roots read 75.0 and 75.3 ps, and the top
       core root 77.4 and 77.7 ps, in func and capture, while the text says a core root has
       the same arrival in both modes and the RVT column gives equal figures. The fabric
       flops' capture offset of 0.3 ps is taken against a core root that does not move, so
       against the table's own core figures it is 0.0 ps. The first flow item keeps the tree
       step's x2 upsizing of the root cell, while the wrappers already instantiate AO21x2
       and AO221x2.
     - editorial
     - Give the cause of the 0.3 ps or correct the column, and drop the upsizing from the
       flow item or say which cell it still applies to.
     - fixed. RTL freeze gives the cause of the 0.3 ps (the AO21's state-dependent arc from B,
       0.25 ps slower in the LVT library with A1 at 0 and A2 at 1), corrects the fabric
       offset to 0.0 ps, and drops the x2 upsizing from the first flow item
   * - 42
     - Clocking, Phase separation
     - The derivation leaves about 48 ps for mismatch in the divider's output cells. The
       fabric flops' shift offset of 24.6 ps (9.6 ps with the flow items) is set against the
       same 48 ps, although it is an offset between two roots on one phase, and no figure is
       given for the divider's own mismatch. A fabric flop on ``shift_ph0`` that lands
       24.6 ps late takes that much from its separation to slice 1 on ``shift_ph1``, on top
       of what the divider's cells take.
     - gap
     - Give the divider's output mismatch at both corners and show that it and the fabric
       offset together stay within the 48 ps, or count the offset inside the 100 ps spread
       and say so.
     - fixed. Phase separation counts the 100 ps as the functional skew and the 48 ps as the
       offsets between roots of adjacent phases, and gives them at both corners. The
       divider's own mismatch is at most 7.9 ps at SS and the worst pair, fabric against
       slice 1, 28.2 ps (17.6 ps at FF)

The following cases were worked through the changed text and found consistent:

* the entry bound of 5 ``core_clk`` and 3 ``test_clk`` cycles, the 3 to 5 ``core_clk``
  cycles to the first capture edge and the idle bound of 18 plus 11 cycles, each from the
  synchronizer rule stated in Shift and capture, with both clocks running,
* the fall of B2 at least 5 ``core_clk`` and 9 ``test_clk`` cycles after the rise, where a
  running ``fab_clk`` needs at most four and a half periods to close its gate, so the
  350 MHz of Mode changes holds with margin,
* ``core_clk`` stopped high just after the edge at which ``core_enable`` falls, at entry and
  after a capture, where the acknowledge waits for the next edge, by which the gate's latch
  holds the low enable,
* a ``fab_clk`` stopped high with the fabric gate open through a whole session, where the
  fabric root falls at edge 5, four edges after ``scan_en_int`` rises, and its next edge is
  the first ``shift_ph0`` (subject to row 33),
* a session in which ``fab_clk`` gives one or two edges and stops, after which the fabric
  gate passes, blocks and passes again in the first edges after the fall, still within the
  20 cycles of Resets,
* a core reset asserted in test mode and held through the fall, which acts at the fall
  through the OR in its synchronizer and clears the port gates at the first root edge,
* the pulse count floor((F - 6) / 4) + 1 for F of 6 or more, the 4.88 ns and the 7 ns from
  the fall of ``scan_en_int`` to the first capture edge,
* the figures of RTL freeze and Phase separation that derive from the arrival table (609.9,
  615.8, 595.4 and 601.6 ps, the trunks of about 333 and 290 ps, and the offsets of 24.6,
  9.6, 13.0 and 0.3 ps).

These could not be judged from the documents: whether 4 cycles of rule 1 bring the sequencer
and ``fabric_block`` to their functional state from any power-up state, whether the
controller acts on a change or on the level of ``scan_en``, the timer's treatment of an ICG
whose enable is held at 1, how the final netlist's shift simulation models the LVT twins of
the thirteen controller cells when the kit ships RVT simulation models only, and whether
*Interface* or *Integration* already give the split of row 39 or a test of the gate on
``scan_ph0_out``.
