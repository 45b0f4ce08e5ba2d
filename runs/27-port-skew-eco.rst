Port-register skew by ECO on the routed database
================================================

This record covers runs 104 to 106: a fifth design for the port-register skew, the only open
sign-off item at the top, run by stage on the clean run of 444129e (runs 98 to 103).

The cause
---------

Sign-off holds every register on a port path within 5% of the period (50 ps) of its clock's
mean arrival, at every corner. In runs 96 and 101 it failed at SS in func and capture::

    fail port_skew/func/SS/core_clk: 0.065695 ns (at most 0.05),
         u_drain/drain_tdata[285]$_DFF_P_/CLK at 0.4346, mean 0.5003; 78 of 1691 port registers over

The drain's 512 output registers hang on 25 ICGx5 clones of its output gate, each with a
chain of delay cells ahead of it that the tree step sets from placement estimates. Sign-off's
clock arrivals by clone (run 96, func at SS; ``sink`` lines of its timing facts, grouped by the
clone that drives each register's clock pin in the final netlist):

===================================== ========= =========== ====================
clones                                 delay     flops       arrival (ps)
                                       cells
===================================== ========= =========== ====================
r9_0_1, r8_0_6, r8_0_5, r8_0           0         78          434.6 to 442.9
r9_0, r8_0_1, r8_0_2, r8_0_3, r8_0_4   1         104         459.7 to 468.6
r7_0, r7_0_1, r6_0                     3 to 5    65          472.5 to 478.3
the other 13                           6 to 14   265         483.7 to 519.4
===================================== ========= =========== ====================

The clock's mean was 500.3 ps, so the 78 flops of the four clones without a delay cell were
the 78 port registers over the bar. The tree step's log shows why they got none: it estimated
those clones' flops on taps 8 and 9 at 557.5 to 603.2 ps, over its target of 534.2 ps, while
they routed 60 to 65 ps before the mean::

    [INFO FLW-0967] clk_core_tap_8_0_gates_u_drain_u_column_2_u_gate_0_u_cell_r8_0: 0 delay cells,
        603.2 ps to 557.5 ps, 557.5 ps once routed (target 534.2 ps)

So the estimate of the far taps, not the clones, sets the miss, and the earlier designs, all
judged at the tree step, could not see it.

The fix
-------

The hold ECO on the routed database now starts with one session at SS in the main mode on
the extracted layout (``flow/scripts/port_skew.tcl``, 7e7fed7). It finds the registers on
port paths (from the inputs, to the outputs), groups them by the cell that drives their clock
pins, measures each group against its clock's mean with sign-off's own arrival helper, and puts
BUFx2 delay cells ahead of the driver of each group more than 2.5% of the period early, at
20 ps a cell (``CLOCK_PAD_MIN_GAIN_PS`` and ``CLOCK_PAD_ROUTED_PS``), and never so many that
the group's latest register passes the mean by as much. The new cells are legalized among
locked ones, the cut nets lose their wires, and the ECO's repairs and its full route follow as
before. One round: a second one times the cut nets by placement estimates, which read their
loads up to 15 ps early, and added a cell to 9 of 17 groups that the route would not need
(measured on the clean run of ff5b778, by stage).

Run 104: the ECO on clean12's routed top
----------------------------------------

Clean12's first routed database (before its ECO) was copied into a clone of 7e7fed7
(``/var/cache/chiton-gme/pskew-run``, the same digest), and ``make flow-top-final`` went on
from there: the port-skew session, the ECO's repairs of every mode, the full route, the swap,
fill and final. Its route waited, stopped, until clean12's sign-off had run 25 minutes, since
two top routes do not fit the machine's memory::

    [INFO FLW-0987] Port skew: 19 core_clk port registers behind u_drain/u_gate_out/u_cell_r8_0_6
        at 442.0 to 443.7 ps, mean 502.2 ps: 2 delay cells
    [INFO FLW-0988] Port skew at slow: 190 groups, worst 62.4 ps early and 22.7 ps late against
        the mean; 21 delay cells ahead of 17 drivers (tolerance 2.5% of the period)
    Hold ECO: port skew at slow: 21 delay cells ahead of 17 clock drivers
    func at slow and fast: 1732 new or resized cells
    Hold buffers: 6530, 8.54% of cell area

The 17 drivers were the nine drain clones with none or one delay cell, one more drain clone,
six leaf buffers of the issue stage's tap 1_1 and two of the fabric clock's tap 0_0. After the
route, the same session with a tolerance of 100% (which adds nothing and only measures) read
the worst group 31.8 ps early and 26.4 ps late, against 64.3 ps early on the clean run's
routed database.

But the cells delay every register on a driver's net, and one of the issue stage's taps clocks
a tag-buffer flop whose path to ``grad_tready`` was the top's worst setup path in the clean run,
+18.4 ps at SS (the same session on clean12's final routed database). The ECO's report after
the route, 21.8 ps lower, about one delay cell::

    Mode func, corner slow, 5_2_route.odb, extracted parasitics
    worst slack max -3.4

    Startpoint: u_issue/u_tag_buffer/_252_ (clknet_4_12__leaf_clk_core_tap_1_1_flops_net)
    Endpoint: u_issue/u_input/grad_tready$_SDFF_PN0_
                      530.2  530.2   clock network delay (propagated)
                      444.5 1444.5   clock network delay (propagated)
                            -3.4   slack (VIOLATED)

Sign-off's timing checks on run 104's final database (run 105, ``signoff run --only
slack,clocks,electrical`` into a folder of its own)::

    PASS  electrical   19 of 19 items passed, 293 s
    FAIL  slack        61 of 63 items passed, 293 s
            fail setup/func/SS: -0.003414 ns (at least 0), u_issue/u_tag_buffer/_252_/QN to
            u_issue/u_input/grad_tready$_SDFF_PN0_/D; 1 of 19257 endpoints miss, by 0.003414 ns in all
            fail setup/capture/SS: the same path
    FAIL  clocks       18 of 19 items passed, 1338 s
            fail pending/*: nothing fails under the pending row gme_top:clocks: remove the row

So the port skew passes at every corner and in every mode: 31.8 ps in func at SS (was 65.7 ps),
35.9 ps in capture at SS (was 65.1 ps), 40.4 ps at worst over all corners and modes, with no
port register over the bar; the clocks check failed only on the pending row that no longer
has a miss under it. Hold stays met (+3.9 ps at sign-off, +3.7 ps in run 101), and the swap
gave six flops their RVT twins (three in func, three in capture) instead of two. Setup fails on that one path.

========================================= ============== ==============
sign-off figure                            run 101        run 105
                                           (clean run)    (port-skew ECO)
========================================= ============== ==============
port skew, func at SS                      65.7 ps        31.8 ps
port skew, capture at SS                   65.1 ps        35.9 ps
port skew, worst of all modes and corners  65.7 ps        40.4 ps
setup, worst                               +18.4 ps       -3.4 ps
hold, worst                                +3.7 ps        +3.9 ps
hold buffers (flow's count)                8.51%          8.54%
========================================= ============== ==============

Flat timing on run 104 (run 106, ``make -f scripts/own.mk own-flat-timing`` into a folder of its
own) reads the same path at -3.4 ps in func and capture at SS, and hold +0.9 ps in capture at
FF at ``u_slice2/u_drain/read_row[3]`` (+2.5 ps in run 102); it fails on the setup path alone.
The clock report and the area report ran on run 104 as well, into the same folder. The area
report passes as in run 102. The clock report fails, as in run 102, and moves three ways:

========================================= ============== ==============
clock report figure, at SS                 run 102        run 106
========================================= ============== ==============
func insertion (limit 600 ps)              598.9 ps       601.4 ps
func core skew (limit 100 ps)              139.3 ps       149.3 ps
capture insertion (limit 600 ps)           649.4 ps       651.2 ps
core port register from the mean (50 ps)   81.7 ps        48.9 ps
same in capture                            81.4 ps        52.8 ps
========================================= ============== ==============

So the functional insertion, met in the clean runs 67, 82, 97 and 102 with 1.1 ps to spare,
missed by 1.4 ps here, and the skew grew by 10 ps. The padded groups were all before the mean
and stayed there. The latest flop is a slice's, behind the trunk to slice 1, which went from
336.7 to 338.4 ps, with its slice tree from 262.2 to 263.0 ps; the ECO's full route re-routes
every clock net, the trunks' last wires at the slice pins too. Sign-off's arrivals at the top's
own registers (func at SS) moved by -12 to +2 ps apart from the padded groups (+14 to +34 ps),
and the latest of them went from 536.1 to 534.7 ps; the drain's column entries moved 10 ps
earlier, which widens the skew. So these moves read as the route's, not the cells', but no run
has routed the same database twice to show it.

The second fix (eb0df00)
------------------------

The session now bounds each driver's cells by the worst setup slack of the paths that its
registers launch, less 20 ps (``ECO_PORT_SKEW_SETUP_MARGIN_PS``), a margin for the route that
follows, which moved this path by 1.8 ps beyond the cell's own 20 ps. On the clean run's routed database of ff5b778 it leaves
that tap alone and pads the other 16 drivers as before::

    [INFO FLW-0989] Port skew: 5 core_clk port registers behind clkbuf_4_12__f_clk_core_tap_1_1_flops_net
        at 474.0 ps, mean 500.3 ps: 0 of 1 delay cells, since the paths they launch have 18.4 ps of setup slack
    [INFO FLW-0988] Port skew at slow: 190 groups, worst 65.7 ps early and 27.1 ps late against
        the mean; 20 delay cells ahead of 16 drivers (tolerance 2.5% of the period)

No route has run with it.

Open
----

* The port skew stays listed, since the last clean run (run 101) misses it, until a clean
  ``make signoff`` with eb0df00 decides it; by stage, the first version passed it (run 105).
* The clock report's functional insertion, 601.4 ps against 600 ps, and its skew, 149.3 ps,
  on run 104: the trunk to slice 1 and the drain's column entries moved with the full route;
  1.1 ps of margin on the insertion does not survive a re-route.
* Flat hold in capture at FF came 1.6 ps closer to its bar at a slice pin (+0.9 ps); the
  second version pads fewer drivers, so the next clean run decides this too.
