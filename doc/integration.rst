===========
Integration
===========

The engine is a hard block, ``gme_top``, and the accelerator places eight of them, each fed
by one HBM3E channel's worth of gradient traffic. Inside the block four hardened slices stand
in a row with the two run RAMs at the west end. Signals route on M2 to M7, and the power grid
takes M8 and M9 up to the bumps, so chip nets must route around the block rather than over
it. The ports are defined in *Interface*. This document gives what the chip needs
around them.

Unless a table says otherwise, the figures come from the routed top of run 29, its sign-off
(run 30) and the project's own sign-off scripts (run 31), all at commit bf1d957, timed on
extracted parasitics. The block is not signed off. What is still open is listed in
`Open items`_, and several figures here will change with the next run.

Outline
=======

The die is 574.83 by 181.44 um with the core inset 2.16 um on every side (run 29). The
macros sit as below, in die coordinates with the origin at the southwest corner.

.. list-table:: Macros, run 29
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
     - 39.98 to 138.80
     - R0
   * - ``u_slice1``
     - 211.78 to 321.29
     - 39.98 to 138.80
     - R0
   * - ``u_slice2``
     - 332.06 to 441.58
     - 39.98 to 138.80
     - R0
   * - ``u_slice3``
     - 452.40 to 561.91
     - 39.98 to 138.80
     - R0

Pins
====

Each port group is given a stretch of one edge, and the pin placer orders the pins inside it
from the placement. The order is therefore not bit order and can change from run to run, so
the chip must take pin positions from the routed layout of the run it integrates. Pins on the
north and south edges are on M5 and those on the west and east edges on M4.

.. list-table:: Pin positions, run 29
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
     - y 135.7, 140.9 and 140.7
   * - ``ahb_*``
     - west
     - M4
     - y 141.7 to 162.8, except ``ahb_htrans[0]`` at y 180.6
   * - ``scan_en``, ``scan_in[7:0]``
     - west
     - M4
     - y 95.1, and 24.6 to 171.6
   * - ``scan_out[7:0]``, ``scan_ph0_out``
     - east
     - M4
     - y 45.7 to 119.4

The drain halves sit under slices 1 and 2 because each half is a mux of two slices (0 and 2,
then 1 and 3). The timing budgets assume each port faces a register of the neighbouring block
through a BUFx4 driver and about 20 um of wire (4 fF on outputs).

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V in the slow corner. Its M9 straps are
1.6 um wide and stand in VDD and VSS pairs every 25 um, so a bump of either net on the 50 um
grid has a strap of its own net under its pad. Below them are M8 straps at 12.5 um pitch and
M7 straps at 10.8 um pitch over the slices' M6 supply pins. The grid expects bumps at 50 um
pitch in a checkerboard, centred at (25 + 50i, 25 + 50j) um with VDD where i + j is even.
Over the die that gives 44 bumps, 22 of each net, which the analysis models as 61 VDD and 60
VSS feed points on the M9 straps under the pads (run 29). The static IR limit is measured from
the bumps, so any drop in the package and the bumps themselves is outside it.

The grid has not met its limit in any analysis yet. The chip should plan for the largest
current below.

.. list-table:: Supply current, commit bf1d957
   :header-rows: 1
   :widths: 26 26 14 34

   * - Analysis
     - Power
     - Current per rail
     - Worst drop
   * - Sign-off, functional, 1.0x (run 30)
     - 338.1 mW, each slice at 75.0 mW from its own sign-off run
     - 537 mA
     - 5.53% VDD at ``u_slice1``, 4.86% VSS at ``u_slice2``, against 1.8%
   * - Own IR script, functional peak, 1.25x (run 31)
     - 1.25 x 154.9 mW, each slice at 30.6 mW
     - 307 mA
     - top 5.18% VDD and 6.54% VSS (share 2.25%), both levels 5.55% and 7.07% (limit 3%)
   * - Own IR script, worst shift quarter, 1.25x (run 31)
     - 1.25 x 60.8 mW
     - 121 mA
     - both levels 4.13% VDD and 4.80% VSS (limit 3%)

The two functional figures differ in the accumulator RAMs. The sign-off takes their power from
the kit's Liberty view, which gives 60.4 mW for a slice's eight RAMs, while our script uses
the specification's 2.0 mW per RAM. Both are estimates, because the RAM views are typical only.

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
run, and ``fab_clk`` is not used.

The spine should balance each engine against the mean arrival at its port registers, because
the port budgets below are measured from that edge. The insertion delays from the pin are:

.. list-table:: Insertion delay from the clock pin in ps, run 31
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock and mode
     - Port registers, mean (SS, FF)
     - All flops, mean (SS, FF)
     - All flops, latest (SS, FF)
   * - ``core_clk``, functional
     - 569.1, 339.0
     - 617.8, 364.8
     - 666.1, 395.1
   * - ``core_clk``, capture
     - 622.9, 361.7
     - 665.1, 387.2
     - 720.6, 417.9
   * - ``fab_clk``, functional
     - 576.5, 330.4
     -
     -
   * - ``shift_ph0``, shift
     - 723.4, 400.2
     - 766.2, 435.7
     - 819.0, 468.2
   * - ``shift_ph3``, shift
     - 657.1, 389.1
     - 704.7, 416.2
     - 723.0, 431.4

