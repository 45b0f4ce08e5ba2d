The top's tree: spine-node buffers, delay cells at the tap, and the target
==========================================================================

This record covers runs 116 to 122, the designs for items 1 and 2 of issue *Clock
distribution at its targets* that follow the trunk rule of run 115. Each was judged at the
top's tree step on one placement of the current RTL (the new clock controller), in a scratch
build of branch ``issue19-tree`` with the slice of the release 1.1 build (run 107). Design D
was taken through global route, the sign-off modes' repair and detailed routing, and F
through global route.

Before
------

The clock report of this branch on the release 1.1 databases (run 116, the same as run 113
but for 0.1 ps), core clock in func at SS, from its new per-group table
(``core_func_slow_groups.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 34 14 17 17 17

   * - group
     - sinks
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - u_slice0
     - 3,098
     - 556.3
     - 573.2
     - 587.3
   * - u_slice1
     - 3,098
     - 569.5
     - 586.4
     - 600.5
   * - u_slice2
     - 3,098
     - 558.8
     - 575.6
     - 589.6
   * - u_slice3 (far)
     - 3,098
     - 518.5
     - 535.5
     - 549.6
   * - u_broadcast
     - 1,565
     - 452.5
     - 560.2
     - 580.1
   * - u_drain
     - 3,659
     - 466.1
     - 532.8
     - 565.3
   * - u_issue
     - 1,129
     - 511.3
     - 550.8
     - 564.0
   * - u_index
     - 800
     - 509.3
     - 536.5
     - 548.3
   * - u_csr
     - 765
     - 522.5
     - 544.1
     - 562.4
   * - reset flops behind the roots (7)
     - 7
     - 518.3
     -
     - 543.5
   * - controller
     - 10
     - 29.5
     - 31.1
     - 33.3
   * - lockups
     - 24
     - 397.3
     - 423.4
     - 451.6

The early outliers
------------------

``u_broadcast/bcast_data[510]`` and ``u_drain/drain_req_row[27]`` each hang alone on a tap of
flops at the east end of the south spine (taps 9_1 and 9_0, one flop each, no tree of the
builder's below them), and 13 more ``drain_req_row`` flops on tap 8_0 beside them. We timed
every spine node and tap at SS on run 110's tree-step database (the flow's estimate with every
hook net at the own-net figure) and on its final database (extracted). Arrival at each
buffer's output, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - buffer
     - tree step
     - routed
     - routed less tree step
   * - south spine, stage 1 (x 141 um)
     - 188.9
     - 175.3
     - -13.6
   * - south spine, stage 2 (x 261 um)
     - 267.3
     - 251.1
     - -16.2
   * - south spine, stage 3 (x 381 um)
     - 382.8
     - 359.3
     - -23.5
   * - tap 8_0, flops
     - 471.3
     - 436.3
     - -35.0
   * - tap 9_0, flops (``drain_req_row[27]``)
     - 507.3
     - 466.0
     - -41.3
   * - tap 9_1, flops (``bcast_data[510]``)
     - 487.6
     - 452.5
     - -35.1
   * - taps 0_0 and 1_0, flops, beside the root
     - 458.2, 438.9
     - 465.6, 441.4
     - +7.4, +2.5

Two causes add up. The spine and the chains off its east end route faster than the own-net
figure (0.133 fF/um) gives them, the far trunk's error of run 115 again, and the taps at the
east end ride the most spine. And the balancing was not finished: tap 9_1 began 18.5 ps over
its target with no cell and ended, six rounds later, 36 ps under it (552.7 to 498.3 ps),
because each other tap's first delay cell stood at the spine node and took that tap's wire off
the spine, which sped up every tap on the node. A tap with no cells read up to 55 ps earlier
after the balancing than as built (the drain's column gates on tap 9_0, 645.3 to 589.3 ps).

The designs
-----------

Each design below is the one before with the listed changes.

* **B** (run 117): the spines and chains on the trunks' rule (double width and spacing) and
  their wire figure, the balancing run until no tap changes (at most twelve rounds), the target
  raised to 50 ps before the top's latest tap as built where that is later than the slices'
  flops, the drain's column gates split into ICGx5 parts of 24 flops like its output gate, the
  LVT twins of the root cells and the gates ahead of them, and a ``fab_clk`` port buffer.
* **C** (run 118): a buffer at the spine node at the start of every tap's chain.
* **D** (run 119): the delay cells at their tap rather than at the chain's start, and the
  slice's depth behind a routed trunk 24 ps over its view's mean (244.2 to 247.6 ps against
  222.4 ps in run 113).
* **E** (run 120): D after an independent reading of the hooks: one balancing to a target
  taken from the core taps as built, and a warning where the latest tap would take the
  insertion over 580 ps.
* **F** (runs 121 and 122): the rule at the layers' own width, double spacing kept, and the trunk wire
  figure at the minimum-width resistance (20.4 ohm/um).

At the tree step
----------------

The runs start from one placement (``3_place``) of the current RTL, a new global placement
that puts 935 flops of the broadcast, drain and issue stage into the two easternmost 48 um
columns (78 in run 110's), so the taps reach to region 11.

**B.** The latest tap as built was a clone of the issue stage's data gate in region 11_1 at
644.0 ps, and the drain's split column gates in regions 10 and 11 stood at 604 to 612 ps
(632 to 645 ps unsplit in run 115). The target went to 594.0 ps and the trunks to 364 to
378 ps, with 7 to 12 cells each; we stopped the step there. As built, each tap's wire still
hung on its spine node, so the reading was the one that the balancing later takes 55 ps off.

**C.** With a buffer at each spine node the spine carries only input pins, and a south spine
stage costs about 45 ps in place of 60 to 75 ps. Every tap as built (186.9 to 445.3 ps) came
under the slices' 464.8 ps, so the target stayed there, and all but one of the 228 taps ended
within 13 ps of it. Tap 9_2 ended 33.4 ps over: its one delay cell stood at the chain's start
and took over the wire to the tap (425.1 to 498.2 ps), and the rounds swung it between the two.

**D** and **E** (the same tree to the tenth of a ps)::

    [INFO FLW-0965] Slice pins at 242.4 ps, slice flops 246.4 ps inside, at 488.8 ps.
    [INFO FLW-0981] Latest core taps as built: clk_core_tap_11_2_gates_u_issue_u_input_u_gate_data_0_u_cell_r11_2 at 445.3 ps, 29 sinks
    [INFO FLW-0963] u_slice0_trunk: 5 delay buffers, 155.9 ps to 242.8 ps, 242.8 ps once routed (target 242.4 ps)
    [INFO FLW-0963] u_slice1_trunk: 3 delay buffers, 187.0 ps to 239.3 ps, 239.3 ps once routed (target 242.4 ps)
    [INFO FLW-0963] u_slice2_trunk: 1 delay buffers, 218.9 ps to 236.5 ps, 236.5 ps once routed (target 242.4 ps)
    [INFO FLW-0963] u_slice3_trunk: 0 delay buffers, 242.4 ps to 242.4 ps, 242.4 ps once routed (target 242.4 ps)

All 228 taps end within 10.7 ps of the target with their cells' routed allowance (a BUFx2
step is about 20 ps). The tree step's new table of core clock arrival at SS, after the repair,
by estimate and without the 4 ps a delay cell that the balancing allows for routing (the
slices at their pin plus 246.4 ps):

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
     - 483.8
     - 488.0
     - 493.4
   * - u_broadcast
     - 1,565
     - 454.9
     - 480.3
     - 495.0
   * - u_drain
     - 3,659
     - 438.6
     - 464.3
     - 483.1
   * - u_issue
     - 1,129
     - 452.3
     - 476.0
     - 491.6
   * - u_index
     - 802
     - 439.5
     - 453.5
     - 478.2
   * - u_csr
     - 765
     - 446.3
     - 460.9
     - 480.1
   * - controller
     - 11
     - 32.7
     - 32.9
     - 32.9
   * - lockups
     - 24
     - 334.5
     - 342.0
     - 355.4

Setup after the tree step's repair reads -6.4 ps and hold +7.5 ps under the flow SDC (-169.6
and -68.2 ps before). Global route has no overflow (16.57% of capacity, 821,738 um, against
703,442 um in run 115), and its setup repair ends at -38.0 ps (-143.3 ps before; -4.1 ps in
run 110). The repair of the sign-off modes on the global routes ends at -9.8 ps in func,
-12.7 ps in capture and +189.4 ps in shift at SS, hold +10.0 ps in each (run 110: +0.8 and
-7.4 ps).

Detailed route
--------------

Design D's detailed route at double width and spacing (run 119, from its sign-off modes'
repair on the global routes) left 16,022 violations after the first pass and 171 after ten
(10,509 and 11 in run 110), 165 of them rect-only shapes at the wide wires' vias on the trunk,
spine and chain nets::

    violation type: Rect Only
        srcs: net:u_slice3_trunk_5_net
        bbox = (490.3650, 39.8760) - (490.3890, 39.9120) on Layer M4

