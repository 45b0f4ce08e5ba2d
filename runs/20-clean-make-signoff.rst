make signoff from a clean checkout, and a threshold-voltage swap after the last route
=====================================================================================

This record covers runs 63 to 74. Runs 63 to 68 are one ``make -j2 signoff`` from a fresh
clone of commit 2bc6093 into an empty folder (``/var/cache/chiton-gme/clean8``), run in the
lead's shell rather than with an empty HOME, from 11:15 to 16:38 UTC. Runs 69 to 74
build the top's last step again, by stage, on a copy of that run's routed database, with
the threshold-voltage swap that this record adds (``flow/scripts/vt_swap.tcl``).

The run, step by step
---------------------

================================ ======= =================================================
step                             ended   what it left
================================ ======= =================================================
slice to GDS and its views       11:41   the slice's views, one corner a session
slice sign-off (run 64)          11:55   SIGNOFF PASS gme_slice, 28 checks
top synthesis                    11:42   25,257 cells of the top's own
top placement                    11:48
top tree step                    11:59   worst setup -11.4 ps, hold +6.1 ps (as run 60)
top global route, mode repair    12:17
top detailed route               13:16   59 min
top routed ECO, route again      14:34   78 min, both sessions and the full route
top fill and final (run 65)      14:41   36,306 cells, 55.98% of the core
top sign-off (run 66)            15:38   SIGNOFF FAIL gme_top: slack failed, clocks open
own scripts (run 67)             16:27   49 min; flat timing and the clock report fail
hand-off (run 68)                16:38   every view; the timing models' early arcs fail
================================ ======= =================================================

The slice came out with the figures of run 41 to the last digit (die 11,413 um2, 53.71% of
the core, setup +11.9 ps, hold +2.2 ps, 0.25% IR at 1.0x), so its build repeats exactly at
eight threads.

The top
-------

