============
Verification
============

The specification and a bit-exact reference model come before the RTL. The model
(``model/gme_ref.py``) computes with Python integers: FP32 addition with the rules of
*Specification*, section Arithmetic, runs, tags and discard tags, framing with sequence
numbers, zero fill, drain order and the counters. ``tests/gen_cases.py`` uses it to write the
inputs and expected outputs of each bench run into ``tests/cases/bench/``. The self-checking
top-level testbench (``tb/gme_tb.v``) is written from the specification by someone other than
the RTL's author. It drives ``gme_top`` only through its ports, so each slice is tested where
it stands, and it checks each drain beat and counter against the model.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Stage
     - Where it runs
     - What is added
   * - RTL
     - CI, on every landing
     - the bench on RTL, mutants from the first landing whose bench passes, the early
       sign-off of each level, the unit and reset scripts. The Murphi models run outside CI.
   * - RTL freeze
     - CI
     - coverage
   * - Placement
     - CI, flow through global placement of the slice
     - the flow's own checks (unconstrained endpoints, constraints that match nothing,
       illegal macros, unconnected supplies) and the floorplan check
   * - Clock tree
     - ``make signoff``
     - insertion, skew and phase separation
   * - Sign-off
     - ``make signoff``, on the routed database of each level
     - the full sign-off command, the shift simulation, IR of both workloads, hold buffers
       and SLVT

Bench runs
==========

Each run is selected by a plusarg (``+test=NAME``), ends with ``BENCH PASS`` as its last line
when it passes, and has its own watchdog. All runs together take under 40 seconds. The bench
prints its figures as ``FIGURE name value`` lines.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Covers
     - Figures
   * - ``sustained``
     - Back-to-back dense-only tiles, then tiles with sparse rows, then duplicate runs, with
       ``drain_tready`` high. Then the peak window: ``drain_tready`` held low through one
       tile's dense beats while the previous tile waits to drain, then released for 128
       distinct sparse beats. Inside the window the bench checks from the ports that a beat
       is accepted and a drain beat leaves in each cycle. This run's activity is the
       functional power workload.
     - ``distinct_beats_per_kcycle``, ``duplicate_cycles_per_beat``, ``peak_start_ns``,
       ``peak_end_ns``
   * - ``forwarding``
     - Beats of one row and bank at distances 4, 5 and 6, a one-cycle ``grad_tvalid`` gap
       inside a duplicate run, tiles whose first sparse row is 125, 126 or 127, the last
       dense half followed at once by a sparse beat of the same row, the two halves of a
       dense row 1 to 4 cycles apart with ``grad_tready`` held high, and the accumulate
       model's counterexamples.
     -
   * - ``framing``
     - Index faults: an ID of 2\ :sup:`24`, an ID of 128T or more, an unsorted ID, a 2,049th
       run, a batch whose tokens are all discarded, and the priority between the discard
       rules. Beat faults: a lost beat, an extra beat, a missing and an early
       ``grad_tlast``, a stale sequence number, a format bit that disagrees with its tag, a
       beat paired with a discard tag, and a tile closed by the next tile with tags left.
       All counters are read over AHB-Lite and the next tile is checked.
     -
   * - ``long_run``
     - A run of 16,384 tokens, split into two words, a batch of 65,537 out-of-range tokens,
       then a clean batch.
     -
   * - ``drain_stall``
     - ``drain_tready`` low at beat 0, in the middle and at beat 255 of a drain, in one-cycle
       and long stalls, and a stall that holds back the next tile's dense rows. Data and order
       are checked.
     -
   * - ``ahb``
     - Each register's reset value, write and read back, writes to read-only registers,
       unmapped addresses, wrong sizes, unaligned addresses, IDLE and BUSY transfers, a read
       right after a write, two writes back to back, a configuration write while the engine
       is busy, ``ahb_hready`` driven by another slave, and a transfer during fabric reset.
       Every cycle of ``ahb_hreadyout`` and ``ahb_hresp`` is checked against the wait state
       and the ERROR response of *Interface*, section AHB-Lite transfers, with a fabric reset
       in every cycle of a transfer and a write on the last edge of the reset. Last, ``STATUS``
       is read back to back through 160 single tiles at one tile and one chunk (discard tags,
       sparse tags, several discarded tokens, a tile closed on dense beat 200, and tiles whose
       ``grad_tlast`` comes on an extra beat after the drain, half of them followed by a stale
       beat). It must read 0x3 from 64 ``fab_clk`` cycles after the first token until the
       segment's last transfer is accepted and 0x1 from 64 cycles after that. The counter of
       the last event (``TILES_DRAINED``, ``BEATS_EXTRA`` or ``BEATS_STALE``) is read right
       after the first ``STATUS`` read of 0x1, and each counter read right after a ``STATUS``
       read of 0x1 must hold the model's count.
     -
   * - ``reset_traffic``
     - A core reset during a replay and during a drain, a fabric reset during traffic, and in
       the first cycle after each reset ends an AHB-Lite transfer, an index beat and a
       gradient beat. Each is accepted correctly or held off by its ready, never lost.
     -
   * - ``reset_min``
     - Both resets at their minimum length, alone and together, from a random start state,
       a reset in each cycle of a configuration round and of a snapshot round, and the core
       released first with a token waiting while the fabric is still in reset.
     -
   * - ``random_1``, ``random_2``
     - Seeded random traffic against the model, short, with two seeds.
     -
   * - ``fp32``
     - NaNs, infinities, subnormals in dense and sparse beats, cancellation, rounding ties,
       overflow, and dense NaNs and subnormals drained bit for bit.
     -
   * - ``scan_clock``
     - Test mode from the ports, entered and left with every clock running and the tester's
       rules kept at each change: twelve captures of exactly two edges each, the fabric root
       shut to a running ``fab_clk`` in test mode, a write and read of ``SCRATCH`` after each
       session, and the exact ``shift_ph0`` count of ``scan_en`` windows of 1 to 61 cycles.
       In every run ``scan_ph0_out`` pulses only in shift, with phases of 2 ns.
     -

