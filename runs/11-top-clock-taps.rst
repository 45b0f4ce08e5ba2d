Top clock tree from regional taps
=================================

The first top tree (runs/09-top-clock-tree.rst) left every root at 1.1 to 1.5 ns, because
the stock builder balanced the drain's gated branches with 211 delay buffers. We rebuilt it
with a hook of our own, ``flow/scripts/top_taps.tcl``, and studied it on run 19's placed
database with the clock tree step alone (``CTS_TREE_ONLY=1``, placement parasitics, SS).

How the tree is built
---------------------

Each top root (``clk_core``, ``clk_fab`` and the four slice roots, whose only top loads are
the lockup latches) drives one BUFx12f at its mux in the southwest corner. From there a spine
of BUFx12f every 60 um runs east along the south strip, and a second one up the west strip
and east along the north strip. The root's loads are grouped by 48 um columns and three
bands (south of the slices, between them, north of them), with plain flops apart from clock
gates. Each group gets a tap buffer at its centroid on a short chain from the last spine node
at or before it. A clock gate whose flops spread over several groups is cloned into each of
them, with the same enables (79 clones for the drain's and the issue stage's gates). The
builder is then given only the tap and gate nets (``-clk_nets``), so it makes the trees below
them and balances nothing across them. After the tree, the trunk hook builds the slice trunks
as before, matches them at the slice pins, and delays every tap, lockup tap and run RAM
branch with BUFx2 cells to the slices' mean flop latency (``balance_taps``).

Study
-----

================================ ========= ========== ============ ================
variant                          slice     target     taps before  taps after
                                 pins, ps  flops, ps  padding, ps  padding, ps
================================ ========= ========== ============ ================
first tree (run 19)              1,137.7   1,343.5    n/a          1,225 to 1,460
taps 96 um, port net built       584.8     787.5      368 to 836   770 to 812
taps 96 um, no port tree         469.5     672.2      261 to 729   653 to 695
same, 120 um spine steps         461.1     663.8      294 to 766   651 to 748
taps 48 um, lockup taps, AO22x2  379.1     581.8      184 to 691   563 to 660
================================ ========= ========== ============ ================

Three findings shaped the final form. Listing the ``core_clk`` port net for the builder made
it delay the root muxes by about 150 ps to balance them against the controller's ten flops,
so the port and controller nets get no tree. Longer spine steps were slower: a BUFx12f at SS
costs about 25 ps however lightly loaded, and 60 um of M5 adds only about 9 ps, but 120 um
adds more than the saved buffer. Giving the slice roots' lockups a builder tree put repeaters
between each root mux and its trunk, so the lockups hang on taps too, and the root muxes are
upsized to AO22x2.

The latest taps are the gated ones at the east end of the north strip (624 to 660 ps),
which carry a gate and its tree on top of about 15 spine stages. All the others land
within 563 to 610 ps, and the run RAMs at 582 ps.

Repair
------

With the tree in place, repair under the flow SDC, whose free scan enable times the chain
hops too, was tried on a database placed with the new chain order (variant ``stitch``)::

    worst slack max -693.5      before repair
    worst slack min -84.6
    [INFO RSZ-0046] Found 4457 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6276 hold buffers.
    worst slack max -102.4      after repair
    tns max -640.9
    worst slack min -2.1

The earlier repair under the functional mode's case analysis, read on top of the flow SDC,
kept chasing scan_out[0] at -398.9 ps, since the flow SDC's shift budget on that port stayed
in force (OpenSTA cannot unset an input or output delay that has a reference pin), so the
top now repairs under the flow SDC alone. The remaining setup misses at placement are the
drain's cloned gate enables (-96 ps) and the broadcast into slice 1 between shift phases,
which ``constraints/gme_top/phases.sdc`` now leaves untimed in shift with its reason.
The figures of the routed tree come from ``make signoff`` (runs/13-make-signoff.rst).
