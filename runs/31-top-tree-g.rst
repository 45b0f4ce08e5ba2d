The top's tree, design G: calibrated north wires, delay cells at their estimate, the fabric on core_clk
=======================================================================================================

This record covers runs 123 and 124, design G of issue *Clock distribution at its targets*,
items 1 and 2, with the fabric taps of reviewer finding 4. It was built in a scratch build of
branch ``issue19-g`` from the placement of runs 117 to 122 (``3_place`` of the current RTL) and
the slice of the release 1.1 build, by stage through the tree step, global route, the sign-off
modes' repair on the global routes, detailed route, the hold ECO and the final stage, with the
top's flow at eight threads from detailed routing on (four before).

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
