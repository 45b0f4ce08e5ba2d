===========
Integration
===========

The engine is a hard block, ``gme_top``, and the accelerator places eight of them, each fed
by one HBM3E channel's worth of gradient traffic. Inside the block four hardened slices stand
in a row with the two run RAMs at the west end. Signals route on M2 to M7, and the power grid
takes M8 and M9 up to the bumps, so chip nets must route around the block rather than over
it. The ports are defined in *Interface*. This document gives what the chip needs
around them.

The figures come from release 1.1, one ``make -j2 signoff`` from a clean checkout of commit
4e92f9b, described in the run record *Release 1.1: make signoff from a clean checkout of
4e92f9b, and sign-off --release*. It built the slice (run 107) and signed it off (run 108),
built the top to its final database, with the port-skew and hold ECO on the routed database,
a full route after it and a threshold-voltage swap after that (run 110), signed the top off
(run 111), ran the project's own scripts on both routed levels (run 113) and wrote the
hand-off views with ``make handoff`` (run 114); ``signoff run --release`` judged each level on
that build (runs 109 and 112). The outline, macros, pins and power grid are those of release
1.0 (runs 78 to 83), and where a section still gives a release 1.0 figure it names that run.
Every timing figure is on extracted parasitics. Both levels pass sign-off; the project's own
clock report still misses the limits listed in `Open items`_.

Outline
=======

The die is 574.83 by 186.84 um with the core inset 2.16 um on every side (run 80, the same
outline as every earlier pass). The macros sit as below, in die coordinates with the origin at
the southwest corner.

.. list-table:: Macros, run 80
   :header-rows: 1
   :widths: 30 24 22 24

   * - Instance
     - x (um)
     - y (um)
     - Orientation
   * - ``u_index/u_run_ram_0/u_ram``
     - 23.76 to 44.09
     - 2.16 to 168.76
     - MY
   * - ``u_index/u_run_ram_1/u_ram``
     - 60.29 to 80.62
     - 2.16 to 168.76
     - R0
   * - ``u_slice0``
     - 91.44 to 200.95
     - 39.98 to 144.20
     - R0
   * - ``u_slice1``
     - 211.78 to 321.29
     - 39.98 to 144.20
     - R0
   * - ``u_slice2``
     - 332.06 to 441.58
     - 39.98 to 144.20
     - R0
   * - ``u_slice3``
     - 452.40 to 561.91
     - 39.98 to 144.20
     - R0

Pins
====

Each port group is given a stretch of one edge, and the pin placer orders the pins inside it
from the placement. The order is therefore not bit order and can change from run to run, so
the chip must take pin positions from the routed layout of the run it integrates. Pins on the
north and south edges are on M5 and those on the west and east edges on M4.

.. list-table:: Pin positions, run 80
   :header-rows: 1
   :widths: 38 10 10 42

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``core_clk``, ``test_clk``, ``core_rst_n``
     - south
     - M5
     - x 16.9 to 17.1, at the southwest corner
   * - ``drain_tdata[255:0]``
     - south
     - M5
     - x 211.8 to 321.2, under slice 1
   * - ``drain_tdata[511:256]``
     - south
     - M5
     - x 332.1 to 441.5, under slice 2
   * - ``drain_tvalid``, ``drain_tready``, ``drain_tlast``
     - south
     - M5
     - x 301.4 to 301.6
   * - ``idx_*``
     - north
     - M5
     - x 23.8 to 80.6, over the run RAMs
   * - ``grad_*``
     - north
     - M5
     - x 211.8 to 441.5, over slices 1 and 2
   * - ``fab_clk``, ``fab_rst_n``, ``test_mode``
     - west
     - M4
     - y 123.1, 145.7 and 145.5
   * - ``ahb_*``
     - west
     - M4
     - y 156.7 to 169.1, except ``ahb_htrans[0]`` at y 186.1
   * - ``scan_en``, ``scan_in[7:0]``
     - west
     - M4
     - y 103.9, and 23.8 to 177.6
   * - ``scan_out[7:0]``, ``scan_ph0_out``
     - east
     - M4
     - y 45.6 to 122.6

