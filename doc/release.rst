===========
Release 1.0
===========

Release 1.0 of Chiton-GME is commit 85bd5a7. It was built by one ``make -j2 signoff`` from a
clean checkout of that commit (runs 78 to 83), and each level was then judged with
``signoff run --release`` on that build (runs 84 and 85). The run record is *Release 1.0:
make signoff from a clean checkout of 85bd5a7, and sign-off --release*; run numbers are
those of ``runs/runs.csv``. The top is **not signed off**.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Level
     - ``make signoff``
     - ``signoff run --release``
   * - ``gme_slice``
     - SIGNOFF PASS, 28 checks (run 79)
     - SIGNOFF PASS, 29 checks, the record check among them (run 84)
   * - ``gme_top``
     - SIGNOFF OPEN, 28 checks pass; clocks open on port skew, which ``signoff/pending``
       lists (run 81)
     - SIGNOFF FAIL, 29 checks pass; clocks fail on the same port skew, since with
       ``--release`` nothing may be open (run 85)

Only SIGNOFF PASS is signed off, so the slice is signed off and the top is not.

Exit criteria
=============

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Criterion
     - Figure
     - Run
   * - Timing closed in func, capture and shift at both corners
     - sign-off: setup +18.4 ps (func and capture at SS), hold +3.7 ps (FF), over every mode
       at SS, TT and FF; met. Flat timing of both levels: setup met in every mode (+14.5 ps
       func, +12.5 ps capture, +66.5 ps shift at SS); hold met except one path in capture at
       FF, -1.6 ps from ``u_drain/drain_req_row[12]`` into ``u_slice1/u_drain/read_row[5]``.
       **Not met** in flat timing
     - 81, 82
   * - Hold across every phase boundary
     - shift phase separation and lockup chain crossings below; hold in shift mode +11.3 ps
       at SS and +2.9 ps at FF in flat timing; met
     - 82
   * - Shift simulation on the final netlist, every chain, four staggered phases, every
       divider start state
     - SCAN PASS: all eight chains flushed through both levels' final netlists in each of the
       four shift windows, one for each divider state at which ``scan_en`` falls; met
     - 82
   * - Static IR of both workloads at 1.25 times their power
     - functional peak 1.34% VDD and 1.37% VSS, worst shift quarter 1.19% and 1.28%, both
       levels from the bumps, against 3%; met
     - 82
   * - Phase separation
     - 833.8 ps at SS and 887.8 ps at FF over every flop, against 800 ps; lockup chain
       crossings 1,012.1 ps at FF; met
     - 82
   * - Clock insertion and skew
     - func insertion 598.9 ps at SS against 600 ps, met; capture insertion 649.4 ps and
       skew 139.3 ps at SS (98.1 ps at FF) against 100 ps, **not met**; port skew 65.7 ps
       against 50 ps at sign-off, **not met**
     - 81, 82

Open
====

* Port skew at the drain's output registers, 65.7 ps against 50 ps at 78 of 1,691 ``core_clk``
  port registers (sign-off; four tree designs have missed it).
* The clock report's core skew, capture insertion, trunk and slice-tree shares and the
  trunks' spread (four tree designs).
* Flat timing's hold miss of 1.6 ps into slice 1. Sign-off, which times the slice through its
  timing model, reads that path at +9.0 ps. Commit e21f4d5, after the release, holds slice
  pins to 13 ps in the threshold-voltage swap and mends the path by stage (runs 75 to 77) and
  in a clean ``make signoff`` of ff5b778, where flat timing passes hold in every mode at both
  corners, worst +2.5 ps (run 97, record *A clean make signoff of ff5b778: flat timing
  passes*).
* The timing models' early clock-to-output arcs, which carry the late delay and are
  optimistic against flat timing: up to 270.2 ps at SS in the top's model (``ahb_hresp``) and
  24.0 ps in the slice's. The chip should take hold at the engine's ports from the netlist
  with SPEF. Commit e86dcff, after the release, adds an early model of each level and corner
  (read with ``read_liberty -min``) and writes the top's models from the flat netlist; by
  stage on the release build every model reads back to within 0.1 ps of flat timing
  (run 86), and so it did in the clean ``make signoff`` of 444129e, a commit after the
  release (run 103).

Repeat
======

A second ``make -j2 signoff`` from a clean checkout of 85bd5a7 (runs 87 to 92, run record
*Release 1.0 repeated: a second make signoff from a clean checkout of 85bd5a7*) ran with
sign-off's record check in place of ``--record``. The record check passed at both levels
(18 and 19 items), the verdicts were the same (slice SIGNOFF PASS, top SIGNOFF OPEN on the same
port skew of 65.7 ps), every sign-off figure but the RTL simulation's run time and every
figure of the own scripts was equal, and the hand-off netlists, models, abstract and chain
map were the same files. The figures of this note are therefore also those of the last
clean run.

Every figure through a RAM rests on typical-only RAM views, and all power and IR figures on
estimated RAM power (*Integration*, Power).

Views
=====

``make handoff`` wrote the views into ``build/handoff`` from the release build's databases
(run 83), with a manifest (``MANIFEST.tsv``) that names each file, the commit and the run, and
how each was read back. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``gme_slice/gme_slice.lef``
     - slice abstract
   * - ``gme_slice/gme_slice_{slow,typical,fast}.lib``
     - slice timing model at each corner
   * - ``gme_slice/gme_slice.gds``, ``gme_slice/gme_slice.v``
     - slice layout and netlist
   * - ``gme_top/gme_top.gds``, ``gme_top/gme_top.v``
     - top layout with the slices merged in, and its netlist with the slices as blocks
   * - ``gme_top/gme_top_{slow,typical,fast}.spef``
     - top parasitics at each corner
   * - ``gme_top/gme_top_{func,capture,shift}.sdc``
     - the top's sign-off constraints of each mode, as the chip reads them
   * - ``gme_top/gme_top.lef``, ``gme_top/gme_top_{slow,typical,fast}.lib``
     - the top's abstract and its timing model of the functional mode at each corner
   * - ``test/gme_top_scan_map.tsv``
     - the chain and phase map: every chain, its length, its flops in order with the phase of
       each, the lockup latches and the scan ports
   * - ``test/gme_top_scan_timing.tsv``
     - timing of every scan port, ``scan_en`` and ``scan_ph0_out`` against ``test_clk`` at SS
       and FF
   * - ``power/gme_top_ir_summary.tsv``, ``power/gme_top_ir_report.log``
     - worst static drop per rail, level and workload, with the power that each used, and
       the IR report itself
   * - ``power/gme_{slice,top}_{func,shift}_{VDD,VSS}.png``
     - drop maps of each level, workload and rail

What each view needs from the chip is in *Integration*.
