Top hold repair by sign-off mode
================================

Run 29 repaired the top's timing at the tree step and at global route under the flow SDC,
which keeps every clock at once and leaves test_mode and scan_en free. Sign-off times three
modes (func, capture and shift) one corner a session, with port budgets counted from the
mean arrival of the built tree, and it still found hold misses in all three (run 30)::

    hold/func/FF     -14.7 ps   chain hop u_broadcast/bcast_data[511] SI
    hold/capture/SS  -49.2 ps   chain hops
    hold/shift/SS   -100.0 ps   scan_in into the first chain flops

The tree step itself had to fix 6,771 endpoints::

    worst slack min -99.2
    [INFO RSZ-0046] Found 6771 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4839 hold buffers.

and the routed top carries 6,935 hold buffers, 9.04% of its cell area against a limit of 10%.

Where the hold buffers go
-------------------------

We followed every hold buffer of run 29's routed database (instances named ``hold<N>``)
forward through any further hold buffers to the pin it serves, and back to the pin that
drives the chain.

============================================= ======= ======== ========== =========
endpoint group                                buffers area um2  cell area endpoints
============================================= ======= ======== ========== =========
chain hops between top flops (SI)               4,065    296.3      5.30%     3,926
input ports to their registers                  1,614    117.7      2.10%     1,653
slice drain_rsp_data to the return registers      651     47.5      0.85%     1,717
top register to register through logic            539     39.3      0.70%       678
top register to register, direct                   29      2.1      0.04%        47
chains into the lockup latches                     21      1.5      0.03%        17
run RAM pins                                       16      1.2      0.02%        16
total                                           6,935    505.6      9.04%
============================================= ======= ======== ========== =========

The chain hops are the bulk, and clock skew is not what drives them. In shift mode at FF
(run 29, extracted), 94% of the 8,259 hops between top flops see less than 10 ps between
the launch and capture clock arrivals, and the mean is 0.0 ps. What decides is where the two
flops' clock paths part:

==================================== ====== ============== ========
launch and capture clocks            hops   hops buffered  buffers
==================================== ====== ============== ========
same leaf net                        1,903      0 (0%)          0
same tap or gate clone, other leaf   1,550     52 (3%)         55
different taps or gated branches     4,806  4,090 (85%)     4,270
==================================== ====== ============== ========

Of the last row, 2,268 hops run between the flops of two different clock gate clones (89%
buffered).

Sign-off derates the clock paths by 5% early and late, and only the common part of the two
paths is credited back. Below each regional tap sit its delay buffers, a row of BUFx2 that
lands the tap on the slices' latency (9 and 17 of them in the two taps below, 80 and 157 ps at
FF), and below a gate clone sit the gate and its own tree. A hop between two taps or two
gated branches carries all of that without credit. Two hops from the timing report show it::

    slice_rst_stage_n -> slice_rst_n[0], same leaf     clock reconvergence pessimism  -58.3
    u_broadcast/stage_bank -> bcast_bank[0], two taps  clock reconvergence pessimism  -35.1

A hop whose flops share a leaf meets hold with the SDFH clock-to-QN alone (29 to 34 ps at
FF, against a hold time of 6 to 7 ps and 8 ps of uncertainty). The hop buffers are therefore
not inherent. A chain order that follows the tree, so that consecutive flops share a leaf and
a chain changes taps and gate clones only a few times, or tap delays placed above the point
where the taps part, would remove most of the 4,090 buffered hops (about 5% of the cell area).

The other groups are mostly inherent. An input port is budgeted with a minimum delay of 0 at
the mean clock arrival, so a port register at or after the mean needs the whole hold time,
the uncertainty and the derate on its clock path in data delay (1,614 buffers). The return
registers take ``drain_rsp_data`` from the slice's own tree, whose clock path leaves the top's
at the root mux, so the derate on both trees is uncredited (651 buffers). Hanging the return
registers on the slice trunks could win part of that back. The lockups and the run RAM pins are few.

Fix
---

``flow/scripts/mode_repair.tcl`` repairs each sign-off mode in an openroad session of its own,
reading the mode's SDC list from the sign-off configuration as ``mode_timing.tcl`` does. Each
mode needs its own session because its SDC sets port delays against reference pins, which
OpenSTA can neither replace nor unset, and the modes give the same ports different clocks.
Shift is repaired one corner a session, because with both corners loaded a divided clock takes
the slow latency up to its divider at the fast corner too. The hold repair is given only as many
buffers as the rest of the 10% share holds, and each session prints the share it leaves. At the tree step, the flow SDC then repairs only
setup (``CTS_MODE_REPAIR = 1``), and the modes repair hold and setup on the tree step's
database.

