Release 1.0: make signoff from a clean checkout of 85bd5a7, and sign-off --release
===================================================================================

This record covers runs 78 to 85. Runs 78 to 83 are one ``make -j2 signoff`` from a fresh
clone of commit 85bd5a7 into an empty folder (``/var/cache/chiton-gme/clean9``), in the
lead's shell rather than with an empty HOME. Runs 84 and 85 are ``signoff run --release`` of
each level on that build, each with an ``--out`` folder of its own. Commit 85bd5a7 is the
first whose top flow ends with the threshold-voltage swap (``flow/scripts/vt_swap.tcl``), and
it is release 1.0.

The run, step by step
---------------------

The run started at 17:54 UTC on 26 December. The end of the session that started it stopped
it at about 18:52, while the mode repair on the top's global routes was running. The mode
repair rewrites ``5_1_grt.odb`` in place and records its digest only when it ends, so that
database and its missing stamp were deleted and the same ``make -j2 signoff`` was started
again in the same folder at 19:02. It took up every finished stage (their outputs and the
commit were unchanged), routed the top globally again from the tree step's database, and
went on.

================================ ======= =================================================
step                             ended   what it left
================================ ======= =================================================
slice to GDS and its views       18:20   the slice's views, one corner a session
slice sign-off                   18:32   SIGNOFF PASS gme_slice (before the stop)
top synthesis                    18:20   25,257 cells of the top's own
top placement                    18:26
top tree step                    18:36
stop, the same make again        19:02   slice GDS merge and views written again
top global route, mode repair    19:22   from the tree step's database
slice sign-off (run 79)          19:15   SIGNOFF PASS gme_slice, 28 checks
top detailed route               20:23   61 min
top routed ECO, route, swap      21:39   76 min: ECO sessions, full route, swap sessions
top fill and final (run 80)      21:45   36,306 cells, 55.98% of the core
top sign-off (run 81)            22:38   SIGNOFF OPEN gme_top, 28 checks, clocks open
own scripts (run 82)             23:25   flat timing and the clock report fail
hand-off (run 83)                23:37   every view; the timing models' early arcs fail
================================ ======= =================================================

Run 78 is the slice's flow. It came out with the figures of runs 41 and 64 to the last digit:
sign-off's ``--record`` wrote ``runs/signoff.csv`` again and left it byte for byte as
committed. The same holds for the top: after run 81 the file was still unchanged, so every
figure that sign-off records (setup, hold, areas, wire length, power, endpoints) is the same
as in run 72, the sign-off of the swap by stage on the clean run of 2bc6093.

The top
-------

The routed ECO changed the same 1,706 cells in func as in run 65 and routed the whole top
again, and the swap then gave the same flop its RVT twin as in run 71::

    Hold ECO: func at slow and fast: 1706 new or resized cells
    Hold ECO route: wires of 33764 nets cleared, every signal net routed again
    Vt swap func: u_csr/u_crossing/counts[127]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
        u_csr/u_crossing/counts[130]$_DFFE_PP_/SI -6.7 to 5.0 ps, worst setup 18.4 ps, kept
    Vt swap func: 1 cells swapped, 0 endpoints still missing; worst hold 3.7 ps, setup 18.4 ps
    Hold buffers: 6507, 8.51% of cell area

Sign-off of the top (run 81)::

    PASS  slack        63 of 63 items passed, 532 s
    OPEN  clocks       16 of 18 items passed, 1241 s
            fail port_skew/func/SS/core_clk: 0.065695 ns (at most 0.05),
                u_drain/drain_tdata[285]$_DFF_P_/CLK at 0.4346, mean 0.5003; 78 of 1691 port registers over
            fail port_skew/capture/SS/core_clk: 0.065062 ns (at most 0.05),
                u_drain/drain_tdata[285]$_DFF_P_/CLK at 0.4783, mean 0.5433; 78 of 1805 port registers over
    PASS  drc          3 of 3 items passed, 3176 s
    figures: ... setup_slack_ns=0.01835 hold_slack_ns=0.003705 ...
    SIGNOFF OPEN gme_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +18.4 ps and hold +3.7 ps over every mode and corner,
electrical, DRC, LVS, IR, equiv, rtl, routing, gate-level simulation, crossings, mutants and
coverage.

The project's own scripts
-------------------------

``make own-final`` (run 82) gave, script by script, the figures of run 73 (the own scripts on
the swap by stage) line for line, which ``diff`` of their FIGURE, MISS, PASS and FAIL lines
showed for the flat timing, the clock report, the area report and the IR report::

    FIGURE hold_wns_capture_fast_ns -0.0016
    MISS capture at fast: hold slack -0.0016 ns
    FAIL flat_timing
    MISS func_slow_core_skew 139.3 ps, over 100 ps
    MISS capture_slow_core_insertion 649.4 ps, over 600 ps
    FAIL clock_report
    PASS area_report
    PASS ir_report

