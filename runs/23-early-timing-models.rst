Early timing models and the top's models from the flat netlist
==============================================================

This record covers run 86, by stage on the release build's databases (the clean run of
85bd5a7, runs 78 to 83) in ``/var/cache/chiton-gme/early``, with the scripts of commit
e86dcff. It is not a ``make signoff`` from a clean checkout.

The miss
--------

The hand-off read-back of the release build (run 83) passed every view but the six timing
models, each on its early clock-to-output arcs::

    gme_slice/gme_slice_slow.lib  fail  clock_to_output_min of scan_out[3] from core_clk is
        24.0 ps optimistic against flat timing (... clock_to_output_min +12.2 to +24.0 ps ...)
    gme_top/gme_top_slow.lib      fail  clock_to_output_min of ahb_hresp from fab_clk is
        270.2 ps optimistic against flat timing (... clock_to_output_max -0.0 to +26.5 ps,
        clock_to_output_min +24.1 to +270.2 ps ...)

``write_timing_model`` writes one table for each clock-to-output arc, from the latest path, and
a chip that reads the model takes it as the earliest too. At ``ahb_hresp`` the latest path
starts at the fabric reset synchronizer and the earliest at the response register; at SS the
early model's rising table there starts at 575.1 ps against the late model's 845.0 ps. In the slice every arc is 12 ps or more optimistic, since the latest and earliest
flops of its tree are 54 ps apart at SS (the model's own clock tree arcs, 204.7 and 258.9 ps at
the clock pin). The top's late arcs were also up to 26.5 ps pessimistic: the top's model was
written through the slice's model, which sees a long top net as one lumped load.

The fix
-------

Commit e86dcff:

* ``handoff_write_early_model`` in ``scripts/handoff_lib.tcl`` writes an early model beside each
  late one. It copies the late model and moves each clock-to-output table (``cell_rise`` and
  ``cell_fall`` of a ``rising_edge`` or ``falling_edge`` arc) by the earliest less the latest
  arrival at its port for that clock edge and output transition, taken in the session that
  wrote the late model. The late model is written without the SDC's derates (its late arcs
  equal flat timing read without them), so the arrivals are taken without them as well. An
  edge arc without both arrivals, or a table that is not on one line, stops the copy. The
  chip reads the copy with ``read_liberty -min`` and the late model with ``-max``.
* ``flow/scripts/slice_views.tcl`` writes ``gme_slice_<corner>_early.lib`` last, after the mean
  latency, since the copy leaves the session without derates.
* ``flow/scripts/top_model.tcl``, new, writes both models of the top at each corner from the top
  linked with its four slices' netlists, each with the slice's sign-off parasitics, and the
  top's sign-off SPEF. ``flow/scripts/top_views.tcl`` writes the abstract alone.
* The read-back reads the two models of a level together and gives each its own line: the
  late model for late clock-to-output, setup and hold, the early model for early
  clock-to-output. The new bad case ``liberty_late_as_early`` hands the late slice model off
  as the early one and must fail.

Run 86
------

The slice views were written again with the new ``slice_views.tcl`` from the release build's
``6_final`` databases of the slice (``make -f $FLOW_HOME/Makefile ... run`` with
``RUN_SCRIPT=flow/scripts/slice_views.tcl`` for each corner)::

    Wrote gme_slice_slow_early.lib: 530 clock-to-output tables moved, at most -24.3 ps
    Wrote gme_slice_typical_early.lib: 530 clock-to-output tables moved, at most -17.1 ps
    Wrote gme_slice_fast_early.lib: 530 clock-to-output tables moved, at most -12.3 ps

The late models, the abstract, the latency files and the SDC of the slice views came out the
same files, byte for byte, as the release build's, so the top's flow, which reads them, is
not changed by the commit. Then ``make handoff HANDOFF_BUILD=/var/cache/chiton-gme/early/build``
on the release build's sign-off, own and flow results::

    Wrote gme_top_slow.lib and gme_top_slow_early.lib from the flat netlist:
        1116 clock-to-output tables moved, at most -293.5 ps
    gme_top/gme_top_slow.lib        pass  2328 arcs against flat timing with extracted parasitics,
        model less flat: clock_to_output_max -0.0 to +0.0 ps, setup_max -0.0 to +0.0 ps,
        hold_max -0.0 to +0.0 ps
    gme_top/gme_top_slow_early.lib  pass  2328 arcs ..., clock_to_output_min -0.0 to +0.0 ps
    gme_slice/gme_slice_slow_early.lib  pass  1617 arcs ..., clock_to_output_min -0.1 to +0.0 ps

The target ended with status 0: every view written, every view but the IR files read back and
passing. The manifest gives the commit as unknown, since the folder is not a checkout.

=========================================== ================= =================
model less flat, worst optimism (ps)        run 83            run 86
=========================================== ================= =================
slice early clock to output, SS / TT / FF   24.0 / 16.4 /     0.1 / 0.1 / 0.1
                                            12.2
top early clock to output, SS / TT / FF     270.2 / 194.9 /   0.0 / 0.0 / 0.0
                                            149.1
top late clock to output, pessimism at SS   26.5              0.0
late setup and hold, every model            0.0               0.0
=========================================== ================= =================

``make handoff-cases`` on run 86's folder: ten of the eleven bad cases were rejected with their
expected lines at the first try. ``sdc_capture_as_func`` was rejected too, but by its hold
line (``hold slack 0.0102 ns against sign-off's 0.011344 ns``) and not by the setup line it
expected, because in the release build the capture mode's worst setup equals the functional
mode's (+18.4 ps). Its expected line now takes either check; run again, it was rejected.

Open
----

* Run 86 is by stage. No ``make signoff`` from a clean checkout has run with e86dcff, and the
  release build's models remain those of run 83.
* The early tables move by one figure for every load and input slew of the table, measured at
  the session's load. They are exact where the earliest and latest paths share the last
  stage, and the read-back compares them at one load only.
* The top's flow and sign-off still read the slice's late model alone, for hold as well; the
  flat timing, which reads the slices' netlists and parasitics, remains the check that decides
  hold across the slice pins.
