Hold margin at the slice pins in the threshold-voltage swap
===========================================================

This record covers runs 75 to 77, all by stage on a copy of run 71's routed database (the
clean run of 2bc6093 with the threshold-voltage swap of 818b64d), in
``/var/cache/chiton-gme/runK``. It is the first attempt at the flat timing's last miss.

The miss
--------

Flat timing, with both levels' netlists and parasitics joined, read one hold miss in run 73::

    note: capture at fast, worst hold endpoint u_slice1/u_drain/read_row[5]$_DFF_P_/D
    MISS capture at fast: hold slack -0.0016 ns

The path starts at the drain's request register ``u_drain/drain_req_row[12]`` (SDFHx1, LVT),
goes through one inverter of the top and five buffers inside slice 1, and ends at the slice's
read-row register. The two clocks are 103.2 ps apart at FF (290.6 ps at the launching flop,
393.8 ps at the capturing one). The flow's sessions and sign-off time the slice through its
timing model, and read the same path at the slice pin ``u_slice1/drain_req_row[5]``:
+9.0 ps in capture and +12.3 ps in func at FF, against -1.6 and +1.7 ps flat. The model is
10.6 ps optimistic at this pin in both modes. Its hold constraint is one figure at the slice's
clock pin, so it cannot follow the slice's tree running later under the slew that the top's
tap gives it. No other slice pin comes within 15 ps of hold in any mode at FF in the model
view of run 71 (a probe session at each mode listed every endpoint under 15 ps: 264 in
capture, 183 in func and 182 in shift, and only this pin among them is a slice pin).

The fix
-------

``flow/scripts/vt_swap.tcl`` now holds endpoints at a slice pin to
``VT_SWAP_SLICE_PIN_MARGIN``, 13 ps by default (the 10.6 ps and the 2 ps margin of every other
endpoint), and the RAM pins, whose views are the kit's, keep the 2 ps. A first try counted
every block pin as a slice pin and gave four flops ahead of the run RAMs their twins; it was
stopped before its database was used, and the run was repeated on a fresh copy.

Run 75, the swap again on run 71's database (``5_2_route_vt.log``)::

    Vt swap func: 1 endpoints under 2.0 ps of hold slack (13.0 ps at slice pins), setup floor 5.0 ps
    Vt swap func: u_drain/drain_req_row[12]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
        u_slice1/drain_req_row[5] 12.3 to 19.1 ps, worst setup 18.4 ps, kept
    Vt swap capture: 0 endpoints under 2.0 ps of hold slack (13.0 ps at slice pins), setup floor 5.0 ps
    Vt swap shift: 0 endpoints under 2.0 ps of hold slack (13.0 ps at slice pins), setup floor 5.0 ps

One flop took its RVT twin, with the same pins and obstructions, so no wire changed. The
report sessions after it read the figures of run 71 at every mode and corner (worst setup
+18.4 ps, hold +3.7 ps at FF, hold buffers 8.51% of the cell area).

Run 76, the project's flat timing on run 75 (``make -f scripts/own.mk own-flat-timing``)::

    FIGURE hold_wns_func_fast_ns 0.0029
    FIGURE hold_wns_capture_fast_ns 0.0025
    FIGURE hold_wns_shift_fast_ns 0.0029
    PASS flat_timing

============================== ============== ==============
flat timing, worst slack (ps)  run 73         run 76
============================== ============== ==============
setup func, capture, shift SS  +14.5, +12.5,  +14.5, +12.5,
                               +66.5          +66.5
hold func FF                   +1.7           +2.9
hold capture FF                -1.6           +2.5
hold shift FF                  +2.9           +2.9
hold at SS, every mode         +11.3          +11.3
============================== ============== ==============

The path into ``u_slice1/u_drain/read_row[5]`` is no longer among the reported worst paths;
the worst capture hold at FF is now ``u_drain/drain_req_row[16]`` into
``u_slice2/u_drain/read_row[2]`` at +2.5 ps, a path of the same kind. The model view reads
its slice pin at 15 ps or more (it was not among the endpoints under 15 ps that the probe
listed), so the model's error there is at least 12.5 ps, more than the 10.6 ps that set the
margin. The margin therefore rests on one measured pin and is not a bound: the flat timing
stays the check that decides, and a slice pin that the model reads above 13 ps can still miss
flat.

Run 77, sign-off of run 75 (``signoff run signoff/gme_top.toml -j 2`` with an ``--out`` of its
own; the copy's ``signoff/pending`` and ``runs/signoff.csv`` were those of 2bc6093)::

    PASS  slack        63 of 63 items passed, 1236 s
    OPEN  clocks       16 of 18 items passed, 2912 s
            fail port_skew/func/SS/core_clk: 0.065695 ns (at most 0.05), ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN gme_top (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults

Setup +18.4 ps and hold +3.7 ps, as in run 72. The change is on main after release 1.0 and has
not yet run in a ``make signoff`` from a clean checkout.
