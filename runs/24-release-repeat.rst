Release 1.0 repeated: a second make signoff from a clean checkout of 85bd5a7
============================================================================

This record covers runs 87 to 92: one ``make -j2 signoff SIGNOFF_RECORD=`` from a fresh clone
of commit 85bd5a7, the release, into an empty folder (``/var/cache/chiton-gme/clean10``), in
the lead's shell. ``SIGNOFF_RECORD=`` leaves out sign-off's ``--record``, so sign-off's record
check compares every recorded figure with the committed ``runs/signoff.csv`` within its
tolerance instead of writing the file again. It is the check that the release repeats, which
the release asks for.

The run, step by step
---------------------

The run started at 19:03 UTC on 26 December. Two top routes at about 29 GB each do not fit
the machine's 47 GB, and the release build's top route was running beside it, so a watcher
stopped this run's top flow when its detailed route started, after the mode repair on the
global routes had ended and been stamped. The same make was started again at 22:47. The end
of that session stopped it during the hold ECO on the routed database, before the ECO's
stamp was written; ``hold_eco.tcl`` copies ``5_2_route.odb`` afresh on each start, and the
detailed route's database was untouched, so the same make was started again at 00:00 on
27 December and took up every finished stage. Each start of ``make signoff`` runs the slice's
sign-off again.

================================ ======= =================================================
step                             ended   what it left
================================ ======= =================================================
slice to GDS and its views       19:32   (run 87)
top synthesis, placement, tree   19:59
top global route, mode repair    20:22   stamped; the top flow then stopped by the watcher
top detailed route               23:46   started again at 22:47, 59 min
top routed ECO, route, swap      01:22   started again at 00:00
top fill and final (run 89)      01:26   36,306 cells
slice sign-off (run 88)          00:13   SIGNOFF PASS gme_slice, 29 checks
top sign-off (run 90)            02:29   SIGNOFF OPEN gme_top, 29 checks, clocks open
own scripts (run 91)             03:18   flat timing and the clock report fail, as in run 82
hand-off (run 92)                03:30   the timing models' early arcs fail, as in run 83
================================ ======= =================================================

What repeated
-------------

Sign-off of both levels, with the record check (``make signoff`` log)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  clocks       16 of 18 items passed, 1587 s
            fail port_skew/func/SS/core_clk: 0.065695 ns (at most 0.05),
            u_drain/drain_tdata[285]$_DFF_P_/CLK at 0.4346, mean 0.5003; 78 of 1691 port registers over
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN gme_top (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults

Each level has one check more than in runs 79 and 81 because the record check ran instead of
writing the record. A comparison of this build with the release build (runs 78 to 83), made
with a short script outside the repository that reads both folders:

=========================================== ==================================================
what was compared                           result
=========================================== ==================================================
sign-off figures, slice (101) and top (125) equal, but for the RTL simulation's run time
sign-off verdicts                           PASS and OPEN, the same open item and figure
flow metrics of the detailed route and the  equal, both levels (run-time and memory fields
final report (``5_2_route.json``,           left out)
``6_report.json``)
own scripts' figures: flat timing (48),     equal
clock report (146), area (18), IR (31)
own verdicts                                flat timing and the clock report fail with the
                                            same lines, area, IR, shift simulation
                                            (SCAN PASS) and the clock edges pass
hand-off read-back table and manifest       the same lines
hand-off netlists, Liberty models, the top  the same files, byte for byte
abstract, the chain and phase map
hand-off GDS of both levels                 the same records, once the date fields of the
                                            library and structure headers are left out
hand-off SPEF                               the same below the header's date line
=========================================== ==================================================

The routed ECO changed the same 1,706 cells, and the swap gave the same flop its RVT twin::

    Hold ECO: func at slow and fast: 1706 new or resized cells
    Vt swap func: u_csr/u_crossing/counts[127]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
        u_csr/u_crossing/counts[130]$_DFFE_PP_/SI -6.7 to 5.0 ps, worst setup 18.4 ps, kept
    Hold buffers: 6507, 8.51% of cell area

Flat timing missed in the same place (run 91)::

    FIGURE hold_wns_capture_fast_ns -0.0016
    MISS capture at fast: hold slack -0.0016 ns
    FAIL flat_timing

The README's and the release note's figures are therefore those of the last clean run too.
The run was made at one thread count throughout (8 for the flow, 4 for sign-off, 3 for the
own scripts), as in the release build; the stops and restarts did not change a figure.

Not compared: the pictures, which the run does not make, and the run times.