There are twelve runs, the most the sign-off bench takes. The required values of the
throughput figures are in *Interface*, section Throughput.

Protocol models
===============

``make model`` runs the two Murphi models of *Specification*, section Protocol models, outside
CI. The models are ``model/murphi/tile_drain.m`` (tile overlap and drain handshake, as
messages) and ``model/murphi/accumulate.m`` (the slice pipeline, cycle by cycle). They are
translated with rumur, compiled with ``-O2 -mcx16``, and each must finish within five minutes
or fail. Each counterexample becomes a bench case in ``forwarding`` or ``drain_stall``. The
models come in the RTL stage, before the RTL of the units they cover.

Project scripts
===============

These checks cover what the sign-off command does not measure. Each one fails when it cannot
run, and each has been seen to fail once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Check
     - Covers
     - Stage
   * - ``tests/unit/fp32_add/run``
     - ``gme_fp32_add`` against exact vectors: random operands and the special cases
     - RTL
   * - ``tests/xcheck/run``
     - a four-state Icarus simulation in which no control output of ``gme_top`` is unknown
       after each reset
     - RTL
   * - ``tests/clocks/run``
     - ``gme_clock_reset`` alone: the edges at each domain root across shift, capture and
       shift again from each divider start state, and rounds from functional mode through
       capture and shift back to functional mode with the clocks running. Each root edge must
       come from a clock that the mode allows at that root, each high and low phase must last
       half a period of that clock less 10 ps, the gates must follow ``test_mode`` three edges
       late, and each capture must give exactly two edges at all six roots. The entry, capture
       and idle bounds and the edges of ``scan_en_int`` are checked against *Specification*,
       section Shift and capture. ``fab_clk`` runs on, is held low, or stops at either level
       in test mode, ``core_clk`` and ``test_clk`` pause at either level, and four cycles with
       ``test_mode`` low must bring the controller to its functional-mode state from any state.
       Ten of the 24 mode-change rounds go beyond rule 3 of *Specification*, section Mode
       changes, on purpose. Six pause ``core_clk`` for 3 ns in the entry wait, and four raise
       ``scan_en`` one ``test_clk`` cycle after ``test_mode``. The controller must then wait for
       the acknowledge to fall, and the edges of an early window are counted from that fall
     - RTL
   * - ``scripts/check_floorplan``
     - utilization of 54% within 2 points, macro keep-outs and orientation, pin sides and
       layers, routing layers, and the chains once they are stitched
     - placement
   * - flat timing
     - both levels timed flat in every mode at both corners, the slice boundary included
     - placement
   * - insertion and skew
     - the budgets of *Specification*, section Insertion and skew, over every flop and RAM
       clock pin behind the root cells (the 66 clock pins of the 34 RAMs counted since the
       clock report of run 123; before, flops only), and the per-group table of each mode and
       corner. A case with 700 ps more on the wires to the two run RAMs' clock pins must
       fail on insertion
     - clock tree
   * - phase separation
     - the separation of *Specification*, section Phase separation, at each flop, fabric
       flops included, at both corners
     - clock tree
   * - clock-path slew
     - where the constraints limit it, the slew at each pin of the clock tree at each
       corner and mode, on the final layout
     - sign-off
   * - shift simulation
     - each chain shifted through with the four staggered phases on the final netlist, in two
       test sessions entered and left with the clocks running, with ``scan_en_int`` checked to
       change only while all phases are stopped. ``fab_clk`` stops high with the fabric gate
       open before each session and pulses twice during a shift, and the fabric root
       (``u_clock_reset/u_root_fab``) must be low for 0.5 ns before every ``shift_ph0`` rise
       and then follow only ``shift_ph0`` and the capture pulses until ``test_mode`` falls. A
       netlist with its pin B2 tied high fails both checks
     - sign-off
   * - shift IR
     - static IR of the worst shift quarter at 1.25 times its power, each quarter
     - sign-off
   * - hold buffers and SLVT
     - hold-buffer area and SLVT share of each level
     - sign-off
   * - utilization and channels
     - slice utilization and channel widths on the routed design
     - sign-off

Sign-off
========

The sign-off command is configured for ``gme_slice`` and ``gme_top`` with the modes func,
capture and shift. CI runs its lock, design and bench checks on each landing and its early
check on each level. ``make signoff`` rebuilds all levels from a clean checkout to GDS and
runs the full command and the scripts above. The functional IR check uses the window of the
``sustained`` run, and the design is signed off when all levels pass and all scripts
pass.
