# Chiton-GME

Chiton-GME is a tied-embedding gradient merge engine in ASAP7 at 1.0 GHz. It adds the input
embedding's sparse BF16 row gradients onto the output projection's dense FP32 tiles, one
128-row by 32-column FP32 tile at a time, and drains each merged tile on a 512-bit stream
while the next one accumulates. The block is a top, `gme_top` (index unit with two 2048x39 run
RAMs, issue stage, broadcast, drain, AHB-Lite registers and the clock and test controller),
and a hardened slice, `gme_slice` (eight FP32 lanes and two ping-ponged banks of four 128x64
RAMs), placed four times. Full scan runs with four staggered shift phases.

![gme_top after routing](runs/gme_top_routed.png)

The design is **not signed off**. **Release 1.0 is commit 85bd5a7** (runs 78 to 85, in the
run record *Release 1.0: make signoff from a clean checkout of 85bd5a7, and sign-off
--release*; the release note is *Release 1.0* in doc/). The figures below come from the last
clean run, one `make -j2 signoff` from a clean checkout of 444129e that ran to its end
(runs 98 to 103, in the run record *A clean make signoff of 444129e that ends: only the listed
misses*). Commit 444129e is release 1.0 with the 13 ps hold margin at the slice pins in the
threshold-voltage swap (e21f4d5) and the early timing models (e86dcff); its flow is the
release's otherwise. Its sign-off figures are those of the clean run of ff5b778 (run 96) but
the RTL simulation's run time, and the release build's but for power in the sixth digit.

- gme_slice: **SIGNOFF PASS**, 28 checks (run 99). Die 11,413 um2, 53.71% utilization, setup
  +11.9 ps, hold +2.2 ps. With `--release` on the release build, SIGNOFF PASS, 29 checks (run
  84).
- gme_top: **SIGNOFF OPEN**, 28 checks pass, clocks open on port skew alone: 65.7 ps against
  50 ps at 78 of the drain's 1,691 output registers (run 101), listed in `signoff/pending`.
  With `--release` on the release build, where nothing may be open, **SIGNOFF FAIL** on that
  item (run 85). Setup +18.4 ps, hold +3.7 ps over every mode and corner; DRC, LVS, IR, equiv
  and rtl pass.
- Own scripts (run 102): flat timing passes in every mode at both corners (worst hold +2.5 ps
  in capture at FF; in the release build it missed by 1.6 ps). The clock report fails on its
  listed limits: skew 139.3 ps, capture insertion 649.4 ps and the trunk and slice-tree shares;
  functional insertion at SS is 598.9 ps against 600 ps. Area, IR at 1.25x, the shift
  simulation and the clock edges pass.
- Hand-off (run 103): every view written and read back, 26 of them, with the late and the early
  timing models of both levels within 0.1 ps of flat timing; the IR pictures and reports are
  handed off without a read-back.

`--record` left `runs/signoff.csv` byte for byte as committed. The make ended with exit 2, from
its own step's clock report alone. Since that run, main adds a port-skew ECO to the top's
routed hold ECO (7e7fed7, eb0df00): delay cells ahead of each early group of port registers,
timed on the extracted layout. Its first version, by stage on this run's routed top, passed
sign-off's port skew in every mode and corner (31.8 ps in func at SS, 40.4 ps at worst) but
cost the top's worst setup path 21.8 ps (-3.4 ps at SS, so slack failed), and after its full
route the clock report's functional insertion read 601.4 ps; the second bounds the
cells by the setup slack of the paths that they delay and has not been routed (runs 104 to
106, in the run record
*Port-register skew by ECO on the routed database*). No clean `make signoff` has run with it.
The RTL was frozen at 93e14b6; the one change since, the AHB-Lite wait state, is listed with
its reason in the specification's RTL freeze section.

## Targets and results

