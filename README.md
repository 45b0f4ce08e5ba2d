# Chiton-GME

Chiton-GME is a tied-embedding gradient merge engine in ASAP7 at 1.0 GHz. It adds the input
embedding's sparse BF16 row gradients onto the output projection's dense FP32 tiles, one
128-row by 32-column FP32 tile at a time, and drains each merged tile on a 512-bit stream
while the next one accumulates. The block is a top, `gme_top` (index unit with two 2048x39 run
RAMs, issue stage, broadcast, drain, AHB-Lite registers and the clock and test controller),
and a hardened slice, `gme_slice` (eight FP32 lanes and two ping-ponged banks of four 128x64
RAMs), placed four times. Full scan runs with four staggered shift phases.

![gme_top after routing](runs/gme_top_routed.png)

The design is **not signed off**. `make signoff` was run from a clean checkout (runs 26 to
31, commits 591f14e and bf1d957, runs/13-make-signoff.rst). The slice gives **SIGNOFF PASS**
(run 28). The top is routed to GDS with a clock tree of our own and hold repaired, and its
sign-off and the project's own scripts still fail on the items in `signoff/pending`: timing
in capture mode and on a few gate enables and chain hops, insertion and skew of the clock,
static IR into the slices, and the scan inputs of slice 0, which the sign-off command cannot
be told were rewired. The RTL is frozen at 93e14b6.

## Targets and results

Figures name the run in `runs/runs.csv` and the commit whose files made it. Runs 27 to 31
are the routed levels of `make signoff`, timed on extracted parasitics. RAM timing rests on
typical-only views, so every figure through a RAM is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0 GHz core, 800 MHz fabric | func setup at SS: slice +0.65 ps, top -17.9 ps (sign-off) | runs 28, 30, bf1d957 |
| capture and shift modes | closed at both corners | slice met; top capture setup -133.2 ps, output -254.9 ps, hold -49.2 ps; shift hold -100.0 ps | runs 28, 30, bf1d957 |
| hold | closed, both corners | slice +0.98 ps; top func -14.7 ps at FF | runs 28, 30, bf1d957 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 28, bf1d957 |
| top sign-off | SIGNOFF PASS | FAIL, see `signoff/pending` | run 30, bf1d957 |
| static IR at 1.25x | 3% per rail (slice 0.75%, top 2.25%) | functional peak: slice 0.37% VDD, 0.53% VSS; top 5.18%, 6.54%; both levels 5.55%, 7.07%. Shift: both levels 4.13%, 4.80%. Sign-off at 1.0x: slice 0.23%, top 5.53% and 4.86% | runs 28, 30, 31, bf1d957 |
| core insertion | at most 600 ps | 666.1 ps at SS (trunk 416.5 ps, slice tree 240.8 ps) | run 31, bf1d957 |
| skew | at most 100 ps | 125.3 ps at SS over the engine's flops; 645.9 ps with the controller's ten flops ahead of the root muxes | run 31, bf1d957 |
| shift phase separation | at least 800 ps | 801.8 ps at SS, 885.9 ps at FF | run 31, bf1d957 |
| distinct rows | one beat per cycle | 1000 beats per 1000 cycles | bench test=sustained, runs 28, 30 |
| duplicate rows | at most 5 cycles a beat | 4 cycles a beat | bench test=sustained, runs 28, 30 |
| cells, slice | about 26,000, 8 macros | 22,065 synthesized, 26,884 placed (LANES = 8, the most allowed) | run 27, bf1d957 |
| cells, top own | about 16,000, 2 macros | 25,248 synthesized, 36,664 placed | run 29, bf1d957 |
| slice utilization | 54% | 57.07% routed | run 27, bf1d957 |
| channels between slices | at most 12 um | 10.8 um | run 31, bf1d957 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | run 31, bf1d957 |
| hold buffers | at most 10% of cell area | slice 7.72%, top 9.04% | run 31, bf1d957 |
| mutants caught | 26 of 30, 14 of 20 | top 27 and 18, slice 29 and 17 | runs 28, 30, bf1d957 |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.1% and 99.4% | runs 28, 30, bf1d957 |

## Issues

| issue | state |
|---|---|
| Trial netlist: specification, model, RTL, bench, constraints, both levels placed | closed |
| Cases from a second review of the plan | closed: each case is in doc/design_review.rst rows A to D with its test |
| First full pass: scan chains, clock trees, routing, GDS, sign-off, RTL freeze | closed by this landing: both levels routed to GDS by `make signoff`, sign-off run in every mode at both levels with every miss in `signoff/pending`, RTL frozen at 93e14b6 |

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
the top's flow), then on the top, and then the project's own scripts on the routed levels
(`make own-final`: flat timing, clock report, area report, IR of both workloads, the shift
simulation and the clock-edge test). It takes about three and a half hours on 15 cores and
fails at the end if any step failed. Other targets: `make model` runs the Murphi models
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
