# Chiton-GME

Chiton-GME is a tied-embedding gradient merge engine in ASAP7 at 1.0 GHz. It adds the input
embedding's sparse BF16 row gradients onto the output projection's dense FP32 tiles, one
128-row by 32-column FP32 tile at a time, and drains each merged tile on a 512-bit stream
while the next one accumulates. The block is a top, `gme_top` (index unit with two 2048x39 run
RAMs, issue stage, broadcast, drain, AHB-Lite registers and the clock and test controller),
and a hardened slice, `gme_slice` (eight FP32 lanes and two ping-ponged banks of four 128x64
RAMs), placed four times. Full scan runs with four staggered shift phases.

![gme_top after routing](runs/gme_top_routed.png)

The design is **not signed off**. The figures below come from the second pass (runs 33 to
39, commit f5c1468, runs/signoff-04.rst), built by stage from a copy of the working tree
rather than by one `make signoff` from a clean checkout. The slice gives **SIGNOFF PASS**
(run 37). The top is routed to GDS and fails sign-off on the items in `signoff/pending`:
setup at the enable of one cloned clock gate, hold in every mode (the hold repair on the
routed database is written but not yet part of the flow), slew on the broadcast's long nets,
and M4 spacing at the new RAM rail vias, whose fix is committed but not yet run. The
project's clock report fails on insertion, skew and shift phase separation, which the second
pass made worse. The RTL was frozen at 93e14b6; the one change since, the AHB-Lite wait state,
is listed with its reason in the specification's RTL freeze section.

## Targets and results

Figures name the run in `runs/runs.csv`. Runs 37 to 39 are the routed levels, timed on
extracted parasitics. RAM timing rests on typical-only views, so every figure through a RAM
is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0 GHz core, 800 MHz fabric | func setup at SS: slice +11.9 ps; top -50.2 ps (sign-off), -19.2 ps (flat timing) | runs 37, 38, 39, f5c1468 |
| capture and shift modes | closed at both corners | slice met; top capture setup -57.2 ps (the same gate clone), shift setup met | runs 37, 38, f5c1468 |
| hold | closed, both corners, every phase boundary | slice +2.2 ps; top -73.1 ps at FF (sign-off), -99.6 ps (flat timing) | runs 37, 38, 39, f5c1468 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 37, f5c1468 |
| top sign-off | SIGNOFF PASS | FAIL: slack, electrical, drc (see `signoff/pending`) | run 38, f5c1468 |
| static IR at 1.25x, from the bumps | 3% per rail (slice 0.75%, top 2.25%) | functional peak: slice 0.29% VDD, 0.31% VSS; top 1.02%, 1.62%; both levels 1.30%, 1.93%. Shift: both levels 1.14%, 1.58%. Sign-off at 1.0x from the bumps: slice 0.25%, top 1.39% | runs 37, 38, 39, f5c1468 |
| core insertion | at most 600 ps | 718.4 ps at SS (trunk 347.7 ps, slice tree 248.7 ps) | run 39, f5c1468 |
| skew | at most 100 ps | 186.7 ps at SS over the flops behind the root muxes; the controller's ten flops ahead of them, a group of their own, 5.8 ps | run 39, f5c1468 |
| shift phase separation | at least 800 ps | 731.5 ps at SS, 824.3 ps at FF | run 39, f5c1468 |
| distinct rows | one beat per cycle | 1000 beats per 1000 cycles | bench test=sustained, runs 37, 38 |
| duplicate rows | at most 5 cycles a beat | 4 cycles a beat | bench test=sustained, runs 37, 38 |
| cells, slice | about 26,000, 8 macros | 22,065 synthesized, 26,473 placed (LANES = 8, the most allowed) | run 37, f5c1468 |
| cells, top own | about 16,000, 2 macros | 25,257 synthesized, 36,721 placed (by unit in the specification) | run 38, f5c1468 |
| slice outline | 54% utilization | die 109.512 x 104.220 um (11,413 um2), 53.71% routed | run 37, f5c1468 |
| top outline | 3:1, channels at most 12 um | die 574.830 x 186.840 um (107,401 um2), channels 10.8 um | runs 38, 39, f5c1468 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | run 39, f5c1468 |
| hold buffers | at most 10% of cell area | slice 6.93%, top 8.95% | run 39, f5c1468 |
| mutants caught | 26 of 30, 14 of 20 | top 27 and 19, slice 29 and 17 | runs 37, 38, f5c1468 |
| coverage | 90% of lines and branches | top 99.4% and 99.7%, slice 100% and 100% | runs 37, 38, f5c1468 |

## Issues

| issue | state |
|---|---|
| Trial netlist: specification, model, RTL, bench, constraints, both levels placed | closed |
| Cases from a second review of the plan | closed |
| First full pass: scan chains, clock trees, routing, GDS, sign-off, RTL freeze | closed |
| Closure to SIGNOFF PASS at both levels | open. Done: slice outline at 54% and signed off again; top grid from a current budget, IR met from the bumps; clock ports buffered and the controller's flops a group of their own; gate clones' enable nets repaired; AHB-Lite outputs registered (capture met except one gate clone); equiv and rtl pass with the scan inputs held; the top's size by unit. Open: hold in every mode (routed hold ECO not yet in the flow), the gate clone's enable setup, the tree's insertion, skew and phase separation, broadcast slew, M4 spacing at the RAM rail vias, flat timing, one `make signoff` from a clean checkout |
| Hand-off views, integration notes and release 1.0 | open. Done: `make handoff` with its views, read-backs and manifest; the integration notes. Open: the timing models' early clock-to-output arcs, the release |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the slice's
flow through global placement with its checks (`make flow-ci`, `make floorplan-check`,
`make floorplan-check-cases`), `signoff run --early` on the placed slice and on the
synthesized top, and the project's short checks (`tests/unit/fp32_add/run`,
`tests/xcheck/run`, `tests/clocks/run`). Coverage joined CI at RTL freeze.

    make -j2 signoff

rebuilds both levels from RTL to GDS (`flow/flow.mk`), runs `signoff` on the slice (beside
the top's flow), then on the top, then the project's own scripts on the routed levels
(`make own-final`: flat timing, clock report, area report, IR of both workloads, the shift
simulation and the clock-edge test), and then `make handoff`, which writes the hand-off views
into build/handoff with a manifest and reads each back. It takes about four hours on 15 cores
and fails at the end if any step failed. Other targets: `make model` runs the Murphi models
(needs Debian's `rumur`), the `flow-slice-*` and `flow-top-*` targets build each level by
stage, and `make -f scripts/own.mk own-cases-final` shows each own script failing on its bad
case.

Tools this project needs, all on the build machine: `signoff` (the project's sign-off
command; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts and its ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| models/ | simulation models of the two RAM macros |
| tb/, tests/ | the top-level bench, generated cases, unit and reset checks |
| model/ | the Python reference model and the Murphi models |
| constraints/ | SDCs of both levels by mode, clock and interface |
| flow/ | ORFS configuration and the team's Tcl hooks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | the project's own sign-off scripts |
| doc/ | specification, interface, integration, verification and design review |
| runs/ | the table of runs, run records and layout pictures |