We stopped it there. Run 121 routed the same database with the rule's width set back to each
layer's own in the database, double spacing kept: 11,721 violations after the first pass,
none after the last, in 86 minutes at eight threads. Its tree was balanced on the double-width
figure, so this run measures the routed wires of design F's rule rather than judging a
design. The hold ECO was not run on it.

Arrival at SS at each stage's output, tree-step estimate against routed (extracted), in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - stage
     - D estimate (double width)
     - F estimate (own width)
     - routed at own width
     - routed less F
   * - south spine, stages 1 to 4
     - 169.7 to 302.3
     - 176.3 to 334.5
     - 171.9 to 342.6
     - -4.4 to +8.1
   * - north spine, stages 1 to 4
     - 211.7 to 334.2
     - 231.8 to 380.4
     - 250.6 to 435.2
     - +18.8 to +54.8
   * - slice 3 trunk, at its last stage
     - 259.4
     - 295.6
     - 304.8
     - +9.2
   * - slice pins, 0 to 3
     - 256.2 to 266.7
     - 294.1 to 302.8
     - 275.4 to 307.0
     -

F's own-width figure holds on the trunks and the south spine, within 10 ps at the slice pins.
The north spine reads 59 to 68 ps a stage routed against 46 to 52 by F's estimate, on M4 like
the south spine's 52 to 60 ps stages. Its four stages carry the taps of the broadcast and
issue stages along the north strip, under the 512-bit broadcast buses. Extracted, the north
spine's nets read 0.117 to 0.129 fF/um of their pins' distance, the south spine's 0.088 to
0.115 and the far trunk's 0.080 to 0.108, against the 0.085 of the estimate. Each spine node
also carries 9 to 20 fF of pins, mostly the BUFx12f inputs of the spine-node buffers (2.26 fF
each), which a smaller buffer there would cut.

