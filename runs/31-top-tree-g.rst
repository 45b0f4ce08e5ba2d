The top's tree, design G: calibrated north wires, delay cells at their estimate, the fabric on core_clk
=======================================================================================================

This record covers run 123, design G, and run 124, the tree step of design H, of issue *Clock distribution at its targets*,
items 1 and 2, with the fabric taps of reviewer finding 4. It was built in a scratch build of
branch ``issue19-g`` from the placement of runs 117 to 122 (``3_place`` of the current RTL) and
the slice of the release 1.1 build, by stage through the tree step, global route, the sign-off
modes' repair on the global routes and detailed route, with the top's flow at eight threads
from detailed routing on (four before). The clock report (that of 3de4cdd, which counts the RAM clock pins)
ran on the detailed route, exported with OpenROAD's extraction as the flow's final stage does,
before the hold ECO.

What run 121 showed
-------------------

Run 121 routed design D's tree at the trunk rule's own width, so its wires are the ones that
design F estimates. We timed every spine, chain and tap buffer of it once with F's figures on
D's tree-step database and once extracted (SS, late, rise), and measured the extracted
capacitance of the chain nets. Three causes stand out.

* **The north spine and its chains.** Its stages routed 59 to 68 ps against F's 46 to 52 ps, and
  its taps up to 78 ps late (taps 8_2 to 11_2: +67.2 to +78.2 ps). The chains of the north band
  read 0.100 to 0.145 fF/um of their pins' distance once routed, the spine 0.117 to 0.129 fF/um,
  against 0.078 to 0.118 fF/um for the chains of the other bands and the 0.085 fF/um of the
  estimate. They run on M4 beside the broadcast buses of the north strip; the south spine
  routed within 8 ps of its estimate.
* **The delay cells' allowance.** Over the 1,213 delay-cell steps of the run, each cell routed
  at its estimate: +0.1 ps on average, 0.6 ps standard deviation, -5.5 to +5.2 ps at worst. The
  balancing allowed 4 ps a cell for routing (runs 54 and 57, when the cells stood at the spine
  node and the last one drove the wire to the tap), so a tap with 15 cells aimed 60 ps short.
* **The fabric taps** landed 37 to 43 ps ahead of the core in capture, since they were balanced
  on ``fab_clk`` and capture clocks them on ``core_clk`` through the fabric root's pin C.

The clock report also counted flops only, while the specification's limits and the issue's
targets name every flop and RAM clock pin. On run 121's databases its func table at SS with the
66 RAM clock pins (34 RAMs) reads a skew of 184.9 ps against 163.1 ps: the run RAMs at the top
clock at 452.7 and 470.0 ps, the slices' register files at 522.5 to 583.8 ps, up to 33 ps after
their slice's latest flop (slice tree to a RAM 280.0 ps, to a flop 261.8 ps). The clock report
counts them from now on, and a case with the run RAMs' clock 700 ps late fails on insertion
(1128.2 ps).

Design G
--------

G is F with four changes, each from the readings above:

* the north spine and its chains estimated at 0.123 fF/um (``CLOCK_NORTH_WIRE_RC``);
* no routing allowance for a delay cell at its tap (``CLOCK_PAD_ROUTED_PS`` = 0);
* a BUFx8 (0.82 fF) in place of the BUFx12f (2.26 fF) at each spine node, at the start of each
  tap's chain (``CLOCK_CHAIN_NODE_BUFFER``), since the nodes carried 9 to 20 fF of pins;
* the fabric's taps balanced on ``core_clk``, with the tree step's case analysis lifted while the
  taps are measured, so that ``core_clk`` reaches them through pin C.

At the tree step (run 123)
--------------------------

::

    [INFO FLW-0965] Slice pins at 275.6 ps, slice flops 246.4 ps inside, at 522.0 ps.
    [INFO FLW-0981] Latest core taps as built: clk_core_tap_11_2_gates_u_issue_u_input_u_gate_data_0_u_cell_r11_2 at 505.0 ps, 29 sinks
    [WARNING FLW-0976] 26 of 228 taps end more than 8 ps from the target.