The shift rows are counted from the ``test_clk`` edge at which the phase rises (edge k of a
round for ``shift_ph`` k). Ten controller flops on ``core_clk`` sit at about 20 ps, ahead of
the root muxes, and are counted in the core rows, where they barely move the mean. The
specification
allows 600 ps of core insertion and 100 ps of skew. The routed top has 666.1 ps and 125.3 ps at
SS without those ten flops (run 31), so the insertion will still change.

Port budgets
============

Each budget is the delay outside the block, measured from the clock's mean arrival at the
block's port registers, and holds both ways. The minimum delay outside is taken as 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 12 24

   * - Interface
     - Ports
     - Clock
     - Budget
     - Worst path at these ports, run 30
   * - Gradient in
     - ``grad_*``
     - ``core_clk``
     - 380 ps
     -
   * - Index in
     - ``idx_*``
     - ``core_clk``
     - 400 ps
     - hold -1.1 ps at SS on ``idx_tdata[0]``
   * - Drain out
     - ``drain_*``
     - ``core_clk``
     - 420 ps
     -
   * - Registers
     - ``ahb_*``
     - ``fab_clk``
     - 550 ps
     - capture setup -133.2 ps into the slave and -254.9 ps at ``ahb_hrdata``, both at SS
   * - Scan in
     - ``scan_in``
     - ``shift_ph0``
     - 1.6 ns
     - hold -100.0 ps at SS
   * - Scan out
     - ``scan_out``
     - ``shift_ph3``
     - 1.6 ns
     -

``test_mode`` is static, ``scan_en`` is sampled through a synchronizer on ``test_clk``, and
both resets are asynchronous, so none of them has a budget. The sign-off names only the
worst path of each check, so an empty cell means that no worst path ran through those ports,
not that every path met. The misses in the AHB-Lite row are what the wait state described in
`Register bus`_ is meant to remove.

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
     - 16 ``core_clk`` cycles
     - ``core_clk`` must run during the reset. Beats, tags and tiles in flight are lost.
       ``idx_tready`` stays low until the core has its configuration again, within 64
       ``fab_clk`` cycles of the release. The host then starts a new batch with tile
       sequence number 0.
   * - ``fab_rst_n``
     - 16 ``fab_clk`` cycles, with ``ahb_hready`` high in at least one of them unless the
       engine holds a data phase through the reset
     - ``fab_clk`` must run during the reset. A transfer taken from the fall of the pin up
       to and including the edge at which the logic leaves reset, or under way when the pin
       falls, gets the two-cycle ERROR after the reset. The pin may fall only while the bus
       is idle towards the engine or together with the bus's own reset (`Register bus`_).
       The core keeps running with the configuration it has.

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

This slave was changed after the RTL freeze (*Specification*, section RTL freeze). Runs 29 to
31 were made with the earlier zero-wait slave at commit bf1d957, and the new one has not been
through layout yet.

Test controller
===============

The chip's test controller drives ``test_mode``, ``scan_en``, ``scan_in`` and both test
clocks, and reads ``scan_out`` and ``scan_ph0_out``. The engine's own clock controller turns
``scan_en`` into shift and capture windows (*Specification*, section Test clocking). The
tester follows these rules, with edges counted in rising edges of ``test_clk``:

1. Change ``test_mode`` only while ``core_clk`` and ``fab_clk`` are stopped and no shift
   phase runs. With ``test_mode`` high and ``scan_en`` low, run ``test_clk`` for at least 22
   cycles so that the controller and the divider reach their idle state. Keep ``core_clk``
   running from then on.
2. Raise ``scan_en`` with setup before a ``test_clk`` edge S. Edge 0 is then S + 1. The
   first ``shift_ph0`` to ``shift_ph3`` pulses rise at edges 6, 7, 8 and 9, and then every
   4 edges.
3. To shift N times, lower ``scan_en`` so that the fall's edge 0 is 4N + 2 to 4N + 5 edges
   after the rise's edge 0. Every phase then gives exactly N pulses.
4. After the fall the controller stops the phases, lowers the internal scan enable 6 edges
   after the last ``shift_ph0`` rise and gives two ``core_clk`` pulses on every domain. The
   first comes 7.1 to 8.1 ns after the scan enable falls. A new rise of ``scan_en`` is taken
   at most 22 edges after the fall's edge 0.
5. Change ``scan_in`` within 1.6 ns after a ``shift_ph0`` rise as it reaches the first chain
   flops (723.4 ps after its ``test_clk`` edge at SS and 400.2 ps at FF, run 31). The hold
   check misses by 100.0 ps at SS (run 30), so until that is repaired change it no sooner
   than 0.1 ns after that point.