Figures name the run in `runs/runs.csv`. Runs 98 to 103 are one `make -j2 signoff` from a
clean checkout of 444129e, timed on extracted parasitics; runs 84 and 85 are `signoff run
--release` on the release build (85bd5a7, runs 78 to 83), whose figures are the same but for
flat hold, as given. RAM timing rests on typical-only views, so every figure through a RAM is
an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0 GHz core, 800 MHz fabric | func setup at SS: slice +11.9 ps; top +18.4 ps (sign-off), +14.5 ps (flat timing) | runs 99, 101, 102; 444129e |
| capture and shift modes | closed at both corners | slice met; top setup met in both at sign-off, and in flat timing +12.5 ps in capture and +66.5 ps in shift at SS; hold as below | runs 99, 101, 102 |
| hold | closed, both corners, every phase boundary | slice +2.2 ps; top +3.7 ps at sign-off over every mode and corner; flat timing +2.5 ps (capture at FF; -1.6 ps in the release build, run 82); lockup chain crossings 1,012.1 ps (FF) | runs 99, 101, 102 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with `--release` on the release build SIGNOFF PASS, 29 checks | runs 99, 84 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, clocks open on port skew (see `signoff/pending`); with `--release` on the release build SIGNOFF FAIL on that item, 29 pass | runs 101, 85 |
| static IR at 1.25x, from the bumps | 3% per rail (slice 0.75%, top 2.25%) | functional peak, both levels 1.34% VDD and 1.37% VSS; shift 1.19% and 1.28%. Sign-off at 1.0x from the bumps: slice 0.25%, top 1.01% | runs 99, 101, 102 |
| core insertion | at most 600 ps | 598.9 ps at SS in func (trunk 336.7 ps, slice tree 263.9 ps); 649.4 ps in capture | run 102 |
| skew | at most 100 ps | 139.3 ps at SS, 98.1 ps at FF, over the flops behind the root muxes; the controller's flops (3.8 ps) and the lockups are groups of their own | run 102 |
| shift phase separation | at least 800 ps | 833.8 ps at SS and 887.8 ps at FF over every flop; chain crossings through the lockups 1,012.1 ps at FF (1,028.2 ps at SS) | run 102 |
| shift simulation | every chain, four staggered phases, every divider start state | SCAN PASS on the final netlists: all 8 chains flushed in each of the four shift windows | run 102 |
| distinct rows | one beat per cycle | 1000 beats per 1000 cycles | bench test=sustained, runs 99, 101 |
| duplicate rows | at most 5 cycles a beat | 4 cycles a beat | bench test=sustained, runs 99, 101 |
| cells, slice | about 26,000, 8 macros | 22,065 synthesized, 26,473 placed (LANES = 8, the most allowed) | run 98 |
| cells, top own | about 16,000, 2 macros | 25,257 synthesized, 36,306 routed (by unit in the specification) | runs 100, 101 |
| slice outline | 54% utilization | die 109.512 x 104.220 um (11,413 um2), 53.71% routed | run 98 |
| top outline | 3:1, channels at most 12 um | die 574.830 x 186.840 um (107,401 um2), 55.98% routed, channels 10.8 um | runs 100, 102 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | run 102 |
| hold buffers | at most 10% of cell area | slice 6.93%, top 8.51% | run 102 |
| mutants caught | 26 of 30, 14 of 20 | top 27 and 19, slice 29 and 17 | runs 99, 101 |
| coverage | 90% of lines and branches | top 99.4% and 99.7%, slice 100% and 100% | runs 99, 101 |

## Issues

| issue | state |
|---|---|
| Trial netlist: specification, model, RTL, bench, constraints, both levels placed | closed |
| Cases from a second review of the plan | closed |
| First full pass: scan chains, clock trees, routing, GDS, sign-off, RTL freeze | closed |
| Closure to SIGNOFF PASS at both levels | closed, with listed misses. Done: slice outline at 54% and signed off again; top grid from a current budget, IR met from the bumps; M4 bars at the RAM rail vias (DRC passes); clock ports buffered; the tree step timing its own clock wires at their routed figure; lockups on the slice trunk ends through a buffer of their own; chains in tree order; the drain's gate clones driving their flops directly (enable setup met); every sign-off mode repaired on the global routes and again on the routed database; the threshold-voltage swap after the last route, with 13 ps of margin at the slice pins; AHB-Lite outputs registered; equiv and rtl pass; the top's size by unit; flat timing passes. A clean `make signoff` of 444129e ran to its end (runs 98 to 103): slice SIGNOFF PASS, top SIGNOFF OPEN on port skew alone, the own scripts pass but for the clock report's listed limits, and the hand-off reads back whole. Listed in `signoff/pending`, each after four tree designs: port skew at the drain's output registers (65.7 ps) and the clock report's skew (139.3 ps) and capture insertion (649.4 ps). A fifth design for the port skew, an ECO on the routed database, is on main by stage and not yet in a clean run (runs 104 to 106) |
| Hand-off views, integration notes and release 1.0 | closed. `make handoff` with its views, read-backs and manifest, run in the release build (run 83); `signoff run --release` of both levels on that build (runs 84 and 85: slice SIGNOFF PASS, top SIGNOFF FAIL on port skew); the release note and the integration notes at the release build's figures; the second clean `make signoff` of 85bd5a7 repeated them (runs 87 to 92). The release build's timing models carry optimistic early clock-to-output arcs; since e86dcff the hand-off writes early models, and in the clean run of 444129e every view read back, each model within 0.1 ps of flat timing (run 103) |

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
into build/handoff with a manifest and reads each back. The top's flow ends with a hold ECO
on the routed database that routes the whole top again where it changes a cell (about an
hour more), and then swaps the cells of any path that still misses hold to their RVT twins
without touching a wire. The whole run took 5 h 23 min on 15 cores (runs 63 to 68: the top's
flow 3 h 26 min, its sign-off 57 min) and fails at the end if any step failed. Other targets: `make model` runs the Murphi models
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