The latest core tap as built stood at 505.0 ps (491.9 ps in F), so the slices set the target.
All 228 taps ended within 9.2 ps of 522.0 ps (F: 11.1 ps), the five fabric taps 0.4 to 9.2 ps
under it on ``core_clk``. The trunks read 268.0 to 277.9 ps against 275.6 ps, and the run RAMs'
branches 514.3 and 529.7 ps with 15 cells each. The tree step took 42 minutes (F: 22), since
each timing update now estimates three wire classes and the balancing runs with
``test_mode`` free.

The tree step's table of core clock arrival at SS after its repair (estimate; a slice counts
at its pin plus its view's mean and 24 ps; the fabric's flops on ``fab_clk`` in func):

.. list-table::
   :header-rows: 1
   :widths: 34 14 17 17 17

   * - group
     - sinks
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - u_slice0 to u_slice3
     - 4 pins
     - 516.4
     - 522.0
     - 528.0
   * - u_broadcast
     - 1,565
     - 514.6
     - 529.8
     - 539.3
   * - u_drain
     - 3,659
     - 518.3
     - 532.8
     - 546.5
   * - u_issue
     - 1,129
     - 520.4
     - 530.2
     - 542.0
   * - u_index
     - 802
     - 521.8
     - 537.0
     - 555.3
   * - u_csr
     - 765
     - 517.3
     - 532.5
     - 557.2
   * - fab_clk (func)
     - 514
     - 52.2
     - 566.2
     - 578.0
   * - controller
     - 11
     - 32.8
     - 33.0
     - 33.2
   * - lockups
     - 24
     - 372.8
     - 376.1
     - 381.2

By estimate the core flops of the top span 514.6 to 557.2 ps and the slices' pins 516.4 to
528.0 ps, so with the slices' own spread of about 31 ps the skew reads about 60 ps and the
insertion about 560 ps. The fabric's ``fab_clk`` arrival (566.2 ps on average) is the
capture-timed balancing seen from ``fab_clk``, 44 ps later than through pin C. Setup after the
tree step's repair reads -15.0 ps (three endpoints, the issue stage's data gate enables in
region 11_2) and hold +4.4 ps.

Global route and the modes' repair (run 123)
--------------------------------------------

No overflow, 829,885 um of wire (F: 821,738 um in D's global route). The global route's setup
repair ends at -138.8 ps at ``u_slice3/bcast_data[242]``, as in F. That figure times the clock
nets at the global routes' layer figures. On F's global route (run 122, timed again in a
session of its own) those put the flops of the north-east tap 11_2 at 715.9 ps against 522 ps
by the tree step's figures, and slice 3's pin at 346.6 ps against 275.6 ps, so the launch from
the north-east corner reads late against slice 3. Timed with the hooks' clock nets at the tree step's classes
and the data nets on the global routes (a script outside the flow), the same database reads
-54.9 ps: the slice inputs pass, and the issue stage's control paths (tag buffer to
``select_1``, ``grad_tready``, the data gates' enables) miss by 35 to 55 ps. There the launch
tap's flops read 571.5 ps and the capture tap's 485.3 ps, with the builder's leaf nets on the
global routes. The repair of the sign-off modes on the global routes ends at -23.0 ps in func,
-25.4 ps in capture (``u_slice3/bcast_data[510]``), +198.6 and +437.3 ps in shift, hold
+10.0 ps in each.

The detailed route started from there, although global route's setup did not meet, since the
tree is judged on its wires once routed and the hold ECO repairs setup on the extracted
layout.

Detailed route (run 123)
------------------------

14,722 violations after the first pass, none after the 34th iteration, in 100 minutes at
eight threads (peak 39.6 GB; run 121: 86 minutes, 26 GB). Each spine, chain, tap and trunk
buffer timed at SS, tree-step estimate against extracted (the same script on both databases),
in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - estimate
     - routed
     - routed less estimate
   * - south spine, stages 1 to 4
     - 165.8 to 303.2
     - 164.3 to 316.9
     - -1.5 to +13.7
   * - north spine, stages 1 to 4
     - 221.8 to 377.9
     - 240.3 to 404.0
     - +13.9 to +26.1
   * - slice 3's trunk, its last stage
     - 296.1
     - 307.1
     - +11.0
   * - slice pins 0 to 3
     - 291.4 to 304.0
     - 295.3 to 309.7
     - +2.5 to +11.5
   * - the 57 taps' buffers
     -
     -
     - mean +9.7; the north band's taps +20.2 to +28.1
   * - the top's 4,848 flops behind the builder's buffers
     -
     -
     - mean +10.9, of which +0.2 in their last net

The north figure takes the north taps' error from +78 ps (F's figure, run 121) to +20 to
+28 ps; 0.123 fF/um is still short for the north band. The builder's leaf nets route at their
estimate.