6. Strobe ``scan_out`` from 2.4 ns after a ``shift_ph3`` rise at slice 3's last flops (657.1
   ps after its ``test_clk`` edge at SS, 389.1 ps at FF) until the next rise.

``scan_ph0_out`` is the engine's gated ``shift_ph0``. It pulses once per shift, so the
tester can count shifts by it. Its offset from the internal phases has not been measured.

There are eight chains. Chain i enters at ``scan_in[i]``, runs through a segment of the top's
flops on ``shift_ph0`` (core-domain flops first, then fabric-domain flops), then through slice
0's chain i, a lockup latch, slice 1's chain i, a lockup, slice 2's chain i, a lockup and
slice 3's chain i, and leaves at ``scan_out[i]``. The scan flops are SDFH with only a QN
output, so the data inverts at each flop.

.. list-table:: Chains, from the routed netlists of run 29 and run 27
   :header-rows: 1
   :widths: 22 18 60

   * - Segment
     - Clock in shift
     - Flops
   * - Top
     - ``shift_ph0``
     - 1,047 on chain 0, 1,046 on chain 1, 1,050 on chains 2 to 7 (8,393 in all, 7,918 on
       the core root and 475 on the fabric root)
   * - Slice 0
     - ``shift_ph0``
     - 388 on chains 0 and 1, 387 on chains 2 to 7 (3,098 in all)
   * - Slices 1, 2, 3
     - ``shift_ph1``, ``shift_ph2``, ``shift_ph3``
     - as slice 0
   * - Whole chain
     -
     - 2,599 on chain 0 and 2,598 on chains 1 to 7. ``scan_out[0]`` inverts ``scan_in[0]``,
       and the other seven chains pass it through uninverted.

The lockups are DLLx1 latches, transparent while their clock is low and clocked by the sending
slice's phase. They sit in the channels between slices, three per chain and 24 in all. The
chain and phase map gives every element of every chain in order, with its phase, clock root,
polarity and instance. It is written from the final netlists by ``scripts/scan_map.py``, and
the shift simulation on the final netlists passed through every chain (run 31). In shift the
RAMs are held idle. The divider and controller flops are not on any chain.

Hand-off views
==============

``make flow-handoff`` copies these views from the routed databases of one run:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - ``gme_top`` with the four slices merged in, and ``gme_slice`` alone
   * - Netlist
     - the final Verilog netlist of each level, with ``gme_slice`` as a block in the top
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - the flow's final SDC of each level. The sign-off constraints of each mode (func,
       capture, shift) are in ``constraints/``
   * - Slice abstract and timing model
     - LEF and Liberty (slow, typical, fast) of ``gme_slice``
   * - Chain and phase map
     - as described in `Test controller`_

An abstract (LEF) and a timing model (Liberty) of ``gme_top`` itself are not built yet. Until
they are, the chip reads the top's pins and blockages from its GDS or routed DEF, and its
timing from the netlist with SPEF.

Open items
==========

Some figures rest on estimates:

* Every path through a run RAM or an accumulator RAM, because both RAMs have typical timing
  views only. They carry a 10% derate.
* All power and IR figures, because the RAM power is either the kit's Liberty figure or the
  specification's estimate (see `Power`_).
* The top's sign-off timing (run 30), which reads each slice through its Liberty timing model.
  Our flat timing of both levels (run 31) gives setup -22.1 ps in functional mode and -252.3
  ps in capture at SS, and hold -35.4 ps in functional mode, -49.2 ps in capture and -95.5 ps
  in shift at SS.
* The top's placement, routing and DRC, which see each slice as its LEF abstract.

The slice is signed off (SIGNOFF PASS, run 28). The top's sign-off fails (run 30), and these
misses stand in the pending list of the sign-off configuration with their figures:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Figure, commit bf1d957
   * - Timing
     - functional setup -17.9 ps and hold -14.7 ps at FF; capture setup -133.2 ps, output
       -254.9 ps and hold -49.2 ps; shift hold -100.0 ps from ``scan_in`` (run 30)
   * - Clocks
     - insertion 666.1 ps against 600 ps, skew 125.3 ps against 100 ps, a core port register
       72.2 ps from the mean against 50 ps (run 31). ``core_clk`` and ``test_clk`` reach 10
       and 21 controller flops with no tree and no port buffer (run 30)
   * - Electrical
     - slew up to 0.969 ns at the scan-enable pins of the drain's clock-gate clones, 474 pins
       over 0.32 ns at SS (run 30)
   * - Static IR
     - see `Power`_ (runs 30 and 31)
   * - DRC
     - 773 markers of rule M4.W.3, most on the slices' RAM rows (run 30)
   * - Equivalence
     - the eight scan inputs of ``u_slice0``, which the flow rewires, cannot be named to the
       check. The shift simulation through every chain stands in (run 31)
   * - Area
     - slice utilization 57.07% against 54% (run 31)

The pin positions, insertion delays, IR figures and AHB-Lite timing above will all change with
the next run of the top.