* Flat timing: setup +14.5 ps func, +12.5 ps capture and +66.5 ps shift at SS; hold +11.3 ps
  at SS in every mode, and at FF +1.7 ps func, -1.6 ps capture (the path into slice 1 that
  ``signoff/pending`` lists) and +2.9 ps shift. The scan hop that the swap mended reads
  +1.7 ps flat.
* Clock report: func insertion 598.9 ps at SS, met; skew 139.3 ps at SS and 98.1 ps at FF,
  capture insertion 649.4 ps, trunk 336.7 ps, slice tree 263.9 ps, trunks 46.0 ps apart, a core
  port register 81.7 ps from the mean; shift phase separation 833.8 ps at SS and 887.8 ps at
  FF, lockup chain crossings 1,012.1 ps at FF.
* IR at 1.25x from the bumps, both levels together: functional peak 1.34% VDD and 1.37% VSS,
  worst shift quarter 1.19% and 1.28%, against 3%.
* Area: slice 53.71%, hold buffers 6.93% (slice) and 8.51% (top), no SLVT.
* Shift simulation on the final netlists: SCAN PASS, all eight chains flushed in each of the
  four shift windows (``scan_en`` lowered 0, 1, 2 and 3 ns into the last round, one window for
  each divider state), 32 chain flushes in all. Clock edges: PASS.

The hand-off
------------

``make handoff`` (run 83) wrote every view into ``build/handoff`` with a manifest that names
commit 85bd5a7 (clean, since ``--record`` left the table unchanged) and the verdicts
``gme_slice PASS, gme_top OPEN``. Every view read back as in run 74, except the timing
models' early clock-to-output arcs, which fail by the same figures::

    clock_to_output_min of ahb_hresp from fab_clk is 270.2 ps (slow), 194.9 ps (typical), 149.1 ps (fast)
    clock_to_output_min of scan_out[3] from core_clk is 24.0 ps (slow), 16.4 ps (typical), 12.2 ps (fast)

The three SDCs, read with the hand-off netlist, the slice model and the slow SPEF, give the
worst setup and hold of sign-off at SS (setup 18.4 ps in func and capture, 187.6 ps in shift;
hold 11.3, 10.2 and 11.3 ps). The IR files are copies and are not read back. The layout
pictures that ``make flow-pictures-routed`` drew from this build are the committed
``runs/gme_top_routed.png`` and ``runs/gme_slice_routed.png`` byte for byte.

Sign-off with --release
-----------------------

``signoff run signoff/gme_slice.toml --release -j 4`` on the clean run's slice (run 84,
19:59 to 20:11), beside the top's flow::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/gme_top.toml --release -j 4`` on the clean run's top (run 85, 21:51 to
22:41), beside the top's own sign-off::

    FAIL  clocks       16 of 18 items passed, 1555 s
            fail port_skew/func/SS/core_clk: 0.065695 ns (at most 0.05), ...
            fail port_skew/capture/SS/core_clk: 0.065062 ns (at most 0.05), ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL gme_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` nothing may be open, so the listed port skew fails the top. Its record
check compared the run's figures with ``runs/signoff.csv`` and passed within 2%.

What the release leaves open
----------------------------

* Port skew at the drain's output registers, 65.7 ps against 50 ps (sign-off, runs 81 and 85;
  four tree designs, ``signoff/pending``).
* The clock report's skew, capture insertion and trunk and slice-tree shares (run 82; four
  tree designs).
* Flat timing's hold miss in capture at FF, -1.6 ps from ``u_drain/drain_req_row[12]`` into
  ``u_slice1/u_drain/read_row[5]`` (run 82). Main after the release holds slice pins to 13 ps
  in the swap (e21f4d5), which mends it by stage (runs 75 and 76), with sign-off OPEN on port
  skew alone (run 77); no clean ``make signoff`` has run with it.
* The timing models' early clock-to-output arcs (run 83).
* A second ``make signoff`` from a clean checkout of 85bd5a7, to show that the release
  repeats. It was started at 19:07 in ``/var/cache/chiton-gme/clean10``; its slice flow and
  sign-off ran, and its top was stopped at the start of the detailed route, since two of the
  top's detailed routes at about 29 GB each do not fit this machine's 47 GB beside each
  other. It was started again at 22:47, after this run's routes, without ``--record``, so that
  its sign-off compares its figures with ``runs/signoff.csv``.