The clock report on that database (before the hold ECO), core clock at SS in func:

.. list-table::
   :header-rows: 1
   :widths: 34 14 17 17 17

   * - group
     - sinks
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - u_slice0
     - 3,114
     - 526.3
     - 543.3
     - 575.3
   * - u_slice1
     - 3,114
     - 530.7
     - 547.7
     - 579.7
   * - u_slice2
     - 3,114
     - 540.6
     - 557.6
     - 589.6
   * - u_slice3 (far)
     - 3,114
     - 536.3
     - 553.4
     - 586.1
   * - u_broadcast
     - 1,565
     - 561.4
     - 589.7
     - 601.7
   * - u_drain
     - 3,659
     - 558.1
     - 584.9
     - 604.5
   * - u_issue
     - 1,129
     - 564.6
     - 587.5
     - 599.3
   * - u_index (with the two run RAMs)
     - 802
     - 543.9
     - 575.4
     - 590.7
   * - u_csr
     - 765
     - 571.0
     - 578.1
     - 592.6
   * - controller
     - 11
     - 34.6
     - 35.7
     - 36.9
   * - lockups
     - 24
     - 381.9
     - 388.5
     - 397.0

A slice's sinks are its 3,098 flops and the 16 clock pins of its eight register files.

Figures against the issue's targets (run 123, routed, before the hold ECO):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - SS
     - FF
   * - insertion at most 600 ps, func and capture
     - 604.5 and 604.8 ps, missed
     - 392.5 and 392.6 ps
   * - skew at most 100 ps, func and capture, flops and RAM pins
     - 78.2 and 78.3 ps, met
     - 79.0 and 79.1 ps, met
   * - trunks within 40 ps
     - 295.5 to 310.0 ps, 14.4 ps apart, met
     - 180.1 to 210.4 ps, 30.3 ps apart, met
   * - port registers within 50 ps of their clock's mean
     - core 38.1 ps (func and capture), fab 12.4 ps, met
     - core 40.4 and 40.7 ps, fab 12.3 ps, met
   * - shift phase separation at least 800 ps, chain crossings
     - 830.6 ps, crossings 1,056.1 ps, met
     - 876.5 ps, crossings 1,031.1 ps, met
   * - slice tree, the specification's 250 ps share
     - 261.8 ps, missed
     - 159.2 ps

In capture the fabric's flops now land with the core: ``u_csr`` with the fabric's flops reads
555.1 to 592.8 ps at SS, where the fabric reset synchronizer stood at 431.7 ps in run 121.
Capture skew equals func skew within 0.1 ps.

What sets the insertion
-----------------------

Three things add up to the 4.5 ps over the limit, and to the 24.5 ps over the 580 ps design
figure:

* **The balancing aims at the midpoint of early and late arrival.** The tree step measures each
  tap with the sign-off command's port-budget procedure, which takes the latency midway between
  the early and the late arrival, and the slice view's latency is taken the same way. The
  clock report judges the late arrival, which the 5% late derate puts about 5% later, some
  26 ps at a 522 ps target. The FLW-0982 warning compares that midpoint with the 580 ps design
  figure, so it did not fire. Read again in a session of its own on the tree step's database
  at the late arrival, the top's flops stood at 566.7 to 583.8 ps on average by group
  (u_broadcast to u_csr), 36.9 to 51.3 ps after the 529.8 to 537.0 ps of the tree step's own
  table. The derate explains about 26 ps of that; the rest is not yet explained. The routed
  layout then adds the 10.9 ps above.
* **The top lands after the slices.** By group the top's flops average 575.4 to 589.7 ps and the
  slices' 543.3 to 557.6 ps, about 30 ps apart, where the balancing put them at the same
  midpoint. Not yet read: how the slice view's midpoint latency plus 24 ps compares with
  the slices' late arrival behind the routed trunks.
* **The slices' register files are the slices' latest sinks.** In every slice the latest sink
  is a register file's clock pin, 18.1 to 18.7 ps after the slice's latest flop (slice 2:
  589.6 ps against 571.5 ps), the slice's RAM branches landing late as in run 121.

