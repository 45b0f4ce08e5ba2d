A clean make signoff of ff5b778: flat timing passes
===================================================

This record covers runs 93 to 97: one ``make -j2 signoff`` from a fresh clone of commit
ff5b778 into an empty folder (``/var/cache/chiton-gme/clean11``), in the lead's shell, and the
project's own scripts on its routed levels. Commit ff5b778 is release 1.0 with e21f4d5, which
holds endpoints at a slice pin to 13 ps of hold margin in the threshold-voltage swap; it is the
first clean run with that change. It came before e86dcff, so its hand-off writes the late
timing models alone.

The run, step by step
---------------------

The run started at 00:01 UTC on 27 December, beside the end of the second clean run of
85bd5a7 (runs 87 to 92). A watcher held this run's top detailed route with SIGSTOP while the
other run's hold ECO was routing, since two top routes at about 29 GB each do not fit the
machine's 47 GB. The first version of the watcher also matched the slice's detailed route
and held it from 00:14 to 00:31, when it was resumed by hand; the top's route did not need
holding, since the other run's ECO had ended when it started. A held process resumes where it
was, so none of this changes a figure, only the times.

================================ ======= =================================================
step                             ended   what it left
================================ ======= =================================================
slice to GDS and its views       00:51   (run 93)
slice sign-off (run 94)          01:08   SIGNOFF PASS gme_slice, 28 checks
top synthesis, placement, tree   01:15
top global route, mode repair    01:35
top detailed route               02:36   61 min, 26.6 GB at its peak
top routed ECO, route, swap      03:57   81 min
top fill and final (run 95)      03:58   36,306 cells
own scripts by hand (run 97)     04:55   started at 04:02; flat timing passes
top sign-off (run 96)            04:59   SIGNOFF OPEN gme_top, 28 checks, clocks open
================================ ======= =================================================

The slice came out as in runs 78 and 87: every sign-off figure but the RTL simulation's run
time was the same, and ``--record`` left ``runs/signoff.csv`` as committed.

The top
-------

The routed ECO changed the same 1,706 cells as in the release build. The swap then gave two
flops their RVT twins: the one of the release build, and the drain's request flop that the
slice-pin margin reaches, as in run 75 by stage::

    Vt swap func: 2 endpoints under 2.0 ps of hold slack (13.0 ps at slice pins), setup floor 5.0 ps
    Vt swap func: u_csr/u_crossing/counts[127]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
        u_csr/u_crossing/counts[130]$_DFFE_PP_/SI -6.7 to 5.0 ps, worst setup 18.4 ps, kept
    Vt swap func: u_drain/drain_req_row[12]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
        u_slice1/drain_req_row[5] 12.3 to 19.1 ps, worst setup 18.4 ps, kept
    Vt swap func: 2 cells swapped, 0 endpoints still missing; worst hold 3.7 ps, setup 18.4 ps
    Hold buffers: 6507, 8.51% of cell area

Own scripts (run 97)
--------------------

To have the own scripts' figures within the session, the own targets that ``make signoff``
runs after sign-off were started by hand as soon as the top's final database was written,
beside the top's sign-off, each in turn into a work folder of their own
(``build/own-hand/final``), with ``OWN_STAGE=6_final`` as ``make own-final`` gives it. The IR
report, which reads sign-off's instance power, waited for the top's power check. These are the
same scripts on the same databases, but not the ``make signoff`` step itself.

Flat timing, both levels' netlists with their parasitics joined at the slice pins::

    note: capture at fast, worst hold endpoint u_slice2/u_drain/read_row[2]$_DFF_P_/D
    FIGURE hold_wns_capture_fast_ns 0.0025
    FIGURE hold_wns_func_fast_ns 0.0029
    FIGURE hold_wns_shift_fast_ns 0.0029
    PASS flat_timing

============================== ============== ============== ==============
flat timing, worst slack (ps)  run 82         run 76         run 97
                               (release)      (by stage)     (clean run)
============================== ============== ============== ==============
setup func, capture, shift SS  +14.5, +12.5,  +14.5, +12.5,  +14.5, +12.5,
                               +66.5          +66.5          +66.5
hold func FF                   +1.7           +2.9           +2.9
hold capture FF                -1.6           +2.5           +2.5
hold shift FF                  +2.9           +2.9           +2.9
hold at SS, every mode         +11.3          +11.3          +11.3
============================== ============== ============== ==============

The other own scripts gave the release build's figures to the digit (clock report 146
figures, area report 18, IR report 31, each compared with run 91): the clock report fails on
the listed limits (core skew 139.3 ps, capture insertion 649.4 ps and the rest), and the area
report, the IR report (functional peak 1.34% VDD and 1.37% VSS, shift 1.19% and 1.28% at
1.25x), the shift simulation (SCAN PASS, every chain in each of the four shift windows) and the
clock-edge test pass. Flat timing differs from the release build only in the three figures of
the table above.

Sign-off of the top (run 96)
----------------------------

``make signoff`` log::

    PASS  slack        63 of 63 items passed, 680 s
    OPEN  clocks       16 of 18 items passed, 1597 s
            fail port_skew/func/SS/core_clk: 0.065695 ns (at most 0.05),
            u_drain/drain_tdata[285]$_DFF_P_/CLK at 0.4346, mean 0.5003; 78 of 1691 port registers over
    PASS  drc          3 of 3 items passed, 3273 s
    SIGNOFF OPEN gme_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every sign-off figure is the release build's but the power figures, which moved in their
sixth digit or less with the second RVT flop (leakage 0.60195 to 0.60193 mW), the clock
arrivals, which moved below 0.01 fs, and the RTL simulation's run time. ``--record`` left
``runs/signoff.csv`` as committed. Setup +18.4 ps and hold +3.7 ps over every mode and corner.

After the sign-off the make went on to its own step, which would have run the scripts of
run 97 again, and then the hand-off of ff5b778. It was stopped there by hand at 05:02 so that
the session could land; neither ran to its end, and the make did not end.

Open
----

* Port skew at the drain's output registers and the clock report's limits, each missed by
  four tree designs, stay listed in ``signoff/pending``.
* The make's own step, its hand-off and the end of the make had not run when this record
  landed; the hand-off of this commit writes the late models alone in any case, whose early
  arcs are listed. A clean ``make signoff`` of a commit with e86dcff is the next run.