``flow/scripts/hold_eco.tcl`` is the same loop on the routed database before fill. Each mode
extracts the layout, repairs hold with a margin of 2 ps (``ECO_HOLD_MARGIN``), legalizes the
new cells among locked ones, destroys the wires of the touched nets and routes them globally.
The ECO then clears every signal wire, keeps the guides, and writes the result as the global
route database (``ECO_OUTPUT``), so that ORFS's own detailed route, fill and final steps
follow from it.

Results
-------

We measured on copies of run 29's databases (files of commit bf1d957, slice views of run 28)
with the scripts of the working tree on top of commit 592388b, on 4 threads.

Hold ECO
~~~~~~~~

The ECO ran on run 29's ``5_2_route.odb`` with ``ECO_HOLD_MARGIN = 2`` and the shift mode
split by corner. Each session's worst slack before its own repair, on the extracted layout,
with the nets that an earlier mode left for the router estimated from global routing::

    func     SS+FF   setup -15.0   hold  -14.7   36 endpoints
    capture  SS+FF   setup -253.3  hold  -49.2   243 endpoints
    shift    SS      setup +200.4  hold -100.1   15 endpoints
    shift    FF      setup +507.3  hold  -31.6   20 endpoints

================ ================ ============= =========================
mode             new hold buffers hold share    left after its repair
================ ================ ============= =========================
before                          0 9.04%
func                           24 9.07%         none within 2 ps
capture                       242 9.36%         -20.4 ps, see below
shift, SS                      20 9.38%         none within 2 ps
shift, FF                       6 9.39%         none within 2 ps
================ ================ ============= =========================

The one endpoint that capture leaves is ``u_csr/u_ahb/read_select[9]``, whose setup fails
by 253 ps in the same mode. In capture the AHB-Lite ports keep their 550 ps budgets against
core_clk, and the hold repair adds no delay to a path that misses setup. That miss belongs
to the capture budgets listed in signoff/pending, not to the hold repair.

Note that repair_timing's own summary undercounts its buffers. It printed "Inserted 16 hold
buffers" in the func round, which added 24.

We first let the detailed router continue on the repaired database with its old wires in
place. It read all 366,452 guides, assigned tracks to every net again and reported 510,774
violations at 30% of its first pass, where the flow's own route of run 29 had 3,058. We
stopped it. The ECO now clears every signal wire (37,272 nets on this database) and leaves
the guides to ORFS's detailed route, but that route was not run, so the ECO is not yet shown
to route clean or to close hold after routing.

Tree step
~~~~~~~~~

We ran the tree step again from run 29's ``3_place.odb`` with ``CTS_MODE_REPAIR = 1``, and
then ``mode_repair.tcl`` on its ``4_cts.odb`` with placement parasitics. On this tree the flow
SDC read a worst hold slack of -104.9 ps, and the sign-off modes read more:

================ =============== ============== ============ ============== ==============
mode             setup before    hold before    endpoints    hold buffers   after
================ =============== ============== ============ ============== ==============
func, SS+FF      -86.0           -169.2         8,421        4,337 (5.90%)  setup -58.1,
                                                                            hold -67.8
capture, SS+FF   -190.5          -67.3          6,823        8,929 (11.42%) setup -63.2,
                                                                            hold -14.0
================ =============== ============== ============ ============== ==============

The func worst is a gradient input register (``u_issue/u_input/data_0[217]``), 64 ps worse
than the flow SDC's worst on the same tree. We have not found why. Both repairs stopped at
the buffer limit that the script gave them (RSZ-0060). Func's limit was still set from the
mean cell area, which the script has since replaced by the size of a BUFx2. Capture ended
above the 10% share all the same, since repair_timing leaves more buffers than it counts
against ``-max_buffer_percent``. Shift did not run, because an edit of the script stopped
the session.

So the tree step is not ready to repair under the sign-off modes. It keeps the flow SDC's
repair (``CTS_MODE_REPAIR`` unset) until the func port registers are understood and the
chains follow the tree, and hold in the sign-off modes is left to the ECO on the routed
database.

What was not run
----------------

The ECO's database did not go through ORFS's detailed route, fill and final steps, so there
is no routed timing, GDS, SPEF or sign-off run from it. The tree step with mode repair was
not taken on to routing, and flat timing of both levels was not run on either database.
