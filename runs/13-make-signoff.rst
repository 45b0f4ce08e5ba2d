make signoff from a clean checkout
==================================

We cloned the repository into an empty folder at commit 591f14e and ran
``make -j2 signoff FLOW_CORES=8 SIGNOFF_CORES=4`` with an empty HOME (run 26). The slice was
built to GDS and its views written in 34 min, and its sign-off ran beside the top's flow. The
top's clock tree step then stopped in hold repair::

    [INFO RSZ-0046] Found 6771 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7847 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Commit bf1d957 frees the kit's HB1xp67 and HB2xp67 hold cells for that repair and lets it
add up to 40% buffers; it changes nothing that the slice is built from. We checked that
commit out in the same folder and ran the same command again. Make found the slice, its views
and the top up to placement current, wrote the slice views again, ran the slice's sign-off
again, and built the top from its clock tree step on. The project's own scripts in that
folder were those of commit f44aad7, taken in while the flow ran (they build nothing).

Slice
-----

The slice's first sign-off in the run failed only on its two pending rows, ir and record,
since nothing failed under them any more. With the rows removed (bf1d957), the second run
read::

    SIGNOFF PASS gme_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults, record

================================ ===========================================
slice, run 28                    figure
================================ ===========================================
die, core                        109.512 x 98.820 um, 105.192 x 94.500 um
utilization                      57.07% (target 54%)
cells placed, synthesized        26,884, 22,065 (8 RAMs)
setup, hold (worst of all modes) +0.65 ps (SS), +0.98 ps (FF)
clock latency, skew at SS        233.7 ps, 38.0 ps; port registers 14.3 ps off
static IR at 1.0x                0.23% VDD, 0.23% VSS (75.0 mW)
hold buffers                     3,568 cells, 7.72% of cell area
mutants, coverage                29 of 30 and 17 of 20; lines and branches 100%
drc                              0 violations, 16,979 markers in stock rules
================================ ===========================================

Top
---

The top's tree came out as the study predicted (runs/11-top-clock-taps.rst): slice pins at
378.5 ps and every tap and RAM branch aimed at 592.1 ps. The hold repair placed 4,839 cells
at the tree step and 404 at global route. Global route used 13.5% of the resources with no
overflow, and detailed route took 50 min and 7 passes to reach no violation. The flow's
final report (flow SDC, extracted)::

    worst slack max -16.8      u_drain/u_gate_out/u_cell_r8_0/ENA
    worst slack min -14.7

against -391.0 ps and -308.2 ps on the first routed top (run 19).

================================ ===========================================
top, run 29                      figure
================================ ===========================================
die, core                        574.830 x 181.440 um, 570.510 x 177.120 um
utilization                      55.35% (cells, taps and macros over the core)
cells placed                     36,664 and 6 macro instances
hold buffers                     6,935 cells, 9.04% of cell area
SLVT                             none
channels between slices          10.776 to 10.824 um
================================ ===========================================

The top's sign-off ran in 50 min on 4 cores::

    SIGNOFF FAIL gme_top (not signed off): 22 passed; failed: equiv, rtl, ir, drc, slack,
    clocks, electrical

Crossings, lvs and levels, which failed in the first run (runs/signoff-03-top.rst), now pass.
The misses by class, each in ``signoff/pending`` with its figure:

=============== ==================================================================== =================
class           worst item                                                           cause
=============== ==================================================================== =================
timing, func    setup -17.9 ps (drain_tready to a drain gate clone's ENA); hold      gate clones
                -14.7 ps at FF on a chain hop
timing, capture setup -133.2 ps (ahb_hready to the read select), output -254.9 ps    AHB-Lite budgets
                (ahb_hrdata), hold -49.2 ps on chain hops                            in capture
timing, shift   hold -100.0 ps from scan_in into the first chain flops                port budget
clocks          core_clk and test_clk reach 10 and 21 controller flops with no       no port tree
                tree; one port register 69.1 ps from the mean
electrical      slew 0.969 ns at the SE pins of drain gate clones, 474 pins over     gate clones
                at SS; core_clk and test_clk with no port buffer
static IR       5.53% VDD at u_slice1, 4.86% VSS at u_slice2 (limit 1.8%)            M7 straps
drc             M4.W.3, 773 markers, most on the slices' RAM rows                    slice RAM grid
equiv, rtl      the eight rewired scan inputs of u_slice0                            tool
=============== ==================================================================== =================

Most of these come from the new tree's first form. The clones took their gate's enable and
scan-enable nets after placement's repair, so their far pins see long wires. The port nets
lost the tree that used to buffer them. The slices now draw their own 75 mW each in the top's
IR analysis, which the first run did not count, and it shows the top's grid too thin over
them. The record check wrote the top's figures to runs/signoff.csv in this run.

The project's own scripts
-------------------------

We ran flat timing, the clock report, the area report and the shift simulation on the routed
levels as soon as the top's final database existed (``make own-... OWN_STAGE=6_final``), and
the IR report once the top's sign-off had written its instance power. ``make own-final``
then ran them all again as the last step of ``make signoff`` and gave the same figures. The
second pass of ``make signoff`` took 155 min and ended::

    gme_slice: exit 0
    gme_top: exit 1
    own: exit 2

============================== ====================================================== =======
script                         figures (SS unless named)                              verdict
============================== ====================================================== =======
flat_timing                    setup func -22.1, capture -252.3, shift +186.3 ps;     FAIL
                               hold func -35.4 (FF -27.3), capture -49.2,
                               shift -95.5 ps
clock_report                   insertion 666.1 ps (FF 395.1); skew 645.9 ps over      FAIL
                               all 20,351 core flops, 125.3 ps without the
                               controller's ten flops ahead of the root muxes (FF
                               75.5 ps); trunk 360.5 to 416.5 ps, spread 56.0 ps;
                               slice tree 240.8 ps; core port registers 72.2 ps off;
                               shift phases at least 801.8 ps apart (FF 885.9),
                               chain crossings 835.6 ps
area_report                    slice utilization 57.07%; hold buffers slice 7.72%,    FAIL
                               top 9.04%; SLVT 0%; channels 10.8 um
ir_report                      at 1.25x from the bumps, functional peak: slice 0.37%   FAIL
                               VDD and 0.53% VSS, top 5.18% and 6.54%, both levels
                               5.55% and 7.07% against 3%; worst shift quarter, both
                               levels 4.13% and 4.80%
shift simulation               every chain flushed in all four divider states          pass
                               (SCAN PASS); failed only on the committed chain map,
                               which this landing rewrites from these netlists
clock edges                    every root, every divider start state                   pass
============================== ====================================================== =======