The pins sit where they did in the second, third and fourth passes. The drain halves sit
under slices 1 and 2 because each half is a mux of two slices (0 and 2, then 1 and 3). The
timing budgets assume each port faces a register of the neighbouring block through a BUFx4
driver and about 20 um of wire (4 fF on outputs).

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V in the slow corner. The grid expects
bumps at 50 um pitch in a checkerboard, centred at (25 + 50i, 25 + 50j) um with VDD where
i + j is even, each with a 16 um pad. Over the die that gives 44 bumps, 22 of each net. M9 and
M8 form a mesh of 2.0 um straps, eight VSS and VDD pairs to each 50 um (6.25 um a pair), so
every pad covers three straps of its own net. Below them M7 runs in pairs 5.4 um apart over
the top's own rows and 2.63 um apart over the slices' M6 supply pins (*Specification*, section
Top power grid). The analysis feeds each net at three points on each strap under a pad, 198
points of each net. The static IR limit is measured from the bumps, so any drop in the
package and the bumps themselves is outside it.

The grid meets its limits in every analysis below. The chip should plan for the largest
current, because the RAM power in all of them is an estimate. Currents are the analysed power
divided by 0.63 V.

.. list-table:: Supply current
   :header-rows: 1
   :widths: 26 26 14 34

   * - Analysis
     - Power
     - Current per rail
     - Worst drop
   * - Sign-off of the top, functional, 1.0x (run 81)
     - 337.2 mW, each slice at 74.85 mW from its own sign-off (run 79)
     - 535 mA
     - 1.01% VDD at a clock buffer between run RAM 1 and slice 0 (82.1, 145.0 um), 0.98% VSS in
       the south strip under slice 1 (223.1, 27.5 um), against 1.8%
   * - Sign-off of the slice, functional, 1.0x (run 79)
     - 74.85 mW
     - 119 mA
     - 0.25% on each rail at the accumulator RAMs, against 0.6%
   * - Own IR script, functional peak, 1.25x (run 82)
     - 1.25 x 153.9 mW, each slice at 30.4 mW
     - 305 mA
     - top 1.05% VDD and 1.07% VSS (share 2.25%), both levels 1.34% and 1.37% (limit 3%)
   * - Own IR script, worst shift quarter, 1.25x (run 82)
     - 1.25 x 60.8 mW, the ``shift_ph0`` quarter
     - 121 mA
     - top 0.89% VDD and 0.95% VSS, both levels 1.19% and 1.28% (limit 3%)

The functional figures differ in the accumulator RAMs. The sign-off counts each at 7.55 mW,
the Liberty view's internal power with the requirements' 2.0 mW estimate added (*Specification*,
section Where the current goes), while our script uses the 2.0 mW estimate alone. Both are
estimates, because the RAM views are typical only.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 24 30

   * - Clock
     - Frequency
     - Pin
     - Modes
     - Setup and hold uncertainty
   * - ``core_clk``
     - 1.0 GHz
     - south, southwest corner
     - functional, capture
     - 25 ps, 8 ps
   * - ``fab_clk``
     - 800 MHz
     - west
     - functional
     - 40 ps, 8 ps
   * - ``test_clk``
     - 1.0 GHz
     - south, southwest corner
     - shift (divided by 4 into four phases)
     - 120 ps, 8 ps

``core_clk`` and ``test_clk`` enter at the southwest corner, where the chip's clock spine taps
the engine and where the clock controller sits. ``fab_clk`` is asynchronous to ``core_clk``,
and the crossings between them are synchronized inside. The constraints assume the spine
drives each clock pin through a BUFx8. In test mode ``core_clk`` and ``test_clk`` must both
run for the shift and capture sequence to advance, and either may run slower or pause at
either level. ``fab_clk`` is not used in test mode and may run, stop at either level or start
at any time.

The port budgets below count from the mean clock arrival over the registers that sign-off
times in the top, so that is the edge against which the spine should balance the engine with
its neighbours. The insertion delays from the pin are:

.. list-table:: Insertion delay from the clock pin in ps, SS and FF
   :header-rows: 1
   :widths: 24 26 25 25

   * - Clock and mode
     - Budget edge, mean over the top's registers (run 111)
     - Mean over every flop of both levels (run 113)
     - Latest flop (run 113)
   * - ``core_clk``, functional
     - 500.5, 310.7
     - 517.1, 319.0
     - 600.4, 384.5
   * - ``core_clk``, capture
     - 543.5, 330.3
     - 560.5, 339.2
     - 650.9, 407.2
   * - ``fab_clk``, functional
     - 455.6, 265.6
     - 455.6, 265.6
     - not measured
   * - ``shift_ph0``, shift
     - 638.1, 379.1
     - 646.2, 380.8
     - 733.6, 459.7
   * - ``shift_ph1``, shift
     -
     - 676.2, 398.2
     - 741.0, 440.9
   * - ``shift_ph2``, shift
     -
     - 660.6, 395.6
     - 725.4, 438.9
   * - ``shift_ph3``, shift
     -
     - 616.9, 371.2
     - 677.8, 412.6

Each flop counts in a mean with the mean of its early and late arrival, as in sign-off, and
the latest flop with its late arrival. The flop figures come from the clock report's tables
of every flop behind the root cells, without the lockups and the controller's own flops. The
shift rows are counted from the ``test_clk`` edge at which the phase rises (edge k of a round
for ``shift_ph`` k). In the top only ``shift_ph0`` clocks flops, so sign-off gives no budget
edge for the other phases. ``test_clk`` itself clocks only the divider and the controller, at
a mean of 25.6 ps at SS and 15.4 ps at FF (run 81). Ten controller flops on ``core_clk`` sit
ahead of the root cells at up to 33.3 ps at SS, with 3.8 ps of skew among them, and the 24
lockups take their clock at 397.3 to 451.6 ps at SS in functional mode. Both are groups of
their own (run 113).

The specification allows 600 ps of core insertion and 100 ps of skew over the flops behind the
root cells. The routed top of release 1.1 has 600.4 ps and 148.3 ps at SS in functional mode
(95.7 ps of skew at FF), and in capture mode, where the clocks passed the capture gates as
well, 650.9 ps. Since the release the controller gives the capture pulses the same gate and
root cell as the functional clock (*Specification*, section RTL freeze, which gives the figures
expected from it), and no layout has been run with it yet. The latest trunk reaches slice 1's
clock pin at 337.5 ps against a budget of 330 ps, the deepest slice tree takes 264.3 ps
against 250 ps, and the trunks arrive 46.4 ps apart against 40 ps (run 113). These figures
will change with the next tree, and the chip's spine should expect them to fall.

Port budgets
============

Each budget is the delay outside the block, measured from the budget edge in `Clocks`_, and
holds both ways. ``shift_ph3`` has no budget edge, so for the scan ports the tester should use
the scan timing in `Test controller`_. The minimum delay outside is taken as 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 10 42

   * - Interface
     - Ports
     - Clock
     - Budget
     - Least margin named at these ports, run 81
   * - Gradient in
     - ``grad_*``
     - ``core_clk``
     - 380 ps
     -
   * - Index in
     - ``idx_*``
     - ``core_clk``
     - 400 ps
     - hold +10.2 ps at SS in capture and +21.4 ps in functional mode (``idx_tdata[0]``)
   * - Drain out
     - ``drain_*``
     - ``core_clk``
     - 420 ps
     - setup +34.0 ps in functional mode and +24.0 ps in capture at SS, from
       ``drain_tready`` to the enable of a clock-gate clone. Output hold +42.3 ps at SS
       (``drain_tdata[301]``)
   * - Registers
     - ``ahb_*``
     - ``fab_clk``
     - 550 ps
     - output setup +225.3 ps at SS (``ahb_hresp``), output hold +20.4 ps at FF
       (``ahb_hrdata[7]``). In capture, setup +46.5 ps at SS from ``ahb_hsel``
   * - Scan in
     - ``scan_in``
     - ``shift_ph0``
     - 1.6 ns
     - hold +18.3 ps at SS (``scan_in[3]``). See `Test controller`_ for the hand-off's scan
       timing (run 83)
   * - Scan out
     - ``scan_out``
     - ``shift_ph3``
     - 1.6 ns
     - setup +1,595.5 ps at SS (``scan_out[0]``), hold +333.5 ps at FF (``scan_out[5]``)

