The BUSY mend: the top routed
=============================

This record covers runs 127 to 130: the top of main after the mend of ``STATUS.BUSY``, taken
on from the global route that run 126 left (run record *The BUSY mend: the levels laid out
again from main*) through detailed routing, the hold ECO, the final stage, sign-off, the
project's own scripts and the hand-off. The worktree of run 126 was moved from 43d0a84 to
bd69adb, which changes only the README and the run records, and the make's steps were run
one by one from the same build folder at the make's thread counts (eight for the flow), with
the top's sign-off at ten cores instead of four. The slice is run 125's (SIGNOFF PASS,
28 checks).

========================================= ======= ==================================================
step                                      ended   what it left
========================================= ======= ==================================================
top detailed route (from 01:40 UTC)       04:09   0 violations after 43 iterations, 2 h 29 min, 37.1 GB at its peak
top hold ECO: repairs                     04:17   one port-skew delay cell, 1,620 new or resized cells
top hold ECO: full route, swap            07:12   0 violations after 43 iterations, 2 h 36 min, 38.5 GB; no swap
top fill and final (run 127)              07:21
top sign-off (run 128)                    FAIL in clocks (slew at TT); DRC running at the landing
own scripts                               flat timing PASS 07:38; the others not reached
hand-off                                  not reached
========================================= ======= ==================================================

Detailed route
--------------

The same router on the same global routes as run 126 gave the same counts: 14,102, 1,868,
1,174 and 53 violations after its first four iterations, 19 after the seventh, 2 after the
15th and none after the 43rd. Its first two iterations took 43 and 55 minutes at eight threads,
which is most of the 2 h 29 min. Wire length 663,698 um, 407,042 vias.

The hold ECO
------------

On the extracted layout, before its repairs, the sign-off modes read:

============ ============= ============
mode         setup (SS)    hold
============ ============= ============
func         +32.5 ps      -11.6 ps
capture      -1.5 ps       -13.3 ps
shift, SS    +226.2 ps     -5.6 ps
shift, FF    +443.1 ps     -13.4 ps
============ ============= ============


The repairs put one delay cell ahead of one clock driver for port skew, and changed 1,481
cells in func (505 hold buffers, 40 repair buffers, 182 resized among them), 111 in capture
(57 hold buffers), 15 in shift at SS and 13 at FF. The route session then cleared the wires of
35,541 nets and routed the whole top again: a global route with no overflow (735,537 um), and
a detailed route that left 13,638 violations after its first iteration and none after the
43rd. The threshold-voltage swap found no endpoint under its bars. Hold buffers came to 6,094
cells, 7.86% of the cell area. The modes on the routed database after the ECO, by the flow's
report on extracted parasitics:

============ ============= ============= ============= =============
mode         setup SS      hold SS       setup FF      hold FF
============ ============= ============= ============= =============
func         +40.8 ps      +24.7 ps      +217.4 ps     +9.4 ps
capture      +10.5 ps      +24.1 ps      +211.7 ps     +8.3 ps
shift        +229.5 ps     +25.6 ps      +443.2 ps     +8.5 ps
============ ============= ============= ============= =============

The final stage (fill, the final netlist, SPEF and GDS) ended at 07:21 (run 127).

Sign-off and the own scripts
----------------------------

The top's sign-off (run 128) started at 07:21 at ten cores, beside the own scripts' flat
timing. By 07:41 it had passed every check but DRC, which was still running, and for one
failure in clocks::

    PASS  lvs          7 of 7 items passed, 798 s
    FAIL  clocks       15 of 18 items passed, 1179 s
            fail slew/func/TT: 67.855 ps (at most 60), u_drain/drain_tdata[16]$_DFF_P_/CLK; 11 of 8496 pins over
            fail slew/capture/TT: 67.855 ps (at most 60), u_drain/drain_tdata[16]$_DFF_P_/CLK; 11 of 8496 pins over
            fail slew/shift/TT: 67.855 ps (at most 60), u_drain/drain_tdata[16]$_DFF_P_/CLK; 11 of 8496 pins over
    PASS  slack        63 of 63 items passed, 427 s

Eleven of the top's 8,496 clock pins see a clock slew over the 60 ps bar at the typical
corner, the worst the drain's output register ``drain_tdata[16]`` (67.9 ps; 88.7 ps at SS,
which passes the slow corner's bar). The flow repairs at the slow and the fast corner only, so
it never timed this bar. The top's sign-off therefore fails on run 127, whatever DRC gives.
The own scripts' flat timing passed (``PASS flat_timing``); the rest of the own scripts and the
hand-off were not reached before the landing.

Time
----

The top's two detailed routes took 2 h 29 min and 2 h 36 min at eight threads, against
54 minutes for the detailed route of release 1.1 (run 110), and each needed 43 iterations.
Neither the global routes (no overflow; 14.6% of the resources used after the ECO) nor the
violations' places, which are spread over the die, show a cause. Its first two iterations take
most of the time (43 and 55 minutes). Release 1.1's tree had no double-spaced trunks, spines or
chains; design H's has. With a full route in the hold ECO, the top's flow from placement to
its final stage now takes about six hours, so a ``make signoff`` from an empty build no longer
fits in one working session. This is open: the detailed route's time (a cause read from the
router, not a sweep of its settings), or a hold ECO that routes only the nets that it touched.

Open
----

* The clock slew at TT on the 11 clock pins above: a scripted ECO on the routed database that
  sizes up or splits their leaf driver, then the top's sign-off, the own scripts and the
  hand-off. The flow's repair does not see the typical corner's bar.
* Issue *STATUS.BUSY reads 0 ...* stays open until the top's sign-off passes.
* The detailed route's time, above.
