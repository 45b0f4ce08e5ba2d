A clean make signoff of 444129e that ends: only the listed misses
==================================================================

This record covers runs 98 to 103: one ``make -j2 signoff`` from a fresh clone of commit
444129e into an empty folder (``/var/cache/chiton-gme/clean12``), in the lead's shell. Commit
444129e holds both changes since release 1.0 that touch the build: e21f4d5 (13 ps of hold
margin at the slice pins in the threshold-voltage swap) and e86dcff (early timing models, and
the top's models from the flat netlist). It is the first clean run with e86dcff, and the first
since the release whose make ran to its end, own scripts and hand-off included. Its flow,
constraints and sign-off configuration are those of the landing commit of the last session
(20f7cac); the commits between differ in records and documents only.

The run, step by step
---------------------

The make started at 03:40 UTC on 27 December. A watcher stopped it when the top's detailed
route began (04:49), since the session that started it could not finish it; the next session
started the same command in the same folder at 05:26, and ORFS went on from the stages whose
results were there. The slice's views and its sign-off ran again on the same databases (its
second sign-off gave the first's figures). Stopping and starting again changes no figure, only
the times.

================================ ======= =================================================
step                             ended   what it left
================================ ======= =================================================
slice to GDS and its views       04:09   (run 98)
slice sign-off (run 99)          05:40   SIGNOFF PASS gme_slice, 28 checks (twice)
top synthesis, placement, tree   04:31
top global route, mode repair    04:49   stopped here, started again at 05:26
top detailed route               06:37   71 min, 26.3 GB at its peak
top routed ECO, route, swap      08:13   96 min
top fill and final (run 100)     08:20   36,306 cells
top sign-off (run 101)           09:17   SIGNOFF OPEN gme_top, 28 checks, clocks open
own scripts (run 102)            10:08   clock report fails on its listed limits
hand-off (run 103)               10:22   every view read back; make exit 2 (own step)
================================ ======= =================================================

The slice came out as in runs 78, 87 and 93: every sign-off figure but the RTL simulation's
run time was the same, and ``--record`` left ``runs/signoff.csv`` as committed.

The top
-------

The routed ECO changed the same cells as in the release build and in run 95 (1,706 in func,
118 in capture, 13 and 4 in shift), and the swap gave the same two flops their RVT twins::

    Vt swap func: u_csr/u_crossing/counts[127]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
        u_csr/u_crossing/counts[130]$_DFFE_PP_/SI -6.7 to 5.0 ps, worst setup 18.4 ps, kept
    Vt swap func: u_drain/drain_req_row[12]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
        u_slice1/drain_req_row[5] 12.3 to 19.1 ps, worst setup 18.4 ps, kept
    Vt swap func: 2 cells swapped, 0 endpoints still missing; worst hold 3.7 ps, setup 18.4 ps
    Hold buffers: 6507, 8.51% of cell area

Sign-off of the top (run 101)
-----------------------------

``make signoff`` log::

    PASS  slack        63 of 63 items passed, 637 s
    OPEN  clocks       16 of 18 items passed, 1377 s
            fail port_skew/func/SS/core_clk: 0.065695 ns (at most 0.05),
            u_drain/drain_tdata[285]$_DFF_P_/CLK at 0.4346, mean 0.5003; 78 of 1691 port registers over
            fail port_skew/capture/SS/core_clk: 0.065062 ns (at most 0.05),
            u_drain/drain_tdata[285]$_DFF_P_/CLK at 0.4783, mean 0.5433; 78 of 1805 port registers over
    PASS  drc          3 of 3 items passed, 3420 s
    SIGNOFF OPEN gme_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every sign-off figure of both levels is run 96's (and run 94's) but the RTL simulation's run
time, and ``--record`` left ``runs/signoff.csv`` as committed. Setup +18.4 ps and hold
+3.7 ps over every mode and corner.

Own scripts (run 102)
---------------------

``make own-final`` ran in the make, after the top's sign-off, into ``build/own/final``. Flat
timing, the clock report and the area report gave run 97's figures to the digit (48, 146 and
18 figures)::

    FIGURE hold_wns_capture_fast_ns 0.0025
    FIGURE hold_wns_func_fast_ns 0.0029
    FIGURE hold_wns_shift_fast_ns 0.0029
    PASS flat_timing
    FAIL clock_report
    PASS area_report

The IR report (31 figures), which reads sign-off's instance power, gave run 97's figures to
the digit as well: at 1.25x with both levels from the bumps, the functional peak 1.34% VDD and
1.37% VSS and the shift quarter 1.19% and 1.28%, against 3%. The shift simulation flushed all
eight chains on the final netlists in each of the four shift windows (SCAN PASS), and the
clock-edge test passed. The own step therefore failed on the clock report alone, whose misses
are listed, and the make ended with exit 2 for it::

    gme_slice: exit 0
    gme_top: exit 0
    own: exit 2
    handoff: exit 0

Hand-off (run 103)
------------------

``make handoff`` wrote the views from the final databases and this run's sign-off, with the
early models of e86dcff and the top's models from the flat netlist, and read each back::

    PASS handoff_readback
    FIGURE liberty_gme_top_slow_clock_to_output_min_model_less_flat_low_ps -0.04
    FIGURE liberty_gme_top_slow_clock_to_output_min_model_less_flat_high_ps 0.01

26 views read back and passed: both levels' netlists, LEFs, GDS, the late and early Liberty
models at the three corners, the top's SPEFs and mode SDCs, and the scan map and scan timing.
Every model is within 0.08 ps of flat timing, late and early clock-to-output, setup and hold,
at every corner, as in run 86 by stage on the release build; the release build's models were
up to 270.2 ps optimistic in their early arcs (run 83). The ten IR files are copied without a
read-back, as before. The ``handoff_readback`` row left ``signoff/pending``.

Open
----

* Port skew at the drain's output registers, 65.7 ps against 50 ps, the only open sign-off
  item at the top, and the clock report's limits (core skew 139.3 ps, capture insertion
  649.4 ps and the trunk and slice-tree shares), each missed by four tree designs, stay listed
  in ``signoff/pending``.