``test_mode`` is synchronized in every domain and changes only under the rules in `Test
controller`_, ``scan_en`` is sampled through a synchronizer on ``test_clk``, and both resets
are asynchronous, so none of them has a budget. Every port path meets its budget in every
mode at SS, TT and FF. Sign-off names only its worst paths, so the last column gives
the least margin among those that run through each group, and an empty cell means that none
of them did. In capture the AHB-Lite ports are timed against ``core_clk``, which then clocks
the fabric flops.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and may be asserted asynchronously, in any
order and at any time. Each resets its own domain alone. The release is synchronized inside,
and the logic leaves reset on the second rising edge of its clock after the pin rises. No port
completes a handshake while the logic behind it is in reset. In test mode both resets are
held inactive inside.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Minimum length
     - What the chip must know
   * - ``core_rst_n``
     - 16 ``core_clk`` edges at the roots, so 20 cycles from power-up or from a fall of
       ``test_mode`` (*Specification*, section Resets)
     - ``core_clk`` must run during the reset. Beats, tags and tiles in flight are lost.
       ``idx_tready`` stays low until the core has its configuration again, within 64
       ``fab_clk`` cycles of the release. The host then starts a new batch with tile
       sequence number 0.
   * - ``fab_rst_n``
     - 16 ``fab_clk`` edges at the root, so 20 cycles from power-up or from a fall of
       ``test_mode``. At power-up and after test mode, ``ahb_hready`` must be high in at
       least one of them.
     - ``fab_clk`` must run during the reset. A transfer taken from the fall of the pin up
       to and including the edge at which the logic leaves reset gets the two-cycle ERROR
       after the reset, and so does one under way when the pin falls if the engine holds
       it (``ahb_hready`` low) until the logic leaves reset. The pin may fall only while the
       bus is idle towards the engine or together with the bus's own reset (`Register
       bus`_). The core keeps running with the configuration it has.

Register bus
============

The AHB-Lite slave differs from a zero-wait slave in the ways below. *Interface*, section
AHB-Lite transfers, has the cycle tables.

* Every transfer the engine takes gets exactly one wait state. An OKAY transfer ends two
  edges after its address phase and an ERROR three, so back to back the engine completes one
  transfer every two cycles. IDLE and BUSY get OKAY with no wait state.
* Only 32-bit transfers to word addresses of the register map are accepted. Any other size,
  alignment or address, and a write to a read-only register, gets the two-cycle ERROR after
  the wait state and has no effect.
* ``ahb_hrdata`` is valid only in the last cycle of a read's data phase.
* A write lands at the end of the wait state, so ``ahb_hwdata`` must be valid from the start
  of the data phase, as AHB-Lite already requires.
* The engine watches ``ahb_hready`` from the bus multiplexer even while it is not selected,
  to track address phases through a fabric reset.

The fabric reset departs from AHB-Lite in two ways, and the chip must arrange its bus so that
the master sees neither.

* A reset that falls in the second cycle of an ERROR, or late in the first, forces
  ``ahb_hresp`` low before the transfer has ended, and the whole ERROR is given again after
  the reset (*Interface*, section AHB-Lite transfers). The chip must assert ``fab_rst_n``
  only while the bus is idle towards the engine, with no data phase of a transfer to the
  engine under way, or together with the bus's own reset, which resets the master as well.
* ``ahb_hreadyout`` is held low through every fabric reset. AHB-Lite requires every slave
  to keep HREADYOUT high while the bus is in reset (AMBA 3 AHB-Lite Protocol Specification,
  section Reset), so ``fab_rst_n`` may be the bus's own reset, or be asserted with it, only
  if the bus multiplexer does not select the engine's response while the bus is in reset
  (for example, because its data-phase select resets to the default slave). A protocol
  checker at the engine's port must not check HREADYOUT while ``fab_rst_n`` is low. With the
  multiplexer on another slave, ``ahb_hready`` is high during the bus reset, which also
  gives the cycle with ``ahb_hready`` high that the minimum length of a fabric reset asks
  for.

This slave was changed after the RTL freeze (*Specification*, section RTL freeze). Its paths
meet timing in every mode at both corners in the top's sign-off (run 81) and in our flat
timing (run 82).

Test controller
===============

The chip's test controller drives ``test_mode``, ``scan_en``, ``scan_in`` and both test
clocks, and reads ``scan_out`` and ``scan_ph0_out``. The engine's own clock controller turns
``scan_en`` into shift and capture windows (*Specification*, section Test clocking). The
tester follows these rules, with edges counted in rising edges of ``test_clk``. The times
below are from the hand-off's scan timing (run 83), counted from the ``test_clk`` edge at the
pin on which the named phase rises.

1. Change ``test_mode`` and space the ``scan_en`` rises and falls as the tester's rules in
   *Specification*, section Test clocking, give them: ``core_clk`` and ``test_clk`` run with
   ``test_mode`` and ``scan_en`` low before each rise, every port is idle from before the rise
   until both resets have been released after the fall, the first ``scan_en`` rise waits for
   the entry bound and each later one for the idle bound, with ``core_clk`` and ``test_clk``
   both running through each wait, and both resets are asserted before the fall.
2. Raise ``scan_en`` at least 76.0 ps before a ``test_clk`` edge S at SS (54.4 ps at FF).
   Its hold figures are negative, so it may change right after that edge. Edge 0 is then
   S + 1. The first ``shift_ph0`` to ``shift_ph3`` pulses rise at edges 6, 7, 8 and 9, and
   then every 4 edges.
3. To shift N times, lower ``scan_en`` so that the fall's edge 0 is 4N + 2 to 4N + 5 edges
   after the rise's edge 0. Every phase then gives exactly N pulses.
4. After the fall the controller stops the phases, lowers the internal scan enable 6 edges
   after the last ``shift_ph0`` rise and gives two ``core_clk`` pulses on every domain, at
   the times that *Specification*, section Test clocking, bounds (7.07 to 8.10 ns after the
   scan enable falls in the clock-edge test of run 82, with the controller before the
   single-gate roots).
5. Keep ``scan_in`` stable from 403.4 to 589.2 ps after the ``test_clk`` edge of each
   ``shift_ph0`` rise at SS, and from 238.0 to 330.2 ps at FF, and change it at any other
   time. These are the widest windows over the eight pins. A tester that keeps to the 1.6 ns
   budget, counted from the budget edge of ``shift_ph0`` (`Clocks`_), meets both.
6. ``scan_out`` changes 691.7 to 829.2 ps after the ``test_clk`` edge of a ``shift_ph3``
   rise at SS and 406.5 to 485.4 ps at FF, and then holds until the same time after the
   next rise, 4 ns later. Strobe it from 829.2 ps after one such edge to 406.5 ps after the
   next.

``scan_ph0_out`` is the engine's gated ``shift_ph0``. It pulses once per shift, so the
tester can count shifts by it. Its rising edge leaves the pin 669.7 to 763.7 ps after the
``test_clk`` edge at SS and 420.5 to 477.6 ps at FF, and its falling edge 673.5 to 768.2 ps
and 442.5 to 503.1 ps after the ``test_clk`` edge at which ``shift_ph0`` falls (run 83).

There are eight chains. Chain i enters at ``scan_in[i]``, runs through a segment of the top's
flops on ``shift_ph0`` (core-domain flops first, then fabric-domain flops), then through slice
0's chain i, a lockup latch, slice 1's chain i, a lockup, slice 2's chain i, a lockup and
slice 3's chain i, and leaves at ``scan_out[i]``. The scan flops are SDFH with only a QN
output, so the data inverts at each flop.

.. list-table:: Chains, from the routed netlists of runs 80 and 78
   :header-rows: 1
   :widths: 22 18 60

   * - Segment
     - Clock in shift
     - Flops
   * - Top
     - ``shift_ph0``
     - 1,050 on chains 0 and 1, 1,054 on chains 2 to 6, 1,053 on chain 7 (8,423 in all,
       7,918 on the core root and 505 on the fabric root)
   * - Slice 0
     - ``shift_ph0``
     - 388 on chains 0 and 1, 387 on chains 2 to 7 (3,098 in all)
   * - Slices 1, 2, 3
     - ``shift_ph1``, ``shift_ph2``, ``shift_ph3``
     - as slice 0
   * - Whole chain
     -
     - 2,602 on chains 0 to 6 and 2,601 on chain 7. ``scan_out[7]`` inverts ``scan_in[7]``,
       and the other seven chains pass it through uninverted.

The lockups are DLLx1 latches, transparent while their clock is low and clocked by the sending
slice's phase. They sit in the channels between slices, three per chain and 24 in all. Each
channel's eight lockups take that phase from one BUFx4 of their own, fed from the end of the
sending slice's trunk, so they close a slice tree's depth before the sending slice's flops
launch. Each chain crossing through a lockup has at least 1,012.1 ps between the lockup's late
clock and the early clock of the flop it feeds (FF, run 82). The chain and phase map gives
every element of every chain in order, with its phase, clock root, polarity and instance. It
is written from the final netlists by ``scripts/scan_map.py``. In shift the RAMs are held
idle. The divider and controller flops are not on any chain.

Hand-off views
==============

``make handoff`` writes these views from the routed databases of one run, with a manifest
that names the source and the read-back of each. Run 114 wrote them from the databases of
runs 110 and 107, the release 1.1 build, and the chip should take its views from that run.
Its manifest gives the commit as 4e92f9b-dirty, the difference being ``runs/signoff.csv`` as
the make's ``--record`` rewrote it. All 26 views with a read-back passed it, and every late and
early model is within 0.08 ps of flat timing. The notes below on the release 1.0 views (run 83)
hold for release 1.0 only.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - ``gme_top`` with the four slices merged in, and ``gme_slice`` alone. The RAM macros are
       empty cells, because the kit's RAMs have no layout
   * - Netlist
     - the final Verilog netlist of each level, with ``gme_slice`` as a block in the top
   * - SPEF
     - extracted parasitics of the top, one file for each of the slow, typical and fast
       corners. The kit has one set of RC rules, so the three files are the same
   * - SDC
     - the top's sign-off constraints of each mode (func, capture, shift)
   * - Slice abstract and timing model
     - LEF and Liberty (slow, typical, fast) of ``gme_slice``; since commit e86dcff also an
       early Liberty model of each corner (see below)
   * - Top abstract and timing model
     - LEF of ``gme_top``, and Liberty (slow, typical, fast) of its functional mode; since
       commit e86dcff also an early Liberty model of each corner, and both written from
       the flat netlist
   * - Scan timing
     - setup, hold and output change of every scan port against ``test_clk`` at SS and FF
   * - Chain and phase map
     - as described in `Test controller`_. The map of run 83 is the same, row for row, as
       the committed one, and the shift simulation of run 82 flushed every chain with it
   * - IR reports
     - the IR report of both workloads (run 82), a summary of it, and a drop map of each
       level, workload and rail

Every view of the release build reads back (run 83) except the timing models' early
clock-to-output arcs. Those models carry only the late clock-to-output delay, as
``write_timing_model`` writes it, so their early arcs are optimistic. Against flat timing with
extracted parasitics the top's model is up to 270.2 ps early at SS, 194.9 ps at TT and
149.1 ps at FF (``ahb_hresp`` from ``fab_clk``, whose latest path starts at the fabric reset
synchronizer and its earliest at the response register), and the slice's up to 24.0 ps at SS
(``scan_out[3]``). The top's late arcs are up to 26.5 ps pessimistic at SS, because the top's
model was written through the slice's model, which sees a long top net as a lumped load.
The SDCs, read with the hand-off netlist, the slice model and the SPEF, give the same worst
setup and hold as sign-off. The IR files are copied from the IR run and not read back.

Since commit e86dcff, after the release, ``make handoff`` also writes an early model of each
level at each corner, ``gme_slice_<corner>_early.lib`` and ``gme_top_<corner>_early.lib``,
for the chip to read with ``read_liberty -min`` beside the late model read with
``read_liberty -max``. The early model is the late one with each clock-to-output table moved
by the earliest less the latest arrival at its port, for each clock edge and transition,
taken in the session that wrote the late model and, like the model, without derates. The
slew, setup, hold and clock tree arcs are the late model's. The top's models are now written
from the flat netlist, the top linked with its four slices, each with the slice's own
parasitics, so that the slices' arcs inside them are their netlists'. On the release build's
databases, by stage (run 86), every model reads back against flat timing at every corner to
within 0.1 ps: late and early clock-to-output, setup and hold, 1,617 arcs of the slice and
2,328 of the top. The late models of the slice are the same files as before, byte for byte.
Run 86 is not a clean ``make signoff``. The clean ``make signoff`` of 444129e, which holds
e86dcff, wrote and read back the same kinds of view, each model again within 0.1 ps of flat
timing (run 103), so a hand-off from that commit carries early models that the chip can read.
The release build's own models remain those of run 83, and with them the chip should take its
hold timing at the engine's ports from the netlist with SPEF.

Open items
==========

Both levels pass sign-off. The top's sign-off (run 111) ended in SIGNOFF PASS with 29 checks,
and ``signoff run --release`` gave SIGNOFF PASS with 30 checks (run 112). The slice gave SIGNOFF PASS (run 108, and with
``--release``, run 109). The project's clock report fails on the limits below (run 113), and
the other own scripts pass.

The top's flow ends with a threshold-voltage swap after the last route
(``flow/scripts/vt_swap.tcl``), which gives the cells on a path that still misses hold their
RVT twins, with the same size and pins, so no wire moves. In release 1.1 it gave two of the
drain's row registers (``u_drain/drain_req_row[16]`` and ``[19]``) their RVT twins, for
slice-pin paths into slice 2 that read under its 13 ps margin through the slice's model
(12.3 ps, to 19.0 ps after the swap), with setup unchanged (run 110).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Figure
   * - Insertion and skew (clock report)
     - core insertion 600.4 ps at SS against 600 ps, and 650.9 ps in capture, skew 148.3 ps
       against 100 ps (151.9 ps in capture, and 95.7 ps at FF), trunk 337.5 ps against
       330 ps, slice tree 264.3 ps against 250 ps, trunks 46.4 ps apart against 40 ps, and a
       core port register 53.8 ps from its clock's mean in capture by the report's own count
       (run 113; sign-off's port skew passes, 37.3 ps in capture at SS). Four tree designs
       have missed these limits, and the next job takes them up
   * - Hold margin (flat timing)
     - +0.7 ps in capture at FF, from ``u_drain/drain_req_row[17]`` into slice 2's
       ``u_drain/read_row[3]`` across the slice pins (run 113). It passes, but the slice's
       model, which sign-off and the swap read, gives these paths at least 12 ps more, so a
       route that moves them can miss again without sign-off seeing it (-1.6 ps in release
       1.0, run 82)

Sign-off of the top (run 111) met setup and hold in every mode at SS, TT and FF (worst setup
+13.7 ps in functional and capture modes at SS, worst hold +3.5 ps at FF), port skew (32.2 ps
in functional mode at SS against 50 ps, 41.7 ps at worst), slew and capacitance, clock slew,
DRC, LVS, equivalence and static IR. Flat timing of both levels meets setup and hold in every
mode at both corners (worst setup +13.7 ps at SS, worst hold +0.7 ps in capture at FF), shift
phase separation is 829.6 ps at SS and 894.2 ps at FF against 800 ps, and the shift simulation on the final netlists passes through every chain, with the shift window ending in each of the four divider states
(run 113).

Some figures rest on estimates or on a model of the slice:

* Every path through a run RAM or an accumulator RAM, because both RAMs have typical timing
  views only. They carry a 10% derate.
* All power and IR figures, because the RAM power is either the Liberty figure with the
  requirements' estimate or the estimate alone (see `Power`_).
* The top's sign-off timing, which reads each slice through its Liberty timing model. Our
  flat timing of both levels, with the two levels' parasitics joined at the slice pins, reads
  the slice-pin hold paths into slice 2 at least 12 ps worse than sign-off does (see
  `Open items`_), and its worst setup equals sign-off's, 13.7 ps (run 113).
* The top's placement and routing, which see each slice as its LEF abstract. LVS traces the
  top's metal and vias to the pins of the cells, the slices and the run RAMs without looking
  inside them, because the kit has no LVS deck. DRC takes each run RAM as its LEF pins, and
  its deck ran on 221 of the die's 1,102 windows.
* Equivalence, which compares with ``scan_en``, ``test_mode`` and slice 0's scan inputs held at
  0. The shift simulation covers the scan paths.