The clock report on run 121's routed database (func at SS; at FF and in shift it had not
finished when this record was written):

.. list-table::
   :header-rows: 1
   :widths: 34 14 17 17 17

   * - group
     - sinks
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - u_slice0
     - 3,098
     - 506.6
     - 523.5
     - 537.5
   * - u_slice1
     - 3,098
     - 506.6
     - 523.5
     - 537.5
   * - u_slice2
     - 3,098
     - 519.5
     - 536.3
     - 550.4
   * - u_slice3 (far)
     - 3,098
     - 534.0
     - 551.0
     - 565.1
   * - u_broadcast
     - 1,565
     - 499.5
     - 601.3
     - 637.6
   * - u_drain
     - 3,659
     - 486.6
     - 529.7
     - 615.9
   * - u_issue
     - 1,129
     - 489.0
     - 588.3
     - 637.2
   * - u_index
     - 800
     - 474.5
     - 490.5
     - 519.9
   * - u_csr
     - 765
     - 489.4
     - 522.5
     - 556.2
   * - controller
     - 11
     - 36.2
     - 36.5
     - 36.7
   * - lockups
     - 24
     - 359.9
     - 363.3
     - 368.9

Insertion 637.6 ps, skew 163.1 ps, trunks 275.7 to 306.6 ps (31.0 ps apart), slice tree
261.8 ps, port registers up to 90.2 ps from the mean. The early outliers are gone: no group
starts before 474.5 ps, and the drain's and broadcast's earliest sinks sit 20.0 and 7.1 ps ahead of the
slices' earliest. What sets the insertion and the skew now is the width change alone: the taps along
the north spine (broadcast and issue stage, regions 8 to 11 of the north band) routed 39 to
107 ps later than D's balancing assumed, and the far trunk 46 ps later.

In capture at SS the insertion reads 637.8 ps, 0.2 ps over func, since the capture pulses now
pass the same gate and root cell. The capture skew is 206.2 ps: the fabric's flops, whose taps
were balanced on ``fab_clk``, take ``core_clk`` through the fabric root's pin C in capture and
land from 431.7 ps (the fabric reset synchronizer and the CSR's crossing counters), 37 to 43 ps
ahead of their functional arrival (474.7 and 489.4 ps in func).

What is open
------------

* The fabric taps need balancing to the target plus the offset between the fabric root's
  capture input (pin C) and its functional one (pin B1), measured in each run.

* Design F has been through its tree step and global route (run 122: taps within 11.1 ps of a
  522.0 ps target, trunks 267.9 to 278.1 ps, setup +2.6 ps and hold +6.4 ps after the tree
  step's repair, no overflow), but its global route's setup repair ended at -138.6 ps at
  ``u_slice3/bcast_data[242]`` (-38.0 ps in D), and it has not been routed.
* The spines' wire figure (0.117 to 0.129 fF/um on the north spine once routed) and a smaller
  spine-node buffer, before the next tree step.
* Item 4 of the issue, and the hold ECO and sign-off of any of these designs.
