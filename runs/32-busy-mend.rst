The BUSY mend: the levels laid out again from main
==================================================

This record covers runs 125 and 126, a ``make -j2 signoff`` of main after the mend of
``STATUS.BUSY`` (commit 1a393c6), started at 19:59 UTC on 28 December in a fresh worktree
with an empty build folder. During the top's tree step the worktree was moved to 43d0a84,
which adds the bench case ``status_poll`` and the document changes and leaves the RTL, the
constraints, the flow and the sign-off configuration as they were. The slice's sign-off
therefore ran with the bench of 1a393c6. The session ended with the top in detailed routing,
so the top has not been routed, signed off or checked by the project's own scripts.

The mend
--------

``BUSY`` read 0 for one core cycle per tile, the cycle in which ``tile_done`` passes from the
issue stage to the drain's landing delay, and a crossing round whose snapshot fell on that
cycle carried ``BUSY`` = 0 to the fabric between the tile's last beat and its first drain beat.
The event strobes also reached the counters one register after the busy flags reached
``core_busy``, so a snapshot could show ``BUSY`` = 0 with ``TILES_DRAINED``, ``BEATS_EXTRA`` or
``BEATS_STALE`` one short. ``issue_busy`` now includes ``tile_done``, and ``core_busy`` also
takes the incoming strobes. The bench case ``status_poll`` (bench notes, section STATUS poll)
fails on the RTL before the mend and on each half of it undone::

    BENCH ERROR at 3379.675 ns: status_poll segment 0: STATUS read 00000001, sampled 267.93 ns
        after the first token, 3 required
    BENCH ERROR at 10014.675 ns: status_poll segment 10: TILES_DRAINED read 10 right after STATUS
        read 1, sampled 541.92 ns after the first token, 10.92 ns after the last transfer, expected 11

With the mend, ``signoff run --only lock,design,bench,mutants,coverage`` of the top passes on
43d0a84: bench 17 of 17, mutants 27 of 30 and 19 of 20, lines 99.37% and branches 99.71%.

The slice (run 125)
-------------------

The slice's RTL did not change. Its flow ended at 21:00, 40 minutes of it in detailed routing
beside the bench's mutant runs, and its sign-off passed::

    SIGNOFF PASS gme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run 108 (release 1.1): setup +11.9 ps, hold +2.2 ps, die 11,413 um2,
53.71% utilization, IR 0.25%. ``--record`` moved the sustained run's peak window in
``runs/signoff.csv`` by 5 ns (4914.5 to 4919.5 ns), since the clock controller changed after
the release. The file is committed as it wrote it.

The top, through the sign-off modes' repair (run 126)
-----------------------------------------------------

This is the first run of tree design H past its tree step. The tree step took 57 minutes at
eight threads. Its trunks ended within 3.9 ps of 290.2 ps, the run RAMs' branches at 533.8 and
536.4 ps against 536.6 ps, and the slices' clock pins at 285.5 to 294.4 ps after its repair.
The global route left no overflow (728,741 um of wire), and its setup repair ended at
-24.3 ps (``u_drain/drain_tdata[414]``) at the global route's own clock figures, which run 123
showed to be pessimistic. The repair of the sign-off modes on the global routes ended at:

============ ============= ============
mode         setup (SS)    hold
============ ============= ============
func         +2.2 ps       +10.0 ps
capture      -0.2 ps       +10.0 ps
shift, SS    +205.1 ps     +19.9 ps
shift, FF    +440.0 ps     +10.0 ps
============ ============= ============

Detailed routing started at 22:54. By its log (the make's output, kept outside the
repository), its iterations left 14,102, 1,868, 1,174 and 53 violations, then 20, 19 and 19
in three guide-tile iterations; its first two iterations took 46 and 57 minutes, against
54 minutes for the whole detailed route of release 1.1 (run 110), at a peak of 26.3 GB. It
was in its eighth iteration (stubborn tiles) at 01:12, when the session ended. The landing
first gave 10,774, 1,397 and 928 for the first three, which are the counts that the log
prints at 100% of each iteration's tiles, before the iteration's last check.

Not run
-------

The top's detailed route, hold ECO and final stage, its sign-off, the own scripts (flat
timing, clock report, area, IR, the shift simulation and the clock edges) and the hand-off.
The top's sign-off after the mend is the next work.