So the insertion is met only by item 4 of the issue (the slice tree, its RAM branches among
it) together with a target taken at the late arrival. Neither is in this run.

After the hold ECO (run 123, final)
----------------------------------

The clock report of the final database (6_final, after the hold ECO's full route and the final
stage), SS and FF:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - SS
     - FF
   * - insertion at most 600 ps, func and capture
     - 599.6 and 599.8 ps, met by 0.2 ps
     - 391.3 and 391.3 ps
   * - skew at most 100 ps, func and capture, flops and RAM pins
     - 72.5 and 72.6 ps, met
     - 78.6 and 78.7 ps, met
   * - trunks within 40 ps
     - 18.9 ps apart, met
     - 29.4 and 29.5 ps apart, met
   * - port registers within 50 ps of their clock's mean
     - core 34.3 and 34.2 ps, fab 10.3 ps, met
     - core 40.6 and 40.7 ps, fab 19.0 ps, met
   * - shift phase separation at least 800 ps, chain crossings
     - 831.1 ps, crossings 1,068.8 ps, met
     - 873.0 ps, crossings 1,042.8 ps, met
   * - slice tree, the specification's 250 ps share
     - 262.5 ps, missed
     -

The insertion meets the limit by 0.2 ps and misses the 580 ps design figure by 19.6 ps, so its
margin is not there; the reasons are those of the section above.

Design H at the tree step (run 124)
-----------------------------------

H is G with the taps, trunks and run RAM branches balanced on their late arrival
(``CLOCK_BALANCE_ARRIVAL`` = late), the slices' depth of 246.4 ps behind their pins being a late
figure already (the slices' flops stood 244.4 to 247.8 ps behind their routed pins in run 123),
and the north band at 0.148 fF/um, 20% over G's figure for the 11.8% that its four stages routed
slow. On the same placement, at four threads (44 minutes)::

    [INFO FLW-0965] Slice pins at 297.8 ps, slice flops 246.4 ps inside, at 544.2 ps.
    [INFO FLW-0981] Latest core taps as built: clk_core_tap_11_2_gates_u_issue_u_input_u_gate_data_0_u_cell_r11_2 at 562.6 ps, 29 sinks

The taps end 10.5 ps under to 18.4 ps over the target (the latest as built cannot be sped up,
and the target stays with the slices since it stands less than 50 ps after them), the trunks
at 289.4 to 300.1 ps, the run RAMs' branches at 549.7 and 547.5 ps. Setup after the tree
step's repair +0.2 ps, hold +5.4 ps. Its table, now at the late arrival like the clock report
(SS, a slice at its pin plus 246.4 ps):

.. list-table::
   :header-rows: 1
   :widths: 34 14 17 17 17

   * - group
     - sinks
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - u_slice0 to u_slice3
     - 4 pins
     - 537.8
     - 544.0
     - 550.4
   * - u_broadcast
     - 1,565
     - 528.7
     - 545.8
     - 566.3
   * - u_drain
     - 3,659
     - 541.0
     - 554.5
     - 570.8
   * - u_issue
     - 1,129
     - 539.3
     - 552.4
     - 570.5
   * - u_index
     - 802
     - 536.6
     - 558.0
     - 573.9
   * - u_csr
     - 765
     - 536.6
     - 553.6
     - 571.9

With the 10.9 ps that run 123 routed over its estimate, the top's latest flop would stand near
585 ps, and the slices' latest sinks, their register files, near 590 ps as in run 123, since
the slices' trunks and trees are G's. That is under the 600 ps limit and over the 580 ps design
figure, so the margin rests on item 4 (the slice's RAM branches, 18 ps after its latest flop,
and its tree). H has not been routed.

What is open
------------

* Sign-off of run 123's final database. Its hold ECO repaired every mode on the extracted
  layout (hold buffers 8.29% of the cell area), routed the whole top again (0 violations) and
  the final stage ran: the flow's final report reads setup +2.8 ps and hold +8.4 ps under the
  flow SDC at both corners, against the issue's +10 ps of setup. The sign-off command and the
  other own scripts were not run on it.
* Design H (late arrival, north figure 0.148 fF/um) through global route, detailed route and
  the hold ECO; the slice's RAM branches and tree (item 4).
* Setup: the global route's setup read with the tree step's clock figures (-54.9 ps on the
  issue stage's control paths) has not been read on the routed database.