The routed ECO, one round with 15 ps of hold margin as ``ECO_HOLD_MARGIN`` now sets it,
changed 1,706 cells in func, 118 in capture and 17 in shift, and the whole top was routed
again. The final report then read (OpenROAD's extraction, sign-off SDCs)::

    Mode func, corner fast, 5_2_route.odb, extracted parasitics
    worst slack max 246.3
    worst slack min -6.7
    u_csr/u_crossing/counts[130]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  291.8  285.1   -6.7 (VIOLATED)

and sign-off (run 66) read the same endpoint, in every mode and corner, and nothing else::

    fail hold/func/FF: -0.006691 ns (at least 0), u_csr/u_crossing/counts[127]$_DFFE_PP_/QN to
        u_csr/u_crossing/counts[130]$_DFFE_PP_/SI; 1 of 19236 endpoints miss
    SIGNOFF FAIL gme_top (not signed off): 27 passed; failed: slack; open: clocks

The path is a scan hop in the fabric domain between two taps of ``fab_clk``. The launching
flop takes its clock from tap 0_2 at 228.8 ps and the capturing flop from tap 1_2 at
292.0 ps (FF), and the data path is the launching flop's QN alone (50.4 ps). The last delay
cell ahead of tap 1_2 drives 20.6 fF, a wire that the second route laid longer than the
first: the ECO had left the hop with at least 15 ps, so the route took at least 21.7 ps from
it. A route of the whole top moves every net, so another round of hold buffers would need
another route and would move hold again (run 56 needed a second round for the same reason).

Port skew, the one open sign-off item, came out worse than in run 57::

    fail port_skew/func/SS/core_clk: 0.065695 ns (at most 0.05),
        u_drain/drain_tdata[285]$_DFF_P_/CLK at 0.4346, mean 0.5003; 78 of 1691 port registers over

Counting 4 ps of routed delay for each delay cell at the tree step (``CLOCK_PAD_ROUTED_PS``,
2bc6093) brought the core clock's mean arrival from 536.4 to 500.3 ps at SS, and the
earliest of the drain's output registers came 65.7 ps ahead of it, against 54.8 ps in run 57.
This is the fourth tree design to miss the port-skew limit (runs 38, 46, 57 and 66), and it
stays listed in ``signoff/pending`` with this figure. The narrower spread of the clones seen
on the detailed route without the ECO (run 62) did not survive the ECO's route.

Everything else passed in run 66: setup +18.4 ps (func and capture at SS), electrical
(slew and capacitance), DRC, IR 1.01% at 1.0x from the bumps, equiv, rtl, lvs, gate-level
simulation, crossings, mutants and coverage.

The hand-off (run 68) wrote every view and read each back as before. The timing models'
early clock-to-output arcs stay optimistic against flat timing: the top's by up to 270.2 ps
at SS, 194.9 ps at TT and 149.1 ps at FF at ``ahb_hresp`` from ``fab_clk``, the slice's by
24.0 ps at ``scan_out[3]``. The manifest names the commit as ``2bc6093...-dirty``, since
sign-off's ``--record`` rewrote ``runs/signoff.csv`` in the clone; that file, from runs 64
and 66, is the one committed with this record.

The project's own scripts (run 67)
----------------------------------

================================ ============================= ============================
figure                           run 67 (clean, 2bc6093)       run 58 (by stage, 22ec361)
================================ ============================= ============================
flat setup, func and capture SS  +14.5 ps, +12.5 ps            +22.0 ps, +19.2 ps
flat hold                        -6.7 ps at FF (the one hop)   +1.9 ps
core insertion, func at SS       598.9 ps (limit 600)          641.6 ps
core insertion, capture at SS    649.4 ps                      689.2 ps
trunk, latest and spread         336.7 ps, 46.0 ps             362.0 ps, 60.2 ps
slice tree                       263.9 ps                      264.6 ps
core skew at SS and FF           139.3 ps, 98.1 ps             138.7 ps, 76.0 ps
port register from the mean      81.7 ps (own count)           60.5 ps
shift phase separation SS, FF    833.8 ps, 887.8 ps            828.9 ps, 895.6 ps
chain crossings (lockups), FF    1,012.1 ps                    1,011.9 ps
IR at 1.25x, func, VDD and VSS   1.34%, 1.37%                  1.33%, 1.32%
IR at 1.25x, shift, VDD and VSS  1.19%, 1.28%                  1.29%, 1.25%
shift simulation, clock edges    pass, pass                    pass, pass
hold buffers, top                8.51% of cell area            9.38%
top cells, utilization           36,306, 55.98%                37,319, 56.05%
================================ ============================= ============================

Flat timing reads a second hold miss that sign-off does not, in capture at FF, from the
top's ``u_drain/drain_req_row[12]`` into slice 1's ``u_drain/read_row[5]``::

    403.3 v u_slice1/u_drain/read_row[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    slack -1.6 ps (flat, both levels' parasitics joined at the slice pins)

Sign-off times the slice through its model and gives that path +9.0 ps at the slice pin.
The threshold-voltage swap sees only what the top's sessions see, which is sign-off's view,
so it cannot mend this path; it stays open with the flat figure.

The routed delay of the delay cells, counted at the tree step, brought insertion in func at
SS under 600 ps for the first time (598.9 ps), and the trunks closer together (46.0 ps
apart against 60.2 ps); skew over the flops behind the root muxes did not move, since it
comes from the drain's gate clones and the slices' own trees, and capture mode, where the
clocks pass the capture gates as well, is 49.4 ps over the insertion limit.

The threshold-voltage swap (runs 69 to 74)
------------------------------------------

The fix that needs no wire is a slower cell on the missing path. An ASAP7 LVT cell and its
RVT twin have the same size, pins and obstructions in the kit's abstracts; they differ only
in the threshold-voltage implant layers. ``vt_swap.tcl`` runs after the ECO's route, one
session for each mode and corner set as the repair does: for each endpoint under 2 ps of
hold slack it takes the cells of the path from its start, swaps each in turn to its twin and
keeps the swap where the endpoint gains, the mode's total negative hold slack does not grow
and the mode's worst setup stays at least at the smaller of its slack before and 5 ps.
``hold_eco.tcl`` calls it whether or not the ECO changed a cell, and the flow's stamp on the
routed database covers both.

Run 69 ran it on run 65's routed database (``5_2_route.odb`` as the ECO left it), then fill
and the final stage::

    Vt swap func: u_csr/u_crossing/counts[127]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
        u_csr/u_crossing/counts[130]$_DFFE_PP_/SI -6.7 to 5.0 ps, worst setup 18.4 ps, kept
    Vt swap func: 1 cells swapped, 0 endpoints still missing; worst hold 3.7 ps, setup 18.4 ps

One flop took its twin; the final report read setup +18.4 ps and hold +3.7 ps. Sign-off of
that database (run 70) then failed routing, which run 66 had passed::

    fail rules/Min_Area/M2: 31742 in build/signoff/gme_top/routing/violations.txt
    fail rules/Corner_Spacing/M3: 1540 in build/signoff/gme_top/routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Each session of run 69 had written the database after ``extract_parasitics``, which drops
the routed wires' patches. The repair sessions of the ECO do the same, but the route session
after them routes every net again, so no run before this one wrote such a database as
final. The swap sessions now only list their twins (``5_2_route.vtswap``), each session
applies the list before it reads parasitics, and a last session that reads none writes the
twins into the database. Run 70 was stopped once routing had failed.

Run 71 ran the changed swap on run 65's routed database again, by stage, with the flow's
scripts of 818b64d, then fill and the final stage. The same flop took its twin, and the
sign-off of that database (run 72) read::

    PASS  slack        63 of 63 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF OPEN gme_top (not signed off): 28 passed; open: clocks

================================ ============================= ============================
figure                           run 66 (clean, 2bc6093)       run 72 (swap, 818b64d)
================================ ============================= ============================
verdict                          FAIL (slack), clocks open     OPEN (clocks)
setup, worst mode at SS          +18.4 ps                      +18.4 ps
hold, worst mode and corner      -6.7 ps at FF                 +3.7 ps at FF
port skew, func at SS            65.7 ps at 78 registers       65.7 ps at 78 registers
routing, DRC                     pass, 0                       pass, 0
IR at 1.0x from the bumps        1.01%                         1.01%
cells, cell area                 36,306, 5,574.0 um2           36,306, 5,574.0 um2
================================ ============================= ============================

The project's own scripts on run 71 (run 73) read flat hold at the hop +1.7 ps at FF; the
one flat miss left is the path from the drain into slice 1 above (-1.6 ps, capture at FF).
The clock report is unchanged from run 67, since the swap touched no clock cell.
``runs/signoff.csv`` is committed from run 72, which differs from runs 64 and 66 only in the
top's hold slack.

The rest of run 73 matches run 67: IR at 1.25x 1.34% and 1.37% (func) and 1.19% and 1.28%
(shift), and the shift simulation and the clock-edge test pass. The hand-off of run 71
(run 74) wrote and read back every view as run 68 did, with the same early-arc misses in the
timing models; its manifest names the commit as ``2bc6093...-dirty``, since runs 69 to 74
ran in a copy of the clean clone with the flow scripts of 818b64d put in.

What is open
------------

- Port skew at the drain's output registers, 65.7 ps against 50 ps (runs 66 and 72), the
  top's one open sign-off item, listed after four tree designs.
- The clock report: skew 139.3 ps against 100 ps, capture insertion 649.4 ps, the trunks
  and the slice tree over their shares of the budget (run 67), listed after three tree
  designs and now the fourth.
- Flat hold at FF in capture, -1.6 ps from ``u_drain/drain_req_row[12]`` into slice 1
  (runs 67 and 73), +9.0 ps at sign-off through the slice's model.
- The threshold-voltage swap has run by stage only (runs 71 to 74). The next clean
  ``make signoff`` of a commit that carries it is the release build, and its top should
  read SIGNOFF OPEN with port skew alone.
